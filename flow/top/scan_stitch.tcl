# Top scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_cell DLLx1_ASAP7_75t_R
# The database keeps the brackets of instance names escaped, so the escaped
# form is matched as well as the plain one. Each pattern stands in braces, as
# a bare list element would lose its backslashes.
set synchronizer_patterns [list {*.stage\[*\]$*} {*.sync\[*\]$*} {*.stage\\\[*\\\]$*} {*.sync\\\[*\\\]$*}]
set scan_column_width 8.0
set top_chains {4 5}

# Find the net that an output pin drives, making one if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Name the clock branch of a clock pin
# A branch is the regional gate of the trunk that the pin hangs from, or the
# root where it hangs from none. Local gates, buffers and inverters are
# followed up to it.
proc clock_branch {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return root }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clock_root\.u_(\w+)_gate(\d*)\.u_icg$} $name -> region index]} {
      return $region$index
    } elseif {[regexp {^u_clock_root\.u_core_mux\.} $name]} {
      return root
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return none
    }
  }
  return none
}

# Gather the top's scan flops with their places and branches
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set branch [clock_branch [$inst findITerm CLK]]
  if {$branch eq "none"} {
    error "scan: [$inst getName] has a clock pin that reaches no branch of the trunk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set sync 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} { set sync 1 }
  }
  lappend flops [list $inst $x $y $branch $sync]
}
set count [llength $flops]
set branches [lsort -unique [lmap flop $flops {lindex $flop 3}]]
puts "scan: $count top flops on [llength $branches] clock branches: [join $branches {, }]"

# Split the flops into a south and a north band of equal counts
set flops [lsort -real -index 2 $flops]
set half [expr {$count / 2}]
set bands [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# Order each band's branches into segments
# Each segment runs in columns across the band, up and down in turn, and the
# segments alternate east and west so that the last one ends at the east edge.
proc segment_order {members eastward} {
  global scan_column_width
  set items {}
  foreach flop $members {
    set column [expr {int([lindex $flop 1] / $scan_column_width)}]
    set key [expr {$eastward ? $column : -$column}]
    set along [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    lappend items [list $key $along $flop]
  }
  return [lmap item [lsort -index 0 -integer [lsort -real -index 1 $items]] {lindex $item 2}]
}
set chains {}
foreach band $bands {
  set groups {}
  foreach flop $band { dict lappend groups [lindex $flop 3] $flop }

  # Visit the branches by the mean x of their flops, from west to east
  set ranked {}
  dict for {branch members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    lappend ranked [list $branch $mean]
  }
  set ranked [lsort -real -index 1 $ranked]
  set last [expr {[llength $ranked] - 1}]
  set order {}
  set index 0
  foreach entry $ranked {
    set eastward [expr {($last - $index) % 2 == 0}]
    set segment [segment_order [dict get $groups [lindex $entry 0]] $eastward]

    # End every segment on a flop that is no synchronizer stage
    # Its last flop drives a lockup latch or the scan_out port buffer.
    set at [lsearch -all -index 4 $segment 0]
    if {![llength $at]} {
      error "scan: branch [lindex $entry 0] holds synchronizer stages alone"
    }
    set at [lindex $at end]
    lappend order [concat [lreplace $segment $at $at] [list [lindex $segment $at]]]
    incr index
  }
  lappend chains $order
}

# Place a lockup latch beside the flop before it, on that flop's clock
set latches 0
proc lockup {from_flop name} {
  global block db lockup_cell latches
  set inst [lindex $from_flop 0]
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
  [$latch findITerm D] connect [output_net [$inst findITerm QN] ${name}_d]
  [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
  $latch setLocation {*}[$inst getLocation]
  $latch setPlacementStatus PLACED
  incr latches
  return [output_net [$latch findITerm Q] ${name}_q]
}

# Stitch each chain from its scan_in port to its scan_out port
foreach chain $top_chains order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: chain $chain has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous {}
  set segment_index 0
  set length 0
  foreach segment $order {
    if {$previous ne {}} {
      set net [lockup $previous "scan_lockup_${chain}_$segment_index"]
    }
    foreach flop $segment {
      set inst [lindex $flop 0]
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
      set net [output_net [$inst findITerm QN] "scan_${chain}_$length"]
      set previous $flop
      incr length
    }
    incr segment_index
  }

  # End on the chain's last flop
  # The chain leaves for the tester, not for another clock branch, so it needs
  # no lockup latch here. A latch would open half a cycle late behind a top
  # branch of some 450 ps, and miss the scan_out budget in functional mode.
  # Drive scan_out through its port buffer, in place of the RTL's constant
  set old [$scan_out getNet]
  set driver NULL
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old
    if {$old ne "NULL"} { $scan_out disconnect }
    $scan_out connect $net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain holds $length flops in [llength $order] clock segments"
}
puts "scan: $latches lockup latches"

# Join the latches to the supplies
global_connect
