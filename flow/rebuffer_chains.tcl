# REBUFFER CHAINS
# Timing repair can string rebuffer cells one after another on a side path: run route-7 came to
# detailed routing with 37 of them in a row on a lane's accumulate path, which then failed by
# 0.47 ns on their delay alone, and its post-route repair strung another 36 on the same path.
# Chains of four or more single-fanout rebuffer cells are taken out: the loads at a chain's end
# move to the net that drives it, and the chain's cells and nets are deleted. remove_buffers stops
# inside incremental routing with GRT-0703, and a net that changes ahead of incremental routing is
# not routed again (route-7's first two repair runs), so this runs after global_route
# -start_incremental. The driving net loses its wire and is renamed, so that a SPEF of its old
# route leaves it on the placement estimate. Sourced by flow/post_route.tcl and eco/rounds.tcl.
#
# Returns a list: cells removed, chains removed, names of the renamed driving nets. Each chain is
# written to the open channel given.
proc remove_rebuffer_chains { channel } {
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
  set renamed {}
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
    lappend renamed [$input_net getName]
    puts $channel "rebuffer chain: [llength $chain] cells from $start removed, loads on [$input_net getName]"
    incr chains
    incr removed [llength $chain]
  }
  return [list $removed $chains $renamed]
}
