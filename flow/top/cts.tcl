# Top clock trunk, trees, timing and hold repair

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
file mkdir $results/reports
set corners {SS FF}
source [file dirname [info script]]/liberty.tcl
read_db $results/repair.odb
set ideal_latency 0
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/clocks.tcl

# Estimate clock wires on their own layer
# The platform prices clock wires at the lower layers' resistance; the trunk
# and the trees are routed on M5 and above.
set_wire_rc -clock -layer M5

# Lay the trunk by script
source [file dirname [info script]]/trunk.tcl

# Take the SRAM clock pins off their gates' nets
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the registers beside them, so they get a branch of their own after
# the registers' trees are built.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  dict lappend srams [[$pin getNet] getName] $pin
  $pin disconnect
}
puts "cts: [llength [concat {*}[dict values $srams]]] SRAM clock pins held off the tree builder"

# Build the trees below the taps
# The trunk and its nets are fixed, so the builder starts at the taps and the
# regional gates and balances what lies below each.
set clock_buffers {
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_max_skew 30
source tools/layout.tcl
source flow/hold.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L {*}$clock_tree_options

# Drive each lane's clock pin straight from its gate
# The tree builder may hang the pin behind a buffer that it shares with the
# strip registers, which would then take the strip's delay buffers too. The
# gate stands beside the pin.
foreach index {0 1 2 3 4 5 6 7} {
  set lane_pin [[cell u_lane$index] findITerm core_clk]
  set gate_net [[[lindex $lane_gates $index] findITerm GCLK] getNet]
  if {[$lane_pin getNet] ne $gate_net} {
    $lane_pin disconnect
    $lane_pin connect $gate_net
  }
}

# Give each gate's SRAMs a branch of their own
# The branch runs from the gate's output along the SRAMs, west to east, and
# is padded below to the arrival of the registers behind the same gate.
set sram_branches {}
set sram_nets_from [llength $trunk_nets]
dict for {net_name pins} $srams {
  set net [$block findNet $net_name]
  set gate NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {![regexp {^u_clock_root\.u_(\w+)_gate\.u_icg$} [$gate getName] -> region]} {
    error "cts: SRAM clock net $net_name comes from no regional gate"
  }
  set pins [lsort -real -command {apply {{a b} {expr {[lindex [pin_xy $a] 0] < [lindex [pin_xy $b] 0] ? -1 : 1}}}} $pins]
  set xs [lmap pin $pins {lindex [pin_xy $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_xy $pin] 1}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [pin_xy [$gate findITerm GCLK]] gate_x gate_y
  set root [clock_buffer clock_sram_$region $trunk_master $gate_x [expr {$gate_y - 1.08}] $net]
  set labels [lmap pin $pins {regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _}]
  if {[llength $pins] == 1} {
    move_pin [lindex $pins 0] $root
  } else {
    branch clock_sram_$region $root $y $pins $labels
  }
  lappend sram_branches $region [[cell clock_sram_$region] findITerm A] $pins
  puts "cts: [llength $pins] SRAMs of the $region gate on a branch of their own"
}

# Repeat the long legs of the SRAM branches
# The root buffer of the capture SRAMs drove about 220 um of wire to each
# half of the row (5 kilo-ohms), whose far end read 54 ps on the flow's
# extraction and 64 ps on sign-off's, which puts each straight run's
# coupling at its ends. Every leg longer than the reach gets repeaters spaced
# evenly on the way, so that no stage drives a long resistive wire.
set sram_reach 60.0
set repeaters 0
foreach net [lrange $trunk_nets $sram_nets_from end] {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  lassign [pin_xy $driver] driver_x driver_y
  foreach load $loads {
    lassign [pin_xy $load] load_x load_y
    set reach [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set legs [expr {int(ceil($reach / $sram_reach))}]
    if {$legs < 2} continue
    set label [regsub -all {[^A-Za-z0-9]+} [[$load getInst] getName] _]
    set feed $net
    for {set leg 1} {$leg < $legs} {incr leg} {
      set x [expr {$driver_x + ($load_x - $driver_x) * $leg / double($legs)}]
      set y [expr {$driver_y + ($load_y - $driver_y) * $leg / double($legs)}]
      set feed [clock_buffer clock_repeat_${label}_$leg $trunk_master $x $y $feed]
      incr repeaters
    }
    move_pin $load $feed
  }
}
puts "cts: $repeaters repeaters on the SRAM branches' legs over $sram_reach um"
detailed_placement

# Route the design globally and time the tree on its routes
# The constraints are read as sign-off reads them, with the port budgets on
# the tree's arrivals. The wide trees of the bank regions come out 10 to 30 ps
# later on their routes than on the placement's estimate, so the branches are
# balanced on the routes.
set ::clock_tree_built 1
read_modes
global_route
estimate_parasitics -global_routing
set lane_tables [lane_tables {SS FF}]
set pins [clock_pins]
report_regions $results/reports/cts_clocks_built.rpt $pins {SS FF} $lane_tables

# Delay the early branches to the budget
# The regional gates take 200 ps at SS, the lanes' clock pins 250 ps and the
# registers of every region 450 to 500 ps, aimed at 484 ps. The top's taps,
# the SRAM branches and the strip registers behind each lane gate get buffers
# in front until their mean arrival at SS reaches that. cfg_clk keeps its
# registers under its insertion limit of 420 ps. An LVT buffer adds about
# 15 ps, so a branch stops within half of that. RVT buffers of 25 ps left the
# banks' 67 ps of spread no place in their 90 ps window at both corners.
proc mean_arrival {pins clock} {
  set times {}
  foreach iterm [lrange $pins 0 199] {
    set time [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock SS]
    if {$time ne {}} { lappend times $time }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc pad_branch {label load_pins pins clock target} {
  set step 0
  while {1} {
    set mean [mean_arrival $pins $clock]
    if {$mean >= $target - 7.0 || $step >= 24} break
    set net [[lindex $load_pins 0] getNet]
    set loads [lmap iterm $load_pins {$iterm getInst}]
    lassign [pin_xy [lindex $load_pins 0]] x y
    global_route -start_incremental
    $net setDoNotTouch 0
    foreach load $loads { $load setDoNotTouch 0 }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -load_pins [lmap iterm $load_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location [list $x $y] -buffer_name clock_delay_${label}_$step -net_name clock_delay_${label}_$step
    $net setDoNotTouch 1
    foreach load $loads { $load setDoNotTouch 1 }
    foreach iterm [[[lindex $load_pins 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        [$iterm getNet] setDoNotTouch 1
      }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr step
  }
  puts [format "cts: %s padded by %d buffers to a mean of %.1f ps at SS (target %.1f)" $label $step $mean $target]
}
set tap_target 200.0
set lane_pin_target 250.0
set register_target 484.0

# Delay the capture and bank gates to the taps' arrival
foreach gate [list $capture_gate $bank_gate] {
  set clock_pin [$gate findITerm CLK]
  pad_branch [regsub {^u_clock_root\.u_(\w+)_gate\.u_icg$} [$gate getName] {\1}]_gate [list $clock_pin] [list $clock_pin] core_clk $tap_target
}

# The top region's registers are aimed 20 ps after the target, since its
# tree reads later on the global route than on the routed wires. With its
# early leaves padded and aimed at the target itself, the region's mean came
# 26 ps earlier once routed (479.7 against 453.7 ps at SS) and its earliest
# register at 418 ps, under the budget's window.
set top_route_offset 20.0
pad_branch top [list [[cell clock_tap_top] findITerm A]] [dict get $pins top] core_clk [expr {$register_target + $top_route_offset}]

# Pad the top region's early leaves to its mean
# The tree builder balances a local gate only to its clock pin, so the
# registers behind the top's local gates, and a shallow leaf near the tap,
# can come 40 to 95 ps ahead of the region's mean, past the budget's window
# and the block's skew limit. Each leaf net whose top registers average more
# than 25 ps ahead of the region's mean at SS gets buffers in front of them.
# The routed stage pads once more what this estimate misses.
set leaf_pins {}
set leaf_times {}
set region_times {}
foreach iterm [dict get $pins top] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set time [clock_arrival [get_pins $name] core_clk SS]
  if {$time eq {}} continue
  set net_name [[$iterm getNet] getName]
  dict lappend leaf_pins $net_name $iterm
  dict lappend leaf_times $net_name $time
  lappend region_times $time
}
set region_mean [expr {[tcl::mathop::+ {*}$region_times] / [llength $region_times]}]
set leaf_count 0
dict for {net_name times} $leaf_times {
  set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$leaf_mean >= $region_mean - 25.0} continue
  set loads [dict get $leaf_pins $net_name]
  pad_branch top_leaf_$leaf_count $loads $loads core_clk $region_mean
  incr leaf_count
}
puts [format "cts: %d leaves of the top region padded towards its mean of %.1f ps at SS" $leaf_count $region_mean]
# The bank regions are padded below their gates, so that their SRAM branches
# keep their own time. Their wide trees read about 30 ps later on the global
# route than on the extracted routed wires that sign-off times, so their
# registers are aimed later here. The bank region is aimed 15 ps earlier
# than that: the lanes' descriptor writes and verdicts and the top's own
# registers launch into it, and every picosecond that it came later cost
# hold cells on those paths, which hold repair times on these estimates.
# The capture region keeps 20 ps, because the crossbar's select paths from
# the top's registers into it have little setup slack. With 30 ps its routed
# registers spread from 476 to 526 ps at SS, past the budget's window.
set bank_route_offsets {capture 20.0 bank 15.0}
foreach {region gate_name} {capture capture_gate bank bank_gate} {
  set register_loads {}
  foreach iterm [[[[cell u_clock_root.u_$gate_name.u_icg] findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && ![string match clock_sram_* [[$iterm getInst] getName]]} {
      lappend register_loads $iterm
    }
  }
  pad_branch $region $register_loads [dict get $pins $region] core_clk [expr {$register_target + [dict get $bank_route_offsets $region]}]
}
pad_branch cfg [list [$cfg_gate findITerm CLK]] [dict get $pins cfg] cfg_clk 400.0
# The SRAMs are clocked a little ahead of their registers, which spares hold
# cells at their input pins and gives their slow outputs the time. The lead
# is short because the SRAM branches spread over 30 ps and their earliest
# pin must stay in the window.
set sram_lead 15.0
foreach {region load_pin sram_pins} $sram_branches {
  set registers [lmap iterm [dict get $pins $region] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  pad_branch sram_$region [list $load_pin] $sram_pins core_clk [expr {[mean_arrival $registers core_clk] - $sram_lead}]
}
foreach index {0 1 2 3 4 5 6 7} {
  set strip_loads {}
  foreach iterm [[[[lindex $lane_gates $index] findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "u_lane$index"} {
      lappend strip_loads $iterm
    }
  }
  pad_branch lane${index}_strip $strip_loads [dict get $pins lane${index}_strip] core_clk $register_target
}

# Delay each lane's clock pin to its budget behind the gate
foreach index {0 1 2 3 4 5 6 7} {
  set lane_pin [[cell u_lane$index] findITerm core_clk]
  pad_branch lane${index}_pin [list $lane_pin] [list $lane_pin] core_clk $lane_pin_target
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Report the balanced tree
estimate_parasitics -global_routing
set pins [clock_pins]
report_regions $results/reports/cts_clocks.rpt $pins {SS FF} $lane_tables

# Order the top's chains by the tree's arrivals
# Stitched by place, a link between two leaves of one region could have its
# capturing flop clocked up to 40 ps after the launching one at FF.
global_route -start_incremental
source [file dirname [info script]]/scan_order.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup at SS, then hold at both corners and in both modes
# Hold repair may use the kit's delay cells, which the bar on the smallest
# cells keeps from every other step. One of them stands for three or four
# buffers, and most hold cells sit on scan links and at the lanes' and SRAMs'
# pin edges, where the strip is short of room.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
source tools/hold.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_hold 15 10 $hold_cells {*}$hold_repair_options
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Report the repaired timing
set summary $results/reports/cts_summary.rpt
set out [open $summary w]
foreach scene {SS FF shift_SS shift_FF} {
  puts $out "scene $scene"
  with_output_to_variable text [list report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format end -digits 1]
  puts $out $text
}
foreach check {report_wns report_tns {report_worst_slack -min} {report_tns -min}} {
  with_output_to_variable text [concat $check -digits 1]
  puts $out $text
}
close $out
puts [read [open $summary]]
report_budget_paths $results/reports/cts
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
