# One hold path of a routed top, with one corner loaded or with two
#
# Reads a routed top database with the corners named by PROBE_CORNERS (for
# example "FF" or "SS FF"), the SPEF named by PROBE_SPEF at each, and the
# top's constraints in both modes as the final stage reads them, and reports
# the four worst hold paths at FF to each pin named by PROBE_PINS, with the clock
# paths expanded, into PROBE_OUT.
#
#   THREADS=2 PROBE_CORNERS="SS FF" PROBE_DB=... PROBE_SPEF=... PROBE_PINS="..." \
#     PROBE_OUT=... $PNR runs/scripts/corner_mix_probe.tcl
#
# with PLATFORM_DIR, TOP_SDC, LANE_LIB and LANE_LEF set as flow/top/top.mk
# sets them.

set_thread_count $::env(THREADS)
set corners $::env(PROBE_CORNERS)
# With one corner the views load without a corner name, so name it here
if {[llength $corners] == 1} {
  define_corners {*}$corners
}
source flow/top/liberty.tcl
read_db $::env(PROBE_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
set ::clock_tree_built 1
set ::routed_spef $::env(PROBE_SPEF)
source flow/top/timing.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(PROBE_SPEF)
  read_spef -corner shift_$corner $::env(PROBE_SPEF)
}
set scene FF
set handle [open $::env(PROBE_OUT) w]
foreach pin $::env(PROBE_PINS) {
  with_output_to_variable text [list report_checks -path_delay min -scenes $scene -to [get_pins $pin] \
    -endpoint_path_count 4 -group_path_count 4 \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 2]
  puts $handle $text
}
close $handle
puts "probe: wrote $::env(PROBE_OUT)"
