Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row
gives the failing case, its severity, the fix and the test or run that covers it. The first twelve
rows come from the review of the architecture plan, the last four from a second review of the plan
and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The transform builder and configuration access meet the sweep on a single-port bank; a
       configuration write between knots mixes two arm models in one horizon.
     - high
     - The sweep has priority at every wrapper, its registered requests are the busy flags, the
       builder and configuration wait; configuration acts only when no horizon is in flight.
     - model hazard check of the sweep program; RTL assertion on read/write collisions in the
       crossbar; bench run ``config`` (configuration offered during a horizon)
   * - 2
     - Staging accepts one beat in four, which the cycle budget ignored; reading a knot while it
       fills can meet an ingress write on one address.
     - medium
     - The rate is stated in the interface; the builder starts a horizon only after its packet
       ended with the right length, so the ports of a staging macro never meet.
     - ``bench_horizon_cycles`` from run ``workload``; two-port address assertion in
       ``fdu_bank_tp``
   * - 3
     - Equal pivots in interleaved knots reload an equal reciprocal, so a check on a changing
       register fails on correct hardware.
     - medium
     - The assertion checks the load strobe at pivot read + 16; the value is checked through the
       results, bit for bit against the model.
     - RTL latency assertion; stationary arm in run ``numeric``
   * - 4
     - Synchronous reset does not reach registers behind closed clock gates.
     - high
     - Every gate's enable is its functional enable OR its local reset; the minimum reset length
       counts the gate's latch.
     - four-state reset simulation after a random scan load; bench run ``reset``
   * - 5
     - With the output held off, a later horizon overwrites unsent results and staging.
     - high
     - Owner bits on staging halves and result regions; the sweep waits for a free region;
       ``in_ready`` stays low while both staging halves are held.
     - bench run ``backpressure`` (``out_ready`` low for three servo periods)
   * - 6
     - Rounding wraps the largest value to the most negative; a zero, negative or tiny pivot gives
       an undefined reciprocal.
     - medium
     - Saturation at every narrowing including the rounding; pivots below 2^-8 clamp to the largest
       reciprocal; sticky ``SAT`` and ``PIVOT`` flags; the model matches bit for bit.
     - bench run ``numeric`` (pivots of -1, 0 and +1 LSB, an overflowing inertia, an accumulation
       clipped at the negative limit with a further term, a writeback rounded onto ``0x800000``)
   * - 7
     - Framing is lost after a reset or a rejected packet, which shifts every later answer.
     - high
     - One answer per state packet of the configured length, markers for a rejected one; one status
       packet per configuration read; reserved types counted; length checked at every beat; reset
       latency stated; the solver's stream is reset with the block.
     - bench runs ``reset`` and ``framing``
   * - 8
     - Stepping B starts without timing margin if the base is mapped for 7.40 ns.
     - medium
     - Map with ABC's target at 7.13 ns and repair with setup margin, while constraining and signing
       off the base at 7.40 ns.
     - base slack at 7.13 ns recorded as ECO round 0
   * - 9
     - A 0.5 ns early macro clock does not cover the macros' input hold.
     - high
     - Macro clock branch split at the root for a lead of about 1.1 ns at the slow corner; hold cells
       within 500 for the rest; falling-edge input registers as the fallback.
     - ``scripts/clock_report.tcl`` at both corners (lead and hold-cell count, runs ``route-1`` and
       ``route-3``), sign-off hold
   * - 10
     - The floorplan placed 12 of 13 macros, and the north pins did not fit.
     - medium
     - All thirteen placed, west 6 and east 7; north pins at about 4.5 um pitch with keep-offs.
     - CI floorplan check (13 macros, R0 or MX, pin sides and order)
   * - 11
     - 50 um pin channels cannot carry the pin traffic.
     - medium
     - 80 um channels (40 um halo). These still overflowed (328 at run ``place-fix3``), since a
       pair's mouth passes about 330 nets, so the channels are 140 um with their middle kept free
       of cells and lighter routing adjustments inside.
     - global-route overflow and congestion map of runs ``place-fix3``, ``route-1``, ``route-2``
       and ``route-3``
   * - 12
     - Cells and area were under-counted.
     - medium
     - Revised figures; the outline is derived again from the first synthesis and placement.
     - first synthesis count and placed area in the run table
   * - 13
     - A wrong-length state packet is found after its computation started, so the horizon never
       completes or its markers become a second answer.
     - high
     - No computation starts before the packet has ended with the right length; a rejected packet
       gets only its marker answer. This costs 256 cycles of latency, not throughput.
     - bench run ``framing`` (short and long packets, each followed by a checked valid packet)
   * - 14
     - The builder overwrites a knot's transforms that the sweep still needs when horizons come back
       to back, or deadlocks if it may only run one knot ahead.
     - high
     - A ready bit per knot slot and joint: the builder writes a slot only after the sweep released
       it, the sweep waits for both knots of a joint; the builder runs up to a pair ahead.
     - bench runs ``workload`` and ``backpressure`` (horizons back to back)
   * - 15
     - A horizon with an odd number of knots never finishes, or pairs its last knot with the next
       horizon's first.
     - high
     - The last knot of an odd horizon runs alone, with the second knot's writes and flags disabled.
     - bench run ``odd`` (5 knots)
   * - 16
     - Packing of an odd number of joints is undefined, so the solver may read every later value at
       the wrong joint.
     - medium
     - Each knot starts on a new beat, joint 2m in bits 23:0, the unused upper half is zero, length
       ``KNOTS`` x ceil(``JOINTS``/2).
     - bench run ``odd`` (7 joints)
