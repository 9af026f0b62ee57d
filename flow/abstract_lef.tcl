# Physical abstract of a routed level

source flow/setup.tcl
read_db $build/final/$design.odb
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
puts "abstract: wrote $build/abstract/$design.lef"
