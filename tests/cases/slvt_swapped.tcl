# Lane with a third of its logic in SLVT

# The SLVT check must fail on this copy of the routed lane, in which logic
# cells take their SLVT twins until a third of them are SLVT.
read_db $::env(SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend logic $inst
}
set wanted [expr {[llength $logic] / 3}]
set slvt 0
foreach inst $logic {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
foreach inst $logic {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
write_db $::env(TARGET)
puts "case: wrote $::env(TARGET) with $slvt of [llength $logic] logic cells in SLVT"
