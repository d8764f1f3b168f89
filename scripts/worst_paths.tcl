set platform $::env(PLATFORM_DIR)
set corner $::env(PATH_CORNER)
set memory_corner [expr {$corner eq "fast_1p32V_m40C" ? "fast_1p32V_m55C" : $corner}]

read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_${memory_corner}.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# parasitics as sign-off extracted them for this corner
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# the worst path to each endpoint, ten endpoints in each path group
set side [expr {$::env(PATH_CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins fanout} -digits 3
