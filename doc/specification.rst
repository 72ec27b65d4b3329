Specification of the jtx_slice transcoder
=========================================

``jtx_slice`` transcodes JSON to Protocol Buffers at 32 input bytes a cycle on a 1.40625 GHz core
clock, which carries one port's 337.5 Gb/s payload at 30 bytes a cycle. Eight slices serve the
eight 400G ports of an RPC gateway offload chip, and each slice is signed off flat. The slice is
built on ASAP7 with the top two metals removed, so signals, clocks and the power grid share M1
to M7. What is seen at the ports is given in the interface document, *Interface of the jtx_slice
transcoder*. This document gives the design behind it.

Data flow
---------

A beat of JSON enters the input registers and the classifier, which marks the quotes,
backslashes, structural characters and spaces of its 32 bytes. The tokenizer turns the marked
bytes into items (an object or array open or close, a key, a piece of a string value, a number,
a literal, and the end of the message) and hands up to four of them a cycle to the dispatcher.
The dispatcher sends keys to the two key matchers and numbers to the two number converters, and
the join puts their results back onto the items in input order. The assembler encodes up to two
items a cycle into the reorder buffer, and the drain reads each finished message from it and packs
its bytes into output beats. Fields and messages that can't be encoded become records in the
escape queue.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - port registers
     - ``jtx_slice``
     - input and output flops at the pins, skid buffer behind ``s_axis_tready``, reset synchronizers
   * - classifier
     - ``jtx_classify``
     - per-byte flags, escaped-byte mask from odd backslash runs, in-string mask by prefix XOR, both
       carried across beats
   * - tokenizer
     - ``jtx_tokenize``
     - token bounds by first-one search, compaction, escape decoding with ``\u`` to UTF-8,
       grammar check, items out
   * - dispatcher
     - ``jtx_dispatch``
     - scope stack, 64-entry scope map, root schema latch, keys to the matchers and numbers to the
       converters
   * - key matcher (two)
     - ``jtx_keymatch``
     - hash, bucket directory, 32-entry stash, two-candidate compare, descriptor read, table access
       port
   * - number converter (two)
     - ``jtx_numconv``
     - 20 digits to 64 bits by digit constants and a carry-save tree, varint and zigzag encodings,
       range flags
   * - join
     - ``jtx_join``
     - results back onto the items in input order, two items a cycle to the assembler
   * - assembler
     - ``jtx_assemble``
     - 32-level stack, tags and values, length fold, reorder buffer writes with slots and rewind
   * - drain
     - ``jtx_drain``
     - follows the slot chain of each finished message, drops slot padding, packs 32-byte beats
   * - escape queue
     - ``jtx_escape``
     - collects and orders records, holds the input at its watermark
   * - ring nodes (three), configuration
     - ``jtx_ring_node``, ``jtx_config``
     - ring stages on ``clk_ring``, accesses into ``clk_core``, registers and counters

The sizing parameter ``LANES`` in the package sets the parse width at 32 bytes a cycle, with one
matcher and one converter for every 16 lanes. The workload needs 30 bytes a cycle, so the slice is
built with 32. The classifier and tokenizer are written for 32 lanes only, so a 16-lane build would
need a narrower front end as well as the change of the parameter.

The planned size is about 170,000 synthesized cells and about 200,000 cells after routing, with
scan, the clock trees and hold buffers. It replaces the requirements' estimate of 85,000 cells,
which came before any unit was synthesized. At 32 lanes every large unit synthesized alone to about twice
its first estimate in the trial synthesis (run 01: the tokenizer 63,001 cells, the assembler
32,665, the drain 14,394, the dispatcher 11,483 and the join 11,100), and 32 lanes are needed
because a 16-lane slice can't exceed 16 bytes a cycle. The size is neither padded nor cut.

Items and lookups
-----------------

The tokenizer decides key or value from the grammar, so a string where an object expects a name
is a key. Keys are decoded before lookup, so ``"\u0061"`` and ``"a"`` are the same name. A key
longer than 16 decoded bytes, or one holding a NUL byte, is never looked up. A number is passed on
as up to 20 BCD digits with its sign, and is flagged when it has a fraction, an exponent or more
digits. A string value is passed on in pieces of up to 16 decoded bytes.

Item offsets are 16 bits wide, which covers every message that can be kept. The end item carries
the packet's length, held at 2^20-1, with the low 16 bits as its stop and the top four bits in the
second byte of its text, so that the assembler can give the length of a longer packet in its
oversize or malformed record.

Each key is looked up in its enclosing object's schema. The dispatcher keeps a stack of the
schemas of open objects. For the top-level object this is the root schema, latched from the
ROOT_SCHEMA register at the message's first item, which carries it in its text to the assembler,
so both units use the same value. Past the join, only string pieces and the end item keep their
text, in a buffer of their own, because the assembler reads no key or number text. For a nested object the scope map gives the
child schema at once on a hit, and on a miss the dispatcher holds the child's keys until the
parent's descriptor returns. Keys inside an object whose schema can't be known (an unknown
parent or a parent that isn't a message field) are passed on unlooked-up, and the assembler drops
them with their parent.

The dispatcher works through each group of up to four items in passes. A pass ends at an object
or array that opens right after a key (a link), so the keys behind a link are issued in the next
pass with the link's scope, and each pass reads the scope map at most once. Where the link's
parent scope is held (one of the top four stack entries, a scope pushed earlier in the group, or
the root) and the parent key's hash are chosen a cycle ahead, so the map index is an XOR of two
registers. The map's answer is kept in a few registers and is written into the link's stack entry
a cycle later. Until then the entry holds what a miss would leave there, and every reader takes
the answer from those registers, so a chain of nested opens still takes one pass for each open. A miss whose
parent descriptor isn't back starts a wait in the cycle after its pass, and no new group is taken
from then until that descriptor returns.

The dispatcher hashes the schema and the name (each scope keeps its schema's share of the hash, so
only the name's share is computed per key), and the matcher takes the bucket and tag from that
hash, reads the bucket's four ways from the directory while it searches the stash, reads the key
and descriptor of up to two candidates (one in each bank), and compares the names and owners. The
join doesn't assume a fixed latency. It waits for every key's descriptor and every number's
conversion before it passes the item on, so a number that waited in the number queue can never
meet the wrong descriptor. A key reaches its descriptor at the join within 9 cycles of entering
the dispatcher (7, or 8 and 9 when scope-map lookups share its group), which the matcher's unit
testbench checks on every key. Keys of an object whose parent missed the scope map wait for the
parent's descriptor and take longer, and the dispatcher holds the input meanwhile. A key whose
result isn't back holds the join rather than being matched with a value too early.

Classifier and tokenizer pipeline
---------------------------------

Every stage of the classifier and tokenizer takes a whole beat and hands it on under valid and
ready, so a beat can enter every cycle. The stages are named by the register that ends them.

.. list-table:: Classifier and tokenizer stages
   :header-rows: 1

   * - Register
     - Module
     - Work ahead of the register
   * - input
     - ``jtx_classify``
     - quote and backslash marks, first four levels of the escape scan
   * - class
     - ``jtx_classify``
     - rest of the escape scan, in-string parity for both values of the escape carry
   * - decode
     - ``jtx_unescape``
     - decoded bytes, emit mask, string errors, scalar codes
   * - count
     - ``jtx_unescape``
     - emits counted over windows of eight positions, emits behind the last opening quote
   * - output
     - ``jtx_unescape``
     - emit counts, separators, number and literal bounds, piece-cut bounds
   * - slot
     - ``jtx_token_scan``
     - token facts copied from first bytes, piece cuts, events, first two levels of the text
       compaction, window counts of the events other than cuts
   * - event
     - ``jtx_item_select``
     - event ranks, first error, last three levels of the text compaction
   * - lane
     - ``jtx_item_select``
     - four events picked from the current and the next beat
   * - shape
     - ``jtx_item_check``
     - nesting and the entry state of each lane, text windows
   * - formed
     - ``jtx_item_check``
     - grammar check and malformed mark, text cut to length
   * - items
     - ``jtx_item_check``
     - first reasons of end items, NUL check in names, valid items packed toward lane 0

State carried from beat to beat is kept to single registers that close their loop in one cycle.
The escape and string carries only pick between results worked out for both escape carries, and
the piece phase of a string left open (its decoded bytes since the last piece start, modulo 16,
with a flag for none) is kept in the escape decoding, a stage ahead of the cuts that use it. A
string opened in a beat can reach 16 decoded bytes in that beat only when it opened in the first
half and the cut falls in the second, so a single bound per beat serves every such cut. A beat
holds two cuts at most, and the ranks add them to the counts of the other events. The reason of
a malformed message is named by the lane that set it and read from that lane's registered
failure a stage later, so only the malformed mark runs across the lanes within a cycle.

Assembler and reorder buffer
----------------------------

The reorder buffer is a circular byte buffer of 16 banks of 64-bit words, 128 bytes a row and 128
rows (16 KB), addressed by 15-bit offsets so that full and empty differ. A whole top-level message
stays in it until its end item is assembled, so a message never leaves partly. Every length-
delimited value (a submessage, a packed array or a string) reserves a 4-byte slot when its first
byte is written: two bytes for the length and two for the offset of the next slot in the message's
chain. At the close the length is written into the slot through the write mask as a minimal varint
of one or two bytes, since no value exceeds 16,383 bytes.

The stack holds, for each of up to 32 open levels, the encoded length at the level's start, the
slot offset, the previous chain tail, the schema and the field's tag, with the top two levels in
registers and repeated fields' extra state in a stack of its own. One running count holds the bytes
encoded so far, so a close finds its value's length as a difference formed ahead of it and writes
it into the slot. A close of a level is the only one-cycle loop of the slice. It fits in the cycle
because the running count is kept as a base and the last step's terms, which one adder row and a
prefix adder join, and because the second prefix byte of a closed level or a finished string is
registered as the carry into the next cycle's sum, so its width test ends at a flop and passes no
adder. Keys travel with the item after them, so a field takes one step, and the assembler pairs a
value with the item behind it where the two fit one step. The join hands it at most two items a
cycle, and the workload carries about 3.3 items a beat, so the assembler path, not the tokenizer,
sets the throughput today (the run records give the figures).

An escape inside a repeated field rewinds the write offset to the field's start and rewrites the
chain tail. A message that turns out malformed or too large is rewound whole. A full buffer stalls
the assembler and, through the queues, the input, and is never a reason to drop a message.

The drain reads each finished message from its start, follows the slot chain, sends only the
length bytes of each slot, and packs the bytes into 32-byte beats.

Escape queue
------------

The escape queue holds 32 records and shifts them toward a head register, so the port is driven
from a flop without a read multiplexer. It drops ``s_axis_tready`` when fewer than 16 entries are
free. The work already past the input can hold about 60 records in the worst case (seven beats in
the tokenizer with up to seven fields each, 24 items in the join and seven in the assembler's
queue), more
than the mark leaves free, so the assembler also steps only while the queue has room for a record.
That stall reaches ``s_axis_tready`` through the queues, and no record is ever lost while
``esc_ready`` is low.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 0.711 ns in func, 10 ns in shift
     - every unit but the ring side of the ring nodes
   * - ``clk_ring``
     - 5.0 ns in func, 10 ns in shift
     - ring side of the ring nodes, asynchronous to ``clk_core``

``clk_core`` is one tree from its pin in the middle of the north edge. Clock gates
(``jtx_clock_gate``, an ICG whose test enable is ``scan_en``) sit on the wide pipeline registers
of the classifier and tokenizer, the dispatcher's scope map, the join's buffers, the matcher and
converter registers and the assembler's queue and stack, and each entry of the escape queue. Each
SRAM port is clocked through a clock gate of its own in its wrapper, enabled in the cycles with an
access, because an SRAM's clock pin draws power in every cycle that it toggles. The wrapper's
output register loads only in the cycle after a read, so an SRAM that is not clocked changes
nothing that is read. The tree reaches the SRAM clock pins through these gates and balances them
with the flops. A gated register needs no hold multiplexer, which saves about a
cell for every bit that is loaded only now and then.

The only crossings are the resets and the ring. Each reset pin enters a two-flop synchronizer in
its domain that synchronizes assertion as well as release, so every flop has a synchronous reset
timed as an ordinary path. A ring node posts an access into ``clk_core`` through a four-phase
request and acknowledge pair of two-flop synchronizers. Its address and data registers are held
stable from before the request rises until the acknowledge falls, so the core captures them as
quasi-static data on the synchronized request's rising edge.

Timing budgets
--------------

.. list-table:: Port budgets (func)
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk_core``
     - 285 ps
   * - ``esc_*``
     - ``clk_core``
     - 355 ps
   * - ``ring_*``
     - ``clk_ring``
     - 2.25 ns
   * - other ports timed in func
     - ``clk_core``
     - 285 ps

Setup is checked at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF. The setup uncertainty is
3% of the period (21.3 ps on ``clk_core``) and the hold uncertainty 8 ps. Budgets count from the
mean clock arrival at the port registers, every input is driven by ``BUFx2_ASAP7_75t_R``, and every
output loads 4 fF. Because every port is registered right behind its pin, a 285 ps budget leaves
the port paths over 300 ps of the 711 ps period for the pin wire and the flop.

Scan and test
-------------

Every flop is a scan flop except those of the reset and crossing synchronizers. Chains 0 to 15
carry the ``clk_core`` flops and chain 16 the ``clk_ring`` flops, balanced and stitched by
placement. No chain ends on a synchronizer's first stage. In ``test_mode`` the reset
synchronizers pass their pins straight through, so that the resets are controlled from the pins,
and the clock gates are held open by ``scan_en`` during shift.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Wrapper
   * - bucket directory
     - ``fakeram_256x64``
     - 2 (one a matcher)
     - ``jtx_sram_256x64``
   * - key store
     - ``fakeram_256x128``
     - 4 (two banks a matcher, 512 keys)
     - ``jtx_sram_256x128``
   * - field descriptors
     - ``fakeram_256x64``
     - 4 (two banks a matcher)
     - ``jtx_sram_256x64``
   * - reorder buffer
     - ``fakeregfile_128x64``
     - 16, shared
     - ``jtx_rf_128x64``

Every macro output is registered in its wrapper before any logic. The kit has typical views only
for these macros, so every timing or power figure that rests on them is an estimate. The kit's
model of the two-port register file has the wrong ports, so the project's own model in
``models/`` is used, and the project's models of the two single-port macros replace the kit's,
which ORs writes into the array.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high, sized from synthesis at 58% starting
utilization of cells and macros. The data flow runs west to east along the south edge. JSON enters
at the south-west, keys go north to the matchers, and encoded bytes leave at the south-east.

- The classifier and tokenizer with the compaction crossbar sit behind the ``s_axis`` pins in the
  south-west.
- Every macro has its signal pins on M4 along one edge, so macros are placed R0 or MY only, in
  pairs of columns that face a shared pin channel with their matcher's logic in and below it.
  Matcher 0's five macros sit along the north edge in the west half and matcher 1's in the east
  half. Ring node 1 and 2 sit beside their macros, and node 0 with the ring pins in the middle of
  the north edge.
- The dispatcher and converters sit in the middle, the assembler and escape queue south-middle,
  the escape queue behind the ``esc`` pins.
- The 16 reorder-buffer macros sit in the south-east in two rows of eight, with the drain and
  output aligner between them and the ``m_axis`` pins. A key store (84 um) can't stack above the
  buffer (67 um) and the 15 um pin band within the core's height, so only matcher 1's 42 um
  macros sit above the buffer and its key stores sit west of it.
- The first 15 um behind the south edge hold only port registers and the pins' escape routing,
  and the M6 straps over that band have a wider pitch so that the pin buses can leave on M5 and M7.

The floorplan script derives the outline, places the macros and sizes each channel from its pin
count and hold-buffer estimate, and prints the sums that it checks. The south edge carries the
648 stream and escape pins in the order of the fabric neighbor, given by the committed pin-order
file, and the north edge carries the ring, clock, reset and scan pins.

Power grid
----------

M1 and M2 followpins are strapped to M6 (horizontal) and M7 (vertical), which the power grid
shares with signals. Supply feed points land on every M7 strap, every 20.224 um along it (330 a
net), for a static drop within 3% a rail at TT (21 mV of 0.7 V) with macro power of 1.8 mW for
each 256x64, 3.0 mW for each 256x128 and 1.5 mW for each 128x64 on top of the SRAM views' own.
Sign-off measures the drop with the supplies at those points. The flow's documentation gives the
figures. The stack script builds the seven-layer technology LEF, track file, extraction rules and
grid definition from the installed kit, and the track table gives the M6 and M7 tracks taken by
the grid and by signals in the routed database.
