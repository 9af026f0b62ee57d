# Receive clock tree probe of the lane

# Read a stage of the lane at SS and FF in both modes
# PROBE_STAGE is cts (the tree stage, wires estimated from placement) or final
# (the routed lane with its extracted wires). PROBE_BUILD names another copy
# of the lane's build folder.
set corners {SS FF}
source flow/setup.tcl
if {[info exists ::env(PROBE_BUILD)]} {
  set build $::env(PROBE_BUILD)
}
set stage $::env(PROBE_STAGE)
source $platform/setRC.tcl
set ::clock_tree_built 1
if {$stage eq "cts"} {
  read_db $build/5_cts.odb
  set_wire_rc -clock -layer $clock_wire_layer
  read_modes
  estimate_parasitics -placement
} else {
  read_db $build/final/$design.odb
  foreach each $corners {
    read_spef -corner $each $build/final/${design}_$each.spef
  }
  read_modes
  foreach each $corners {
    read_spef -corner shift_$each $build/final/${design}_$each.spef
  }
}
puts "probe: $build at the $stage stage"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the registers that capture the receive inputs
set rx_inputs [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tvalid rx_axis_tlast rx_axis_tuser}]
set data_inputs [get_ports {rx_axis_tdata[*]}]
set capture {}
foreach pin [get_fanout -from $rx_inputs -endpoints_only] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    dict set capture [get_full_name $cell] 1
  }
}
set data_capture {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set data_capture [get_full_name [get_cells -of_objects $pin]] 1
}
puts "probe: [dict size $capture] registers capture rx_axis_*, [dict size $data_capture] of them rx_axis_tdata"

# Report where the capture registers sit against the receive pins
set xs {}
set ys {}
foreach name [dict keys $capture] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "probe: capture registers x %.1f to %.1f um, y %.1f to %.1f um, mean y %.1f um" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $mean_y]
set pin_ys {}
foreach port [concat [lmap input $rx_inputs {get_full_name $input}] rx_clk] {
  set bterm [$block findBTerm $port]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
puts [format "probe: receive pins and rx_clk at y %.1f to %.1f um" [tcl::mathfunc::min {*}$pin_ys] [tcl::mathfunc::max {*}$pin_ys]]
set die [$block getDieArea]
puts [format "probe: lane outline %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Report rx_clk arrival at the capture registers and at every rx_clk register
# The latency is midway between early and late, as the stage reports take it.
proc arrivals {pins scene} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
    if {[regexp {\(rx_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  return $times
}
set capture_pins {}
set data_pins {}
foreach pin [all_registers -rise_clock rx_clk -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $capture $name]} {
    lappend capture_pins $pin
  }
  if {[dict exists $data_capture $name]} {
    lappend data_pins $pin
  }
}
set all_pins [all_registers -rise_clock rx_clk -edge_triggered -clock_pins]
foreach scene $corners {
  foreach {label pins} [list "all rx_clk registers" $all_pins "rx_axis_* capture" $capture_pins "rx_axis_tdata capture" $data_pins] {
    set times [arrivals $pins $scene]
    if {![llength $times]} {
      puts "probe: FAIL no rx_clk arrival read for $label at $scene"
      exit 1
    }
    puts [format "probe: %-2s %-22s %5d pins, rx_clk insertion %.1f / %.1f / %.1f ps (min / mean / max)" \
      $scene $label [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
}

# Report the tree above the capture registers
set levels {}
foreach pin $data_pins {
  set depth 0
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    incr depth
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects [lindex $input 0]]
  }
  dict incr levels $depth
}
puts "probe: tree cells above each rx_axis_tdata capture register (cells: registers) $levels"
set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match *rx_clk* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    dict incr clock_cells [[$inst getMaster] getName]
  }
}
puts "probe: rx_clk tree cells $clock_cells"

# Report the worst hold and setup slack from the receive inputs
foreach scene $corners {
  foreach {check kind} {min hold max setup} {
    set paths [find_timing_paths -from $rx_inputs -path_delay $check -scenes $scene -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      puts "probe: FAIL no $kind path from the receive inputs at $scene"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "probe: %-2s worst %-5s slack from rx_axis_* %.1f ps at %s" $scene $kind \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -from $data_inputs -path_delay min -scenes FF -format full_clock_expanded -fields {cap slew fanout} -digits 1

# Count the ends that the FIFO's storage registers reach with little hold
# In shift mode scan_clk takes both the rx_clk and the core_clk trees, so the
# read paths into the parser are timed between the two trees.
set storage_clocks [get_pins -of_objects [get_cells u_receive.u_fifo.memory*] -filter "is_register_clock"]
foreach scene [list {*}$corners {*}[lmap each $corners {string cat shift_ $each}]] {
  set counts {0 0 0}
  foreach path [find_timing_paths -from $storage_clocks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
    set slack [get_property $path slack]
    set counts [list [expr {[lindex $counts 0] + ($slack < 0)}] [expr {[lindex $counts 1] + ($slack < 10)}] [expr {[lindex $counts 2] + 1}]]
  }
  puts [format "probe: %-8s ends from the FIFO storage below 0 / 10 / 20 ps of hold: %d / %d / %d" $scene {*}$counts]
}

# Count the hold cells on the receive paths and in the lane
set rx_hold 0
foreach cell [get_fanout -from $rx_inputs -only_cells] {
  if {[string match hold* [get_full_name $cell]]} {
    incr rx_hold
  }
}
set lane_hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr lane_hold
  }
}
puts "probe: hold cells on rx_axis_* paths $rx_hold, in the lane $lane_hold"
puts "probe: done at the $stage stage"
