# Hold cells of a top database and the hold ends they serve

set_thread_count $::env(THREADS)
set corners {SS FF}
source flow/top/liberty.tcl
read_db $::env(CENSUS_DB)
set out $::env(CENSUS_OUT)
file mkdir $out
set ::clock_tree_built 1
source flow/top/timing.tcl
source flow/top/clocks.tcl
set scenes {FF SS shift_FF shift_SS}

# Write the clock region of every clocked instance
set file [open $out/regions.tsv w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "due_lane"} {
    puts $file "[$inst getName]\t[string range [$inst getName] 2 end]\t$master"
    continue
  }
  if {[string match ICG* $master]} continue
  foreach term {CLK clk} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} { puts $file "[$inst getName]\t[clock_region $iterm]\t$master" }
  }
}
close $file

# Walk each tree of hold cells from the net that feeds it
# Every hold cell is written with the number of pins it leads to, and every
# pin that a tree ends on with the hold cells on its way.
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend holds $inst }
}
set roots {}
foreach inst $holds {
  set top $inst
  while {1} {
    set driver NULL
    foreach iterm [[[$top findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match hold* [$driver getName]]} break
    set top $driver
  }
  dict set roots [[[$top findITerm A] getNet] getName] 1
}
proc walk {net depth chain} {
  global cells_file ends_file root
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      set reached [walk [[$inst findITerm Y] getNet] [expr {$depth + 1}] [concat $chain [list [$inst getName]]]]
      puts $cells_file "[$inst getName]\t[[$inst getMaster] getName]\t$reached\t$root"
      incr count $reached
    } else {
      puts $ends_file "$root\t[$inst getName]/[[$iterm getMTerm] getName]\t[[$inst getMaster] getName]\t$depth\t[join $chain ,]"
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      puts $ends_file "$root\tPORT/[$bterm getName]\tPORT\t$depth\t[join $chain ,]"
      incr count
    }
  }
  return $count
}
set cells_file [open $out/hold_cells.tsv w]
set ends_file [open $out/hold_ends.tsv w]
dict for {name _} $roots {
  set net [$block findNet $name]
  set root NONE
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set root [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  walk $net 0 {}
}
close $cells_file
close $ends_file
puts "census: [llength $holds] hold cells in [dict size $roots] trees"

# Take the hold cells out, each net joined again to the one that fed it
foreach inst $holds {
  set input [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
global_route
estimate_parasitics -global_routing
if {[info exists ::env(CENSUS_WRITE)]} {
  write_db $::env(CENSUS_WRITE)
}

# Write every end under 25 ps of hold slack in each scene
proc arrival_at {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [format %.1f [expr {($early + $late) / 2}]]
  }
  return NA
}
foreach scene $scenes {
  set file [open $out/ends_$scene.tsv w]
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 200000 -endpoint_path_count 1 -slack_max 25]
  foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_clock NA
    foreach cell [get_cells -quiet -of_objects $end] {
      foreach term {CLK clk} {
        set pin [get_pins -quiet [get_full_name $cell]/$term]
        if {[llength $pin]} { set end_clock [arrival_at $pin $scene] }
      }
    }
    puts $file "[get_full_name $start]\t[get_full_name $end]\t[format %.1f [get_property $path slack]]\t[arrival_at $start $scene]\t$end_clock"
  }
  close $file
  puts "census: $scene [llength $paths] ends under 25 ps"
}

# Write the worst hold path through each pin that a tree ended on
set ends {}
set file [open $out/hold_ends.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] root end master depth chain
  if {$depth > 0 && ![string match PORT/* $end]} { dict set ends $end 1 }
}
close $file
set file [open $out/through.tsv w]
foreach end [dict keys $ends] {
  set pin [get_pins -quiet $end]
  set row [list $end]
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq {}} {
      lappend row NA NA NA
      continue
    }
    lappend row [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]
  }
  puts $file [join $row \t]
}
close $file
puts "census: worst paths through [dict size $ends] pins"
