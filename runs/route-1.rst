route-1: first run past the clock tree
======================================

Run ``route-1`` took the RTL of commit 8990881 (reciprocal low carry moved to the second
multiply stage, outline derived for 52%, 140 um pin channels, macro clock branch) through
placement and the clock tree into global routing (``make finish``, eight threads, variant
``base``). Global routing did not converge and was stopped, so the run has no routed database.

Placement
---------

Synthesis gave 45,692 logic cells and 6,267 flops. The reciprocal no longer fails. The placed
design has 62,565 instances, 0.934 mm2 of cells and 0.997 mm2 of macros, 51.6% of the new
3.745 mm2 core. Three endpoints in lane 3's accumulate adder missed setup, on weak drivers with a
slew near 1 ns::

    tns max -1.11
    wns max -0.49
    g_lane[3].u_lane.addend[37]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    6.74    7.24   -0.49 (VIOLATED)

Clock tree
----------

The 16 macro clock pins were taken off the tree and hung on the three-buffer branch afterwards
(``FLW-0520``, ``FLW-0523``). The tree builder put the 38 clock gates on a branch of their own and
balanced them against the 183 ungated registers with up to ten delay buffers in a row.
Repair after the tree sized 27 cells, added 53 buffers for setup and 958 hold buffers
(844 endpoints). With placement parasitics, setup met with its 0.2 ns margin at the slow corner
and hold met at both corners (worst 0.083 ns slow, 0.043 ns fast).

``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Register insertion, min / mean / max (ns)
     - 2.57 / 3.01 / 3.31
     - 1.29 / 1.53 / 1.80
   * - Skew among registers (ns)
     - 0.73
     - 0.51
   * - Macro clock pins, mean (ns)
     - 1.55
     - 1.08
   * - Macro lead, mean / worst (ns)
     - 1.51 / 1.18
     - 0.46 / 0.25
   * - Port registers, mean (ns)
     - 3.01
     - 1.54
   * - Hold cells at macro inputs (budget 500)
     - 554
     - 554

The lead exceeds the 1.1 ns aim at the slow corner but is only 0.46 ns at the fast one, where the
macros' data and mask need up to 0.49 ns of hold, so most of the 554 hold cells at macro inputs
are for the fast corner. The budget of 500 is missed by 54.

Global routing
--------------

Global routing of this placement, with the flow's repair, stayed in overflow in the mouth of the
``LX2``/``LA2`` channel on the east side (x 1,700 to 1,900 um, y 800 to 1,000 um), where the
placer had filled the channel's middle with lane 2 logic. After 30 extra iterations the router
disabled a clock net's non-default rule and started again, twice, with the overflow swinging
between 42 and 92::

    congestion-20.rpt: 33 gcells, overflow 42, all horizontal
    comment: capacity:20 usage:21 overflow:1

The run was stopped there.

Fix
---

Commit 660235d keeps cells in each pair channel to a 30 um strip along each pin edge (a soft
blockage over the middle) and lowers the Metal2 and Metal3 adjustments inside the channels to
0.4 and 0.2, since no rows of logic need pin access there. Both take effect from the floorplan,
so the next run starts from synthesis.

Not checked in this run: detailed routing, antennas, GDS, extraction and sign-off.
