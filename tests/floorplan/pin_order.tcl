set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the order file's pins, with two of them swapped when SWAP names two positions
set stream [open $::env(PIN_ORDER)]
set order {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend order $line }
}
close $stream
if {[info exists ::env(SWAP)] && $::env(SWAP) ne ""} {
  lassign $::env(SWAP) first second
  set held [lindex $order $first]
  lset order $first [lindex $order $second]
  lset order $second $held
  puts "swapped [lindex $order $second] (position $first) and [lindex $order $first] (position $second)"
}

# output stream moved to the north edge, 4 um apart from 400 um west of the
# east corner, which lies east of the north memory strip
set x [expr {[$die xMax] - 400 * $dbu}]
foreach name $order {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
  }
  set x [expr {$x + 4 * $dbu}]
}

write_def $::env(DAMAGED_DEF)
