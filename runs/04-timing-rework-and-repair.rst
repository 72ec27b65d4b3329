Run 04: placement after the timing rework, with setup repair
============================================================

Commit b557366 was placed on a clean checkout, once with the flow as it stood and once with a new
stage that repairs setup after detailed placement. Since run 03, the units' deepest paths were
pipelined (tokenizer event ranks and lane picks a stage ahead, the converter's carry-save rows
split over two stages, the matcher's compare split across the cycle that reading the directory
from the issue register frees, the join's head items loaded from registers, the assembler's
step inputs registered a cycle ahead), and every signal between the dispatcher, matchers,
converters and join now leaves and enters through flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04, placed
     - Run 04, repaired
   * - synthesized cells
     - 148,678
     - 160,729
     - 160,729
   * - placed cells
     - 163,155
     - 171,764
     - 173,211
   * - SLVT share
     - 12.6%
     - 10.8%
     - 8.8%
   * - setup WNS
     - -171.2 ps
     - -148.1 ps
     - -49.3 ps
   * - setup TNS
     - -70,804 ps
     - -18,038 ps
     - -6,042 ps

Worst placed slack by unit before the repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 03 (ps)
     - Run 04 (ps)
   * - drain
     - -171.2
     - -148.1
   * - dispatcher
     - -137.7
     - -105.6
   * - assembler
     - -155.9
     - -83.3
   * - tokenizer
     - -167.9
     - -73.0
   * - key matchers
     - -48.4
     - -42.9
   * - join
     - -93.8
     - +6.1
   * - number converters
     - -132.0
     - +4.9

The worst path left, in the drain, runs through about 18 cells from ``u_drain.front_base`` to
``u_drain.iterate``, mostly RVT complex gates that synthesis chose because its estimate met the
clock. Synthesis trades every picosecond of spare time for area, and the flow had no setup repair
before the clock tree, so such paths reached placement unrepaired. The new stage runs the
placer's setup repair on the placed database, with the flops and clock gates kept as they are
so the stitched chains stay intact. It found 368 failing endpoints and, in 32 seconds at 8 threads,
resized 10,484 cells (8,327 of them threshold swaps) and exchanged 3,341 buffers for 4,729, which
took the worst slack from -148.1 ps to -49.3 ps. The remaining misses went back to the RTL: the
drain's walk decision and the dispatcher's scope loop through the 64-entry map.

A synthesis margin was also tried: with the setup uncertainty raised by 120 ps in synthesis alone,
the placed worst slack moved only from -219.4 to -202.6 ps, because synthesis relaxes the whole
clock as long as one path misses it by far. It was not kept.
