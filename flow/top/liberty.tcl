# Corner views of the top

# Read the cells, the SRAMs and the lane at each corner
# A stage that sets corners before it sources this file times them together.
# The fakeram views are typical only, so every corner reads the same file.
if {![info exists corners]} {
  set corners {SS}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner $corners {
  set liberty_files($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend liberty_files($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  lappend liberty_files($corner) $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
  lappend liberty_files($corner) [regsub {_SS\.lib$} $::env(LANE_LIB) _$corner.lib]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach file $liberty_files($corner) {
    read_liberty {*}$corner_option $file
  }
}
