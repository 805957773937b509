set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Bits of a port bus in ascending order, as the netlist has them
proc bus_bits { block name } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if { [string first "${name}\[" $bterm_name] == 0 && [regexp {\[([0-9]+)\]$} $bterm_name -> index] } {
      lappend bits [list $index $bterm_name]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 501 "No bits of port bus $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Place pins west to east at a pitch of whole Metal4 tracks, centred on x
proc place_row { names center_x y pitch_tracks } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set grid [$block findTrackGrid $metal4]
  set track_pitch [expr { [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] }]
  set track_origin [lindex [$grid getGridX] 0]
  set pitch [expr { $pitch_tracks * $track_pitch }]
  set first [expr { $center_x - ([llength $names] - 1) * $pitch / 2 }]
  set first [expr { $track_origin + round(double($first - $track_origin) / $track_pitch) * $track_pitch }]
  set width [expr { [$metal4 getWidth] / double($dbu) }]
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -pin_size [list $width 0.80] -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
  return [list $first [expr { $x - $pitch }]]
}

# NORTH EDGE
# Stream pins in the neighbour's order over the centre column. Metal4 runs north-south, so its
# pins can leave through the north edge. Nine tracks (4.32 um) is the whole-track pitch nearest
# 4.5 um, and it leaves about 76 um from each staging or results macro corner to the outer pins.
set north_pins [concat \
  in_valid in_ready [bus_bits $block in_type] in_last [bus_bits $block in_data] \
  out_valid out_ready out_last [bus_bits $block out_data]]
set core_center_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
lassign [place_row $north_pins $core_center_x [$die yMax] 9] north_west north_east

# Keep the row clear of the macro columns and their 40 um halo
set widest_macro 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set widest_macro [expr { max($widest_macro, [[$inst getMaster] getWidth]) }]
  }
}
set keep_off [expr { $widest_macro + 40 * $dbu }]
if { $north_west < [$core xMin] + $keep_off || $north_east > [$core xMax] - $keep_off } {
  utl::error FLW 502 "North pins span [expr { $north_west / $dbu }] to [expr { $north_east / $dbu }] um and reach a macro halo"
}

# SOUTH EDGE
# Clock in the middle, scan inputs west of it and scan outputs east of it.
set south_pins [concat [bus_bits $block scan_in] rst_n clk scan_en [bus_bits $block scan_out]]
place_row $south_pins $core_center_x [$die yMin] 20

# NO OTHER PINS
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni [concat $north_pins $south_pins] } {
    utl::error FLW 503 "Port [$bterm getName] has no place on the north or south edge"
  }
}
