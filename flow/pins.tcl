# Pin placement by edge

# Collect each edge's ports in the settings' order, bits by index
proc edge_ports {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $bterm]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
        lappend bits [list $index $bterm]
      }
    }
    if {![llength $bits]} {
      error "pins: no port matches $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set placed {}

# Spread each edge's ports evenly over the core's span, on the layer's tracks
foreach {edge layer names} $pin_edges {
  set ports [edge_ports $names]
  set count [llength $ports]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length [expr {4 * $pitch}]
  if {$edge in {north south}} {
    set from [expr {$die_x0 + $core_margin}]
    set to [expr {$die_x1 - $core_margin}]
    set size [list $width $length]
  } else {
    set from [expr {$die_y0 + $core_margin}]
    set to [expr {$die_y1 - $core_margin}]
    set size [list $length $width]
  }
  set step [expr {($to - $from) / $count}]
  if {$step < $pitch} {
    error "pins: $count ports do not fit the $edge edge on $layer"
  }
  puts "pins: $count on the $edge edge on $layer, one every [format %.3f $step] um"
  set index 0
  foreach bterm $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {round($along / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $die_y1] }
      south { set location [list $along $die_y0] }
      west  { set location [list $die_x0 $along] }
      east  { set location [list $die_x1 $along] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    lappend placed [$bterm getName]
    incr index
  }
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins: port [$bterm getName] is on no edge of the settings"
  }
}
