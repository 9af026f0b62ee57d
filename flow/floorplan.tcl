# Floorplan

source flow/setup.tcl
read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/$design.func.sdc

# Size the core from the scan netlist's cell area
# Each flop is counted at the area of its scan twin, which replaces it next.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $name -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$area * $growth / $utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(sqrt($core_area / $aspect) / ($site_width * 10)) * $site_width * 10}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
puts [format "floorplan: the scan netlist asks for a core of %.2f x %.2f um" $core_width $core_height]

# Keep a frozen core, if its estimated utilization stays within 2 points
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  set estimate [expr {$area * $growth / ($core_width * $core_height)}]
  puts [format "floorplan: frozen core of %.2f x %.2f um at an estimated %.1f%%" \
    $core_width $core_height [expr {100 * $estimate}]]
  fail_if {abs($estimate - $utilization) > 0.02} "the frozen core is more than 2 points from the target utilization"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: scan netlist %.1f um2 with %d flops, core %.2f x %.2f um, die %.2f x %.2f um" \
  $area $flops $core_width $core_height $die_width $die_height]

# Lay out the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer

# Place the pins, then the taps and the grid
source flow/pins.tcl
source flow/power.tcl

save_stage 1_floorplan
