Run 02: first placement of the full slice
=========================================

The netlist of run 01's RTL, with later fixes (175,963 synthesized cells), went through the
floorplan, scan swap and stitch, and global and detailed placement on the seven-layer stack.
Timing was read on the placed database at SS with 5% OCV, the 21.4 ps setup uncertainty, ideal
clocks and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 02
   * - placed cells
     - about 85,000
     - 194,775
   * - cell area
     -
     - 30,074 um2
   * - core
     - 264 x 165 um (first estimate)
     - 335.2 x 209.5 um
   * - utilization at the floorplan
     - 58%
     - 57.95%
   * - aspect ratio
     - 1.6
     - 1.600
   * - SLVT share
     - 35% at most
     - 15.3%
   * - setup WNS
     - -36 ps or better
     - -605.6 ps
   * - setup TNS
     -
     - -1,393,907 ps
   * - scan chains
     - 17, balanced
     - 16 of 2,479 or 2,480 flops, chain 16 of 454 ``clk_ring`` flops

The worst path ran inside the tokenizer's item selection, as at synthesis. The flow itself met
its own checks (floorplan and scan check, early sign-off with lock, taps, SDC, constraints and
exceptions passing), so the misses are in the RTL, and the units were reworked for size and depth
before the next placement (run 03).

Two flow findings went into the scripts. The stock flow drops ``set_timing_derate`` from the SDC
that it writes between stages, so every stage SDC is replaced by one line that sources the
project's own. A via stack from M2 to M7 can't pass under the M6 straps, so narrow M5 straps
carry the rails up, and the south pins are placed clear of them.
