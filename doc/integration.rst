Integration notes
=================

The chip holds eight slices, one for each 400G port. Each slice is a hard block with its own
GDS, abstract LEF, Liberty timing model, netlist, SPEF and SDC, built on the seven-layer stack
(M1 to M7). This note gives what the chip needs to place, connect, clock and bring up a slice.

Placement and pins
------------------

The block is a rectangle 1.6 times as wide as it is high. The stream and escape ports sit on the
long south edge in the order of the fabric neighbor, which the committed pin-order file gives
(``flow/pins_south.txt``): ``s_axis`` in the west part, the escape port in the middle and
``m_axis`` in the east part, each bus in bit order. The ring, clocks, resets and scan ports sit on
the north edge, with ``clk_core`` and ``rst_core_n`` in its middle. The block uses no metal above
M7, so chip-level routing may cross it on M8 and above only where the chip's stack has them.

Power
-----

The block's grid is M1 and M2 followpins strapped to M6 (horizontal) and M7 (vertical). The chip
feeds VDD and VSS onto the M7 straps at the feed points that the flow's documentation lists. The
static drop inside the block is held to its own share of the chip's 3% budget, and the chip must
keep the drop of its own grid to the rest, since the two drops add.

Clocks and resets
-----------------

``clk_core`` (1.40625 GHz) and ``clk_ring`` (200 MHz) are asynchronous to each other. The block
builds its own clock trees, and the Liberty model gives the insertion delay that the chip's clock
tree must balance against. Both resets may be asserted at any time for at least 4 cycles of their
own clock, and are synchronized inside the block on assertion and on release.

The input neighbor must be reset with ``rst_core_n``, so that the first beat it sends after a core
reset starts a message.

Bring-up
--------

1. Release both resets. ``s_axis_tready`` stays low.
2. Load each matcher's tables over the ring (a broadcast write reaches both matchers), then the
   scope map, with the loader rules of the interface document (at most one candidate in each
   key-store bank, and the scope-map rule for fields with the same hash).
3. Read back what was loaded, if wanted, with read requests and response slots.
4. Write ROOT_SCHEMA, then CONTROL.enable. The slice then accepts input.

A later core reset clears only the registers and the counters: write ROOT_SCHEMA and
CONTROL.enable again. A ring reset changes nothing in the core. New schemas are loaded under new
schema numbers while traffic runs, and switched by a write to ROOT_SCHEMA between messages.

Scan
----

The block has 17 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 hold the
``clk_core`` flops and chain 16 the ``clk_ring`` flops. Shift runs at 10 ns on both clocks with
``scan_en`` and ``test_mode`` high and both reset pins held high. In ``test_mode`` the reset pins
reach the flops' reset logic directly, so the tester drives them low only outside shift.
