# Hold endpoints of the lane after the clock tree, before repair
set corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
read_db $build/4_placed.odb
read_constraints constraints/$design.func.sdc func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source tools/layout.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set out $::env(PROBE_OUT)
file mkdir $out
foreach scene {SS FF shift_SS shift_FF} {
  set f $out/hold_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 30000 -endpoint_path_count 1 -slack_max 20 -format end -digits 1 > $f
}
report_checks -path_delay min -scenes shift_FF -group_path_count 30 -slack_max 20 -fields {fanout cap slew} -digits 1 > $out/hold_paths_shift_FF.rpt
report_checks -path_delay min -scenes FF -group_path_count 30 -slack_max 20 -fields {fanout cap slew} -digits 1 > $out/hold_paths_FF.rpt
if {[info exists ::env(PROBE_REPAIR)]} {
  set before [llength [get_cells *]]
  repair_timing -setup -setup_margin $setup_margin
  set mid [llength [get_cells *]]
  repair_timing -hold -hold_margin $::env(PROBE_REPAIR)
  set after [llength [get_cells *]]
  puts "probe: margin $::env(PROBE_REPAIR) cells $before -> setup $mid -> hold $after"
}
