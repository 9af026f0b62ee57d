# Placed timing at the slow corner

source flow/setup.tcl
read_db $build/4_placed.odb
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl

# Time with ideal clocks and wires estimated from the placement
# The derates and uncertainties are the constraints' own.
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $reports/placed_summary.rpt
report_wns -digits 1 >> $reports/placed_summary.rpt
report_tns -digits 1 >> $reports/placed_summary.rpt
report_worst_slack -min -digits 1 >> $reports/placed_summary.rpt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $reports/placed_setup_paths.rpt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $reports/placed_setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end -digits 1 > $reports/placed_hold_ends.rpt
puts [read [open $reports/placed_summary.rpt]]
