Run 17: where the standard-cell area goes
=========================================

The layout starts at 68.65% utilization in the outline of the RTL freeze (run 15) against the
specification's 58%. At 58% of the core (332.64 by 207.90 um) the cells may take 40,110 um2, so
with the macros at their LEF size (14,326 um2) the standard cells at the floorplan must come down
from 33,150 to about 25,800 um2, 22% less. This run measures the area before any RTL is changed
for it. ``make measure-area`` (commit e0dd43b, RTL of bc9f9cd) synthesizes the design as the flow
does, once with the main units kept as modules and once flat, and counts cells, flip-flops and
selects by unit and by register group. The profile monitor gives the occupancy of every large
storage on the workload (``make bench``). The trial synthesis of run 01 predates the throughput
change and is not used.

Synthesis
---------

.. list-table:: Measurement syntheses (``build/measure``)
   :header-rows: 1

   * - Run
     - Cells
     - Flip-flops
     - Area (um2)
   * - flat, as the flow
     - 214,817
     - 54,514
     - 47,315.2
   * - units kept as modules
     - 215,962
     - 54,504
     - 47,269.2
   * - flat, constant registers not kept
     - 212,648
     - 54,069
     - 47,065.6
   * - flat, at a free 5,000 ps period (mapped for area alone)
     - 209,703
     - 54,514
     - 46,814.4

Mapping for area alone gives back 1.1%, and dropping the 444 constant register bits that the keep
policy holds for sign-off's register pairing 0.5%. Neither comes near 22%, so the area has to come
from the RTL. No flip-flop of the flat netlist is unread: the dead-register search, which finds a
planted unread chain and a self-loop, reports none.

By unit
-------

Logic area includes the flip-flops. The hold column is the area of the select cells that feed a
flip-flop its own output while it doesn't load (an enable without a clock gate). AND-OR is every
AND-OR and OR-AND cell, which includes the 2:1 selects, since the library has no mux cell.

.. list-table:: Area by unit (units kept as modules; hold and AND-OR from the flat netlist)
   :header-rows: 1

   * - Unit
     - Cells
     - Logic (um2)
     - Flip-flops
     - Flip-flop area
     - Enable flops, hold area
     - AND-OR area
   * - assembler (without writer)
     - 36,070
     - 5,922
     - 8,154
     - 2,379
     - 329, 26
     - 2,265
   * - assembler's ROB writer
     - 18,736
     - 2,591
     - 2,606
     - 760
     - 991, 125
     - 1,139
   * - join
     - 26,282
     - 5,176
     - 11,772
     - 3,433
     - 44, 5
     - 1,224
   * - item picker (``jtx_item_select``)
     - 32,549
     - 4,640
     - 7,733
     - 2,255
     - 235, 27
     - 1,483
   * - dispatcher
     - 17,807
     - 2,719
     - 3,770
     - 1,100
     - 383, 48
     - 799
   * - item check
     - 12,415
     - 1,767
     - 2,383
     - 695
     - 91, 13
     - 798
   * - drain
     - 10,638
     - 1,406
     - 1,614
     - 471
     - 1,430, 170
     - 661
   * - token scan
     - 11,477
     - 1,333
     - 1,573
     - 459
     - 73, 9
     - 304
   * - escape decoding (``jtx_unescape``)
     - 9,869
     - 1,202
     - 1,792
     - 523
     - 20, 2
     - 183
   * - key matchers (two)
     - 13,265
     - 2,238
     - 4,696
     - 1,370
     - 1,156, 134
     - 381
   * - number converters (two)
     - 6,536
     - 1,022
     - 1,674
     - 488
     - 0, 0
     - 70
   * - escape queue
     - 4,514
     - 899
     - 2,084
     - 608
     - 0, 0
     - 133
   * - reorder buffer (SRAM read registers)
     - 3,152
     - 477
     - 1,040
     - 304
     - 1,024, 152
     - 406
   * - port registers, ring nodes, configuration, classifier, resets
     - 12,652
     - 1,842
     - 3,613
     - 1,054
     - 2,382, 262
     - 452
   * - total
     - 215,962
     - 33,235
     - 54,504
     - 15,897
     - 8,158, 972
     - 10,299

Flip-flops are 48% of the logic area and AND-OR cells 31%; 7,715 um2 of the AND-OR cells have two
inputs on one net, the 2:1 selects. The design's own 504 clock gates clock 42,448 flip-flops (78%).

By purpose
----------

``flow/flop_purpose.tsv`` sorts every register group, read from the RTL, into pipeline stages,
entries of buffers and queues, and state (control, pointers, credits, counts and flags).

.. list-table:: Flip-flops by purpose (``build/measure/flop_purpose.txt``)
   :header-rows: 1

   * - Unit
     - Pipeline
     - Buffer entries
     - State
   * - join
     - 858
     - 10,688
     - 226
   * - assembler
     - 996
     - 6,579
     - 579
   * - item picker
     - 2,762
     - 4,736
     - 235
   * - key matchers
     - 3,110
     - 1,536
     - 50
   * - dispatcher
     - 1,281
     - 2,288
     - 201
   * - ROB writer
     - 1,640
     - 944
     - 22
   * - escape queue
     - 0
     - 2,048
     - 36
   * - tokenizer's other stages and classifier
     - 6,256
     - 64
     - 162
   * - others
     - 4,679
     - 1,916
     - 622
   * - total
     - 21,582 (39.6%)
     - 30,799 (56.5%)
     - 2,133 (3.9%)

Fields that pass unchanged through several stages are the key name (128 bits from the dispatcher's
slot register through the matcher's four stages to its compare, 2,048 flip-flops over both
matchers), the decoded bytes of the escape decoding (three stages of 256 bits), the item words of
the item check (two stages of 688) and the item picker's beat text (832).

Register groups
---------------

.. list-table:: Largest register groups, with the logic that loads them (flat netlist)
   :header-rows: 1

   * - Group
     - Bits
     - Flip-flop area
     - Total area
     - Entries, occupancy on the workload
   * - assembler field queue
     - 4,016
     - 1,171
     - 2,166
     - 16 of 251 bits; full in 0.14% of cycles, 75% full in 75%
   * - join text bank
     - 4,096
     - 1,194
     - 1,361
     - 32 of 128 bits; at most 27
   * - item picker's event stage beat
     - 1,493
     - 435
     - 1,076
     - one beat of 33 byte slots
   * - join item bank
     - 3,136
     - 915
     - 1,006
     - 64 of 49 bits; full in 0.12% of cycles
   * - escape queue
     - 2,048
     - 597
     - 921
     - 32 of 64 bits; empty on the workload
   * - item picker's current, next and held beats
     - 4,736
     - 1,381
     - 1,970
     - three beats; all three held in 21.5% of cycles
   * - join number and result buffers
     - 3,456
     - 1,008
     - 1,039
     - 2 x 12 of 76 and 2 x 16 of 51 bits; at most 10 of each
   * - assembler level and array stacks
     - 2,400
     - 700
     - 725
     - 30 and 15 entries; at most 6 and 0 on the workload, 30 and 14 in other runs

The profile monitor prints each storage's figures on every run (``build/bench/workload.log``)::

    PROFILE assemble_queue_mean 12.29
    PROFILE assemble_queue_max 16
    PROFILE assemble_queue_at75 0.7504
    PROFILE assemble_queue_at100 0.0014
    PROFILE join_items_held_mean 46.32
    PROFILE join_items_held_max 64
    PROFILE join_items_held_at75 0.5151
    PROFILE join_items_held_at100 0.0012
    PROFILE picker_held_beats_mean 2.21
    PROFILE picker_held_beats_max 3
    PROFILE picker_held_beats_at75 0.2150
    PROFILE picker_held_beats_at100 0.2150

An item picker beat holds 33 byte slots of 33 bits each (1,089 bits) beside 416 bits of text,
while a workload beat has 3.2 events on average and 12 at most. The join's item entries carry a
start offset that only keys read and a stop offset that only values read. The assembler's queue
entries carry four counts and a tag length that follow from other fields of the entry. These are
the places where storage exceeds what the function reads. The depths of the escape queue, the
stashes, the scope map and the level and array stacks are set by the requirements and by review
rows LE1, OP4 and OP5, and stay.

What the table leaves
---------------------

The selects that the table attributes to a register group are those that feed it first, so logic
shared by several groups counts once. The ring nodes are flattened in the run with units kept
(their crossing constraints name cells by flat paths), and their logic is counted by the registers
it loads. The occupancy figures come from one workload run of 4,139 cycles.
