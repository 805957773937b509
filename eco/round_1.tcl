# ROUND 1: SLEW, THEN SETUP BY SIZING
# Every driver of a net over its slew limit at 7.13 ns gets a buffer next to its pin that takes
# over the net: on run route-6 a gate 970 um from a write-data register drove 2.67 ns against
# 2.51 ns. Setup is then repaired by sizing and pin swaps only, so that the round adds no buffer
# of its own on the paths, and hold is repaired at both corners.
source [file join [file dirname [info script]] rounds.tcl]
eco_open

with_output_to_variable violators { report_check_types -max_slew -violators }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drivers [dict create]
foreach line [split $violators "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set split [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr { $split - 1 }]]]]
  }
  set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set drivers [$net getName] $iterm
    }
  }
}

set count 0
dict for {net_name driver} $drivers {
  if { [string first "\\\[" $net_name] < 0 } {
    set net_name [string map {[ \\[ ] \\]} $net_name]
  }
  set xy [$driver getAvgXY]
  set location [list [expr { [lindex $xy 1] / double($dbu) }] [expr { [lindex $xy 2] / double($dbu) }]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -location $location \
    -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
  puts $::eco_report "slew: buffer at the driver of $net_name"
  incr count
}

repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.02 -verbose

eco_close
