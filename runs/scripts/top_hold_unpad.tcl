# Delay buffers taken off the tree, for a hold trial

# Join each named buffer's output net to its input net
foreach name $::env(TRIAL_UNPAD) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "unpad: no cell $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "unpad: [llength $::env(TRIAL_UNPAD)] delay buffers taken off"
