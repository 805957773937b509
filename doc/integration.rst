Integration notes
=================

Lecco-FDU is one flat hard block, ``lecco_fdu``, placed south of the MPC solver. These notes give
what the chip needs to place, connect, clock, reset and feed it. Both revisions share the outline,
the pins, the macros, the grid and the clock tree; stepping B differs from the base only by the
cells of its timing ECO rounds. Figures come from run ``route-11`` (release 1.1, ``make signoff``
from a clean checkout), and its hand-off views are the ones that these notes describe.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,344.80 x 1,568.70 um (3,678,288 um2), origin at the south-west corner
   * - Core
     - 10.08, 11.34 to 2,334.72, 1,557.36 um
   * - Routing inside the block
     - Metal1 to TopMetal1; TopMetal2 is free for the chip
   * - Macros
     - 13 SRAMs in two columns flush with the west and east core edges; they block Metal1 to
       Metal4, and only Metal5 and TopMetal1 cross them

The chip must keep its own cells and routing on Metal1 to TopMetal1 out of the die. Only
TopMetal2 may cross the block.

Pins
----

Every stream pin is on the north edge, in the solver's pin order, west to east: ``in_valid``,
``in_ready``, ``in_type[0]``, ``in_type[1]``, ``in_last``, ``in_data[0]`` to ``in_data[95]``,
``out_valid``, ``out_ready``, ``out_last``, ``out_data[0]`` to ``out_data[47]``. The order is the
interface's, input stream first, then output stream, bits ascending. ``clk``, ``rst_n``,
``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are at the center of the south edge. The east
and west edges have no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Span (x, um)
   * - North
     - 152 stream pins, ``in_valid`` first, ``out_data[47]`` last
     - Metal4, 0.20 x 0.80 um
     - 4.32 um
     - 846.24 to 1,498.56
   * - South
     - ``scan_in[0..7]``, ``rst_n``, ``clk``, ``scan_en``, ``scan_out[0..7]``, in this order
     - Metal4, 0.20 x 0.80 um
     - 9.60 um
     - 1,086.24 to 1,259.04

Timing at the pins
------------------

Inputs on the north edge may arrive 2.8 ns after the clock and outputs are valid 2.9 ns after it,
both counted from the mean clock arrival at the block's registers, in both revisions. Every stream
input is registered at the pin and every stream output comes from a flop, so the solver's side sees
one wire and a buffer. The block's timing views (``make handoff``, one Liberty file and one SPEF
file per corner and revision, each written in a session with that corner alone) carry these arcs.
Each corner's views are written on sign-off's extraction of that corner, with maximum RC at slow
and minimum RC at fast, as sign-off times them. They are written from the functional constraints
without their ``set_driving_cell``, since OpenROAD's timing-model writer would count the clock
port's driving cell into every arc: on run route-8's database that made the fast corner's
clock-to-output of ``out_valid`` 29 ps later, which would hide as much of a hold miss at the chip
level. On route-11's views ``out_valid`` comes 2.702 ns (stepping B 2.703 ns) after the clock at
slow and 1.208 ns at fast, at the smallest slew and load. The chip's own drivers and loads enter
through the tables' slew and load indices.

Clock
-----

``clk`` enters on the south edge. In functional mode it runs at 135.2 MHz (base) or 140.2 MHz
(stepping B) and ``scan_en`` must be held low. In scan shift the tester drives ``clk`` at 25 MHz
with ``scan_en`` high. There is no other clock and no clock mux inside the block.

The tree has one root at the pin. The 16 SRAM clock pins hang on a branch of their own that
splits at the pin, so that the macros are clocked ahead of the registers. Insertion delay from
the pin, as the project's clock report reads it on sign-off's extraction of each corner of run
``route-11`` (the same in both revisions):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, mean (min to max)
     - Register skew
     - Macro clock pins, mean
     - Macro lead
   * - slow (1.08 V, 125 C)
     - 2.330 ns (2.086 to 2.593 ns)
     - 0.507 ns
     - 0.975 ns
     - 1.274 ns
   * - fast (1.32 V, -40 C)
     - 1.031 ns (0.892 to 1.134 ns)
     - 0.242 ns
     - 0.437 ns
     - 0.551 ns

The 154 stream port registers lie within 2.086 to 2.581 ns at slow and 0.924 to 1.115 ns at fast;
sign-off reads them 0.235 ns from the mean register arrival at most, against its 0.5 ns.

The chip's clock tree must balance the block's clock pin against this insertion delay, since the
port budgets count from the mean register arrival.

Reset
-----

``rst_n`` is asynchronous to ``clk`` and must stay low for at least 8 clock cycles. Beats in flight
at reset are lost and an answer being sent is cut without ``out_last``, so the solver's stream
interface must be reset together with this block. After reset the configuration must be written
again before the first state packet.

Scan
----

Eight chains of 722 or 723 flops (5,777 scan flops, run ``route-11``) are stitched by placement, chain ``n`` from
``scan_in[n]`` to ``scan_out[n]``. Shift runs with ``scan_en`` high at 25 MHz; the scan ports keep a
quarter of the 40 ns period (10 ns) outside the block. In functional mode the scan ports are
timed against the core clock with 1.85 ns outside the block. No chain ends on a synchronizer's
first stage.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north-south over the whole die height:
31 VSS straps at x = 22.58 + 75.6 k um and 31 VDD straps at x = 60.38 + 75.6 k um (west edges),
each 2.2 um wide. Below them, Metal5 straps run east-west over the core and the macros, and Metal1 rails feed
the rows. Nothing is drawn on TopMetal2.

The chip grid must cross the block with TopMetal2 straps running east-west, VDD and VSS
alternating, at a pitch of 100 um for each net (the first VDD strap 25 um and the first VSS strap
75 um above the die's south edge), with a via at every crossing of a TopMetal1 strap of the same
net. With the block fed only at these crossings, its own static drop is 0.090% at most on the
workload (run ``route-11``, sign-off's IR-drop check, 72.8 mW at 7.40 ns). The limit of 3% per rail is shared
between the chip grid and the block, because their drops add, so the chip grid may take the rest.
