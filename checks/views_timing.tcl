# Port timing of a level's abstract

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
set platform $::env(PLATFORM_DIR)
set lef $folder/$level.lef
set lib $folder/${level}_$corner.lib
set sdc $folder/$level.func.sdc
set extra_sdc [lmap name [expr {[info exists ::env(VIEW_EXTRA_SDC)] ? $::env(VIEW_EXTRA_SDC) : {}}] {string cat $folder/ $name}]
set tag "$level $corner"

proc fail {message} {
  puts "views: FAIL timing $::tag: $message"
  exit 1
}

# Stop at the first file that is not there
foreach file [list $lef $lib $sdc {*}$extra_sdc] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
  puts "views: reading $file ([file size $file] bytes)"
}
file mkdir $work

# Read the technology, the driving cells and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$lef holds no macro $level"
}

# List the abstract's signal pins, and their buses
set lef_pins {}
set power_pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr power_pins
    continue
  }
  set name [$term getName]
  dict set lef_pins $name [string tolower [$term getIoType]]
}
puts "views: LEF $level has [dict size $lef_pins] signal pins and $power_pins power pins"

# Read the cells' Liberty for the SDC's driving cell, then the view's own
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} {
  fail "$lib holds no cell $level"
}
set lib_pins {}
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus]} {
    lappend lib_pins [get_name $port]
  }
}
puts "views: Liberty [get_full_name $cell] has [llength $lib_pins] pins"

# Compare the pins of both views
set only_lef {}
foreach name [dict keys $lef_pins] {
  if {$name ni $lib_pins} {
    lappend only_lef $name
  }
}
set only_lib {}
foreach name $lib_pins {
  if {![dict exists $lef_pins $name]} {
    lappend only_lib $name
  }
}
if {[llength $only_lef] || [llength $only_lib]} {
  fail "pins differ: [llength $only_lef] in the LEF alone ([lrange $only_lef 0 4]), [llength $only_lib] in the Liberty alone ([lrange $only_lib 0 4])"
}
puts "views: LEF and Liberty name the same [llength $lib_pins] pins"

# Group the pins by bus
set groups {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend groups $base $index
  } else {
    dict set groups $name {}
  }
  dict set directions [lindex [split $name \[] 0] $direction
}

# Write a wrapper that places the view once and gives each pin a port
set wrapper $work/${level}_${corner}_view.v
set out [open $wrapper w]
puts $out "module ${level}_view ("
puts $out "  [join [dict keys $groups] ",\n  "]"
puts $out ");"
dict for {base indices} $groups {
  set direction [dict get $directions $base]
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  } else {
    set range ""
  }
  puts $out "  $direction $range$base;"
}
puts $out "  $level u_view ("
puts $out "    [join [lmap base [dict keys $groups] {string cat ".$base" "($base)"}] ",\n    "]"
puts $out "  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${level}_view
puts "views: linked $level as u_view in a wrapper of [llength [get_ports *]] ports"

# Read the functional constraints
# Names of pins inside the level are mapped to the abstract's pins, since the
# abstract has no inside. Every mapped name must occur in the file.
set source [open $sdc]
set text [read $source]
close $source
if {[info exists ::env(VIEW_PIN_MAP)]} {
  foreach pair $::env(VIEW_PIN_MAP) {
    lassign [split $pair =] inner outer
    if {[string first $inner $text] < 0} {
      fail "the pin map names $inner, which $sdc does not use"
    }
    set text [string map [list $inner u_view/$outer] $text]
    puts "views: SDC pin $inner read as the abstract's pin u_view/$outer"
  }
}
set view_sdc $work/${level}_${corner}.func.sdc
set out [open $view_sdc w]
puts -nonewline $out $text
close $out
read_sdc $view_sdc

# Read the constraints handed off for the abstract, after the block's own
foreach file $extra_sdc {
  read_sdc $file
  puts "views: read $file after the functional SDC"
}
puts "views: SDC gives [llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Report the worst path through each port group, as setup and as hold
# A group with no constrained path is listed as such, and a negative slack
# fails the check, since the view then misses the budget it is handed with.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    fail "slack '$slack' is not a number ($args)"
  }
  return [format %.1f $slack]
}
set negative {}
set constrained 0
dict for {base indices} $groups {
  set direction [dict get $directions $base]
  set ports [get_ports [expr {[llength $indices] ? "$base\[*\]" : $base}]]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [worst $ends $ports -path_delay max]
  set hold [worst $ends $ports -path_delay min]
  puts [format "views: port %-6s %-22s %4d bits  setup %9s  hold %9s" $direction $base [llength $ports] $setup $hold]
  foreach slack [list $setup $hold] {
    if {$slack ne "-"} {
      incr constrained
      if {$slack < 0} {
        lappend negative $base
      }
    }
  }
}
if {!$constrained} {
  fail "no port of $level has a constrained path"
}

# Report the worst input and output paths in full
report_checks -from [all_inputs] -path_delay min_max -fields {slew cap} -digits 1
report_checks -to [all_outputs] -path_delay min_max -fields {slew cap} -digits 1

set negative [lsort -unique $negative]
foreach base $negative {
  puts "views: MISS $base has negative slack"
}
if {[llength $negative]} {
  fail "[llength $negative] port groups have negative slack"
}
puts "views: PASS timing $tag, $constrained port checks read, none negative"
