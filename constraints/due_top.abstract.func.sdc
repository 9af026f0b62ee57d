# Top abstract in the chip, functional mode
# Times in ps. Read after the chip's own clocks, with the Liberty view of due_top.

# Instance of the block, found by its cell
set due_top_instance [get_cells -hierarchical -filter "ref_name == due_top" *]
if {[llength $due_top_instance] != 1} {
  error "due_top.abstract.func.sdc: expected one instance of due_top, found [llength $due_top_instance]"
}
set due_top_instance [get_full_name $due_top_instance]

# Clock at the core_clk pin, named as the chip names it
if {![info exists due_top_core_clock]} {
  set due_top_core_clock core_clk
}

# cfg_clk, forwarded on cfg_clk_out
# The block's clock gate passes every other core_clk pulse, so cfg_clk rises
# on every second rising edge of core_clk and is high for half a core_clk
# period. The view's arc from core_clk to cfg_clk_out carries its latency.
# The master clock is named because OpenROAD's timer did not return from a
# generated clock whose source is a macro's clock pin without one.
create_generated_clock -name cfg_clk -source [get_pins $due_top_instance/core_clk] \
  -master_clock [get_clocks $due_top_core_clock] -edges {1 2 5} [get_pins $due_top_instance/cfg_clk_out]

# Host interface pins
# The pins that reach no register (s_axil_wstrb and the two low address bits
# of each channel) have no arcs in the view, and the timer warns that they are
# no endpoints.
set host_inputs [get_pins -filter "direction == input" $due_top_instance/s_axil_*]
set host_outputs [get_pins -filter "direction == output" $due_top_instance/s_axil_*]

# Host inputs, captured on cfg_clk
# The view gives these pins setup and hold arcs against core_clk, its only
# clock pin, but every register that they reach inside the block is clocked
# by cfg_clk (make check-views, step views-host). Data launched on a cfg_clk
# edge is therefore captured at the next cfg_clk edge, two core_clk periods
# later, and held against the same edge that launched it.
set_multicycle_path -setup 2 -end -from [get_clocks cfg_clk] -to $host_inputs
set_multicycle_path -hold 1 -end -from [get_clocks cfg_clk] -to $host_inputs

# Host outputs, launched on cfg_clk
# The view's clock-to-output arcs start at core_clk, but every register that
# drives these pins is clocked by cfg_clk, so they change only on a cfg_clk
# edge, two core_clk periods ahead of the cfg_clk edge that captures them.
# The raw resets' arcs to the handshakes start at the reset pins and are not
# covered.
set_multicycle_path -setup 2 -start -from [get_pins $due_top_instance/core_clk] -through $host_outputs \
  -to [get_clocks cfg_clk]
set_multicycle_path -hold 1 -start -from [get_pins $due_top_instance/core_clk] -through $host_outputs \
  -to [get_clocks cfg_clk]
