Run 12: three designs for 30 input bytes a cycle
================================================

The workload run of the bench (``+test=workload``, 120 messages, 3,943 beats) was measured with the
profile monitor on three designs of the input path. Each design was built in full, passed the
bench's 12 runs and the unit testbenches, and was synthesized at 711 ps. The third is adopted.
30 bytes a cycle needs the 3,943 beats in about 4,143 cycles, so about 200 stall cycles, or 1.67 a
message.

Design 1 is release 1.0 (d1a5a83): the join hands the assembler two items a cycle, and a key and its
value are separate items. The join is the limit, since the workload carries 3.27 items a beat.

Design 2 fuses each key with its value at the join, writes up to three fields a cycle into a
twelve-field assembler queue, and lets two closes share a step. The dispatcher then limits the input
through its scope-map waits after every packed-array open and its second passes after every link,
and the assembler behind it still takes at most two fields a step.

Design 3 keeps design 2's join and adds the rest of the reviewed change (design review, section
Throughput change): the assembler takes up to three fields a step in a line of up to 40 bytes, the
dispatcher waits only when a key enters a waiting scope, and the keys behind a link leave through a
one-key stage for each matcher in the group's own cycle. Each half alone gains little, because the
other half then limits the input: the assembler change alone gave 22.27 and the dispatcher change
alone 21.37 bytes a cycle, and both together 27.91. The profile then named the next limits one at a
time, and each was measured before it was changed:

.. list-table:: Design 3, step by step
   :header-rows: 1

   * - Change
     - Stall cycles
     - Bytes a cycle
   * - three fields a step, lazy wait, one-cycle links
     - 510
     - 27.91
   * - join buffer of 56 items and 24 texts, 12 matcher credits (the registered room flag refused
       groups at about 30 items held; a key holds its credit for at least 11 cycles)
     - 310
     - 29.23
   * - a third beat held in the item picker, so two beats can leave in one cycle
     - 224
     - 29.83
   * - 12 converter credits (a number holds its credit for at least ten cycles)
     - 219
     - 29.86
   * - join buffer of 64 items and 32 texts, 16 matcher credits (fields now wait longer and hold
       their credits)
     - 205
     - 29.965

A sixth hand-off place at the join gained nothing, because the third keyed field would need a
second result from one matcher in the same cycle. A dispatcher number queue of eight took the
number-queue stalls to zero for 2,478 more cells and 0.03 bytes a cycle, and join buffers of 72 and
80 items gained two cycles each; none of these is built.

.. list-table:: Workload profile, stall cycles at ``s_axis`` by cause
   :header-rows: 1

   * - Cause
     - Design 1
     - Design 2
     - Design 3
   * - join hand-off (join buffer without room)
     - 2,185
     - 74
     - 76
   * - scope-map wait in the dispatcher
     - 558
     - 738
     - 8
   * - second dispatcher pass or cycle
     - 288
     - 655
     - 3
   * - assembler queue full
     - 167
     - 115
     - 20
   * - tokenizer (dense beats at the item picker)
     - 152
     - 152
     - 89
   * - matcher credit
     - 0
     - 155
     - 0
   * - join waiting for a result, number queue
     - 110
     - 0
     - 9
   * - total
     - 3,460
     - 1,889
     - 205
   * - cycles, input bytes a cycle
     - 7,403, 16.79
     - 5,832, 21.31
     - 4,148, 29.965

In design 3 the assembler takes none, one, two and three fields in 1.1%, 30.3%, 34.3% and 34.4% of
cycles (2.02 a cycle). The remaining 205 stall cycles are spread over five causes, and 30 bytes a
cycle needs them under about 200. The dense case runs at 11.93 and the all-unknown-keys case at
10.21 bytes a cycle (6.06 and 8.57 in design 1).

.. list-table:: Size and timing
   :header-rows: 1

   * - Figure
     - Design 1
     - Design 2
     - Design 3
   * - synthesized cells, area (um2)
     - 168,044, 39,833
     - 182,664, 42,234
     - 208,298, 46,271
   * - starting utilization in the fixed outline
     - 58.02%
     - 61.49%
     - 67.33%
   * - routed setup, hold in the flow (ps)
     - +22.7, +3.9
     - not routed
     - +8.3, +4.7

Design 3 grows the synthesized area by 16% over design 1. The tokenizer gave back about 1,000 um2
of it without losing a function (prefix scans joined in blocks of doubling size, byte roles coded in
a few bits, registers that held constants or values recomputable a stage later removed), checked by
cycle-exact traces of the tokenizer's items against the earlier RTL over five case sets, and by
the bench. The 334.8 by 210.06 um outline of the RTL freeze is kept, so the layout starts at 67.33%
rather than 58%, which the pending list carries. Design 3 is adopted.
