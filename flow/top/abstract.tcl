# Top abstracts for the chip

set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set corners [list $corner]
source [file dirname [info script]]/liberty.tcl
read_db $results/final/due_top.odb
file mkdir $results/abstract

# Write the physical view once, with the slow corner's session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/abstract/due_top.lef
  puts "abstract: wrote $results/abstract/due_top.lef"
}

# Read the functional constraints without their driving cells
# A driving cell on a clock port would count its delay into every arc of the
# view, and the chip drives the pins with its own cells.
read_spef $results/final/due_top_$corner.spef
set source [open $::env(TOP_SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $results/abstract/due_top_$corner.view.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc

# Write this corner alone
# With several corners loaded, the fast view would take the slow corner's
# clock to output and hide hold misses in the chip.
write_timing_model -library_name due_top_$corner $results/abstract/due_top_$corner.lib
puts "abstract: wrote $results/abstract/due_top_$corner.lib"
