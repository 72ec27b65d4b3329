Run 08: clean rebuild to GDS with the scan-enable tree by place
===============================================================

Commit dbfacb4 was built from an empty ``build`` folder to the merged GDS in 8 minutes at 8
threads (synthesis 28 s). It adds to run 07 the scan-enable tree split by place, the 10 ps setup
margin in the repair on extracted wires, the final report on the written parasitics, the reset
pins timed as inputs of their own domain in shift, and clock-crossing bounds that start at
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - synthesized cells, registers
     - 167,893, 43,803
     - 167,957, 43,874
   * - placed cells, setup WNS after repair
     - 180,192, +24.7 ps
     - 181,259, +18.4 ps
   * - after the tree: setup, hold
     - +8.7 ps, +3.6 ps
     - +6.2 ps, +2.1 ps (2,749 + 29 clock buffers, 7,528 hold buffers)
   * - global routing: setup, edges over capacity
     - -133.8 ps, 1,499
     - -72.5 ps, 1,163 (all with free tracks)
   * - detailed routing with repair: setup, hold
     - +1.3 ps, +4.2 ps
     - +14.2 ps, +5.4 ps
   * - router violations before repair, after the ECO
     -
     - 11, 0
   * - final: setup, hold, wiring faults
     -
     - +14.0 ps, +5.4 ps, 0
   * - logic cells, logic area, core utilization
     - 200,382, 31,603 um2, 66.41%
     - 198,418, 31,602 um2, 66.41%
   * - SLVT, LVT, RVT share
     - 6.0%, 15.3%, 78.7%
     - 4.9%, 14.5%, 80.6%

The scan-enable tree has four levels: 2,048 BUFx4 leaves for 44,210 pins, groups of 12 under
BUFx8s above them, and four buffers on the port. The final report now times the written SPEF at
both corners; without it the stage had printed +63.8 ps setup and -57.3 ps hold from a timer
with no wires.

Sign-off on this layout
-----------------------

A run of ``slack`` and ``electrical`` alone on the identical layout of the working checkout, and
then a whole run on this checkout, were made. The whole run was stopped after 84 minutes, with
``drc``, ``mutants`` and the checks that follow them not finished, because its failures already
called for changes. What it had finished::

  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  FAIL  crossings    4 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     12 of 12 items passed
  PASS  bench        16 of 16 items passed
  FAIL  power        3 of 4 items passed
  ERROR ir           0 of 1 items passed
  PASS  macros       15 of 15 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        33 of 36 items passed
  PASS  corners      14 of 14 items passed
  FAIL  rtl          4 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed

The scan-enable slew misses of run 07 are gone (``electrical`` passes), and func setup passes at
all three corners. The failures and their fixes:

- ``slack``: shift hold -20.2 ps at SS on ``rst_ring_n`` into its synchronizer's first stage,
  which test mode bypasses. The slack-only run before it had shown shift setup -2.89 ns on the same
  pins under the 711 ps crossing bound, which the register-based bounds of this commit removed.
  Shift now holds both reset pins released, as the tester does while the chains shift.
- ``crossings``: one synchronizer entry over whole ring nodes took the held result as well, and
  the read mux ahead of ``ring_out_data`` failed it. The ring crossings are now four handshake
  flags as synchronizers and the held access and result as qualified data.
- ``power`` and ``ir``: the workload run used a 2.5 ns ring clock, which ``func`` signs off at 5 ns.
  The power run now takes the workload with ``+ring_ns=5``.
- ``rtl``: 697 of 43,886 registers' next states differ from the RTL's, all in the dispatcher
  (``u_dispatch.look_chain``, ``look_source``, ``value_pending``, and 694 unmatched registers
  behind them). 26 RTL registers and 23 netlist registers have no partner, among them the bits of
  ``s_top_kind`` and ``s_top_index``, which the netlist names ``[lane][bit]``. The equivalence
  checker also gives no answer on the synthesized netlist since the same dispatcher change, while
  the bench passes on the synthesized and the final netlist from three random starts and from all
  ones (``gatesim``). The item is open.
