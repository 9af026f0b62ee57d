# Netlist and parasitics of a level at one corner

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set netlist $folder/$level.v
set spef $folder/${level}_$corner.spef
set tag "$level $corner"

proc fail {message} {
  puts "views: FAIL parasitics $::tag: $message"
  exit 1
}

# Stop at the first file that is not there
set blocks [expr {[info exists ::env(VIEW_BLOCKS)] ? $::env(VIEW_BLOCKS) : {}}]
set block_libs [lmap block $blocks {string cat $block _$corner.lib}]
foreach file [list $netlist $spef {*}$block_libs] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
  puts "views: reading $file ([file size $file] bytes)"
}

# Read the kit's cells at the corner, the SRAMs' typical views and the blocks
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach file $block_libs {
  read_liberty $file
}

# Link the netlist and count its nets
read_verilog $netlist
link_design $level
set nets [get_nets *]
puts "views: netlist $level has [llength [get_cells *]] instances, [llength [get_ports *]] ports and [llength $nets] nets"

# Read the parasitics and catch every net or pin they name that the netlist lacks
# A name that is not found is only a warning, so the warnings are counted from
# the session's log.
set log $::env(VIEW_LOG)
log_begin $log
set status [catch {read_spef $spef} message]
log_end
if {$status} {
  fail "the SPEF was not read: $message"
}
set source [open $log]
set text [read $source]
close $source
set unknown [regexp -all -line {^Warning(?: [0-9]+)?: .*(?:not found|unknown)} $text]
set errors [regexp -all -line {^Error(?: [0-9]+)?:} $text]
set spef_nets [exec grep -c {^\*D_NET} $spef]
puts "views: SPEF holds $spef_nets nets, read with $unknown warnings of names not in the netlist and $errors errors"
if {$unknown || $errors} {
  foreach line [lrange [regexp -all -inline -line {^(?:Warning|Error)(?: [0-9]+)?:.*$} $text] 0 4] {
    puts "views:   $line"
  }
  fail "the SPEF does not match the netlist"
}

# Report the nets without parasitics
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
puts $report
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  fail "the annotation report was not understood"
}
puts "views: $unannotated driven nets without parasitics, $partial with only part of their pins"

# Accept a net without parasitics only where nothing reads it
set loaded {}
foreach line [split $report \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  # A port's net bears the port's name, and an input port that nothing reads
  # may have no net at all, which the extraction then leaves out
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "the annotation report names $name, which is not in the netlist"
  }
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  if {$loads} {
    lappend loaded [get_full_name $net]
  }
}
if {[llength $loaded] || $partial} {
  fail "[llength $loaded] nets with loads have no parasitics ([lrange $loaded 0 4]), $partial partly"
}
puts "views: every net without parasitics has no load"
puts "views: PASS parasitics $tag"
