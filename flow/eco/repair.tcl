# ECO timing repair at one corner

set_thread_count $::env(THREADS)
set results $::env(ECO_DIR)
set reports $results/reports
file mkdir $reports
source flow/eco/corner.tcl
read_db $results/$::env(ECO_FROM).odb
set block [ord::get_db_block]
read_corner_timing $results/$::env(ECO_FROM).spef
report_corner repair

# Take the fill out, so that new cells find room
remove_fillers

# Hold the start's cells and nets
# Only the cells that the ECO added, and the nets that reach them, may be
# sized or buffered, so that no cell of the start moves or changes.
set added {}
foreach stage $::env(ECO_ADDED) {
  set file $reports/${stage}_cells.txt
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^added (.+)$} $line -> name]} {
      dict set added $name 1
    }
  }
  close $source
}
set free_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set free_nets [$net getName] 1 }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $added [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "repair: [dict size $added] added cells and [dict size $free_nets] of their nets may change"

# Repair setup at the slow corner and hold at each
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {$corner eq "SS"} {
  repair_timing -setup -setup_margin 10
}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
source tools/hold.tcl
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
set_dont_use $hold_cells
repair_design -slew_margin 10
foreach object $held {
  $object setDoNotTouch 0
}

# Legalize the new and changed cells alone
set changed {}
set locked {}
set record [open $reports/$::env(ECO_TO)_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    puts $record "added $name"
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
    puts $record "changed $name"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
close $record
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "repair: [llength $changed] cells added or changed at $corner"

# Route the nets of the changed cells again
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
puts "repair: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_TO)_congestion.rpt

# Fill the rows again and route
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/$::env(ECO_TO)_drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/$::env(ECO_TO)_drc.rpt]]]
puts "repair: $violations violations left by the router"
report_corner repaired
write_db $results/$::env(ECO_TO).odb
write_def $results/$::env(ECO_TO).def
if {$violations > 0} {
  error "repair: detailed routing left $violations violations"
}
