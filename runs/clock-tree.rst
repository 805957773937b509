clock-tree: diagnosis of route-9's clock tree and tree-stage trials
===================================================================

Release 1.0 (run ``route-9``) signed off with a register insertion of 2.33 to 4.67 ns at the slow
corner (mean 3.55 ns, skew 2.34 ns), a macro lead of 2.87 ns, 792 hold cells and a clock network
that took 32.7 of the workload's 88.9 mW. We rebuilt route-9's base from a clean checkout of
01c9936 at 8 threads up to its tree stage (the same flow, so the same databases) and read its tree
with ``scripts/clock_tree.tcl`` on ``4_cts`` (slow corner, clock wires estimated as Metal4). The
trials below then changed one thing at a time on route-9's placed database ``3_place``, through
the tree stage and its repair, at 2 to 4 threads.

The routed figures of route-9 in this record come from the clock report of the time, which read
the hand-off SPEF extracted with nominal RC at both corners. Run ``route-11`` moved the report to
sign-off's extraction of each corner (``runs/route-11.rst``).

The tree as built
-----------------

The flow's log of route-9's tree stage::

    [INFO CTS-0011]  Clock net "clk" for macros has 38 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 270 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1405.7 um.
    [INFO CTS-0101]  Average sink wire length 2155.24 um      (clk, the 38 clock gates)
    [INFO CTS-0101]  Average sink wire length 1250.05 um      (clk_regs)
    [INFO CTS-0036]  inserted 52 delay buffers
    [INFO RSZ-0048] Inserted 209 buffers in 112 nets.        (the 200 um rule after the tree)

The tree builder put the 38 clock gates on a tree of their own, like macros, 4 to a driver over up
to 1,406 um, and the 270 free registers on another, 9 to 10 buffers deep. Subtrees of 2 to 8
levels hang below the gates. Every buffer was ``sg13g2_buf_16``, one every 100 um, and 606 dummy
loads were added. The 200 um rule of the tree stage then buffered the long gate tree again, after
the tree builder had balanced it.

.. list-table:: route-9 at the tree stage (estimate, slow corner)
   :header-rows: 1

   * - Group
     - Registers
     - Buffer levels from the port
     - Arrival min / mean / max (ns)
   * - Free registers
     - 270
     - 19 to 24
     - 2.33 / 2.74 / 3.18
   * - Gated registers
     - 5,507
     - 21 to 29
     - 2.98 / 3.65 / 4.39
   * - Clock gate pins
     - 38
     - 13 to 21
     - 1.91 / - / 3.29
   * - Macro clock pins
     - 16
     - 3
     - 0.81 / 0.86 / 0.92

Tree cells: 1,796 ``sg13g2_buf_16``, 166 ``buf_8``, 61 ``buf_4``, 65 ``buf_2``, 5 ``buf_1``, 465
inverters (dummy loads) and 38 gates, 2,596 in all. The earliest registers are free (lane valid
bits, the reciprocal's valid pipeline, staging write registers, reset stages); the latest sit
behind the sequencer's gate and the read-data and write-data gates of ``T0``, ``V1`` and ``V3``.

The macro lead of 2.87 ns comes from the depth of the register tree: the macro branch reached its
pins at 0.86 ns, the bank registers at about 3.5 ns. Its column buffers each drove 8 pins over
about 1,000 um, with a 0.64 ns slew at the pins.

With every gate open and an input activity of 0.1 (OpenSTA at the typical corner, placement
parasitics), the clock group of this tree reads 60.3 mW.

Power of the workload
---------------------

Sign-off's power check on route-9's final database, rebuilt for this diagnosis (``signoff run
--only power``, ``6_final.v`` with route-9's MD5 ``5cc92f0f...``): 88.9 mW and 23,022 nJ over
258,963 ns. Its groups are clock 32.66 mW, sequential 22.08, combinational 17.91, macros 16.24
and leakage 0.02 mW. We split ``power/instances.tsv`` by the cells of the clock network, as
``scripts/clock_tree.tcl`` walks it on the final database:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - Leaf buffers (drive register clock pins)
     - 1,196
     - 17.45
   * - Trunk buffers
     - 709
     - 11.99
   * - Dummy loads
     - 606
     - 1.48
   * - Delay buffers of the tree builder
     - 52
     - 1.34
   * - Macro branch
     - 3
     - 0.23
   * - Clock gates
     - 38
     - 0.17
   * - Hold cells
     - 792
     - 0.14
   * - Registers (sequential group)
     - 5,777
     - 22.08
   * - Macros
     - 13
     - 16.24
   * - Other logic
     -
     - 17.77

The tree's buffers are 32.5 of the clock group's 32.66 mW, most of it in ``buf_16`` leaves and
trunks that toggle every cycle above the gates. The hold cells cost little power (0.14 mW), but
792 cells of area in the channels.

The routed clock nets of route-9 (``5_route``, before the post-route repair) run 187.7 mm:
53.8 mm on Metal2, 93.8 on Metal3, 27.3 on Metal4, 11.2 on Metal5 and 1.6 on TopMetal1.

Setup before detailed routing
-----------------------------

Detailed placement (``scripts/place_report.tcl``, ideal clock) read -0.687 ns at 7.40 ns. The path
runs from lane 3's ``product_carry_q[0]`` to ``term_q[26]`` through ``nor4_2``, ``o21ai_1`` and
``xnor2_1`` cells driving 60 to 75 fF at 0.7 to 1.0 ns each. Their nets span 300 to 400 um, from
x = 1,651 to 1,978 um, into the east macro column's pin channel: placement was not timing-driven.

Global route read -0.77 ns on lane 1's path from ``term_q[0]`` to ``acc_sum_q[14]``, through a
chain of 33 ``rebuffer`` cells (``rebuffer17921`` to ``rebuffer17956``, mostly ``buf_1``,
3.6 ns). The tree stage's setup repair strung it (117 rebuffer cells in ``4_cts``), with the
placement estimate reading +0.202 ns at its end. The post-route repair of route-9 then had to take
out such chains and close -0.86 ns with 548 edits.

Trials
------

Each trial ran the flow's tree stage with its repair on the named placement. Figures are the
tree-stage estimate at the slow corner after that repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree cells (``buf_16`` / ``buf_4``)
     - Registers min / mean / max (ns)
     - Macros (ns)
     - Hold cells
   * - route-9
     - stock settings, 100 um, 200 um rule
     - 2,596 (1,796 / 61)
     - 2.33 / 3.61 / 4.39
     - 0.86
     - 648
   * - c1
     - ``buf_4`` leaves, ``buf_16`` root, 250 um, gates within 200 um, no dummy loads
     - 1,840 (859 / 737)
     - 2.07 / 3.25 / 4.19
     - 0.86
     - 631
   * - c3
     - c1 at 300 um, without the 200 um rule
     - 1,457 (760 / 659)
     - 1.74 / 2.00 / 2.26
     - 1.16
     - 132
   * - c4
     - c3 with ``-balance_levels``
     - the same database as c3
     -
     -
     -
   * - c5
     - c3 with a buffer at branch points over 100 um
     - 1,926 (1,229 / 659)
     - 2.27 / 2.59 / 2.81
     - 1.13
     - 170
   * - c6
     - c3 at 200 um
     - 1,562 (865 / 659)
     - 1.92 / 2.16 / 2.34
     - 1.13
     - 136
   * - p1
     - timing-driven placement, density 0.60
     - detailed placement with an ideal clock: +0.116 ns at 7.40 ns, -0.154 ns at 7.13 ns
     -
     -
     -
   * - g1
     - p1, c3's tree, new macro branch, a new buffer level for drivers over 8 loads, setup
       repair by sizing only
     - 1,532 (856 / 638)
     - 1.84 / 2.16 / 2.59
     - 1.14
     - 200
   * - g2
     - g1 at 200 um
     - 1,582 (906 / 638)
     - 2.06 / 2.38 / 2.80
     - 1.14
     - 235
   * - g3
     - g2, with drivers over 8 loads cloned at their own level
     - 1,579 (903 / 638)
     - 2.06 / 2.40 / 2.80
     - 1.14
     - 239
   * - g4
     - g3, with the tree builder's 52 delay buffers taken out and the groups balanced to a
       0.40 ns window (``flow/clock_balance.tcl``, 74 ``buf_4`` stages on 36 groups)
     - 1,601 (851 / 712)
     - 2.15 / 2.33 / 2.52
     - 1.15
     - 228

c3 left clock drivers of 16 to 32 loads (``clknet_0_u_bank_v0.input_clk`` and eight more), where
branch points fell closer than the buffer distance. c5 avoids them at the cost of 469 more
buffers and 0.6 ns of insertion. c6 avoided them on route-9's placement, but on the timing-driven
placement of p1 the 200 um tree still left 8 such drivers (g2), and a new buffer level below them
raised the skew from 0.42 to 0.74 ns. The tree-stage setup repair by sizing alone ended at
+0.201 ns (g1) and +0.203 ns (g2) without a buffer.

In g3 the skew stayed at 0.74 ns: the tree builder's latency balancing had padded the branch to
the east half of the core with 3 to 8 delay buffers (``delaybuf_14`` to ``delaybuf_51``), so the
gates of ``u_egress``, ``u_results``, ``u_bank_m`` and ``u_bank_v0`` became the latest at 2.73 ns
while ``u_xform`` and ``u_seq`` sat at 2.22 ns. g4 takes those buffers out and pads the early
groups itself, first at the gates and the topmost free buffer (6 stages ahead of the 270 free
registers), then at the free leaves, where nothing was left to do.

With every gate open, the clock group reads 35.6 mW for c6 and 33.1 mW for g4, against
route-9's 60.3 mW.

Global route of g1 and g4 (the flow's global-route stage with its repair, report
``5_global_route.rpt``), against route-9:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before the stage's repair
     - WNS after it (report)
     - Hold cells added
     - Overflow
   * - route-9
     - -0.870 ns
     - -0.77 ns
     - 51 (648 at the tree stage)
     - 0
   * - g1
     - -0.437 ns
     - 0.00 ns
     - 0
     - 0
   * - g4
     - -0.538 ns
     - 0.00 ns (repair ended at +0.188 ns)
     - 52
     - 0

What we changed
---------------

The result and the tree of release 1.1 are written in the plan (Clock tree): timing-driven
placement, ``buf_4`` leaves and ``buf_16`` trunks every 200 um without dummy loads or the
200 um rule, gates clustered within 200 um, drivers over 8 loads cloned at their own level, the
tree builder's delay buffers replaced by the flow's own group balance, one macro branch buffer
per half column, and a tree-stage setup repair by sizing only: trial g4. Run ``route-10`` builds
it from a clean checkout.
