set corner $::env(ECO_TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_DB)

set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_TIMING_SPEF)

set mode [file rootname [file tail $::env(ECO_TIMING_SDC)]]
set check [expr {$corner eq "fast" ? "min" : "max"}]
set worst [worst_slack -$check]
puts [format "slack %-18s %-5s %s worst %.3f ns, total %.3f ns" $mode $corner \
  [expr {$check eq "max" ? "setup" : "hold"}] $worst [total_negative_slack -$check]]

# stream ports
set demapper [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set fft [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
report_checks -path_delay $check -to $demapper -format end -group_path_count 3
report_checks -path_delay $check -from [get_ports m_axis_tready] -format end -group_path_count 3
report_checks -path_delay $check -from $fft -format end -group_path_count 3
report_checks -path_delay $check -to $demapper -fields {slew cap fanout}
report_checks -path_delay $check
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$worst < 0} {
  utl::error ECO 20 "negative slack in $mode at the $corner corner"
}
