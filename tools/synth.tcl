# Synthesis of one level

# Read the level and the folders from the command line
lassign $argv top out
if {$top eq "" || $out eq ""} {
  error "usage: gatesyn tools/synth.tcl TOP OUT_DIR, with RTL_FILES, SDC_FILE and PLATFORM_DIR set"
}
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC_FILE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
set parameters [expr {[info exists ::env(PARAMETERS)] ? $::env(PARAMETERS) : ""}]
file mkdir $out
puts "synthesis: $top into $out"

set_thread_count 8

# Read the slow corner in three thresholds, macros last
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
if {$top eq "due_top"} {
  lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
}
lappend libs {*}$block_libs
read_liberty {*}$libs

# Bar cells without a scan twin, the kit's smallest cells and scan cells
# Every flop must swap to an SDFH or SDFL cell after the floorplan, so the
# flops with a true output, the set-reset flop and latches stay out.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Gate registers that hold their value, at both levels
# The lane sits behind its regional gate as well; local gates there take the
# hold multiplexers out of the match table and the FIFOs (35,410 cells
# without them, 26,143 with them at 16 match entries).
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4

# Read the RTL and the functional constraints
set read_args [list -top $top -ignore_assertions]
foreach module $blackboxes { lappend read_args -blackbox $module }
foreach parameter $parameters { lappend read_args -parameter $parameter }
read_rtl {*}$read_args {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build, keeping the stages for the equivalence check
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
