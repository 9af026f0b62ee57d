# Lane with a weak clock buffer at the leaves

# The clock slew check must fail on this copy of the routed lane: the core_clk
# buffer that drives the most register clock pins becomes the kit's smallest
# buffer, and every wire stays as routed.
read_db $::env(SOURCE)
set block [ord::get_db_block]

# Find the leaf buffer with the most clock pins
set best {}
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr loads }
  }
  if {$loads > $most} {
    set most $loads
    set best $inst
  }
}
if {$best eq ""} {
  puts "case: no clock buffer found"
  exit 1
}

# Swap it for the smallest buffer
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set was [[$best getMaster] getName]
$best swapMaster $weak
write_db $::env(TARGET)
puts "case: wrote $::env(TARGET) with [$best getName] ($most clock pins) changed from $was to BUFx2_ASAP7_75t_R"
