# Top global route

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
file mkdir $results/reports
source [file dirname [info script]]/liberty.tcl
read_db $results/repair.odb
source [file dirname [info script]]/timing.tcl

# Route on M2 to M7 with the reserve that the timing setup keeps
global_route -guide_file $results/route.guide -congestion_report_file $results/reports/congestion.rpt -verbose

# Count the wires across each lane column in the strip and the SRAM row
# Each cut line stands at a lane's centre, and every net whose guide on a
# horizontal layer spans it is counted against that layer's tracks in the band.
set guides [open $results/route.guide]
set spans {}
while {[gets $guides line] >= 0} {
  if {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1 layer
    if {$layer in {M2 M4 M6}} {
      lappend spans [list $net $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  } elseif {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
    set net $line
  }
}
close $guides
set tech [[$block getDataBase] getTech]
set strip_y0 [expr {double([[$lanes(0) getBBox] yMax]) / $dbu}]
set row_y0 [expr {double([[$captures(0) getBBox] yMin]) / $dbu - 2.0}]
set row_y1 [expr {double([[$captures(0) getBBox] yMax]) / $dbu + 2.0}]
set file [open $results/reports/track_budget.rpt w]
puts $file [format "%-6s %-8s %-6s %8s %8s %6s" lane band layer nets tracks use]
foreach index [lsort [array names lanes]] {
  set box [$lanes($index) getBBox]
  set cut [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach {band y0 y1} [list strip $strip_y0 $row_y0 sram $row_y0 $row_y1] {
    foreach layer {M2 M4 M6} {
      set nets {}
      foreach span $spans {
        lassign $span net span_layer x0 sy0 x1 sy1
        if {$span_layer eq $layer && $x0 < $cut && $x1 > $cut && $sy0 < $y1 && $sy1 > $y0} {
          dict set nets $net 1
        }
      }
      set tracks 0
      foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
        if {$y > $y0 * $dbu && $y < $y1 * $dbu} {
          incr tracks
        }
      }
      set count [dict size $nets]
      puts $file [format "%-6s %-8s %-6s %8d %8d %5.0f%%" $index $band $layer $count $tracks [expr {100.0 * $count / $tracks}]]
    }
  }
}
close $file
puts "route: track budget written to $results/reports/track_budget.rpt"

# Time the routed estimate
estimate_parasitics -global_routing
report_budget_paths $results/reports/route
report_wns
report_tns
report_tns > $results/reports/route_summary.rpt
report_wns >> $results/reports/route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/route_summary.rpt
report_failing_paths -format tsv -max_count 200 -file $results/reports/route_failing.tsv
