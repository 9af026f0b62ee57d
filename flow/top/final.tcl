# Top final database, parasitics and timing

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $results/reports
set final $results/final
file mkdir $reports $final
set corners {SS FF}
source [file dirname [info script]]/liberty.tcl
read_db $results/eco.odb
source [file dirname [info script]]/clocks.tcl

# Check the cells once more
check_placement -verbose
report_design_area

# Check that each port meets buffers alone
# A clock port meets the root buffer of its tree. Hold repair may have made a
# port's buffer one of the kit's delay cells, which is a buffer too.
set block [ord::get_db_block]
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare "[$bterm getName] at [[$iterm getInst] getName]"
    }
  }
}
foreach port [lrange $bare 0 9] {
  puts "check: port $port, which is no buffer"
}
puts "check: [llength $bare] port connections meet logic with no buffer between"

# Save the routed top
write_db $final/due_top.odb
write_def $final/due_top.def
write_verilog $final/due_top.v

# Take the routed wires' parasitics for every corner
# They were extracted from the ECO stage's DEF as sign-off extracts them, and
# this stage changes no wire. The kit's rules hold one process corner, so each
# corner's file carries the same parasitics under its own name.
foreach corner {SS TT FF} {
  file copy -force $results/eco.spef $final/due_top_$corner.spef
}

# Time both modes on the extracted wires, each corner from its own file
# The wires are read ahead of the constraints, as sign-off reads them, so that
# the port budgets start from the routed trees; the shift scenes, which the
# constraints make, take them once more.
foreach corner $corners {
  read_spef -corner $corner $final/due_top_$corner.spef
}
set ::clock_tree_built 1
set ::routed_spef $results/eco.spef
source [file dirname [info script]]/timing.tcl
foreach corner $corners {
  read_spef -corner $corner $final/due_top_$corner.spef
  read_spef -corner shift_$corner $final/due_top_$corner.spef
}

# Report the routed trees and timing
report_regions $reports/final_clocks.rpt [clock_pins] {SS FF} [lane_tables {SS FF}]
set summary $reports/final_summary.rpt
set out [open $summary w]
foreach scene {SS FF shift_SS shift_FF} {
  puts $out "scene $scene"
  with_output_to_variable text [list report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format end -digits 1]
  puts $out $text
}
foreach check {report_wns report_tns {report_worst_slack -min} {report_tns -min}} {
  with_output_to_variable text [concat $check -digits 1]
  puts $out $text
}
close $out
puts [read [open $summary]]
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes {SS FF shift_SS shift_FF} -group_path_count 20 -digits 1 > $reports/final_hold_paths.rpt
report_budget_paths $reports/final

# Check the pins against their slew, load and fanout limits
# Sign-off judges the nets of the held test inputs as if they switched, so
# their case analysis is taken off first.
unset_case_analysis [get_ports {scan_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_limits.rpt
set over [regexp -all -line {\(VIOLATED\)$} [read [open $reports/final_limits.rpt]]]
puts "check: $over pins over their slew, load or fanout limits"
puts "stage: due_top saved in $final"

# Fail on a port without its buffer or a pin over its limits
# The views above are written first, so that the misses can be read.
if {[llength $bare] || $over} {
  error "final: [llength $bare] bare port connections, $over pins over their limits"
}
