# Top clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set strip_master [$db findMaster BUFx24_ASAP7_75t_L]
set tap_master [$db findMaster BUFx6f_ASAP7_75t_L]
set trunk_cells {}
set trunk_nets {}

# Find a cell by name, failing if it is missing
proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "trunk: no cell $name"
  }
  return $inst
}

# Find the centre of a pin
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Put a buffer at a place on a net and return the net that it drives
# The net is named apart from the buffer: a netlist reader may refuse a cell
# and a wire of one name.
# The buffer stands on the nearest row, and detailed placement takes it to
# free sites beside that.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set row_y [expr {round($y / 0.27) * 0.27 + 0.0}]
  set core [$::block getCoreArea]
  set row_y [expr {max($row_y, double([$core yMin]) / $::dbu)}]
  set x [expr {round(($x - double([$master getWidth]) / $::dbu / 2) / 0.054) * 0.054}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($row_y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Move a pin from its net onto another
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Build a balanced binary tree along a row to a list of sinks
# Each half of the sinks gets a buffer on the row at the mean place of its
# sinks, and a single sink's buffer is its tap, beside the sink.
proc branch {prefix net y sinks labels} {
  if {[llength $sinks] == 1} {
    move_pin [lindex $sinks 0] $net
    return
  }
  set half [expr {[llength $sinks] / 2}]
  foreach first [list 0 $half] last [list [expr {$half - 1}] end] {
    set part [lrange $sinks $first $last]
    set part_labels [lrange $labels $first $last]
    set xs [lmap sink $part {lindex [pin_xy $sink] 0}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    if {[llength $part] == 1} {
      set sink_y [lindex [pin_xy [lindex $part 0]] 1]
      set out [clock_buffer clock_tap_[lindex $part_labels 0] $::tap_master $x $sink_y $net]
    } else {
      set out [clock_buffer ${prefix}_[lindex $part_labels 0]_[lindex $part_labels end] $::trunk_master $x $y $net]
    }
    branch $prefix $out $y $part $part_labels
  }
}

# Find the root and the regional gates
set root [cell u_clock_root.u_core_mux.u_mux]
set root_net [[$root findITerm Y] getNet]
set lane_gates [lmap index {0 1 2 3 4 5 6 7} {cell u_clock_root.u_lane_gate$index.u_icg}]
set capture_gate [cell u_clock_root.u_capture_gate.u_icg]
set bank_gate [cell u_clock_root.u_bank_gate.u_icg]
set cfg_gate [cell u_clock_root.u_cfg_gate.u_icg]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set strip_y [expr {double([[[cell u_lane0] getBBox] yMax]) / $dbu}]
set strip_centre [expr {$strip_y + 14.0}]

# Take the root's sinks off its net
# The root buffer alone stays on the multiplexer's output; the trunk takes the
# regional gates and the top tap the rest.
set others {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {$inst in $lane_gates || $inst in [list $capture_gate $bank_gate $cfg_gate]} continue
  lappend others $iterm
}

# Run the root buffer under the multiplexer and down the centre gap to the strip
lassign [pin_xy [$root findITerm Y]] root_x root_y
set trunk_root [clock_buffer clock_trunk_root $trunk_master $root_x [expr {$root_y - 1.5}] $root_net]
set trunk_centre [clock_buffer clock_trunk_centre $trunk_master $centre $strip_centre $trunk_root]

# Drive the cfg_clk gate from the root buffer, near the root
# The gate's early place keeps cfg_clk's insertion short.
move_pin [$cfg_gate findITerm CLK] $trunk_root

# Drive the lane gates from each half of the strip
# Each half has a centre buffer of its own, apart from the one for the taps,
# a buffer amid its four gates, and a buffer between each pair of gates, which
# drives them without taps. A tap at each gate put the gates 45 ps past their
# 200 ps at SS, and one buffer for four gates over 176 um of wire gave them
# 198 ps of slew.
foreach {side first last} {west 0 3 east 4 7} {
  set pins [lmap gate [lrange $lane_gates $first $last] {$gate findITerm CLK}]
  set xs [lmap pin $pins {lindex [pin_xy $pin] 0}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set strip_net [clock_buffer clock_trunk_centre_$side $strip_master $centre $strip_centre $trunk_root]
  set group_net [clock_buffer clock_trunk_lane${first}_lane$last $strip_master $x $strip_centre $strip_net]
  foreach pair {0 2} {
    set index [expr {$first + $pair}]
    set pair_pins [lrange $pins $pair [expr {$pair + 1}]]
    set pair_x [expr {([lindex $xs $pair] + [lindex $xs [expr {$pair + 1}]]) / 2.0}]
    set pair_net [clock_buffer clock_trunk_lane${index}_lane[expr {$index + 1}] $trunk_master $pair_x $strip_centre $group_net]
    foreach pin $pair_pins {
      move_pin $pin $pair_net
    }
  }
}

# Route the trunk to the lane gates at double width and spacing
# Each of its wires runs 29 to 118 um through the strip. At single width,
# with the repaired RTL's busier strip, the gates came 5 to 10 ps later than
# the table of the specification's section Clock tree budget, up to 155 ps
# at FF, past its window.
create_ndr -name trunk_wide -width *2 -spacing *2
foreach net_name [list clock_trunk_root_net clock_trunk_centre_west_net clock_trunk_centre_east_net \
    clock_trunk_lane0_lane3_net clock_trunk_lane4_lane7_net clock_trunk_lane0_lane1_net \
    clock_trunk_lane2_lane3_net clock_trunk_lane4_lane5_net clock_trunk_lane6_lane7_net] {
  if {[$::block findNet $net_name] eq "NULL"} {
    error "trunk: no net $net_name to route wide"
  }
  assign_ndr -ndr trunk_wide -net $net_name
}

# Tap the trunk at the centre for the two bank regions and the top's own registers
foreach {name gate} [list capture $capture_gate banks $bank_gate] {
  lassign [pin_xy [$gate findITerm CLK]] x y
  move_pin [$gate findITerm CLK] [clock_buffer clock_tap_$name $tap_master $x [expr {$y + 1.08}] $trunk_centre]
}
set top_tap [clock_buffer clock_tap_top $trunk_master $centre [expr {$strip_centre + 1.08}] $trunk_centre]
foreach iterm $others {
  move_pin $iterm $top_tap
}
puts "trunk: root buffer, [expr {[llength $trunk_cells] - 1}] trunk and tap buffers, [llength $others] sinks on the top tap"

# Run tx_clk along the south margin to the eight lanes
set tx_mux [cell u_clock_root.u_tx_mux.u_mux]
set tx_net [[$tx_mux findITerm Y] getNet]
set tx_pins {}
foreach index {0 1 2 3 4 5 6 7} {
  set iterm [[cell u_lane$index] findITerm tx_clk]
  if {[$iterm getNet] ne $tx_net} {
    error "trunk: u_lane$index/tx_clk is not on the transmit multiplexer's net"
  }
  lappend tx_pins $iterm
}
foreach iterm [$tx_net getITerms] {
  if {![$iterm isOutputSignal] && $iterm ni $tx_pins} {
    error "trunk: tx_clk also reaches [[$iterm getInst] getName], which the margin tree leaves out"
  }
}
set margin_y [expr {double([$core yMin]) / $dbu + 3.0}]
set tx_centre [clock_buffer clock_tx_centre $trunk_master $centre $margin_y $tx_net]
branch clock_tx $tx_centre $margin_y $tx_pins {tx0 tx1 tx2 tx3 tx4 tx5 tx6 tx7}
puts "trunk: tx_clk runs along the south margin to 8 lanes"

# Run scan_clk to the test multiplexers
# Placement buffered it as data, since only the shift mode makes it a clock.
# Those buffers go, and a buffer at the port drives the root multiplexer and
# a wire down the centre channel to a tree along the south margin.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend found {*}[loads_through_buffers $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set scan_net [[$block findBTerm scan_clk] getNet]
$scan_net setDoNotTouch 0
set scan_loads [loads_through_buffers $scan_net]
set rx_muxes [lmap index {0 1 2 3 4 5 6 7} {cell u_clock_root.u_rx_mux$index.u_mux}]
set expected [concat [list $root $tx_mux] $rx_muxes]
foreach iterm $scan_loads {
  if {[$iterm getInst] ni $expected || [[$iterm getMTerm] getName] ne "B1"} {
    error "trunk: scan_clk reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no test multiplexer"
  }
}
if {[llength $scan_loads] != [llength $expected]} {
  error "trunk: scan_clk reaches [llength $scan_loads] test multiplexers, not [llength $expected]"
}
set scan_box [lindex [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBoxes] 0]
set scan_root [clock_buffer clock_scan_root $trunk_master [expr {[$scan_box xMin] / double($dbu)}] [expr {$root_y - 3.0}] $scan_net]
move_pin [$root findITerm B1] $scan_root
set scan_south [clock_buffer clock_scan_centre $trunk_master $centre [expr {$margin_y + 1.08}] $scan_root]
move_pin [$tx_mux findITerm B1] $scan_south
branch clock_scan $scan_south [expr {$margin_y + 1.08}] [lmap mux $rx_muxes {$mux findITerm B1}] {scan0 scan1 scan2 scan3 scan4 scan5 scan6 scan7}
puts "trunk: scan_clk runs to the root and the 9 port multiplexers"

# Legalize the new buffers, then hold them and their nets
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  if {$net ne $top_tap} {
    $net setDoNotTouch 1
  }
}
$root_net setDoNotTouch 1
