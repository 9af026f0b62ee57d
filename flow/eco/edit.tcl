# Functional ECO on the routed top

set_thread_count $::env(THREADS)
set results $::env(ECO_DIR)
set reports $results/reports
file mkdir $reports
source flow/eco/corner.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CONES)
set prefix eco_

# Keep a record of every cell and net that the edit touches
set added_cells {}
set removed_cells {}
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# Destroy a cell, lifting the hold on any net of it for the moment
# The router's port nets are held, and destroying a cell disconnects it.
proc destroy_cell {inst} {
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $held {
    $net setDoNotTouch 1
  }
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Connect a pin, lifting the hold on a held net for the moment
# The scan enable tree and the clock nets are held against repair.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# Find the database's net at a cone's leaf
# A leaf is a register's output, a partition's or an SRAM's pin, named by its
# instance and pin as in the synthesized netlist.
proc leaf_net {key} {
  set key [regsub {^open:} $key {}]
  if {[string match port:* $key]} {
    error "eco: the cone reaches the port [string range $key 5 end], which this stage does not take"
  }
  set slash [string last / $key]
  set name [string range $key 0 [expr {$slash - 1}]]
  set pin [string range $key [expr {$slash + 1}] end]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name for the leaf $key"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "$::prefix[regsub -all {[^A-Za-z0-9_]} $key _]"]
    join_net $iterm $net
  }
  return $net
}

proc cone_net {name} {
  set leaves [dict get $::cones leaves]
  if {[dict exists $leaves $name]} {
    return [leaf_net [dict get $leaves $name]]
  }
  if {[string match 1'* $name]} {
    error "eco: a cone pin is tied to $name, which this stage does not take"
  }
  return [new_net $::prefix$name]
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Check the start
# The ECO starts from release 1.1's routed top as make rebuilds it, and its
# checksums go into the ECO's record.
puts "eco: start $::env(ECO_START)"
read_corner_timing $::env(ECO_SPEF)
report_corner start
global_route -start_incremental

# Add the new registers, each with the scan twin of its synthesized cell
# The scan twin keeps D, CLK and QN, so the stored polarity stays as
# synthesized.
set new_registers {}
foreach entry [dict get $cones registers] {
  if {![dict get $entry added]} continue
  set name [dict get $entry register]
  set master [dict get $entry master]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master -> edge drive vt]} {
    error "eco: the added register $name is a $master, which has no scan twin"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the added register $name is already in the database"
  }
  # The database keeps a bit's brackets escaped in an instance's name
  set name [regsub -all {([][])} $name {\\\1}]
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  lappend added_cells $name
  lappend new_registers $inst
}

# Copy the cones' gates
set copies {}
dict for {name gate} [dict get $cones instances] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    error "eco: no cell [dict get $gate master] for $name"
  }
  set inst [odb::dbInst_create $block $master $prefix$name]
  lappend added_cells $prefix$name
  dict set copies $name $inst
}
dict for {name gate} [dict get $cones instances] {
  set inst [dict get $copies $name]
  dict for {pin net} [dict get $gate pins] {
    set target [cone_net $net]
    join_net [$inst findITerm $pin] $target
    touch $target
  }
}

# Add the clock gates of the new registers
dict for {name gate} [dict get $cones clock_gates] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $gate master]] $prefix$name]
  lappend added_cells $prefix$name
  dict set copies $name $inst
  join_net [$inst findITerm ENA] [cone_net [dict get $gate root]]
  join_net [$inst findITerm GCLK] [new_net $prefix${name}_gclk]
}

# Connect each changed register to its new cone and each new one to its gate
set old_nets {}
foreach entry [dict get $cones registers] {
  set name [dict get $entry register]
  set inst [$block findInst $name]
  set data [$inst findITerm D]
  set old [$data getNet]
  if {$old ne "NULL"} {
    leave_net $data
    lappend old_nets $old
    touch $old
  }
  set root [cone_net [dict get $entry root]]
  join_net $data $root
  touch $root
  if {[dict get $entry added]} {
    set gate [dict get $copies [dict get $entry clock_gate]]
    join_net [$inst findITerm CLK] [[$gate findITerm GCLK] getNet]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      join_net $output [new_net $prefix[regsub -all {[^A-Za-z0-9_]} $name _]_qn]
    }
  }
}
puts "eco: [llength $new_registers] registers and [dict size $copies] gates added, [llength [dict get $cones changed]] registers given new cones"

# Sweep what the old cones leave dead
# Starting from each register's old data net, a net with no load goes, and
# with it its driver, unless the driver is a register, a clock gate, an SRAM
# or a partition; the driver's inputs are then looked at in turn.
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads_of $net]} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend queue [$input getName]
        touch $input
      }
    }
    destroy_cell $inst
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed_cells] cells of the old cones removed"

# Remove the clock buffers that drive nothing
# Chain re-ordering at the tree stage moved the lockup latch that was the
# only load of each of these.
set unloaded 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [loads_of $net]} continue
  touch [[$inst findITerm A] getNet]
  destroy_cell $inst
  odb::dbNet_destroy $net
  incr unloaded
}
puts "eco: $unloaded clock buffers without a load removed"

# Place each copied gate beside the register that it feeds
# Each new register goes to the middle of its cone's leaves, and each clock
# gate to the middle of its registers.
set places {}
foreach entry [dict get $cones registers] {
  set inst [$block findInst [dict get $entry register]]
  if {[dict get $entry added]} {
    set points {}
    dict for {net key} [dict get $entry leaves] {
      set driver [driver_of [leaf_net $key]]
      if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
        lappend points [centre [$driver getInst]]
      }
    }
    place_at $inst [mean_place $points]
  }
  foreach gate [dict get $entry gates] {
    dict lappend places $gate [centre $inst]
  }
}
dict for {name gate} [dict get $cones clock_gates] {
  set points {}
  foreach entry [dict get $cones registers] {
    if {[dict get $entry clock_gate] eq $name} {
      lappend points [centre [$block findInst [dict get $entry register]]]
    }
  }
  place_at [dict get $copies $name] [mean_place $points]
  foreach gate [dict get $gate gates] {
    dict lappend places $gate [mean_place $points]
  }
}
dict for {name points} $places {
  place_at [dict get $copies $name] [mean_place $points]
}

# Clock each new gate from the leaf of the nearest ungated register of its unit
# Such a register hangs from the root branch with no gate in between, so the
# new gate stands where synthesis put it, on the root clock.
proc ungated {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [string match u_clock_root.u_core_mux.* [$inst getName]]
    }
  }
  return 0
}
set neighbours {}
dict for {name gate} [dict get $cones clock_gates] {
  set inst [dict get $copies $name]
  foreach entry [dict get $cones registers] {
    if {[dict get $entry clock_gate] eq $name} {
      set unit [lindex [split [dict get $entry register] .] 0]
    }
  }
  set best NULL
  set best_distance 1e30
  lassign [centre $inst] x y
  foreach candidate [$block getInsts] {
    if {![string match $unit.* [$candidate getName]] || ![string match SDF* [[$candidate getMaster] getName]]} continue
    if {[lsearch -exact $added_cells [$candidate getName]] >= 0} continue
    set clock [[$candidate findITerm CLK] getNet]
    if {$clock eq "NULL" || ![ungated [$candidate findITerm CLK]]} continue
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no ungated register of $unit for the clock of $name"
  }
  join_net [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  join_net [$inst findITerm SE] [[$best findITerm SE] getNet]
  touch [[$best findITerm CLK] getNet]
  touch [[$best findITerm SE] getNet]
  dict set neighbours $name $best
  puts "eco: $prefix$name clocked from [[[$best findITerm CLK] getNet] getName] beside [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Put the new registers on the chain just ahead of that register
# The new registers share that register's clock branch, so each link that
# this makes joins two elements that the old link already joined, and no
# lockup latch is needed. The stage stops if the branches differ.
proc root_branch {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} { return [[$iterm getNet] getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master] && ![string match u_clock_root.* [$inst getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [$inst getName]
    }
  }
  error "eco: no clock branch found"
}
set stitched 0
dict for {name best} $neighbours {
  set members {}
  foreach inst $new_registers {
    if {[[$inst findITerm CLK] getNet] eq [[[dict get $copies $name] findITerm GCLK] getNet]} {
      lappend members $inst
    }
  }
  set input [$best findITerm SI]
  set net [$input getNet]
  leave_net $input
  foreach inst $members {
    if {[root_branch [$inst findITerm CLK]] ne [root_branch [$best findITerm CLK]]} {
      error "eco: [$inst getName] is on another clock branch than [$best getName]"
    }
    join_net [$inst findITerm SI] $net
    join_net [$inst findITerm SE] [[$best findITerm SE] getNet]
    touch $net
    set net [[$inst findITerm QN] getNet]
    incr stitched
  }
  join_net $input $net
  touch $net
  puts "eco: [llength $members] registers stitched ahead of [$best getName] on branch [root_branch [$best findITerm CLK]]"
}
if {$stitched != [llength $new_registers]} {
  error "eco: $stitched of [llength $new_registers] new registers are on a chain"
}
global_connect

# Make room beside new cells, and legalize them alone
# Only fill cells near a new cell are taken out, and every other cell is
# locked, so that no cell of the start moves.
proc place_new {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window [expr {int(4.0 * $dbu)}]
  set points [lmap cell $cells {$cell getLocation}]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach point $points {
      if {abs([lindex $point 0] - $x) < $window && abs([lindex $point 1] - $y) < $window / 2} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $cells] new cells placed, $cleared fill cells cleared beside them"
}
set new_cells [concat $new_registers [dict values $copies]]
place_new $new_cells

# Buffer the new nets on the slow corner's estimates
# The new registers' outputs cross the top to the verdict units. Every cell
# and net that the edit did not touch is held, so that the repair works on
# the new nets alone.
estimate_parasitics -placement
read_spef -corner $corner $::env(ECO_SPEF)
read_spef -corner shift_$corner $::env(ECO_SPEF)
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_cells $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
foreach object $held {
  $object setDoNotTouch 0
}
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added_cells $name
    lappend buffers $inst
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    puts "eco: repair resized $name"
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
if {[llength $buffers]} {
  place_new $buffers
}
set new_cells [concat $new_cells $buffers]
report_corner eco

# Route the touched nets again
set routed 0
dict for {name _} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts "eco: $routed nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Fill the cleared rows and route
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/edit_drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open $reports/edit_drc.rpt]]]
puts "eco: $violations violations left by the router"

# Record what the edit added and removed
set record [open $reports/edit_cells.txt w]
foreach name $added_cells { puts $record "added $name" }
foreach name $removed_cells { puts $record "removed $name" }
close $record
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed"
write_db $results/edit.odb
write_def $results/edit.def
if {$violations > 0} {
  error "eco: detailed routing left $violations violations"
}
