# Top with every lane clocked ahead of its gate

# The gating check must fail on this copy of the top: each lane's core_clk pin
# is moved from its regional gate's output to the net on the gate's clock
# input, so that only the lanes' own gates stay.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_lane(\d)$} [$inst getName] -> index]} continue
  set gate [$block findInst u_clock_root.u_lane_gate$index.u_icg]
  if {$gate eq "NULL"} {
    puts "case: no gate u_clock_root.u_lane_gate$index.u_icg"
    exit 1
  }
  set root [[$gate findITerm CLK] getNet]
  set pin [$inst findITerm core_clk]
  # Release the lane and both nets first, since the clock tree marks them as not to be touched
  $inst setDoNotTouch 0
  [$pin getNet] setDoNotTouch 0
  $root setDoNotTouch 0
  $pin disconnect
  $pin connect $root
  incr moved
}
if {$moved != 8} {
  puts "case: moved $moved lane clock pins, eight planned"
  exit 1
}
write_db $::env(TARGET)
puts "case: wrote $::env(TARGET) with the eight lanes clocked ahead of their gates"
