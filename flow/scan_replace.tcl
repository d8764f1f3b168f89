# The swap is done in the database, not by the DFT commands, because those stop
# once the power grid exists and their stitching ignores synchronizers.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdfrbpq_* [$master getName]] && ![string match sg13g2_slgcp_* [$master getName]] && [$master getType] ne "BLOCK"} {
    utl::warn FLW 910 "[$inst getName] ([$master getName]) has no scan twin and stays off the chains"
    incr left
  }
}
utl::info FLW 911 "$swapped flops replaced by sg13g2_sdfrbpq_1, $left sequential cells left"
