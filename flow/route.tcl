# Fill and detailed route

source flow/setup.tcl
read_db $build/6_global_route.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl
set reports $build/reports

# Fill every gap in the rows
# Fill goes in before detailed routing, because the decap cells hold M1
# shapes that a wire laid beside them first could break spacing with.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route the wires on the global routes' guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Count what the router left against the rules
set violations 0
set drc [open $reports/route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $drc
puts "route: $violations violations left by the router"
fail_if {$violations > 0} "detailed routing left $violations violations"
save_stage 7_route
