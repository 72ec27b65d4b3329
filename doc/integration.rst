Integration notes
=================

The chip holds eight slices, one for each 400G port. Each slice is a hard block on the
seven-layer stack (M1 to M7) with its own GDS, abstract LEF, Liberty timing models, netlist, SPEF
and SDC. This note gives what the chip needs to place, connect, power, clock and bring up a slice.
Its figures come from the layout of run 24, which run 25 (release 1.4) rebuilt from a clean
checkout to the same views and figures. They are read from that build's views, the flow's reports
and the project's own checks, unless a paragraph says otherwise. The power and static drop are
those of sign-off's analysis in run 25.

Views
-----

``make views`` writes the views into ``build/views`` from the final database of the build, or
from another build's flow folder named by ``VIEWS_FLOW``. The abstract and the timing models are
also committed in ``views/``, and sign-off compares them with the ones just built.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Kept
   * - ``jtx_slice.lef``
     - outline, signal pins, supply pins on every M7 strap, obstructions on M1 to M7
     - committed
   * - ``jtx_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode at each corner, with area and leakage
     - committed
   * - ``jtx_slice.v``
     - routed netlist with the scan chains, taps, decaps and fillers
     - built
   * - ``jtx_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics extracted with the kit's rules, one set for every corner
     - built
   * - ``jtx_slice_func.sdc``, ``jtx_slice_shift.sdc``
     - constraints of each mode as read on the routed clock tree at SS
     - built
   * - ``jtx_slice.gds``
     - merged layout with fill
     - built

Each model is written in a session with that corner alone, from the functional constraints
without their input driver, so that no arc counts the clock pin's driving cell. The shift mode
has no model, and the shift SDC with the netlist and SPEF times it. ``make check-views`` holds the
committed views to the pin order and sides and to the port budgets below.

Placement and pins
------------------

The block is 334.8 by 210.06 um (70,328 um2, 1.6 to 1). Every signal pin is a single M5 shape of
0.024 by 0.2 um, centred on its edge, so it reaches 0.1 um beyond the outline. The obstructions
cover M1 to M7 over the whole outline and stop at it. Nothing of the block lies on M8 or M9.

The outline is that of the RTL freeze, so the layout starts at 65.21% utilization rather than
the specification's 58%. The table gives the synthesis report's cells and the flow's figures of
the routed layout.

.. list-table:: Layout (run 24)
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, area
     - 197,509, 44,805.7 um2
   * - logic cells after routing
     - 247,335, with 26 SRAMs
   * - logic cells in SLVT, LVT, RVT
     - 8.7%, 16.5%, 74.8%
   * - tap, decap and filler cells
     - 186,667
   * - utilization at the floorplan, after routing
     - 65.21%, 76.73%
   * - M6 tracks (horizontal): all, under the grid, with signal wire
     - 3,282, 220, 2,998
   * - M7 tracks (vertical): all, under the grid, with signal wire
     - 5,232, 594, 4,299

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Pins
     - From x (um)
     - To x (um)
   * - south: ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 290
     - 1.548
     - 149.82
   * - south: ``s_axis_tready``
     - 1
     - 150.252
     - 150.252
   * - south: ``esc_data``, ``esc_valid``, ``esc_ready``
     - 66
     - 150.732
     - 184.332
   * - south: ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 291
     - 184.812
     - 333.42
   * - north: scan, ring, clocks and resets
     - 106
     - 114.06
     - 134.268

The 648 south pins follow the fabric neighbor's order in the committed pin-order file
(``flow/pins_south.txt``), each bus in bit order from the west, 0.432 to 1.104 um apart. The north
pins run from the west as ``scan_in``, ``scan_en``, ``test_mode``, ``ring_in_data``,
``ring_in_valid``, ``rst_ring_n``, ``clk_ring``, ``clk_core``, ``rst_core_n``, ``ring_out_valid``,
``ring_out_data`` and ``scan_out``, with ``clk_core`` at x = 124.428 um.

Power
-----

The block's grid is M1 and M2 followpins strapped to M6 (horizontal) and M7 (vertical). Each net
has 33 M7 straps of 0.544 um on a 10.112 um pitch. The chip feeds VDD and VSS at 330 feed points a
net, on every M7 strap and every 20.224 um along it, so the abstract makes all 33 straps of each
net into supply pins.

.. list-table:: Supply pins and feed points on M7, straps 0.544 um wide (run 24)
   :header-rows: 1

   * - Net
     - Strap centres x (um)
     - Strap y (um)
     - Feed points x (um)
     - Feed points y (um)
   * - VDD
     - 8.656 + 10.112 k, k = 0 to 32
     - 1.071 to 208.989
     - 8.736 + 10.112 k
     - 11.192 + 20.224 j, j = 0 to 9
   * - VSS
     - 3.6 + 10.112 k, k = 0 to 32
     - 1.053 to 208.989 or 209.007
     - 3.68 + 10.112 k
     - 11.192 + 20.224 j, j = 0 to 9

The static drop limit is 3% of the 0.7 V rail at TT (21 mV) for the slice and the chip's grid
together, since the two drops add. Sign-off's analysis in run 25, with each net supplied
at its 330 feed points alone, gives the slice a worst drop of 10.6 mV (1.52%, on VDD; 7.2 mV,
1.03%, on VSS) at 95.0 mW on the workload (the power check's instance table with the
requirements' SRAM estimates added, as sign-off adds them). That leaves 10.4 mV (1.48%) for the
chip's grid above the feed points. Each SRAM port
is clocked only in cycles with an access. The figure is an estimate for two reasons:

- 52.9 mW of the power is in the SRAMs, 6.1 mW of it from their typical-only
  views and 46.8 mW from the requirements' estimates.
- The activity is that of the bench's workload run, one draw of 120 messages, which runs at 30.457
  input bytes a cycle. Traffic closer to the 32 bytes a cycle that the input accepts raises the
  logic's power.

Clocks
------

``clk_core`` (1.40625 GHz) and ``clk_ring`` (200 MHz) are asynchronous to each other. The block
builds its own clock trees, and the chip's tree must balance the insertion delay below. The
models give the earliest and latest register's clock arrival for an ideal edge at the pin, with
the 5% derates. The flow's figures are the arrivals on the extracted wires at SS and FF, without
derates and with the pin driven by ``BUFx2_ASAP7_75t_R``. They give the mean over the clock pins
of the flops or the SRAMs and, in parentheses, the skew from the earliest to the latest.

.. list-table:: Insertion delay (ps, run 24)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``, model, earliest to latest
     - 311.8 to 378.8
     - 230.6 to 282.9
     - 185.1 to 228.5
   * - ``clk_core``, flow, flops
     - 365.0 (47.5)
     - not reported
     - 217.1 (34.5)
   * - ``clk_core``, flow, SRAMs
     - 369.1 (54.7)
     - not reported
     - 219.4 (38.8)
   * - ``clk_ring``, model, earliest to latest
     - 197.1 to 214.3
     - 145.7 to 159.3
     - 116.3 to 128.3
   * - ``clk_ring``, flow, flops
     - 228.5 (9.1)
     - not reported
     - 132.5 (7.4)

The models' minimum period of ``clk_core`` is 700.7 ps at SS, 547.8 ps at TT and 469.0 ps at FF
(run 24), against 711 ps.

Port timing
-----------

Every port is registered right behind its pin. The budgets count from the mean clock arrival at
the port registers: an input may arrive up to the budget after that arrival, and an output must
reach its pin the budget ahead of the next one. The tables give the worst figure of each group in
the models, at ideal edges on the pins and 4 fF on each output.

.. list-table:: Inputs: setup / hold at the pin against the clock pin (ps, run 24)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - SS
     - TT
     - FF
   * - ``s_axis_tdata``, ``_tkeep``, ``_tlast``, ``_tvalid``
     - ``clk_core``
     - 285
     - 15.1 / 202.6
     - -24.9 / 168.2
     - -37.8 / 147.4
   * - ``m_axis_tready``
     - ``clk_core``
     - 285
     - -22.7 / 260.4
     - -30.0 / 199.8
     - -28.8 / 165.4
   * - ``esc_ready``
     - ``clk_core``
     - 355
     - -64.5 / 253.4
     - -63.6 / 195.2
     - -59.7 / 162.8
   * - ``scan_in[0]`` to ``[15]``
     - ``clk_core``
     - 285
     - -25.0 / 246.6
     - -47.7 / 189.9
     - -56.6 / 159.7
   * - ``ring_in_data``, ``ring_in_valid``
     - ``clk_ring``
     - 2250
     - 449.6 / 132.4
     - 279.1 / 105.9
     - 188.6 / 89.6
   * - ``scan_in[16]``
     - ``clk_ring``
     - 285
     - -62.9 / 157.5
     - -54.0 / 116.3
     - -51.5 / 92.8

.. list-table:: Outputs: clock to output, latest / earliest (ps, run 24)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - SS
     - TT
     - FF
   * - ``s_axis_tready``
     - ``clk_core``
     - 285
     - 562.8 / 524.6
     - 408.7 / 383.4
     - 321.1 / 303.5
   * - ``m_axis_tdata``, ``_tkeep``, ``_tlast``, ``_tvalid``
     - ``clk_core``
     - 285
     - 559.2 / 452.6
     - 400.9 / 335.1
     - 311.5 / 267.9
   * - ``esc_data``, ``esc_valid``
     - ``clk_core``
     - 355
     - 526.0 / 442.1
     - 382.6 / 325.3
     - 301.5 / 259.4
   * - ``scan_out[0]`` to ``[15]``
     - ``clk_core``
     - 285
     - 608.2 / 454.7
     - 443.8 / 328.7
     - 352.3 / 257.6
   * - ``ring_out_data``, ``ring_out_valid``
     - ``clk_ring``
     - 2250
     - 596.6 / 347.1
     - 406.4 / 246.9
     - 297.8 / 189.6
   * - ``scan_out[16]``
     - ``clk_ring``
     - 285
     - 360.1 / 346.0
     - 255.3 / 246.2
     - 195.8 / 189.3

``make check-views`` adds the latest insertion delay to an input's setup and takes the earliest
off an output's clock-to-output, and the other way round for hold, so each port is held to its
budget with the clock tree's whole spread. On the models of run 24 every port passes. The
closest setup is ``s_axis_tdata[61]`` at SS (285 + 15.1 + 378.8 = 678.9 ps against 689.6 ps, the
period less the setup uncertainty). The closest hold is ``m_axis_tready`` at FF, 11.7 ps over
the 8 ps hold uncertainty (185.1 - 165.4 - 8).

The check's hold rule takes a neighbour register clocked at the slice's earliest insertion with
no delay to the pin. Sign-off counts from the mean arrival at the port registers and is the looser
of the two. At FF the earliest ``clk_core`` insertion lies 32 ps before the mean, so the layout
repairs the hold of the ``s_axis`` inputs and of ``scan_in[0]`` to ``[15]`` against a neighbour
clocked 36 ps before the mean arrival. Of these inputs ``scan_in[14]`` comes closest, 17.4 ps at
FF (185.1 - 159.7 - 8), and the ``s_axis`` inputs keep 29.7 ps.

``rst_core_n`` and ``rst_ring_n`` carry a setup arc only. Each enters a two-flop synchronizer,
and the constraints bound the wire to it by one core period. ``scan_en`` and ``test_mode`` are
held low in the functional mode and have no arcs.

Resets
------

At power-up both resets are held low while both clocks run, for at least 4 cycles of each, and
``rst_core_n`` rises no earlier than ``rst_ring_n``. After that the two resets are independent,
and each may be asserted at any time for at least 4 cycles of its own clock. The input neighbor
must be reset with ``rst_core_n``, so that the first beat it sends after a core reset starts a
message. The receivers on ``m_axis`` and on the escape port must be reset with ``rst_core_n`` as
well, because a core reset clears ``m_axis_tvalid`` and ``esc_valid`` without a handshake, which
ends a leaving packet without ``m_axis_tlast`` and withdraws an offered record. The interface
document (section Resets) gives what each reset clears.

Register ring
-------------

Slices can be chained on the ring: ``ring_out_data`` and ``ring_out_valid`` of one slice drive
``ring_in_data`` and ``ring_in_valid`` of the next, the first slice takes the host's words and the
last returns them to the host. Each slice passes every word on after three ring cycles, one for
each node. All slices on a ring must share ``clk_ring``. From one slice's ring register to the
next slice's, the path at SS is at most 596.6 ps plus the wire plus 449.6 ps (run 24), against
the 4.85 ns left of the period after uncertainty, where ``clk_ring`` reaches both pins together.
Hold between them at FF has 189.59 - 89.61 = 100.0 ps before any clock skew between the pins.

A frame names a node (0, 1, 2 or both matchers) but no slice. On a ring through several slices,
every slice therefore takes every write and every read request, and each slice's node fills a
response slot as it passes, so the host reads only the last slice's answer. Slices on one ring are
loaded alike, and the registers, counters and tables of the other slices can't be read back over
it. Until a frame carries a slice field, each slice needs a ring of its own from the host. This is
open for the chip.

Bring-up
--------

1. Release both resets in the order above. ``s_axis_tready`` stays low.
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

The block has 17 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 10 ns on both
clocks with ``scan_en`` and ``test_mode`` high and both reset pins held high. In ``test_mode`` the
reset pins reach the flops' reset logic directly, so the tester drives them low only outside
shift. The scan flops have an inverting output, so a chain with an odd number of flops inverts.
The lengths and inversions were traced from each ``scan_out`` back to its ``scan_in`` in the
routed netlist of run 24 (50,749 flops), and they equal the lengths that the stitch step reports
at placement. ``make scan-sim`` shifts a pattern of 256 bits through each of the 17 chains of
that routed netlist in the gate-level simulation and compares what leaves each ``scan_out``. On
run 24's netlist it passes, with no bit wrong or unknown in any chain.

.. list-table:: Scan chains (run 24)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` inverted
   * - 0, 8
     - ``clk_core``
     - 3,142
     - no
   * - 1 to 7, 9 to 15
     - ``clk_core``
     - 3,143
     - yes
   * - 16
     - ``clk_ring``
     - 463
     - yes

Estimates
---------

The SRAMs have typical views only, which every corner uses with 10% derates on their delays. These
figures rest on them and are estimates: the SRAM paths inside the minimum period of ``clk_core``,
the leakage in the models of run 24 (5.71 mW at SS, 3.67 mW at TT and 3.55 mW at FF, of which the
SRAMs' 3.35 mW is the same at every corner), and the power and static drop above. The port paths
run between pins and flops and pass no SRAM.
