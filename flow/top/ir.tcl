# Top static IR drop

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
file mkdir $results/reports
source [file dirname [info script]]/liberty.tcl
read_db $results/repair.odb
source [file dirname [info script]]/timing.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Load each SRAM with 2.5 mW and each lane at 1.6 W/mm2 of its outline
# The lane figure is an assumption until the lane's own power run exists.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "due_lane"} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set power [expr {1.6e-6 * $area}]
  } else {
    set power 2.5e-3
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
report_power > $results/reports/power.rpt

# Feed each rail at its bumps and find the worst pin
set supply 0.63
set file [open $results/reports/ir.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results/power/$net.vsrc -voltage_file $results/power/$net.voltage.csv
  set csv [open $results/power/$net.voltage.csv]
  gets $csv
  set worst 0.0
  set place ""
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 end-1]
    }
  }
  close $csv
  puts $file [format "%s worst drop %.2f mV (%.2f%% of %.2f V) at %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $place]
  puts [format "ir: %s worst drop %.2f mV (%.2f%%)" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}]]
}
close $file
