Run 15: an assembler queue of sixteen fields, make signoff from a clean checkout
================================================================================

Run 14 left the throughput goal open at 29.965 input bytes a cycle: 205 stall cycles in the
workload's 4,148, where 30 needs about 200. Its record had measured the join's item buffer and the
dispatcher's number queues, and neither reached 30 (29.994 at best). The profile of the 80-item
join named the next causes behind the join hand-off (66 stall cycles): the item picker (81), the
matcher credits (15), the assembler queue (14) and the number queues (13). Each size below was
built into the full bench with the profile monitor, from the RTL of run 14 with only the named
parameters changed, and all 12 runs passed for each:

.. list-table:: Buffer sizes against the workload (bench, profile monitor)
   :header-rows: 1

   * - Join items, matcher credits, assembler queue
     - Stall cycles
     - Workload, dense, unknown keys (bytes a cycle)
   * - 64, 16, 12 (run 14)
     - 205
     - 29.965, 11.93, 10.21
   * - 80, 16, 12 (run 14's record)
     - 201
     - 29.994, 11.95, 10.26
   * - 80, 20, 12
     - 201
     - 29.994, 11.93, 10.26
   * - 96, 20, 12
     - 196
     - 30.030, 11.93, 10.31
   * - 80, 16, 16
     - 192
     - 30.059, 12.07, 10.27
   * - 72, 16, 16
     - 194
     - 30.045, 12.07, 10.25
   * - 64, 16, 20
     - 194
     - 30.045, 12.07, 10.24
   * - 64, 16, 16 (built)
     - 196
     - 30.030, 12.07, 10.23

More matcher credits move the 80-item join's credit stalls back to the join hand-off, and a join of
96 items fills the number queues instead (36 stall cycles). Four more fields in the assembler's
queue alone take the workload over 30: the queue then absorbs the steps in which a dense beat
brings more fields than a step takes, which had held the join's output. That change costs the
least, since the join's buffer is kept. With sixteen fields the remaining 196 stall cycles fall
on the item picker (84), the join hand-off (70), the assembler queue (18), the number queues and
converter credits, the dispatcher's waits and the matcher credits.

The assembler's ``QUEUE_DEPTH`` parameter is the whole RTL change (commit 0e40d65), with the
specification's depth and the escape queue's reasoning, which counts the fields the assembler can
hold. The queue's pointers wrap at a power of two now, as they did at twelve by their own compare.
The 12 bench runs, the unit benches, the synthesized netlist's equivalence proof, sign-off's
coverage (99.7% of lines, 99.2% of branches) and its mutant check (29 of 30 and 18 of 20 caught,
survivors 19, 93 and 105 as before) pass on it.

.. list-table:: Synthesis and layout
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - synthesized cells, area (um2)
     - 208,298, 46,271
     - 213,247, 47,187
   * - starting utilization, after routing
     - 67.33%, 78.78%
     - 68.65%, 79.90%
   * - flow setup, hold (ps)
     - +10.4, +4.6
     - +9.6, +5.5
   * - router violations
     - 0
     - 0

The layout scripts are those of run 14. The synthesis estimate's latest path now ends at the
enable of a queue entry's clock gate in the assembler, fed from the join's output register, and
the routed design meets 711 ps with 9.6 ps in hand.

The view check then found the FF hold of the ``s_axis`` inputs 0.2 ps short and that of
``scan_in[9]`` 0.7 ps short, under its rule of a neighbour clocked at the slice's earliest
insertion. A repair of those inputs' hold with their minimum input delay lowered by 10 ps at
global routing was tried: the flow then held them with at least 13 ps at global routing, yet the
view check found ``scan_in[3]`` 4.0 ps short at FF and 1.2 ps at TT, and ``scan_in[16]`` 1.4 ps
short, so the guard was dropped and both rows stand in the pending list. A repair on the routed
database with the same guard inserted over 4,000 hold buffers for three failing endpoints, and
was dropped too.

Sign-off
--------

Commit 3c63b0d was cloned into an empty ``build`` folder and built to the merged GDS and the views
at 8 threads. The routed DEF is the same file as the working copy's (``sha256sum``), and the three
timing models equal the committed ones. ``make signoff SIGNOFF_ARGS="-j 3 --record"`` then ran the
whole sign-off with patience 8 in 4 hours (14,419 s to the last check). Excerpt of the report::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 64 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 127 s
  PASS  structure    6 of 6 items passed, 146 s
  PASS  grid         7 of 7 items passed, 236 s
  PASS  bench        16 of 16 items passed, 544 s
  PASS  equiv        6 of 6 items passed, 553 s
  PASS  placement    4 of 4 items passed, 560 s
  PASS  crossings    5 of 5 items passed, 781 s
  PASS  lvs          7 of 7 items passed, 851 s
  PASS  coverage     11 of 11 items passed, 1695 s
  PASS  power        4 of 4 items passed, 5157 s
  PASS  electrical   13 of 13 items passed, 5222 s
  PASS  parasitics   3 of 3 items passed, 5242 s
  PASS  slack        36 of 36 items passed, 5257 s
  PASS  corners      14 of 14 items passed, 5258 s
  PASS  macros       15 of 15 items passed, 5368 s
  PASS  ir           2 of 2 items passed, 5667 s
  PASS  rtl          7 of 7 items passed, 5739 s
  PASS  gatesim      24 of 24 items passed, 6622 s
  PASS  drc          3 of 3 items passed, 8528 s
  PASS  mutants      2 of 2 items passed, 9306 s
  PASS  exceptions   3 of 3 items passed, 13003 s
  PASS  constrained  19 of 19 items passed, 13005 s
  PASS  clocks       16 of 16 items passed, 13005 s
  PASS  sdc          21 of 21 items passed, 13006 s
  PASS  routing      6 of 6 items passed, 14419 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jtx_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - verdict
     - SIGNOFF OPEN: 28 checks pass, the throughput goal open at 29.965
     - SIGNOFF PASS: 29 checks pass, both goals met
   * - workload (input bytes a cycle)
     - 29.965
     - 30.03
   * - setup, hold (ps)
     - +15.5 (func, SS), +3.9 (FF)
     - +16.4 (func, SS), +5.2 (FF)
   * - power (mW), worst drop
     - 109.3, 1.53% (VSS), 1.30% (VDD)
     - 108.8, 1.70% (VSS), 1.21% (VDD)
   * - logic cells after routing, utilization
     - 252,816, 78.78%
     - 255,752, 79.90%
   * - ``clk_core`` mean insertion at the flops, SS (skew)
     - 373.2 ps (37.2)
     - 357.2 ps (44.4)

Setup and hold are the worst over both modes at SS, TT and FF in the slack check's tables. The
power is the power check's instance table (62.0 mW, 6.1 mW of it in the SRAMs) with the
requirements' SRAM estimates of 46.8 mW added, and the drop is from the grid analysis logs; both
rest on the SRAMs' typical-only views. The mutant check passes with survivors 19, 93 and 105, those
of the pending list.

The project's own checks were run on the same layout in the working copy and all passed:
floorplan and scan (utilization 68.65% under its pending row), route check (setup +9.6 ps, hold
+5.5 ps, SLVT 7.9%, no wiring fault), both equivalence proofs, the scan shift through 17 chains of
54,486 flops, the reset run and the view check, with its two FF hold rows listed. The CI target
(``.ci/run`` with an empty home folder) passed on commit 9e919d9, which adds the unit tests below,
in 42 minutes.

Two of the surviving mutants now have unit tests. The assembler's directed cases put an array close
inside an object at each level, which the tokenizer never passes on, and the mutant in the
array-close arm of ``start_drop_detail`` fails three of the assembler testbench's ten runs, where
it passed all ten before. The wrappers' testbench checks that the 256x64 wrapper's output holds
through a write, and the mutant that reloads it on writes fails it. Sign-off's mutant check runs
the top-level bench alone, so both still count there as survivors.

Not checked here: the DRC deck's other windows, and the shift mode in a timing model of its own.
