# Picture of a layout

source [file dirname [info script]]/lef.tcl
read_def $::env(IMAGE_DEF)

# Hide the supply nets and the routing, which would cover the cells
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
save_image -width 2400 {*}$options $::env(IMAGE_PNG)
