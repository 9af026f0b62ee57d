# Global placement and scan chains

source flow/setup.tcl
read_db $build/2_scan.odb
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl

# Place for wire length and timing
global_placement -timing_driven -density $place_density

# Stitch the chains by location, then place the lockup latches among the rest
source flow/scan_stitch.tcl
global_placement -incremental -density $place_density

# Check the constraints against the placed netlist
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
puts $report
set unconstrained 0
if {[string trim $report] ne ""} {
  fail_if {![regexp {There are ([0-9]+) unconstrained endpoints} $report -> unconstrained]} "unread check_setup report"
}
fail_if {$unconstrained > 0} "$unconstrained unconstrained endpoints"
set cells_legal 0
source flow/checks.tcl

save_stage 3_place
