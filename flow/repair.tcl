# Scan enable tree, repair and detailed placement

source flow/setup.tcl
read_db $build/3_place.odb
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl

# Buffer scan_en by location
# scan_en is held by case analysis in both modes, so repair leaves its net
# alone and the tree is built here.
source flow/scan_enable_tree.tcl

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
