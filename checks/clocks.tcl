# Clock insertion, skew and trunk budget

source checks/layout.tcl
set corners {SS FF}
set failures 0

# Limits of the specification, in ps
set insertion_limits {core_clk 595 cfg_clk 420 rx_clk 595 tx_clk 595}
set skew_limits {core_clk 100 rx_clk 80 tx_clk 100}
set region_skew_limit 80
set budget_tolerance 20

# Read the trunk budget from the specification
# Each row of the table in the section Clock tree budget names its points in
# literal text and gives a latency, or a window "LOW to HIGH", at each corner.
set specification doc/specification.rst
if {[info exists ::env(SPECIFICATION)]} {
  set specification $::env(SPECIFICATION)
}
if {![file exists $specification]} {
  cannot_run "$specification is missing"
}
set source [open $specification]
set lines [split [read $source] \n]
close $source
set start [lsearch -exact $lines "Clock tree budget"]
if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
  cannot_run "$specification has no section Clock tree budget"
}
set rows {}
set in_table 0
foreach line [lrange $lines $start+2 end] {
  if {[regexp {^\S} $line] && $in_table} {
    break
  }
  if {[regexp {^\.\. list-table::} $line]} {
    set in_table 1
    continue
  }
  if {!$in_table} {
    continue
  }
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    lappend rows [list $cell]
  } elseif {[regexp {^     - (.*)$} $line -> cell]} {
    lset rows end [concat [lindex $rows end] [list $cell]]
  } elseif {[regexp {^      +(\S.*)$} $line -> more] && [llength $rows]} {
    set row [lindex $rows end]
    lset rows end end "[lindex $row end] $more"
  } elseif {[string trim $line] ne "" && ![regexp {^   :} $line]} {
    cannot_run "$specification: unparsed line in the budget table: '$line'"
  }
}
if {[llength $rows] < 2} {
  cannot_run "$specification: the budget table has no rows"
}
set header [lindex $rows 0]
set point_column [lsearch -exact $header Point]
foreach corner $corners {
  set column($corner) [lsearch -exact $header "$corner (ps)"]
  if {$column($corner) < 0} {
    cannot_run "$specification: the budget table has no column '$corner (ps)'"
  }
}
if {$point_column < 0} {
  cannot_run "$specification: the budget table has no column Point"
}
set budget {}
foreach row [lrange $rows 1 end] {
  set points [regexp -all -inline {``([^`]+)``} [lindex $row $point_column]]
  set points [lmap {match name} $points {set name}]
  if {![llength $points]} {
    cannot_run "$specification: budget row '[lindex $row 0]' names no point"
  }
  foreach corner $corners {
    set text [string trim [lindex $row $column($corner)]]
    if {[regexp {^(\d+)$} $text -> low]} {
      set high $low
    } elseif {![regexp {^(\d+) to (\d+)$} $text -> low high]} {
      cannot_run "$specification: unparsed budget '$text' for [join $points {, }] at $corner"
    }
    foreach point $points {
      dict set budget $point $corner [list $low $high]
    }
  }
}
puts "check: budget of [dict size $budget] points read from $specification"
proc budget_of {point corner} {
  global budget specification
  if {![dict exists $budget $point $corner]} {
    cannot_run "$specification: the budget table has no point $point"
  }
  return [dict get $budget $point $corner]
}

# Keep a row of the routed budget table
set table {}
proc table_row {point corner budget arrival verdict} {
  lappend ::table [list $point $corner $budget $arrival [expr {$verdict ? "ok" : "MISS"}]]
}

# Take a pin's latency midway between its early and late arrival
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    cannot_run "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Sum up a list of latencies
proc spread {times} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [llength $times] $least $mean $most]
}

# Judge a group of sinks against a window of the budget
proc judge_window {label times corner window {count {}}} {
  global budget_tolerance
  lassign [spread $times] sinks least mean most
  if {$count eq ""} {
    set count $sinks
  }
  lassign $window low high
  set ok [judge {$least >= $low - $budget_tolerance && $most <= $high + $budget_tolerance} \
    [format "%-26s %-3s %5d sinks %6.1f to %6.1f ps, budget %d to %d ps within %d ps" \
      $label $corner $count $least $most $low $high $budget_tolerance]]
  table_row $label $corner "$low to $high" [format "%.1f to %.1f" $least $most] $ok
}

# Name the region of a clock pin after the nearest regional gate above it
proc region_of {pin} {
  foreach cell [cells_above $pin] {
    if {[regexp {u_lane_gate(\d)[./]u_icg$} $cell -> index]} {
      return lane$index
    }
    if {[regexp {u_capture_gate[./]u_icg$} $cell]} {
      return capture
    }
    if {[regexp {u_bank_gate[./]u_icg$} $cell]} {
      return banks
    }
  }
  return root
}

# Read the level with its wires in both modes
read_timing_views $corners
read_modes $corners

# Find the clocks of the specification in each mode
# Every limit is on a functional clock; in shift every register takes
# scan_clk, which has neither an insertion nor a skew limit.
set lane_figures {}
if {$level eq "top"} {
  set lane_file build/checks/lane/clocks.figures
  if {[info exists ::env(LANE_FIGURES)]} {
    set lane_file $::env(LANE_FIGURES)
  }
  set lane_figures [read_figures $lane_file]
  puts "check: a lane's flops are timed flat as the top's arrival at the lane's clock pin plus the"
  puts "check: lane's own insertion from its routed database and wires ($lane_file)"
}
set figures {}
set worst {}
foreach mode {func shift} {
  set_mode $mode
  set names [lmap clock [all_clocks] {get_name $clock}]
  set judged [lsearch -all -inline -regexp $names {^(core_clk|cfg_clk|rx_clk[0-9]*|tx_clk)$}]
  puts "check: mode $mode has the clocks [join $names {, }]"
  if {![llength $judged]} {
    puts "check: mode $mode has no clock with an insertion or skew limit"
    continue
  }
  foreach scene [mode_scenes $mode $corners] {
    set corner [regsub {^shift_} $scene {}]
    set regions {}
    set region_counts {}
    foreach clock $judged {
      regsub {[0-9]+$} $clock {} kind

      # Refuse registers on the falling edge
      # A lane's view gives its clock pins falling-edge arcs, from the lockup
      # latches at its scan outputs, so only the level's own cells count here.
      set falling {}
      foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] ni $blocks} {
          lappend falling $pin
        }
      }
      if {[llength $falling]} {
        cannot_run "[llength $falling] registers take the falling edge of $clock, which this check does not measure"
      }

      # Split the sinks into registers and SRAMs, and lane clock pins
      set own {}
      set lane_pins {}
      # A clock's registers include those of the clocks generated from it, and
      # a lane's view lists all its clock pins, so each pin is kept only where
      # this clock reaches it as itself.
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {$clock ni [lmap each [get_property $pin clocks] {get_name $each}]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {$master in $blocks} {
          lappend lane_pins $pin
        } else {
          lappend own $pin
        }
      }
      if {![llength $own] && ![llength $lane_pins]} {
        cannot_run "$clock reaches no register in $scene"
      }

      # Time the own sinks, by region for core_clk
      set times {}
      set count [llength $own]
      set total 0.0
      foreach pin $own {
        set time [arrival $pin $clock $scene]
        lappend times $time
        set total [expr {$total + $time}]
        if {$clock eq "core_clk" && $level eq "top"} {
          set region [region_of $pin]
          dict lappend regions $region $time
          dict incr region_counts $region
        }
      }

      # Time the lanes' flops flat, as the pin's arrival plus the lane's insertion
      foreach pin $lane_pins {
        set instance [get_full_name [get_cells -of_objects $pin]]
        regexp {u_lane(\d+)$} $instance -> index
        set port [regsub {^.*/} [get_full_name $pin] {}]
        set at_pin [arrival $pin $clock $scene]
        foreach key {count min mean max} {
          set name $port.$corner.$key
          if {![dict exists $lane_figures $name]} {
            cannot_run "the lane's figures have no $name"
          }
          set lane_insertion($key) [dict get $lane_figures $name]
        }
        set flat [list [expr {$at_pin + $lane_insertion(min)}] [expr {$at_pin + $lane_insertion(max)}]]
        lappend times {*}$flat
        incr count $lane_insertion(count)
        set total [expr {$total + ($at_pin + $lane_insertion(mean)) * $lane_insertion(count)}]
        if {$clock eq "core_clk"} {
          lassign [budget_of u_lane$index $corner] low
          set ok [judge {abs($at_pin - $low) <= $budget_tolerance} \
            [format "%-26s %-3s %6.1f ps at the pin, budget %d ps within %d ps" "u_lane$index/core_clk" $corner $at_pin $low $budget_tolerance]]
          table_row "u_lane$index/core_clk" $corner $low [format %.1f $at_pin] $ok
          dict lappend regions lane$index {*}$flat
          dict incr region_counts lane$index $lane_insertion(count)
          judge {$lane_insertion(max) - $lane_insertion(min) <= $region_skew_limit} \
            [format "%-26s %-3s skew %5.1f ps, limit %d ps" "partition u_lane$index" $corner [expr {$lane_insertion(max) - $lane_insertion(min)}] $region_skew_limit]
        }
      }

      # Judge insertion and skew over the whole block
      lassign [spread $times] - least - most
      set mean [expr {$total / $count}]
      dict set figures $clock.$corner.count $count
      dict set figures $clock.$corner.min [format %.1f $least]
      dict set figures $clock.$corner.mean [format %.1f $mean]
      dict set figures $clock.$corner.max [format %.1f $most]
      set insertion $most
      set part ""
      if {$level eq "lane" && $clock eq "core_clk"} {
        set pin_budget [tcl::mathfunc::max {*}[lmap index {0 1 2 3 4 5 6 7} {lindex [budget_of u_lane$index $corner] 0}]]
        set insertion [expr {$pin_budget + $most}]
        set part [format ", %d ps budgeted at the pin" $pin_budget]
      } elseif {$level eq "lane"} {
        set part ", the lane's own part"
      }
      puts [format "check: %-10s %-8s %5d sinks, latency %6.1f / %6.1f / %6.1f ps (min / mean / max)" \
        $clock $scene $count $least $mean $most]
      foreach {key value} [list insertion $insertion skew [expr {$most - $least}]] {
        if {![dict exists $worst $kind $key] || $value > [dict get $worst $kind $key]} {
          dict set worst $kind $key $value
        }
      }
      set ok [judge {$insertion <= [dict get $insertion_limits $kind]} \
        [format "%-26s %-3s insertion %6.1f ps%s, limit %d ps" $clock $corner $insertion $part [dict get $insertion_limits $kind]]]
      table_row "$clock insertion" $corner "at most [dict get $insertion_limits $kind]" [format %.1f $insertion] $ok
      if {[dict exists $skew_limits $kind]} {
        set ok [judge {$most - $least <= [dict get $skew_limits $kind]} \
          [format "%-26s %-3s skew %5.1f ps, limit %d ps" $clock $corner [expr {$most - $least}] [dict get $skew_limits $kind]]]
        table_row "$clock skew" $corner "at most [dict get $skew_limits $kind]" [format %.1f [expr {$most - $least}]] $ok
      }

      # Judge the lane's flops against the budget of each lane pin
      if {$level eq "lane" && $clock eq "core_clk"} {
        judge {$most - $least <= $region_skew_limit} \
          [format "%-26s %-3s skew %5.1f ps, limit %d ps" "partition" $corner [expr {$most - $least}] $region_skew_limit]
        foreach index {0 1 2 3 4 5 6 7} {
          lassign [budget_of u_lane$index $corner] pin_budget
          judge_window "lane$index, pin at budget" [lmap time [list $least $most] {expr {$time + $pin_budget}}] \
            $corner [budget_of lane$index $corner] $count
        }
      }
    }

    # Judge the top's regions, the regional gates and the root
    if {$level eq "top" && "core_clk" in $judged} {
      foreach region [lsort [dict keys $regions]] {
        set times [dict get $regions $region]
        judge_window "region $region" $times $corner [budget_of $region $corner] [dict get $region_counts $region]
        lassign [spread $times] - least mean most
        judge {$most - $least <= $region_skew_limit} \
          [format "%-26s %-3s skew %5.1f ps, limit %d ps" "region $region" $corner [expr {$most - $least}] $region_skew_limit]
      }
      set taps 0
      foreach cell [lsort -unique [lmap cell [get_cells -hierarchical *u_icg] {get_full_name $cell}]] {
        if {[regexp {u_(lane_gate\d|capture_gate|bank_gate)[./]u_icg$} $cell -> gate]} {
          incr taps
          set time [arrival [get_pins $cell/CLK] core_clk $scene]
          set point [expr {[string match lane_gate* $gate] ? "lane_taps" : "taps"}]
          lassign [budget_of $point $corner] low
          set ok [judge {abs($time - $low) <= $budget_tolerance} \
            [format "%-26s %-3s %6.1f ps at the tap, budget %d ps within %d ps" $gate $corner $time $low $budget_tolerance]]
          table_row $gate $corner $low [format %.1f $time] $ok
        }
      }
      judge {$taps == 10} "$taps regional gates found, ten planned"
    }
  }
}
set_mode func

# Keep the figures for the top's flat timing
write_figures clocks $figures

# Write the routed budget table
# Only the functional mode's rows go in, since shift has no budget.
set out [open $results/clock_budget.rst w]
puts $out ".. Generated by make check-clocks (checks/clocks.tcl) from $database and its"
puts $out "   extracted wires, against the section Clock tree budget of $specification."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {Point Corner {Budget (ps)} {Routed (ps)} Verdict} {
  puts $out "   [expr {$heading eq "Point" ? "* -" : "  -"}] $heading"
}
foreach row [lsort -index 1 -decreasing $table] {
  lassign $row point corner budget arrival verdict
  puts $out "   * - $point"
  foreach cell [list $corner $budget $arrival $verdict] {
    puts $out "     - $cell"
  }
}
close $out
puts "check: budget table written to $results/clock_budget.rst"
set summary [lmap {kind values} $worst {
  format "%s %.1f ps insertion, %.1f ps skew" $kind [dict get $values insertion] [dict get $values skew]
}]
verdict $failures "[join $summary {; }], worst over the corners; $failures misses"
