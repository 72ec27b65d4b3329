Run 19: area attempt 2, hold multiplexers replaced by clock gates
=================================================================

Run 17 found 8,158 flip-flops that load now and then through a hold multiplexer, 972 um2 of select
cells, outside the 78% of flip-flops that sit behind the design's own clock gates. Synthesis keeps
every register with its enable (the register policy that sign-off's register pairing needs), so
it infers no gates. The second attempt places the design's gate wrapper in front of each group of
such registers that shares one load condition, where the condition arrives early enough and the
group pays for its gate.

.. list-table:: Groups moved behind clock gates (branch attempt-2, commits 5536f4a to 6b28aa9)
   :header-rows: 1

   * - Unit
     - Registers
     - Synthesis step (um2)
   * - SRAM and register-file wrappers (26)
     - output registers, opened by the read's pending flag
     - -207.1
   * - output ports
     - spare registers of m_axis and the escape port, loaded on every accepted beat
     - -23.7
   * - ring nodes and configuration
     - access copies, results, the held words of nodes 1 and 2, start and answer registers
     - -32.5
   * - matchers, ROB writer, assembler
     - access read data, the eight patch queue entries, the finished-message register, the held key
     - -208.0
   * - drain
     - finished-message entries, front chunk and fields, the walk's chunk facts and step pairs
     - -236.5
   * - dispatcher
     - each lane's pass value, the scope window entries, the stack stores
     - +132.1
   * - tokenizer
     - the grammar check's nesting state and the scan's carried state, opened by a load or the reset
     - (final step)

The steps' figures come from separate syntheses, which move by up to 130 um2 with their latest
path; only the total (-587.2 um2, 73 gates, 577 in all) is firm. Node 0 of the ring keeps its
select, since its held data comes straight from the ring pins. The input skid keeps its select,
which gives the s_axis inputs part of their hold margin.

The review, before the RTL, found no fault of function. Its faults are in the design review as
CG1 to CG6: selects shared with data legs save less than their hold leg, inverting selects need an
inverter once the select goes, ``shape_valid`` must stay ungated, ring node 0 must be excluded,
and the specification's wording. The port trace digest (a CRC-32 of each clock's ports in every
cycle, printed by the profile monitor) is equal in all 12 bench runs of the old and the new RTL.
The wrappers' testbench gains a scoreboard of the output port under random ready, and the
tokenizer testbench a reset with idle input after a message opened eight levels deep. Each was
seen to fail on a copy of the RTL with a wrong gate enable. An equivalence proof of the new
netlist against the old RTL gave no answer in 2,000 s (exit 2), so the old and new RTL are
compared only by the digests; the new netlist is proved equal to the new RTL.

.. list-table:: Judged at synthesis, global route and routing
   :header-rows: 1

   * - Figure
     - Run 16
     - Attempt 2 alone
     - Attempts 1 and 2 (c22fbf4)
   * - synthesized cells, area
     - 214,817, 47,315.2 um2
     - 208,833, 46,728.0 um2
     - 204,103, 45,874.8 um2
   * - utilization at the floorplan
     - 68.84%
     - 67.99%
     - 66.76%
   * - after global route: setup, hold
     - -12.5 ps, +2.7 ps
     - -58.6 ps, +3.0 ps
     - -83.0 ps, +4.5 ps
   * - global route, edges over the adjusted capacity
     - 2,901 by 2,912 tracks
     - 2,571 by 2,612 tracks
     - 2,797 by 2,900 tracks
   * - after routing and ECO: setup, hold, router violations
     - +6.0 ps, +0.5 ps, 0
     - +10.5 ps, +0.7 ps, 0
     - +6.6 ps, +5.2 ps, 0
   * - utilization after routing
     - 79.57%
     - 
     - 78.08%

At global route the worst paths start at the ROB's SRAM output registers, whose flip-flops now
drive their long nets alone, and the routed repair mends them. The gated subtrees add hold
buffers (11,815 against 10,253 in attempt 2 alone), so after routing the attempt's own gain
shrinks. The saving shows at the floorplan, which is what the utilization target measures.
