# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set buffer_master [$db findMaster $scan_enable_buffer]

# Split a set of pins in halves across its longer side until each fits a buffer
proc clusters {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

# Gather the loads behind the buffers and inverters that placement put on scan_en
# Timing repair may have buffered the net already, with no regard to place.
# Those cells go, and every load is joined to the port's net again.
proc tree_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master kind]} {
      set output [[$inst findITerm Y] getNet]
      lappend found {*}[tree_loads $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      error "scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set root [[$block findBTerm $scan_enable_port] getNet]
set loads {}
foreach iterm [tree_loads $root 0] {
  if {[$iterm getNet] ne $root} {
    catch {$iterm disconnect}
    $iterm connect $root
  }
  set box [[$iterm getInst] getBBox]
  lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan: scan_en has [llength $loads] loads"

# Buffer each cluster from its centre, level by level up to a single buffer
# The port then drives one buffer, in place of a wire the length of the lane.
set level 0
set tree [list $root]
while {[llength $loads] > 1} {
  set next {}
  set index 0
  foreach cluster [clusters $loads $scan_enable_fanout] {
    # Name the buffer and its net apart, since a netlist cannot give one name to both
    set name scan_enable_${level}_$index
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 2}]] / double([llength $cluster]))}]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    foreach pin $cluster {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan: scan_en tree level $level has $index buffers"
  set loads $next
  incr level
}

# Keep the tree as it is built
# Timing repair in two modes buffers the enable's nets again, with no regard to
# place, and can join scan flops to the port's net.
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
