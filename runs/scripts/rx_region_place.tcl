# Global placement with the receive FIFO's storage in a south band

# Read the scan netlist as the placement stage does
source flow/setup.tcl
read_db $build/2_scan.odb
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl

# Keep the storage and its pointer synchronizers in a band along the south edge
# REGION_HEIGHT gives the band's height in microns, from the core's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set height [expr {int($::env(REGION_HEIGHT) * $dbu)}]
set region [odb::dbRegion_create $block rx_storage]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]
set group [odb::dbGroup_create $region rx_storage]
set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match u_receive.u_fifo.memory* [$inst getName]] || [string match u_receive.u_fifo.g_read_gray_write* [$inst getName]]} {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
}
puts [format "region: %d cells of %.1f um2 in a band of %.1f um2" $count $area [expr {double([$core dx]) * $height / $dbu / $dbu}]]

# Place and stitch as the placement stage does
global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl
global_placement -incremental -density $place_density
set cells_legal 0
source flow/checks.tcl
save_stage 3_place
