# Lane with 4% of its core added in buffers

# The utilization check must fail on this copy of the routed lane, whose
# placed cells grow by 4% of the core area and leave it over 64%.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Place buffers at the core's corner until they cover 4% of the core
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set each [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.04 * $core_area / $each))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master case_extra_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
write_db $::env(TARGET)
puts [format "case: wrote %s with %d BUFx4 cells added, %.1f um2" $::env(TARGET) $count [expr {$count * $each / $dbu / $dbu}]]
