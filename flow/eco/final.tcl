# ECO final database, parasitics and timing at one corner

set_thread_count $::env(THREADS)
set results $::env(ECO_DIR)
set reports $results/reports
set final $results/final
file mkdir $reports $final
source flow/eco/corner.tcl
set timing_only [expr {[info exists ::env(ECO_TIMING_ONLY)] && $::env(ECO_TIMING_ONLY)}]

# Save the routed top once, from the slow corner's session
# The wires were extracted from the last repair's DEF as sign-off extracts
# them, and this stage changes no wire. The kit's rules hold one process
# corner, so each corner's file carries the same parasitics under its name.
if {!$timing_only} {
  read_db $results/$::env(ECO_FROM).odb
  check_placement -verbose
  report_design_area
  write_db $final/due_top.odb
  write_def $final/due_top.def
  write_verilog $final/due_top.v
  foreach name {SS TT FF} {
    file copy -force $results/$::env(ECO_FROM).spef $final/due_top_$name.spef
  }
} else {
  read_db $final/due_top.odb
}
read_corner_timing $final/due_top_$corner.spef

# Report the routed timing of both modes at this corner
set summary $reports/final_$corner.rpt
set out [open $summary w]
foreach scene [list $corner shift_$corner] {
  puts $out "scene $scene"
  with_output_to_variable text [list report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format end -digits 1]
  puts $out $text
}
close $out
report_corner final
report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_${corner}_setup_paths.rpt
report_checks -path_delay min -scenes [list $corner shift_$corner] -group_path_count 20 -digits 1 > $reports/final_${corner}_hold_paths.rpt

# Check the pins against their slew, load and fanout limits
# Sign-off judges the nets of the held test inputs as if they switched, so
# their case analysis is taken off first.
unset_case_analysis [get_ports {scan_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_${corner}_limits.rpt
set over [regexp -all -line {\(VIOLATED\)$} [read [open $reports/final_${corner}_limits.rpt]]]
puts "final: $over pins over their slew, load or fanout limits at $corner"
if {$over} {
  error "final: $over pins over their limits at $corner"
}
