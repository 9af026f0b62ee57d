# Top clock arrivals by region

# Read the lane's own tree delay from its Liberty view
# The view gives the delay from the lane's core_clk pin to its registers as
# min_ and max_clock_tree_path tables over the pin's slew. The lane's
# registers are taken midway between the two, as for the top's own.
proc lane_tree_tables {file pin} {
  set text [read [open $file]]
  if {![regexp "pin\\(\"$pin\"\\)(.*?)pin\\(\"" $text -> section]} {
    error "clocks: no $pin pin in $file"
  }
  set tables {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\)" $section -> template values]} {
      error "clocks: no ${kind}_clock_tree_path on $pin in $file"
    }
    if {![regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
      error "clocks: no template $template in $file"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

# Look a table up at a slew
proc table_at {table slew} {
  lassign $table index values
  set count [llength $index]
  for {set at 1} {$at < $count - 1 && [lindex $index $at] < $slew} {incr at} {}
  set x0 [lindex $index [expr {$at - 1}]]
  set x1 [lindex $index $at]
  set y0 [lindex $values [expr {$at - 1}]]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Read a pin's arrival of a clock at a scene, midway between early and late
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# Name the region of a register clock pin
# The region is the tap or gate of the trunk that the pin hangs from; a
# register behind a gate of its own region is counted with that region.
proc clock_region {iterm} {
  for {set depth 0} {$depth < 96} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^u_clock_root\.u_(lane|cfg|capture|bank)_gate(\d*)\.u_icg$} $name -> region index]} {
      return [expr {$region eq "lane" ? "lane${index}_strip" : $region}]
    }
    if {$name eq "clock_tap_top"} { return top }
    if {[string match clock_tx* $name] || $name eq "u_clock_root.u_tx_mux.u_mux"} { return tx }
    if {[regexp {^u_clock_root\.u_rx_mux(\d)\.u_mux$} $name -> index]} { return rx$index }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return none
    }
  }
  return none
}

# Gather every register clock pin of the top and every lane's core_clk pin by region
proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] eq "due_lane"} {
      set lane [string range $name 2 end]
      dict lappend pins $lane [$inst findITerm core_clk]
      dict lappend pins ${lane}_rx [$inst findITerm rx_clk]
      dict lappend pins lanes_tx [$inst findITerm tx_clk]
      continue
    }
    if {[string match ICG* [$master getName]]} continue
    set clock_pin NULL
    foreach term {CLK clk} {
      set iterm [$inst findITerm $term]
      if {$iterm ne "NULL"} { set clock_pin $iterm }
    }
    if {$clock_pin eq "NULL" || !([$master isSequential] || [$master isBlock])} continue
    dict lappend pins [clock_region $clock_pin] $clock_pin
  }
  return $pins
}

# Measure each region's arrivals at a scene
# A lane's registers are its clock pin's arrival plus its own tree. The
# answer holds, for each region, the count, least, mean and most arrival and
# the worst slew.
proc region_arrivals {pins scene lane_tables} {
  set result {}
  dict for {region members} $pins {
    set table {}
    if {[regexp {^lane(\d)$} $region -> index]} {
      set clock core_clk
      set table core_clk
    } elseif {[regexp {^lane(\d)_rx$} $region -> index]} {
      set clock rx_clk$index
      set table rx_clk
    } elseif {$region eq "lanes_tx"} {
      set clock tx_clk
      set table tx_clk
    } elseif {$region eq "cfg"} {
      set clock cfg_clk
    } else {
      set clock core_clk
    }
    set times {}
    set slew 0.0
    foreach iterm $members {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set time [clock_arrival $pin $clock $scene]
      if {$time eq {}} continue
      set pin_slew [get_property $pin slew_max]
      if {$table ne {}} {
        set tables [dict get $lane_tables $table]
        set time [expr {$time + ([table_at [dict get $tables min] $pin_slew] + [table_at [dict get $tables max] $pin_slew]) / 2.0}]
      }
      set slew [expr {max($slew, $pin_slew)}]
      lappend times $time
    }
    if {![llength $times]} continue
    dict set result $region [list [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] $slew]
  }
  return $result
}

# Read the lane's tree tables of its three clock pins at each corner
proc lane_tables {corners} {
  set tables {}
  foreach corner $corners {
    set file [regsub {_SS\.lib$} $::env(LANE_LIB) _$corner.lib]
    foreach pin {core_clk rx_clk tx_clk} {
      dict set tables $corner $pin [lane_tree_tables $file $pin]
    }
  }
  return $tables
}

# Write the arrivals of every region at each scene
proc report_regions {file pins scenes lane_tables} {
  set out [open $file w]
  puts $out [format "%-13s %-6s %9s %8s %8s %8s %8s %8s" region scene pins min mean max skew slew]
  foreach scene $scenes {
    set arrivals [region_arrivals $pins $scene [dict get $lane_tables $scene]]
    foreach region [lsort [dict keys $arrivals]] {
      lassign [dict get $arrivals $region] count least mean most slew
      puts $out [format "%-13s %-6s %9d %8.1f %8.1f %8.1f %8.1f %8.1f" $region $scene $count $least $mean $most [expr {$most - $least}] $slew]
    }
  }
  close $out
  puts [read [open $file]]
}
