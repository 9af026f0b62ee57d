# Hold slack of every end of a routed top, as the flow's timer reads it
#
# Reads a routed top database, the parasitics named by CMP_SPEF at both
# corners (the flow's own extraction, or sign-off's), the top's constraints in
# both modes as the final stage reads them, and writes the worst hold slack of
# every end in each scene to CMP_OUT/ends.tsv (scene, end, start, slack in
# ps). The paths to the pins named in CMP_PINS are written in full, with the
# clock paths expanded, to CMP_OUT/paths_SCENE.rpt.
#
#   THREADS=2 [CMP_CORNERS=FF] CMP_DB=... CMP_SPEF=... CMP_OUT=... CMP_PINS="..." \
#     $PNR runs/scripts/flow_signoff_hold.tcl
#
# with PLATFORM_DIR, TOP_SDC, LANE_LIB and LANE_LEF set as flow/top/top.mk
# sets them. The figures are compared with sign-off's by
# runs/scripts/flow_signoff_hold.py.

set_thread_count $::env(THREADS)
# The corners loaded in one session: both, as the flow's stages load them, or
# one alone (CMP_CORNERS=FF), as sign-off loads them
set corners [expr {[info exists ::env(CMP_CORNERS)] ? $::env(CMP_CORNERS) : {SS FF}}]
if {[llength $corners] == 1} {
  define_corners {*}$corners
}
source flow/top/liberty.tcl
read_db $::env(CMP_DB)
set out $::env(CMP_OUT)
file mkdir $out
foreach corner $corners {
  read_spef -corner $corner $::env(CMP_SPEF)
}
set ::clock_tree_built 1
set ::routed_spef $::env(CMP_SPEF)
source flow/top/timing.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(CMP_SPEF)
  read_spef -corner shift_$corner $::env(CMP_SPEF)
}

set file [open $out/ends.tsv w]
set total 0
foreach scene [concat $corners [lmap corner $corners {string cat shift_ $corner}]] {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $file "$scene\t$end\t$start\t[format %.2f [get_property $path slack]]"
    incr total
  }
}
close $file
puts "compare: $total ends written to $out/ends.tsv"
if {$total == 0} {
  error "compare: no hold end found"
}

foreach scene [expr {"FF" in $corners ? {FF shift_FF} : {}}] {
  set report $out/paths_$scene.rpt
  close [open $report w]
  foreach pin [split $::env(CMP_PINS)] {
    if {$pin eq ""} continue
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -to [get_pins $pin] \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 2]
    set handle [open $report a]
    puts $handle $text
    close $handle
  }
}
puts "compare: done"
