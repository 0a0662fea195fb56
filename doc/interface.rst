Lombok-TRS interface
====================

Lombok-TRS takes the TCP segments of up to 1,024 flows as 256-bit beats, finds
the TLS records in them and sends each record whole to one of four crypto lanes.
For every record it hands the storage protocol engine one 64-bit descriptor, in
the order in which the records ended in the input. Configuration packets travel
in the same stream, install, retire and re-arm flows, and get a descriptor of
their own. A flow whose TCP sequence jumps, or whose record header is malformed,
goes out of sync. Its data then passes to the lanes undecrypted (pass-through)
until a re-arm packet names the TCP sequence at which the next record header
starts.

This document states what is seen at the ports. The plan covers the units,
memories, clocking and floorplan behind them.

Ports
-----

All buses are packed vectors. The parameter ``LANES`` is 4. Lane k's field of a
lane bus with W bits per lane is ``[k*W +: W]``.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - core_clk
     - in
     - 1
     - core clock, 1.0 ns
   * - crypto_clk
     - in
     - 1
     - crypto clock, 1.25 ns, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - active low, asynchronous, resets the whole block (see Reset)
   * - crypto_rst_n
     - in
     - 1
     - active low, asynchronous, resets the whole block (see Reset)

The periods are nominal, and neither may be shorter. crypto_clk may run at
any period above 2/3 and below 3/2 of core_clk's, the range that the plan's
reset derivation needs. The minimum reset length (see Reset) is counted in
cycles of the slower clock, and the rates in the plan hold at the nominal
periods.

Segment input (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - seg_valid
     - in
     - 1
     - beat valid
   * - seg_ready
     - out
     - 1
     - beat accepted when high with seg_valid; driven from a register
   * - seg_data
     - in
     - 256
     - byte i in bits [8i+7:8i], byte 0 first in TCP order
   * - seg_sop
     - in
     - 1
     - first beat of a segment
   * - seg_eop
     - in
     - 1
     - last beat of a segment
   * - seg_flow
     - in
     - 10
     - flow
   * - seg_seq
     - in
     - 32
     - TCP sequence of the segment's first byte
   * - seg_len
     - in
     - 16
     - segment byte count
   * - seg_cfg
     - in
     - 1
     - the segment is a configuration packet

Lanes (crypto_clk)
~~~~~~~~~~~~~~~~~~

Widths are per lane.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - lane_valid
     - out
     - 1
     - word valid
   * - lane_ready
     - in
     - 1
     - word accepted when high with lane_valid
   * - lane_data
     - out
     - 128
     - word byte j in bits [8j+7:8j] of the lane's field
   * - lane_bytes
     - out
     - 5
     - valid bytes in the word, from byte 0
   * - lane_flow
     - out
     - 10
     - flow of the word
   * - lane_sor
     - out
     - 1
     - the word holds the first byte of a record or pass-through unit
   * - lane_eor
     - out
     - 1
     - the word holds the last byte of a record or unit, or is an abort word
   * - lane_raw
     - out
     - 1
     - the word belongs to a pass-through unit
   * - lane_abort
     - out
     - 1
     - with lane_eor, the record was cut short and must be discarded
   * - lane_rec_seq
     - out
     - 64
     - TLS record sequence, valid with lane_sor
   * - lane_tag
     - out
     - 9
     - dispatch tag, valid with lane_eor

Completions (crypto_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - lane_cpl_valid
     - in
     - 1 per lane
     - completion valid
   * - lane_cpl_ready
     - out
     - 1 per lane
     - completion accepted when high with lane_cpl_valid
   * - lane_cpl_tag
     - in
     - 9 per lane
     - the tag being completed
   * - lane_cpl_status
     - in
     - 2 per lane
     - result, see Completion status
   * - lane_flush
     - out
     - 1
     - shared by all lanes, driven from a register, see Reset

Descriptors (core_clk)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - desc_valid
     - out
     - 1
     - descriptor valid
   * - desc_ready
     - in
     - 1
     - descriptor accepted when high with desc_valid
   * - desc_data
     - out
     - 64
     - record, pass-through or configuration response descriptor

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - scan_en
     - in
     - 1
     - shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - test mode, bypasses the reset synchronizers
   * - scan_in
     - in
     - 16
     - chain inputs, unused in the RTL
   * - scan_out
     - out
     - 16
     - chain outputs, tied low in the RTL

In functional use scan_en and scan_mode are low. With scan_mode high and
scan_en low the block works as in functional use, except that the resets
bypass the synchronizers (see Reset). The flow replaces every flop by
a scan flop and stitches 16 chains between scan_in and scan_out.

Handshakes
----------

Every interface uses valid and ready. A transfer takes place at a rising edge of
the interface's clock at which both are high. The block raises valid without
waiting for ready, and holds valid and every field while valid is high and
ready low. The senders of beats and completions must hold theirs in the same
way. None of the block's ready outputs waits for valid.

Segment input
-------------

- seg_sop marks a segment's first beat and seg_eop its last. A one-beat segment
  has both.
- seg_flow, seg_seq, seg_len and seg_cfg are read on the seg_sop beat only. The
  sender holds them constant over the segment.
- Every beat but the last carries 32 bytes. The last carries
  seg_len - 32 x (beats - 1) bytes, from 1 to 32, and its bytes beyond that
  count are ignored.
- A data segment has seg_len from 1 to 65,535, and seg_eop must fall on the beat
  that seg_len implies. The block counts bytes by seg_len and ends the segment
  at seg_eop.
- seg_ready is low while the core domain is in reset and may otherwise drop at
  any cycle for back-pressure.
- A beat without seg_sop while no segment is open (the rest of a segment that a
  reset cut) is accepted and dropped, up to the next seg_sop.

Sequence numbers are compared in serial arithmetic everywhere. For 32-bit values
a and b, b is at or ahead of a when (b - a) mod 2^32 < 2^31, and behind a
otherwise.

Configuration packets
---------------------

A segment with seg_cfg high is a configuration packet for flow seg_flow. It is
one beat (seg_sop and seg_eop both high). If a configuration segment has more
beats, only the first is read and the others are accepted and ignored. seg_seq
and seg_len are ignored. Fields are little-endian within seg_data.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bytes
     - field
     - meaning
   * - 0
     - opcode
     - 1 install, 2 retire, 3 re-arm, any other value unknown
   * - 3:1
     - reserved
     - ignored
   * - 7:4
     - sequence
     - install: expected TCP sequence of the flow's next byte.
       Re-arm: TCP sequence of the first byte of a record header.
   * - 15:8
     - record sequence
     - 64-bit TLS record sequence of the first record (install) or of the
       record that starts at the re-arm point
   * - 31:16
     - ignored
     -

A packet takes effect after every byte ahead of it in the stream and before
every byte behind it. Each packet produces exactly one configuration response
(see Descriptors), in stream order with the descriptors of records and units.
E is the flow's expected TCP sequence.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 46

   * - opcode
     - condition
     - result
     - effect
   * - install
     - flow installed already
     - 1
     - none
   * - install
     - flow not installed
     - 0
     - flow installed and in sync. E and the record sequence are taken from the
       packet. The flow is between records with no header bytes seen, has no
       lane and no pending re-arm.
   * - retire
     - flow not installed
     - 2
     - none
   * - retire
     - flow installed
     - 0
     - an open record is first closed by an abort word with reason 3. The flow
       is then not installed, and any pending re-arm is dropped.
   * - re-arm
     - flow not installed
     - 2
     - none
   * - re-arm
     - flow in sync
     - 1
     - none
   * - re-arm
     - out of sync, re-arm point R behind E
     - 1
     - none
   * - re-arm
     - out of sync, R at or ahead of E
     - 0
     - the re-arm (R and its record sequence) is pending and replaces any
       earlier pending one
   * - unknown
     - any
     - 3
     - none. The response's opcode field is 0.

A record is open from the moment any byte of it, a header byte included, has
been sent toward a lane, until its last byte or its abort word.

Flow state
----------

An installed flow is in sync or out of sync, and an out-of-sync flow may hold a
pending re-arm. Nothing is stored for a flow that is not installed.

Data segments
~~~~~~~~~~~~~

At the first beat of each data segment of flow F, with E the expected sequence
of F, exactly one row applies.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - state of F
     - outcome
   * - not installed
     - the whole segment is one pass-through unit, reason 1
   * - in sync, seg_seq equal to E
     - the bytes are parsed as records (see Records)
   * - in sync, seg_seq not equal to E (a jump)
     - F goes out of sync. An open record is closed by an abort word, reason 1.
       The whole segment is one pass-through unit, reason 0.
   * - out of sync, no pending re-arm
     - the whole segment is one pass-through unit, reason 0
   * - out of sync, pending R, (R - seg_seq) mod 2^32 at least seg_len and
       below 2^31
     - R lies beyond the segment. The whole segment is one pass-through unit,
       reason 0, and the re-arm stays pending.
   * - out of sync, pending R, (R - seg_seq) mod 2^32 below seg_len
     - bytes before R form one pass-through unit, reason 0, unless there are
       none. At byte R the flow is in sync, between records with no header
       bytes seen, and takes the re-arm's record sequence. Bytes from R on are
       parsed as records.
   * - out of sync, pending R, R behind seg_seq
     - the re-arm point was passed. The re-arm is cancelled, and the whole
       segment is one pass-through unit, reason 2.

After every data segment of an installed flow, in sync or not, E becomes
seg_seq + seg_len (mod 2^32). A segment whose seg_seq is behind E (a
retransmission) is a jump like any other.

Records
~~~~~~~

A TLS record is a 5-byte header followed by ``length`` bytes of body, and the
lane gets header and body, 5 + length bytes. The header holds the content type
(1 byte), the version (2 bytes, big-endian) and the length (2 bytes,
big-endian). A header may be split at any byte, across beats and across
segments. Between records the flow keeps the header bytes seen so far (0 to 4),
the length high byte and the record's lane.

Each header byte is checked as it passes. The failing byte is the one named in
the table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - field
     - legal values
     - failing byte
   * - content type
     - 20 to 24
     - byte 0
   * - version
     - 0x0303
     - byte 1 if it is not 0x03, else byte 2
   * - length
     - 0 to 18,432 (2^14 + 2,048), 0 included
     - byte 3 if above 0x48, else byte 4 if byte 3 is 0x48 and byte 4 is not 0

A record takes the flow's record sequence when its first header byte is sent
toward a lane, and the flow's record sequence then increments by one (mod
2^64). An aborted record keeps the number it took. Pass-through units take no
number.

Bad header
~~~~~~~~~~

Let beat b hold the first byte that fails a check.

- If the header started in an earlier beat (of this segment or of an earlier
  one), the record that it opened is closed by an abort word, reason 2. The
  bytes from the first byte of beat b to the end of the segment form one
  pass-through unit, reason 3.
- If the header started in beat b, it opens no record and takes no record
  sequence. The bytes from the header's first byte to the end of the segment
  form one pass-through unit, reason 3.
- Either way the flow goes out of sync, with no pending re-arm.

Lane words
----------

A fragment is a record's bytes within one segment, or a whole pass-through
unit (which always lies in one segment). A fragment's bytes are packed from
its first byte into 16-byte words. Every word of a fragment carries 16 bytes
except its last, which carries 1 to 16.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - signal
     - valid on
     - value
   * - lane_data
     - every word
     - bytes 0 to lane_bytes - 1 of the word, the rest undefined
   * - lane_bytes
     - every word
     - 1 to 16, and 0 only on an abort word
   * - lane_flow
     - every word
     - the flow of the record or unit
   * - lane_sor
     - every word
     - high on the word with the first byte of a record or unit
   * - lane_eor
     - every word
     - high on the word with the last byte of a record or unit, and on an
       abort word
   * - lane_raw
     - every word
     - high on every word of a pass-through unit, low on record words and
       abort words
   * - lane_abort
     - every word
     - high only on an abort word
   * - lane_rec_seq
     - lane_sor
     - the record's sequence, 0 for a pass-through unit
   * - lane_tag
     - lane_eor
     - the dispatch tag of the record, unit or abort

An abort word carries no bytes (lane_bytes 0, lane_eor 1, lane_abort 1,
lane_sor 0), because the record's bytes have already gone out in earlier words.
lane_sor and lane_eor may both be high on one word.

On each lane the fragments appear in stream order, and the words of one
fragment are contiguous, so words of different records interleave only at
fragment boundaries. A flow has at most one open record at a time. A lane must
accept the words of one record while other records on it are still open, and
must never wait for a record's later words before accepting the next word.

The block cuts each fragment into pieces at beat boundaries, and an abort word
is a piece of its own. Pieces reach the lanes' staging in stream order, so a
piece that waits for space on its lane holds back every later piece, on every
lane, and the configuration responses behind them.

Lane choice
~~~~~~~~~~~

The lane is chosen when a record's first header byte, or a unit's first byte,
is sent, and the record or unit stays on that lane. The block ranks the lanes
by these keys in turn and takes the first:

1. lanes that can take a piece in that cycle
2. lanes with at least 16 free staging entries
3. fewest counted open records and units
4. when another piece of the same beat continues on a lane, a lane other than
   that lane's partner in its staging pool (lanes 0 and 1 share one pool,
   lanes 2 and 3 the other)
5. most free staging entries
6. lowest index

Staging is shared within a pool. A pool's 64 entries of 32 bytes form 16
blocks of four, which serve whichever of its two lanes needs them. A lane
fills one block at a time in entry order. It takes its first block right
after reset and its next one in the cycle in which it writes the last entry
of its current block, so it holds a block with room whenever the pool can
give one. A block is freed once the lane has read its last entry and the core
side has seen that read. A lane that holds fewer than two blocks has blocks
kept free for it, two less those it holds, so that a lane whose port has
stopped never stops its partner. Since each lane holds at least its current
block, a lane can hold up to 14 blocks (56 entries, 1,792 bytes) in its pool,
plus 4 entries in its packer.

Free staging space is counted in 32-byte entries. A lane's free entries are
the fewer of two counts: 36 less the entries that it has written and not yet
read and those in its packer, or the entries that it can still write in its
pool (those left in its current block and four for each free block that it
may take) plus its packer's free ones. While its pool is not short, a lane
therefore counts as if it had 32 entries of its own. The up to four words
that the lane has already read toward its port no longer count.

An open unit always counts, and so does an open record while its flow's
segment is being sent. When a segment ends inside a record, the record keeps
counting only if the high byte of its length has been seen and is not 0, that
is, the length is 256 or more. A record that stopped counting counts again
from the beat in which its flow's next segment continues it.

A lane that takes another piece of the same beat, such as the end of the
flow's previous record, is not ranked for a new record in that beat, with one
exception. The lane that takes the last piece of a record of 1,536 bytes or
more (header included) is ranked for the flow's next record in the same beat
when that record continues past the beat and the ending record's bytes in that
segment began at a beat's first byte.
That lane then counts one record fewer, the one that ends, and is exempt from
the second key. Both pieces are then packed on that lane.

When a record of 1,536 bytes or more ends on the last byte of a beat and the
segment goes on, the flow's next record starts at the next beat's first byte.
The lane that took the ending record is then exempt from the second key for
the new records of that next beat.

Free space depends on the lanes' drain and on the clock crossing, so in
general traffic the testbench does not predict the lane. It checks that every
record and unit uses one lane and that the descriptor's lane field names it,
and it predicts the lane only where the lanes are held not ready, so that
their open records and free space are fixed.

Completions
-----------

Every word with lane_eor that a lane accepts (complete records, aborted records
and pass-through units alike) must be answered by exactly one completion on the
same lane, carrying that word's lane_tag. The only exception is a word for which
lane_flush rises before its completion is returned. The lane then drops it. The
block releases a record's or unit's tag only on its completion.

Completion status
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - status
     - meaning
   * - 0
     - ok
   * - 1
     - authentication failed
   * - 2
     - error
   * - 3
     - reserved, passed to the descriptor unchanged

Each lane has an 8-entry completion FIFO. lane_cpl_ready is low while that FIFO
is full and while the crypto domain is in reset. It can be high while
lane_flush is high after a reset, but a lane returns no completion then.

A completion whose tag is not outstanding on its lane is dropped and counted.
That covers a tag that is not allocated, one that is already done, one held by
a configuration response and one allocated to another lane. The count is 16
bits, saturates at 65,535 and is cleared by reset. It is reported in every
configuration response.

Descriptors
-----------

Tags
~~~~

A tag is allocated when a record's last byte, an abort word or a unit's last
byte is sent toward a lane, and when a configuration response is made. Tags are
9 bits and are allocated in order from a ring of 512, starting at 0 after
reset. The allocation order is the stream order. Where one event causes
another, the abort comes first (a jump's abort before its pass-through unit, a
retire's abort before its response, a bad header's abort before its unit).

A configuration response is done when it is allocated. A record or unit is done
when its completion arrives. The descriptor of the oldest tag goes out once
that tag is done, so descriptors leave in tag order. A tag slot is reused only
after its descriptor has been accepted. At most 512 tags are in flight, and the
input is held (seg_ready low) rather than exceed that. Because a beat can end
two records, the input may also be held while one or two slots are still free.
Configuration responses wait for their descriptor in an 8-entry queue, and the
input is also held while that queue is full, so a run of configuration packets
behind a record whose completion is slow can hold the input with only a few
tags in flight. Both holds act at the input, so up to eight beats that were
already taken, configuration packets included, wait inside the block for a
slot or a queue entry. None of them is lost.

desc_data holds while desc_valid is high and desc_ready low.

Record and pass-through descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - value
   * - 63:62
     - kind
     - 0 record, 1 pass-through unit
   * - 61:52
     - flow
     -
   * - 51:36
     - length
     - bytes sent to the lane for this record or unit, header bytes included.
       An aborted record counts the bytes it carried.
   * - 35:34
     - lane
     -
   * - 33:32
     - status
     - the completion's status
   * - 31:30
     - reason
     - see the next table
   * - 29:9
     - zero
     -
   * - 8:0
     - tag
     -

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reason
     - record
     - pass-through unit
   * - 0
     - complete
     - flow out of sync
   * - 1
     - aborted by a sequence jump
     - flow not installed
   * - 2
     - aborted by a bad header
     - re-arm point passed
   * - 3
     - aborted by retire
     - bad header

Configuration response
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - value
   * - 63:62
     - kind
     - 2
   * - 61:52
     - flow
     -
   * - 51:50
     - opcode
     - 1, 2 or 3, and 0 for an unknown opcode
   * - 49:48
     - result
     - 0 done, 1 refused, 2 not installed, 3 unknown opcode
   * - 47:32
     - dropped
     - dropped-completion count, read when the tracker releases the response,
       at a time between its making and its first presentation
   * - 31:0
     - expected
     - the flow's E after the operation, 0 if the flow is not installed then

Kind 3 is never sent.

Reset
-----

Each reset pin is synchronized into both clock domains, and each domain's
internal reset is the OR of the two. Asserting either pin therefore resets the
whole block, alone or together with the other, and the outcome is the same in
all three cases. A domain's internal reset changes at the third or fourth edge
of that domain's clock after the pin does (two synchronizer flops and each
unit's own reset register, and one more edge when the first flop samples the
change late), on
assertion and on release alike. With both pins low it lasts until the later of
the two releases has passed.

A reset clears every installed flow, pending re-arm, record state, tag,
staged word and queued completion, and the dropped-completion count. No
descriptor is sent afterwards for anything accepted before the reset, and
flows must be installed again. A transfer accepted between a pin's assertion
and its effect in a domain is lost with the reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - during reset
   * - seg_ready
     - low while the core internal reset is asserted
   * - desc_valid
     - low while the core internal reset is asserted
   * - lane_valid
     - low while the crypto internal reset is asserted or lane_flush is high
   * - lane_cpl_ready
     - low while the crypto internal reset is asserted
   * - lane_flush
     - high while the crypto internal reset is asserted and for 16 crypto_clk
       cycles after its release

While lane_flush is high the lanes drop every open record and every completion
they have not returned. After lane_flush falls, a lane returns completions only
for words that it accepted after that.

Each reset pin must be held low for at least four cycles of the slower clock
(5 ns at the nominal periods). Functional flops reset synchronously, so both
clocks must run for that time. The plan derives this length. With scan_mode
high the pins bypass the synchronizers and reach the units' reset registers
directly, so the internal resets follow the pins by one edge.

In the first cycle after a domain's reset ends its ports work normally, and
for the lane ports that is the first cycle after lane_flush falls. seg_ready
may rise then, and a beat accepted in that cycle is processed like any other.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - back-to-back segments of one flow
     - the second segment sees the first's expected sequence, header bytes,
       lane, record sequence and sync state exactly as if it had arrived after
       the first had finished. No gap between them is needed.
   * - configuration packet right behind data of the same flow
     - it acts after that data and before any later data. Data right behind
       an install is parsed in sync, and a re-arm right behind a segment is
       compared with the E that segment left.
   * - context bank read against a delayed write to the same bank
     - the read takes the bank and the write waits in the bank's write
       buffer. A written context stays a forwarding source from the time it is
       computed until every read issued before its bank write has passed
       steer, so every read sees the latest context in stream order. Nothing
       is seen at the ports beyond back-pressure.
   * - two lanes of a pool wanting one staging macro pair in one core cycle
       (write side)
     - one lane writes its word and the other waits a cycle. The order between
       the lanes is free, and each lane's words enter the pool in its own
       order. A lane that waits often fills its queue sooner, which is seen at
       the ports only as seg_ready low.
   * - two lanes of a pool wanting the pool's last free staging block in one
       core cycle
     - the lane that holds fewer blocks takes it, and lane 0 of the pool when
       both hold as many. The other lane waits for the next free block.
   * - two lanes of a pool wanting one staging macro pair in one crypto cycle
       (read side)
     - one lane gets the pair and the other waits. The order between them is
       free, and each lane keeps its own word order.
   * - completions from several lanes in one cycle
     - each enters its own lane's FIFO. The block takes one completion per
       core cycle, round robin over the lanes, in an order that is free.
       Descriptors still leave in tag order.
   * - release against allocation of the same tag slot
     - a slot is reused only after its descriptor has been accepted. Until
       then the input is held.
   * - completion for a tag that is not outstanding on that lane
     - dropped and counted. No descriptor changes.
   * - more than two record headers starting in one beat
     - the beat takes extra cycles, with seg_ready low. Two are handled in one
       cycle.
   * - jump, retire or bad header while a record is open
     - the abort word and its tag come before the pass-through unit or
       response that caused it
