# Clocks of the top's host ports in its routed netlist

set folder $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set netlist $folder/due_top/due_top.v
set spef $folder/due_top/due_top_$corner.spef
set sdc $folder/due_top/due_top.func.sdc
set lane_lib $folder/due_lane/due_lane_$corner.lib
set host_clock cfg_clk
set tag "due_top $corner"

proc fail {message} {
  puts "views: FAIL host $::tag: $message"
  exit 1
}

# Stop at the first file that is not there
foreach file [list $netlist $spef $sdc $lane_lib] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
  puts "views: reading $file ([file size $file] bytes)"
}

# Read the kit's cells at the corner, the SRAMs' typical views and the lane's view
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $lane_lib

# Link the routed netlist and read its wires
read_verilog $netlist
link_design due_top
read_spef $spef
puts "views: linked due_top with [llength [get_cells *]] instances and read its wires"

# Read the block's own constraints with the trees built, as sign-off does
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet $host_clock]]} {
  fail "$sdc defines no clock $host_clock"
}
set other_clocks {}
foreach clock [all_clocks] {
  if {[get_name $clock] ne $host_clock} {
    lappend other_clocks $clock
  }
}
puts "views: $host_clock and [llength $other_clocks] other clocks: [lsort [lmap clock $other_clocks {get_name $clock}]]"

# Group the host ports by bus
set groups {}
foreach port [get_ports s_axil_*] {
  set name [get_full_name $port]
  dict lappend groups [regsub {\[[0-9]+\]$} $name ""] $port
}
if {![dict size $groups]} {
  fail "the netlist has no s_axil_* port"
}

# Find paths and keep their ends, clocks and slack
# The timer frees the paths of one search at the next, so each is read at once.
proc paths {args} {
  set found {}
  foreach path [find_timing_paths {*}$args] {
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "no clock" : [get_name $clock]}]
    }
    lappend found [list [get_full_name [get_property $path startpoint]] [lindex $clocks 0] \
      [get_full_name [get_property $path endpoint]] [lindex $clocks 1] [get_property $path slack]]
  }
  return $found
}

proc describe {path} {
  lassign $path start launch end capture
  return "$start ($launch) to $end ($capture)"
}

# Worst slack of some paths, or - where there are none
proc worst {paths} {
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths {lindex $path 4}]]
}

# Follow every timed path from each host input and to each host output
# Paths from another clock are looked for across each whole group, and paths
# on cfg_clk bit by bit, so that every bit is seen to be timed. A path to an
# output that starts at an input port is launched by that port's input delay
# and not by a register, and is listed apart.
set misses {}
set untimed {}
set port_paths 0
set timed_groups 0
dict for {base ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  if {$direction eq "input"} {
    set foreign [paths -from $other_clocks -through $ports -path_delay min_max]
    lappend foreign {*}[paths -from $ports -to $other_clocks -path_delay min_max]
  } else {
    set foreign [paths -through $ports -to $other_clocks -path_delay min_max]
    set limit 1000
    set launched [paths -from $other_clocks -to $ports -path_delay min_max \
      -group_path_count $limit -endpoint_path_count $limit]
    if {[llength $launched] >= $limit} {
      fail "$base: $limit or more paths from other clocks, too many to list"
    }
    foreach path $launched {
      if {[llength [get_ports -quiet [lindex $path 0]]]} {
        puts "views:   $base: port path [describe $path], slack [format %.1f [lindex $path 4]]"
        incr port_paths
      } else {
        lappend foreign $path
      }
    }
  }
  foreach path $foreign {
    puts "views: MISS $base: [describe $path]"
    lappend misses $base
  }

  # Time each bit on cfg_clk
  set timed 0
  set setup {}
  set hold {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set ends [list -from $port -to [get_clocks $host_clock]]
    } else {
      set ends [list -from [get_clocks $host_clock] -to $port]
    }
    set max [paths {*}$ends -path_delay max]
    set min [paths {*}$ends -path_delay min]
    if {![llength $max] && ![llength $min]} {
      if {[llength [paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -unconstrained]]} {
        puts "views: MISS $name: has paths, none of them timed on $host_clock"
        lappend misses $base
      } else {
        lappend untimed $name
      }
      continue
    }
    foreach path [concat $max $min] {
      foreach clock [list [lindex $path 1] [lindex $path 3]] {
        if {$clock ne $host_clock} {
          puts "views: MISS $name: [describe $path]"
          lappend misses $base
        }
      }
    }
    incr timed
    lappend setup {*}$max
    lappend hold {*}$min
  }
  puts [format "views: host %-6s %-16s %2d bits, %2d timed on %s only, worst setup %7s hold %7s" \
    $direction $base [llength $ports] $timed $host_clock [worst $setup] [worst $hold]]
  if {$timed} {
    incr timed_groups
  }
}

if {[llength $untimed]} {
  puts "views: [llength $untimed] host ports reach no endpoint: [join $untimed {, }]"
}
puts "views: $port_paths paths to host outputs start at input ports"
set misses [lsort -unique $misses]
if {[llength $misses]} {
  fail "[llength $misses] host port groups have paths on a clock other than $host_clock: [join $misses {, }]"
}
if {!$timed_groups} {
  fail "no host port has a timed path"
}
puts "views: PASS host $tag, every timed path from and to the $timed_groups timed host port groups launches and captures on $host_clock"
