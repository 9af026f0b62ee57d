# Floorplan and scan targets of a placed lane

set level $::env(LEVEL)
set def $::env(DEF)
set platform $::env(PLATFORM_DIR)
set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: pass $message"
  } else {
    puts "check: FAIL $message"
    incr failures
  }
}

# Targets of the specification
# The core holds the final cells at 62%, so at placement it sits between the
# scan netlist's share (62% / 1.15, less what placement repair has not added
# yet) and 62%. The outline is about 45 x 182 um.
if {$level ne "lane"} {
  error "check: no targets are written for the level $level"
}
set target_utilization 0.62
set target_growth 1.08
set least_utilization [expr {$target_utilization / $target_growth - 0.03}]
set target_aspect {3.5 4.6}
set target_chains 4
set pin_targets {
  north M5 {cfg_* time_now* sched_* desc_* verdict_* cap_* lane_* core_clk core_rst_n scan_en scan_mode}
  south M5 {rx_axis_* tx_axis_* rx_clk tx_clk rx_rst_n tx_rst_n}
  west M4 {scan_in*}
  east M4 {scan_out*}
}
set slvt_share 0.25

# Read the lane's routing limit from its locked limits
set limits [open signoff/due_lane.limits.toml]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> top_layer
close $limits
set top_level [string range $top_layer 1 end]

# Read the flow's settings and the placed lane
source flow/$level/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "check: $def against the targets of the $level"

# Hold the settings to the targets
check {$utilization == $target_utilization && $growth == $target_growth} \
  "settings size the core for [expr {$utilization * 100}]% after a growth of $growth"
check {$max_routing_layer eq $top_layer} "settings route up to $max_routing_layer, the limits up to $top_layer"
check {$scan_chains == $target_chains} "settings stitch $scan_chains scan chains"
foreach {edge layer names} $pin_targets {
  set index [lsearch -exact $pin_edges $edge]
  check {$index >= 0 && [lindex $pin_edges [expr {$index + 1}]] eq $layer} "settings put the $edge pins on $layer"
}

# Measure the outline and the utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set used [expr {$cell_area / $core_area}]
check {$used >= $least_utilization && $used <= $target_utilization} \
  [format "utilization %.1f%% of a %.0f um2 core, within %.1f%% to %.1f%%" [expr {$used * 100}] $core_area [expr {$least_utilization * 100}] [expr {$target_utilization * 100}]]
check {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]} \
  [format "outline %.2f x %.2f um, height %.2f times the width" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
check {$slvt <= $slvt_share * $cells} [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Find the edge and layer of each pin
proc pin_place {bterm} {
  global block
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} { return [list north $layer] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer] }
      if {[$box xMin] == [$die xMin]} { return [list west $layer] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer] }
      return [list inside $layer]
    }
  }
  return {none none}
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set wanted {}
  foreach {edge layer patterns} $pin_targets {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted [list $edge $layer] }
    }
  }
  set found [pin_place $bterm]
  if {$wanted eq {} || $found ne $wanted} {
    lappend misplaced "$name on $found, wanted [expr {$wanted eq {} ? {no edge} : $wanted}]"
  }
}
check {![llength $misplaced]} "$pins pins on their edges and layers [lrange $misplaced 0 4]"

# Keep every wire, pin and strap within the routing limit
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
check {![llength $high]} "nothing above $top_layer [lsort -unique $high]"

# Hold macros upright and cells out of the keep-outs
set bad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} { lappend bad_macros [$inst getName] }
}
check {![llength $bad_macros]} "macros in R0 or MY $bad_macros"
set blocked {}
foreach keepout $keepouts {
  lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { lappend blocked [$inst getName] }
  }
}
check {![llength $blocked]} "[llength $keepouts] keep-outs free of cells [lrange $blocked 0 4]"

# Follow a clock pin back to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return none }
  }
  return none
}

# Find the next element of a chain: the SI pin, lockup latch or port behind a net
proc chain_loads {net} {
  global scan_out_port
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]]} { lappend found [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Walk each chain from its scan_in port to its scan_out port
set visited {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    check 0 "chain $chain has a scan_in port with a net"
    continue
  }
  set net [$start getNet]
  set length 0
  set previous {}
  set problems {}
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] chain loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { lappend problems "ends at [$object getName]" }
      if {$previous eq "" || $previous_kind ne "latch"} { lappend problems "ends without a lockup latch" }
      break
    }
    if {$kind eq "flop"} {
      set clock [clock_port [$object findITerm CLK]]
      if {$previous ne "" && $previous_kind eq "flop" && $clock ne $previous_clock} {
        lappend problems "changes clock from $previous_clock to $clock at [$object getName] without a lockup latch"
      }
      if {[dict exists $visited [$object getName]]} {
        lappend problems "meets [$object getName] twice"
        break
      }
      dict set visited [$object getName] $chain
      set previous_clock $clock
      set net [[$object findITerm QN] getNet]
      incr length
    } else {
      if {$previous_kind eq "flop"} {
        set synchronizer 0
        foreach pattern $synchronizer_patterns {
          if {[string match $pattern [$previous getName]]} { set synchronizer 1 }
        }
        if {$synchronizer} { lappend problems "[$previous getName], a synchronizer stage, drives a lockup latch" }
      }
      set net [[$object findITerm Q] getNet]
    }
    set previous $object
    set previous_kind $kind
  }
  lappend lengths $length
  check {![llength $problems]} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops [lrange $problems 0 3]"
}
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { incr flops }
  if {[regexp {^(DFF|DHL)} $master]} { lappend plain [$inst getName] }
}
check {![llength $plain]} "every flop is a scan flop [lrange $plain 0 4]"
check {[dict size $visited] == $flops} "the chains hold [dict size $visited] of $flops scan flops"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check {$longest - $shortest <= 0.02 * $longest + 1} "chains of $shortest to $longest flops"
}

if {$failures} {
  puts "check: $failures targets missed"
  exit 1
}
puts "check: every target met"
