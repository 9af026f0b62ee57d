# Macro and supply checks

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Hold every macro to its place: fixed, inside the core, on the grid, upright or mirrored, apart
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  fail_if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} "macro $name is not fixed in place"
  fail_if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} "macro $name leaves the core"
  lassign [$inst getOrigin] x y
  fail_if {$x % $grid || $y % $grid} "macro $name is off the manufacturing grid"
  fail_if {[$inst getOrient] ni {R0 MY}} "macro $name stands in [$inst getOrient]"
  foreach {other other_box} $boxes {
    set apart [expr {[$box xMax] <= [lindex $other_box 0] || [lindex $other_box 2] <= [$box xMin] || [$box yMax] <= [lindex $other_box 1] || [lindex $other_box 3] <= [$box yMin]}]
    fail_if {!$apart} "macros $name and $other overlap"
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [expr {[llength $boxes] / 2}] macros placed legally"

# Find supply pins left off their nets
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open
    }
  }
}
fail_if {$open > 0} "$open supply pins unconnected"
# Check the grid alone until the cells stand on their rows
set grid_check [expr {$cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net {*}$grid_check} message]
  fail_if {$failed} "grid of $net: $message"
}
puts "check: every supply pin is on its net and both grids are whole"
