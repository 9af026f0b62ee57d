# Top timing setup

# Read the constraints and the wire values
# The constraints carry the 5% derate for on-chip variation and 10% on the SRAMs.
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bar the kit's smallest cells, and cells that the scan swap or the trunk own
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Find the macros and the regional gates
proc driver {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "timing: net [[$term getNet] getName] has no cell driver"
}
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
foreach index [lsort [array names lanes]] {
  lappend gates lane$index [driver [$lanes($index) findITerm core_clk]]
}
lappend gates capture [driver [$captures(0) findITerm clk]]
lappend gates banks [driver [$descriptors(0) findITerm clk]]
lappend gates cfg [driver [$block findBTerm cfg_clk_out]]

# Clock the registers at the trunk budget
# Until the tree is built the clocks are ideal, so every sink takes the budget's
# latency: 450 ps at registers and SRAMs, 250 ps at the lane pins and 200 ps at
# the regional gates. A latency set on a gate's pin would also reach the sinks
# behind it, so each sink gets its own.
set_clock_latency 450 [get_clocks {core_clk cfg_clk}]
set_clock_latency 450 [all_registers -clock_pins]
foreach index [array names lanes] {
  set_clock_latency -clock core_clk 250 [get_pins [$lanes($index) getName]/core_clk]
}
foreach {region gate} $gates {
  set_clock_latency -clock core_clk 200 [get_pins [$gate getName]/CLK]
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
