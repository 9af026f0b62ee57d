# Gated share of core_clk flops

source checks/layout.tcl
set failures 0

# Share of the specification
set least_share 0.90

# Read the level with the slow corner's cells and the functional constraints
read_timing_views SS
read_sdc -mode func constraints/$design.func.sdc
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet core_clk]] != 1} {
  cannot_run "constraints/$design.func.sdc has no clock core_clk"
}

# Find the clock gate cells
set gate_cells [lmap cell [get_lib_cells */*] {
  if {![get_property $cell is_clock_gate]} continue
  get_name $cell
}]
if {![llength $gate_cells]} {
  cannot_run "the Liberty read has no clock gate cell"
}

# Sort the core_clk flops by the gates above them
# Only flops that core_clk reaches as itself count, so cfg_clk's are left out.
# SRAMs have their own enables, and a lane's flops are taken from the lane's
# own run.
set flops 0
set gated 0
set lane_pins {}
set ungated_groups {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {$master in $blocks} {
    lappend lane_pins $pin
    continue
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_macro]} {
    continue
  }
  incr flops
  set behind 0
  foreach above [cells_above $pin] {
    if {$master_of($above) in $gate_cells} {
      set behind 1
      break
    }
  }
  if {$behind} {
    incr gated
  } else {
    regsub {[./][^./]*$} [get_full_name $cell] {} group
    dict incr ungated_groups $group
  }
}
if {!$flops && ![llength $lane_pins]} {
  cannot_run "core_clk reaches no flop"
}
puts [format "check: %d core_clk flops of the %s, %d behind a clock gate" $flops $level $gated]
set counted_flops $flops
set counted_gated $gated

# Add the lanes' flops, all gated if the lane's clock pin is behind a gate
if {$level eq "top"} {
  set lane_file build/checks/lane/gating.figures
  if {[info exists ::env(LANE_FIGURES)]} {
    set lane_file $::env(LANE_FIGURES)
  }
  set lane_figures [read_figures $lane_file]
  foreach key {flops gated} {
    if {![dict exists $lane_figures $key]} {
      cannot_run "$lane_file has no $key"
    }
  }
  foreach pin $lane_pins {
    set behind 0
    foreach above [cells_above $pin] {
      if {$master_of($above) in $gate_cells} {
        set behind 1
        break
      }
    }
    set lane_gated [expr {$behind ? [dict get $lane_figures flops] : [dict get $lane_figures gated]}]
    puts [format "check: %-24s %d flops, %d gated%s" [get_full_name $pin] [dict get $lane_figures flops] $lane_gated \
      [expr {$behind ? ", all behind the gate above its pin" : ", no gate above its pin"}]]
    incr counted_flops [dict get $lane_figures flops]
    incr counted_gated $lane_gated
  }
  judge {[llength $lane_pins] == 8} "[llength $lane_pins] lane core_clk pins found, eight planned"
}

# List the largest ungated groups
set ranked [lsort -integer -decreasing -stride 2 -index 1 $ungated_groups]
foreach {group count} [lrange $ranked 0 19] {
  puts [format "check:   ungated %5d flops in %s" $count $group]
}

# Write the level's figures for the top
write_figures gating [dict create flops $flops gated $gated]
set share [expr {double($counted_gated) / $counted_flops}]

# Print the lane's share as a measurement, without a verdict
# A lane's flops count as gated at the top, where the regional gate above the
# lane's clock pin is seen, so the lane's run only measures them.
if {$level eq "lane"} {
  puts [format "check: measured %s (%s): %d of %d core_clk flops (%.1f%%) behind the lane's own gates, for the top's share" \
    $check $level $gated $flops [expr {100 * $share}]]
  exit 0
}

# Judge the share over the block
judge {$share >= $least_share} [format "%d of %d core_clk flops behind a regional or local gate (%.1f%%), at least %.0f%%" \
  $counted_gated $counted_flops [expr {100 * $share}] [expr {100 * $least_share}]]
verdict $failures [format "gated share %.1f%% (%d of %d core_clk flops), at least %.0f%%" [expr {100 * $share}] \
  $counted_gated $counted_flops [expr {100 * $least_share}]]
