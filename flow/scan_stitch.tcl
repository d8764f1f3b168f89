set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set band [expr {40.0 * $dbu}]

# clock root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc flop_of_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match sg13g2_sdfrbpq_* [[[$candidate getInst] getMaster] getName]]} {
      return [$candidate getInst]
    }
  }
  return ""
}

# flops by clock
set domain {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk pclk}} {
    utl::error FLW 920 "[$inst getName] is clocked from '$root', not from clk or pclk"
  }
  dict set domain [$inst getName] $root
  lappend flops($root) $inst
}

# A synchronizer's first stage takes its D from the other clock, or is a stage
# of a reset synchronizer (RESET_B straight from a reset pin). No chain may end
# on one, since its output would then leave the block before it settles. The
# last flop must also have a reset, so that scan_out is known after reset in
# functional mode.
proc chain_end_allowed {inst domain_var} {
  upvar $domain_var domain
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {$reset_net eq "NULL"} { return 0 }
  foreach bterm [$reset_net getBTerms] {
    return 0
  }
  # a flop without reset has its RESET_B on a tie cell, or still on a
  # constant net with no driver at this stage
  set reset_driver ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} { set reset_driver [[[$iterm getInst] getMaster] getName] }
  }
  if {$reset_driver eq "" || [string match sg13g2_tie* $reset_driver]} {
    return 0
  }
  set source [flop_of_driver [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]} {
    return 0
  }
  return 1
}

# Order by location: up the west half of a group in bands, back down the east
# half, so that each chain starts and ends on the south side near the scan pins.
proc route_order {insts band} {
  set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
      lappend up [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    } else {
      lappend down [list $row [expr {$row % 2 ? $x : -$x}] $inst]
    }
  }
  set up [lsort -integer -index 0 [lsort -integer -index 1 $up]]
  set down [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]]
  return [lmap entry [concat $up $down] { lindex $entry 2 }]
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low until stitching. Their tie cells and any
# buffers behind them go once the port is taken off.
proc release_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(tielo|tiehi|buf_|inv_)} $master]} return
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} { set next [$input getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch {block chain insts domain_var report} {
  upvar $domain_var domain
  set last [expr {[llength $insts] - 1}]
  for {set tail $last} {$tail >= 0} {incr tail -1} {
    if {[chain_end_allowed [lindex $insts $tail] domain]} break
  }
  if {$tail != $last} {
    set insts [concat [lreplace $insts $tail $tail] [list [lindex $insts $tail]]]
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set previous [q_net $block $inst]
  }
  release_output $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  foreach inst $insts {
    puts $report "$chain [$inst getName]"
  }
  return [llength $insts]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# core chains, balanced groups from west to east
set ranked [lsort -integer -index 0 [lmap inst $flops(clk) { list [lindex [$inst getLocation] 0] $inst }]]
set total [llength $ranked]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set groups($chain) [lmap entry [lrange $ranked $first $last] { lindex $entry 1 }]
}

# Most data registers have no reset. A group without a flop that may end a
# chain swaps one of its flops for the nearest such flop of a neighbour.
for {set chain 0} {$chain < $core_chains} {incr chain} {
  if {[llength [lsearch -all -inline -exact [lmap inst $groups($chain) { chain_end_allowed $inst domain }] 1]] > 0} continue
  set best ""
  foreach other [list [expr {$chain - 1}] [expr {$chain + 1}]] {
    if {$other < 0 || $other >= $core_chains} continue
    set ends [lsearch -all -exact [lmap inst $groups($other) { chain_end_allowed $inst domain }] 1]
    if {[llength $ends] < 2} continue
    set index [expr {$other < $chain ? [lindex $ends end] : [lindex $ends 0]}]
    set best [list $other $index]
    break
  }
  if {$best eq ""} {
    utl::error FLW 922 "scan chain $chain has no flop with a reset to end on"
  }
  lassign $best other index
  set moved [lindex $groups($other) $index]
  set back [expr {$other < $chain ? 0 : [llength $groups($chain)] - 1}]
  set returned [lindex $groups($chain) $back]
  set groups($other) [lreplace $groups($other) $index $index $returned]
  set groups($chain) [lreplace $groups($chain) $back $back $moved]
  utl::info FLW 923 "scan chain $chain takes [$moved getName] from chain $other as its end"
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [stitch $block $chain [route_order $groups($chain) $band] domain $report]
  utl::info FLW 921 "scan chain $chain on clk: $length flops"
}

# apb chain
set length [stitch $block 8 [route_order $flops(pclk) $band] domain $report]
utl::info FLW 921 "scan chain 8 on pclk: $length flops"
close $report
