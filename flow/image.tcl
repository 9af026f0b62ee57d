# Picture of a placed or routed level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)

# Hide the nets, which would cover the cells
# A routed level keeps its signal and clock wires in view.
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground}
if {[info exists ::env(IMAGE_NETS)]} {
  set hidden {Nets/Power Nets/Ground}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
