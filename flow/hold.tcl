# Hold repair

# Repair hold with a larger margin on the ports
# Most register-to-register paths, and the scan links nearly all, hold by 10
# to 20 ps at FF with no repair, and one margin of 20 ps for every path made
# thousands of buffer chains. The paths between registers get 10 ps. The ports
# keep 20, because sign-off times each corner against its own registers' mean
# arrival and read port paths 6 to 10 ps worse than the flow. The delay cells
# stand for three or four buffers each. Further options go to both repairs.
proc repair_hold {port_margin register_margin cells args} {
  set registers [all_registers]
  unset_dont_use $cells

  # Repair the port paths at their margin
  foreach mode {func shift} {
    set_mode $mode
    set_false_path -hold -from $registers -to $registers
  }
  set_mode func
  puts "hold: paths of the ports with a margin of $port_margin ps"
  repair_timing -hold -hold_margin $port_margin {*}$args

  # Repair every path at the registers' margin
  foreach mode {func shift} {
    set_mode $mode
    unset_path_exceptions -hold -from $registers -to $registers
  }
  set_mode func
  puts "hold: every path with a margin of $register_margin ps"
  repair_timing -hold -hold_margin $register_margin {*}$args
  set_dont_use $cells
}
