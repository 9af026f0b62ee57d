# Flat timing across the hierarchy

set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
set paths [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set name "$level $corner $mode"
file mkdir $out
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 3}]

proc fail {message} {
  global name
  puts "flat: FAIL $name: $message"
  exit 1
}

# Name the netlists, parasitics and constraints of the level
# The top reads its own netlist and every lane's, and each lane's wires under
# its instance, so that paths into and out of the lanes are timed on the
# lanes' own cells and wires.
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set lanes {}
if {$level eq "top"} {
  set top due_top
  set netlists [list $lane_netlist $::env(FLAT_TOP_NETLIST)]
  set top_spef $::env(FLAT_TOP_SPEF)
  set sdc constraints/due_top.$mode.sdc
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend lanes u_lane$lane
  }
} elseif {$level eq "lane"} {
  set top due_lane
  set netlists [list $lane_netlist]
  set top_spef {}
  set sdc constraints/due_lane.$mode.sdc
} else {
  fail "level $level is neither top nor lane"
}
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}

# Check that every input is there before anything is read
set inputs [concat $netlists [list $lane_spef $sdc]]
if {$top_spef ne "none"} {
  lappend inputs {*}$top_spef
}
set missing {}
foreach file $inputs {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}
puts "flat: $name: netlists $netlists, constraints $sdc"

# Read the cells in three thresholds and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
# The SRAM views are typical only, so every corner reads the same file.
if {$level eq "top"} {
  foreach macro {fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
  }
}

# Link the netlists into one design, keeping the lanes as modules
# A lane's parasitics name nets at its ports, which read_spef -path finds only
# in a hierarchical link.
foreach netlist $netlists {
  read_verilog $netlist
}
if {$level eq "top"} {
  link_design -hier $top
} else {
  link_design $top
}
puts "flat: $name: [llength [get_cells -hierarchical *]] instances linked"

# Read the wires of each level
# The wires are read ahead of the constraints, as sign-off reads them, so that
# the port budgets start from the routed trees.
if {$level eq "top"} {
  if {$top_spef eq "none"} {
    puts "flat: $name: the top's wires are not read, so this run is a trial"
  } else {
    read_spef $top_spef
  }
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} else {
  read_spef $lane_spef
}

# Count the drivers whose loaded nets have no parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set listing 0
    continue
  }
  set pin [string trim $line]
  if {!$listing || $pin eq ""} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $pin
  }
}
puts "flat: $name: [llength $unannotated] loaded drivers without parasitics"

# Read the constraints with the trees built and every clock propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Bring the lanes' crossing exceptions to the top
# The top's constraints see each lane as a block, so the exceptions between
# its clocks inside the lanes stand only in the lane's constraints. Each one
# that names a pair of clocks is applied again with the lane's rx_clk renamed
# to every top rx_clk, which the lanes' pins map one to one.
if {$level eq "top" && (![info exists ::env(FLAT_SDC)] || $::env(FLAT_SDC) eq "")} {
  set lane_sdc constraints/due_lane.$mode.sdc
  if {![file isfile $lane_sdc]} {
    fail "missing $lane_sdc"
  }
  set handle [open $lane_sdc]
  set applied 0
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_(max_delay|false_path)\s.*-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]\s*$} $line -> kind from to]} {
      continue
    }
    foreach index {0 1 2 3 4 5 6 7} {
      set command [string map [list {[get_clocks rx_clk]} "\[get_clocks rx_clk$index\]"] $line]
      eval $command
      incr applied
      if {$command eq $line} break
    }
  }
  close $handle
  if {$mode eq "func" && $applied == 0} {
    fail "no crossing exception between two clocks found in $lane_sdc"
  }
  puts "flat: $name: $applied crossing exceptions of the lanes applied from $lane_sdc"
}

# Report the worst endpoints and paths
set prefix $out/${corner}_$mode
report_checks -path_delay max -group_path_count $paths -format end -digits 1 > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count $paths -format end -digits 1 > ${prefix}_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > ${prefix}_hold_paths.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  fail "no slack found (setup '$setup', hold '$hold')"
}

# Show the five worst endpoints of each check over every path group
foreach {check file} [list setup ${prefix}_setup_ends.rpt hold ${prefix}_hold_ends.rpt] {
  set ends {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> endpoint slack state]} {
      lappend ends [list $slack $endpoint]
    }
  }
  close $handle
  foreach end [lrange [lsort -real -index 0 $ends] 0 4] {
    puts [format "flat: %s:   %-5s %8.1f ps  %s" $name $check {*}$end]
  }
}

set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup $setup_total $hold $hold_total]
set problems {}
if {$setup < 0} { lappend problems "setup missed" }
if {$hold < 0} { lappend problems "hold missed" }
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
set result [open ${prefix}_result.txt w]
puts $result "$name $setup $setup_total $hold $hold_total [llength $unannotated]"
close $result
if {[llength $problems]} {
  fail "$figures; [join $problems {; }]"
}
puts "flat: PASS $name: $figures"
