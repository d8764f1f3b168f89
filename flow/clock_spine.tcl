set block [ord::get_db_block]
set spine_cell [[ord::get_db] findMaster sg13g2_buf_16]
set stage_length 1000.0

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# floorplan landmarks
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set banks [instances_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set wait_buffer [lindex [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist] 0]
lassign [box_um [lindex $banks 1]] bank1_x0 north_y0 bank1_x1 -
lassign [box_um [lindex $banks 2]] - - bank2_x1 -
lassign [box_um [lindex $banks 3]] - - - south_y1
lassign [box_um [lindex $banks 4]] - - bank4_x1 -
lassign [box_um [lindex $banks 6]] - - - bank6_y1
lassign [box_um $wait_buffer] - wait_y0 wait_x1 wait_y1

# The trunk leaves the southwest corner through the corridor between bank 3's
# pin channel and the wait buffer, then turns north into the band.
set corridor_y [expr {($south_y1 + 40.0 + $wait_y0) / 2}]
set band_y [expr {($wait_y1 + 40.0 + $north_y0 - 40.0) / 2}]
set turn_x [expr {$wait_x1 + 60.0}]
set branch_x [expr {($core_x0 + $core_x1) / 2}]
set trunk [list \
  [list [expr {$core_x0 + 150.0}] [expr {$core_y0 + 150.0}]] \
  [list [expr {$core_x0 + 250.0}] $corridor_y] \
  [list $turn_x $corridor_y] \
  [list $turn_x $band_y] \
  [list $branch_x $band_y]]

# taps, each within about 0.6 mm of its sinks
set taps [dict create \
  west [list [expr {$core_x0 + 450.0}] $band_y] \
  north [list [expr {($bank1_x0 + $bank1_x1) / 2}] [expr {$north_y0 - 160.0}]] \
  centre [list $branch_x $band_y] \
  south [list [expr {$bank4_x1 + 30.0}] [expr {($south_y1 + $bank6_y1) / 2}]] \
  east [list [expr {$bank2_x1 + 200.0}] [expr {$north_y0 - 300.0}]]]

set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]

# The memories' clock pins leave the root net here and join a leaf of the
# register tree once it is built (flow/post_cts.tcl). Left to the tree
# builder, they were clocked up to 0.6 ns before the registers.
set ::memory_clock_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# sinks on the root net, to the nearest tap
set groups [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [box_um [$iterm getInst]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set best ""
  set best_distance 1e12
  dict for {name point} $taps {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend groups $best $iterm
}

# spine cells
# A stage's net is named apart from its cell: where the two share a name, the
# parasitics of the net are lost when they are read back.
proc add_stage {block master input name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Points every stage_length along a polyline, ending on its last point.
proc stages_along {points step} {
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($total / $step)))}]
  set found {}
  for {set i 1} {$i <= $count} {incr i} {
    set left [expr {$total * $i / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$left <= $length || $to eq [lindex $points end]} {
        set share [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
        lappend found [list \
          [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set left [expr {$left - $length}]
    }
  }
  return $found
}

# the root buffer takes the pin's whole net, then the trunk
set spine_nets {}
dict for {name loads} $groups {
  foreach iterm $loads { $iterm disconnect }
}
set net [add_stage $block $spine_cell $root_net clock_spine_root {*}[lindex $trunk 0]]
lappend spine_nets $root_net $net

# The trunk is built in two legs, to the turn into the band and on to its
# centre, so that a tap nearer the turn branches off there.
set index 0
set branch_points {}
foreach leg [list [lrange $trunk 0 3] [lrange $trunk 3 4]] {
  foreach point [stages_along $leg $stage_length] {
    set net [add_stage $block $spine_cell $net clock_spine_trunk_$index {*}$point]
    lappend spine_nets $net
    incr index
  }
  lappend branch_points [list [lindex $leg end] $net]
}

# branches from the nearer branch point to the taps
set tap_nets {}
dict for {name point} $taps {
  if {![dict exists $groups $name]} continue
  set start ""
  set start_distance 1e12
  foreach branch $branch_points {
    lassign $branch corner branch_net
    set distance [expr {abs([lindex $point 0] - [lindex $corner 0]) + abs([lindex $point 1] - [lindex $corner 1])}]
    if {$distance < $start_distance} {
      set start $corner
      set net $branch_net
      set start_distance $distance
    }
  }
  set stage_index 0
  foreach stage [stages_along [list $start $point] $stage_length] {
    set net [add_stage $block $spine_cell $net clock_spine_${name}_[incr stage_index] {*}$stage]
    lappend spine_nets $net
  }
  foreach iterm [dict get $groups $name] {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  utl::info FLW 930 "clock tap $name at ([format %.0f [lindex $point 0]], [format %.0f [lindex $point 1]]) um: [llength [dict get $groups $name]] loads"
}

# The spine runs at twice the width and spacing and is not rebuilt.
create_ndr -name clock_spine -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net $spine_nets {
  assign_ndr -ndr clock_spine -net [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match clock_spine_* [$inst getName]]} { set_dont_touch [$inst getName] }
}

# The tree builder then runs on both clocks from their pins. It keeps the
# spine, which is marked dont_touch, builds below each tap and balances the
# branches behind clock gates against the rest.
utl::info FLW 931 "clock spine: [llength $spine_nets] nets to [llength $tap_nets] taps"
