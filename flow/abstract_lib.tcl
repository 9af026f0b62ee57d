# Timing view of a routed level at one corner

source flow/setup.tcl
read_db $build/final/$design.odb
read_spef $build/final/${design}_$corner.spef
file mkdir $build/abstract

# Read the functional constraints without their driving cells
# A driving cell on the clock port would count its delay into every arc of the
# view, and the top drives the pins with its own cells.
set source [open constraints/$design.func.sdc]
set lines [split [read $source] \n]
close $source
set view_sdc $build/abstract/${design}_$corner.view.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $target
set ::clock_tree_built 1
read_constraints $view_sdc

# Write this corner alone
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
puts "abstract: wrote $build/abstract/${design}_$corner.lib"
