Lecco-FDU interface
===================

Lecco-FDU takes joint states from the MPC solver as a valid/ready stream and returns joint
accelerations on a second valid/ready stream. Configuration packets on the same input stream load
the arm model and read status. This document gives everything that is visible at the ports and in
the configuration registers. The numbers here are the ones the testbench checks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 135.2 MHz (base) or 140.2 MHz (stepping B) in ``func``; 25 MHz test clock in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - input beat offered
   * - ``in_ready``
     - out
     - 1
     - input beat accepted when ``in_valid`` and ``in_ready`` are both 1 at a rising edge
   * - ``in_type``
     - in
     - 2
     - packet type, read on every beat, must be constant over a packet
   * - ``in_last``
     - in
     - 1
     - last beat of the packet
   * - ``in_data``
     - in
     - 96
     - beat payload
   * - ``out_valid``
     - out
     - 1
     - output beat offered
   * - ``out_ready``
     - in
     - 1
     - output beat taken when ``out_valid`` and ``out_ready`` are both 1 at a rising edge
   * - ``out_last``
     - out
     - 1
     - last beat of an answer packet
   * - ``out_data``
     - out
     - 48
     - beat payload

Every stream input is registered in the cycle it arrives and every stream output comes from a
flop. A beat offered with ``in_valid`` high must stay unchanged until it is accepted. Once
``out_valid`` is high the beat stays unchanged until it is taken.

North pin order, west to east: ``in_valid``, ``in_ready``, ``in_type[0]``, ``in_type[1]``,
``in_last``, ``in_data[0]`` to ``in_data[95]``, ``out_valid``, ``out_ready``, ``out_last``,
``out_data[0]`` to ``out_data[47]``. The south edge carries ``clk``, ``rst_n``, ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]``.

Numbers
-------

Every value is a 24-bit two's complement number with 15 fraction bits (Q8.15, range -256 to
256 - 2^-15, one is ``0x008000``). Units are the caller's choice, but they must be consistent
and keep every intermediate of the articulated-body algorithm inside that range. A result that
leaves the range saturates and sets the sticky ``SAT`` flag.

Packet types
------------

.. list-table::
   :header-rows: 1

   * - ``in_type``
     - Packet
     - Answer
   * - 0
     - state packet
     - exactly one acceleration packet of ``KNOTS`` x ceil(``JOINTS``/2) beats
   * - 1
     - configuration write
     - none
   * - 2
     - configuration read
     - exactly one status packet of one beat
   * - 3
     - reserved
     - none, counted in ``RESERVED``

Answers leave in the order of the packets that caused them. The output stream has no type field,
so the caller pairs answers with requests by this order alone.

State packet
~~~~~~~~~~~~

A state packet holds ``KNOTS`` x ``JOINTS`` beats, knot-major: beat ``n * JOINTS + j`` carries
joint ``j`` of knot ``n``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - cos q
   * - 47:24
     - sin q
   * - 71:48
     - joint rate qd
   * - 95:72
     - joint torque tau

Ingress stores one value per cycle, so it accepts a state beat at most every fourth cycle.
``in_ready`` is low for at least three cycles after each accepted beat.

A state packet is rejected when its length differs from ``KNOTS`` x ``JOINTS`` beats (``in_last``
early or late) or when ``KNOTS`` exceeds the most knots that the build supports (8 with four
lanes). The length is checked on every beat, so beats past the configured length are never
written. A rejected packet still gets its acceleration packet, of the configured length, with every
value replaced by the marker ``0x800000``, and sets ``LENGTH_ERR`` or ``KNOT_ERR``. With ``KNOTS``
over the limit only ``KNOT_ERR`` is set, whatever the length. No computation
starts for a rejected packet, so it sets no numeric flag.

Acceleration packet
~~~~~~~~~~~~~~~~~~~

Each knot starts on a new beat. Beat ``m`` of knot ``n`` carries joint ``2m`` in bits 23:0 and joint
``2m+1`` in bits 47:24. With an odd ``JOINTS`` the upper half of a knot's last beat is zero.
``out_last`` marks the last beat of the packet.

Configuration write and read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each beat of a configuration write packet is one write. A configuration read packet is one beat;
further beats of the same packet are consumed and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:92
     - space: 0 register, 1 single-port bank
   * - 91:88
     - bank, for space 1: 0 model store, 1 and 2 joint transforms, 3 to 5 articulated inertias,
       6 to 9 intermediates
   * - 81:72
     - address: register number; word (bits 79:72) and half (bit 80) for space 1
   * - 23:0
     - value

Other bits must be zero. A write to a nonexistent register or bank, or to spaces 2 to 15, is
ignored. A read of a nonexistent register, of a memory space or of spaces 2 to 15 returns 0.
Configuration packets wait at the input until no accepted state packet is in flight, that is until
the last beat of its answer has been taken, so a configuration can never change under a running
horizon.

A bank write stores the value in the half of the word that bit 80 selects and leaves the other
half as it was. In the joint-transform, articulated-inertia and intermediate banks, half 0 serves
the even knots of a horizon and half 1 the odd knots, so a base vector written to one half applies
to one knot of every pair. The transform builder rewrites every word of the joint-transform and
articulated-inertia banks that a horizon reads before the sweep reads it, so configuration writes
to banks 1 to 5 change no answer. The one exception is half 1 of the last pair of an odd horizon,
which holds no knot: it is not rewritten, and what the sweep computes from it is neither written
nor flagged.

The arm model (spatial inertias, fixed joint transforms, base acceleration) lives in the banks.
Its layout is given in the specification (section Memory map); the reference model writes the
configuration image that the testbench sends.

Status packet
~~~~~~~~~~~~~

One beat: bits 23:0 the register value, bits 31:24 address bits 79:72 of the read, bits 47:32 zero,
``out_last`` high.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``JOINTS``
     - rw
     - 7
     - number of joints minus one (bits 2:0)
   * - 1
     - ``KNOTS``
     - rw
     - 7
     - number of knot points minus one (bits 3:0)
   * - 2
     - ``STATUS``
     - r, write 1 to clear
     - 0
     - sticky flags: bit 0 ``SAT``, bit 1 ``PIVOT``, bit 2 ``LENGTH_ERR``, bit 3 ``KNOT_ERR``
   * - 3
     - ``RESERVED``
     - r, any write clears
     - 0
     - count of reserved-type packets, saturating at 0xFFFF
   * - 4
     - ``INFO``
     - r
     - --
     - bits 3:0 lanes, bits 7:4 most knots per horizon

``PIVOT`` is set when a pivot (articulated inertia about a joint axis) is below 2^-8, zero or
negative. The reciprocal is then clamped to ``0x7FFFFF`` and the horizon completes. A pivot of
exactly 2^-8 also gives ``0x7FFFFF`` and sets no flag.

Reset
-----

``rst_n`` is synchronized by two flops and then drives a registered reset tree of two stages, so
every register is cleared at the fifth rising edge after ``rst_n`` falls. ``in_ready`` and
``out_valid`` are low from that edge until reset has ended. ``rst_n`` must stay low for at least
8 cycles of ``clk``. After ``rst_n`` rises, ``in_ready`` rises no later than 8 cycles later, and the
first beat accepted starts a new packet.

Beats accepted in the cycles before the reset takes effect are lost, and an answer being sent is cut
without ``out_last``. The solver's stream interface must therefore be reset together with this
block. A reset also ends every horizon in flight, because every register is cleared. A state packet
accepted before the reset gets no answer after it, and its sweep sets no flag after it, so
``STATUS`` reads 0 after a reset until a horizon accepted after the reset sets a flag.
Configuration registers return to their reset values; bank contents are kept but must be
rewritten before the next state packet, because the arm model is treated as unknown after reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration packet arrives while a horizon is in flight
     - held at the input (``in_ready`` low) until the last answer beat of every earlier state
       packet has been taken; then applied in arrival order
   * - configuration read and state packet answers
     - answers in arrival order
   * - reserved packet while a horizon is in flight
     - taken and counted without waiting for earlier answers
   * - both staging halves held (two horizons accepted, neither fully read by the transform
       builder)
     - ``in_ready`` stays low for the first beat of the next state packet
   * - output held off (``out_ready`` low)
     - results stay in their region; the sweep waits for a free result region; staging fills;
       then ``in_ready`` stays low. No answer is lost or overwritten
   * - transform builder and sweep on one single-port bank in one cycle
     - the sweep has priority; the builder waits; order of their accesses to different addresses
       is free
   * - transform builder and sweep on one knot slot
     - the builder writes a knot slot only after the sweep has released it (after the outward
       acceleration pass of that joint); the sweep starts a joint of the first pass only when both
       knots' slots for that joint are built
   * - ingress write and transform-builder read of one staging half
     - never at once: the builder starts on a staging half only after its packet has ended with
       the correct length
   * - lane writes and egress reads of one result region
     - never at once: egress reads a region only after the sweep has finished the horizon
