set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set failures 0

# own keys in signoff/pending, such as floorplan_chain_balance
set listed {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} { lappend listed $key }
  }
  close $stream
}

# A miss listed in signoff/pending is reported as open; a listed item that
# passes fails, because its row must then be removed.
proc result {name ok text} {
  global failures listed
  set key floorplan_[regsub {_[0-9]+$} $name {}]
  if {$ok && $key in $listed && ![info exists ::seen_fail($key)]} {
    set ::seen_pass($key) 1
  }
  if {$ok} {
    puts "PASS $name: $text"
  } elseif {$key in $listed} {
    set ::seen_fail($key) 1
    puts "OPEN $name: $text (listed in signoff/pending as $key)"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  format %.2f [expr {$value / double($dbu)}]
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

# pin edge of a placed memory, from its LEF and orientation
proc facing {inst} {
  set master [$inst getMaster]
  set height [$master getHeight]
  set low 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] <= $height / 2} { incr low }
      }
    }
  }
  set edge [expr {$low > 0 ? "south" : "north"}]
  switch [$inst getOrient] {
    R0 - MY { return $edge }
    MX - R180 { return [expr {$edge eq "south" ? "north" : "south"}] }
    default { return "sideways" }
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Macros and pins sit on the placement and track grids, so "flush" allows 2 um.
proc near {a b} {
  global dbu
  expr {abs($a - $b) <= 2 * $dbu}
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$stage eq "routed"} {
  result utilization [expr {abs($utilization - 52.0) <= 1.0}] "$summary, target 52% within one point"
} else {
  puts "INFO utilization: $summary, judged at 52% on the routed layout"
}

# macro strips
set banks [instances_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set waits [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
result macro_count [expr {[llength $banks] == 7 && [llength $waits] == 1}] "[llength $banks] banks, [llength $waits] wait buffer"
if {[llength $banks] != 7 || [llength $waits] != 1} {
  puts "FAIL: [expr {$failures}] check(s) failed"
  exit 1
}

foreach inst [concat $banks $waits] {
  result orientation [expr {[$inst getOrient] in {R0 MX MY R180}}] "[$inst getName] [$inst getOrient], supply bars north-south"
}
for {set b 0} {$b < 3} {incr b} {
  set box [[lindex $banks $b] getBBox]
  result north_strip [expr {[facing [lindex $banks $b]] eq "south" && [near [$box yMax] [$core yMax]]}] \
    "bank $b at ([um [$box xMin]], [um [$box yMin]]) faces [facing [lindex $banks $b]]"
}
for {set b 3} {$b < 6} {incr b} {
  set box [[lindex $banks $b] getBBox]
  result south_strip [expr {[facing [lindex $banks $b]] eq "north" && [near [$box yMin] [$core yMin]]}] \
    "bank $b at ([um [$box xMin]], [um [$box yMin]]) faces [facing [lindex $banks $b]]"
}
set order_ok [expr {[near [[[lindex $banks 0] getBBox] xMin] [$core xMin]] &&
  [[[lindex $banks 0] getBBox] xMax] < [[[lindex $banks 1] getBBox] xMin] &&
  [[[lindex $banks 1] getBBox] xMax] < [[[lindex $banks 2] getBBox] xMin] &&
  [near [[[lindex $banks 5] getBBox] xMax] [$core xMax]] &&
  [[[lindex $banks 4] getBBox] xMax] < [[[lindex $banks 5] getBBox] xMin] &&
  [[[lindex $banks 3] getBBox] xMax] < [[[lindex $banks 4] getBBox] xMin]}]
result strip_order $order_ok "banks 0 to 2 from the west corner, 3 to 5 to the east corner"

set bank5 [[lindex $banks 5] getBBox]
set bank6 [[lindex $banks 6] getBBox]
set channel [expr {[$bank6 yMin] - [$bank5 yMax]}]
result bank6 [expr {[facing [lindex $banks 6]] eq "north" && [near [$bank6 xMin] [$bank5 xMin]] && $channel >= 100 * $dbu}] \
  "bank 6 faces [facing [lindex $banks 6]], [um $channel] um above bank 5"
set wait_box [[lindex $waits 0] getBBox]
result wait_buffer [expr {[facing [lindex $waits 0]] eq "north" && [near [$wait_box xMin] [$core xMin]]}] \
  "wait buffer at ([um [$wait_box xMin]], [um [$wait_box yMin]]) faces [facing [lindex $waits 0]]"

# pin channels
set channels {}
foreach inst [concat $banks $waits] {
  set box [$inst getBBox]
  if {[facing $inst] eq "south"} {
    lappend channels [list [$inst getName] [$box xMin] [expr {[$box yMin] - 40 * $dbu}] [$box xMax] [$box yMin]]
  } else {
    lappend channels [list [$inst getName] [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + 40 * $dbu}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} { puts "  [$inst getName] lies in the pin channel of $name" }
      incr intruders
    }
  }
}
result pin_channels [expr {$intruders == 0}] "$intruders cells within 40 um of a memory's pin edge"

# pin sides
set south_limit [[[lindex $banks 3] getBBox] xMin]
set corner_limit [expr {[$core xMin] + 40 * $dbu}]
set north_limit [[[lindex $banks 2] getBBox] xMax]

# With PIN_ORDER (the ECO) the output stream lies on the north edge east of
# bank 2, in the file's order from west to east. Lines starting with # are
# comments.
set pin_order {}
set ordered [expr {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""}]
if {$ordered} {
  if {![file readable $::env(PIN_ORDER)]} {
    result pin_order 0 "pin order file $::env(PIN_ORDER) cannot be read"
  } else {
    set stream [open $::env(PIN_ORDER)]
    foreach line [split [read $stream] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match "#*" $line]} { lappend pin_order $line }
    }
    close $stream
    if {[llength $pin_order] == 0} { result pin_order 0 "pin order file $::env(PIN_ORDER) names no pin" }
  }
}

set misplaced 0
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge ""
  if {[near $x [$die xMin]]} { set edge west }
  if {[near $x [$die xMax]]} { set edge east }
  if {[near $y [$die yMin]]} { set edge south }
  if {[near $y [$die yMax]]} { set edge north }
  if {[string match m_axis_* $name] && $ordered} {
    set ok [expr {$edge eq "north" && $x > $north_limit}]
    if {$ok} { lappend north_pins [list $x $name] }
  } elseif {[string match s_axis_* $name]} {
    set ok [expr {$edge eq "west"}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {$edge eq "east"}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$edge eq "south" && $x <= $corner_limit}]
  } else {
    set ok [expr {$edge eq "south" && $x < $south_limit}]
  }
  if {!$ok} {
    if {$misplaced < 5} { puts "  $name on the $edge edge at ([um $x], [um $y])" }
    incr misplaced
  }
}
if {$ordered} {
  set rule "output stream on the north edge east of x [um $north_limit]"
} else {
  set rule "output stream on the east edge"
}
result pin_sides [expr {$misplaced == 0}] "$misplaced signal pins off their edge, $rule"

# north pin order against the file
if {$ordered && [llength $pin_order] > 0} {
  set stream_pins [lsort [lmap bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} continue
    $bterm getName
  }]]
  set listed_once [lsort -unique $pin_order]
  set repeated [expr {[llength $pin_order] - [llength $listed_once]}]
  set unknown [lmap name $listed_once { if {$name in $stream_pins} continue; set name }]
  set unlisted [lmap name $stream_pins { if {$name in $listed_once} continue; set name }]
  set layout_order [lmap pin [lsort -integer -index 0 $north_pins] { lindex $pin 1 }]
  set swapped 0
  for {set position 0} {$position < [llength $pin_order]} {incr position} {
    set expected [lindex $pin_order $position]
    set found [lindex $layout_order $position]
    if {$expected ne $found} {
      if {$found eq ""} { set found "no pin" }
      if {$swapped < 5} { puts "  position $position from the west: $found in the layout, $expected in the file" }
      incr swapped
    }
  }
  foreach name [lrange $unknown 0 4] { puts "  $name in the pin order file is no output stream pin" }
  foreach name [lrange $unlisted 0 4] { puts "  $name is missing from the pin order file" }
  set ok [expr {$repeated == 0 && [llength $unknown] == 0 && [llength $unlisted] == 0 && $swapped == 0}]
  result pin_order $ok "[llength $layout_order] of [llength $stream_pins] output stream pins on the north edge,\
    $swapped out of the file's order, [llength $unlisted] unlisted, [llength $unknown] unknown, $repeated repeated"
}

# routing layers
set config [read [open $::env(FLOW_CONFIG)]]
set layers_ok [expr {[regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $config] && [regexp -line {^export MIN_ROUTING_LAYER = Metal2$} $config]}]
result flow_layers $layers_ok "signal routing set to Metal2 to Metal5 in the flow configuration"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} { incr high_pins }
    }
  }
}
set top_metal2 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}

# Signal wires are counted in the DEF's NETS section, which holds the routing
# as written.
set high_wires 0
set def [open $::env(LAYOUT_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[string match "NETS *" $line]} { set in_nets 1; continue }
  if {[string match "END NETS*" $line]} break
  if {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER) TopMetal[12]\M} $line]} { incr high_wires }
}
close $def
result routing_layers [expr {$high_pins == 0 && $high_wires == 0 && $top_metal2 == 0}] \
  "$high_pins signal pins and $high_wires signal wires above Metal5, $top_metal2 supply shapes on TopMetal2"

# scan chains
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

proc is_scan_flop {inst} {
  string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Scan data pins and output ports reached from a net through repeaters.
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { dict set scan_flops [$inst getName] [clock_root [$inst findITerm CLK]] }
}
set chained {}
set chain_count 0
set core_lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "clk" : "pclk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result chain_$chain 0 "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set wrong_clock 0
  set end ""
  set last ""
  while {1} {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -exact $sinks [list port "scan_out\[$chain\]"]]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $chained [$inst getName]]} { set end "a loop at [$inst getName]"; break }
      dict set chained [$inst getName] $chain
      if {[dict get $scan_flops [$inst getName]] ne $clock} { incr wrong_clock }
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} { set end "an unconnected Q"; break }
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end "scan_out\[$chain\]"
      break
    } else {
      set end "[llength $flops] scan inputs and [llength $ports] scan outputs"
      break
    }
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && $wrong_clock == 0 && $length > 0}]
  set text "$length flops on $clock, ends at $end, $wrong_clock on another clock"
  if {$chain < 8} {
    result chain_length_$chain [expr {$length <= 1000}] "$length flops on $clock, at most 1000"
    lappend core_lengths $length
  }

  # the last flop drives scan_out, so it must be cleared by a reset
  if {$last ne ""} {
    set reset_driver ""
    set reset_net [[$last findITerm RESET_B] getNet]
    if {$reset_net ne "NULL"} {
      foreach iterm [$reset_net getITerms] {
        if {[$iterm isOutputSignal]} { set reset_driver [[[$iterm getInst] getMaster] getName] }
      }
    }
    if {[string match sg13g2_tiehi* $reset_driver]} {
      set ok 0
      append text ", last flop [$last getName] has no reset"
    }
  }

  # no chain may end on a synchronizer's first stage
  if {$last ne ""} {
    set first_stage 0
    set reset_net [[$last findITerm RESET_B] getNet]
    if {$reset_net ne "NULL" && [llength [$reset_net getBTerms]] > 0} { set first_stage 1 }
    set data_net [[$last findITerm D] getNet]
    if {$data_net ne "NULL"} {
      foreach iterm [$data_net getITerms] {
        if {[$iterm isOutputSignal] && [is_scan_flop [$iterm getInst]] &&
            [dict get $scan_flops [[$iterm getInst] getName]] ne $clock} { set first_stage 1 }
      }
    }
    if {$first_stage} {
      set ok 0
      append text ", last flop [$last getName] is a synchronizer's first stage"
    }
  }
  result chain_$chain $ok $text
  if {$ok} { incr chain_count }
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
result chain_balance [expr {$longest - $shortest <= 1}] "core chains hold $shortest to $longest flops, within one of each other"
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
result chains [expr {$chain_count == 9 && $unchained == 0}] "$chain_count of 9 chains intact, $unchained of [dict size $scan_flops] scan flops on no chain"

set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [llength [$enable_net getITerms]]
result scan_enable [expr {$enable_loads <= 8}] "scan_en drives $enable_loads pins directly"

foreach key $listed {
  if {[string match floorplan_* $key] && [info exists ::seen_pass($key)] && ![info exists ::seen_fail($key)]} {
    result stale_$key 0 "listed in signoff/pending but nothing under it fails"
  }
}

if {$failures > 0} {
  puts "FAIL: $failures check(s) failed"
  exit 1
}
puts "PASS: floorplan and scan checks"
