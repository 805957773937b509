# One repair round against the parasitics that sign-off extracts from the routed layout, with both
# corners loaded and each corner's SPEF read for it. New and resized cells are legalized with all
# other cells locked, and only the nets whose pins changed or moved lose their wires before the
# incremental global and detailed route. flow/antennas.tcl then repairs antennas and fills.

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "post_route: $name is not set"
  }
  return $::env($name)
}

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/corner_libs.tcl
read_both_corners
read_db [need REPAIR_ODB]
set ::clock_tree_built 1
read_sdc [need REPAIR_SDC]
set_propagated_clock [all_clocks]
set_dont_use [need DONT_USE_CELLS]

set report [open [need REPAIR_REPORT] w]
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

# REBUFFER CHAINS
# Timing repair at global route can string rebuffer cells one after another on a side path: run
# route-7 came to detailed routing with 37 of them in a row on a lane's accumulate path, which then
# failed by 0.47 ns on their delay alone. Chains of four or more single-fanout rebuffer cells are
# taken out before the repair, which buffers those nets again only where they need it. The loads
# at a chain's end move to the net that drives it, and the chain's cells and nets are deleted.
# remove_buffers stops here with GRT-0703, and a net that changes ahead of incremental routing is
# not routed again (route-7's first two repair runs). The driving net is renamed, so that
# sign-off's SPEF of its old route leaves it on the placement estimate.
set unchained_nets {}
proc remove_rebuffer_chains { } {
  upvar unchained_nets unchained_nets
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks [$iterm getInst]
      }
    }
    if { [llength $sinks] == 1 && [string match rebuffer* [[lindex $sinks 0] getName]] } {
      dict set next [$inst getName] [[lindex $sinks 0] getName]
      dict set has_previous [[lindex $sinks 0] getName] 1
    }
  }

  set removed 0
  set chains 0
  dict for {start following} $next {
    if { [dict exists $has_previous $start] } {
      continue
    }
    set chain [list $start]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] < 4 } {
      continue
    }
    incr chains
    incr removed [llength $chain]

    set input_net [[[$block findInst $start] findITerm A] getNet]
    set output_net [[[$block findInst [lindex $chain end]] findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    foreach name $chain {
      set inst [$block findInst $name]
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
        odb::dbNet_destroy $output
      }
    }
    if { [$input_net getWire] ne "NULL" } {
      odb::dbWire_destroy [$input_net getWire]
    }
    $input_net rename "[$input_net getName]_unchained"
    lappend unchained_nets [$input_net getName]
  }
  set line "rebuffer chains: $chains of four or more, $removed cells removed"
  puts $::report $line
  utl::info FLW 609 $line
}
remove_rebuffer_chains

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

repair_timing -setup -setup_margin [need SETUP_MARGIN] -verbose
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
