# Utilization of the partitions

source checks/layout.tcl
set failures 0

# Target of the specification
# The lane's core is sized for 62% of its final placed cells, and a routed
# lane must land within 2 points of it.
set target 0.62
set tolerance 0.02

# Measure the level's core
# Placed cells are every cell but fill and decap, taps included, as sign-off
# counts them.
read_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $blocks} {
    dict set partitions [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    cannot_run "[$inst getName] is not placed"
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

# Judge a lane as a partition
if {$level eq "lane"} {
  set used [expr {$cell_area / $core_area}]
  puts [format "check: %d placed cells of %.1f um2 in a core of %.1f x %.1f um (%.1f um2)" \
    $cells $cell_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
  judge {abs($used - $target) <= $tolerance + 1e-9} [format "%s utilization %.1f%%, target %.0f%% within %.0f points" \
    $design [expr {100 * $used}] [expr {100 * $target}] [expr {100 * $tolerance}]]
  write_figures utilization [dict create design $design width [$die dx] height [$die dy] \
    utilization [format %.4f $used]]
  verdict $failures [format "utilization %.1f%%, target %.0f%% within %.0f points" [expr {100 * $used}] \
    [expr {100 * $target}] [expr {100 * $tolerance}]]
}

# Judge each partition of the top by its routed database
# Every partition must be the routed lane itself, outline included, for the
# lane's figure to hold for it.
set lane_file build/checks/lane/utilization.figures
if {[info exists ::env(LANE_FIGURES)]} {
  set lane_file $::env(LANE_FIGURES)
}
set lane_figures [read_figures $lane_file]
foreach key {design width height utilization} {
  if {![dict exists $lane_figures $key]} {
    cannot_run "$lane_file has no $key"
  }
}
set used [dict get $lane_figures utilization]
judge {[dict size $partitions] == 8} "[dict size $partitions] partitions placed, eight planned"
dict for {name outline} $partitions {
  lassign $outline master width height
  judge {$master eq [dict get $lane_figures design] && $width == [dict get $lane_figures width] &&
    $height == [dict get $lane_figures height] && abs($used - $target) <= $tolerance + 1e-9} \
    [format "%s, %s of %.3f x %.3f um, utilization %.1f%% by its routed database, target %.0f%% within %.0f points" \
      $name $master [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [expr {100 * $used}] \
      [expr {100 * $target}] [expr {100 * $tolerance}]]
}
puts [format "check: the top's own %d placed cells cover %.1f um2 of a %.1f um2 core, with no target" \
  $cells $cell_area $core_area]
verdict $failures [format "%d partitions at %.1f%%, target %.0f%% within %.0f points" [dict size $partitions] \
  [expr {100 * $used}] [expr {100 * $target}] [expr {100 * $tolerance}]]
