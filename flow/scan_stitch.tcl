# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Find the net that an output pin drives, making one if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Follow a clock pin back through buffers, inverters and gates to its port
# The answer is the port and the edge that reaches the pin.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "none" }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "none" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match AO22* $master]} {
      set iterm [$inst findITerm A1]
    } else {
      return [list "[$inst getName]/[$driver getMTerm]" $inverted]
    }
  }
  return "none"
}

# Gather the scan flops with their places and clock domains
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if {$port eq "none"} {
    error "scan: [$inst getName] has a clock pin that reaches no port"
  }
  set falling [expr {($edge eq "L") ^ $inverted}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set sync 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} { set sync 1 }
  }
  lappend flops [list $inst $x $y "$port [expr {$falling ? "fall" : "rise"}]" $sync]
}
set count [llength $flops]
puts "scan: $count scan flops in [llength [lsort -unique [lmap flop $flops {lindex $flop 3}]]] clock domains"

# Cut the lane into bands of equal flop counts, chain 0 to the south
set flops [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]

  # Order each domain's flops in columns west to east, up and down in turn
  set domains {}
  foreach flop $band { dict lappend domains [lindex $flop 3] $flop }
  set ranked [lsort -integer -index 1 [lmap {domain members} $domains {list $domain [llength $members]}]]
  set order {}
  foreach entry $ranked {
    set segment {}
    foreach flop [dict get $domains [lindex $entry 0]] {
      set column [expr {int([lindex $flop 1] / $scan_column_width)}]
      set along [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
      lappend segment [list $column $along $flop]
    }
    set segment [lmap item [lsort -index 0 -integer [lsort -real -index 1 $segment]] {lindex $item 2}]
    lappend order $segment
  }

  # Start and end on the band's largest domain, its west half first
  # The chains then join the neighbouring lanes on core_clk, and the smaller
  # domains sit between the two halves behind lockup latches.
  if {[llength $order] > 1} {
    set largest [lindex $order end]
    set half [expr {[llength $largest] / 2}]
    set order [concat [list [lrange $largest 0 [expr {$half - 1}]]] [lrange $order 0 end-1] [list [lrange $largest $half end]]]
  }

  # End every segment on a flop that is no synchronizer stage
  # A segment's last flop drives a lockup latch, which must not load the
  # first stage of a synchronizer.
  set order [lmap segment $order {
    set at [lsearch -all -index 4 $segment 0]
    if {![llength $at]} {
      error "scan: chain $chain has a clock domain of synchronizer stages alone"
    }
    set at [lindex $at end]
    concat [lreplace $segment $at $at] [list [lindex $segment $at]]
  }]
  lappend chains $order
}

# Place a lockup latch on the clock of the flop before it, beside that flop or at a given place
set latches 0
proc lockup {from_flop name {location {}}} {
  global block db lockup_cell latches
  set inst [lindex $from_flop 0]
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
  [$latch findITerm D] connect [output_net [$inst findITerm QN] ${name}_d]
  [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
  if {$location eq {}} {
    set location [$inst getLocation]
  }
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  incr latches
  return [output_net [$latch findITerm Q] ${name}_q]
}

# Stitch each chain from its scan_in port to its scan_out port
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: chain $chain has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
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
  # End on a latch beside the scan_out pin
  # The latch opens half a cycle late, so the wire to the pin must be short.
  set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set end_x [expr {[$core xMax] - [[$db findMaster $lockup_cell] getWidth]}]
  set end_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$db findMaster $lockup_cell] getHeight])}]
  set net [lockup $previous "scan_lockup_${chain}_end" [list $end_x $end_y]]

  # Drive scan_out through its port buffer, in place of the RTL's constant
  set old [$scan_out getNet]
  set driver "NULL"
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
  incr chain
}
puts "scan: $latches lockup latches"

# Join the latches to the supplies
global_connect
