# ROUND 3: SETUP BY SIZING ON THE ROUTES OF THE ROUND BEFORE
# A round that adds cells judges their new nets by the placement estimate, and their routes can
# come out longer: on route-7's round 2 the design-rule repair left lane 2's write data to bank N0
# on weak fanout buffers (sg13g2_buf_1 driving 157 and 222 fF at 1.0 to 1.4 ns of slew), and
# sign-off read -0.369 ns where the session read +0.002 ns. This round sizes against sign-off's
# extraction of those routes, with no buffering of its own, and repairs hold at both corners.
source [file join [file dirname [info script]] rounds.tcl]
eco_open
eco_buffer_slew_drivers
eco_size_setup_and_hold
eco_close
