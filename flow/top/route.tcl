# Top fill and detailed route

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
source [file dirname [info script]]/liberty.tcl
read_db $results/global_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl

# Fill every gap in the rows
# Fill goes in before detailed routing, because the decap cells hold M1
# shapes that a wire laid beside them first could break spacing with. Each
# threshold has its own fill, to match the implant of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route the wires on the global routes' guides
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
if {$violations > 0} {
  error "route: detailed routing left $violations violations"
}

write_db $results/route.odb
write_def $results/route.def
