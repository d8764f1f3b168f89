set platform $::env(PLATFORM_DIR)
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
# Flops are limited to sg13g2_dfrbpq_1 so that every register has an exact scan twin (sg13g2_sdfrbpq_1).
read_liberty -dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(SYNTH_FILES)

# Registers keep their names and stay even where constant or equal, so that the
# sign-off RTL check can pair them one to one with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable synthesis can prove constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
