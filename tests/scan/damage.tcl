# Usage: tclsh damage.tcl NETLIST CHAIN_REPORT DAMAGED_NETLIST
lassign $argv netlist_path report_path damaged_path

# chain order from the report, with the layout tool's escapes taken out
set report [open $report_path r]
while {[gets $report line] >= 0} {
  if {[llength $line] != 2} continue
  lappend order([lindex $line 0]) [string map {\\ {}} [lindex $line 1]]
}
close $report

set handle [open $netlist_path r]
set lines [split [read $handle] \n]
close $handle

# line of each scan flop's SCD connection
array set scd_line {}
set current ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*sg13g2_sdfrbpq_\d+\s+\\?(\S+)} $line -> name]} {
    set current $name
  }
  if {$current ne "" && [regexp {\.SCD\(} $line]} {
    set scd_line($current) $index
    set current ""
  }
}

proc scd_net {lines index} {
  if {![regexp {\.SCD\((\\\S+ |[^\s()]+)\)} [lindex $lines $index] -> net]} {
    error "no SCD net on line [expr {$index + 1}]"
  }
  return $net
}

proc set_scd {lines_var index net} {
  upvar $lines_var lines
  set line [lindex $lines $index]
  regsub {\.SCD\((\\\S+ |[^\s()]+)\)} $line ".SCD($net)" line
  lset lines $index $line
}

proc flop_at {chain position} {
  global order scd_line
  set name [lindex $order($chain) $position]
  if {![info exists scd_line($name)]} { error "flop $name of chain $chain is not in the netlist" }
  return $name
}

# chain 3: two links swapped, which closes a loop and shortens the chain
set length [llength $order(3)]
set early [flop_at 3 [expr {$length / 4}]]
set late [flop_at 3 [expr {$length / 2}]]
set early_net [scd_net $lines $scd_line($early)]
set late_net [scd_net $lines $scd_line($late)]
set_scd lines $scd_line($early) $late_net
set_scd lines $scd_line($late) $early_net
puts "chain 3: scan inputs of $early (position [expr {$length / 4}]) and $late (position [expr {$length / 2}]) swapped"

# chain 6: one link cut and its scan input tied low
set length [llength $order(6)]
set cut [flop_at 6 [expr {$length / 3}]]
set_scd lines $scd_line($cut) "1'b0"
puts "chain 6: scan input of $cut (position [expr {$length / 3}]) tied low"

set handle [open $damaged_path w]
puts -nonewline $handle [join $lines \n]
close $handle
