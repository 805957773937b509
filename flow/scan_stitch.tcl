# SCAN CHAINS
# The scan flops are cut into SCAN_CHAINS chains of equal length by their x position after global
# placement. Each chain runs north through the west half of its slab and back south through the
# east half, in bands of 20 um that alternate direction, so that it starts and ends near the
# scan pins on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr { 20 * $dbu }]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine order of flops {x y inst}: bands by y, upward or downward, x alternating per band
proc serpentine { flops band upward } {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list [expr { $upward ? $row : -$row }] $along $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $flop 2 }]
}

# A buffer at a port, from the port's net to a new net, placed at the pin
proc port_buffer { bterm input_net output_net name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax], [$pin xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax], [$pin yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a net that drives nothing, with the cells that drive only it
proc remove_dead_drivers { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    lappend flops [concat [center $inst] [list $inst]]
  }
}
set flops [lsort -integer -index 0 $flops]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set slab [lrange $flops [expr { $chain * [llength $flops] / $chain_count }] \
    [expr { ($chain + 1) * [llength $flops] / $chain_count - 1 }]]
  set half [expr { [llength $slab] / 2 }]
  set order [concat \
    [serpentine [lrange $slab 0 [expr { $half - 1 }]] $band 1] \
    [serpentine [lrange $slab $half end] $band 0]]

  # A synchronizer's first stage must not drive scan_out, so no synchronizer flop ends a chain
  set last [expr { [llength $order] - 1 }]
  while { [string match *u_reset_sync* [[lindex $order $last] getName]] } {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Scan input through a port buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set shift_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  port_buffer $scan_in $in_net $shift_net scan_in_buffer_$chain

  # Flops in order
  foreach inst $order {
    [$inst findITerm SCD] connect $shift_net
    set shift_net [[$inst findITerm Q] getNet]
    if { $shift_net eq "NULL" } {
      set shift_net [odb::dbNet_create $block "[$inst getName]_q"]
      [$inst findITerm Q] connect $shift_net
    }
  }

  # Scan output: the port leaves its constant driver for a buffer from the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $constant_net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  port_buffer $scan_out $shift_net $out_net scan_out_buffer_$chain
  utl::info FLW 531 "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Scan enable through a port buffer, which the flow's port buffering skips under case analysis
set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
set buffered_net [odb::dbNet_create $block scan_enable]
foreach iterm [$enable_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered_net
}
port_buffer $scan_enable $enable_net $buffered_net scan_enable_buffer

# Port and scan buffers join the supply nets
global_connect
