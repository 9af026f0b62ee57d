# Stage reports

# Report insertion and skew at the registers, by clock and corner
# A register's latency is taken midway between its early and late arrival,
# as sign-off takes it, so the derates do not widen the skew. The slew is the
# worst at any of the clock's register pins over the corners loaded.
proc report_clock_trees {file} {
  global corners
  set out [open $file w]
  puts $out [format "%-10s %-6s %9s %8s %8s %8s %8s %8s" clock corner registers min mean max skew slew]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -rise_clock $name -edge_triggered -clock_pins]
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach corner $corners {
      set times {}
      foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
        if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          lappend times [expr {($early + $late) / 2.0}]
        }
      }
      fail_if {![llength $times]} "no arrival of $name read at $corner"
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-10s %-6s %9d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $corner [llength $times] \
        $least $mean $most [expr {$most - $least}] $slew]
    }
  }
  close $out
  puts [read [open $file]]
}

# Report the worst setup and hold path of each group in every scene
proc report_timing_summary {file} {
  global corners
  set out [open $file w]
  foreach scene [concat $corners [lmap corner $corners {string cat shift_ $corner}]] {
    puts $out "scene $scene"
    with_output_to_variable text [list report_checks -scenes $scene -path_delay min_max -group_path_count 1 -format end -digits 1]
    puts $out $text
  }
  foreach check {report_wns report_tns {report_worst_slack -min} {report_tns -min}} {
    with_output_to_variable text [concat $check -digits 1]
    puts $out $text
  }
  close $out
  puts [read [open $file]]
}
