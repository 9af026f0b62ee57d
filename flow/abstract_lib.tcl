# Timing view of a placed level at one corner

source flow/setup.tcl
read_db $build/4_placed.odb
file mkdir $build/abstract

# Read the functional constraints without their driving cells
# A driving cell on the clock port would count its delay into every arc of the
# view, and the top drives the pins with its own cells.
set source [open constraints/$design.func.sdc]
set lines [split [read $source] \n]
close $source
set view_sdc $build/abstract/$design.view.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $target
read_constraints $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write this corner alone
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
puts "abstract: wrote $build/abstract/${design}_$corner.lib"
