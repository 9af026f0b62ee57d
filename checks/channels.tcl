# Channels between the lanes

source checks/layout.tcl
set failures 0

# Limit of the specification, in um
set channel_limit 10.0

if {$level ne "top"} {
  cannot_run "channels lie between the lanes, at the top"
}

# Find the lanes' outlines, west to east
read_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} continue
  if {![$inst isPlaced]} {
    cannot_run "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend lanes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $lanes] != 8} {
  cannot_run "found [llength $lanes] lanes, eight planned"
}
set lanes [lsort -integer -index 1 $lanes]

# Measure each channel
# Neighbouring lanes must stand side by side in one row, so that the channel
# is the gap between them over their whole height.
set widest 0.0
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lassign $west west_name - west_bottom west_right west_top
  lassign $east east_name east_left east_bottom - east_top
  set channel [expr {($east_left - $west_right) / double($dbu)}]
  set widest [expr {max($widest, $channel)}]
  judge {$west_bottom == $east_bottom && $west_top == $east_top && $channel >= 0 && $channel <= $channel_limit} \
    [format "channel %s to %s %.3f um, at most %.0f um%s" $west_name $east_name $channel $channel_limit \
      [expr {$west_bottom == $east_bottom && $west_top == $east_top ? "" : ", the lanes are not level"}]]
}
verdict $failures [format "7 channels, the widest %.3f um, at most %.0f um" $widest $channel_limit]
