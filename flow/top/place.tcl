# Top placement

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
file mkdir $results/reports
source [file dirname [info script]]/liberty.tcl
read_db $results/pdn.odb
source [file dirname [info script]]/timing.tcl

# Place the cells
global_placement -timing_driven -routability_driven -density 0.6
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement

# Mend the slews that the moves left, then check the rows
# scan_en and scan_mode are constant in this mode but still need a buffer tree,
# and a margin on slew leaves room for the routed wires.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the regional enable paths, the verdict reads and the crossbar
report_budget_paths $results/reports/place

# Report the whole design
report_tns > $results/reports/place_summary.rpt
report_wns >> $results/reports/place_summary.rpt
report_worst_slack -max >> $results/reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/place_summary.rpt
report_design_area >> $results/reports/place_summary.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $results/reports/place_summary.rpt
report_failing_paths -format tsv -max_count 200 -file $results/reports/place_failing.tsv
report_wns
report_tns

write_db $results/place.odb
write_def $results/place.def
