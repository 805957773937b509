# Steps that every stepping-B round shares. A round script sources this file, calls eco_open,
# makes its edits and calls eco_close.

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco: $name is not set"
  }
  return $::env($name)
}

# Liberty of both corners, the previous round's database, the 7.13 ns constraints and sign-off's
# extraction of that database. Nets that a round changes fall back to the placement estimate,
# which is set first and which the SPEF then replaces on every routed net.
proc eco_open { } {
  source [file join [file dirname [file dirname [file normalize [info script]]]] scripts corner_libs.tcl]
  read_both_corners
  read_db [need ECO_ODB]
  set ::clock_tree_built 1
  read_sdc [need ECO_SDC]
  set_propagated_clock [all_clocks]
  set_dont_use [need DONT_USE_CELLS]

  set ::eco_report [open [need ECO_REPORT] w]
  set block [ord::get_db_block]
  remove_fillers
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  source [need FASTROUTE_TCL]
  global_route -start_incremental
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  read_spef -corner slow [need ECO_SPEF_SLOW]
  read_spef -corner fast [need ECO_SPEF_FAST]
  eco_figures before
}

proc eco_figures { label } {
  set line [format "%-7s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns, slew violations %d, capacitance violations %d" \
    $label [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { [sta::worst_slack_cmd min] * 1e9 }] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  puts $::eco_report $line
  flush $::eco_report
  utl::info FLW 700 $line
}

# Changed cells are legalized with every other cell locked; nets whose pins changed or moved lose
# their wires and are routed again incrementally.
proc eco_close { } {
  set block [ord::get_db_block]
  eco_figures edited

  set changed {}
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_before $name] } {
      lappend changed $inst
      incr added
    } elseif { [lindex [dict get $::eco_before $name] 0] ne [[$inst getMaster] getName] } {
      lappend changed $inst
      incr resized
    }
  }
  set removed 0
  dict for {name state} $::eco_before {
    if { [$block findInst $name] eq "NULL" } {
      incr removed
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

  set moved 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { [dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $state } {
      continue
    }
    if { [dict exists $::eco_before $name] && [lrange [dict get $::eco_before $name] 1 2] ne [lrange $state 1 2] } {
      incr moved
    }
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
  set line "cells added $added, removed $removed, resized $resized, moved $moved; [dict size $nets] nets to route, $destroyed wires removed"
  puts $::eco_report $line
  utl::info FLW 701 $line

  # Route-7's round 3 stopped here with GRT-0116 (congestion) after resizing 15 cells and moving 8
  # near lane 2. The incremental route is let finish with the congestion written to a report; its
  # overflow is counted into the round's report, and the detailed route and sign-off's routing
  # and DRC checks judge the result.
  set congestion "[need ECO_REPORT].congestion.rpt"
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  set overflow 0
  if { [file exists $congestion] } {
    set channel [open $congestion r]
    set overflow [regexp -all -line {^\s*violation type: Horizontal congestion|^\s*violation type: Vertical congestion} [read $channel]]
    close $channel
  }
  set line "incremental global route: $overflow congestion markers"
  puts $::eco_report $line
  utl::info FLW 702 $line
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc [need ECO_DRC]
  foreach name $::eco_unchained_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getWire] eq "NULL" } {
      error "eco: net $name of a removed rebuffer chain has no wire after routing"
    }
  }
  close $::eco_report
  write_db [need ECO_OUT]
}

# Rebuffer chains (flow/rebuffer_chains.tcl, shared with the base's post-route repair) are taken
# out, and the SPEF is read again, which leaves the renamed driving nets on the placement estimate.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow rebuffer_chains.tcl]
proc eco_remove_rebuffer_chains { } {
  lassign [remove_rebuffer_chains $::eco_report] removed chains renamed
  lappend ::eco_unchained_nets {*}$renamed
  estimate_parasitics -placement
  read_spef -corner slow [need ECO_SPEF_SLOW]
  read_spef -corner fast [need ECO_SPEF_FAST]
  return $removed
}
set ::eco_unchained_nets {}

# Every driver of a net over its slew limit gets a buffer next to its pin that takes over the net.
proc eco_buffer_slew_drivers { } {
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
  return $count
}

# Setup by sizing and pin swaps only, so that a round adds no buffer of its own on the paths, then
# hold at both corners.
proc eco_size_setup_and_hold { } {
  repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.02 -verbose
}
