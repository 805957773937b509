# MACRO CLOCK BRANCH
# The clock port drives, besides the register tree, one root buffer next to the port. It drives a
# trunk to one buffer at the inner edge of each macro column, level with the middle of that
# column's clock pins, and each column buffer drives its column's macro clock pins
# (pre_cts.tcl took them off the clock net).
proc lecco_add_buffer { name master_name x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_X"]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

proc lecco_build_macro_branch { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set core_mid_x [expr { ([$core xMin] + [$core xMax]) / 2 }]

  set root [lecco_add_buffer clkbuf_macro_root sg13g2_buf_16 \
    [$port_box xMin] [expr { [$core yMin] + 10 * $dbu }] $clock_net]

  foreach side { west east } {
    set pins {}
    set inner_x [expr { $side eq "west" ? [$core xMin] : [$core xMax] }]
    set sum_y 0
    foreach iterm $::lecco_macro_clock_pins {
      set box [[$iterm getInst] getBBox]
      set west_column [expr { [$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] }]
      if { ($side eq "west") != $west_column } {
        continue
      }
      lappend pins $iterm
      set inner_x [expr { $side eq "west" ? max($inner_x, [$box xMax]) : min($inner_x, [$box xMin]) }]
      set sum_y [expr { $sum_y + [[$iterm getBBox] yMin] }]
    }
    set x [expr { $side eq "west" ? $inner_x + 30 * $dbu : $inner_x - 40 * $dbu }]
    set y [expr { $sum_y / [llength $pins] }]
    set column_net [lecco_add_buffer clkbuf_macro_$side sg13g2_buf_16 $x $y $root]
    foreach iterm $pins {
      $iterm connect $column_net
    }
    utl::info FLW 523 "Macro clock branch $side: [llength $pins] pins"
  }
}

# LONG LEAF WIRES
# The tree builder can give one leaf buffer sinks that placement spread along a macro's pin edge:
# on run route-6 a sg13g2_buf_16 drove 4 write-data registers of V0 over 180 x 330 um, and their
# clock pins read 171 ps at the typical corner against sign-off's 150 ps. Register tree wires
# longer than 200 um get a buffer. The macro branch is built after this, so it keeps its three stages.
repair_clock_nets -max_wire_length 200

lecco_build_macro_branch
detailed_placement
global_connect

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(LECCO_SDC)

# CLOCK WIRE ESTIMATE
# The platform's clock wire estimate has about four times the resistance of Metal4. On the tree
# of run route-4 it read register insertion as 1.51 ns at the fast corner, where extraction of
# the routed block gave 1.26 ns and a Metal4 estimate 1.24 ns.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# MACRO INPUT HOLD
# Hold at the macro data, address and control pins is left to the global-route and post-route
# repairs. The placement estimate reads the macro branch's long wires as slow, so on run route-4
# it read the macro lead as 0.42 ns at the fast corner (0.55 ns with the Metal4 estimate) against
# 0.81 ns extracted, and this repair put 562 hold cells on macro inputs that met hold at the
# extracted lead. The exception is removed again after the repair.
set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  if { ![string match *_CLK [get_full_name $pin]] } {
    lappend macro_inputs $pin
  }
}
utl::info FLW 524 "Hold repair skips [llength $macro_inputs] macro input pins"
set_false_path -hold -to $macro_inputs

# REPAIR
repair_timing_helper
unset_path_exceptions -hold -to $macro_inputs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and repair buffers join the supply nets
global_connect
