# Trunk budget with one lane pin 50 ps early

# The clock check must fail on this copy of the specification and name lane 3,
# whose flops then fall out of their window; every other figure is unchanged.
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# Lower the SS figure of u_lane3 from 250 to 200 ps
set row [lsearch -exact $lines "   * - ``u_lane3``"]
if {$row < 0 || [lindex $lines $row+2] ne "     - 250"} {
  puts "case: no SS figure of 250 ps for u_lane3 in $source"
  exit 1
}
lset lines $row+2 "     - 200"
file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
puts "case: wrote $target with u_lane3 budgeted at 200 ps at SS"
