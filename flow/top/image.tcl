# Picture of a layout

source [file dirname [info script]]/lef.tcl
read_def $::env(IMAGE_DEF)

# Hide the supply nets and the routing, which would cover the cells
# A routed top keeps its signal and clock wires in view.
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock}
if {[info exists ::env(IMAGE_NETS)]} {
  set hidden {Nets/Power Nets/Ground}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -width 2400 {*}$options $::env(IMAGE_PNG)
