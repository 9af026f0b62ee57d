# Top power grid

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
read_db $results/scan.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 their resistance
# The platform leaves them at zero, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
# Rails and M5 and M6 straps stop at the lanes, whose own grid ends in M6 pins.
# M7 crosses the lanes, and wide M8 and M9 straps carry the current from the bumps.
# M6 straps are 0.16 um wide because the strip and the SRAM row are short of
# east-west tracks; 0.288 um cut the drop by 0.1% and added half again to the
# global route's overflow.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 8.64 -offset 2.16
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Cross each SRAM's M4 supply pins with M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join each lane's M6 supply pins to the M7 straps above
define_pdn_grid -name lane -macro -cells {due_lane} -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/pdn.odb
write_def $results/pdn.def

# Lay out the bumps
# Each rail has its own 50 um array, the VSS array shifted by half a pitch both ways.
# A bump counts when its 16 um pad lies wholly over the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
set bump_pitch 50.0
set pad 16.0
set bumps(VDD) {}
set bumps(VSS) {}
foreach {net origin} {VDD 25.0 VSS 50.0} {
  for {set x $origin} {$x + $pad / 2 <= $die_w} {set x [expr {$x + $bump_pitch}]} {
    for {set y $origin} {$y + $pad / 2 <= $die_h} {set y [expr {$y + $bump_pitch}]} {
      lappend bumps($net) [list $x $y]
    }
  }
}

# Write a source point every 4 um along each M9 strap under each pad
file mkdir $results/power
set sources [open $results/power/sources.toml w]
puts $sources "# Bump feed points on the M9 straps, written by flow/top/pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] != "M9"} {
        continue
      }
      lappend straps [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  set points {}
  set vsrc [open $results/power/$net.vsrc w]
  foreach bump $bumps($net) {
    lassign $bump bx by
    set x0 [expr {$bx - $pad / 2}]
    set x1 [expr {$bx + $pad / 2}]
    set y0 [expr {$by - $pad / 2}]
    set y1 [expr {$by + $pad / 2}]
    set count 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
        continue
      }
      set x [expr {($sx0 + $sx1) / 2}]
      for {set y [expr {max($y0, $sy0) + 2.0}]} {$y < min($y1, $sy1)} {set y [expr {$y + 4.0}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
        incr count
      }
    }
    if {$count == 0} {
      error "pdn: no $net strap under the bump at $bx $by"
    }
    puts $vsrc [format "%.3f,%.3f,%.1f,%.2f" $bx $by $pad [expr {$net eq "VDD" ? 0.63 : 0.0}]]
  }
  close $vsrc
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts [format "pdn: %d %s bumps, %d feed points" [llength $bumps($net)] $net [llength $points]]
}
close $sources
