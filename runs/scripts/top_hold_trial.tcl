# Hold repair of the top's tree stage, tried on a database without hold cells

set_thread_count $::env(THREADS)
set corners {SS FF}
source flow/top/liberty.tcl
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
source flow/top/timing.tcl
source flow/top/clocks.tcl
global_route
estimate_parasitics -global_routing

# Change the database before the repair, where a script is given
if {[info exists ::env(TRIAL_BEFORE)] && $::env(TRIAL_BEFORE) ne ""} {
  global_route -start_incremental
  foreach script $::env(TRIAL_BEFORE) {
    source $script
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Repair as the tree stage does, with the repair's default or the flow's options
set options {}
if {$::env(TRIAL_OPTIONS) eq "flow"} {
  source tools/hold.tcl
  set options $hold_repair_options
}
proc hold_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set registers [all_registers]
unset_dont_use $cells
foreach mode {func shift} {
  set_mode $mode
  set_false_path -hold -from $registers -to $registers
}
set_mode func
global_route -start_incremental
repair_timing -hold -hold_margin 15 {*}$options
set ports [hold_count]
foreach mode {func shift} {
  set_mode $mode
  unset_path_exceptions -hold -from $registers -to $registers
}
set_mode func
repair_timing -hold -hold_margin 10 {*}$options
set total [hold_count]
global_route -end_incremental
estimate_parasitics -global_routing
puts "trial: $ports hold cells on port paths, [expr {$total - $ports}] on the others, $total in all"

# Count the ends by hold slack in each scene, in steps of 5 ps
foreach scene {SS FF shift_SS shift_FF} {
  set counts {}
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    dict incr counts [expr {int(floor($slack / 5.0) * 5)}]
  }
  set line [format "trial: %-8s worst hold %.1f ps; ends from" $scene $worst]
  foreach step [lsort -integer [dict keys $counts]] {
    append line " $step:[dict get $counts $step]"
  }
  puts $line
}
if {[info exists ::env(TRIAL_WRITE)]} {
  write_db $::env(TRIAL_WRITE)
}
