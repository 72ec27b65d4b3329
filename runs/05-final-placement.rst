Run 05: placement at the end of the timing rework
=================================================

Commit 0fc4f1f was synthesized, placed and repaired on a clean checkout. It adds to run 04 the
drain's walk decision taken from a bit stored as each chunk loads, the matcher's directory read
straight from the dispatcher's issue register with the compare split in quarters, the converter's
digits decoded one-hot at the input with negative values folded into the adder tree, the join's
room flag formed ahead, stored schema hashes in the dispatcher's stack entries, and two more
pipeline stages in the tokenizer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04, repaired
     - Run 05, repaired
   * - synthesized cells
     - 160,729
     - 161,128
   * - registers
     - 41,975
     - 42,156
   * - placed cells
     - 173,211
     - 174,325
   * - cell area
     - 28,494 um2
     - 28,663 um2
   * - SLVT share
     - 8.8%
     - 8.0%
   * - utilization at the floorplan
     -
     - 57.88%
   * - setup WNS
     - -49.3 ps
     - -107.8 ps
   * - setup TNS
     - -6,042 ps
     - -20,089 ps

.. list-table:: Worst placed slack by unit after repair, run 05
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Start of the worst path
   * - dispatcher
     - -107.8
     - ``u_dispatch.s_top_index`` (the scope loop through the 64-entry map)
   * - tokenizer
     - -60.9
     - ``u_tokenize.unescape.first_emit``
   * - assembler
     - -35.1
     - ``u_assemble.string_len``
   * - drain
     - -25.7
     - ``u_drain.front_head``
   * - join, converters, configuration
     - +0.5 to +16.8
     -
   * - matchers, escape queue, ports, ring
     - +31.8 or more
     -

The worst slack is worse than run 04's although no unit got slower by design. Placement moves
paths by 50 to 80 ps from one run to the next here (the same RTL placed at -49.3 ps once and
-64.9 ps after the drain fix), and run 05's worst path is the dispatcher's scope loop, which the
repair can't shorten: from the top-of-stack select through the scope-map read and tag compare
back into the scope window in one cycle, about 14 cells. A two-cycle map lookup was built and
measured in the matcher's unit testbench, and it broke the 9-cycle key bound (keys took 10 to 16
cycles), because nested opens form a chain in which each open's lookup needs the last one's
result. It was not kept. Starting each lookup a cycle earlier, from the incoming lanes or for
both outcomes of the previous open, is the fix left open.

The tokenizer's remaining paths (the unescape emit count, the event rank count, the grammar's
reason register) are 14 to 18 cells deep and need one more pipeline stage each.

The setup repair places inverter pairs on some long scan nets, and the floorplan and scan check
now follows chains through inverters as well as buffers. With that, all 19 of its checks pass:
16 chains of 2,604 or 2,605 ``clk_core`` flops and one of 463 ``clk_ring`` flops.

What was not done at this stage: clock trees, hold repair, routing, and any sign-off check that
needs them.

Sign-off excerpts
-----------------

The early checks on the placed design of commit 2ccfac2 (same RTL and constraints as 0fc4f1f),
from CI on a clean clone::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 26 s
  PASS  exceptions   3 of 3 items passed, 384 s
  PASS  constrained  19 of 19 items passed, 385 s
  PASS  sdc          21 of 21 items passed, 385 s

The design and bench checks at dd757f4, and the mutant check at 6529f1a, whose sources are the
same::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 20 s
  PASS  bench        16 of 16 items passed, 50 s
  figures: bench_input_bytes_per_cycle=16.788 ... bench_dense_bytes_per_cycle=6.053
    bench_unknown_bytes_per_cycle=8.563
  PASS  mutants      2 of 2 items passed, 446 s

The mutant check caught 29 of 30 drawn over all modules and 18 of 20 in control logic. The three
survivors change nothing at the ports: the output register's ready term in the top level's
in-flight count (a spare beat always implies a valid head beat), the assembler's detail code for a
close of the wrong kind (the tokenizer drops such a message first and gives its own reason), and
the descriptor wrapper's output register loading after a write (its data is used exactly one
cycle after a read, before that load). The bench's twelve runs took 50 s of wall time on a loaded
machine in the sign-off build, against 40 s asked for, and about 28 s of processor time.
