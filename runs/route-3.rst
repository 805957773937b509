route-2 and route-3: first routed runs and whole sign-off
==========================================================

Both runs are ``make signoff NUM_CORES=8`` in a fresh clone of the repository, with an empty
home folder and build folder: the flow to GDS, ``signoff run signoff/lecco_fdu.toml --record``
(variant ``base``, modes ``func`` and ``shift``, every check), then the own checks. Run
``route-2`` is commit 660235d, run ``route-3`` commit bc2a69f, which adds the sequencer's ready
check fix and bench run ``single_joint`` and is the frozen RTL. The layout of both is the same
in kind, and the figures below are route-3's unless marked.

Flow
----

Global routing had no overflow after two extra iterations, against 42 to 92 in run ``route-1``.
The channel middles hold no cells now, and the channels' mouths route::

    Total          2231791        541616           24.27%             0 /  0 /  0

Detailed routing took 81 minutes (most of the run) with its antenna rounds, and ended with no
violation and no antenna (``ANT-0002 Found 0 net violations``). Stage times: synthesis 4.5 min,
placement 15 min, tree 5 min, global route with repair 15 min, detailed route 81 min, final
report 6.5 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
   * - Instances without fill (own ``scripts/utilization.tcl``)
     - 66,175
   * - Cell area, fill left out
     - 1.041 mm2
   * - Utilization, cells and macros over the 3.745 mm2 core
     - 54.4%
   * - Scan chains (own ``scripts/scan_shift.sh`` on ``6_final.v``)
     - 8 chains of 783 or 784 flops, all 6,267 flops, every chain passes
   * - Four-state reset (own ``scripts/reset_sim.sh`` on ``6_final.v``)
     - pass: no control output unknown from edge 5 to 58, ``in_ready`` high 5 edges after release
   * - Static IR drop, workload power, feed points at the chip strap crossings
     - VDD 0.11%, VSS 0.12% (limit 3%)

Clock tree
----------

``scripts/clock_report.tcl`` on ``6_final.odb`` with the extracted SPEF of each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Register insertion, min / mean / max (ns)
     - 2.30 / 2.60 / 2.95
     - 1.10 / 1.22 / 1.36
   * - Skew among registers (ns)
     - 0.64
     - 0.26
   * - Macro clock pins, mean (ns)
     - 0.90
     - 0.47
   * - Macro lead, mean / worst (ns)
     - 1.72 / 1.45
     - 0.76 / 0.64
   * - Stream port registers, mean (ns)
     - 2.58
     - 1.19
   * - Hold cells at macro inputs (budget 500)
     - 678
     - 678

Extracted, the lead is larger than the placement estimate gave (1.29 ns slow, 0.38 ns fast), but
the hold cells were inserted after the tree against the estimate, where the fast-corner lead was
0.38 ns against up to 0.49 ns of hold. The budget of 500 is missed by 178 (1,063 hold cells in
all). The tree builder's insertion of 2.6 ns at the slow corner comes from the clock gates, which
it balances as macros with chains of up to ten delay buffers.

Sign-off
--------

Passed: lock, design, bench (8 runs), size, structure, coverage, crossings, mutants, equiv,
placement, parasitics, grid, corners, antenna, gatesim, macros, exceptions, constrained, clocks,
sdc, power, ir. Failed, and listed in ``signoff/pending``:

- ``slack``: setup at the slow corner in ``func`` misses by 1.107 ns on 22 of 13,766 endpoints
  (5.95 ns in all), and hold at the fast corner by 0.0015 ns on one endpoint in both modes::

      fail setup/func/slow_1p08V_125C: -1.1074 ns (at least 0), u_seq.sel_a_bcast[2]$_SDFF_PP0_/Q to g_lane[0].u_lane.operand_a_q[2]$_DFF_P_/D; 22 of 13766 endpoints miss, by 5.95 ns in all
      fail hold/func/fast_1p32V_m40C: -0.001457 ns (at least 0), u_xform.rate_q[18]$_DFFE_PP_/Q to u_bank_lx2.rdata[39]$_DFF_P_/SCD; 1 of 13765 endpoints miss

  Global routing with its repair had no setup miss; the misses are on long routed nets with weak
  drivers, whose routed wires exceed the global-route estimate (a21oi_1 into 300 fF with a 3.8 ns
  slew on the path to ``u_bank_v1``'s write data in run route-2).
- ``electrical``: the same nets break slew (83 pins, worst 3.50 ns against 2.51 ns) and
  capacitance (101 pins at the slow corner, worst 377 fF against 300 fF; 25 macro output pins at
  the fast corner, worst 90 fF against 64 fF).
- ``routing`` and ``lvs``: one VDD to VSS short (``VDD to VSS on Metal5 at 61.480 15.120 um``).
  pdngen started the Metal5 straps with VSS, so each lay on a VDD rail and the rails' via stacks
  ran through straps of the other net. Fixed in commit 1676324 (``-starts_with POWER``; own probe
  of the new floorplan finds no via stack inside a strap of the other net, against 4,720 on the
  route-2 database); not yet rerun.
- ``rtl``: the final netlist could not be matched to the RTL register by register. 1,009 RTL
  registers have no partner (``u_xform.element_q``, which synthesis packed two entries to a
  row) and 454 netlist registers have none, and with those left free 5,103 of 5,918 next states
  and 96 macro inputs differ. ``equiv`` (final against synthesized netlist) and ``gatesim`` (the
  bench on both netlists) pass, so we take it as a naming gap in synthesis, not yet shown.

``drc``, ``levels``, ``goals`` and ``record`` had no verdict when the runs were stopped: the kit's
deck runs in parallel parts, which took over 90 minutes on run route-2 and were still going. On
route-2 the finished parts (front end, back end, wells and four of six extra decks) gave 8
markers, all NW.b1 (p-well between n-wells of different nets under 1.8 um), where the rows meet
a macro: the east macros' west edges and the west macros' pin edges::

    'NW.b1' ['polygon: (1784.46,1073.6;1784.46,1146.94;1786.12,1146.94;1786.12,1073.6)']

The rows need a halo of about 2 um at the macro edges. ``runs/signoff.csv`` was not written,
since ``--record`` writes it at the end of the run.

Next
----

- Post-route repair as a scripted stage on the routed database (extracted parasitics,
  ``repair_design`` and ``repair_timing``, incremental routing), and more slew and capacitance
  margin at global routing.
- Hold cells at macro inputs: repair hold against the routed lead, or shorten the macro branch
  (0.47 ns at the fast corner now) further ahead of a register tree of 1.22 ns.
- Keep the register names of ``u_xform.element_q`` through synthesis so that ``rtl`` can pair
  them.
- Row halos of about 2 um at the macro edges (NW.b1).
- The next run uses the outline derived from this run's cells (core 2,426.88 x 1,617.84 um).
