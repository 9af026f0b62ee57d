# Final database, parasitics and timing

set corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
read_db $build/7_route.odb
set reports $build/reports
set final $build/final
file mkdir $final

# Check the cells and the grid once more
check_placement -verbose
set cells_legal 1
source flow/checks.tcl
report_design_area

# Check that each port meets buffers alone
# Hold repair may resize a port buffer into a delay cell, which is a buffer too.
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
fail_if {[llength $bare]} "[llength $bare] port connections meet logic with no buffer between"
puts "check: every port meets buffers alone"

# Save the routed lane
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

# Take the routed wires' parasitics for every corner
# They were extracted from the routed DEF as sign-off extracts them, and this
# stage changes no wire. The kit's rules hold one process corner, so each
# corner's file carries the same parasitics under its own name.
foreach corner {SS TT FF} {
  file copy -force $build/7_route.spef $final/${design}_$corner.spef
}

# Time both modes on the extracted wires
# The wires are read ahead of the constraints, as sign-off reads them, so that
# the port budgets start from the routed trees; the shift scenes, which the
# constraints make, take them once more.
read_spef $final/${design}_SS.spef
set ::clock_tree_built 1
set ::routed_spef $final/${design}_SS.spef
read_modes
read_spef $final/${design}_SS.spef

# Report the routed trees and timing
report_clock_trees $reports/final_clocks.rpt
report_timing_summary $reports/final_summary.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes {SS FF shift_SS shift_FF} -group_path_count 20 -digits 1 > $reports/final_hold_paths.rpt

# Check the pins against their slew, load and fanout limits
# Sign-off judges the nets of the held test inputs as if they switched, so
# their case analysis is taken off first.
unset_case_analysis [get_ports [list $scan_mode_port $scan_enable_port]]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_limits.rpt
set over [regexp -all -line {\(VIOLATED\)$} [read [open $reports/final_limits.rpt]]]
puts "check: $over pins over their slew, load or fanout limits"
fail_if {$over > 0} "$over pins over their limits, listed in $reports/final_limits.rpt"
puts "stage: $design saved in $final"
