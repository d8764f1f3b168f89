set platform $::env(PLATFORM_DIR)
set limit_pct 4.0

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
    puts "FAIL eco_disturbed: $path could not be read"
    exit 1
  }
  return [$chip getBlock]
}

# Standard cells are instances of class CORE, antenna diodes and tie cells
# included. Macros and filler cells (CORE SPACER: sg13g2_fill_*, sg13g2_decap_*)
# are left out, because the router places fill afresh after every change.
proc standard_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set base [standard_cells [load_block $::env(BASE_DEF)]]
set eco [standard_cells [load_block $::env(ECO_DEF)]]

# classes
# Each disturbed instance is counted once: resized if its master changed,
# whether or not it also moved, and moved if only its place or orientation did.
set added {}
set removed {}
set resized {}
set moved {}
dict for {name place} $eco {
  if {![dict exists $base $name]} { lappend added $name }
}
dict for {name place} $base {
  if {![dict exists $eco $name]} {
    lappend removed $name
    continue
  }
  set after [dict get $eco $name]
  if {[lindex $place 0] ne [lindex $after 0]} {
    lappend resized $name
  } elseif {[lrange $place 1 end] ne [lrange $after 1 end]} {
    lappend moved $name
  }
}

set total [dict size $base]
if {$total == 0} {
  puts "FAIL eco_disturbed: the base layout has no standard cells"
  exit 1
}
set disturbed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set ratio [expr {100.0 * $disturbed / $total}]

puts "disturbed standard cells (class CORE, fillers and macros left out), against the base's count"
puts [format "  base cells:  %7d" $total]
puts [format "  ECO cells:   %7d" [dict size $eco]]
foreach class {added removed resized moved} {
  set names [set $class]
  set examples [lrange [lsort $names] 0 4]
  puts [format "  %-8s     %7d  %s" $class [llength $names] [join $examples " "]]
}
puts [format "  disturbed:   %7d, %.2f%% of the base (limit %.1f%%)" $disturbed $ratio $limit_pct]

if {$ratio > $limit_pct} {
  puts [format "FAIL eco_disturbed: %.2f%% of the standard cells disturbed, above %.1f%%" $ratio $limit_pct]
  exit 1
}
puts [format "PASS eco_disturbed: %.2f%% of the standard cells disturbed" $ratio]
