set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# netlist
# The flow's netlist leaves out the antenna diodes, which the layout and the
# parasitics hold. Only the filler and decap cells are left out here.
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $views/ddce.v

# pin order, written only where the revision has no committed file
if {[info exists ::env(VIEW_PIN_ORDER)]} {
  set die [$block getDieArea]
  set edges {west {} south {} east {} north {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [list west [expr {$x - [$die xMin]}] $y] [list south [expr {$y - [$die yMin]}] $x] \
      [list east [expr {[$die xMax] - $x}] $y] [list north [expr {[$die yMax] - $y}] $x]]
    lassign [lindex [lsort -integer -index 1 $gaps] 0] edge gap along
    dict lappend edges $edge [list $along [$bterm getName]]
  }
  set stream [open $::env(VIEW_PIN_ORDER) w]
  foreach {edge direction} {west "south to north" south "west to east" east "south to north" north "west to east"} {
    puts $stream "# $edge edge, $direction"
    foreach pin [lsort -integer -index 0 [dict get $edges $edge]] {
      puts $stream [lindex $pin 1]
    }
  }
  close $stream
}

# parasitics
# The kit's rules hold one nominal model. The slow corner takes it with
# resistance and capacitance 12 % higher and the fast corner 12 % lower, which
# gives the wire capacitance of sign-off's corners. Each adjust_rc scales the
# extracted values, not the last scaled ones.
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $views/ddce_typ_1p20V_25C.spef
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/ddce_slow_1p08V_125C.spef
adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/ddce_fast_1p32V_m40C.spef
