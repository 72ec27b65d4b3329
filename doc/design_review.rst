Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, and a
second set of cases came from a later reading of the plan. Each row gives the failing case, its
severity, the fix that the specification now holds, and the testbench run (``+test=NAME``), check
or flow run that covers it. Every testbench run named here passes on the current design.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP1
     - A message ending in eight closes in one beat, at one close a cycle paced by beats, loses
       7 cycles a message and falls to 25.9 bytes a cycle.
     - serious
     - The assembler drains its item queue at up to two items a cycle, faster than the input
       fills it.
     - ``workload`` (messages ending in runs of 8 closes)
   * - OP2
     - In ``"ports":[80,4294967296]`` of a repeated int32, the tag, slot and 80 are already in
       the buffer when the second element escapes the field.
     - serious
     - Each repeated field keeps its start offset and the previous chain tail on the stack, and
       an escape rewinds both.
     - ``escapes`` (bad element first, middle and last)
   * - OP3
     - ``"delta":-3`` for a sint32. The converter finishes before the descriptor arrives, and
       the wire type doesn't tell int64 from sint64.
     - serious
     - The converter gives both encodings and the range flags, and the assembler picks by the
       descriptor's type code.
     - ``basic`` (every type at each range edge)
   * - OP4
     - A shared type at two paths and a recursive type to depth 8 need 255 copies of a schema's
       keys with path-derived scopes.
     - serious
     - Scopes are schema numbers, and the scope map gives a nested object's schema early.
     - ``scope``
   * - OP5
     - 512 keys in 256 buckets of 4 ways overflow by about 19 keys, and equal tags in a bucket
       cost about 8 more.
     - serious
     - Two candidates, one a bank, are compared, and a 32-entry stash takes what the buckets turn
       away.
     - ``schema512``
   * - OP6
     - Dispatcher, key queue and matcher add up to 10 cycles against the 9-cycle bound.
     - minor
     - The bound counts from the key register to the descriptor at the join, and the join waits
       for a late result instead of assuming a fixed time.
     - the matcher unit testbench checks the bound on every key (``make unit``), ``dense``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LE1
     - With ``esc_ready`` low and every key unknown, a 16-entry queue fills and about 40 keys
       past the tokenizer lose their records.
     - serious
     - The queue holds the input at a watermark set by the work in flight.
     - ``backpressure`` (2,000 cycles of ``esc_ready`` low, every key unknown)
   * - LE2
     - A message truncated inside a string leaves the in-string state set for every later
       message, and so does a core reset in mid-message.
     - serious
     - String, escape and depth state clear at every ``tlast``, malformed messages are dropped
       whole, and the stream neighbors (the ``s_axis`` sender and the ``m_axis`` and escape
       receivers) are reset with ``rst_core_n``.
     - ``escapes``, ``core_reset``
   * - LE3
     - A ring reset clears a node's address and data while the core's request is still high, so
       0 is written to bucket 0. A core reset during an access leaves the node waiting.
     - serious
     - Address and data registers have no reset, the core takes an access once on the request's
       rising edge, and a core in reset answers with an error.
     - ``ring_reset``, ``core_reset``
   * - LE4
     - Under dense traffic a table write never finds a free cycle, and a root-schema write in
       mid-message splits a message between two schemas.
     - serious
     - A pending access holds back one key, and the root schema is latched at each message's
       first item.
     - ``ring`` (accesses under traffic, root write in mid-message)
   * - LE5
     - A core reset clears the root schema while the tables keep their schemas, so waiting
       traffic is encoded against schema 0.
     - serious
     - CONTROL.enable, cleared by the reset, holds ``s_axis_tready`` low until the host sets it.
     - ``core_reset``
   * - LE6
     - A full 16 KB buffer makes 14-bit offsets read as empty, and back-pressure could make a
       small message look too big.
     - minor
     - Offsets are 15 bits, a full buffer stalls, and a message is dropped only for its own size.
     - ``escapes`` (16,384 and 16,385 input bytes), ``backpressure``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BU1
     - Macro pins are on M4 along the west edge, and facing them south (R90) makes one matcher's
       macros 294 um wide against a half width of 132 um.
     - serious
     - Macros are placed R0 or MY only, in pairs of columns facing a shared channel.
     - floorplan check
   * - BU2
     - The buffer under matcher 1's key stores with the pin band needs 166 um against 165, and
       the channels are too narrow for 840 pins and their hold buffers.
     - serious
     - Only the 42 um macros sit above the buffer, and the floorplan script sizes every channel.
     - floorplan report at the first placement
   * - BU3
     - As OP6.
     - serious
     - As OP6.
     - As OP6.
   * - BU4
     - 16 lanes can't reach 30 bytes a cycle, and the 85,000 cells are placed cells with hold
       buffers, clock tree and repair.
     - minor
     - ``LANES`` is 32, and cells are compared with 85,000 after placement.
     - cell counts in the run records
   * - BU5
     - Messages average 32.5 beats, so the ceiling is 31.5 bytes a cycle and the stall budget 1.65
       cycles a message, and arrays carry about 2.9 numbers a beat against two conversions.
     - minor
     - The workload states its array lengths, and a number queue absorbs arrays.
     - ``workload`` (stalls reported)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - Two message fields of one schema whose names have the same hash share a scope-map entry,
       so the other field's child keys are always looked up in the wrong schema and escape.
     - serious
     - The loader enters a field in the map only when no other message field has the same 16-bit
       hash with a different child schema. Both then wait for their exact descriptors.
     - ``scope`` (a colliding pair)
   * - SR2
     - Sixteen one-digit array elements queue in front of the converters, so the next field's
       number is converted after its descriptor has arrived at a fixed-time join.
     - serious
     - The join waits for each number's conversion and each key's descriptor, in input order,
       and assumes no fixed time.
     - ``arrays`` (long one-digit arrays followed by a field)
   * - SR3
     - An asynchronous reset assertion reaches the synchronous-reset flops at any time, so the
       buffer registers of a table write can capture a mix of reset and old values.
     - serious
     - The reset synchronizer synchronizes assertion as well as release, so the reset is timed as
       an ordinary path. The minimum pulse is 4 cycles.
     - ``core_reset``, timing of the reset net, and the gate-level reset run on the routed
       netlist (``make reset-sim``: every control output known in each cycle after release)
   * - SR4
     - A node must return read data through its output register while other nodes' frames pass
       every cycle, so a word is lost or the data lands inside another node's frame.
     - serious
     - The host sends a read response slot at least 16 ring cycles after the request, and the
       node fills it in place, so no node ever inserts a word.
     - ``ring``
   * - SR5
     - A message that encodes to no bytes has no defined output, and a receiver that counts
       packets falls out of step.
     - minor
     - Every message that isn't dropped gives exactly one packet, and an empty one is a single
       beat with ``tkeep`` 0 and ``tlast`` high.
     - ``unknown``, ``basic`` (empty messages between normal ones)

After the first full pass
-------------------------

These cases came from the measured workload profile, a lattice model of the supply grid and the
sign-off runs of the routed slice.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP1
     - Sign-off fed each supply over all its M7 straps along their whole length, while the chip
       feeds only the planned points (every third strap, every 30.3 um). A lattice model of the
       routed grid with sign-off's per-instance power gives about 18% drop at those points, most
       of it from the SRAMs' clock pins, which draw power in every cycle.
     - serious
     - Each SRAM port is clocked only in cycles with an access, through a clock gate in its
       wrapper, and the feed points are every M7 strap every 20.2 um. Sign-off is given the feed
       points as its power sources.
     - sign-off ``power`` and ``ir`` with the feed points (run 11: 1.42%)
   * - FP2
     - The scan-enable tree is a constant in both modes, so the flow's timing repair never sees
       its slew and shrank one of its buffers to BUFx2 under 57 fF of wire: sign-off found 0.48
       ns against the 0.32 ns limit.
     - serious
     - The tree's buffers and nets are left as built.
     - sign-off ``electrical`` (run 11)
   * - FP3
     - Abutted output buffers under the south pin buses left the router no access to their pins
       (5 opens after the ECO).
     - minor
     - Port buffers keep two free sites on each side in every legalization.
     - route check (run 11)
   * - FP4
     - A lane of the dispatcher read its container's top-of-stack entry at a run-time index, so
       the RTL held a combinational loop through the lanes still to be set, and sign-off's
       comparison with the RTL failed on 14 registers.
     - serious
     - The container is read at a fixed lane among those before it.
     - sign-off ``rtl`` (run 11)

Throughput change
-----------------

The change for 30 input bytes a cycle (a key joined with its value as one field, up to three
fields a step in the assembler, and the dispatcher's rules for waits and links) was reviewed before
its RTL, with the workload's measured profile. The review found that the join and assembler change
is needed but not enough, since the dispatcher's groups, second passes and scope-map waits alone
hold the input near 22.7 bytes a cycle. The built design keeps to a subset of the reviewed step
rules (the specification's "Steps" table), in which no close follows a field other than a close,
so the faults of closes behind a field (TR2, TR3) can't arise. TR9 was found while the dispatcher
was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR1
     - Three steps can be written before the buffer room registered two cycles earlier shows
       them, so with lines of 40 bytes a room of 96 bytes lets a message overwrite 24 undrained
       bytes.
     - serious
     - The room counts as wide at 192 bytes or more, which covers three lines of 48 bytes
       (TR10). It was 128 bytes while every line held at most 40.
     - assembler unit cases: images of exactly 16,384 and 16,385 bytes from three-field steps,
       which fail with the 96-byte room; bench run ``backpressure``: the same sizes behind three
       messages of about 11.6 KB held at the output; for 48-byte steps the cases of TR10
   * - TR2
     - A step of a field and two closes needs four carry-save rows and the prefix adder in the
       close fold, about 135 to 225 ps over the period.
     - serious
     - A close follows only a close at the head of its step, so a close length takes at most two
       rows and the prefix adder.
     - assembler unit cases with two closes a step at level lengths of 118 to 133 bytes (the run
       fails with fewer than 100 such steps); timing of the routed layout
   * - TR3
     - A string of 128 bytes or more that ends in the step of a close loses its second prefix
       byte, so the close's length is one short.
     - serious
     - A close never follows a string piece in its step.
     - bench run ``basic``: strings of 15 to 200 decoded bytes (111, 112, 113, 127, 128 and 200
       among them) before one close, two closes and the message end
   * - TR4
     - A packed-array open that is the second slot of its step saves the chain tail from the
       start of the step, so a rewind inside the array links the next slot past the first.
     - serious
     - An open saves the tail after the slots ahead of it in its step, and the rewind patches
       that link.
     - assembler unit cases: escapes in packed arrays opened behind the head, which fail with
       the tail from the start of the step; bench run ``arrays``: escapes at the first, middle
       and last element with the open behind fields, strings, lists and objects
   * - TR5
     - A run of closes at two a step needs two stack reads a cycle.
     - minor
     - Two read ports on the deep stack, selected by the pop count.
     - assembler unit cases: runs of closes down to the root; bench run ``basic``: runs of 8 to
       10 closes, and depth 32 closed by 32 closes
   * - TR6
     - The dispatcher takes 34.0 groups a message, adds about 7 cycles of second passes and 4.7
       of scope-map waits after packed-array opens, against a stall budget of 1.67 cycles.
     - serious
     - A wait only when a key enters a waiting scope, and links resolved in the group's own
       cycle through a stage of one key for each matcher. Groups are filled across two beats,
       not three.
     - workload run's profile: 43 scope-wait and 32 second-cycle stall cycles in 120 messages
   * - TR7
     - A nine-field assembler queue uses nearly the whole stall budget.
     - minor
     - Twelve fields, and sixteen since run 15, in which the built design's profile left 20
       stall cycles with the queue full and sixteen fields took the bench's workload run to 30.03
       bytes a cycle.
     - workload run's profile: 19 stall cycles with the assembler queue full (twelve fields, run
       12) and 18 (sixteen fields, run 15)
   * - TR8
     - The change adds about 12,000 to 18,000 cells, and the outline has no headroom.
     - minor
     - Area recovered in the tokenizer in the same change, about a third of the growth.
     - not fixed: starting utilization in the fixed outline is listed in the pending list
   * - TR9
     - A group taken in the cycle in which a key of a missed link enters the dispatcher's stage
       waits behind that key, since each matcher takes its keys in order, so its keys reach the
       join 16 to 18 cycles after entering the dispatcher.
     - minor
     - The input is held while the stage waits, and those keys are held to no bound, as the keys
       of an object whose parent missed the map already were.
     - matcher unit testbench, which exempts only those keys from the 9-cycle check
   * - TR10
     - The mean over many draws of the workload's mix (``make throughput``, four draws of 1,000
       messages) is 29.797 bytes a cycle (draws 29.718 to 29.892), short of 30, and the
       assembler is the limit. With lines of up to 48 bytes, 204 of the 1,004 steps with a line
       in the assembler's workload case write 41 to 48 bytes, which a 40-byte line splits.
     - serious
     - A line in an object holds up to 48 bytes, and lines in arrays keep 40. The writer's
       window covers the seven banks that such a line reaches, and the room counts as wide at
       192 bytes, which covers three steps of 48 bytes. The bound on the parent's step bytes
       ahead of an open rises from 38 to 46, which still fits its six bits. The mix then gives
       30.365 bytes a cycle (draws 30.210 to 30.432) with 1,280 input stall cycles instead of
       1,931, and the shorter mix 19.639 instead of 19.565.
     - ``make throughput``; the assembler testbench, which fails any line over 48 bytes in an
       object or 40 in an array and any step that ends more than 16,384 bytes ahead of the
       drain's free offset; assembler unit case ``lines``: lines of every length from 41 to 48
       bytes from every offset of a quarter row (the run fails with fewer than 150 of a length
       or with an offset missing), three fields of 49 and 50 bytes offered at offsets of 7
       modulo 8, opens behind 43 bytes of their step, and images of exactly 16,384 and 16,385
       bytes that end in 48-byte steps (the run fails unless a step of two or three fields ends
       past 16,300 bytes of image, and it reaches 16,336); assembler unit case ``buffer``: 48
       pairs of messages, each started on an empty buffer with the output held until the buffer
       is full, so that the buffer room is the limit at every phase of 48-byte steps (the run
       fails unless a step of two or three fields ends 16,336 bytes ahead of the free offset).
       The cases fail with a 47-byte limit, a six-bank window, the 128-byte room, a line limit
       of 49 or 50 bytes, and a buffer margin of 143 bytes alone (the buffer run).

Storage by need
---------------

The area change that keeps each field of the join's item buffer and the assembler's queue and stack
only where it is read (one offset an item, no name bit, a keyed open's child schema in its payload,
the head's line bytes formed from its length, and a parent's step in six bits) was reviewed before
its RTL, with a scratch build of it run on the bench and the unit testbenches.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SN1
     - The matcher unit testbench compares each item from the join with its input item whole, so
       with one offset an item every non-key comes out with its stop as its start and ``make unit``
       fails.
     - serious
     - The testbench expects a key's start and any other item's stop as both offsets. Its cases add
       keys followed by keys, messages cut right after a key and offsets across 0xFFFF, and a second
       run hands the join a key without its result.
     - matcher unit testbench (``make unit``), which fails on a one-sided or swapped offset select,
       on a key start taken from the value's place and on keys fused with keys; the second run
       requires the join's assertion
   * - SN2
     - The offset sum's third operand is three bits wide, so a list's tag-and-slot term of 8 or 9
       (four- and five-byte tags) is cut to 0 or 1 and the offsets behind a list element's pieces
       are 8 bytes short.
     - minor
     - The operand is four bits wide.
     - assembler unit cases: lists of strings under a five-byte tag, which fail with the three-bit
       operand
   * - SN3
     - The specification's list of what a queue entry holds leaves out the type marks of the
       key's field, which the step reads from the queue.
     - minor
     - The type marks are listed.
     - specification, *Steps*
   * - SN4
     - A push in an object does not test that its open is keyed, so an open without a key would
       take a child schema of 0 from its payload where it took the last key's before.
     - minor
     - The grammar check passes nothing of a malformed message but its end item, so no keyless
       value reaches an object. An assertion checks that every open pushed in an object is keyed.
     - the assertion on the bench's 12 runs and the assembler unit runs; a keyless open inside an
       object given to the assembler testbench trips it

Hold multiplexers replaced by clock gates
-----------------------------------------

The area change that moves registers loaded now and then from a hold multiplexer to a clock gate
was reviewed before its RTL, against the RTL of the freeze, with the cells of its synthesized
netlist. The review found every load condition and both changed enables right, so no fault
breaks function. Its faults are in the saving and in how the change and the specification
describe it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG1
     - Where the hold leg shares a cell with the data select (the writer's patch queue, the
       dispatcher's scope window, the nesting state, the scan's carried state and the drain's
       front fields and step group), part of the cell stays, so these groups save about 177 of
       their 226 um2.
     - minor
     - The saving is counted by the cell that remains and taken from synthesis.
     - synthesis: 46,728.0 um2 against 47,315.2 um2 for the freeze's RTL (-587.2 um2, about
       613 um2 expected)
   * - CG2
     - Every flop keeps its polarity and has only an inverted output, so the 419 bits that took a
       flop's inverted output through their hold cell (both output spares, the results of ring
       nodes 1 and 2) need an inverter at D once the cell goes, about 18 um2.
     - minor
     - Counted in the saving.
     - synthesis, as CG1
   * - CG3
     - The registers left with a multiplexer were described as small state groups, which missed
       twelve groups of 15 to 32 bits (about 30 um2), among them the drain's padding mask, the
       dispatcher's root and last result latches and the assembler's step state.
     - minor
     - The specification lists every kind of register that keeps a hold multiplexer, with its
       load condition and the reason.
     - the table in Clocking
   * - CG4
     - The grammar check's nesting state shares a block with ``shape_valid``, which loads on the
       input's ready. Behind the nesting gate (reset or a shape load) ``shape_valid`` would stay
       set after the formed stage took the shape, and the shape would be passed twice.
     - minor
     - ``shape_valid`` keeps an ungated register of its own.
     - tokenizer unit testbench (every item once and in order)
   * - CG5
     - The ring node is one module. A word gate on the held data without a condition on the node
       also takes node 0's multiplexer away, whose data comes from the ring input pins with
       12.1 ps of FF hold margin, so hold cells would be needed.
     - minor
     - The word gates are built for nodes 1 and 2 only, and node 0 keeps its select.
     - the synthesized netlist (eight gates on ``clk_ring``, none in node 0), ``ring`` and
       ``ring_reset``, ring unit testbench
   * - CG6
     - The specification said that only registers whose load condition comes from flops through
       a few levels of logic are gated, while the patch queue, the scope window and the drain
       take their enables from control logic, about 80 to 150 ps into the cycle at SS.
     - minor
     - A group is gated where its enable arrives early enough for the gate, and the
       specification lists those that keep a multiplexer.
     - setup at the enables of the 73 new gates after global routing (35.5 ps or more)

Item picker lists
-----------------

The item picker's held beats kept as lists of up to 12 events, an area change after the RTL
freeze, were reviewed before their RTL against the workload's measured occupancy and with beats
of up to 33 events. The review found no fault that breaks a function or a target. The rows below
are its faults in the design, its tests and its documents, each fixed in the built design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IL1
     - The profile monitor counts a beat's events at every load of the picker, so a beat of more
       than 12 events counts once for each of its lists. The ``basic`` run shows 81 beats of more
       than 12 events where it has 36, and the occupancy of held beats counts lists.
     - minor
     - The monitor counts a beat when its last list is taken, and it names the held entries as
       lists.
     - ``basic`` with ``+profile``: 36 beats of more than 12 events and 7 of more than 24, as in
       the design before the change
   * - IL2
     - A list that fails without its rank bound, or spoils without it, changes what the ports
       show. ``{"a":[1,1,1,1,1,1,1,1,1},01]}`` is one beat of 16 events, and the close of the
       wrong kind in its second list must make the record's reason 2 (unbalanced). With the first
       list failing, the second list is blocked, the close never reaches the grammar check, and
       the record carries reason 5 (syntax). No bench input reaches such a beat, and the bench
       has no free run.
     - minor
     - The tokenizer's unit testbench runs a group of list cases at three valid and ready rates
       and checks the number of lists that each beat takes. A mutant of the list logic that the
       bench passes is a fault visible at the ports that only this testbench reaches, and the
       pending list must say so.
     - ``make unit``: list cases with failing tokens at every rank of beats of up to 33 events,
       alone and behind closes of the wrong kind, at 100/100, 80/70 and 50/40
   * - IL3
     - The specification said that a beat of more than 12 events leaves the event stage as lists
       in successive cycles. With ``m_axis_tready`` low or a list queued, the later list waits in
       the event stage for several cycles.
     - minor
     - The event stage passes on one list each time the picker takes one and holds the beat
       until its last list is taken.
     - ``backpressure``, list cases at 50/40
   * - IL4
     - The compaction ORs every slot at or above an entry's index into that entry of every list.
       List p can only be hit from slot 12p + i, since a rank never exceeds its slot, and
       synthesis doesn't find that bound, which cost about 54 um2.
     - minor
     - The terms of entry i of list p start at slot 12p + i.
     - list cases, synthesis of the change

Faults found in simulation of release 1.3
-----------------------------------------

Two faults of the RTL were found by simulation after release 1.3. Each is fixed at its cause, and
each has a testbench run that fails on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FS1
     - A packet cut at ``tlast`` with an object open inside an array, followed by good packets.
       The dispatcher counted the level of every lane of a group that holds a message's end from
       an empty stack, so a lane ahead of the end seemed to pop the entry that a key was waiting
       on. The next group was taken over the unfinished one, later keys were read as unknown, and
       two messages never left.
     - serious
     - A lane ahead of the end counts its level from the stack's depth, and a lane at or after it
       from an empty stack, in the wait's start depth, its pop test and the store address.
     - ``cut_in_array``: cuts at depths 3 to 6 behind 0 to 4 fields, at several columns and over
       several beats, and syntax drops inside such an object
   * - FS2
     - With ``m_axis_tready`` and ``esc_ready`` low, ESCAPE_RECORDS read 2 and OUTPUT_BYTES 64
       before anything had crossed a port, since the counters followed the pops into the output
       registers.
     - minor
     - PACKETS_OUT, OUTPUT_BYTES and ESCAPE_RECORDS count the handshakes on the pins.
     - ``port_counters``: the three counters read 0 while a packet and a record are offered, and
       every counter after the drain
