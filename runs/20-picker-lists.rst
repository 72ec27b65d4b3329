Run 20: area attempt 3, the item picker's beats held as lists of events
=======================================================================

Run 17 found the item picker holding each of its three beats (and the event stage's beat) as 33
byte slots of 33 bits, 1,089 bits a beat, while a workload beat carries 3.2 events on average and
12 at most. With the selects that pick four events from 66 slots, these beats cost about
3,600 um2. The third attempt rebuilds the select structure around what each lane really selects
from: each held beat keeps its first 12 events in rank order with their byte positions, 857 bits
in place of 1,586, and a beat of more events reaches the picker as two or three lists in
successive picks while the event stage holds it. The event stage's register stays in slot form,
since compacting ahead of it would put the compaction behind the rank count.

The list length was taken from a slot-form emulation of the list rules on the bench (proposal,
before the RTL):

.. list-table:: Events a list against the workload (bench, 12 runs passing at each length)
   :header-rows: 1

   * - Events a list
     - Workload (bytes a cycle)
     - Dense case
   * - 33 (slots, as built before)
     - 30.030
     - 12.071
   * - 16
     - 30.030
     - 12.071
   * - 12 (built)
     - 30.030, the same 4,139 cycles and 196 stall cycles
     - 12.071
   * - 8
     - 29.908
     - 12.000

The review worked beats of 0, 12, 13, 24 and 33 events, failures at ranks 11 to 13, blocked beats
and resets through a second build of the proposal, and found no fault of function. Its faults
are in the design review as IL1 to IL4: the profile monitor counted lists as beats, two list-rule
mutants that no top-level run reaches are visible at the ports and are caught by the tokenizer's
unit cases, the specification's wording under backpressure, and a narrower compaction for the
later lists, which the built design has. The tokenizer's unit
testbench gains a group of list cases (splits at every count of events, 33-event beats, failing
tokens at every rank, wrong closes in a later list) run at three valid and ready rates.

.. list-table:: Judged at synthesis (attempt 3 alone) and with attempts 1 and 2 (run 21)
   :header-rows: 1

   * - Figure
     - Run 16
     - Attempts 1 and 2 (run 19)
     - Attempts 1, 2 and 3 (run 21)
   * - synthesized cells, flip-flops, area
     - 214,817, 54,514, 47,315.2 um2
     - 204,103, 53,126, 45,874.8 um2
     - 198,133, 50,769, 44,879.6 um2
   * - utilization at the floorplan
     - 68.84%
     - 66.76%
     - 65.32%

On top of the first two attempts the lists save 995 um2 and 2,357 flip-flops. The bench's 12
runs give the same workload, dense and unknown-key figures as before.
