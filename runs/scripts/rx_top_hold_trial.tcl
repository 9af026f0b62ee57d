# Hold repair of the top's receive ports, tried against one set of lane views

set_thread_count $::env(THREADS)
set corners {SS FF}
source flow/top/liberty.tcl
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
source flow/top/timing.tcl
source flow/top/clocks.tcl
puts "trial: lane views $::env(LANE_LIB) and its other corners"

# Find the cells on the receive ports' paths
proc receive_hold_cells {} {
  set found {}
  set ports [get_ports {rx*_axis_tdata[*] rx*_axis_tkeep[*] rx*_axis_tvalid rx*_axis_tlast rx*_axis_tuser}]
  foreach cell [get_fanout -from $ports -only_cells] {
    set name [get_full_name $cell]
    if {[string match hold* $name]} {
      lappend found $name
    }
  }
  return $found
}

# Take the hold cells off the receive paths
set removed 0
foreach name [receive_hold_cells] {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "trial: $removed hold cells taken off the receive paths"
global_route
estimate_parasitics -global_routing

# Report the hold slack at the lanes' rx_axis_tdata pins before repair
set lane_pins {}
foreach index {0 1 2 3 4 5 6 7} {
  foreach pin [get_pins u_lane$index/rx_axis_tdata*] {
    lappend lane_pins $pin
  }
}
if {![llength $lane_pins]} {
  puts "trial: FAIL no rx_axis_tdata pin found on the lanes"
  exit 1
}
foreach scene {FF SS} {
  set slacks {}
  foreach pin $lane_pins {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1] 0]
    if {$path ne ""} {
      lappend slacks [get_property $path slack]
    }
  }
  if {[llength $slacks] != [llength $lane_pins]} {
    puts "trial: FAIL [llength $slacks] hold paths read at $scene for [llength $lane_pins] pins"
    exit 1
  }
  puts [format "trial: %-2s hold at %d lane rx_axis_tdata pins before repair %.1f / %.1f / %.1f ps (min / mean / max)" \
    $scene [llength $slacks] [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}] \
    [tcl::mathfunc::max {*}$slacks]]
}

# Repair the port paths as the tree stage does
source tools/hold.tcl
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set registers [all_registers]
unset_dont_use $cells
foreach mode {func shift} {
  set_mode $mode
  set_false_path -hold -from $registers -to $registers
}
set_mode func
global_route -start_incremental
repair_timing -hold -hold_margin 15 {*}$hold_repair_options
global_route -end_incremental
set_dont_use $cells

# Count the receive paths' hold cells by size
set sizes {}
set cells_now [receive_hold_cells]
foreach name $cells_now {
  dict incr sizes [[[$block findInst $name] getMaster] getName]
}
puts "trial: [llength $cells_now] hold cells on the receive paths after repair: $sizes"
