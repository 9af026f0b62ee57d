3344f382c0646f6505f041ac7cce5719b418ed0cf5be2b06f0b3746de7c55cf9  build/top/final/due_top.def
e50a36b647ff93e594804f5a17b1b3606bb81022cf77e9086a0600db07cc1530  build/top/final/due_top.v
