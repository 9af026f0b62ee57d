# Top global route and repair on its wires

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {SS FF}
source [file dirname [info script]]/liberty.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clocks.tcl

# Take the wide rule off the short clock nets into a lane's pin
# Each receive clock's root net runs about 7 um from its buffer in the south
# margin to its lane's pin, through the rows of hold cells on the receive
# ports, where its double spacing took the last M2 and M5 tracks of a
# gcell. The rule guards long clock wires, which these are not. Leaf nets
# keep it: without it the regions' arrivals came 10 to 30 ps later.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set narrowed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] >= 20 * $dbu} {
    continue
  }
  set into_lane 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set into_lane 1
    }
  }
  if {$into_lane} {
    $net setNonDefaultRule NULL
    incr narrowed
  }
}
puts "route: wide rule taken off $narrowed clock nets shorter than 20 um into a lane's pin"

# Route on M2 to M7 with the reserve that the timing setup keeps
tee -file $reports/congestion_first.rpt { global_route -verbose }

# Repair setup on the routes' wires, then route the changes
# Hold is left to the ECO stage, on the routed wires that sign-off reads. The
# routes' estimate reads the regions' trees 11 to 26 ps later at FF than the
# routed wires, so a hold repair here padded ends that held once routed
# (runs/hold_repair.rst).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
tee -file $reports/congestion.rpt [list global_route -end_incremental -congestion_report_file $reports/congestion_edges.rpt -verbose]

# Read the overflow from a congestion report
# The last congestion table ends with the total over all layers.
proc overflow {file} {
  set report [read [open $file]]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $report -> horizontal vertical total]} {
    error "route: no congestion table in $file"
  }
  puts "route: overflow $total ($horizontal horizontal, $vertical vertical) in $file"
  return $total
}

set total [overflow $reports/congestion.rpt]

# Route every net again where the repair left an overflow
# The incremental pass reroutes only the nets that the repair touched, round
# the hold buffers that it packs beside the descriptor SRAMs' pins. A full
# pass spreads the other nets too.
if {$total > 0} {
  tee -file $reports/congestion.rpt [list global_route -congestion_report_file $reports/congestion_edges.rpt -verbose]
  set total [overflow $reports/congestion.rpt]
}

# Route every net once more with M4's reserve given up
# Over the descriptor SRAMs' pin edges, where the lanes' descriptor writes
# take many hold cells, one M4 edge stayed one to three tracks over the
# kept-back capacity in four of seven top trials, with the tracks free. The
# router's check after detailed routing judges the result.
if {$total > 0} {
  set_global_routing_layer_adjustment M4 0.0
  tee -file $reports/congestion.rpt [list global_route -congestion_report_file $reports/congestion_edges.rpt -verbose]
  set total [overflow $reports/congestion.rpt]
}

# Report the trees and the timing on the routes' wires
estimate_parasitics -global_routing
report_regions $reports/global_route_clocks.rpt [clock_pins] {SS FF} [lane_tables {SS FF}]
set summary $reports/global_route_summary.rpt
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
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.rpt
report_budget_paths $reports/global_route
report_design_area

write_db $results/global_route.odb
write_def $results/global_route.def

# Fail where an edge is over its tracks
# The database and the reports above are written first, so that the
# congestion can be read.
if {$total > 0} {
  error "route: global routing left $total edges over their tracks"
}
