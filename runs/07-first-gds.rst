Run 07: first routed GDS and first whole sign-off attempt
=========================================================

Commit 04aa8fe (with 682edda for the sign-off file names) was taken from synthesis to the merged
GDS on a clean checkout, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 167,893 cells, 43,803 registers
   * - placement with repair
     - 180,192 cells, setup WNS +24.7 ps, TNS 0
   * - clock trees and repair
     - setup +8.7 ps, hold +3.6 ps, 2,469 + 42 clock buffers, 7,473 hold buffers
   * - global routing with repair
     - setup -133.8 ps, 1,499 gcell edges over the adjusted capacity, all with free tracks
   * - detailed routing with repair
     - setup +1.3 ps, hold +4.2 ps
   * - ECO and final checks
     - 0 router violations, 0 wiring faults
   * - final
     - 200,382 logic cells, 26 macros, 218,241 fill, tap and decap cells, logic area 31,603 um2,
       core utilization 66.41%, SLVT 6.0%, LVT 15.3%, RVT 78.7%, GDS 316 MB

The slack lost at global routing came back after detailed routing and extraction, as the
estimate on global routes is pessimistic for the long nets between the tokenizer and the
dispatcher.

.. list-table:: M6 and M7 tracks, run 07
   :header-rows: 1

   * - Layer
     - Tracks
     - Taken by the grid
     - Taken by signals
   * - M6
     - 3,282
     - 220
     - 2,993
   * - M7
     - 5,232
     - 594
     - 4,288

The whole sign-off run on this layout was cut short when the machine stopped, so it is recorded
here only as far as it went. These items had finished:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Cause
   * - lock, size, design, placement, grid, bench, lvs, coverage, corners
     - PASS
     -
   * - antenna, rebuilt, frozen
     - not applicable
     -
   * - rtl, structure, crossings, equiv
     - ERROR
     - the scan-enable nets had the names of their buffers, which the netlist reader refused
   * - parasitics
     - FAIL
     - the same name clash
   * - electrical
     - FAIL
     - 693 scan-enable pins over the slew limit, worst 0.386 ns against 0.32 ns at a leaf of
       ``match[0].u_match.g_stash[13]``: one BUFx4 drove every scan-enable pin of a 12 um tile
   * - slack
     - FAIL
     - func SS -1.4 ps on ``esc_ready`` into ``u_escape_port``, which the flow read at +1.3 ps;
       shift SS -43 ps on 153 reset endpoints, timed against the func bound on the reset pins

The fixes went into run 08: scan-enable nets named apart from their buffers (commit 249296d), the
reset pins timed as inputs of their own domain in shift, a scan-enable tree that splits the pins
into groups of at most 24 by place, and a 10 ps setup margin in the repair on extracted wires.
Not checked in this run: the remaining sign-off items (drc, ir, power and those after slack).
