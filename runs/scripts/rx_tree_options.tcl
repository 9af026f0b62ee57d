# Trial of rx_clk tree options on the placed lane

# Read the placed lane as the tree stage does
set corners {SS FF}
source flow/setup.tcl
source flow/reports.tcl
read_db $build/4_placed.odb
read_constraints constraints/$design.func.sdc func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source tools/layout.tcl

# Build the trees in the order asked for
# TRIAL_ORDER is together (one build, as the flow does), after (the flow's
# build, then rx_clk alone again with TRIAL_OPTIONS) or first (rx_clk alone
# with TRIAL_OPTIONS, then core_clk and tx_clk).
set order $::env(TRIAL_ORDER)
set options $::env(TRIAL_OPTIONS)
puts "trial: trees built $order, rx_clk with: $options"
switch -- $order {
  together {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options {*}$options
  }
  after {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
    clock_tree_synthesis -clk_nets rx_clk -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options {*}$options
  }
  first {
    clock_tree_synthesis -clk_nets rx_clk -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options {*}$options
    clock_tree_synthesis -clk_nets {core_clk tx_clk} -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
  }
  default {
    puts "trial: FAIL no order named $order (together, after or first)"
    exit 1
  }
}

# Report the trees and the cells of rx_clk's
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set out $::env(TRIAL_OUT)
file mkdir $out
report_clock_trees $out/clocks.rpt
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk*_rx_clk [$inst getName]]} {
    dict incr cells [[$inst getMaster] getName]
  }
}
puts "trial: rx_clk tree cells $cells"
report_checks -from [get_ports {rx_axis_tdata[*]}] -path_delay min -scenes FF -format full_clock_expanded -fields {cap slew fanout} -digits 1
