# Top placement and scan chains

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
file mkdir $results/reports
source [file dirname [info script]]/liberty.tcl
read_db $results/pdn.odb
source [file dirname [info script]]/timing.tcl

# Place for wire length and timing
set place_density 0.6
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the top's chains by location, then place the lockup latches among the rest
source [file dirname [info script]]/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Check the constraints against the stitched netlist
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
puts $report
if {[regexp {There are ([0-9]+) unconstrained endpoints} $report -> unconstrained] && $unconstrained > 0} {
  error "place: $unconstrained unconstrained endpoints"
}

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
