Run 22: the two RTL fixes and the input hold repair, make signoff from a clean checkout
=======================================================================================

The sources of 7182db9 hold the dispatcher's level count after a packet cut inside an array
(701d12d), the output counters taken at the pins (5207807), the bench's ``cut_in_array`` and
``port_counters`` runs that fail without them, and a hold repair of the ``s_axis`` and core scan
inputs against a neighbour clocked 36 ps before the mean arrival, at the clock tree and again on
the global routes (0063e5d). Repaired at the tree alone, the inputs still missed the view check's
rule by 5.2 ps at FF, since the skid's flops are clocked up to 40 ps after the mean once the tree
is routed. A hold repair with the kit's delay cells on the global routes for every endpoint was
also tried and dropped, because it inserted more cells (6,404 against 2,998) and left more edges
over capacity.

.. image:: 22-floorplan.png
   :alt: floorplan of run 22, units by colour, SRAMs by table, M6 and M7 straps and feed points

``make signoff SIGNOFF_ARGS="-j 3 --record"`` rebuilt everything from a clean checkout of 7182db9
(build link into ``/var/cache``) and ran the whole sign-off at patience 8 in 3 hours 48 minutes (13,680 s to the last check). The
rebuilt views equal the committed
ones byte for byte. Excerpt of the report::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 63 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 102 s
  PASS  structure    6 of 6 items passed, 160 s
  PASS  bench        16 of 16 items passed, 238 s
  PASS  placement    4 of 4 items passed, 276 s
  PASS  coverage     11 of 11 items passed, 474 s
  PASS  crossings    5 of 5 items passed, 756 s
  PASS  equiv        6 of 6 items passed, 895 s
  PASS  rtl          7 of 7 items passed, 2240 s
  PASS  grid         7 of 7 items passed, 2645 s
  PASS  lvs          7 of 7 items passed, 2733 s
  PASS  power        4 of 4 items passed, 4109 s
  FAIL  electrical   7 of 13 items passed, 5000 s
          fail slew/func/SS: 1 pins over; worst scan_en_l3_23/A 0.3376 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst scan_en_l3_23/A 0.3267 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed, 5010 s
  PASS  slack        36 of 36 items passed, 5025 s
  PASS  corners      14 of 14 items passed, 5026 s
  PASS  ir           2 of 2 items passed, 5499 s
  PASS  macros       15 of 15 items passed, 5685 s
  PASS  gatesim      24 of 24 items passed, 6044 s
  PASS  drc          3 of 3 items passed, 7911 s
  PASS  mutants      2 of 2 items passed, 8415 s
  PASS  exceptions   3 of 3 items passed, 12379 s
  PASS  constrained  19 of 19 items passed, 12381 s
  PASS  clocks       16 of 16 items passed, 12381 s
  PASS  sdc          21 of 21 items passed, 12382 s
  PASS  routing      6 of 6 items passed, 13680 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL jtx_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Cause and fix
-------------

Sign-off's electrical check found one scan-enable pin over the slew limit in both modes at every
corner, ``scan_en_l3_23/A`` at 0.3376 ns (SS) against 0.32 ns. The tree's third level drove four
loads 62 to 65 um from each driver, and the path to this one crosses the reorder buffer's macros.
The flow cannot see it, because ``scan_en`` is a constant in the flow's constraints and the tree
is dont-touch. The tree now has pairs above the level of four (d0c3130). On run 24's layout, which
carries that fix, sign-off's electrical check alone passes all 13 items.

.. list-table:: Sign-off of run 22 against run 15
   :header-rows: 1

   * - Figure
     - Run 15 (release 1.3)
     - Run 22
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 28 checks pass, electrical fails
   * - setup (func, SS), hold (FF)
     - +16.4 ps, +5.2 ps
     - +11.0 ps, +0.1 ps
   * - power, static drop (worst rail)
     - 108.8 mW, 1.70%
     - 94.2 mW, 1.63% (11.4 mV, VDD; VSS 1.34%)
   * - coverage of lines, branches
     - 99.7%, 99.2%
     - 99.7%, 99.1%
   * - mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 19, 93 and 105 as before)
   * - RTL comparison
     - passed through random cycles
     - 7 of 7 items, 58 of 156,104 points on random cycles
   * - synthesized cells, cells after routing, utilization after routing
     - 213,221, 255,752, 79.90%
     - 197,991, 247,290, 77.16%

The project's own checks that ``make signoff`` runs after sign-off all pass on this layout: the
floorplan and scan check, the route check and figures, both equivalence proofs, the scan shift,
the reset run and the view check. The figures were recorded in ``runs/signoff.csv``. The hold
margin at FF is 0.1 ps in sign-off and 0.6 ps in the flow, since the routed repair aims at zero;
run 24's layout ends at +6.1 ps in the flow.

Not run: the whole sign-off on the fixed tree (run 24), which the sources that follow run 22 need.
