# Global route and repair on its wires

set corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
source flow/hold.tcl
source tools/hold.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set reports $build/reports

# Route on the lane's layers, keeping a share of each layer for detailed routing
# Global routing stops at an error where overflow is left.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
tee -file $reports/congestion_first.rpt { global_route -verbose }

# Repair setup and hold on the routes' wires, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $register_hold_margin $hold_cells {*}$hold_repair_options
detailed_placement
check_placement -verbose
tee -file $reports/congestion.rpt { global_route -end_incremental -verbose }

# Check that no gcell edge is over its tracks
# The last congestion table ends with the total over all layers.
set report [read [open $reports/congestion.rpt]]
fail_if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $report -> horizontal vertical overflow]} \
  "no congestion table in $reports/congestion.rpt"
puts "route: overflow $overflow ($horizontal horizontal, $vertical vertical)"
fail_if {$overflow > 0} "global routing left $overflow edges over their tracks"

# Report timing on the routes' wires
estimate_parasitics -global_routing
report_timing_summary $reports/global_route_summary.rpt
report_design_area
save_stage 6_global_route
