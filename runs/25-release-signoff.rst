Run 25: release 1.4, make signoff from a clean checkout
=======================================================

The sources of 3740433 are those of run 24's layout (f8a6307) with documents only after it: the
dispatcher's level count after a packet cut inside an array (701d12d), the output counters taken
at the pins (5207807), the input hold repair of the ``s_axis`` and core scan inputs (0063e5d),
the scan-enable tree of pairs above the level of four (d0c3130) and the assembler's line of 48
bytes in objects (82866d3).

.. image:: 25-floorplan.png
   :alt: floorplan of run 25, units by colour, SRAMs by table, M6 and M7 straps and feed points

``make signoff SIGNOFF_ARGS="-j 3 --record"`` rebuilt everything from a clean checkout of 3740433
(build link into ``/var/cache``, empty at the start) and ran the whole sign-off at patience 8. The
flow from synthesis to the views took 13 minutes and the checks 12,399 s (3 hours 27 minutes),
3 hours 45 minutes in all. The flow ended at setup +10.3 ps and hold +6.1 ps with 0 router
violations, as in run 24, and the rebuilt views equal the committed ones of run 24 byte for byte
(``rebuilt``, 4 of 4). Excerpt of the report::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 47 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 94 s
  PASS  structure    6 of 6 items passed, 110 s
  PASS  placement    4 of 4 items passed, 242 s
  PASS  equiv        6 of 6 items passed, 418 s
  PASS  coverage     11 of 11 items passed, 460 s
  PASS  crossings    5 of 5 items passed, 961 s
  PASS  bench        16 of 16 items passed, 1181 s
  PASS  grid         7 of 7 items passed, 1196 s
  PASS  rtl          7 of 7 items passed, 2113 s
  PASS  lvs          7 of 7 items passed, 2669 s
  PASS  power        4 of 4 items passed, 3662 s
  PASS  electrical   13 of 13 items passed, 4175 s
  PASS  parasitics   3 of 3 items passed, 4181 s
  PASS  slack        36 of 36 items passed, 4193 s
  PASS  corners      14 of 14 items passed, 4194 s
  PASS  gatesim      24 of 24 items passed, 4315 s
  PASS  macros       15 of 15 items passed, 4345 s
  PASS  ir           2 of 2 items passed, 4540 s
  PASS  drc          3 of 3 items passed, 6388 s
  PASS  mutants      2 of 2 items passed, 7044 s
  PASS  exceptions   3 of 3 items passed, 10926 s
  PASS  constrained  19 of 19 items passed, 10928 s
  PASS  clocks       16 of 16 items passed, 10929 s
  PASS  sdc          21 of 21 items passed, 10929 s
  PASS  routing      6 of 6 items passed, 12399 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jtx_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` then ran the project's own checks on the same build and printed ``MAKE SIGNOFF
PASS: sign-off and 8 own checks`` (floorplan and scan check, route check, figures, both
equivalence proofs, scan shift, reset run, view check). The floorplan check still fails its own
utilization row at 65.21% against 58%, which ``signoff/pending`` lists; sign-off's placement check
passes.

Items read from the report:

- slack: setup +8.7 ps (func, SS; ``u_assemble.head_control[82]`` to the array gate's enable),
  hold +6.5 ps (FF; ``u_escape_port.pin_data[14]`` to the spare register's scan input), +11.7 ps
  at TT and +18.7 ps at SS; shift mode's setup +434.7 ps at SS
- electrical: no pin over; worst slew 0.313 ns at a hold delay cell (SS), against 0.32 ns
- power: 95.04 mW at TT on the workload, of which 52.93 mW in the SRAMs (an estimate from
  their Liberty) and 16.47 mW in the clock network
- ir: 1.52% worst (10.6 mV, VDD) and 1.03% (7.2 mV, VSS), with the supplies at the 330 feed
  points of each net
- coverage: 99.717% of lines (4,574 of 4,587) and 99.102% of branches (1,655 of 1,670)
- mutants: 29 of 30 and 18 of 20 control mutants caught; survivors 19, 93 and 105 as before
- rtl: every item proved but 58 of 50,819 registers' next states, which rest on 64 random runs
  of 20,000 cycles with no difference
- goals: 30.457 input bytes a cycle on the bench's workload (at least 30), die 70,328 um2 (at most
  70,330)

.. list-table:: Sign-off of run 25 against runs 15 and 22
   :header-rows: 1

   * - Figure
     - Run 15 (release 1.3)
     - Run 22
     - Run 25 (release 1.4)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS, 29 checks
   * - setup (func, SS), hold (FF)
     - +16.4 ps, +5.2 ps
     - +11.0 ps, +0.1 ps
     - +8.7 ps, +6.5 ps
   * - power, static drop (worst rail)
     - 108.8 mW, 1.70%
     - 94.2 mW, 1.63%
     - 95.0 mW, 1.52%
   * - coverage of lines, branches
     - 99.7%, 99.2%
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - bench workload (input bytes a cycle)
     - 30.03
     - 30.03
     - 30.457
   * - synthesized cells (sign-off's count), wire length
     - 213,221, not compared
     - 197,991, 2.008 m
     - 197,483, 2.004 m

The flow's own hold margin was 0.6 ps in run 22 and is 6.1 ps in run 24 and here, and sign-off
reads +0.1 and +6.5 ps at FF. The worst setup path of run 25 runs from the assembler's head
control to the array clock gate's enable.

The picture was drawn again from this build's routed DEF (``make floorplan-picture``). The figures
in ``runs/signoff.csv`` were written by this run.
