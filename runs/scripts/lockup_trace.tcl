# Clock net of every scan lockup latch, with the net's driver and pin count
#
# Defines trace_latches FILE, which writes one row for each lockup latch
# (DLLx1) of the database in memory: latch, clock net, the net's driver and
# the number of pins on the net. For release 1.1 it was sourced in a scratch
# copy of flow/top/cts.tcl, run from the release run's repair.odb on eight
# threads, and called just before and just after the line that sources
# flow/top/scan_order.tcl, which shows where the re-ordering of the chains
# moved each latch and what it left behind.

proc trace_latches {file} {
  set out [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DLLx1* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "trace: [$inst getName] has no clock net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    puts $out "latch\t[$inst getName]\t[$net getName]\t$driver\t[llength [$net getITerms]]"
    incr count
  }
  close $out
  if {$count == 0} {
    error "trace: no lockup latch found"
  }
  puts "trace: $count lockup latches written to $file"
}
