set platform $::env(PLATFORM_DIR)
set insertion_limit 2.7
set skew_limit 0.6

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
if {[string match *.def $::env(LAYOUT_DB)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(LAYOUT_DB)
} else {
  read_db $::env(LAYOUT_DB)
}
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# every sink of clk: flop clock pins and the memories' A_CLK, behind any gate
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  lappend sinks $pin
}
foreach pin [get_pins -hierarchical */A_CLK] {
  if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    lappend sinks $pin
  }
}
set sinks [lsort -unique $sinks]

# latency of the rising edge at each sink, late arrival
set worst_name ""
set best_name ""
set worst -1e9
set best 1e9
set counted 0
set missing 0
set macro_pins 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    incr missing
    continue
  }
  incr counted
  if {[get_name $pin] eq "A_CLK" || [string match */A_CLK [get_full_name $pin]]} { incr macro_pins }
  if {$arrival > $worst} { set worst $arrival; set worst_name [get_full_name $pin] }
  if {$arrival < $best} { set best $arrival; set best_name [get_full_name $pin] }
}

puts [format "sinks of clk: %d (%d memory clock pins), %d without an arrival" $counted $macro_pins $missing]
if {$counted == 0} {
  puts "FAIL clock tree: no sink of clk has an arrival"
  exit 1
}
set skew [expr {$worst - $best}]
puts [format "insertion delay: %.3f ns at %s (limit %.1f)" $worst $worst_name $insertion_limit]
puts [format "earliest sink:   %.3f ns at %s" $best $best_name]
puts [format "skew:            %.3f ns (limit %.1f)" $skew $skew_limit]

set failed 0
if {$missing > 0} {
  puts "FAIL clock tree: $missing sinks have no arrival"
  set failed 1
}
if {$worst > $insertion_limit} {
  puts "FAIL insertion delay"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "FAIL skew"
  set failed 1
}
if {$failed} { exit 1 }
puts "PASS clock tree of clk at the slow corner"
