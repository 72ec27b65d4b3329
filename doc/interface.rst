Interface of the jtx_slice transcoder
=====================================

The slice takes JSON messages on a 256-bit AXI4-Stream input and sends each one out as a
Protocol Buffers message on a 256-bit AXI4-Stream output, in the same order. Fields that it
can't encode leave as 64-bit records on the escape port. The schema tables, the configuration
and the counters are reached through a 32-bit register ring on its own clock. This document
gives everything that is seen at the ports, which is enough to verify the slice from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 1.40625 GHz
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``clk_ring``
     - 1
     - in
     -
     - ring clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 256, 32, 1, 1
     - in
     - ``clk_core``
     - JSON input
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk_core``
     - JSON input ready
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - 256, 32, 1, 1
     - out
     - ``clk_core``
     - encoded output
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk_core``
     - encoded output ready
   * - ``esc_data``, ``esc_valid``
     - 64, 1
     - out
     - ``clk_core``
     - escape records
   * - ``esc_ready``
     - 1
     - in
     - ``clk_core``
     - escape record ready
   * - ``ring_in_data``, ``ring_in_valid``
     - 32, 1
     - in
     - ``clk_ring``
     - ring input from the previous slice or the host
   * - ``ring_out_data``, ``ring_out_valid``
     - 32, 1
     - out
     - ``clk_ring``
     - ring output
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     -
     - scan shift enable and test mode, both low in normal operation
   * - ``scan_in``, ``scan_out``
     - 17, 17
     - in, out
     -
     - scan chains, 16 on ``clk_core`` and chain 16 on ``clk_ring``

Every port is registered right behind its pin. Both streams follow AXI4-Stream: a beat moves
in a cycle where valid and ready are both high, and valid never waits for ready.

JSON input
----------

One packet (the beats up to and including the one with ``s_axis_tlast``) carries one JSON
message. Byte 0 of a beat is ``s_axis_tdata[7:0]`` and comes first in the message. A byte whose
``s_axis_tkeep`` bit is low reads as a space (0x20), so it is ignored outside a string and
corrupts a string that it falls into. The sender is expected to send full beats and a last beat
whose kept bytes start at byte 0. Byte offsets in escape records count every byte of the packet
from 0, kept or not. The length of a packet is 32 bytes for every beat but the last, plus the
number of kept bytes of the last beat.

The top level of a message must be one JSON object. It is encoded against the schema in the
ROOT_SCHEMA register, which is read once for each message, when its opening brace reaches the
dispatcher. A message whose first byte is accepted after a write to the register has completed
uses the new value. A message already in flight at the write uses either the old or the new value,
but never both. To switch at an exact message, the host holds the sender at a packet boundary,
waits for STATUS bit 2, writes ROOT_SCHEMA and releases the sender. Clearing CONTROL.enable in
the middle of a packet stops that packet too, so STATUS bit 2 would not rise until enable is set
again.

``s_axis_tready`` is low during a core reset and afterwards until the host sets CONTROL.enable.
It also drops when the escape queue's free entries fall below the number of records that the
work already past the input can still produce, and whenever the pipeline is full. The neighbor
on the input stream is reset with ``rst_core_n``, so the first beat after a core reset always
starts a message.

Encoded output
--------------

Each message that is not dropped gives exactly one packet, in input order. Every beat but the
last has ``m_axis_tkeep`` all ones, and the last has a run of ones from byte 0. A message that
encodes to no bytes (``{}``, ``{"a":null}``, or one with only unknown fields) is sent as a single
beat with ``m_axis_tkeep`` equal to 0 and ``m_axis_tlast`` high, so the receiver can count packets.

The encoding is the Protocol Buffers wire format. Fields leave in the order of the JSON input.
Each field is its tag, a varint of (field number << 3 | wire type), followed by its value. Every
field present in the JSON is encoded, zeros and empty strings included.

.. list-table:: Encoding by field type
   :header-rows: 1

   * - Field type
     - Type code
     - Wire type
     - JSON value taken
     - Encoding
   * - int32
     - 0
     - 0
     - integer in [-2^31, 2^31-1]
     - varint of the 64-bit two's complement (10 bytes when negative)
   * - int64
     - 1
     - 0
     - integer in [-2^63, 2^63-1]
     - varint of the 64-bit two's complement
   * - uint32
     - 2
     - 0
     - integer in [0, 2^32-1]
     - varint
   * - uint64
     - 3
     - 0
     - integer in [0, 2^64-1]
     - varint
   * - sint32
     - 4
     - 0
     - integer in [-2^31, 2^31-1]
     - varint of (n << 1) ^ (n >> 63)
   * - sint64
     - 5
     - 0
     - integer in [-2^63, 2^63-1]
     - varint of (n << 1) ^ (n >> 63)
   * - bool
     - 6
     - 0
     - ``true``, ``false``
     - varint 1 or 0
   * - enum
     - 7
     - 0
     - integer in [-2^31, 2^31-1]
     - as int32
   * - string
     - 8
     - 2
     - string
     - varint length, then the decoded UTF-8 bytes
   * - bytes
     - 9
     - 2
     - string
     - as string
   * - message
     - 10
     - 2
     - object
     - varint length, then the child's encoding

Strings are decoded before encoding: ``\"``, ``\\``, ``\/``, ``\b``, ``\f``, ``\n``, ``\r`` and
``\t`` give their byte, and ``\uXXXX`` gives the code point in UTF-8, with a surrogate pair
giving one four-byte sequence. Raw bytes of 0x80 and above are passed on unchecked, so the sender
must keep strings valid UTF-8. Integers are JSON numbers without a fraction or an exponent and
with at most 20 digits, optionally preceded by a minus sign (``-0`` is 0).

A repeated field takes a JSON array. Numbers and booleans in it are sent as one packed field
(wire type 2, the length, then each varint). Strings and objects are sent as one tag, length and
value for each element. An empty array sends nothing.

A ``null`` value of a known field omits the field without a record, whatever its type code. An
unknown or refused key still gives its kind 1 or 2 record.

Escape records
--------------

A field that the slice can't encode is left out of the output, key and whole value, and
reported by one record on ``esc_data``. A message that can't be encoded at all is dropped, gives
no output packet, and is reported by one record.

.. list-table:: Escape record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - see the table of kinds
   * - 59:56
     - detail
     - reason for kinds 5 and 6, else 0
   * - 55:40
     - message
     - message number, counting every packet accepted since the core reset from 0, wrapping at
       16 bits
   * - 39:20
     - offset
     - byte offset of the field key's opening quote in the message, 0 for kinds 5 and 6
   * - 19:0
     - length
     - bytes from the key's opening quote to the value's last byte inclusive, or the whole
       packet's length for kinds 5 and 6, saturating at 2^20-1

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Detail
     - Cause
   * - 1
     - 0
     - unknown key: no stored name matches in the enclosing object's schema
   * - 2
     - 0
     - name longer than 16 bytes after decoding, or holding a NUL byte
   * - 3
     - 0
     - number with a fraction or an exponent, for a field that takes integers (else kind 4)
   * - 4
     - 0
     - value that the field can't take: out of its type's range, over 20 digits, a JSON type that
       the field type doesn't take, an array for a field that isn't repeated (or the reverse), a
       ``null`` inside an array, or a field type code from 11 to 15
   * - 5
     - 1
     - packet longer than 16,384 bytes
   * - 5
     - 2
     - message image in the reorder buffer longer than 16,384 bytes
   * - 6
     - 1
     - string still open at ``tlast``
   * - 6
     - 2
     - unbalanced: an object or array still open at ``tlast``, a close with nothing open, or a
       close of the wrong kind
   * - 6
     - 3
     - depth over 32, counting the root object as the first level
   * - 6
     - 4
     - bare value: the packet holds nothing but spaces, the first byte that isn't a space is not
       ``{``, or more than spaces follow the root object's close
   * - 6
     - 5
     - syntax: a bad escape or ``\u`` sequence, a lone surrogate, a control byte below 0x20 in a
       string, a bad literal or number, or a missing or extra ``:`` or ``,``

A space is any of 0x20, 0x09, 0x0A and 0x0D. Where a message meets more than one cause of kinds 5
and 6, its record may give any one of them.

An element that escapes from a repeated field escapes the whole field, and its record has the kind
of the element's cause. The record covers the key up to the array's closing bracket. Inside a kept
submessage only the failing field escapes. Fields nested inside the value of an unknown key, or
inside a value that the field can't take, are never looked at and give no records of their own.
The earlier elements of a repeated message field may already have sent records for their own
fields when a later element escapes the whole field, because records are never held back. Those
records fall inside the range of the field's own record, which follows them, and the host
discards them.

The image of a message counts every byte that the assembler writes for it, with a 4-byte slot
in place of each length prefix of a string, bytes, packed or message value. A repeated field
that escapes counts up to the element that escaped it.

Records leave in the input order of their fields, message after message. The records of fields
of a message may leave before that message ends, because a message can hold more escaped fields
than the queue has entries, so when a message is dropped its kind 5 or 6 record can follow field
records of the same message. The host discards those. No order is defined between ``m_axis`` and
``esc``.

Field lookup
------------

A schema is numbered from 0 to 255, and each slice matcher holds the same tables. A field name is
looked up in the schema of its enclosing object. That is the root schema for the top-level object,
and the child schema of the descriptor of the field whose value the object is for a nested
object (for an object inside an array, the array field's child schema).

The hash of a lookup is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over 17 bytes, the schema number followed by the 16 name bytes padded
with NUL. The bucket is ``crc[7:0]`` and the tag ``crc[13:8]``.

The candidates of a lookup are the directory ways of its bucket whose tag equals its tag, and
the stash entries whose bucket and tag equal its own. The loader must put at most one candidate
in each key-store bank. A lookup finds the key when a candidate's stored name equals the name
and its descriptor's owner equals the schema of the lookup.

.. list-table:: Bucket directory word (64 bits, rows 0 to 255)
   :header-rows: 1

   * - Bits
     - Field
   * - 16w+15
     - way w valid (w = 0 to 3)
   * - 16w+14 to 16w+9
     - way w tag
   * - 16w+8 to 16w
     - way w key index (bit 8 is the key-store bank, bits 7 to 0 the row)

.. list-table:: Stash entry (32 bits, entries 0 to 31)
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 22:9
     - ``crc[13:0]`` (tag and bucket)
   * - 8:0
     - key index

The key store has two banks of 256 words of 128 bits, addressed by the key index. Name byte i is
in bits 8i+7 to 8i, padded with NUL. The descriptor table has the same shape with 64-bit words.

.. list-table:: Descriptor word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - owner schema
   * - 55:48
     - child schema (message fields)
   * - 47:44
     - type code
   * - 43
     - repeated
   * - 42:40
     - zero
   * - 39:11
     - field number, 1 to 2^29-1
   * - 10:0
     - zero

The scope map lets the keys of a nested object be looked up before the parent's own lookup
returns. It has 64 entries. The index is ``crc[5:0]`` of the parent field's hash, taken over the
parent's schema and the parent field's name, and a hit needs the entry's tag to equal
``crc[15:6]``. The map is a hint only: on a miss the child's keys wait for the parent's
descriptor, and the assembler checks every found descriptor's owner against the schema that its
own stack holds, treating a mismatch as an unknown key.

.. list-table:: Scope map entry (32 bits, entries 0 to 63)
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 25:16
     - ``crc[15:6]`` of the parent field's hash
   * - 7:0
     - child schema

The loader must enter a message field in the scope map only when no other message field, in any
schema, has the same 16-bit hash and a different child schema. Two such fields then both miss
and wait for their exact descriptors, so a hit is always right. A field left out of the map only
costs lookup time.

Register ring
-------------

The ring carries 32-bit words on ``clk_ring``. It passes through node 0, node 1 and node 2 in that
order, and each node passes every word on after exactly one ring cycle, so the ring's latency
through the slice is three cycles. There is no back-pressure.

A frame is five consecutive words with valid high: a header and four data words d0 to d3
(d0 holds data bits 31 to 0 and d3 bits 127 to 96). Frames must be separated by at least one
cycle with valid low, because a node counts the words of a frame from the first valid word after
a low cycle.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - op
     - 0 write, 1 read request, 2 read response slot, 3 passed on and ignored
   * - 29:28
     - node
     - 0, 1 or 2; 3 writes to nodes 1 and 2 at once
   * - 27:24
     - status
     - zero from the host, filled in by the node in a response slot
   * - 23:20
     - table
     - see the table map
   * - 19:16
     - zero
     -
   * - 15:0
     - address
     - row, entry or register number

A write frame and a read request frame pass on unchanged, and the addressed node posts the
access to the core. The result of a read comes back in a read response slot, which the host sends
to the same node at least 16 ring cycles after the header of the read request. The node fills in
the status and d0 to d3 of the slot as it passes.

.. list-table:: Status of a response slot
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 24
     - done
     - the data words hold the result
   * - 25
     - busy
     - the access hasn't finished, so the host sends another slot later
   * - 26
     - error
     - the core was in reset, or the table or address doesn't exist
   * - 27
     - dropped
     - a write or read request to this node arrived while it was busy and was ignored since the
       last slot

A node is busy from the header of a write or read request until its access completes in the
core. The host must leave at least 16 ring cycles between the headers of two frames to the same
node (a broadcast counts for nodes 1 and 2). A write or read request that reaches a busy node is
ignored. A response slot that reaches it reports busy and sets no dropped bit. An access never
waits for traffic, because a pending table access makes the dispatcher hold back one key from that
matcher, which frees the table port for the access.

.. list-table:: Table map
   :header-rows: 1

   * - Node
     - Table
     - Addresses
     - Content
     - Data words
   * - 0
     - 0
     - 0 to 2, 16 to 24
     - registers
     - d0
   * - 0
     - 1
     - 0 to 63
     - scope map
     - d0
   * - 1, 2
     - 0
     - 0 to 255
     - bucket directory of matcher 0 or 1
     - d0, d1
   * - 1, 2
     - 1
     - 0 to 511
     - key store
     - d0 to d3
   * - 1, 2
     - 2
     - 0 to 511
     - field descriptors
     - d0, d1
   * - 1, 2
     - 3
     - 0 to 31
     - stash
     - d0

In the key store and the descriptors, address bit 8 selects the bank and bits 7 to 0 the row.
A 64-bit table word travels with bits 31 to 0 in d0 and bits 63 to 32 in d1, and data words
beyond a table's width are sent as zero in a write. Bits that a table leaves reserved, and data
words beyond its width in a response slot, are not defined and must be masked by the host. A
write to STATUS or to a counter ends with the error status.

A response slot sent after a write reports done or error with zero data words. A read request
addressed to node 3, a response slot addressed to node 3 and a frame with op 3 are passed on and
ignored. A frame that ends before its fifth word completes with the error status. A node checks
the table and address itself and answers a bad one with the error status without reaching the
core.

The tables hold unknown words after power-up, and no reset clears them. Before it sets
CONTROL.enable, the host must write every row of both bucket directories, all 32 stash entries of
each matcher and all 64 scope-map entries, with zero in every unused entry. Key-store and
descriptor rows that no directory way or stash entry points to may stay unwritten.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - CONTROL
     - read, write
     - 0
     - bit 0 enable: while low, ``s_axis_tready`` stays low
   * - 1
     - ROOT_SCHEMA
     - read, write
     - 0
     - bits 7 to 0: schema of the top-level object, read at each message's first byte
   * - 2
     - STATUS
     - read
     -
     - * bit 0: enable
       * bit 1: the escape queue holds ``s_axis_tready`` low
       * bit 2: no message in flight, that is every accepted packet has left the slice as its
         packet or its drop record, with all of its records
   * - 16
     - MESSAGES_IN
     - read
     - 0
     - packets accepted
   * - 17
     - PACKETS_OUT
     - read
     - 0
     - packets sent on ``m_axis``
   * - 18
     - MESSAGES_DROPPED
     - read
     - 0
     - messages dropped with a kind 5 or 6 record
   * - 19
     - ESCAPE_RECORDS
     - read
     - 0
     - records sent on ``esc``
   * - 20
     - INPUT_BYTES
     - read
     - 0
     - kept bytes accepted on ``s_axis``
   * - 21
     - OUTPUT_BYTES
     - read
     - 0
     - bytes sent on ``m_axis``
   * - 22
     - INPUT_STALLS
     - read
     - 0
     - cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
   * - 23
     - ESCAPE_STALLS
     - read
     - 0
     - those of them in which the escape queue held the input
   * - 24
     - BUFFER_STALLS
     - read
     - 0
     - those of them in which the reorder buffer was full

Counters are 32 bits, wrap, and are cleared by a core reset. A read or write of any other
register number completes with the error status.

Resets
------

The two resets are independent, and each may be asserted at any time for at least 4 cycles of
its own clock. Both are synchronized in their domain on assertion and on release.

At power-up both resets are held low while both clocks run, for at least 4 cycles of each, and
``rst_core_n`` rises no earlier than ``rst_ring_n``. Until the ring's synchronized reset reaches
them, the ring nodes' request registers hold unknown values, and the core side of the crossing
could take one of them for a request. After power-up the two resets are independent, as below.

A core reset (``rst_core_n`` low) clears every message in flight, the registers and the counters.
It holds ``m_axis_tvalid`` and ``esc_valid`` low and ``s_axis_tready`` low, and after release
``s_axis_tready`` stays low until the host sets CONTROL.enable again. ``m_axis_tvalid`` and
``esc_valid`` fall without waiting for ``m_axis_tready`` or ``esc_ready``, so a packet that is
leaving ends without ``m_axis_tlast`` and an offered record is withdrawn. The receivers on
``m_axis`` and on the escape port are therefore reset with ``rst_core_n`` as well. The tables keep
their contents, the stash and the scope map included, so the host reloads nothing. A ring access
that meets a core reset completes with the error status.

An access may be sent in the first ring cycle after ``rst_core_n`` rises, and it completes
normally. The first frame after a ring reset may start two ring cycles after ``rst_ring_n`` rises,
the delay of the ring's reset synchronizer.

A ring reset (``rst_ring_n`` low) clears the ring nodes and their frames in flight and holds
``ring_out_valid`` low. Traffic on the streams goes on. A table write that a ring reset cuts
leaves either the old or the new word in the table, never a mix, because the core takes the
access only once, from held registers, on the synchronized request's rising edge.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring access and lookup on one table in the same cycle
     - the access goes first, and the lookup waits one cycle
   * - broadcast write and a read of the same table
     - the read follows the write on its node, so it returns the new word
   * - two escape sources in one cycle
     - records leave in the input order of their fields
   * - ROOT_SCHEMA written while a message is in flight
     - that message uses the old or the new schema, never both, and later messages the new one
   * - write or read request to a busy node
     - ignored, and the dropped bit is set in that node's next response slot
   * - CONTROL.enable cleared in mid-message
     - the input stops at the next beat, and the message completes when enable is set again
