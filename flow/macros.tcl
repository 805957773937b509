# SRAM wrapper instances, found by their macro master
proc find_macro { wrapper } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 511 "No macro under $wrapper"
}

proc place_at { inst x y orientation } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc blockage { x1 y1 x2 y2 soft } {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  if { $soft } {
    $blockage setSoft
  }
}

# Stack one column from the north core edge. A pair shares a 140 um pin channel (upper macro R0 with
# its pins down, lower macro MX with its pins up); the channel opens toward the centre under a soft
# blockage at its mouth. Back-to-back macros stand one halo (40 um) apart under a hard blockage.
# Macros sit on the row grid and on the 0.48 um track grid, so the east column may stand up to one
# track inside the core edge.
#
# The channel width follows from its mouth: a pair of single-port banks brings about 330 nets
# through it (primary and secondary write data, addresses and halves, and read data of two
# macros). Metal3 at its routing adjustment of 0.5 and Metal5 at 0.15 give about 3.2 horizontal
# tracks per um, so 330 nets fill 105 um; 140 um keeps the mouth below 80% of its tracks. The
# 80 um channels of run place-fix3 overflowed there.
proc place_column { side entries } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr { 40 * [$block getDbUnitsPerMicron] }]
  set channel [expr { 140 * [$block getDbUnitsPerMicron] }]
  set bottom [expr { [$core yMax] + $halo }]
  set bottom_width 0
  foreach entry $entries {
    set upper [find_macro [lindex $entry 0]]
    set upper_width [[$upper getMaster] getWidth]
    set y [snap_to_row [expr { $bottom - $halo - [[$upper getMaster] getHeight] }]]
    place_at $upper [column_x $side $upper_width] $y R0

    # Back-to-back gap above
    if { $bottom <= [$core yMax] } {
      set gap_width [expr { max($bottom_width, $upper_width) }]
      set gap_top [expr { $y + [[$upper getMaster] getHeight] }]
      blockage [column_x $side $gap_width] $gap_top [expr { [column_x $side $gap_width] + $gap_width }] $bottom 0
    }

    set channel_top $y
    set bottom_width $upper_width
    if { [llength $entry] == 2 } {
      set lower [find_macro [lindex $entry 1]]
      set bottom_width [[$lower getMaster] getWidth]
      set y [snap_to_row [expr { $y - $channel - [[$lower getMaster] getHeight] }]]
      place_at $lower [column_x $side $bottom_width] $y MX
      set channel_bottom [expr { $y + [[$lower getMaster] getHeight] }]
    } else {
      set channel_bottom [expr { $y - $halo }]
    }
    set bottom $y

    # Channel mouth
    set inner_width [expr { min($upper_width, $bottom_width) }]
    set mouth [expr { $side eq "west" ? [$core xMin] + $inner_width : [$core xMax] - $inner_width }]
    blockage [expr { $mouth - $halo }] $channel_bottom [expr { $mouth + $halo }] $channel_top 1

    # Channel middle
    # Global placement filled the middle of a channel with lane logic, whose nets then crowded the
    # mouth (run route-1). Cells keep to a 30 um strip along each pin edge, which holds the bank's
    # input and read registers and the hold cells of its pins.
    if { [llength $entry] == 2 } {
      set strip [expr { 30 * [$block getDbUnitsPerMicron] }]
      set outer [expr { $side eq "west" ? [$core xMin] : [$core xMax] }]
      blockage [expr { min($outer, $mouth - $halo) }] [expr { $channel_bottom + $strip }] \
        [expr { max($outer, $mouth + $halo) }] [expr { $channel_top - $strip }] 1
    }
  }
}

# Left edge of a macro of this width at the column's core edge, on the track grid
proc column_x { side width } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set track [[[lindex [$block getRows] 0] getSite] getWidth]
  return [expr { $side eq "west" ? [$core xMin] : ([$core xMax] - $width) / $track * $track }]
}

# Nearest row boundary at or below y
proc snap_to_row { y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  return [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]
}

# WEST COLUMN
# Staging next to ingress at the north edge, then the model store and the joint transforms, which
# the transform builder writes, and the first inertia bank.
place_column west {
  {u_stage0 u_stage1}
  {u_bank_m u_bank_t0}
  {u_bank_t1 u_bank_n0}
}

# EAST COLUMN
# Results next to egress at the north edge, then the other inertia banks and the intermediates.
place_column east {
  {u_results u_bank_n1}
  {u_bank_n2 u_bank_v0}
  {u_bank_v1 u_bank_v2}
  {u_bank_v3}
}
