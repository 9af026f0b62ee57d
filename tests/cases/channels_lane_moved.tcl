# Top with lane 4 moved 3 um east

# The channel check must fail on this copy of the top: the channel from lane 3
# to lane 4 widens past 10 um.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane [$block findInst u_lane4]
if {$lane eq "NULL"} {
  puts "case: no instance u_lane4"
  exit 1
}
set location [$lane getLocation]
$lane setPlacementStatus PLACED
$lane setLocation [expr {[lindex $location 0] + 3 * $dbu}] [lindex $location 1]
write_db $::env(TARGET)
puts "case: wrote $::env(TARGET) with u_lane4 moved 3 um east"
