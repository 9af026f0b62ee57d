# Layout check setup

# Name the check, the level and its files
set check $::env(CHECK)
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(CHECK_THREADS)
set results build/checks/$level
if {[info exists ::env(CHECK_RESULTS)]} {
  set results $::env(CHECK_RESULTS)
}
file mkdir $results

# Stop a check that cannot run
proc cannot_run {message} {
  global check level
  puts "check: FAIL $check ($level): cannot run: $message"
  exit 1
}

# Print the verdict and end the session
proc verdict {failures summary} {
  global check level
  if {$failures} {
    puts "check: FAIL $check ($level): $summary"
    exit 1
  }
  puts "check: PASS $check ($level): $summary"
  exit 0
}

# Report one item of a check and count a miss
proc judge {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check:   ok    $message"
    return 1
  }
  puts "check:   MISS  $message"
  incr failures
  return 0
}

# Name the level's design, SRAMs and partitions, and its database
switch -- $level {
  lane {
    set design due_lane
    set macros {}
    set blocks {}
  }
  top {
    set design due_top
    set macros {fakeram_256x64 fakeram7_128x64}
    set blocks {due_lane}
  }
  default {
    cannot_run "no level named $level (lane or top)"
  }
}
set database build/$level/final/$design.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set partition_views build/lane/abstract
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}

# Write and read the figures that another level's check uses
proc write_figures {name figures} {
  global results
  set file [open $results/$name.figures w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
  puts "check: figures written to $results/$name.figures"
}
proc read_figures {file} {
  if {![file exists $file]} {
    cannot_run "$file is missing; run the check at the lane first"
  }
  set figures {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {![regexp {^(\S+) (.+)$} $line -> key value]} {
      close $source
      cannot_run "$file: unparsed line '$line'"
    }
    dict set figures $key $value
  }
  close $source
  return $figures
}

# Read the layout alone
proc read_layout {} {
  global database
  if {![file exists $database]} {
    cannot_run "$database is missing"
  }
  read_db $database
  puts "check: read $database"
}

# Read the layout with the Liberty of each corner
# Each threshold's cells come from the kit's releases that the flow uses; the
# SRAMs have one typical view, which every corner takes.
proc read_timing_views {corners} {
  global platform macros blocks partition_views corner_libraries
  define_corners {*}$corners
  set lib_dir $platform/lib/NLDM
  foreach corner $corners {
    set files {}
    foreach vt {RVT LVT SLVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
      }
    }
    foreach macro $macros {
      lappend files $lib_dir/$macro.lib
    }
    foreach block $blocks {
      lappend files $partition_views/${block}_$corner.lib
    }
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    foreach file $files {
      if {![file exists $file]} {
        cannot_run "$file is missing"
      }
      read_liberty -corner $corner $file
    }
    set corner_libraries($corner) [lmap library [get_libs *] {
      set name [get_name $library]
      if {$name in $before} continue
      set name
    }]

    # Give the SRAMs' one view to every corner
    foreach macro $macros {
      if {![llength [get_libs -quiet $macro]]} {
        cannot_run "no library named $macro was read"
      }
      if {$macro ni $corner_libraries($corner)} {
        lappend corner_libraries($corner) $macro
      }
    }
  }
  read_layout
}

# Read each corner's extracted wires into the scenes that have none yet
# An estimate from placement is only for a trial on a layout that has not
# been routed; it is made once every scene exists.
proc read_wires {corners last} {
  global level design platform wired
  set parasitics build/$level/final/${design}_CORNER.spef
  if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
  }
  if {$parasitics eq "placement"} {
    if {$last} {
      source $platform/setRC.tcl
      estimate_parasitics -placement
      puts "check: wires estimated from placement, so every figure below is an estimate"
    }
    return
  }
  foreach corner $corners {
    set file [string map [list CORNER $corner] $parasitics]
    if {![file exists $file]} {
      cannot_run "$file is missing"
    }
    foreach scene [list $corner shift_$corner] {
      if {$scene in [lmap each [sta::scenes] {$each name}] && ![info exists wired($scene)]} {
        read_spef -corner $scene $file
        set wired($scene) $file
        puts "check: read $file for the scene $scene"
      }
    }
  }
}

# Read the functional and shift constraints, each mode at every corner
# The wires are read ahead of the constraints, so that the port budgets start
# from the routed trees, and once more for the shift scenes.
proc read_modes {corners} {
  global design corner_libraries
  foreach mode {func shift} {
    if {![file exists constraints/$design.$mode.sdc]} {
      cannot_run "constraints/$design.$mode.sdc is missing"
    }
  }
  read_wires $corners 0
  set ::clock_tree_built 1
  read_sdc -mode func constraints/$design.func.sdc
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
  }
  read_sdc -mode shift constraints/$design.shift.sdc
  read_wires $corners 1
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Give the scenes of a mode at each corner
proc mode_scenes {mode corners} {
  if {$mode eq "func"} {
    return $corners
  }
  return [lmap corner $corners {string cat $mode _ $corner}]
}

# List the cells above a clock pin, nearest first, up to the clock port
# Each cell is left by the one input that carries a clock, and its library
# cell is kept in master_of.
proc cells_above {pin} {
  global cells_above_net master_of
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists cells_above_net($name)]} {
    return $cells_above_net($name)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    set cells_above_net($name) {}
    return {}
  }
  set cell [get_cells -of_objects $driver]
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $input clocks]]} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] != 1} {
    cannot_run "[get_full_name $cell] has [llength $inputs] clock inputs on the way to the clock port"
  }
  set master_of([get_full_name $cell]) [get_property [get_lib_cells -of_objects $cell] name]
  set cells [concat [list [get_full_name $cell]] [cells_above [lindex $inputs 0]]]
  set cells_above_net($name) $cells
  return $cells
}
