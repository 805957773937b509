Integration notes
=================

Lecco-FDU is one flat hard block, ``lecco_fdu``, placed south of the MPC solver. These notes give
what the chip needs to place, connect, clock, reset and feed it.

Pins
----

Every stream pin is on the north edge, in the solver's pin order, west to east: ``in_valid``,
``in_ready``, ``in_type[0]``, ``in_type[1]``, ``in_last``, ``in_data[0]`` to ``in_data[95]``,
``out_valid``, ``out_ready``, ``out_last``, ``out_data[0]`` to ``out_data[47]``. ``clk``,
``rst_n``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are at the center of the south edge.
The east and west edges have no pins. Signal pins are on Metal4 (north) and Metal4 or Metal3
(south), as the block's LEF gives them.

Timing at the pins
------------------

Inputs on the north edge may arrive 2.8 ns after the clock and outputs are valid 2.9 ns after it,
both counted from the mean clock arrival at the block's registers, in both revisions. Every stream
input is registered at the pin and every stream output comes from a flop, so the solver's side sees
one wire and a buffer.

Clocks and modes
----------------

``clk`` enters on the south edge. In functional mode it runs at 135.2 MHz (base) or 140.2 MHz
(stepping B) and ``scan_en`` must be held low. In scan shift the tester drives ``clk`` at 25 MHz
with ``scan_en`` high. There is no other clock and no clock mux inside the block.

Reset
-----

``rst_n`` is asynchronous to ``clk`` and must stay low for at least 8 clock cycles. Beats in flight
at reset are lost and an answer being sent is cut without ``out_last``, so the solver's stream
interface must be reset together with this block. After reset the configuration must be written
again before the first state packet.

Power
-----

The block's supply pins are its TopMetal1 straps, north-south. Nothing is drawn on TopMetal2,
which belongs to the chip grid. We assume chip TopMetal2 straps running east-west, VDD and VSS
alternating, at a pitch of 100 um for each net. The block is fed only where its TopMetal1 straps
cross those straps, and the static drop limit of 3% per rail is shared between the chip grid and
the block, so the block's own share must stay below it with these feed points.
