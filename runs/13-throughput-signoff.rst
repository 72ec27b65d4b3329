Run 13: the throughput design, make signoff from a clean checkout
==================================================================

Commit f16c01b (the throughput design of run 12, with the escapes run's new cases) was cloned into
an empty ``build`` folder and built to the merged GDS and the hand-off views at 8 threads in about
10 minutes. The routed DEF, netlist, parasitics and database are the same files as those of run
12's last layout (``cmp``), and the views match the committed ones. ``make signoff
SIGNOFF_ARGS="-j 3 --record"`` then ran the whole sign-off in both modes at SS, TT and FF with
patience 8, and the project's own checks. A first start of the same run was stopped after ten
minutes, when the machine's disk filled with older build folders; those were removed and the run
was started again from the same build. Excerpt of the sign-off report::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 3 s
  PASS  size         2 of 2 items passed, 63 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 101 s
  PASS  structure    6 of 6 items passed, 136 s
  PASS  placement    4 of 4 items passed, 275 s
  PASS  grid         7 of 7 items passed, 310 s
  PASS  bench        16 of 16 items passed, 758 s
  PASS  equiv        6 of 6 items passed, 986 s
  PASS  coverage     11 of 11 items passed, 1008 s
  PASS  crossings    5 of 5 items passed, 1184 s
  PASS  lvs          7 of 7 items passed, 2369 s
  PASS  power        4 of 4 items passed, 3179 s
  PASS  macros       15 of 15 items passed, 4812 s
  PASS  ir           2 of 2 items passed, 5241 s
  PASS  rtl          7 of 7 items passed, 5697 s
  FAIL  electrical   6 of 13 items passed, 5783 s
          fail slew/func/SS: 4 pins over; worst scan_en_l2_47/A 0.533 ns (at most 0.32), scan_en_l2_46/A 0.4966 ns (at most 0.32)
          fail slew/func/TT: 4 pins over; worst scan_en_l2_47/A 0.5055 ns (at most 0.32), scan_en_l2_46/A 0.4676 ns (at most 0.32)
          fail slew/func/FF: 4 pins over; worst scan_en_l2_47/A 0.4945 ns (at most 0.32), scan_en_l2_46/A 0.4556 ns (at most 0.32)
          fail slew/shift/SS: 4 pins over; worst scan_en_l2_47/A 0.533 ns (at most 0.32), scan_en_l2_46/A 0.4966 ns (at most 0.32)
          fail slew/shift/TT: 4 pins over; worst scan_en_l2_47/A 0.5055 ns (at most 0.32), scan_en_l2_46/A 0.4676 ns (at most 0.32)
          fail slew/shift/FF: 4 pins over; worst scan_en_l2_47/A 0.4945 ns (at most 0.32), scan_en_l2_46/A 0.4556 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
  PASS  parasitics   3 of 3 items passed, 5796 s
  PASS  slack        36 of 36 items passed, 5811 s
  PASS  corners      14 of 14 items passed, 5811 s
  PASS  gatesim      24 of 24 items passed, 6094 s
  PASS  drc          3 of 3 items passed, 7804 s
          note: the deck ran on 150 of the die's 748 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 8369 s

The routing check was still running, single-threaded for 55 minutes, when the session had to
land, so the run reached no verdict and wrote no report or record, and the goals were not judged.
The project's own checks were run on the same layout in the integration working copy (identical
DEF and netlist) and all passed: floorplan and scan (utilization 67.33% under its pending row),
route check (setup +8.3 ps, hold +4.7 ps, SLVT 7.4%), both equivalence proofs (104 s and 10 s), the
scan shift through 17 chains of 53,446 flops, the reset run and the view check (two FF hold misses
under their pending rows).

Every check that finished passes but one. Setup is met by 12.9 ps (func, SS) and hold by 3.5 ps
(FF), from the slack check's reports. The static drop is 10.7 mV on VSS and 7.4 mV on VDD (1.53%
and 1.06%), from the grid analysis logs, at 108.0 mW (the power check's instance table of 61.2 mW
with the requirements' SRAM estimates of 46.8 mW added); both rest on the SRAMs' typical-only views.
The mutant check passes with survivors 19, 93 and 105, the ones in the pending list. The RTL
comparison passes, with 57 of 164,191 compare points resting on 20,000 random cycles.

Two electrical items fail, and both come from the layout scripts rather than the design. Four
second-level buffers of the scan-enable tree see up to 0.533 ns of slew at SS against 0.32 ns:
``scan_en_l3_5``, a BUFx8 at (258.6, 58.1) um, drives eight second-level buffers as far as (316.5,
89.9) um across the reorder buffer's macros, a grouping that ``flow/scan.tcl`` made for the smaller
netlist of run 11. And ``m_axis_tready`` drives a NOR2 with no buffer between: ``flow/scan.tcl``
lifts the port buffers' dont-touch so that they can be sized, and the placement's repair then
removed that one. Both stand in the pending list with their figures. The fixes (a stronger driver
or a split group at that level of the tree, and port buffers kept through repair or restored at the
ECO stage) change the layout, so they need a new layout and a new whole run, which did not fit this
session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.0)
     - Run 13
   * - verdict
     - SIGNOFF OPEN, goal open
     - none (electrical fails, routing unfinished), goal open
   * - throughput (bytes a cycle)
     - 16.79
     - 29.965 (bench, run 12 and make bench)
   * - setup, hold (ps)
     - +31.8, +3.7
     - +12.9, +3.5
   * - power (mW), worst drop
     - 101.6, 1.42%
     - 108.0, 1.53%
   * - synthesized cells, starting utilization
     - 168,044, 58.02%
     - 208,298, 67.33%

Not checked here: the DRC deck's other windows, and the shift mode in a timing model of its own.
