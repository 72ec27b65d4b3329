Run 18: area attempt 1, storage held by what its readers need
=============================================================

The first of three attempts at the placement check's utilization miss takes from run 17's table
the storage whose entries hold more than their readers take. The join's item entries carried a
start offset that only keys read and a stop offset that only other items read, and a name bit that
always equals the key bit. The assembler's queue entries carried a child schema that only keyed
opens read, whose payload byte is free, and a body count that follows from the entry's kind and
length. The level stack kept a parent's step in seven bits where 38 bytes is the most it can hold.

.. list-table:: Changes (branch attempt-1, commits 46b5e28 to b016185)
   :header-rows: 1

   * - Storage
     - Change
     - Flip-flops
   * - join item buffer, 64 entries, and its three output heads
     - one 16-bit offset an item (a key's start, any other item's stop), no name bit
     - -1,136
   * - assembler queue, 16 entries
     - a keyed open's child schema in its payload's low byte
     - -128
   * - assembler queue
     - the head's line bytes formed from its kind and length after the place selects, a list's
       sums from its piece sums and a registered tag-and-slot term
     - -92
   * - level stack, 32 entries
     - a parent's step in six bits
     - -32

No cycle changes: the bench's 12 runs give exactly the figures of run 16 (30.030 bytes a cycle,
196 stall cycles, dense 12.071, unknown keys 10.225) and every profile line is the same.

The proposal was reviewed before its RTL was written, with each case worked through the RTL in a
scratch copy. The review found four faults, which the design review keeps as SN1 to SN4: the
matcher's unit testbench compared both offsets of every item and had to expect the one offset,
the offset sum's third operand was three bits wide where the tag-and-slot term needs four, the
specification's entry list left out the key's type marks, and the child schema's readers rest on
the grammar check, which now has an assertion. New unit cases cover lists of strings whose pieces
make 30 to 33 bytes under one- and five-byte tags, keyed opens whose child schema differs from
their owner, steps of 35 and 38 bytes ahead of an open, keys followed by keys and messages cut
right after a key. Each new case and assertion was seen to fail on a copy of the RTL with the
matching fault (a fit of 35 piece bytes, a three-bit operand, a child taken from the owner, a
five-bit step, a key start read from the value's place, keys fused with keys).

.. list-table:: Judged at synthesis and global route (flow at 4 threads)
   :header-rows: 1

   * - Figure
     - Run 16 (bc9f9cd)
     - Attempt 1 (b016185)
   * - synthesized cells, flip-flops, area
     - 214,817, 54,514, 47,315.2 um2
     - 209,680, 53,126, 46,389.3 um2
   * - utilization at the floorplan
     - 68.84%
     - 67.50%
   * - placed setup at SS (before the clock tree), worst and total
     - -101.4 ps, -7,371 ps
     - -54.7 ps, -5,301 ps
   * - after global route and repair: setup, total, hold
     - -12.5 ps, -120.1 ps, +2.7 ps
     - -5.2 ps, -9.4 ps, +4.7 ps
   * - global route, edges over the adjusted capacity
     - 2,901 edges by 2,912 tracks
     - 3,179 edges by 3,290 tracks

The attempt saves 926 um2 (2.0%) and 1.34 points of utilization, a tenth of what 58% needs. The
worst paths after global route are in the dispatcher and in the channel beside the reorder
buffer, not in the changed units. The global route's overflow grows by 278 edges in the same
channel, 82% of them one track over. The synthesized netlist is proved equal to the RTL (``make
equiv``), the unit testbenches pass, and the bench's 12 runs pass in the four-state simulator
too. Detailed routing was not run on this attempt alone.
