set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# one corner a session, so that each view gets its own corner's delays
foreach lib [glob $platform/lib/sg13g2_stdcell_${corner}.lib] {
  read_liberty $lib
}
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty [lindex [glob $platform/lib/${macro}_[lindex [split $corner _] 0]_*.lib] 0]
}
read_db $::env(LAYOUT_DB)

# The model must not carry the driving cell of the block's own budget, so the
# constraints are read without that line.
set stream [open constraints/ddce_interface.sdc]
set interface [regsub -all -line {^set_driving_cell .*$} [read $stream] {}]
close $stream
set stream [open constraints/ddce_func.sdc]
set functional [string map [list "source constraints/ddce_interface.sdc" $interface] [read $stream]]
close $stream
set stream [open $views/view_${corner}.sdc w]
puts $stream $functional
close $stream
read_sdc $views/view_${corner}.sdc
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

# the source latency is the chip's
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/ddce_${corner}.lib

if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $views/ddce.lef
}
