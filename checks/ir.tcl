# IR drop split between the levels

package require json
set check ir
set level $::env(LEVEL)
set failures 0

proc cannot_run {message} {
  global check level
  puts "check: FAIL $check ($level): cannot run: $message"
  exit 1
}
proc judge {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check:   ok    $message"
  } else {
    puts "check:   MISS  $message"
    incr failures
  }
}
if {$level ni {lane top}} {
  cannot_run "no level named $level (lane or top)"
}
set rails {VDD VSS}

# Read the total and each level's share from the specification's Power section
set specification doc/specification.rst
if {[info exists ::env(SPECIFICATION)]} {
  set specification $::env(SPECIFICATION)
}
if {![file exists $specification]} {
  cannot_run "$specification is missing"
}
set source [open $specification]
set text [read $source]
close $source
set lines [split $text \n]
set start [lsearch -exact $lines Power]
if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
  cannot_run "$specification has no section Power"
}
set end [llength $lines]
for {set index [expr {$start + 2}]} {$index < [llength $lines] - 1} {incr index} {
  if {[regexp {^\S} [lindex $lines $index]] && [regexp {^-{3,}$} [lindex $lines $index+1]]} {
    set end $index
    break
  }
}
set power [join [lrange $lines $start $end-1] \n]
if {![regexp {may drop at most ([0-9.]+)%} $power -> total_limit]} {
  cannot_run "$specification: the section Power gives no total drop"
}
foreach design {due_lane due_top} {
  if {![regexp "\\* - ``$design``\\s+- (\[0-9.\]+)%" $power -> share($design)]} {
    cannot_run "$specification: the section Power gives no share for $design"
  }
}
puts "check: the specification allows $total_limit% per rail, $share(due_lane)% in the lane and $share(due_top)% in the top"

# Find each level's drop on each rail
# A sign-off report of the level comes first, the newest if there are several.
# For the top, the flow's own report on the placed top stands in until then.
# IR_TOP_NAME names the configuration that signs off the top, if not due_top.
proc signoff_drops {design} {
  global rails
  set wanted $design
  if {$design eq "due_top" && [info exists ::env(IR_TOP_NAME)]} {
    set wanted $::env(IR_TOP_NAME)
  }
  set patterns build/signoff/*/report.json
  if {[info exists ::env(IR_REPORTS)]} {
    set patterns $::env(IR_REPORTS)
  }
  set found {}
  foreach file [glob -nocomplain {*}$patterns] {
    set source [open $file]
    set text [read $source]
    close $source
    if {[catch {::json::json2dict $text} report]} {
      cannot_run "$file is no JSON report: $report"
    }
    if {![dict exists $report name] || [dict get $report name] ne $wanted || ![dict exists $report checks ir]} {
      continue
    }
    set drops {}
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(.+)$} [dict get $item name] -> rail] &&
          [regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
        dict set drops $rail $value
      }
    }
    if {[llength [lmap rail $rails {if {![dict exists $drops $rail]} continue; set rail}]] != [llength $rails]} {
      puts "check: $file has no drop for every rail ([dict get $report checks ir status]), so it is passed by"
      continue
    }
    lappend found [list [file mtime $file] $file $drops]
  }
  if {![llength $found]} {
    return {}
  }
  return [lrange [lindex [lsort -integer -decreasing -index 0 $found] 0] 1 2]
}
proc flow_drops {file} {
  global rails
  if {![file exists $file]} {
    return {}
  }
  set drops {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) worst drop [0-9.]+ mV \(([0-9.]+)% of} $line -> rail value]} {
      close $source
      cannot_run "$file: unparsed line '$line'"
    }
    dict set drops $rail $value
  }
  close $source
  foreach rail $rails {
    if {![dict exists $drops $rail]} {
      cannot_run "$file gives no drop for $rail"
    }
  }
  return [list $file $drops]
}
set top_flow_report build/top/reports/ir.rpt
if {[info exists ::env(TOP_IR_REPORT)]} {
  set top_flow_report $::env(TOP_IR_REPORT)
}
foreach design {due_lane due_top} {
  set found($design) [signoff_drops $design]
  if {![llength $found($design)] && $design eq "due_top"} {
    set found($design) [flow_drops $top_flow_report]
    if {[llength $found($design)]} {
      puts "check: due_top has no sign-off drop, so the flow's report on the placed top stands in, as an estimate"
    }
  }
  if {[llength $found($design)]} {
    lassign $found($design) file drops
    puts "check: $design from $file: [join [lmap {rail value} $drops {string cat $rail " " $value %}] {, }]"
  } else {
    puts "check: $design has no drop report"
  }
}

# Judge the level's own share
set own [expr {$level eq "lane" ? "due_lane" : "due_top"}]
if {![llength $found($own)]} {
  cannot_run "no drop report for $own"
}
set figures {}
foreach rail $rails {
  set value [dict get [lindex $found($own) 1] $rail]
  lappend figures "$own $rail $value%"
  judge {$value <= $share($own)} [format "%s %s %.3f%%, share %.1f%%" $own $rail $value $share($own)]
}

# Judge the sum of the levels on each rail
# The worst points of the two levels are added, as if they lay on one path.
if {[llength $found(due_lane)] && [llength $found(due_top)]} {
  foreach rail $rails {
    set lane [dict get [lindex $found(due_lane) 1] $rail]
    set top [dict get [lindex $found(due_top) 1] $rail]
    lappend figures [format "%s sum %.3f%%" $rail [expr {$lane + $top}]]
    judge {$lane + $top <= $total_limit} [format "%s lane %.3f%% + top %.3f%% = %.3f%%, at most %.1f%%" \
      $rail $lane $top [expr {$lane + $top}] $total_limit]
  }
} elseif {$level eq "top"} {
  cannot_run "no drop report for due_lane, so the sum cannot be formed"
} else {
  puts "check: the sum over the levels waits for a drop report of the top"
}
if {$failures} {
  puts "check: FAIL $check ($level): [join $figures {; }]; $failures misses"
  exit 1
}
puts "check: PASS $check ($level): [join $figures {; }], every drop within its share and the total"
