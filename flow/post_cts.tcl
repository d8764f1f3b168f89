set block [ord::get_db_block]

# root, inversions and gates on the way from a clock net back to its pin
proc clock_source {net} {
  set inversions 0
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions $gated] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set gated 1
      set input [$driver findITerm CLK]
    } else {
      if {[string match sg13g2_inv_* $master]} { incr inversions }
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return {}
}

# memories onto the register tree
# Each memory clock pin gets a buffer of its own, fed from a leaf net of clk
# that is ungated, not inverted and below the fanout limit: of those whose
# driver lies within 300 um, the one clocked earliest, since the wire to the
# pin adds to it; else the nearest. The buffer sits at the leaf's driver and
# drives the wire to the pin, which would otherwise slow the leaf's registers
# and leave the pin's own slew over its limit.
if {[info exists ::memory_clock_pins]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    set loads 0
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      if {[string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
    }
    if {$driver eq "" || $flops == 0 || $flops != $loads || $loads >= 8} continue
    lassign [clock_source $net] root inversions gated
    if {$root ne "clk" || $inversions % 2 != 0 || $gated} continue
    lassign [[$driver getInst] getLocation] x y
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend leaves [list $net $x $y $arrival]
  }
  set index 0
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 1e18
    set earliest ""
    set earliest_arrival 1e18
    foreach leaf $leaves {
      lassign $leaf net x y arrival
      if {[llength [$net getITerms]] >= 9} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
      if {$distance <= 300 * $dbu && $arrival < $earliest_arrival} {
        set earliest $leaf
        set earliest_arrival $arrival
      }
    }
    lassign [expr {$earliest ne "" ? $earliest : $nearest}] best leaf_x leaf_y
    if {$best eq ""} {
      utl::error FLW 940 "no leaf of clk can take the clock pin of $inst_name"
    }
    set name clock_memory_[incr index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $iterm connect $output
    utl::info FLW 941 "$inst_name/$pin_name on $name, fed from [$best getName]"
  }
}

# Port budgets follow the built tree, so the constraints are read again before
# timing repair. The flow has dropped SDC_FILE by now, hence a name of our own.
set ::clock_tree_built 1
read_sdc $::env(DDCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
