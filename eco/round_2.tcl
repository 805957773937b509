# ROUND 2: REBUFFER CHAINS, THEN SETUP BY SIZING
# After round 1 the worst path at 7.13 ns runs from lane 1's term register into its accumulator
# through a chain of single-fanout rebuffer cells that the base's post-route repair strung, about
# 4 ns of buffer delay on a path whose logic takes 3. Chains of four or more such cells are taken
# out, and setup is then repaired by sizing and pin swaps, with hold repaired at both corners.
source [file join [file dirname [info script]] rounds.tcl]
eco_open

set removed [eco_remove_rebuffer_chains]
puts $::eco_report "rebuffer chains: $removed cells removed"
eco_figures unchained

repair_design -slew_margin 15 -cap_margin 15 -verbose
eco_size_setup_and_hold

eco_close
