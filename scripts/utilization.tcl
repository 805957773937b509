# Filler cells are counted apart. Tap, tie, clock, hold and repair cells count as cells.
if { ![info exists ::env(UTIL_ODB)] || ![info exists ::env(UTIL_OUT)] } {
  error "utilization: UTIL_ODB and UTIL_OUT must be set"
}
read_db $::env(UTIL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr { double($dbu) * $dbu }]
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
set macros 0
set fills 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $um2 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macros
  } elseif { [string match sg13g2_fill_* [$master getName]] } {
    set fill_area [expr { $fill_area + $area }]
    incr fills
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
if { $cells == 0 || $macros == 0 } {
  error "utilization: no cells or no macros in $::env(UTIL_ODB)"
}
set core_area [expr { double([$core dx]) * [$core dy] / $um2 }]
set out [open $::env(UTIL_OUT) w]
puts $out [format "die_um %.2f x %.2f" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]]
puts $out [format "die_area_um2 %.0f" [expr { double([$die dx]) * [$die dy] / $um2 }]]
puts $out [format "core_um %.2f x %.2f" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts $out [format "core_area_um2 %.0f" $core_area]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "macros %d" $macros]
puts $out [format "macro_area_um2 %.0f" $macro_area]
puts $out [format "fill_cells %d" $fills]
puts $out [format "fill_area_um2 %.0f" $fill_area]
puts $out [format "utilization_pct %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
close $out
puts [exec cat $::env(UTIL_OUT)]
