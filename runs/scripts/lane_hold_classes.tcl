# Hold cells of a routed lane by the paths they serve

# Read the routed lane
# DATABASE names the lane's final database.
set corners {SS FF}
source flow/setup.tcl
read_db $::env(DATABASE)
read_constraints constraints/$design.func.sdc func
set block [ord::get_db_block]

# Name a cell's block as its first two levels
proc block_of {cell} {
  join [lrange [split [get_full_name $cell] .] 0 1] .
}

# Class each hold cell by where its paths start and end
# A path starts at a port or at the registers of some blocks, and ends at
# register pins of a clock, or at output ports.
set classes {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set cell [get_cells [$inst getName]]
  set ends {}
  set end_blocks {}
  foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    if {[get_property $end is_port]} {
      lappend ends output
      continue
    }
    set register [get_cells -of_objects $end]
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
    set clocks [lmap clock [get_property [lindex $clock_pin 0] clocks] {get_name $clock}]
    lappend ends "[join [lsort -unique $clocks] +] [get_property $end lib_pin_name]"
    lappend end_blocks [block_of $register]
  }
  set start registers
  set start_blocks {}
  foreach point [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
    if {[get_property $point is_port]} {
      set start "port [regsub {\[.*} [get_full_name $point] {}]"
      break
    }
    lappend start_blocks [block_of [get_cells -of_objects $point]]
  }
  if {$start eq "registers"} {
    set start "registers of [join [lsort -unique $start_blocks] +]"
  }
  dict incr classes "$start to [join [lsort -unique $ends] ,] of [join [lsort -unique $end_blocks] +]"
}
set total 0
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "classes: %5d %s" $count $class]
  incr total $count
}
puts "classes: $total hold cells in $::env(DATABASE)"
