# One corner's views of the ECO's top

# The ECO times each corner in a session of its own
# With two corners loaded, seven of the kit's RVT cells take their fast
# corner's arcs from the slow corner's tables, which moved hold at the top's
# registers by up to 3.5 ps against sign-off.
set corner $::env(CORNER)
set corners [list $corner]
define_corners $corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set liberty_files($corner) {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend liberty_files($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
lappend liberty_files($corner) $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
lappend liberty_files($corner) [regsub {_SS\.lib$} $::env(LANE_LIB) _$corner.lib]
foreach file $liberty_files($corner) {
  read_liberty -corner $corner $file
}

# Time both modes on the extracted wires
# The wires are read ahead of the constraints, as sign-off reads them, so
# that the port budgets start from the routed trees, and once more for the
# shift scene that the constraints make.
proc read_corner_timing {spef} {
  global corner
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  set ::routed_spef $spef
  uplevel #0 source flow/top/timing.tcl
  read_spef -corner $corner $spef
  read_spef -corner shift_$corner $spef
}

# Report the worst setup and hold of both modes
proc report_corner {stage} {
  global corner
  foreach scene [list $corner shift_$corner] {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "$stage: no $kind path at $scene"
      }
      set path [lindex $paths 0]
      puts [format "%s: %-9s %-5s worst %7.1f ps at %s" $stage $scene $kind [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
