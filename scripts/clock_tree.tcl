proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "clock_tree: $name is not set"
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
    error "clock_tree: no SPEF $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as Metal4"
}
report_tns -digits 3

proc arrival_ns { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { [llength $pin] != 1 } {
    error "clock_tree: no timing pin for [[$iterm getInst] getName]"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return -1
  }
  return [expr { [$path arrival] * 1e9 }]
}

# Unit of a cell from its flat name: the first part, or the first two in a generate block
proc unit_of { name } {
  set parts [split [string map {\\ {}} $name] .]
  if { [llength $parts] < 2 } {
    return top
  }
  if { [string match g_* [lindex $parts 0]] } {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# WALK OF THE CLOCK NETWORK
# From the clock port through buffers, inverters, delay cells and clock gates down to the
# register and macro clock pins. Each sink keeps its buffer level, the nearest gate above it and
# the path of drivers.
set block [ord::get_db_block]
set out [open [need CLOCK_OUT] w]
puts $out "corner $corner"
puts $out "parasitics $parasitics"

set clock_net [[$block findBTerm clk] getNet]
set queue [list [list $clock_net 0 none 0]]
set tree_cells {}
set clock_nets [list $clock_net]
set sinks {}
array set gate_info {}
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net level gate gate_level
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      lappend sinks [list macro $inst $iterm $level $gate $gate_level]
      continue
    }
    set master_name [$master getName]
    if { [string match *slgcp* $master_name] || [string match *lgcp* $master_name] } {
      if { $pin ne "CLK" } {
        continue
      }
      set out_net [[$inst findITerm GCLK] getNet]
      set gate_info([$inst getName]) [list $level [arrival_ns $iterm] $master_name]
      lappend tree_cells [list $inst gate $level]
      if { $out_net ne "NULL" } {
        lappend clock_nets $out_net
        lappend queue [list $out_net [expr { $level + 1 }] [$inst getName] 0]
      }
      continue
    }
    if { [regexp {^sg13g2_(s?df|dll|dlh)} $master_name] } {
      if { $pin eq "CLK" || $pin eq "GATE" || $pin eq "GATE_N" } {
        lappend sinks [list register $inst $iterm $level $gate $gate_level]
      }
      continue
    }
    set outputs [lmap term [$inst getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }]
    if { [llength $outputs] != 1 } {
      puts $out "unknown_clock_load [$inst getName] $master_name $pin"
      continue
    }
    set out_net [[lindex $outputs 0] getNet]
    lappend tree_cells [list $inst buffer $level]
    if { $out_net ne "NULL" } {
      lappend clock_nets $out_net
      lappend queue [list $out_net [expr { $level + 1 }] $gate [expr { $gate_level + 1 }]]
    }
  }
}

# CELLS OF THE TREE
array set by_master {}
array set area_by_master {}
foreach cell $tree_cells {
  set master [[lindex $cell 0] getMaster]
  set name [$master getName]
  incr by_master($name)
  set area_by_master($name) [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
}
puts $out "\ntree_cells [llength $tree_cells]"
foreach name [lsort [array names by_master]] {
  puts $out [format "  %-24s %5d  %7.1f um2 each" $name $by_master($name) $area_by_master($name)]
}

# SINKS BY LEVEL AND GATE
array set level_count {}
array set gate_sinks {}
array set gate_levels {}
array set unit_arrivals {}
set register_arrivals {}
set macro_arrivals {}
foreach sink $sinks {
  lassign $sink kind inst iterm level gate gate_level
  set arrival [arrival_ns $iterm]
  if { $kind eq "macro" } {
    lappend macro_arrivals $arrival
    continue
  }
  set key [expr { $gate eq "none" ? "free" : "gated" }]
  incr level_count($key,$level)
  lappend register_arrivals [list $arrival [$inst getName] $gate $level]
  lappend unit_arrivals([unit_of [$inst getName]],$key) $arrival
  if { $gate ne "none" } {
    incr gate_sinks($gate)
    set gate_levels($gate,$gate_level) 1
  }
}
puts $out "\nregisters_by_level (buffer levels from the port, a gate counted as one)"
foreach key { free gated } {
  set line "  $key"
  foreach level [lsort -integer [lmap name [array names level_count $key,*] { lindex [split $name ,] 1 }]] {
    append line " L$level=$level_count($key,$level)"
  }
  puts $out $line
}

proc stats { values } {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [format "count %5d min %.3f mean %.3f max %.3f" [llength $values] [lindex $sorted 0] \
    [expr { $sum / [llength $values] }] [lindex $sorted end]]
}

set all [lmap entry $register_arrivals { lindex $entry 0 }]
set free [lmap entry $register_arrivals { expr { [lindex $entry 2] eq "none" ? [lindex $entry 0] : [continue] } }]
set gated [lmap entry $register_arrivals { expr { [lindex $entry 2] ne "none" ? [lindex $entry 0] : [continue] } }]
puts $out "\nregister_arrival_ns [stats $all]"
puts $out "free_register_arrival_ns [stats $free]"
puts $out "gated_register_arrival_ns [stats $gated]"
puts $out "macro_arrival_ns [stats $macro_arrivals]"

puts $out "\ngates (name, level of its clock pin, arrival at it, registers behind it, levels below it, their arrivals)"
foreach gate [lsort [array names gate_info]] {
  lassign $gate_info($gate) level arrival master
  set below [lsort -integer [lmap name [array names gate_levels $gate,*] { lindex [split $name ,] 1 }]]
  set values [lmap entry $register_arrivals { expr { [lindex $entry 2] eq $gate ? [lindex $entry 0] : [continue] } }]
  set count [expr { [info exists gate_sinks($gate)] ? $gate_sinks($gate) : 0 }]
  puts $out [format "  %-40s L%-2d %.3f  %5d regs  below L%s  %s" $gate $level $arrival $count \
    [join $below ,] [expr { $count ? [stats $values] : "" }]]
}

puts $out "\nunits (free and gated registers, arrivals)"
foreach name [lsort [array names unit_arrivals]] {
  puts $out [format "  %-28s %s" $name [stats $unit_arrivals($name)]]
}

# EARLY AND LATE REGISTERS
set sorted [lsort -real -index 0 $register_arrivals]
puts $out "\nearliest registers"
foreach entry [lrange $sorted 0 24] {
  puts $out [format "  %.3f L%-2d gate %-36s %s" [lindex $entry 0] [lindex $entry 3] [lindex $entry 2] [lindex $entry 1]]
}
puts $out "\nlatest registers"
foreach entry [lrange $sorted end-24 end] {
  puts $out [format "  %.3f L%-2d gate %-36s %s" [lindex $entry 0] [lindex $entry 3] [lindex $entry 2] [lindex $entry 1]]
}

# CLOCK WIRES
set names [lsort -unique [lmap net $clock_nets { $net getName }]]
puts $out "\nclock_nets [llength $names]"

# Routed length by layer over all clock nets, summed from the router's per-net report
if { [info exists ::env(CLOCK_WIRES)] && $::env(CLOCK_WIRES) ne "" } {
  report_wire_length -net [get_nets $names] -file $::env(CLOCK_WIRES) -detailed_route -verbose
  set wires [open $::env(CLOCK_WIRES)]
  set header {}
  array set layer_sum {}
  foreach line [split [read $wires] \n] {
    if { [string match "tool net*" $line] } {
      set header [lrange $line 2 end]
      continue
    }
    if { ![string match "drt:*" $line] } {
      continue
    }
    foreach name $header value [lrange $line 2 end] {
      set layer_sum($name) [expr { [info exists layer_sum($name)] ? $layer_sum($name) + $value : $value }]
    }
  }
  close $wires
  if { [llength $header] == 0 } {
    error "clock_tree: no routed clock wires in $::env(CLOCK_WIRES)"
  }
  set line "clock_wire_um"
  foreach name $header {
    append line [format " %s=%.0f" [regsub {_wl$} $name {}] $layer_sum($name)]
  }
  puts $out $line
}
close $out
puts [exec cat [need CLOCK_OUT]]
