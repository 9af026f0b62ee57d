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
# is put in by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net $scan_mode_port \
  -buffer_name ${scan_mode_port}_buffer -net_name ${scan_mode_port}_buffered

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
