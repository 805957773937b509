# One repair round against the parasitics that sign-off extracts from the routed layout, with both
# corners loaded and each corner's SPEF read for it. flow/repair.sh runs it twice (REPAIR_PASS):
# "repair" on the routed database, with buffering, and "touch-up" on the result of the first, by
# sign-off's extraction of that result, which takes out the rebuffer chains that the first pass's
# timing repair strung and repairs setup by sizing and pin swaps only. New and resized cells are legalized with all
# other cells locked, and only the nets whose pins changed or moved lose their wires before the
# incremental global and detailed route. flow/antennas.tcl then repairs antennas and fills.

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "post_route: $name is not set"
  }
  return $::env($name)
}

set pass [need REPAIR_PASS]
if { $pass ni { repair touch-up } } {
  error "post_route: REPAIR_PASS is $pass, neither repair nor touch-up"
}
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/corner_libs.tcl
read_both_corners
read_db [need REPAIR_ODB]
set ::clock_tree_built 1
read_sdc [need REPAIR_SDC]
set_propagated_clock [all_clocks]
set_dont_use [need DONT_USE_CELLS]

set report [open [need REPAIR_REPORT] a]
proc figures { label } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set line [format "%-7s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns, slew violations %d, capacitance violations %d" \
    $label [expr { $setup * 1e9 }] [expr { $tns * 1e9 }] [expr { $hold * 1e9 }] $slew $cap]
  puts $::report $line
  flush $::report
  utl::info FLW 600 $line
}

# STATE BEFORE THE EDITS
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source [need FASTROUTE_TCL]
global_route -start_incremental

# REBUFFER CHAINS (flow/rebuffer_chains.tcl)
source $root/flow/rebuffer_chains.tcl
lassign [remove_rebuffer_chains $report] removed chains unchained_nets
set line "rebuffer chains: $chains of four or more, $removed cells removed"
puts $report $line
utl::info FLW 609 $line

# PARASITICS
# Every net gets the placement estimate first, and the SPEF then replaces it on the routed nets.
# The resizer re-estimates the nets that it changes. With the SPEF alone it judged them by
# wire-load models, and the fanout buffers that repair_design added cost 1.37 ns of setup unseen
# (run route-4). The estimate follows the start of incremental routing, which stops with
# EST-0104 otherwise.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow [need REPAIR_SPEF_SLOW]
read_spef -corner fast [need REPAIR_SPEF_FAST]

figures before

# PORT REGISTER CLOCKS
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock arrival at every
# corner (3% of the period or 500 ps, with macros). The tree builder balances free branches against
# branches behind clock gates only coarsely: on run route-7 two leaves of the free tree, one with
# in_ready and the ingress peek registers, one with out_valid, were clocked 0.70 to 0.86 ns before
# the mean of 3.41 ns at the slow corner, while the other port registers lay within 0.13 ns of it.
# In the first pass, each leaf net that clocks a port register more than 0.3 ns before the mean
# (latest arrival, slow corner) gets delay cells between its driver and its loads, one at a time
# until it is within 0.4 ns, and then a buffer that drives the leaf; the hold repair below follows.
proc port_registers { } {
  set clock_pins [dict create]
  set inputs [get_ports -quiet {in_* out_*} -filter "direction == input"]
  set outputs [get_ports -quiet {in_* out_*} -filter "direction == output"]
  if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
    error "post_route: no stream ports found"
  }
  # The paths of one find_timing_paths are read before the next call, which frees them.
  foreach side { from to } {
    if { $side eq "from" } {
      set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $outputs -path_delay max -group_path_count 10000 \
        -endpoint_path_count 50 -unique_paths_to_endpoint]
    }
    foreach path $paths {
      set pin [get_property $path [expr { $side eq "from" ? "endpoint" : "startpoint" }]]
      if { [get_property $pin is_port] } {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if { [get_property $clock_pin is_clock] } {
          dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $clock_pins]
}

proc mean_register_arrival { } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "post_route: no register clock pins"
  }
  return [expr { $sum / $count }]
}

proc balance_port_registers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_register_arrival]
  set registers [port_registers]
  set leaves [dict create]
  set late 0
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival > $mean + 0.3 } {
      incr late
    }
    if { $arrival < $mean - 0.3 } {
      set net [get_nets -of_objects $pin]
      dict set leaves [get_full_name $net] $pin
    }
  }
  set inserted 0
  dict for {net_name pin} $leaves {
    set before [get_property $pin arrival_max_rise]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set xy [[sta::sta_to_db_pin $driver] getAvgXY]
    set location [list [expr { [lindex $xy 1] / double($dbu) }] [expr { [lindex $xy 2] / double($dbu) }]]
    set stages 0
    while { [get_property $pin arrival_max_rise] < $mean - 0.4 && $stages < 3 } {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -location $location \
        -buffer_name port_clock_delay_$inserted -net_name port_clock_net_$inserted
      incr inserted
      incr stages
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $location \
      -buffer_name port_clock_buffer_$inserted -net_name port_clock_net_$inserted
    incr inserted
    set line [format "port register clocks: leaf %s (%s) from %.3f to %.3f ns against a mean of %.3f ns, %d delay cells" \
      $net_name [get_full_name $pin] $before [get_property $pin arrival_max_rise] $mean $stages]
    puts $::report $line
    utl::info FLW 610 $line
  }
  set line [format "port register clocks: %d port registers, mean arrival %.3f ns, %d leaves delayed, %d registers more than 0.3 ns late" \
    [llength $registers] $mean [dict size $leaves] $late]
  puts $::report $line
  utl::info FLW 611 $line
}
if { $pass eq "repair" } {
  balance_port_registers
}

# REPAIR
repair_design -slew_margin [need SLEW_MARGIN] -cap_margin [need CAP_MARGIN] -verbose

# CAPACITANCE LEFT OVER
# repair_design leaves some long routed nets over the limit (macro outputs at the fast corner,
# lane write-back registers). Each such driver gets a buffer next to its pin that takes over the
# net.
set buffered 0
proc buffer_capacitance_violators { round } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  with_output_to_variable violators { report_check_types -max_capacitance -violators }
  set drivers {}
  foreach line [split $violators "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      lappend drivers $pin_name
    }
  }
  foreach pin_name [lsort -unique $drivers] {
    set split [string last "/" $pin_name]
    set inst_name [string range $pin_name 0 [expr { $split - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]]

    # The database keeps the escapes of flattened names; bus nets need them added for the lookup
    set net_name [[$iterm getNet] getName]
    if { [string first "\\\[" $net_name] < 0 } {
      set net_name [string map {[ \\[ ] \\]} $net_name]
    }
    set xy [$iterm getAvgXY]
    set location [list [expr { [lindex $xy 1] / double($dbu) }] [expr { [lindex $xy 2] / double($dbu) }]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -location $location \
      -buffer_name repair_load_buffer_$::buffered -net_name repair_load_net_$::buffered
    incr ::buffered
  }
  set line "capacitance, $round: [llength [lsort -unique $drivers]] drivers over the limit after repair_design, buffered at the pin"
  puts $::report $line
  utl::info FLW 603 $line
}
buffer_capacitance_violators first

# MACRO OUTPUTS NEAR THEIR LIMIT
# repair_design does not buffer nets driven by a macro, and the SPEF of the routed database runs
# a few percent below what sign-off extracts after the incremental route: in run route-4 two read
# data nets at 60 to 62 fF ended at 66 and 71 fF against the macros' 64 fF. Every macro output
# net above the repair's capacitance margin therefore gets a buffer at the pin.
set macro_output_limit 0.064
proc buffer_macro_outputs_near_limit { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bound [expr { $::macro_output_limit * (1.0 - [need CAP_MARGIN] / 100.0) }]
  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net_name [[$iterm getNet] getName]
      if { [string first "\\\[" $net_name] < 0 } {
        set net_name [string map {[ \\[ ] \\]} $net_name]
      }
      sta::redirect_string_begin
      report_net -digits 5 $net_name
      set text [sta::redirect_string_end]
      if { ![regexp {Total capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> capacitance range upper] } {
        error "post_route: no capacitance of net $net_name"
      }
      if { $upper ne "" } {
        set capacitance $upper
      }
      if { $capacitance <= $bound } {
        continue
      }
      set xy [$iterm getAvgXY]
      set location [list [expr { [lindex $xy 1] / double($dbu) }] [expr { [lindex $xy 2] / double($dbu) }]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -location $location \
        -buffer_name repair_macro_buffer_$count -net_name repair_macro_net_$count
      incr count
    }
  }
  set line "macro outputs: $count nets above [format %.1f [expr { $bound * 1000 }]] fF buffered at the pin"
  puts $::report $line
  utl::info FLW 605 $line
}
buffer_macro_outputs_near_limit

# SLEW LEFT OVER
# repair_design left a weak gate driving a write-data register about 970 um away at 2.67 ns
# against 2.51 ns (run route-6). The driver of each net still over its slew limit gets a buffer
# next to its pin that takes over the net.
proc buffer_slew_violators { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  with_output_to_variable violators { report_check_types -max_slew -violators }
  set drivers [dict create]
  foreach line [split $violators "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set split [string last "/" $pin_name]
    set inst_name [string range $pin_name 0 [expr { $split - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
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
      -buffer_name repair_slew_buffer_$count -net_name repair_slew_net_$count
    incr count
  }
  set line "slew: $count drivers over the limit after repair_design, buffered at the pin"
  puts $::report $line
  utl::info FLW 607 $line
}

# FANOUT LEFT OVER
# repair_design left a wire buffer driving 11 mask pins of one macro (run route-4b), against the
# kit's fanout limit of 8. Such a driver keeps its nearest loads and hands the rest, by position,
# to new buffers of at most 8 loads each.
proc split_fanout_violators { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  with_output_to_variable violators { report_check_types -max_fanout -violators }
  set count 0
  foreach line [split $violators "\n"] {
    if { ![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+-?[0-9]*\s*\(VIOLATED\)} $line -> pin_name limit fanout] } {
      continue
    }
    set split [string last "/" $pin_name]
    set inst_name [string range $pin_name 0 [expr { $split - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    set driver [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]]
    set driver_xy [$driver getAvgXY]
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set xy [$iterm getAvgXY]
        set distance [expr { abs([lindex $xy 1] - [lindex $driver_xy 1]) + abs([lindex $xy 2] - [lindex $driver_xy 2]) }]
        lappend loads [list $distance $iterm]
      }
    }
    set loads [lmap entry [lsort -integer -index 0 $loads] { lindex $entry 1 }]
    set buffers [expr { int(ceil(([llength $loads] - $limit) / double($limit - 1))) }]
    set keep [expr { $limit - $buffers }]
    set moved [lrange $loads $keep end]
    for { set first 0 } { $first < [llength $moved] } { incr first $limit } {
      set group [lrange $moved $first [expr { $first + $limit - 1 }]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        set load_inst [[$iterm getInst] getName]
        if { [string first "\\\[" $load_inst] < 0 } {
          set load_inst [string map {[ \\[ ] \\]} $load_inst]
        }
        lappend pins [get_pins "$load_inst/[[$iterm getMTerm] getName]"]
        set xy [$iterm getAvgXY]
        set sum_x [expr { $sum_x + [lindex $xy 1] }]
        set sum_y [expr { $sum_y + [lindex $xy 2] }]
      }
      set location [list [expr { $sum_x / [llength $group] / double($dbu) }] [expr { $sum_y / [llength $group] / double($dbu) }]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
        -buffer_name repair_fanout_buffer_$count -net_name repair_fanout_net_$count
      incr count
    }
  }
  set line "fanout: $count buffers added"
  puts $::report $line
  utl::info FLW 606 $line
}

# SETUP AND HOLD
# The touch-up pass repairs setup by sizing and pin swaps alone, so that it strings no new chain.
if { $pass eq "repair" } {
  repair_timing -setup -setup_margin [need SETUP_MARGIN] -verbose
} else {
  repair_timing -setup -setup_margin [need SETUP_MARGIN] -sequence "sizeup,swap" -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin [need HOLD_MARGIN] -verbose

# DESIGN RULES AFTER THE TIMING REPAIR
# Hold cells and unbuffering of the timing repair can leave new slew, fanout or capacitance
# misses: in run route-4b a macro data pin ended 1 ps over its slew limit and a wire buffer drove
# 11 loads against the kit's 8. A second pass of repair_design takes them.
repair_design -slew_margin [need SLEW_MARGIN] -cap_margin [need CAP_MARGIN] -verbose
buffer_capacitance_violators second
buffer_slew_violators
split_fanout_violators
with_output_to_variable fanout_violators { report_check_types -max_fanout -violators }
if { [string first VIOLATED $fanout_violators] >= 0 } {
  puts $fanout_violators
  utl::warn FLW 604 "fanout violations left after repair_design"
}
figures repaired

# LEGALIZATION OF NEW AND RESIZED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set moved 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set line "edits: [llength $changed] cells new or resized, $moved cells new, resized or moved, [dict size $nets] nets to route, $destroyed wires removed"
puts $report $line
utl::info FLW 601 $line

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc [need REPAIR_DRC]

# Every net of a removed chain must have been routed again.
foreach name $unchained_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    utl::error FLW 608 "net $name of a removed rebuffer chain has no wire after routing"
  }
}
close $report
write_db [need REPAIR_OUT]
