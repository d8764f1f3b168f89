set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bank 6 turned upright, as in the case that blocked bank 5's pins
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} { lappend banks [list [$inst getName] $inst] }
}
set bank6 [lindex [lsort -dictionary -index 0 $banks] 6 1]
$bank6 setPlacementStatus PLACED
$bank6 setOrient R90

# a flop dropped into bank 5's pin channel
set bank5 [[lindex [lsort -dictionary -index 0 $banks] 5 1] getBBox]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$bank5 xMin] + 100 * $dbu}] [expr {[$bank5 yMax] + 10 * $dbu}]
    break
  }
}

# an input pin moved to the north edge east of bank 2
set die [$block getDieArea]
set bterm [$block findBTerm "s_axis_tdata\[0\]"]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  set x [expr {[$die xMax] - 50 * $dbu}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
}

# the first two flops of chain 5 moved to the head of chain 6, so that the two
# differ by at least three flops whatever their lengths before
proc first_flop {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  error "no scan flop behind [$net getName]"
}

proc move_first_flop {block from to} {
  set moved_in [first_flop [[$block findBTerm "scan_in\[$from\]"] getNet]]
  set moved [$moved_in getInst]
  set after_moved [first_flop [[$moved findITerm Q] getNet]]
  set from_net [$moved_in getNet]
  $after_moved disconnect
  $after_moved connect $from_net
  set to_in [first_flop [[$block findBTerm "scan_in\[$to\]"] getNet]]
  set to_net [$to_in getNet]
  $to_in disconnect
  $to_in connect [[$moved findITerm Q] getNet]
  $moved_in disconnect
  $moved_in connect $to_net
}

move_first_flop $block 5 6
move_first_flop $block 5 6

# chain 3 cut at its scan input
[$block findBTerm "scan_in\[3\]"] disconnect

write_def $::env(DAMAGED_DEF)
