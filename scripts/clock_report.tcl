proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "clock_report: $name is not set"
  }
  return $::env($name)
}

set corner [need CLOCK_CORNER]
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libraries $corner
read_db [need CLOCK_ODB]
set ::clock_tree_built 1
read_sdc [need CLOCK_SDC]
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  if { ![file exists $::env(CLOCK_SPEF)] } {
    error "clock_report: no SPEF $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Arrivals are read from the timing graph, which is built first
report_tns -digits 3

proc arrival_ns { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path eq "NULL" } {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr { [$path arrival] * 1e9 }]
}

proc summary { name pins } {
  if { [llength $pins] == 0 } {
    error "clock_report: group $name is empty"
  }
  set values [lmap pin $pins { arrival_ns $pin }]
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set mean [expr { $sum / [llength $values] }]
  set min [lindex $sorted 0]
  set max [lindex $sorted end]
  return [dict create count [llength $values] min $min max $max mean $mean skew [expr { $max - $min }]]
}

# GROUPS
set block [ord::get_db_block]
set macro_pins {}
set register_pins {}
set bank_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lappend register_pins $pin
  if { [regexp {^(u_bank_|u_stage|u_results)} [$inst getName]] } {
    lappend bank_pins $pin
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach name { A_CLK B_CLK } {
      set iterm [$inst findITerm $name]
      if { $iterm ne "NULL" } {
        lappend macro_pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
}

# Registers that capture from or launch to the stream ports
set stream_inputs [get_ports -filter "direction == input" {in_* out_*}]
set stream_outputs [get_ports -filter "direction == output" {in_* out_*}]
set port_pins {}
foreach pin [get_fanout -from $stream_inputs -endpoints_only -flat] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { $inst ne "NULL" && ![[$inst getMaster] isBlock] } {
    set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
    if { [llength $clock_pin] == 1 } {
      lappend port_pins $clock_pin
    }
  }
}
foreach pin [get_fanin -to $stream_outputs -startpoints_only -flat] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { $inst ne "NULL" && ![[$inst getMaster] isBlock] } {
    set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
    if { [llength $clock_pin] == 1 } {
      lappend port_pins $clock_pin
    }
  }
}
set port_pins [lsort -unique $port_pins]

# HOLD CELLS AT MACRO INPUTS
# Buffers that repair named hold*, counted along each macro input's driver chain.
set hold_cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    while { $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match hold* [[$driver getInst] getName]] } {
        break
      }
      incr hold_cells
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
set hold_total [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]

# REPORT
set registers [summary registers $register_pins]
set banks [summary bank_registers $bank_pins]
set macros [summary macro_clock_pins $macro_pins]
set ports [summary port_registers $port_pins]

set out [open [need CLOCK_OUT] w]
puts $out "corner $corner"
puts $out "parasitics $parasitics"
foreach { name group } [list registers $registers bank_registers $banks macro_clock_pins $macros port_registers $ports] {
  dict with group {
    puts $out [format "%s count %d insertion_min_ns %.3f insertion_max_ns %.3f insertion_mean_ns %.3f skew_ns %.3f" \
      $name $count $min $max $mean $skew]
  }
}
puts $out [format "macro_lead_mean_ns %.3f" [expr { [dict get $banks mean] - [dict get $macros mean] }]]
puts $out [format "macro_lead_min_ns %.3f" [expr { [dict get $banks min] - [dict get $macros max] }]]
puts $out "hold_cells_at_macro_inputs $hold_cells"
puts $out "hold_cells_total $hold_total"
close $out
puts [exec cat [need CLOCK_OUT]]
