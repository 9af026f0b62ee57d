# Top timing ECO on the routed database

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {SS FF}
source [file dirname [info script]]/liberty.tcl
read_db $results/route.odb
set block [ord::get_db_block]

# Time both modes on the routed wires
# The router's wires are what the misses were found on, so the repair works
# from them and not from the global route's estimate, which read the worst
# setup path about 30 ps better. They were extracted from the routed DEF as
# sign-off extracts them; the estimates of the repair's new wires take the
# platform's values, with M8 and M9 given the extraction rules' resistance.
set wires $results/route.spef
foreach corner $corners {
  read_spef -corner $corner $wires
}
set ::clock_tree_built 1
set ::routed_spef $wires
source [file dirname [info script]]/timing.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $wires
  read_spef -corner shift_$corner $wires
}
report_wns -digits 1
report_worst_slack -min -digits 1

# Record each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold, on the extracted wires
# Setup is repaired first with a margin, by sizing and threshold swaps, then
# hold with the kit's delay cells, whose margin keeps clear of what the
# extraction of the new wires may add.
remove_fillers
global_route -start_incremental

# Pad the top region's early leaves on the routed wires
# The global route's estimate misjudges some leaves behind the top's local
# gates: one that the tree stage left within 25 ps of the region's mean came
# 48 ps ahead of it once routed, under the budget's window. Each leaf net
# whose registers average more than 25 ps ahead of the region's routed mean
# at SS gets LVT buffers of about 15 ps in front of them, before the repair.
source [file dirname [info script]]/clocks.tcl
set leaf_pins {}
set leaf_times {}
set region_times {}
foreach iterm [dict get [clock_pins] top] {
  set time [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] core_clk SS]
  if {$time eq {}} continue
  set net_name [[$iterm getNet] getName]
  dict lappend leaf_pins $net_name $iterm
  dict lappend leaf_times $net_name $time
  lappend region_times $time
}
set region_mean [expr {[tcl::mathop::+ {*}$region_times] / [llength $region_times]}]
set padded 0
dict for {net_name times} $leaf_times {
  set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$leaf_mean >= $region_mean - 25.0} continue
  set buffers [expr {int(round(($region_mean - $leaf_mean) / 15.0))}]
  set loads [dict get $leaf_pins $net_name]
  set load_insts [lmap iterm $loads {$iterm getInst}]
  lassign [[lindex $load_insts 0] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set held [lmap inst $load_insts {$inst isDoNotTouch}]
  [$block findNet $net_name] setDoNotTouch 0
  foreach inst $load_insts { $inst setDoNotTouch 0 }
  for {set step 0} {$step < $buffers} {incr step} {
    set feed [[[lindex $loads 0] getNet] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $feed \
      -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -location $location -buffer_name clock_eco_${padded}_$step -net_name clock_eco_${padded}_$step
    [$block findNet $feed] setDoNotTouch 1
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
    }
  }
  [[lindex $loads 0] getNet] setDoNotTouch 1
  foreach inst $load_insts state $held { $inst setDoNotTouch $state }
  puts [format "eco: %d registers of leaf %s, %.1f ps ahead of the top region's mean of %.1f ps at SS, behind %d buffers" \
    [llength $loads] $net_name [expr {$region_mean - $leaf_mean}] $region_mean $buffers]
  incr padded
}
puts "eco: $padded leaves of the top region padded"

repair_timing -setup -setup_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
source tools/hold.tcl
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
set_dont_use $hold_cells

# Mend the slews of hold cells on long wires
# A weak delay cell in front of a long wire broke the slew limit once.
repair_design -slew_margin 10

# Legalize only the new and changed cells
# Every cell that the repair left alone is locked, so that its wires stay.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] cells added, resized or moved by the repair"

# Take the wires off every net of a changed cell and route them again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Fill the rows again and route
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Count what the router left against the rules
set violations 0
set drc [open $reports/eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $drc
puts "eco: $violations violations left by the router"
if {$violations > 0} {
  error "eco: detailed routing left $violations violations"
}

write_db $results/eco.odb
write_def $results/eco.def
