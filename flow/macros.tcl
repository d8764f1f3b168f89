set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# floorplan figures, in um
set bank_gap 60.0
set band_channel 120.0
set pin_channel 40.0
set halo 10.0

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set banks [instances_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set wait_buffers [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $banks] != 7 || [llength $wait_buffers] != 1} {
  utl::error FLW 901 "expected 7 banks and 1 wait buffer, found [llength $banks] and [llength $wait_buffers]"
}

# pin edge from the LEF
# Both memories have every signal pin on one long edge. Orientations below are
# chosen from that edge, so that a change of the view cannot turn a strip around.
proc pin_edge {master} {
  set height [$master getHeight]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] <= $height / 2} { incr low } else { incr high }
      }
    }
  }
  if {$low > 0 && $high > 0} {
    utl::error FLW 902 "[$master getName] has signal pins on both long edges"
  }
  return [expr {$low > 0 ? "south" : "north"}]
}

# Mirroring about the x axis (MX) turns the pin edge round and keeps the
# supply bars on Metal4 running north-south, so the Metal5 straps cross them.
proc orientation_for {master facing} {
  if {[pin_edge $master] eq $facing} { return R0 }
  return MX
}

set placed {}

proc place {inst x y facing} {
  upvar placed placed
  lappend placed $inst $facing
  set master [$inst getMaster]
  set orient [orientation_for $master $facing]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "[format {%-40s %-32s %9.2f %9.2f %s} [$inst getName] [$master getName] $x $y $orient]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set wait_master [[lindex $wait_buffers 0] getMaster]
set wait_height [expr {[$wait_master getHeight] / double($dbu)}]

# north strip, banks 0 to 2 from the west corner, pins south
set north_y [expr {$core_y1 - $bank_height}]
for {set b 0} {$b < 3} {incr b} {
  place [lindex $banks $b] [expr {$core_x0 + $b * ($bank_width + $bank_gap)}] $north_y south
}

# south strip, banks 3 to 5 from the east corner, pins north
for {set b 3} {$b < 6} {incr b} {
  set x [expr {$core_x1 - (6 - $b) * $bank_width - (5 - $b) * $bank_gap}]
  place [lindex $banks $b] $x $core_y0 north
}

# bank 6 above bank 5 and the wait buffer at the west end of the band, pins north
set band_y [expr {$core_y0 + $bank_height + $band_channel}]
place [lindex $banks 6] [expr {$core_x1 - $bank_width}] $band_y north
place [lindex $wait_buffers 0] $core_x0 $band_y north

# keep-outs
# Pin channels are hard blockages, so no cell can sit on the read and write buses.
# The strip gaps get soft blockages: global placement leaves them to routing,
# while repair buffers may still land there.
foreach {inst facing} $placed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$facing eq "south"} {
    create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 - $pin_channel}] [expr {$x1 + $halo}] $y0]
  } else {
    create_blockage -region [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $pin_channel}]]
  }
}

foreach {west east} {0 1 1 2 3 4 4 5} {
  set left [[lindex $banks $west] getBBox]
  set right [[lindex $banks $east] getBBox]
  create_blockage -soft -region [list \
    [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
    [expr {[$right xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
}

# capture registers
# The flops that take a memory's read data straight from its pins are held in
# a row just outside its pin channel, so that the read path after the access
# time is one short wire.
set capture_depth 60.0
foreach {inst facing} $placed {
  set members {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell ne $inst && [[$cell getMaster] isSequential] && [lsearch -exact $members $cell] < 0} {
        lappend members $cell
      }
    }
  }
  if {[llength $members] == 0} continue
  set box [$inst getBBox]
  if {$facing eq "south"} {
    set y1 [expr {[$box yMin] - int($pin_channel * $dbu)}]
    set y0 [expr {$y1 - int($capture_depth * $dbu)}]
  } else {
    set y0 [expr {[$box yMax] + int($pin_channel * $dbu)}]
    set y1 [expr {$y0 + int($capture_depth * $dbu)}]
  }
  set name "capture_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region $name]
  foreach cell $members {
    $group addInst $cell
  }
  utl::info FLW 904 "[llength $members] capture flops of [$inst getName] held beside its pin channel"
}

source [file join [file dirname [info script]] pins.tcl]
