# GLOBAL ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cells' pin access and is kept light, so detailed routing does not stall there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# PIN CHANNELS
# Between facing macros the rows hold only the banks' registers along the pin edges, so Metal2
# and Metal3 need less room for pin access there, and the channels' mouths get the tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach upper $macros {
  if { [$upper getOrient] ne "R0" } {
    continue
  }
  set upper_box [$upper getBBox]
  foreach lower $macros {
    set lower_box [$lower getBBox]
    if { [$lower getOrient] ne "MX" || [$lower_box yMax] > [$upper_box yMin] } {
      continue
    }
    set gap [expr { [$upper_box yMin] - [$lower_box yMax] }]
    set x1 [expr { max([$upper_box xMin], [$lower_box xMin]) }]
    set x2 [expr { min([$upper_box xMax], [$lower_box xMax]) }]
    if { $gap > 200 * $dbu || $x2 <= $x1 } {
      continue
    }
    set region [lmap value [list $x1 [$lower_box yMax] $x2 [$upper_box yMin]] { expr { double($value) / $dbu } }]
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.4
    set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.2
  }
}
