# Hold slack of every end of a routed lane, as the flow's timer reads it
#
# Reads the routed lane database, its final SPEF and the lane's constraints in
# both modes as the final stage reads them, with the corners named by
# PROBE_CORNERS loaded in one session ("SS FF", as the flow's stages load
# them, or "FF" alone, as sign-off does), and writes the worst hold slack of
# every end in the FF scenes to PROBE_OUT (scene, end, start, slack in ps), in
# the form that runs/scripts/flow_signoff_hold.py compares with sign-off.
# Run it from a folder whose flow/ and constraints/ are the project's and
# whose build/ holds the routed lane:
#
#   LEVEL=lane PROBE_CORNERS="SS FF" PROBE_OUT=... $PNR .../runs/scripts/lane_flow_hold.tcl

set corners $::env(PROBE_CORNERS)
# With one corner the views load without a corner name, so name it here
if {[llength $corners] == 1} {
  define_corners {*}$corners
}
source flow/setup.tcl
set_thread_count $::env(THREADS)
read_db $build/final/$design.odb
set spef $build/final/${design}_FF.spef
foreach each $corners {
  read_spef -corner $each $spef
}
set ::clock_tree_built 1
set ::routed_spef $spef
read_modes
foreach each $corners {
  read_spef -corner $each $spef
}

set file [open $::env(PROBE_OUT) w]
set total 0
foreach scene {FF shift_FF} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $file "$scene\t$end\t$start\t[format %.2f [get_property $path slack]]"
    incr total
  }
}
close $file
puts "probe: $total ends written to $::env(PROBE_OUT)"
if {$total == 0} {
  error "probe: no hold end found"
}
