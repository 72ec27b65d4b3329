Run 11: release 1.0, make signoff from a clean checkout
=======================================================

Commit d1a5a83 was cloned into an empty ``build`` folder and built to the merged GDS and the
hand-off views at 8 threads in 8 minutes 43 s. The routed DEF and the abstract and timing models
are the same files as those of run 10's last layout (``cmp``), so the committed views match the
ones built. ``make signoff SIGNOFF_ARGS="-j 3 --record"`` then ran the whole sign-off in both modes
at SS, TT and FF with patience 6, and the project's own checks, in 2 hours 8 minutes in all.
Excerpt of the sign-off report::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    6 of 6 items passed, 102 s
  PASS  design       14 of 14 items passed, 122 s
  PASS  placement    4 of 4 items passed, 130 s
  PASS  grid         7 of 7 items passed, 229 s
  PASS  equiv        6 of 6 items passed, 857 s
  PASS  crossings    5 of 5 items passed, 1399 s
  PASS  coverage     12 of 12 items passed, 1416 s
  PASS  lvs          7 of 7 items passed, 1496 s
  PASS  bench        16 of 16 items passed, 2131 s
  PASS  electrical   13 of 13 items passed, 2683 s
  PASS  parasitics   3 of 3 items passed, 2691 s
  PASS  slack        36 of 36 items passed, 2702 s
  PASS  corners      14 of 14 items passed, 2702 s
  PASS  power        4 of 4 items passed, 2855 s
  PASS  macros       15 of 15 items passed, 3241 s
  PASS  ir           2 of 2 items passed, 3672 s
  PASS  rtl          7 of 7 items passed, 3834 s
  PASS  gatesim      24 of 24 items passed, 3866 s
  PASS  routing      6 of 6 items passed, 5436 s
  PASS  drc          3 of 3 items passed, 7033 s
          note: the deck ran on 150 of the die's 748 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 7478 s
          note: survivor 93 (control): rtl/jtx_assemble.sv:993: bit 1 of a constant inverted ...
          note: survivor 108 (control): rtl/jtx_sram_256x64.sv:29: '~write' stuck at 1 ...
  OPEN  goals        1 of 2 items passed, 0 s
          fail bench_input_bytes_per_cycle: 16.79 (at least 30) [open: ...]
  SIGNOFF OPEN jtx_slice (not signed off): 28 passed; open: goals; not applicable: frozen,
  antenna, levels, faults, record

The project's own checks that ``make signoff`` runs after it all passed::

  pass check-floorplan   (19 items: utilization, keep-outs, pin sides and order, macros, chains)
  pass check-route       (no router violation or wiring fault, setup +22.9 ps, hold +3.9 ps, SLVT 5.5%)
  pass figures
  pass equiv             (synthesized netlist against the RTL, 56 s)
  pass equiv-route       (routed netlist against the synthesized one, 8 s)
  pass scan-sim          (17 chains, 43,846 flops, 256 bits through each)
  pass reset-sim         (5 control outputs known in each of 402 core and 59 ring cycles)
  pass check-views       (the FF hold of scan_in[16], -0.9 ps, open under its pending row)
  MAKE SIGNOFF FAIL:signoff

The last line fails only because the verdict is SIGNOFF OPEN rather than PASS.

Every check but the goal passes. Sign-off's comparison with the RTL passes, and the equivalence
checker proves the synthesized netlist equal to the RTL, both for the first time since the
dispatcher change 365211e. Setup is
met by 31.8 ps and hold by 3.7 ps (FF), the clock skew is 29.8 ps, and the port skew 10.3 ps. The
power on the workload is 101.6 mW and the worst static drop 1.42% with the supplies at the 330
feed points of each net; both rest on the SRAMs' typical-only views and the requirements'
estimates. Coverage is 99.98% of lines and 99.60% of branches, and the mutant check caught every
mutant but two in control logic (90% of control mutants), neither of which changes what the ports
show. The goal of 30 input bytes a cycle is open at 16.79.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 11
   * - verdict
     - SIGNOFF FAIL (rtl), goal open
     - SIGNOFF OPEN, goal open
   * - setup, hold (ps)
     - +20.3, +4.8
     - +31.8, +3.7
   * - power (mW), worst drop
     - 258.9, 2.82% (fed along every strap)
     - 101.6, 1.42% (fed at 330 points a net)
   * - logic cells after routing, cell area (um2)
     - 198,418, 31,602
     - 197,544, 31,572
   * - coverage, lines and branches
     - 99.97%, 99.66%
     - 99.98%, 99.60%

Not checked here: the DRC deck's other 598 windows, and the shift mode in a timing model of its
own (the models are of the functional mode).
