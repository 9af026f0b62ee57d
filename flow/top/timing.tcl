# Top timing setup

# Read the wire values and the layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep a tenth of M3 to M5 and M7 for detailed routing, and none of M2 and M6
# The top's cells fill a sixth of its rows, so pin access needs little of the
# reserve, while the strip and the SRAM row are short of east to west tracks.
# M6 holds no cell pins. With a quarter kept back everywhere, about 900 gcell
# edges beside the schedule banks and the descriptor SRAMs stayed over, every
# one with free tracks left; with a tenth or a twentieth of M2, one to five
# edges on M2 beside the lanes' north edges, from run to run.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M6 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bar the kit's smallest cells, and cells that scan or the trunk own
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Read the functional and shift constraints as two modes
# The constraints carry the 5% derate for on-chip variation and 10% on the
# SRAMs. The shift mode gets a scene at each corner before its file is read,
# so that its port budgets find the tree's arrivals there.
proc read_modes {} {
  global corners liberty_files
  read_sdc -mode func $::env(TOP_SDC)
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $liberty_files($corner)
  }

  # Give the shift scenes the routed wires before their constraints
  # The port budgets count from the tree's mean arrival, which must be read on
  # the wires that sign-off reads.
  if {[info exists ::routed_spef]} {
    foreach corner $corners {
      read_spef -corner shift_$corner $::routed_spef
    }
  }
  read_sdc -mode shift [regsub {\.func\.sdc$} $::env(TOP_SDC) .shift.sdc]
  set_mode func
}

# Find the macros and the regional gates
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[./])u_lane(\d+)$} $name -> _ index]} {
    set lanes($index) $inst
  } elseif {[regexp {u_desc_sram(\d+)[./]u_macro$} $name -> index]} {
    set descriptors($index) $inst
  } elseif {[regexp {u_capture_sram(\d+)[./]u_macro$} $name -> index]} {
    set captures($index) $inst
  }
}
set gates {}
foreach {region name} {lane0 lane_gate0 lane1 lane_gate1 lane2 lane_gate2 lane3 lane_gate3
    lane4 lane_gate4 lane5 lane_gate5 lane6 lane_gate6 lane7 lane_gate7
    capture capture_gate banks bank_gate cfg cfg_gate} {
  set gate [$block findInst u_clock_root.u_$name.u_icg]
  if {$gate eq "NULL"} {
    error "timing: no regional gate u_clock_root.u_$name.u_icg"
  }
  lappend gates $region $gate
}

# Clock the registers at the trunk budget
# Until the tree is built the clocks are ideal, so every sink takes the budget's
# latency: 450 ps at registers and SRAMs, 250 ps at the lanes' core_clk pins,
# 50 ps at their port clock pins behind the test multiplexers and 200 ps at
# the regional gates. A latency set on a gate's pin would also reach the sinks
# behind it, so each sink gets its own. Once the tree stands, both modes are
# read and the port budgets follow its arrivals.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  read_modes
} elseif {[info exists ::ideal_latency] && !$::ideal_latency} {
  read_sdc $::env(TOP_SDC)
} else {
  read_sdc $::env(TOP_SDC)
  set_clock_latency 450 [get_clocks {core_clk cfg_clk}]
  set_clock_latency 450 [all_registers -clock_pins]
  foreach index [array names lanes] {
    set lane [$lanes($index) getName]
    set_clock_latency -clock core_clk 250 [get_pins $lane/core_clk]
    set_clock_latency 50 [get_pins "$lane/rx_clk $lane/tx_clk"]
  }
  foreach {region gate} $gates {
    set_clock_latency -clock core_clk 200 [get_pins [$gate getName]/CLK]
  }
}

# Report the worst paths of a group
proc report_group {title count args} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "timing: no path found for $title"
  }
  lappend ::summary "== $title"
  foreach path $paths {
    lappend ::summary [format "%8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 {*}$args >> $::path_report
  set worst [lindex $paths 0]
  puts [format "timing: %-40s worst %8.1f ps at %s" $title [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# Report the regional enable paths, the verdict reads and the crossbar
proc report_budget_paths {prefix} {
  set ::summary {}
  set ::path_report ${prefix}_paths.rpt
  file delete $::path_report
  foreach {region gate} $::gates {
    report_group "enable of the $region gate" 1 -to [get_pins [$gate getName]/ENA]
  }
  foreach index [lsort [array names ::lanes]] {
    report_group "lane $index verdict to request" 3 -through [get_pins [$::lanes($index) getName]/verdict_*]
    report_group "lane $index descriptor SRAM inputs" 3 -to [get_pins [$::descriptors($index) getName]/*_in*]
  }
  foreach index [lsort [array names ::lanes]] {
    report_group "lane $index capture words into the crossbar" 3 -through [get_pins [$::lanes($index) getName]/cap_*]
  }
  set centre {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_capture[./]centre_} [$inst getName]]} {
      lappend centre [$inst getName]/D
    }
  }
  report_group "crossbar centre registers" 3 -to [get_pins $centre]
  foreach index [lsort [array names ::captures]] {
    report_group "capture bank $index write data" 3 -to [get_pins [$::captures($index) getName]/wd_in*]
    report_group "capture bank $index inputs" 3 -to [get_pins [$::captures($index) getName]/*_in*]
  }
  set file [open ${prefix}_groups.rpt w]
  puts $file [join $::summary "\n"]
  close $file
}
