# Clock tree and timing repair

set corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
read_db $build/4_placed.odb
read_constraints constraints/$design.func.sdc func
source $platform/setRC.tcl

# Estimate clock wires on their own layer
# The platform prices clock wires at about 51 ohm/um, which is the lower
# layers' resistance; the trees are routed on M5, at about 19.
set_wire_rc -clock -layer $clock_wire_layer

# Build a balanced tree on each clock
# The layout tool's own options for the tree come from tools/.
source tools/layout.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# Give a tree to each clock that was left without one
# The tree builder may leave a clock of a few registers on its port's net.
foreach clock [all_clocks] {
  set net [get_nets -of_objects [get_property $clock sources]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 1 || [get_property [lindex $loads 0] is_register_clock]} {
    set name [get_name $clock]
    puts "clock: $name has no tree, so its port gets a buffer"
    insert_buffer -buffer_cell $clock_root_buffer -net [get_full_name $net] \
      -buffer_name ${name}_root -net_name ${name}_root
  }
}

# Delay the core_clk tree to its budget
set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
insert_buffer -buffer_cell $clock_delay_cell -net [$port_net getName] \
  -buffer_name core_clk_delay -net_name core_clk_delay

# Time the ports against the tree, in both modes
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Repair setup at SS
# Hold is repaired once, on the global routes' wires, where the clock nets have
# their routes.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees and the repaired timing
set reports $build/reports
report_clock_trees $reports/cts_clocks.rpt
report_timing_summary $reports/cts_summary.rpt
report_design_area
set cells_legal 1
source flow/checks.tcl
save_stage 5_cts
