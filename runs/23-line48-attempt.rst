Run 23: the assembler's line of 48 bytes in objects, built and laid out on a branch
===================================================================================

The workload's rate measured as the mean over 1,000 messages of its mix (``make throughput``,
run 22) is 29.797 input bytes a cycle, short of 30. The profile of those runs puts the limit in
the assembler: it takes a step in nearly every cycle and carries 2.03 fields a step against 2.16
fields a beat of the mix. Of the places lost short of three fields a step, closes take 55%, opens
19% and the 40-byte line 14%.

Two changes were tried in simulation on the RTL of release 1.4. A join of 96 items instead of 64
gave 29.841, because the stalls then move to the matcher credits while the assembler stays the
limit. A line of up to 48 bytes for steps inside objects (arrays keep 40), with the reorder
buffer writer's step window over seven banks instead of six and the room before the 16 KB image
limit widened from 128 to 192 bytes, gave 30.365. The second was built on branch
``attempt-line48`` (commits e751f7e and 1c7143c on fa2afa3), with the specification's passages,
review row TR10 and assembler unit runs of 41 to 48-byte lines at every offset of a quarter row,
and laid out with the layout scripts of fa2afa3 (before the input hold repair of run 22) at 4
threads.

.. list-table:: Run 23 against run 22
   :header-rows: 1

   * - Figure
     - Run 22 (release 1.4 sources)
     - Run 23 (``attempt-line48``)
   * - workload mix, 1,000 messages: rate (runs), input stall cycles
     - 29.797 (29.718 to 29.892), 1,931
     - 30.365 (30.210 to 30.432), 1,280
   * - bench's workload run; mix of shorter fields
     - 30.030; 19.565
     - 30.457; 19.639
   * - synthesized cells, flip-flops, area
     - 198,017, 50,777, 44,803 um2
     - 197,509, 50,777, 44,806 um2
   * - utilization at the floorplan, after routing
     - 65.21%, 76.77%
     - 65.21%, 76.00%
   * - logic cells after routing, SLVT share
     - 247,290, 13.4%
     - 238,119, 8.9%
   * - global route edges over the adjusted capacity (after repair)
     - 3,371 by 3,504 tracks
     - 2,201 by 2,277 tracks
   * - flow after ECO: setup, hold, router violations
     - +8.0 ps, +0.6 ps, 0
     - +10.4 ps, +0.5 ps, 0

On the branch the assembler's unit testbench passes all 12 runs, the bench's 14 runs pass, lint
is clean, the route check passes and the synthesized netlist is proved equal to the RTL. Each of
three deliberate breaks (an object line limit of 47, a window of six banks, a room of 128 bytes)
fails at least one assembler unit run.

A review of the branch's RTL against the specification found every consumer of the line length
correct at 48 bytes (the widest, the end offset of 79 in seven bits) and the 192-byte room sound
with 48 bytes to spare. It found faults in the tests and documents: a line limit of 49 passes all
12 assembler unit runs and 50 fails only the two workload runs, the buffer side of the room is not
tested at its exact limit, and review rows TR1 and TR10 and the writer's paragraph of the
specification are out of date.

Not run on the branch: the equivalence of the routed netlist, the gate-level runs, the view check
and any sign-off check. The change is not in release 1.4, whose whole sign-off (run 22) was
already running on the sources of 7182db9 when the branch was laid out. It needs the input hold
repair of run 22's layout scripts and a whole sign-off before it can be released.
