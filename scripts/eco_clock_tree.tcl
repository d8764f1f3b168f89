set platform $::env(PLATFORM_DIR)

proc load_block {path} {
  global platform
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform/lef/sg13g2_tech.lef
  odb::read_lef $db $platform/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    odb::read_lef $db $platform/lef/$macro.lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} {
    puts "FAIL eco_clock_tree: $path could not be read"
    exit 1
  }
  return [$chip getBlock]
}

# Tree cells from each clock port down to the sinks, keyed by name: master,
# place, orientation, and the tree cell or port that drives it. Buffers,
# inverters and delay cells pass the clock on from any input, clock gates from
# CLK. Flops, memories and antenna diodes end the walk.
proc clock_tree {block} {
  set tree [dict create]
  set sinks 0
  foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "FAIL eco_clock_tree: clock port $port is missing or unconnected"
      exit 1
    }
    set queue [list [list [$bterm getNet] $port]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry net driver
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set passes [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] ||
          ([regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK")}]
        if {!$passes} {
          incr sinks
          continue
        }
        if {[dict exists $tree [$inst getName]]} continue
        dict set tree [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] $driver]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [$inst getName]]
          }
        }
      }
    }
  }
  return [list $tree $sinks]
}

set base_block [load_block $::env(BASE_DEF)]
set dbu [$base_block getDbUnitsPerMicron]
lassign [clock_tree $base_block] base base_sinks
lassign [clock_tree [load_block $::env(ECO_DEF)]] eco eco_sinks
puts "clock tree cells: base [dict size $base], ECO [dict size $eco]"
puts "clock sinks:      base $base_sinks, ECO $eco_sinks"

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc describe {cell} {
  lassign $cell master x y orient driver
  return "$master at ([um $x], [um $y]) $orient, driven by $driver"
}

set differences 0
proc difference {text} {
  global differences
  puts "  $text"
  incr differences
}

dict for {name cell} $base {
  if {![dict exists $eco $name]} {
    difference "removed $name: [describe $cell]"
    continue
  }
  lassign $cell master x y orient driver
  lassign [dict get $eco $name] eco_master eco_x eco_y eco_orient eco_driver
  if {$master ne $eco_master} { difference "resized $name: $master in the base, $eco_master in the ECO" }
  if {$x != $eco_x || $y != $eco_y} {
    difference "moved $name: ([um $x], [um $y]) in the base, ([um $eco_x], [um $eco_y]) in the ECO"
  }
  if {$orient ne $eco_orient} { difference "turned $name: $orient in the base, $eco_orient in the ECO" }
  if {$driver ne $eco_driver} { difference "rewired $name: driven by $driver in the base, by $eco_driver in the ECO" }
}
dict for {name cell} $eco {
  if {![dict exists $base $name]} { difference "added $name: [describe $cell]" }
}

if {$differences > 0} {
  puts "FAIL eco_clock_tree: $differences differences from the base tree"
  exit 1
}
puts "PASS eco_clock_tree: [dict size $eco] tree cells match the base in name, master, place, orientation and driver"
