# Scan flop swap

source flow/setup.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# Replace every flop by its scan twin
# ASAP7's SDFH and SDFL keep D, CLK and QN of DFFHQN and DFFLQN, and QN gives
# the complement of D or SI in both, so the stored polarity does not change.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master -> edge drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match SDF* $master] && ![string match ICG* $master]} {
      error "scan: [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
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
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# Open every clock gate in shift
# A gate whose test enable synthesis tied low would stop scan_clk, so it
# takes scan_en like the gates that the RTL places.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
  $test disconnect
  $test connect $scan_enable
  incr opened
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $opened clock gates given scan_en on their test enable"

global_connect
save_stage 2_scan
