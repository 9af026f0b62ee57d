# Stage setup

# Name the level, its build folder and the corner
set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform $::env(PLATFORM_DIR)
set build build/$level
file mkdir $build/reports
source flow/$level/settings.tcl
set_thread_count 8

# Read the technology, the cells in three thresholds and the level's macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
  read_lef [lindex $block 1]
}

# Read the Liberty of each corner
# A stage that sets corners before it sources this file times them together.
if {![info exists corners]} {
  set corners [list $corner]
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach each $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $each]
  }
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${each}_nldm_$release
    }
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  foreach block $blocks {
    read_liberty {*}$corner_option [lindex $block 2]_$each.lib
  }
}

# Bar the kit's smallest cells and the flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Save a stage as a database, a DEF and a netlist
proc save_stage {name} {
  global build design
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
  puts "stage: $design saved as $build/$name"
}

# Stop on a check that found something
proc fail_if {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: FAIL $message"
    exit 1
  }
}

# Read constraints, failing on any name that matches nothing
proc read_constraints {file {mode {}}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::constraint_misses {}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::checked_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::constraint_misses "QUERY $args"
      }
      return $found
    }]
  }
  set mode_option [expr {$mode eq {} ? {} : [list -mode $mode]}]
  set failed [catch {read_sdc {*}$mode_option $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  fail_if $failed "$file: $message"
  foreach miss $::constraint_misses {
    puts "check: $file names nothing with: $miss"
  }
  fail_if {[llength $::constraint_misses]} "$file has [llength $::constraint_misses] names that match nothing"
}

# Read the functional and shift constraints as two modes
# The shift mode gets a scene at each corner before its file is read, so that
# its port budgets find the tree's arrivals there.
proc read_modes {} {
  global design corners
  read_constraints constraints/$design.func.sdc func
  set_mode shift
  foreach each $corners {
    define_scene shift_$each -mode shift -liberty [lmap library [get_libs *_${each}_*] {get_name $library}]
  }

  # Give the shift scenes the routed wires before their constraints
  # The port budgets count from the tree's mean arrival, which must be read on
  # the wires that sign-off reads.
  if {[info exists ::routed_spef]} {
    foreach each $corners {
      read_spef -corner shift_$each $::routed_spef
    }
  }
  read_constraints constraints/$design.shift.sdc shift
  set_mode func
}
