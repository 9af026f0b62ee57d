# Slew on the clock trees

source checks/layout.tcl
set corners {SS FF}
set failures 0

# Find the slew limits
# The constraints may limit clock paths with set_max_transition -clock_path.
# Sign-off holds the registers' clock pins to its clock_slew_ps, 60 ps on
# ASAP7 unless the level's limits tighten it, and this check holds them to it
# at every corner. Every pin also keeps its Liberty and constraint limit.
set register_limit 60.0
set limits_file signoff/$design.limits.toml
if {![file exists $limits_file]} {
  cannot_run "$limits_file is missing"
}
set source [open $limits_file]
set text [read $source]
close $source
if {[regexp -line {^\s*clock_slew_ps\s*=\s*([0-9.]+)} $text -> tighter]} {
  set register_limit [expr {min($register_limit, $tighter)}]
}
puts "check: registers' clock pins at most $register_limit ps, from the sign-off limits"
foreach mode {func shift} {
  set path_limit($mode) {}
  set file constraints/$design.$mode.sdc
  if {![file exists $file]} {
    cannot_run "$file is missing"
  }
  set source [open $file]
  set text [regsub -all {\\\n} [read $source] { }]
  close $source
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]} {
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        cannot_run "$file: unparsed line '$line'"
      }
      set path_limit($mode) [expr {$path_limit($mode) eq "" ? $value : min($path_limit($mode), $value)}]
    }
  }
  if {$path_limit($mode) eq ""} {
    puts "check: $file sets no clock-path slew limit"
  } else {
    puts "check: $file limits clock paths to $path_limit($mode) ps, which holds every tree pin"
  }
}

# Read the level with its wires in both modes
read_timing_views $corners
read_modes $corners

# Read the slew at every pin of every clock tree
# A pin is on a tree when a clock reaches it as a clock: ports, buffers,
# inverters, gates, multiplexers and the registers' and macros' clock pins.
set worst_overall 0.0
set worst_registers 0.0
foreach mode {func shift} {
  set_mode $mode
  set pins {}
  foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    if {[llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    cannot_run "no clock tree pin found in $mode"
  }
  foreach scene [mode_scenes $mode $corners] {

    # Find the pins over the Liberty's or the constraints' own limits
    with_output_to_variable text [list report_check_types -max_slew -violators -scenes $scene -digits 1]
    set over_library {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit]} {
        dict set over_library $name $limit
      }
    }

    set worst_register {0.0 none}
    set worst_tree {0.0 none}
    set over {}
    foreach pin $pins {
      set name [get_full_name $pin]
      with_output_to_variable text [list report_slews -scenes $scene -digits 2 $pin]
      if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        cannot_run "unparsed slew of $name in $scene: $text"
      }
      set slew [expr {max($rise, $fall)}]
      set register [expr {![get_property $pin is_port] && [get_property $pin is_register_clock]}]
      set limit $path_limit($mode)
      if {$register} {
        set limit [expr {$limit eq "" ? $register_limit : min($limit, $register_limit)}]
        if {$slew > [lindex $worst_register 0]} {
          set worst_register [list $slew $name]
        }
      } elseif {$slew > [lindex $worst_tree 0]} {
        set worst_tree [list $slew $name]
      }
      if {$limit ne "" && $slew > $limit} {
        lappend over [list $slew $name "$limit ps"]
      } elseif {[dict exists $over_library $name]} {
        lappend over [list $slew $name "[dict get $over_library $name] ps by Liberty or the constraints"]
      }
    }
    set worst_overall [expr {max($worst_overall, [lindex $worst_register 0], [lindex $worst_tree 0])}]
    set worst_registers [expr {max($worst_registers, [lindex $worst_register 0])}]
    foreach miss [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
      lassign $miss slew name limit
      puts [format "check:   over  %6.1f ps at %s, limit %s" $slew $name $limit]
    }
    judge {![llength $over]} [format "%-8s %5d tree pins, %d over; worst register clock pin %.1f ps (%s), worst other %.1f ps (%s)" \
      $scene [llength $pins] [llength $over] {*}$worst_register {*}$worst_tree]
  }
}
set_mode func
verdict $failures [format "registers' clock pins at most %.1f ps (limit %.0f ps), every tree pin at most %.1f ps; %d scenes with a pin over its limit" \
  $worst_registers $register_limit $worst_overall $failures]
