# SLVT share of the instances

source checks/layout.tcl
set failures 0

# Share of the specification
set most_share 0.25

# Count the instances by threshold
# Fill, decap and tap cells carry no logic and are counted apart. The SRAMs
# count as instances of no threshold, and each lane as its own instances.
read_layout
set block [ord::get_db_block]
set counts [dict create logic 0 slvt 0 physical 0 physical_slvt 0]
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $blocks} {
    lappend lanes [$inst getName]
    continue
  }
  set kind [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} ? "physical" : "logic"}]
  dict incr counts $kind
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts [expr {$kind eq "logic" ? "slvt" : "physical_slvt"}]
  }
}
dict with counts {
  puts [format "check: %s: %d logic instances, %d SLVT; %d fill, decap and tap cells, %d SLVT" \
    $level $logic $slvt $physical $physical_slvt]
}

# Add the lanes' instances
set total [dict get $counts logic]
set total_slvt [dict get $counts slvt]
if {$level eq "top"} {
  set lane_file build/checks/lane/slvt.figures
  if {[info exists ::env(LANE_FIGURES)]} {
    set lane_file $::env(LANE_FIGURES)
  }
  set lane_figures [read_figures $lane_file]
  foreach key {logic slvt} {
    if {![dict exists $lane_figures $key]} {
      cannot_run "$lane_file has no $key"
    }
  }
  judge {[llength $lanes] == 8} "[llength $lanes] lanes placed, eight planned"
  set lane_logic [dict get $lane_figures logic]
  set lane_slvt [dict get $lane_figures slvt]
  puts [format "check: each lane: %d logic instances, %d SLVT, from %s" $lane_logic $lane_slvt $lane_file]
  incr total [expr {[llength $lanes] * $lane_logic}]
  incr total_slvt [expr {[llength $lanes] * $lane_slvt}]
}

# Judge the share
if {!$total} {
  cannot_run "$database holds no logic instance"
}
set share [expr {double($total_slvt) / $total}]
judge {$share <= $most_share} [format "%d SLVT of %d logic instances (%.1f%%), at most %.0f%%" \
  $total_slvt $total [expr {100 * $share}] [expr {100 * $most_share}]]
write_figures slvt $counts
verdict $failures [format "SLVT share %.1f%% (%d of %d logic instances), at most %.0f%%" [expr {100 * $share}] \
  $total_slvt $total [expr {100 * $most_share}]]
