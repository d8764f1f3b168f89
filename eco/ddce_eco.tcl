# libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The base tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

remove_fillers
set before [standard_cells $block]
set pins_before {}
foreach bterm [$block getBTerms] { dict set pins_before [$bterm getName] [pin_shapes $bterm] }
utl::info ECO 1 "[dict size $before] standard cells in the base layout"

# clock network
# Everything from the clock pins up to the register and memory clock pins is
# frozen: buffers, inverters, clock gates and their nets.
set clock_nets {}
set clock_cells {}
set pending [lmap port {clk pclk} { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} continue
    dict set clock_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
utl::info ECO 2 "clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells"

# cones of the stream ports
# Walks from each port through combinational cells to the first register,
# macro or clock cell. Only these nets and cells may be repaired.
set eco_ports {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]] || [string match s_axis_t* [$bterm getName]]} {
    lappend eco_ports $bterm
  }
}
set cone_nets {}
set cone_cells {}
foreach bterm $eco_ports {
  set backward [expr {[$bterm getIoType] eq "OUTPUT"}]
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $cone_nets [$net getName]] || [dict exists $clock_nets [$net getName]]} continue
    dict set cone_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != $backward} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $clock_cells [$inst getName]]} continue
      dict set cone_cells [$inst getName] $inst
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
        if {[$other isOutputSignal] != $backward} { lappend pending [$other getNet] }
      }
    }
  }
}
utl::info ECO 3 "stream port cones: [dict size $cone_nets] nets, [dict size $cone_cells] cells"

# freeze the rest
# Every net and cell outside the cones is dont_touch during repair, the clock
# network included, and the flags are cleared again before the layout is
# written.
set frozen_nets {}
set frozen_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $cone_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend frozen_nets $net
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [dict exists $cone_cells [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend frozen_cells $inst
}
set nets_before {}
dict for {name net} [dict merge $cone_nets $clock_nets] { dict set nets_before $name [net_pins $net] }

global_route -start_incremental

# north pins
# The pins take the order of the pin-order file at a pitch of whole Metal2
# tracks, spread over the north edge between bank 2's halo and the core's east
# edge.
set order {}
set pin_file [open $::env(ECO_PINS)]
foreach line [split [read $pin_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend order $line
}
close $pin_file

set moved_ports [lsort [lmap bterm $eco_ports { expr {[string match m_axis_* [$bterm getName]] ? [$bterm getName] : [continue]} }]]
if {[lsort $order] ne $moved_ports} {
  utl::error ECO 10 "the pin-order file must name each m_axis port exactly once"
}

set track 0.48
set halo 10.0
set north_strip {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > [[$block getDieArea] yMax] / 2} {
    lappend north_strip [[$inst getBBox] xMax]
  }
}
set span_from [expr {[tcl::mathfunc::max {*}$north_strip] / double($dbu) + $halo}]
set span_to [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pitch [expr {floor(($span_to - $span_from) / [llength $order] / $track) * $track}]
set first [expr {ceil((($span_from + $span_to) / 2 - $pitch * ([llength $order] - 1) / 2) / $track) * $track}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set index 0
foreach name $order {
  set x [expr {$first + $pitch * $index}]
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$die_top - 0.36}]] -pin_size {0.2 0.72}
  incr index
}
utl::info ECO 4 [format "%d pins on Metal2 from x %.2f to %.2f um at a pitch of %.2f um" \
  [llength $order] $first [expr {$first + $pitch * ([llength $order] - 1)}] $pitch]

# route the moved ports
# The port nets are routed globally before repair, so that repair times every
# net on global routes. Placement estimates read the untouched core up to
# 0.8 ns worse than its routing, and setup repair then chased those paths.
foreach name $moved_ports {
  set wire [[[$block findBTerm $name] getNet] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
estimate_parasitics -global_routing

# repair of the cones
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp

# legalize the new cells
# Every cell of the base is locked, so that only new or resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# changed cells and nets
set after [standard_cells $block]
set added {}
set moved {}
set resized {}
foreach {name entry} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master x y orient
  lassign $entry new_master new_x new_y new_orient
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} { lappend moved $name }
  if {$master ne $new_master} { lappend resized $name }
}
set removed [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]
foreach name [concat $moved $resized $removed] {
  if {![dict exists $cone_cells $name] && [lsearch -exact $added $name] < 0} {
    utl::error ECO 12 "$name lies outside the port cones and was changed"
  }
}
utl::info ECO 5 "cells: [llength $added] added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"
# A cell counts once, however many of these it is.
set disturbed [llength [lsort -unique [concat $added $moved $resized $removed]]]
utl::info ECO 6 [format "disturbed: %d of %d standard cells (%.2f %%, limit 4 %%)" \
  $disturbed [dict size $before] [expr {100.0 * $disturbed / [dict size $before]}]]

set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
foreach kind {added moved resized removed} {
  foreach name [set $kind] {
    set master [expr {$kind eq "removed" ? [lindex [dict get $before $name] 0] : [[[$block findInst $name] getMaster] getName]}]
    puts $report "$kind $name $master"
  }
}
close $report

set touched {}
foreach name [concat $added $moved $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
foreach name $moved_ports { dict set touched [[[$block findBTerm $name] getNet] getName] 1 }
dict for {name pins} $nets_before {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[net_pins $net] ne $pins} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
  if {[dict exists $clock_nets $name]} {
    utl::error ECO 11 "clock net $name was changed"
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info ECO 7 "wires of [dict size $touched] nets taken up"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)

# antennas
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt
}

# pins of the other ports
dict for {name shapes} $pins_before {
  if {$name in $moved_ports} continue
  if {[pin_shapes [$block findBTerm $name]] ne $shapes} {
    utl::error ECO 13 "pin $name has moved"
  }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

foreach net $frozen_nets { $net setDoNotTouch 0 }
foreach inst $frozen_cells { $inst setDoNotTouch 0 }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
