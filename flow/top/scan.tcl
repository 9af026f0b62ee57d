# Top scan flop swap

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
source [file dirname [info script]]/liberty.tcl
read_db $results/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: the scan_en port drives no net"
}

# Replace every flop of the top by its scan twin
# SDFH keeps D, CLK and QN of DFFHQN, so the stored polarity does not change.
# A flop that the floorplan fixed beside its gate keeps its place and status.
set swapped 0
set fixed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master -> edge drive vt]} {
    set kind [$inst getMaster]
    if {[$kind isSequential] && ![$kind isBlock] && ![string match SDF* $master] && ![string match ICG* $master]} {
      error "scan: [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {$status in {FIRM LOCKED}} {
    lappend fixed $scan
  }
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# Open every clock gate in shift
# Synthesis ties the test enable of the gates that it infers low, which would
# stop scan_clk behind them.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
  $test disconnect
  $test connect $scan_enable
  incr opened
  if {$net ne "NULL"} {
    dict set ties [$net getName] $net
  }
}
dict for {name net} $ties {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $opened clock gates given scan_en on their test enable"

# Move a fixed flop clear of the fixed cells that it now overlaps
# The scan twin is wider, and the floorplan placed its neighbours against the
# smaller flop.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site [expr {round(0.054 * $dbu)}]
set moved 0
foreach flop $fixed {
  set clear 0
  while {!$clear} {
    set clear 1
    lassign [box_of $flop] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {$inst eq $flop || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
      if {[[$inst getMaster] isBlock]} continue
      lassign [box_of $inst] ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
        lassign [$flop getLocation] x y
        $flop setLocation [expr {$x + $site * int(ceil(double($ox1 - $x0) / $site))}] $y
        set clear 0
        incr moved
        break
      }
    }
  }
}
puts "scan: [llength $fixed] fixed flops checked, $moved moves to clear their neighbours"

global_connect
write_db $results/scan.odb
write_def $results/scan.def
