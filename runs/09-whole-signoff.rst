Run 09: clean rebuild and whole sign-off run
============================================

Commit 4967a59 was built from an empty ``build`` folder to the merged GDS at 8 threads. Its
synthesized netlist and routed DEF are the same files as run 08's (``cmp``), since its changes
touch only the shift constraints and the sign-off configuration, and the flow repeats exactly at
a fixed thread count. The checkout was then brought to commit a90cf78 before the sign-off run:
the RTL of that commit (f104dc7, declarations moved ahead of their first use) synthesizes to the
same netlist file, and the other changes are the sign-off configuration's power workload and
crossing entries and the pending list. A clean CI run of commit 12ed272 built the same layout
again (setup +14.0 ps, hold +5.4 ps at the end of the flow) and passed in 30 minutes.

``signoff run signoff/jtx_slice.toml -j 3 --record`` ran every check in both modes at SS, TT and
FF, with patience 6, in about two hours. Excerpt of its report::

  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    5 of 5 items passed
  PASS  bench        16 of 16 items passed
  PASS  lvs          7 of 7 items passed
  PASS  coverage     12 of 12 items passed
  PASS  macros       15 of 15 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      14 of 14 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  FAIL  rtl          4 of 7 items passed
          fail registers: 697 of 43886 registers' next states differ from the RTL:
          u_dispatch.look_chain, u_dispatch.look_source, u_dispatch.value_pending, ...
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  goals        0 of 1 items passed
          fail bench_input_bytes_per_cycle: 16.79 (at least 30)
  figures: ... power_mw=258.91 period_ns=0.711 setup_slack_ns=0.020349 hold_slack_ns=0.004809 ...
  SIGNOFF FAIL jtx_slice (not signed off): 26 passed; failed: rtl; open: goals

Setup and hold are met in both modes at every corner (worst setup +20.3 ps, worst hold +4.8 ps),
and the items that failed in run 08 pass: crossings with the ring's flags as synchronizers and its
held words as qualified data, shift hold with the reset pins held released, and power and IR drop
on the workload at the ring's own period (258.9 mW, 2.82% worst drop against 3%). The DRC deck ran
on 150 of the die's 748 windows, as the command chooses them.

The verdict is FAIL because of ``rtl``, the dispatcher comparison of run 08, which
``signoff/pending`` lists now but did not list when this run read it, so the run took it as a
failure rather than an open item. The goal of 30 input bytes a cycle is open at 16.79.

``mutants`` passes, and three mutants survive: ``u_drain.out_ready`` stuck at 1 in the
``no_message`` term of ``rtl/jtx_slice.sv``, an inverted constant bit in the assembler's array
close arm (``start_drop_detail``), and the write term of ``read_pending`` in the 256x64 SRAM
wrapper stuck at 1. Each needs a better test; none was written in this run.

``runs/signoff.csv`` is the figure list that this run wrote with ``--record``.

The gate-level runs on this layout's routed netlist pass: a pattern through all 17 chains
(43,846 flops), and every control output known after both resets in the power-up order, with
their self-tests failing on a chain fed from another and on an output register without reset.
The routed netlist is proved equal to the synthesized one (EQUIVALENT, exit 0).
