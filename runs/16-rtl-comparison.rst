Run 16: registers paired in sign-off's RTL comparison
=====================================================

A second ``make signoff`` from a clean checkout of release 1.3 failed the RTL comparison: 1,676
registers of the RTL had no partner in the final netlist, 2,109 of 52,881 registers' next states
differed, and 10 SRAM inputs were undecided. Run 15 had passed the same check only because its
fallback of random cycles behind undecided points came out clean.

The unpaired registers were of two kinds. Unpacked arrays loaded as a whole
(``s_slot_name <= slot_name``) are read by the comparison as one flat word, ``s_slot_name[255]``,
while synthesis keeps each element, ``s_slot_name[1][127]``. Sixteen such loads in the classifier,
the escape decoding, the token scan, the item check and the dispatcher gave most of them, and
three of them (``window_held``, ``first_group_below`` and ``first_groups_before``) came out under
the name of the masked net that they drive. The item check's two registers of three dimensions
(``shape_window`` and ``shape_digit_tail``) lost their last two indices in the same way. Commit
bc9f9cd loads every such register element by element and holds the two item-check registers as
one word per lane. The bench's 12 runs give the same figures (30.030 bytes a cycle, 196 stall
cycles) and the unit testbenches pass.

The layout was rebuilt from bc9f9cd with the scripts of run 15, and sign-off's RTL comparison was
run alone on it (``signoff run signoff/jtx_slice.toml --only rtl --out build/signoff/rtl``)::

    FAIL  rtl          7 of 8 items passed, 2026 s
            fail pending/*: nothing fails under the pending row jtx_slice:rtl: remove the row
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 53 of 167315 compare points rest on 20000 random cycles
                  (input_bytes[0], input_bytes[1], input_bytes[2] and 50 more)

Every item of the comparison passes, in 34 minutes against the re-run's 2 h 58 min, and the only
failure is the open row in ``signoff/pending``, which the whole run will no longer need. The 53
undecided points are the input byte counter and the dispatcher's lookup key and slot hashes,
which rest on the random cycles. ``points.txt`` still held one line of an unpaired register,
``only in the RTL: u_assemble.array_count[4]``: the assembler's count of open arrays has a fifth
bit that only a redundant test reads, since the array stack's 15 entries are addressed by the low
four bits, and synthesis drops it. The count is four bits wide from the next commit, which
changes no value that the design reads.

.. list-table:: Layout of bc9f9cd against run 15
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - synthesized cells, area
     - 213,247, 47,187 um2
     - 214,817, 47,315 um2
   * - utilization at the floorplan, after routing
     - 68.65%, 79.90%
     - 68.84%, 79.57%
   * - global route, edges over the adjusted capacity
     - 4,059 edges by 4,163 tracks
     - 2,901 edges by 2,912 tracks
   * - flow setup, hold (SS, FF)
     - +9.6 ps, +5.5 ps
     - +6.0 ps, +0.5 ps
   * - router violations
     - 0
     - 0
   * - ``clk_core`` at the flops, SS
     - 357.2 ps, skew 44.4 ps
     - 370.0 ps, skew 41.7 ps

The renaming moves the synthesis by 0.3% in area, as any change of the text does. The global
route's figure counts gcell edges whose demand passes the capacity left after the flow's 25%
adjustment on M2 to M7 (``flow/global_route.tcl``), which is kept free for the detailed router;
the router reports that every such edge still has free tracks. Of the 2,498 entries of the
congestion report (``build/flow/grt/congestion_repaired.rpt``), 1,460 lie between x = 240 and
280 um, 1,176 of them between y = 60 and 150 um, in the horizontal channels beside the reorder
buffer's macro columns, and 2,139 are one track over. Detailed routing clears them with no
violation, as in run 15.
