# Scan enable tree, repair and detailed placement

source flow/setup.tcl
read_db $build/3_place.odb
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl

# Buffer scan_en by location
# scan_en is held by case analysis in both modes, so repair leaves its net
# alone and the tree is built here.
source flow/scan_enable_tree.tcl

# Buffer every port that switches
# The clock ports get the root buffers of their trees instead. buffer_ports
# leaves out scan_mode, which case analysis holds in both modes, so its buffer
# is put in by hand. Repair leaves that net alone too, and it reaches gates
# across the lane, so the buffer is the scan enable tree's stronger cell.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $scan_enable_buffer -net $scan_mode_port \
  -buffer_name ${scan_mode_port}_buffer -net_name ${scan_mode_port}_buffered

# Keep the scan_mode buffer at its size
# Setup repair took it down to BUFx2, whose slew then passed the limit at the
# far gates.
set scan_mode_net [[[ord::get_db_block] findBTerm $scan_mode_port] getNet]
[[lindex [$scan_mode_net getITerms] 0] getInst] setDoNotTouch 1

# Keep each port's net between the port and its buffer
# Timing repair would otherwise take some port buffers out again, or join
# logic to the port.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
  }
}

# Mend slews, loads and fanouts, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring

# Check the placed lane
set cells_legal 1
source flow/checks.tcl
report_design_area
save_stage 4_placed
