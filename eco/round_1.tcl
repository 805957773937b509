# ROUND 1: SIZING AND PIN SWAPS
# At 7.13 ns the failing paths of round 0 run through weak drivers (buf_1 and buf_2 fanout
# buffers of the reset tree's register copies, one-drive gates in the lanes' partial-product
# adders), so this round only resizes cells and swaps like pins on them. No cell is added.
source [file join [file dirname [info script]] rounds.tcl]
eco_open

foreach line [eco_failing_endpoints 100] {
  puts $::eco_report "failing $line"
}
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose

# Larger drivers can break hold on short paths; hold cells mend what sizing broke
repair_timing -hold -hold_margin 0.02 -verbose

eco_close
