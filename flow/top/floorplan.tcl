# Top floorplan

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results

# Read the kit, the macros and the netlist
source [file dirname [info script]]/lef.tcl
source [file dirname [info script]]/liberty.tcl
read_verilog $::env(TOP_NETLIST)
link_design due_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lanes and SRAMs
foreach kind {lane capture schedule descriptor} {
  set macros($kind) {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])u_lane(\d+)$} $name -> _ index]} {
    dict set macros(lane) $index $inst
  } elseif {[regexp {u_capture_sram(\d+)[./]u_macro$} $name -> index]} {
    dict set macros(capture) $index $inst
  } elseif {[regexp {u_sched_sram(\d+)[./]u_macro$} $name -> index]} {
    dict set macros(schedule) $index $inst
  } elseif {[regexp {u_desc_sram(\d+)[./]u_macro$} $name -> index]} {
    dict set macros(descriptor) $index $inst
  } else {
    error "floorplan: macro $name belongs to no band"
  }
}
foreach {kind count} {lane 8 capture 8 schedule 4 descriptor 8} {
  if {[dict size $macros($kind)] != $count} {
    error "floorplan: found [dict size $macros($kind)] $kind macros, expected $count"
  }
}
puts "floorplan: found 8 lanes, 8 capture, 4 schedule and 8 descriptor SRAMs"

# Snap to the macro grid
# Macros move in steps of 0.432 um across (sites and M5 tracks) and 2.16 um up
# (rows and M4 tracks), so that every M4 and M5 macro pin lies on a track.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set step_x 0.432
set step_y 2.16

# Read the macro outlines
proc outline {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
lassign [outline [dict get $macros(lane) 0]] lane_w lane_h
lassign [outline [dict get $macros(capture) 0]] bank_w bank_h
lassign [outline [dict get $macros(descriptor) 0]] desc_w desc_h
puts [format "floorplan: lane %.3f x %.3f um, bank %.2f x %.2f um, descriptor SRAM %.2f x %.2f um" \
  $lane_w $lane_h $bank_w $bank_h $desc_w $desc_h]

# Size the bands
set core_margin 1.08
set side [snap 4.8 $step_x]
set channel 8.0
set lane_pitch [snap [expr {$lane_w + $channel}] $step_x]
set south [expr {floor(10.0 / $step_y) * $step_y}]
set strip 32.4
set sram_row 46.0
set north 5.0
set die_w [expr {ceil((2 * $side + 7 * $lane_pitch + $lane_w) / $step_x) * $step_x}]
set die_h [snap [expr {$south + $lane_h + $strip + $sram_row + $north}] $step_y]
if {$lane_pitch - $lane_w > 10.0} {
  error "floorplan: lane channel [expr {$lane_pitch - $lane_w}] um is over 10 um"
}
set lane_y $south
set strip_y [expr {$lane_y + $lane_h}]
set row_y [expr {$strip_y + $strip}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the lanes, port 0 west
dict for {index inst} $macros(lane) {
  set x [snap [expr {$side + $index * $lane_pitch}] $step_x]
  set lane_x($index) $x
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
}

# Place each descriptor SRAM over the west end of its lane, at the top of the strip
# Its pins face east, towards the verdict unit in the rest of the column. The
# lane's north pins under the SRAM (cfg_*, time_now, sched_*) and the strip's
# east to west wires then share one channel of about 8 um below the SRAM,
# where two thin ones above and below it overflowed.
set halo 1.0
set desc_y [expr {floor(($row_y - $halo - $desc_h) / $step_y) * $step_y}]
dict for {index inst} $macros(descriptor) {
  place_macro -macro_name [$inst getName] -location [list $lane_x($index) $desc_y] -orientation MY -exact
}

# Place the capture and schedule banks in pairs
# The west bank of a pair is mirrored so that both pin edges face the pair's channel.
# A channel of 16 um keeps 14 um of rows between the halos for the SRAM registers.
set pin_channel 16.0
set pair_gap 2.16
set bank_y [snap [expr {$row_y + ($sram_row - $bank_h) / 2}] $step_y]
set pairs {{capture 0 capture 1} {capture 2 capture 3} {schedule 0 schedule 1}}
set mirrored_pairs {{capture 7 capture 6} {capture 5 capture 4} {schedule 3 schedule 2}}
set x [snap [expr {$core_margin + 0.2}] $step_x]
foreach pair $pairs mirrored $mirrored_pairs {
  lassign $pair west_kind west_index east_kind east_index
  set east_x [snap [expr {$x + $bank_w + $pin_channel}] $step_x]
  place_macro -macro_name [[dict get $macros($west_kind) $west_index] getName] \
    -location [list $x $bank_y] -orientation MY -exact
  place_macro -macro_name [[dict get $macros($east_kind) $east_index] getName] \
    -location [list $east_x $bank_y] -orientation R0 -exact
  lassign $mirrored west_kind west_index east_kind east_index
  set mirror_x [snap [expr {$die_w - $x - $bank_w}] $step_x]
  set mirror_east_x [snap [expr {$die_w - $east_x - $bank_w}] $step_x]
  place_macro -macro_name [[dict get $macros($west_kind) $west_index] getName] \
    -location [list $mirror_x $bank_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $macros($east_kind) $east_index] getName] \
    -location [list $mirror_east_x $bank_y] -orientation MY -exact
  lappend channels [list [expr {$x + $bank_w}] $east_x]
  lappend channels [list [expr {$mirror_east_x + $bank_w}] $mirror_x]
  set x [snap [expr {$east_x + $bank_w + $pair_gap}] $step_x]
}
set gap_x0 [expr {$east_x + $bank_w}]
set gap_x1 $mirror_east_x
set centre_gap [expr {$gap_x1 - $gap_x0}]

# Hold every macro in place
foreach kind {lane capture schedule descriptor} {
  dict for {index inst} $macros($kind) {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows and add taps
# Row pieces under 10 um are dropped, so the lane channels and the gaps between bank
# pairs carry wires only.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# Keep half of each bank pin channel free
# Hold buffers on the SRAM inputs and the pin escapes need room at the channel mouths.
# The blockage stops 1 um short of the row ends, where the end caps stand.
foreach gap $channels {
  lassign $gap x0 x1
  create_blockage -region [list [expr {$x0 + $halo + 1.0}] $bank_y [expr {$x1 - $halo - 1.0}] [expr {$bank_y + $bank_h}]] -max_density 50
}

# Hold the crossbar's centre registers in the middle of the centre gap
# Each one takes a lane's word from up to 200 um away and drives its bank as far
# again, so the placer must not pull it towards either end. The placer keeps
# other cells out of a region, so the box is sized for these registers at half
# density.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {u_capture[./]centre_} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $members] == 0} {
  error "floorplan: no centre register of the capture crossbar found"
}
set box_h [expr {$bank_h / 2}]
set box_w [expr {2.0 * $member_area / $box_h}]
set box_x0 [expr {($gap_x0 + $gap_x1 - $box_w) / 2}]
set box_y0 [expr {$bank_y + ($bank_h - $box_h) / 2}]
set region [odb::dbRegion_create $block crossbar_centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($box_x0 * $dbu)}] [expr {round($box_y0 * $dbu)}] \
  [expr {round(($box_x0 + $box_w) * $dbu)}] [expr {round(($box_y0 + $box_h) * $dbu)}]
set group [odb::dbGroup_create $region crossbar_centre]
foreach inst $members {
  $group addInst $inst
}
puts [format "floorplan: %d centre registers held in %.1f x %.1f um at the centre" [llength $members] $box_w $box_h]

# Keep the placer out of the south margin
# The margin holds the port clock muxes and the tx_clk tree. Without this the
# placer spills centre logic into it, under the lanes from where it belongs.
create_blockage -region [list $core_margin $core_margin [expr {$die_w - $core_margin}] $lane_y] -soft

# Place the MAC pins straight under their lanes' pins
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc pin_centre {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "floorplan: [$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rx|tx)(\d)_axis_(.+)$} $name -> side_name index field]} {
    set pin ${side_name}_axis_$field
  } elseif {[regexp {^(rx_clk|rx_rst_n)(\d)$} $name -> pin index]} {
  } else {
    continue
  }
  set x [lindex [pin_centre [dict get $macros(lane) $index] $pin] 0]
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] 0.04] -force_to_die_boundary
  lappend placed $name
}

# Place the shared transmit clock and reset at the south centre
set centre [expr {$die_w / 2}]
place_pin -pin_name tx_clk -layer M5 -location [list [on_track $centre 0.012 0.048] 0.04] -force_to_die_boundary
place_pin -pin_name tx_rst_n -layer M5 -location [list [on_track [expr {$centre + 0.96}] 0.012 0.048] 0.04] -force_to_die_boundary
lappend placed tx_clk tx_rst_n

# Place the north pins outward from core_clk
proc place_row {names start step} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] [expr {$::die_h - 0.04}]] -force_to_die_boundary
    lappend ::placed $name
    set x [expr {$x + $step}]
  }
}
proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
place_row {core_clk scan_clk scan_en scan_mode} $centre 0.96
place_row {frame_sync core_rst_n} [expr {$centre - 0.96}] -0.96
set write_pins [concat cfg_rst_n s_axil_awvalid s_axil_awready [bus s_axil_awaddr 16] s_axil_wvalid s_axil_wready \
  [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_bvalid s_axil_bready [bus s_axil_bresp 2]]
set read_pins [concat cfg_clk_out s_axil_arvalid s_axil_arready [bus s_axil_araddr 16] s_axil_rvalid s_axil_rready \
  [bus s_axil_rdata 32] [bus s_axil_rresp 2]]
place_row $write_pins [expr {$centre - 4.8}] -0.48
place_row $read_pins [expr {$centre + 4.8}] 0.48

# Place the scan pins beside the lane chains and in the strip
proc place_side {name x y} {
  place_pin -pin_name $name -layer M4 -location [list $x [on_track $y 0.012 0.048]] -force_to_die_boundary
  lappend ::placed $name
}
for {set chain 0} {$chain < 4} {incr chain} {
  place_side "scan_in\[$chain\]" 0.04 [lindex [pin_centre [dict get $macros(lane) 0] "scan_in\[$chain\]"] 1]
  place_side "scan_out\[$chain\]" [expr {$die_w - 0.04}] [lindex [pin_centre [dict get $macros(lane) 7] "scan_out\[$chain\]"] 1]
}
foreach chain {4 5} {
  set y [expr {$strip_y + $strip / 2 + ($chain - 4) * 0.96}]
  place_side "scan_in\[$chain\]" 0.04 $y
  place_side "scan_out\[$chain\]" [expr {$die_w - 0.04}] $y
}

# Refuse a port left without a place
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no place in the pin order"
  }
}
puts "floorplan: [llength $placed] pins placed"

# Find the trunk cells by what they drive
proc driver {term} {
  set net [$term getNet]
  if {$net == "NULL"} {
    error "floorplan: a trunk pin is unconnected"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  error "floorplan: net [$net getName] has no cell driver"
}

# Place a cell on the nearest free sites of its row
proc place_cell {inst x y} {
  set site_w 0.054
  set width [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
  set found ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set x0 [expr {double([$box xMin]) / $::dbu}]
    set y0 [expr {double([$box yMin]) / $::dbu}]
    if {$y >= $y0 && $y < double([$box yMax]) / $::dbu && $x >= $x0 && $x < double([$box xMax]) / $::dbu - $width} {
      set found $row
      break
    }
  }
  if {$found == ""} {
    error "floorplan: no row under [$inst getName] at $x $y"
  }
  set x [expr {$x0 + round(($x - $width / 2 - $x0) / $site_w) * $site_w}]
  set y $y0
  while {1} {
    set clear 1
    foreach box $::occupied {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y + 0.26 && $by1 > $y + 0.01 && $bx0 < $x + $width - 0.001 && $bx1 > $x + 0.001} {
        set clear 0
        set x [expr {$x0 + ceil(($bx1 - $x0) / $site_w - 0.01) * $site_w}]
        break
      }
    }
    if {$clear} {
      break
    }
  }
  $inst setOrient [$found getOrient]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::occupied [list $x $y [expr {$x + $width}] [expr {$y + 0.27}]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend occupied [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Place a gate's enable flop beside it, with the inverter that its QN needs
# The flop stays in the leaf window of the tree, so only its wire to the gate
# is short.
proc place_enable {gate x y} {
  set cells {}
  set inst [[driver [$gate findITerm ENA]] getInst]
  while {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    set cells [linsert $cells 0 $inst]
    set inst [[driver [$inst findITerm A]] getInst]
  }
  if {![[$inst getMaster] isSequential]} {
    error "floorplan: [$gate getName] has no enable flop, but [$inst getName]"
  }
  set cells [linsert $cells 0 $inst]
  foreach cell $cells {
    place_cell $cell $x $y
    set x [expr {$x + 2.0}]
  }
}

# Place each lane gate above its lane's clock pin, with its enable flop beside it
# Each lane gate drives its lane's clock pin and the strip registers over the
# lane, so it takes the kit's strongest gate, in LVT. Behind an ICGx4 the wire
# down to the lane's pin left 65 ps of slew at lane 3's pin, over the 60 ps
# allowed at a register's clock pin. The swap comes before placement, so
# that the enable flop is placed clear of the wider cell.
set row_above [expr {$strip_y + $halo + 0.3}]
dict for {index lane} $macros(lane) {
  set gate [[driver [$lane findITerm core_clk]] getInst]
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  set x [lindex [pin_centre $lane core_clk] 0]
  place_cell $gate $x $row_above
  place_enable $gate [expr {$x + 2.0}] $row_above
  set gates($index) $gate
}

# Place the root mux under core_clk and the cfg_clk gate beside it
set root [[driver [$gates(0) findITerm CLK]] getInst]
set top_row [expr {$die_h - $core_margin - 1.0}]
place_cell $root $centre $top_row
set cfg_gate [[driver [$block findBTerm cfg_clk_out]] getInst]
place_cell $cfg_gate [expr {$centre - 2.0}] $top_row
place_enable $cfg_gate [expr {$centre - 6.0}] $top_row

# Place the two centre gates, capture in the SRAM row and banks at the top of the strip
# The bank gate stands west of the centre, where the strip's top is clear of
# lane 4's descriptor SRAM.
set capture_gate [[driver [[dict get $macros(capture) 0] findITerm clk]] getInst]
place_cell $capture_gate [expr {$centre - 3.0}] [expr {$row_y + 1.0}]
place_enable $capture_gate [expr {$centre - 7.0}] [expr {$row_y + 1.0}]
set bank_gate [[driver [[dict get $macros(descriptor) 0] findITerm clk]] getInst]
place_cell $bank_gate [expr {$centre - 3.0}] [expr {$row_y - 1.0}]
place_enable $bank_gate [expr {$centre - 7.0}] [expr {$row_y - 1.0}]

# Place the receive test muxes over their pins and the transmit mux at the centre
set bottom_row [expr {$core_margin + 1.0}]
dict for {index lane} $macros(lane) {
  set mux [[driver [$lane findITerm rx_clk]] getInst]
  place_cell $mux [lindex [pin_centre $lane rx_clk] 0] $bottom_row
}
place_cell [[driver [[dict get $macros(lane) 0] findITerm tx_clk]] getInst] $centre $bottom_row

# Report the figures of the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core_area [expr {($die_w - 2 * $core_margin) * ($die_h - 2 * $core_margin)}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.0f um2" $die_w $die_h [expr {$die_w / $die_h}] $core_area]
puts [format "floorplan: bands from south: margin %.2f, lanes %.2f, strip %.2f, SRAM row %.2f, north %.2f um" \
  $lane_y $lane_h $strip $sram_row [expr {$die_h - $row_y - $sram_row}]]
puts [format "floorplan: lane pitch %.3f um, channel %.3f um, side %.3f um" $lane_pitch [expr {$lane_pitch - $lane_w}] $side]
puts [format "floorplan: bank pin channel %.2f um, pair gap %.2f um, centre gap %.2f um" $pin_channel $pair_gap $centre_gap]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, rows %.0f um2" $macro_area $cell_area $row_area]
puts [format "floorplan: utilization %.1f%% of the core, cells %.1f%% of the rows" \
  [expr {100 * ($macro_area + $cell_area) / $core_area}] [expr {100 * $cell_area / $row_area}]]

write_db $results/floorplan.odb
write_def $results/floorplan.def
