# Top scan enable tree, port buffers and timing repair

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
file mkdir $results/reports
source [file dirname [info script]]/liberty.tcl
read_db $results/place.odb
source [file dirname [info script]]/timing.tcl

# Buffer scan_en by location
# scan_en is held by case analysis in both modes, so repair leaves its net
# alone and the tree is built here, as in the lane.
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 16
source flow/scan_enable_tree.tcl

# Strengthen the tree above its leaves
# Its upper levels span the die, where the lane's span a lane, and the
# buffers that suit the leaves left 440 ps of slew on those wires.
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_([0-9]+)_[0-9]+(_buffer)?$} [$inst getName] -> level] && $level > 0} {
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster BUFx16f_ASAP7_75t_R]
    $inst setDoNotTouch 1
  }
}

# Strengthen the leaves that drive a lane's scan_en pin
# The pin carries the root of the lane's own scan_en tree, which a leaf
# buffer sized for flops drove 4 ps over the lane's slew limit.
foreach inst [$block getInsts] {
  if {![regexp {^scan_enable_0_[0-9]+(_buffer)?$} [$inst getName]]} continue
  set drives_lane 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_lane 1
    }
  }
  if {$drives_lane} {
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster BUFx8_ASAP7_75t_R]
    $inst setDoNotTouch 1
  }
}

# Buffer every port that switches
# buffer_ports leaves out the clocks, whose ports get the roots of their
# trees, and scan_mode, which case analysis holds, so scan_mode's buffer is
# put in by hand and repair builds the rest of its tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Give each lane's rx_axis_tvalid a buffer of its own behind the port's
# The port's buffer also drives the lane-wake synchronizer in the strip, and
# hold repair, which must pad the lane's short branch, cannot split that net.
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_lane$index/rx_axis_tvalid]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
    -buffer_name rx${index}_tvalid_lane -net_name rx${index}_tvalid_lane
}

# Keep each port's net between the port and its buffer
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
  }
}

# Mend slews, loads and fanouts, with a margin for the routed wires
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10
detailed_placement

# Repair setup at SS
# The margin covers what the global routes add on the long strip nets, which
# the placement estimate prices at the average layer.
set setup_margin 30
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Mend the slews that the timing repair left, then legalize
# Setup repair rebuffers long nets without regard to their slew, among them
# scan_clk, which this mode times as data.
repair_design -case_ports -slew_margin 10
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Report the regional enable paths, the verdict reads and the crossbar
report_budget_paths $results/reports/repair

# Report the whole design
set summary $results/reports/repair_summary.rpt
report_tns > $summary
report_wns >> $summary
report_worst_slack -max >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_design_area >> $summary
report_checks -path_delay max -group_path_count 20 -format end >> $summary
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/reports/repair_paths.rpt
report_wns
report_tns
report_design_area

write_db $results/repair.odb
write_def $results/repair.def
write_verilog $results/repair.v
