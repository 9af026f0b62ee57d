# Picture of a layout

source [file dirname [info script]]/lef.tcl
read_def $::env(IMAGE_DEF)
if {[info exists ::env(IMAGE_AREA)]} {
  save_image -area $::env(IMAGE_AREA) -width 2400 $::env(IMAGE_PNG)
} else {
  save_image -width 2400 $::env(IMAGE_PNG)
}
