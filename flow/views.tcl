set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# one corner a session, so that each view gets its own corner's delays
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty [lindex [glob $platform/lib/${macro}_[lindex [split $corner _] 0]_*.lib] 0]
}
read_db $::env(LAYOUT_DB)

# The model must not carry the driving cell of the block's own budget, so the
# hand-off constraints are read without that line.
set stream [open $views/ddce_func.sdc]
set functional [regsub -all -line {^set_driving_cell .*$} [read $stream] {}]
close $stream
set model_sdc $::env(VIEW_WORK)/model_${corner}.sdc
set stream [open $model_sdc w]
puts $stream $functional
close $stream
read_sdc $model_sdc

# every reference register of the hand-off constraints is in this layout
foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $functional] {
  if {[llength [get_pins $pin]] != 1} {
    puts "Error: reference pin $pin is not in the layout"
    exit 1
  }
}
read_spef $views/ddce_${corner}.spef
set_propagated_clock [all_clocks]

# the source latency is the chip's
set_clock_latency -source 0 [all_clocks]
set model $views/ddce_${corner}.lib
write_timing_model -library_name ddce_${corner} $model

# The writer gives the cell the sum of its instances' areas and no operating
# conditions. The chip reads the footprint from the area and the corner from
# the conditions, so both are set here from the outline and the corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDefUnits]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
set stream [open $model]
set text [read $stream]
close $stream
if {[regsub {(cell \("ddce"\) \{\s*area : )[0-9.]+;} $text "\\1$footprint;" text] != 1} {
  puts "Error: no area of cell ddce in $model"
  exit 1
}
if {![regexp {nom_process : ([0-9.]+);\s*nom_temperature : (-?[0-9.]+);\s*nom_voltage : ([0-9.]+);\n} $text nominal process temperature voltage]} {
  puts "Error: no nominal conditions in $model"
  exit 1
}
set conditions "$nominal\n  operating_conditions ($corner) {\n    process : $process;\n    temperature : $temperature;\n    voltage : $voltage;\n  }\n  default_operating_conditions : $corner;\n"
set text [string map [list $nominal $conditions] $text]
set stream [open $model w]
puts -nonewline $stream $text
close $stream

if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $views/ddce.lef
}
