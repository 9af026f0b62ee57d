# Routed wire extraction

# Read the routed layout from its DEF
# The layout tool's database does not open here, so the routed DEF, written
# before any extraction, carries the wires with the router's patches.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the kit's via resistance
# The technology LEF gives its cuts none, and this extractor reads a via's
# resistance from the cut layer alone. The values are the platform's RC file's
# set_layer_rc -via lines, in kilo-ohms per cut.
set tech [ord::get_db_tech]
set text [read [open $::env(PLATFORM_DIR)/setRC.tcl]]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text]
if {![llength $vias]} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line via kohm} $vias {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "extract: $via is no cut layer of the technology"
  }
  $layer setResistance [expr {$kohm * 1000.0}]
  puts "extract: $via [format %.1f [expr {$kohm * 1000.0}]] ohm a cut"
}

# Extract the wires and write them for each corner
# The kit's rules hold one process corner, so every corner's file carries the
# same parasitics under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach spef $::env(EXTRACT_SPEF) {
  write_spef $spef
  puts "extract: wrote $spef"
}
