# Top scan chains ordered by clock arrival

# The chains are stitched by place before the tree is built. Once the tree
# stands, the flops of each clock segment are put in order again, so that
# every link runs from a flop to one clocked no later. A segment keeps its
# flops, its lockup latch and its place in the chain, so chain lengths and
# lockups stay as stitched.
set scan_order_chains {4 5}
set scan_order_scene FF
set scan_order_band 10.0
# The database keeps the brackets of instance names escaped, so the escaped
# form is matched as well as the plain one. Each pattern stands in braces, as
# a bare list element would lose its backslashes.
set scan_order_synchronizers [list {*.stage\[*\]$*} {*.sync\[*\]$*} {*.stage\\\[*\\\]$*} {*.sync\\\[*\\\]$*}]

# Find the next chain element after a net, through buffers
# The answer is a list of the scan inputs, lockup latch inputs and scan_out
# ports found, each with the buffers passed on the way.
proc chain_next {net passed} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $iterm $passed]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $iterm $passed]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet] [concat $passed [list $inst]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $passed]
    }
  }
  return $found
}

# Read a clock pin's arrival at a scene, midway between early and late
proc scan_clock_arrival {inst scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/CLK]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan: no clock arrival at [$inst getName]/CLK"
  }
  return [expr {($early + $late) / 2.0}]
}

# Trace a chain into segments
# Each segment holds its flops, the net that enters it and the pin that it
# ends on: a lockup latch's D, or the scan_out port or its buffer.
proc chain_segments {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set flops {}
  set entry {}
  set buffers {}
  while {1} {
    set found [chain_next $net {}]
    if {[llength $found] != 1} {
      error "scan: chain $chain branches or stops after [llength $flops] flops of a segment"
    }
    lassign [lindex $found 0] kind target passed
    lappend buffers {*}$passed
    if {$kind eq "flop"} {
      if {![llength $flops]} { set entry [$target getNet] }
      lappend flops [$target getInst]
      set net [[[$target getInst] findITerm QN] getNet]
      continue
    }
    # A link ends on the latch itself, or on the port's own buffer, so that a
    # repair buffer that also drives the old last flop's loads stays there
    set exit $target
    if {$kind eq "port" && [llength $passed]} { set exit [[lindex $passed end] findITerm A] }
    lappend segments [list $flops $entry $exit $kind]
    if {$kind eq "port"} break
    set flops {}
    set net [[[$target getInst] findITerm Q] getNet]
  }
  return [list $segments $buffers]
}

# Find the centre of an instance
proc scan_place {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the place of a net's driver, an instance or a port
proc scan_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [scan_place [$iterm getInst]] }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  error "scan: net [$net getName] has no driver"
}

# Take items one by one, each the nearest to the one before
# Each item is a list whose first element is its place.
proc nearest_order {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      lassign [lindex $item 0] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    set from [lindex $item 0]
  }
  return $order
}

# Put a segment's flops in order
# Flops on one leaf of the tree share its arrival and lie together. The
# leaves are taken in bands of arrival, from the latest to the earliest, and
# within a band each leaf and each flop is the nearest to the one before. The
# segment ends on the flop of its earliest band that lies nearest its exit
# and is no synchronizer stage.
proc segment_by_arrival {flops scene entry exit} {
  global scan_order_band scan_order_synchronizers
  set leaves {}
  foreach inst $flops {
    set driver NULL
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    dict lappend leaves $driver [list $inst [scan_clock_arrival $inst $scene]]
  }
  set ranked {}
  dict for {driver members} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set places [lmap member $members {scan_place [lindex $member 0]}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    lappend ranked [list $mean [list $x $y] [lmap member $members {lindex $member 0}]]
  }
  set latest [tcl::mathfunc::max {*}[lmap leaf $ranked {lindex $leaf 0}]]
  set bands {}
  foreach leaf $ranked {
    lassign $leaf mean place members
    dict lappend bands [expr {int(($latest - $mean) / $scan_order_band)}] [list $place $members]
  }
  set order {}
  set from $entry
  foreach band [lsort -integer [dict keys $bands]] {
    set last_band {}
    foreach leaf [nearest_order [dict get $bands $band] $from] {
      set items [lmap inst [lindex $leaf 1] {list [scan_place $inst] $inst}]
      foreach item [nearest_order $items $from] {
        lappend order [lindex $item 1]
        lappend last_band [lindex $item 1]
        set from [lindex $item 0]
      }
    }
  }

  # End on the nearest flop to the exit in the earliest band
  set best {}
  set best_distance 1e30
  foreach inst $last_band {
    set synchronizer 0
    foreach pattern $scan_order_synchronizers {
      if {[string match $pattern [$inst getName]]} { set synchronizer 1 }
    }
    if {$synchronizer} continue
    lassign [scan_place $inst] x y
    set distance [expr {abs($x - [lindex $exit 0]) + abs($y - [lindex $exit 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "scan: the earliest flops of a segment are synchronizer stages alone"
  }
  set at [lsearch -exact $order $best]
  return [concat [lreplace $order $at $at] [list $best]]
}

# List the distances between the flops of a segment in their order
proc link_lengths {flops} {
  set lengths {}
  set previous {}
  foreach inst $flops {
    set place [scan_place $inst]
    if {[llength $previous]} {
      lappend lengths [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
    }
    set previous $place
  }
  return $lengths
}

# Connect an input pin or port to a net
# The padding of the tree holds some flops and clock nets untouched, so the
# hold is lifted for the change and put back.
proc scan_connect {term net} {
  if {[$term getNet] eq $net} return
  set held {}
  if {[string match *dbITerm* $term]} { lappend held [$term getInst] }
  lappend held $net
  if {[$term getNet] ne "NULL"} { lappend held [$term getNet] }
  set states [lmap object $held {$object isDoNotTouch}]
  foreach object $held { $object setDoNotTouch 0 }
  if {[$term getNet] ne "NULL"} { $term disconnect }
  $term connect $net
  foreach object $held state $states { $object setDoNotTouch $state }
}

# Stitch each segment again in its new order
set links 0
set moved_latches 0
set lengths_before {}
set lengths_after {}
set old_buffers {}
foreach chain $scan_order_chains {
  lassign [chain_segments $chain] segments buffers
  lappend old_buffers {*}$buffers
  set length 0
  foreach segment $segments {
    lassign $segment flops entry exit kind
    if {[string match *dbBTerm* $exit]} {
      set box [$exit getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set exit_place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } else {
      set exit_place [scan_place [$exit getInst]]
    }
    set order [segment_by_arrival $flops $scan_order_scene [scan_driver_place $entry] $exit_place]
    lappend lengths_before {*}[link_lengths $flops]
    lappend lengths_after {*}[link_lengths $order]
    set net $entry
    foreach inst $order {
      scan_connect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      incr links
    }
    scan_connect $exit $net

    # Clock the lockup latch with its new last flop, and place it there
    set last [lindex $order end]
    if {$kind eq "latch"} {
      set latch [$exit getInst]
      set clock [[$last findITerm CLK] getNet]
      if {[[$latch findITerm CLK] getNet] ne $clock} {
        scan_connect [$latch findITerm CLK] $clock
        $latch setLocation {*}[$last getLocation]
        $latch setPlacementStatus PLACED
        incr moved_latches
      }
    }
    incr length [llength $order]
  }
  puts "scan: chain $chain ordered by clock arrival, $length flops in [llength $segments] segments"
}

# Remove the buffers that served only the old links
set removed 0
set old_buffers [lsort -unique $old_buffers]
set pass 1
while {$pass} {
  set pass 0
  set kept {}
  foreach inst $old_buffers {
    set output [[$inst findITerm Y] getNet]
    set loads [expr {[llength [$output getBTerms]] > 0}]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} { set loads 1 }
    }
    if {$loads} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set pass 1
  }
  set old_buffers $kept
}
foreach label {before after} {
  set lengths [set lengths_$label]
  set long 0
  foreach length $lengths {
    if {$length > 50.0} { incr long }
  }
  puts [format "scan: links %s ordering %.0f um in all, %d over 50 um, the longest %.0f um" \
    $label [tcl::mathop::+ {*}$lengths] $long [tcl::mathfunc::max {*}$lengths]]
}
puts "scan: $links links ordered, $moved_latches lockup latches moved to their segment's last flop, $removed buffers removed"
