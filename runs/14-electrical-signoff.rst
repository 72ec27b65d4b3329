Run 14: electrical fixes in the layout scripts, make signoff from a clean checkout
=================================================================================

Run 13 failed sign-off's electrical check on two items, both from the layout scripts. The
placement's repair had removed the port buffer of ``m_axis_tready``, because ``flow/scan.tcl``
lifted the port buffers' dont-touch so that they could be sized. And the scan-enable tree's
third-level buffer ``scan_en_l3_5``, a BUFx8, drove eight second-level buffers across the reorder
buffer's macros, which left four of their inputs at up to 0.533 ns of slew against 0.32 ns. The
flow's own report had shown the same pins at global routing (RSZ-9430 on ``scan_en_l3_5/Y``) and
after routing.

The port buffers now keep their dont-touch from the floorplan to the end, and repair sizes the
cells behind them instead. Of the 715 port buffers in run 13, 17 had been sized or swapped for
delay cells. The tree keeps its leaves of 24 pins under BUFx4s and its first level of 12 under
BUFx8s, and every level above that groups four loads under a BUFx12f, so the long branches drive
fewer and nearer loads (five levels, 4,096 leaves, eight buffers on the port). The netlist is
that of run 12.

Commit d8b41ea was cloned into an empty ``build`` folder and built to the merged GDS and the views
at 8 threads. The routed DEF and netlist are the same files as those of the working copy's build
(``sha256sum``), and the three timing models equal the committed ones. ``make signoff
SIGNOFF_ARGS="-j 3 --record"`` then ran the whole sign-off with patience 8 in 3 hours 11 minutes. Excerpt of
the report::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 56 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 120 s
  PASS  structure    6 of 6 items passed, 137 s
  PASS  placement    4 of 4 items passed, 197 s
  PASS  bench        16 of 16 items passed, 292 s
  PASS  grid         7 of 7 items passed, 405 s
  PASS  equiv        6 of 6 items passed, 471 s
  PASS  crossings    5 of 5 items passed, 653 s
  PASS  coverage     11 of 11 items passed, 1315 s
  PASS  lvs          7 of 7 items passed, 1833 s
  PASS  electrical   13 of 13 items passed, 3649 s
  PASS  parasitics   3 of 3 items passed, 3657 s
  PASS  slack        36 of 36 items passed, 3670 s
  PASS  corners      14 of 14 items passed, 3673 s
  PASS  power        4 of 4 items passed, 4039 s
  PASS  rtl          7 of 7 items passed, 4563 s
  PASS  gatesim      24 of 24 items passed, 4654 s
  PASS  macros       15 of 15 items passed, 4744 s
  PASS  ir           2 of 2 items passed, 4967 s
  PASS  drc          3 of 3 items passed, 6536 s
  PASS  mutants      2 of 2 items passed, 7156 s
  PASS  exceptions   3 of 3 items passed, 10097 s
  PASS  constrained  19 of 19 items passed, 10099 s
  PASS  clocks       16 of 16 items passed, 10099 s
  PASS  sdc          21 of 21 items passed, 10099 s
  PASS  routing      6 of 6 items passed, 11270 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        1 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN jtx_slice (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - verdict
     - none (electrical fails, routing check unfinished)
     - SIGNOFF OPEN: 28 checks pass, the throughput goal open at 29.965
   * - electrical
     - 4 pins over the slew limit (0.533 ns), one port without a buffer
     - 13 of 13 items pass
   * - setup, hold (ps)
     - +12.9 (func, SS), +3.5 (FF)
     - +15.5 (func, SS), +3.9 (FF)
   * - flow setup, hold (ps)
     - +8.3, +4.7
     - +10.4, +4.6
   * - power (mW), worst drop
     - 108.0, 1.53% (VSS), 1.06% (VDD)
     - 109.3, 1.53% (VSS), 1.30% (VDD)
   * - logic cells after routing, utilization
     - 249,337, 78.20%
     - 252,816, 78.78%
   * - ``clk_core`` mean insertion at the flops, SS (skew)
     - 346.0 ps (36.7)
     - 373.2 ps (37.2)

Setup and hold are the worst over both modes at SS, TT and FF in the slack check's reports. The
power is the power check's instance table (62.5 mW, 6.1 mW of it in the SRAMs) with the
requirements' SRAM estimates of 46.8 mW added, and the drop is from the grid analysis logs; both
rest on the SRAMs' typical-only views. The mutant check passes with survivors 19, 93 and 105,
those of the pending list. The RTL comparison passes, with 57 of 164,191 compare points resting on
20,000 random cycles.

The ``clk_core`` tree came out 27 ps later at SS than in run 13, and ``clk_ring``'s 16 ps earlier.
The port budgets count from the mean arrival at the port registers, so sign-off's port timing
moves with it. The view check's FF hold rule for the ``s_axis`` inputs, which takes the earliest
insertion instead, now misses by 0.6 ps (4.1 ps in run 13), and ``scan_in[0]`` to ``[15]`` pass.

The project's own checks were run on the same layout in the working copy and all passed:
floorplan and scan (utilization 67.33% under its pending row), route check (setup +10.5 ps, hold
+4.6 ps, SLVT 7.6%, no wiring fault), both equivalence proofs, the scan shift through 17 chains of
53,446 flops, the reset run and the view check. The CI target (``.ci/run`` with an empty home
folder) passed on the same commit in 33 minutes.

Two buffer sizes of the throughput design were also measured with the profile monitor, since the
workload misses 30 bytes a cycle by 35 stall cycles in 4,148 (run 12):

.. list-table::
   :header-rows: 1

   * - Join items, number queue
     - Bench
     - Workload (bytes a cycle)
   * - 64, 4 (built)
     - 12 of 12 pass
     - 29.965 (205 stall cycles)
   * - 64, 8
     - backpressure, dense and arrays fail
     - 29.973
   * - 80, 4
     - 12 of 12 pass
     - 29.994 (201 stall cycles)
   * - 80, 8 with the queue's enable widened
     - 12 of 12 pass
     - 29.994

No size reaches 30, so the design stays as built. The runs at a queue depth of eight failed
because the number queue's entry enable compares a two-bit offset from the write pointer, so at
eight entries it also writes entries four and five places on, which wrap onto queued numbers. At
the built depth of four the offset has two bits and the room rule keeps both written entries free.
A k-induction proof of the queue's logic against a reference queue holds at four (and at eight with
the full offset) and fails at eight as built. The fault is listed with the throughput row in the
pending list. The profile monitor read the join's item and text counts two bits narrow, so a full
buffer would have read as empty. Widened, it gives the same stall breakdown.

Not checked here: the DRC deck's other windows, and the shift mode in a timing model of its own.
