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

# chain 3 cut at its scan input
[$block findBTerm "scan_in\[3\]"] disconnect

write_def $::env(DAMAGED_DEF)
