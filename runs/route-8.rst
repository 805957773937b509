route-8: the two-pass post-route repair on route-7's routed database
====================================================================

Run ``route-8`` is the post-route repair stage of commit a6a2e49 (``flow/repair.sh``,
``flow/post_route.tcl``, ``flow/rebuffer_chains.tcl``) on the routed database ``5_route`` of run
``route-7``: the same RTL (frozen at a3ec4d4), outline and flow up to detailed routing (0e3afd5),
whose files did not change, in a clone of route-7's results with ``NUM_CORES=8``. Sign-off ran on
its ``6_final`` at a6a2e49 with the pending rows of route-7, and again at a2884f0 without the three
rows that the first run showed to be met. The own checks ran with the first sign-off
(``make signoff-revision VARIANT=base``).

What changed against route-7
----------------------------

Route-7's sign-off failed on three items, each with a cause in the repair stage or the tree:

- setup -0.296 ns on lane 1's accumulator, behind 36 ``rebuffer`` cells that the repair's own
  ``repair_timing`` had strung after the chains of the global-route repair were taken out;
- one capacitance pin (313.6 fF against 300) and one macro-input slew pin (0.620 ns against
  0.595), on nets that the repair added and judged by the placement estimate;
- port register skew 0.865 ns against 0.5 ns: two leaves of the free register tree, with
  ``in_ready`` and the ingress peek registers, and with ``out_valid``, clocked 0.70 to 0.86 ns
  before the mean register arrival.

The repair stage now has two passes (``doc/plan.rst``, Routing and repair). The first delays the
early port-register leaves; the second, the touch-up, starts from sign-off's extraction of the
first pass's routes, takes out the chains that its timing repair strung, repairs the design rules
again and repairs setup by sizing and pin swaps only.

The repair stage
----------------

The report of the stage (``repair.txt``), both passes::

    pass repair on 5_route
    rebuffer chains: 4 of four or more, 64 cells removed
    before  setup WNS -0.863 ns TNS -38.248 ns, hold WNS -0.069 ns, slew violations 8, capacitance violations 17
    port register clocks: leaf clknet_leaf_22_clk_regs (u_ingress.peek_type_q[1]$_SDFF_PP0_/CLK) from 2.703 to 3.459 ns against a mean of 3.617 ns, 1 delay cells
    port register clocks: leaf clknet_leaf_19_clk_regs (u_ingress.peek_valid_q$_SDFF_PP0_/CLK) from 2.699 to 3.458 ns against a mean of 3.617 ns, 1 delay cells
    port register clocks: leaf clknet_leaf_44_clk_regs (out_valid$_SDFF_PP0_/CLK) from 2.874 to 3.639 ns against a mean of 3.617 ns, 1 delay cells
    port register clocks: leaf clknet_leaf_45_clk_regs (u_egress.taken_q$_SDFF_PP0_/CLK) from 2.866 to 3.623 ns against a mean of 3.617 ns, 1 delay cells
    port register clocks: 154 port registers, mean arrival 3.617 ns, 4 leaves delayed, 0 registers more than 0.3 ns late
    repaired setup WNS -0.071 ns TNS -0.071 ns, hold WNS 0.020 ns, slew violations 0, capacitance violations 0
    edits: 548 cells new or resized, 548 cells new, resized or moved, 1068 nets to route, 678 wires removed
    pass touch-up on 7_repair
    rebuffer chain: 18 cells from rebuffer19362 removed, loads on _016848__unchained
    rebuffer chain: 35 cells from rebuffer19331 removed, loads on net19331_unchained
    rebuffer chains: 5 of four or more, 66 cells removed
    before  setup WNS -0.730 ns TNS -2.073 ns, hold WNS -0.016 ns, slew violations 0, capacitance violations 1
    macro outputs: 2 nets above 54.4 fF buffered at the pin
    repaired setup WNS 0.201 ns TNS 0.000 ns, hold WNS 0.021 ns, slew violations 0, capacitance violations 0
    edits: 73 cells new or resized, 73 cells new, resized or moved, 160 nets to route, 150 wires removed
    antenna repair rounds: 2, nets over the ratio after them: 0

(lines of the smaller chains and of the empty buffer steps left out). The arrivals of the port
registers are the latest at the slow corner with derate, in the session's reading. The first
pass's timing repair strung chains of 35 and 18 cells on the same accumulator paths as route-7's
repair did; the touch-up took them out. Times at 8 threads: extraction 3 min, repair pass 23 min,
extraction 3 min, touch-up 16 min, antenna repair and fill 34 min (two rounds), final report and
GDS 9 min.

Sign-off
--------

The first sign-off (``make signoff-revision VARIANT=base`` at a6a2e49) gave ``SIGNOFF FAIL
lecco_fdu-base (not signed off): 25 passed; failed: slack, clocks, electrical``, and each of the
three failed only on its pending row::

    fail pending/*: nothing fails under the pending row lecco_fdu-base:electrical:*: remove the row
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row lecco_fdu-base:slack:setup/func/slow_1p08V_125C: remove the row
    fail pending/port_skew/*: nothing fails under the pending row lecco_fdu-base:clocks:port_skew/*: remove the row

DRC (main decks, 0), LVS, routing, antennas, IR drop, power, equivalence, the register match,
bench, gate-level runs, coverage, mutants and goals passed. The three rows were removed
(a2884f0) and the whole sign-off run again (``signoff run signoff/lecco_fdu.toml -D variant=base
--record``)::

    SIGNOFF PASS lecco_fdu-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lies outside the project's folder, so the comparison with the locked limits did not
apply there (``lock``: nothing to compare); ``make ci`` makes that comparison on every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - route-8
   * - Setup WNS, func slow (7.40 ns)
     - -0.296 ns, 3 endpoints, TNS -0.696 ns
     - +0.239 ns
   * - Setup WNS, func fast; shift slow
     - +1.826; +1.568 ns
     - +1.826; +1.568 ns
   * - Hold WNS, fast / slow
     - +0.020 / +0.108 ns
     - +0.022 / +0.110 ns
   * - Electrical pins over
     - 2 (one capacitance, one macro input slew)
     - 0
   * - Clock-pin slew at typical / port skew at slow
     - 97 ps / 0.865 ns
     - 98 ps / 0.188 ns
   * - DRC markers (main decks) / LVS
     - 0 / clean
     - 0 / clean
   * - Power on the workload / IR drop
     - 88.9 mW / 0.120%
     - 88.9 mW / 0.1205%
   * - Cells placed / cell area / utilization routed
     - 73,331 / 1.072 mm2 / 57.6%
     - 73,298 / 1.073 mm2 / 57.6%
   * - Setup at 7.13 ns (stepping B's round 0)
     - -0.566 ns, 50 endpoints, TNS -4.381 ns
     - -0.031 ns, 3 endpoints, TNS -0.053 ns

Own checks (``build/own/base``): scan shift through all 8 chains (722 or 723 flops) passes, the
four-state reset after a random scan load passes, and the bad-input tests of both and of the lane
and two-port checks fail as they must. ``scripts/clock_report.tcl`` on the hand-off SPEF: register
insertion 3.55 ns mean at slow (2.33 to 4.67, skew 2.34 ns) and 1.57 ns at fast (skew 0.95 ns);
the 154 port registers 3.44 to 3.68 ns at slow (0.25 ns apart) and 1.54 to 1.64 ns at fast; macro
lead 2.87 / 1.18 ns mean; 792 hold cells, none at a macro input. Utilization 57.6% routed
(1,072,757 um2 of cells and 997,299 um2 of macros over 3,593,940 um2). The reciprocal's stages are
where route-7 had them (``scripts/recip_layout.py``: 318, 351, 55 and 353 to 795 um).

What was not run: the kit's extra rule decks (left out above 10,000 cells, as configured), and
``make signoff`` from a clean checkout at one commit (the flow to ``5_route`` ran at 0e3afd5).
The register skew of 2.34 ns at slow, from the tree's long-wire buffering and the coarse balance
of free against gated branches, is not a limit; it is recorded.
