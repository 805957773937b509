route-7: the revised RTL in its derived outline
===============================================

Run ``route-7`` is the first routed run of the revised sweep organization (RTL frozen at a3ec4d4),
in the outline derived again for 52% at floorplan (die 2,344.80 x 1,568.70 um). It ran as
``make signoff NUM_CORES=8`` in a fresh clone at 0e3afd5 up to ``5_route``. The clone was then
brought forward for the repair stage only: the rebuffer-chain removal of the post-route repair
(``flow/post_route.tcl``), the feed points of the new outline, the bench runs ``reset_sweep``,
``halves`` and ``stream`` and the corrected assertion ``recip_load_on_time``. The synthesized
netlist does not change with an assertion, and the dates of the RTL files were set back so that
the flow did not start again. The repair stage and sign-off ran at ``NUM_CORES=7``.

Flow
----

The floorplan stage holds 871,596 um2 of cells and 997,299 um2 of macros in the core of
3,593,960 um2, 52.0% as derived. Detailed placement read WNS -0.69 ns at 7.40 ns with an ideal
clock. After the tree and its repair the placement estimate read +0.202 ns, with 648 hold
buffers and 209 buffers on 112 register-tree wires longer than 200 um (``repair_clock_nets``).

Global routing had no overflow, in the outline that is 8% smaller than route-6's::

    Total          2123886        560877           26.41%             0 /  0 /  0

so the channel count of review row 18 holds for the new bank map. The global-route repair left
WNS -0.590 ns in its own estimate on three bits of lane 1's accumulator. The path ran through 37
``rebuffer`` cells in a row, 3.9 ns of buffer delay, which the same repair had inserted; three more
chains of 7, 8 and 12 stood elsewhere. Detailed routing ended with no violation after four
antenna rounds (61, then 7 violations repaired with diodes).

Repair stage
------------

Sign-off's extraction of ``5_route.odb`` read, in the repair session with both corners::

    before  setup WNS -0.863 ns TNS -38.248 ns, hold WNS -0.069 ns, slew violations 8, capacitance violations 17

The worst path is a lane write into bank ``N0``, whose write data come across the core from the
lanes in the middle to the west column: a sg13g2_o21ai_1 drives 183 fF at 2.72 ns of slew, and the
lane registers are clocked 0.89 ns after the ``N0`` wrapper's. The accumulator path of lane 1 and
the multiplier of lane 2 follow at -0.6 to -0.8 ns.

The repair stage took three attempts to take out the rebuffer chains:

- ``remove_buffers`` inside incremental routing stopped with ``GRT-0703`` (no segment connects to
  the pin position).
- Removed ahead of incremental routing, the chains' nets were not routed again, which the stage's
  own check caught (``FLW-0608``, net ``_025354__unchained`` has no wire).
- Moving each chain's loads to its driving net by odb after incremental routing had started, and
  deleting the chain, gave the four nets new guides. This is the committed stage.

The repair session then read::

    repaired setup WNS -0.071 ns TNS -0.071 ns, hold WNS 0.020 ns, slew violations 0, capacitance violations 0
    edits: 522 cells new or resized, 522 cells new, resized or moved, 1020 nets to route, 656 wires removed
    antenna repair rounds: 2, nets over the ratio after them: 0

Stage times at 8 threads: synthesis 4.1 min, floorplan 0.7, placement 13.0, tree 5.7, global
route 14.4, detailed route 64.1 (three antenna rounds included); the third repair attempt at 7
threads took about 70 min, beside another run.

Sign-off
--------

``SIGNOFF FAIL lecco_fdu-base (not signed off): 25 passed; failed: slack, clocks, electrical``.
DRC (main decks), LVS, routing, antennas, IR drop, power, equivalence, the register match, bench,
gate-level runs, coverage, mutants and the goals passed::

    fail setup/func/slow_1p08V_125C: -0.29575 ns (at least 0), g_lane[1].u_lane.term_q[0]$_SDFF_PN0_/Q to g_lane[1].u_lane.acc_sum_q[14]$_DFF_P_/D; 3 of 12787 endpoints miss, by 0.6963 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout19097/X 313.6 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_v2.u_macro/A_DIN[14] 0.6204 ns (at most 0.5952)
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.86451 ns (at most 0.5), in_ready$_SDFF_PP0_/CLK at 2.549, mean 3.414; 6 of 170 port registers over
    fail pending/slew/*: nothing fails under the pending row lecco_fdu:clocks:slew/*: remove the row

The setup miss is the same accumulator path as at global routing. Its chain was taken out, but the
repair's own ``repair_timing`` strung a new one of about 36 rebuffer cells on it (``rebuffer19294``
to ``rebuffer19324``). The repair stage should take out chains after its timing repair as well;
that change is not yet run. The clock-pin slew of route-6 is gone (97 ps against 150 ps) with the
long-wire buffering of the tree stage, and the port skew failed in its place. The register match
proved all but 6 of 20,595 compare points, which rest on 20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 (first RTL)
     - route-7
   * - Die
     - 2,447.04 x 1,640.52 um
     - 2,344.80 x 1,568.70 um (3,678,288 um2)
   * - Utilization at floorplan / routed
     - 47.6% (revised RTL) / 52.4%
     - 52.0% / 57.6%
   * - Setup WNS, func, slow (7.40 ns)
     - +0.305 ns
     - -0.296 ns, 3 endpoints, TNS -0.696 ns
   * - Setup WNS, func fast; shift slow
     - +1.825; +1.557 ns
     - +1.826; +1.568 ns
   * - Hold WNS, fast / slow
     - +0.052 / +0.182 ns
     - +0.020 / +0.108 ns
   * - Electrical pins over
     - 2 (slew)
     - 2 (one capacitance, one macro input slew)
   * - Clock-pin slew at typical / port skew at slow
     - 171 ps / within 0.5 ns
     - 97 ps / 0.865 ns
   * - DRC markers (main decks) / LVS
     - 0 / clean
     - 0 / clean
   * - Power on the workload / IR drop
     - 112.6 mW / 0.122%
     - 88.9 mW / 0.120%
   * - ``bench_horizon_cycles``
     - 47,843
     - 7,780
   * - Cells placed / cell area
     - 66,820 / 1.060 mm2
     - 73,331 / 1.072 mm2

The reciprocal's stages on the tree-stage database (``scripts/recip_layout.py``): the ``N0``
read-data register at (485, 419) um, the reciprocal's input register 318 um from it, the result
register 351 um further, the broadcast register 55 um from that, and the lanes' reciprocal
registers 353 to 795 um from the broadcast register. Each of these hops has a cycle of its own.
