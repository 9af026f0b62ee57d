// Walk of the schedule list

class due_list_walk;

  // Lane whose sections the walk sends; the list clock (-1) moves over every section and sends none
  int lane;

  // Position in the list and the period it stands for
  int half;
  int index;
  longint start;
  int slot;
  int frame;
  int count;
  bit swap_pending;

  // Last move, and the ticks between which the last wrap may fall
  longint time_;
  longint wrap_low = -64'sd1 <<< 60;
  longint wrap_high = -64'sd1 <<< 60;

  function new(int lane);
    this.lane = lane;
  endfunction

  // Begin the list at its head
  function void restart(int half, longint start, int frame, int count, longint tick);
    this.half = half;
    index = 0;
    this.start = start;
    slot = 0;
    this.frame = frame;
    this.count = count;
    time_ = tick;
  endfunction

endclass
