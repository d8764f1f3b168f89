set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Clocks are ideal here. Port budgets count from the mean clock arrival, so
# the tree's insertion delay cancels on port paths, and register to register
# paths see only its skew, which the uncertainty and the tree's own target cover.
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
