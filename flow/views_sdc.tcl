set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)

# all three corners, so that the reference register is the one nearest the
# mean clock arrival at every corner
define_corners slow typ fast
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${name}.lib
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner $corner [lindex [glob $platform/lib/${macro}_${corner}_*.lib] 0]
  }
}
read_db $::env(LAYOUT_DB)
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_spef -corner $corner $views/ddce_${name}.spef
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

# The mode's file with the files it sources written in place. The sign-off
# helper is left out, and each clock arrival it gave becomes the clock and
# reference pin that it resolves to here.
proc expand {path} {
  set stream [open $path]
  set lines {}
  foreach line [split [string trimright [read $stream]] "\n"] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[string match /* $sourced]} {
        while {[string match "#*" [lindex $lines end]]} { set lines [lrange $lines 0 end-1] }
        lappend lines "# Port budgets count from the clock arrival at a reference register, the one" \
          "# nearest the mean arrival of its clock's registers in this layout."
        continue
      }
      lappend lines {*}[expand $sourced]
    } else {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

set arrivals {}
set output {}
foreach line [expand $::env(VIEW_MODE_SDC)] {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    lassign [at_mean_arrival $clock] clock_flag clock_name reference_flag pin
    if {$reference_flag ne "-reference_pin"} {
      puts "Error: no clock arrival for $clock in this layout"
      exit 1
    }
    dict set arrivals $name "-clock $clock_name -reference_pin \[get_pins {[get_full_name $pin]}\]"
    puts "$name: $clock_name from [get_full_name $pin]"
    continue
  }
  dict for {name words} $arrivals {
    set line [string map [list "{*}\$$name" $words] $line]
  }
  lappend output $line
}

set text [join $output "\n"]
if {[regexp -line {^\s*source\s.*|^\s*[^#\s].*\m(at_mean_arrival|mean_clock_arrival)\M.*} $text match]} {
  puts "Error: '$match' is left in the hand-off constraints"
  exit 1
}
set stream [open $::env(VIEW_SDC) w]
puts $stream $text
close $stream
