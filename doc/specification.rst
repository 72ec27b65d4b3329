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

A beat of JSON enters the input registers and the classifier, which marks the quotes and
backslashes of its 32 bytes and the bytes inside strings. The tokenizer marks the structural
characters and spaces outside strings and turns the bytes into items (an object or array open or close, a key, a piece of a string value, a number,
a literal, and the end of the message) and hands up to four of them a cycle to the dispatcher.
The dispatcher sends keys to the two key matchers and numbers to the two number converters, and
the join puts their results back onto the items in input order. The join fuses each key with the
item after it into one field and hands the assembler up to three fields a cycle. The assembler
encodes up to three fields a cycle into the reorder buffer, and the drain reads each finished
message from it and packs its bytes into output beats. Fields and messages that can't be encoded
become records in the escape queue.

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
     - results back onto the items in input order, each key fused with its value, three fields a
       cycle to the assembler
   * - assembler
     - ``jtx_assemble``
     - 32-level stack, tags and values, up to three fields a step, length fold, reorder buffer writes
       with slots and rewind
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
The throughput change (the three-field join and assembler, the dispatcher's link stage, deeper join
buffers and credits, and the item picker's third beat) brings the netlist to 208,298 synthesized
cells and 46,271 um2 (run 12), 16% more area than before it, because the workload's rate needs
each of them. The tokenizer gave back about 1,000 um2 without losing a function, a fifth of the
growth. The assembler queue of sixteen fields adds 4,949 cells and 916 um2 (213,247 cells and
47,187 um2, run 15). The outline of the RTL freeze is kept. Three area changes, each taken from
the measured area by unit and register group (run 17), keep every function and the workload's
rate: the join's items and the assembler's queue hold only what their readers take, 73 groups of
registers that load now and then sit behind clock gates instead of hold multiplexers, and the item
picker holds each beat as lists of up to 12 events. They bring the netlist to 198,133 synthesized
cells, 50,769 flip-flops and 44,880 um2 (run 21), and the layout starts at 65.32% utilization
rather than 58%. The rest is storage that the workload's rate or the requirements' depths need.

Throughput
----------

The slice must take at least 30 input bytes a cycle on the workload below, counted as the input
bytes over the cycles from the first accepted input beat to the last, with ``m_axis_tready`` and
``esc_ready`` held high. The workload is compact JSON with no whitespace outside strings, one
object a message. Root fields are drawn one after another until the message reaches a length
drawn evenly from 960 to 1,088 bytes, and a message that then exceeds 1,088 bytes is drawn again,
so a message averages about 1,036 bytes. Every key is a field name of the schema, 5 to 14 bytes
long. The schema has five message types, one of them shared by five fields and one recursive.

.. list-table:: Root fields of the workload
   :header-rows: 1

   * - Field
     - Share
     - Value
   * - integer
     - 35%
     - 1 to 19 digits for an int64, uint64 or sint64 field, at most 2^63-1 for the signed types,
       and negative in about 30% of the signed values
   * - string
     - 35%
     - 8 to 48 bytes of lower-case letters, digits, space, ``-``, ``_`` and ``.``, without escapes
   * - boolean or null
     - 10%
     - ``true``, ``false`` or ``null``, a third each
   * - object
     - 15%
     - 2 to 5 fields drawn from this table, nested at most four levels deep with the root, and an
       integer instead in a type without a message field
   * - packed array
     - 5%
     - 2 to 8 non-negative integers of 1 to 19 digits, at most 2^63-1

Every message also holds a chain of objects 8 deep with the root. The root field ``rootNode``
holds an object, which holds one or two fields and then the next object in ``childNode``, down to
the seventh object, which holds only an integer of 1 to 5 digits. The fields of the chain are
drawn from the table with an integer in place of an object. The chain is the last root field in
80% of the messages, which then end in a run of 8 closes, and the second root field in the rest.

The rate of the slice is the mean over many draws of the workload, measured by ``make
throughput`` over 1,000 messages in four runs of 250. It is 30.37 input bytes a cycle, with the
runs at 30.21 to 30.43 (run 24). The assembler limits it: it takes a step in nearly every cycle,
and closes and opens end most steps short of three fields. The bench's ``workload`` run is one
draw of 120 messages.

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

The dispatcher takes a group of up to four items in a cycle and reads the scope map once for it,
for the group's link (an object or array that opens right after a key). Where the link's parent
scope is held (one of the top four stack entries, a scope pushed earlier in the group, or the root)
and the parent key's hash are chosen a cycle ahead, so the map index is an XOR of two registers.
The map's answer is kept in a few registers and is written into the link's stack entry a cycle
later. Until then the entry holds what a miss would leave there, and every reader takes the answer
from those registers, so a chain of nested opens in successive groups costs no cycle. An object
that opens in an array link of the same group is held in the same way. A group with two links
takes a second cycle for the lanes after the first link, because the second lookup needs the
first one's answer.

A key normally goes to its matcher's issue register in its group's cycle. A key inside a link of
its own group waits a cycle in a stage of one key for each matcher and leaves with the map's
answer, and so does a key whose matcher still has an older key in the stage. A miss whose parent
descriptor isn't back leaves the link's entry waiting. A key in a waiting scope stops its group
in front of it, and a key in the stage whose link missed holds the stage and the groups behind it.
Both last until that descriptor returns, and the parent key itself still leaves the stage. The
input ready of the dispatcher is formed from registers. It is low while the stage is held, during
the first cycle of a group with two links, and while a waiting entry is on the stack and the group
in hand has a key as deep as that entry. The entry, and its wait with it, leaves when a later lane
closes below its depth.

The dispatcher hashes the schema and the name (each scope keeps its schema's share of the hash, so
only the name's share is computed per key), and the matcher takes the bucket and tag from that
hash, reads the bucket's four ways from the directory while it searches the stash, reads the key
and descriptor of up to two candidates (one in each bank), and compares the names and owners. The
join doesn't assume a fixed latency. It waits for every key's descriptor and every number's
conversion before it passes the item on, so a number that waited in the number queue can never
meet the wrong descriptor. A key reaches its descriptor at the join within 9 cycles of entering
the dispatcher (7, or 8 when it passes the stage or its group takes a second cycle, and 9 when
both apply), which the matcher's unit testbench checks on every key. Keys of an object whose
parent missed the scope map wait for the parent's descriptor and take longer, and the dispatcher
holds the input meanwhile. A group taken in the cycle in which such a key entered the stage waits
with it, since each matcher takes its keys in order, and its keys are held to no bound either. A
key whose result isn't back holds the join rather than being matched with a value too early.

At 30 bytes a cycle a workload message of about 32.9 beats may take 34.5 cycles, so the groups,
passes, waits and queue bubbles of the whole input path may cost at most 1.67 cycles a message
beyond its beats. Three rules keep the dispatcher inside that budget. A wait for a parent's
descriptor starts only when a key would be issued into the waiting scope, so a packed array of
scalars never waits and a missed object waits only from its first key. A link costs latency and
not an input cycle, because the keys behind it are issued in the next cycle while the next group
is taken. The item picker fills groups to four items across the beat boundary, so a message takes
about as many groups as beats. It keeps each beat as a list of up to 12 events and picks from two
lists, the current and the next one, while it holds a third behind them. When a group ends both of
the first two, the held list becomes the current one and the event stage's list the next, so two
lists leave in one cycle. A beat of more than four items holds the event stage only while a list
is already held, and the sparse beats around it win back the cycle it took. A beat of more than
12 events takes two or three lists, and each list after the first can cost a cycle. No workload
beat has more than 12 events, so the workload loses no cycle to this.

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
     - decoded bytes, emit mask, string errors, role of each byte
   * - count
     - ``jtx_unescape``
     - emits counted within groups of eight positions and over the groups below each group, emits
       behind the last opening quote
   * - output
     - ``jtx_unescape``
     - emit counts, separators, first bytes of numbers and literals, piece-cut bounds
   * - slot
     - ``jtx_token_scan``
     - scalar codes, number and literal syntax, token facts copied from first bytes, piece cuts,
       events, first two levels of the text compaction, window counts of the events other than
       cuts
   * - event
     - ``jtx_item_select``
     - event ranks, first error, last three levels of the text compaction
   * - lane
     - ``jtx_item_select``
     - a beat's events compacted by rank into lists of up to 12, four events picked from the
       current and the next list, one more list held behind them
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

The item picker holds the beats behind the event stage as lists of events in rank order, up to 12
a list (``PICK_EVENTS`` in the package). An entry holds the event's kind, marks, start, text index
and length, separator and byte position in 31 bits, so a held list takes 857 bits, and an entry's
index is the rank that the lanes pick. Entry i of list p
is the pickable event of rank 12p + i, which lies in slot 12p + i or above, so only those slots
are compacted into it. A beat of n events leaves the event stage as one list for every 12 events
or part of them, and as one list when it has none, so the 33 events of a number that ends at the
beat's edge followed by 32 closes take three lists. The event stage passes on one list each time
the picker takes one, and it holds the beat until its last list is taken. The list number is a
one-hot register, and whether the list is the beat's last is registered when the beat and each
list are taken, so the input's ready waits on no compare. The first failure of a beat spoils the
event at its rank, which lies in one list. The lists ahead of it carry only usable events, and the
lists after it carry none, because the message is dropped from that event on. A failure after a
beat's last event marks only the beat's last list, and only the last list carries the message
end.

The pipeline is kept small in three ways. The role of each byte (string content, an opening or
closing quote, a number or literal, a bracket, a colon or a comma) goes through the decode and
count registers as a four-bit code, whose top bit marks a token byte, and leaves the escape
decoding as a three-bit code beside the opening quotes. Register bits that a count can't reach,
such as the upper bits of the emits below a low position, are left out. The prefix scans (the
in-string parity, the separators, the fraction and exponent marks and the copy of token facts)
join blocks of doubling size, 16 joins a level over 32 positions.

Assembler and reorder buffer
----------------------------

The reorder buffer is a circular byte buffer of 16 banks of 64-bit words, 128 bytes a row and 128
rows (16 KB), addressed by 15-bit offsets so that full and empty differ. A whole top-level message
stays in it until its end item is assembled, so a message never leaves partly. Every length-
delimited value (a submessage, a packed array or a string) reserves a 4-byte slot when its first
byte is written: two bytes for the length and two for the offset of the next slot in the message's
chain. At the close the length is written into the slot through the write mask as a minimal varint
of one or two bytes, since no value exceeds 16,383 bytes.

Fields from the join
~~~~~~~~~~~~~~~~~~~~

The join hands the assembler fields. A field is a key fused with the item after it (a number, a
literal, null, a string's first piece, an object or array open, or the end item of a malformed
message), or an item without a key (a close, a later string piece, an array element, an end item). A
key is never passed alone. It waits in the join until its value has arrived from the dispatcher and
the value's own result is back, so a key whose value is a number waits for the conversion as well as
for its descriptor, and a key that ends a dispatcher group waits for the value in the next group.
The item buffer has eight banks of eight rows (64 items), so the five places from the read pointer
lie in five banks, and each cycle the join passes the longest run of whole fields in those places,
up to three. The control bits of the five places and whether each is counted are registers, picked a
cycle ahead by the pop count from the ten places that can be first after it. The pointers and counts
that follow each possible pop are likewise formed from registers, so the pop count only selects
among them. A cycle takes at most one result from each matcher and one conversion from each
converter. Keys and numbers alternate between the two units of each kind, so this limit costs a
cycle only when three keys or three numbers are ready at once. A sixth place would let three keyed
fields leave together, but the third key would then need a second result from the first key's
matcher in the same cycle, so it gains nothing without a second read port on each result buffer.

An item waits in the buffer without its text and with a single offset. A key keeps its start and
any other item its stop, because neither the join nor the assembler reads a key's stop or another
item's start, and the join passes that offset to the assembler as both. Every key is pushed with a
result to wait for, looked up or not, so the bit that marks a place's result also marks a key. An
assertion at the buffer's write checks that rule.

The items wait in the buffer for their keys' descriptors, up to 9 cycles at about 3.3 items a beat.
The room flag is a register, so it is formed as if nothing leaves in its cycle and with the group
stored a cycle earlier not yet counted. A group is therefore refused once the held items, the group
before and the group offered could leave fewer than four places free. In a 40-item buffer that
happens with about 30 items held, close to what a 9-cycle wait holds, and bursts of keyed fields
then hold the input. The buffer has 64 items, which moves that point 24 items later. Fewer than half
of the items carry text, so the text of string pieces, end items and root objects waits in a smaller
buffer of four banks of eight rows (32 pieces), under the same room rule.

Each matcher's results wait in a buffer of 16 entries, and the dispatcher takes a group only while
each matcher has a credit left. A key takes its matcher's credit when its group is taken, and the
credit can be spent again two cycles after the key's field leaves the join, because the pop is
registered before it reaches the counter. A key therefore holds its credit for its lookup of up to 9
cycles, the wait of its field in the item buffer and those two cycles. Keys alternate between the
matchers, so a run of groups with two keys gives each matcher a key every cycle, and such a run
needs at least 11 credits a matcher before the first returns, and more while fields wait behind a
burst in the item buffer. Each matcher has 16, set once in the package (``MATCHER_CREDITS``) for
both the credit counters and the result buffers.

Numbers wait in the dispatcher in a queue of four for each converter, and a group is taken only
while each queue has room for two more. A converter takes the head of its queue only while it has a
credit left, and each credit stands for one entry of the converter's number buffer at the join. The
number takes the credit when the converter accepts it and reaches the join six cycles later. The
credit can be spent again three cycles after the number's field leaves the join, because the pop is
registered at the join and again in the converter. A number therefore holds its credit for at least
ten cycles, and longer while its field waits in the item buffer. Numbers alternate between the
converters, so a run of groups with two numbers or more gives each converter a number every cycle,
and such a run needs at least ten credits a converter. Each converter has 12, set once in the
package (``CONVERTER_CREDITS``) for both the converter's counter and the number buffer. The
conversions leave each buffer in the order in which they were accepted, which is the order of their
items.

.. list-table:: Join to assembler, per lane
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``valid``
     - the lane holds a field; valid lanes are contiguous from lane 0
   * - ``keyed``
     - the field has a key
   * - ``found``, ``descriptor``
     - the key's lookup result (zero without a key)
   * - key ``flags``, ``start``
     - the key's name problems and its input offset, for the field's escape record
   * - ``item``
     - the value or keyless item, with its number or its text, and the one offset that the item
       buffer keeps (a key's start or another item's stop) as both its start and its stop

Steps
~~~~~

The assembler queues up to sixteen fields, written up to three a cycle, and takes one step a cycle.
A step holds the field at the head of the queue and up to two fields behind it, in order, and it
stops at the first field that may not follow. The head can be any field. A field behind the head
follows when every rule of the step holds:

.. list-table:: Fields that can follow in a step
   :header-rows: 1

   * - Field behind
     - Follows when
   * - keyed number, literal or null in an object
     - the key is found and owned, and the value suits the field's type
   * - keyed string first piece in an object
     - as a keyed value, and the step then reserves at most two slots
   * - string piece that continues the string ahead of it
     - always
   * - element of a packed array
     - valid for the array's type
   * - close of an object, a list or a packed array with an element
     - the head is a close, and this close is the second field of the step
   * - keyed object open, or a keyed packed array open, in an object
     - as a keyed value, at most one open a step, and only as the last field of the step or,
       for an object, with one field of that object behind it
   * - keyed field of an object opened in the step
     - as a keyed value, as the only field behind the open, with the owner checked against the
       open's child schema by a compare of each queue place with the place ahead of it, made as
       the field enters the queue

A string in a list, an element behind a packed array's open and a close behind any field but a
close never follow, so such a field starts the next step. Every step also keeps to these limits: at
most 48 bytes written in its line in an object and 40 in an array, at most two slots reserved and
at most two patches issued. Three elements of a packed array take at most 30 bytes, and the
workload has no list of strings, so only lines in objects gain from the longer limit. An
end item, a field that escapes, an empty packed array's close, and any field that would drop the
message never follow, so a step with a record or a rewind has that field alone, at its head. While
the buffer or the image room is not wide, and while a message is being dropped or a value skipped,
steps take one or two fields.

A queue entry holds the field's kind, flags and length, its key (start, owner, field number and tag
length, the field's type marks, and the lookup and name flags), the checks of its value against the
key, its payload and its stop, and the counts that the step's sums take straight from the entries:
the line bytes with the key's tag and slot, and the line and encoded bytes that the field adds
behind the head. A keyed open carries its child schema in the low byte of its payload, which an
open never writes. Only keyed opens are pushed in an object, because the grammar check passes
nothing of a malformed message but its end item, and an assertion checks it. The head's line bytes
without a tag are formed from its kind and length after its control fields are picked. Every
element that a step writes in a list reserves a slot, so a list element with pieces behind it is
summed as its pieces plus one registered term, the list's tag with the four slot bytes.

Running count and close fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stack holds, for each of up to 32 open levels, the parent's length at the open's step (its
base), the bytes of the parent's own step ahead of the level and of the open's tag, the slot offset,
the chain tail before the level, the schema and the field's tag, with the top two levels in
registers and repeated fields' extra state in a stack of its own. The deep levels have two read
ports, at the registered depth less three and less four, so that a step with two closes refills
both top registers. An open follows a field only in an object, so the bytes of the parent's own
step are at most 46 (a 48-byte line less the open's slot, plus the two prefix bytes of a string
that ends in the step) and are kept in six bits. Pieces of at most 16 bytes bring the largest
reachable count to 43, behind the last piece of a string with a two-byte length and a string
field that ends in the step.

One running count holds the bytes encoded so far in the open level as three terms: a base, an extra
term and the count of the last step, with the second prefix byte of a closed level or a finished
string as a carry. A close at the head of a step finds its level's length from those terms with one
carry-save row and a prefix adder. The parent's length after the close adds the level's pushed base
and a small term (the step's count, the pushed bytes and the slot fills) in a second row ahead of
the prefix adder, and a second close in the step takes the same form, one level up. The width of
the last level closed in a step is registered as the next cycle's carry, so no width test passes an
adder. Each close issues its slot fill as a patch, so a step with two closes issues two patches and
reserves no slot. A close never follows a string piece in its step, so a string's length and its
prefix width are known before the close that ends its parent.

Slots, chain and wrap
~~~~~~~~~~~~~~~~~~~~~

A step's line is written at the write offset and holds, in order, each field's tag, slot and value
bytes. The first slot of a step is linked from the chain tail by a patch, or becomes the chain head
in a message without slots. A second slot in the same step is linked from the first inside the line,
since both are written in it, and the chain tail moves to the last slot's link bytes. An open keeps
the chain tail as it stands after the slots ahead of it in its step (the step's offset plus the last
such slot's place plus two), and a list keeps its field start at its own place in the line, so that
a rewind returns to them exactly. A string whose first and last pieces are in one step has its
length written into its slot in the line, and a string that ends in a later step fills its slot by a
patch. A line of up to 48 bytes starts anywhere in a 32-byte quarter row, so it reaches up to three
quarters and seven banks. The writer rotates the line in a space of two quarters and folds the third
quarter onto the low byte lanes, which holds a line of up to 64 bytes. The write window is the seven
banks from the bank of the write offset, and it holds at most 49 bytes when the line starts at the
last byte of a bank, so a line limit above 49 bytes needs a wider window. The line's rows follow the
offset modulo 16 KB, so a line that crosses the end of the buffer continues in row 0 of the same
cycle's write. Patches go only to banks outside the line's seven, two a cycle. The writer registers
each field's tag, slot and value bytes before it rotates them to their places at the write offset,
so a line reaches the buffer in the same cycle as the first patches of its own step. That order is
safe because every patch changes bytes of an earlier step.

Escapes and limits
~~~~~~~~~~~~~~~~~~

An escape inside a repeated field rewinds the write offset to the field's start and restores the
chain tail saved at its open, and one patch marks that link as the end of the chain again. The
escaping element is the head of its step, so the fields ahead of it are already written and none
behind it are. A message that turns out malformed or too large is rewound whole.
The image and buffer rooms are registered twice, so a step is decided on the offset of two steps
earlier. They are taken as wide when at least 192 bytes are free, which covers the two unseen
steps and the deciding one at 48 bytes each (144 bytes), and near the limits a step holds one
field. A full buffer stalls the assembler and, through the queues, the input, and is never a
reason to drop a message. A step issues at most one record, so the escape queue's rule of one
free record for a step holds.

The drain reads each finished message from its start, follows the slot chain, sends only the
length bytes of each slot, and packs the bytes into 32-byte beats.

Escape queue
------------

The escape queue holds 32 records and shifts them toward a head register, so the port is driven
from a flop without a read multiplexer. It drops ``s_axis_tready`` when fewer than 16 entries are
free. The work already past the input can hold more records than the mark leaves free (seven beats
in the tokenizer with up to seven fields each, 64 items in the join and sixteen fields in the
assembler's queue), so the assembler also steps only while the queue has room for a record.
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
of the classifier and tokenizer, the tokenizer's carried scan and nesting state, the dispatcher's
scope map, scope window and stack stores, the join's buffers, the matcher and converter registers,
the assembler's queue, stack and held key, the writer's patch queue and message register, the
drain's message, front and walk registers, each entry of the escape queue, the spare registers of
both output ports, the configuration's access registers, and the ring nodes' access copies and
results. Each word of a matcher ring node's held data has a gate on ``clk_ring``. Each SRAM port
is clocked through a clock gate of its own in its wrapper, enabled in the cycles with an access,
because an SRAM's clock pin draws power in every cycle that it toggles. The wrapper's output
register has a gate that opens only in the cycle after a read, so an SRAM that is not clocked
changes nothing that is read. The tree reaches the SRAM clock pins through these gates and
balances them with the flops. The slice has 577 clock gates.

A gated register needs no hold multiplexer, which saves about 0.12 um2 for every bit that is
loaded only now and then, against 0.26 um2 for the gate. A gated register with a reset has the
reset in its gate's enable, so that a reset clears it while no data is loaded. A gate's enable is
timed at the gate, which the tree reaches 70 to 150 ps ahead of the flops behind it, so a register
group is gated only where its load condition arrives early enough for the gate and the group is
wide enough to pay for it. An output port's spare register loads on every beat that the port
accepts, since it is read only while it holds one, so its enable does not depend on the pin's
ready. The registers in the table below keep their multiplexers.

.. list-table:: Registers loaded through a hold multiplexer
   :header-rows: 1

   * - Registers
     - Load condition
     - Reason
   * - input port entries
     - the ``s_axis`` handshake
     - the multiplexer is part of the hold margin of the ``s_axis`` inputs
   * - output port head register
     - ``m_axis_tready``
     - a gate would end a port path at its enable
   * - held data of ring node 0, held address, table and write flag of every node
     - words of an access frame
     - node 0 takes them straight from the ring input pins, whose hold margin includes the
       multiplexer, and the others are under 16 bits a node
   * - item picker's selects, cursor, lookahead, gap and offset, assembler's count selects
     - the picker's advance and the assembler's step take
     - the units' latest decisions
   * - drain's staging bytes
     - 64 byte enables of the merge
     - late byte enables, and 64 gates of 8 bits
   * - drain's walk data
     - the walk step
     - the select also picks the data's source
   * - drain's padding mask, chunk tags and free offset
     - the walk's cut, the chunk issue and take, the walk take
     - late decisions, 2 to 4 um2 each
   * - assembler's step state held in its next values (message number, start offset, chain head and
       link, string length and slot, skip start)
     - the step decision
     - the hold is one leg of each register's own next-value select, behind the step's gate
   * - tokenizer's token start
     - an open token's carry
     - held inside a stage that is gated already
   * - dispatcher's root schema latch and last result scope
     - a message start in the group, a result with no issue
     - under 4 um2 each, and the enables are not timed at a gate
   * - counters, flags and pointers of under 16 bits, about 100 groups
     - their own enables
     - each would save less than its gate costs

The only crossings are the resets and the ring. Each reset pin enters a two-flop synchronizer in
its domain that synchronizes assertion as well as release, so every flop has a synchronous reset
timed as an ordinary path. A ring node posts an access into ``clk_core`` through a four-phase
request and acknowledge pair of two-flop synchronizers. Its address and data registers are held
stable from before the request rises until the acknowledge falls, so the core captures them as
quasi-static data on the synchronized request's rising edge. The core's result register loads on
the core's own copy of the write flag, so no gate enable depends on a register of the other clock.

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
