Lombok-TRS plan
===============

Lombok-TRS steers TLS records from one 200 Gb/s receive port to four crypto
lanes and returns one descriptor per record to the storage protocol engine, in
the order in which the records ended. It is one flat block, ``lombok_trs``, on
ASAP7 at 1.0 GHz, with about 50,000 instances and 14 SRAM macros. What is seen
at the ports is specified in the interface document. This plan is the rest of
the specification: the units and their data flow, memories, clocking and
reset, floorplan, and the sizes and margins derived from them.

Data flow
---------

A segment beat enters at the west edge and is registered. Its flow selects one
of four context banks (``seg_flow[1:0]``), and the flow's context is read while
a precompute stage finds every candidate header offset in the beat. The
context pipeline merges forwarded state, checks the TCP sequence and applies
configuration operations. The scanner's one-cycle loop walks the record
boundaries, and steer cuts the beat into pieces, picks a lane for each new
record or unit and allocates tags. Each lane's packer packs its pieces into
256-bit entries and writes them into a dual-clock staging pool that it shares
with one other lane. On
the crypto side each lane reads 128-bit words out of its pool to the lane
ports. Completions come back through one flop FIFO per lane to the reorder
tracker, which releases descriptors in tag order at the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - unit
     - clock
     - function
   * - trs_seg_in
     - core
     - input skid register, configuration decode, bank select
   * - trs_ctx_store
     - core
     - four context banks, a write buffer per bank, flop bitmaps for flow
       valid, out of sync and pending re-arm (1,024 bits each)
   * - trs_ctx_pipe
     - core
     - context read-update-write, forwarding, TCP check, install, retire,
       re-arm
   * - trs_scanner
     - core
     - header precompute and the boundary loop, up to two header starts per
       beat, partial headers across beats and segments, next values of the
       context pipeline's loop registers
   * - trs_steer
     - core
     - fragments, lane choice, abort words, tag allocation. Every front-end
       output to the lanes and the tracker comes from its flops.
   * - trs_packer (4)
     - core
     - one 256-bit entry a cycle into the pool, partial entry flushed at each
       fragment end, a queue of at least two entries counted in the lane's
       credit
   * - trs_stage_pool (2)
     - both
     - one per lane pair, four staging macros, Gray pointers per lane, flow,
       record-sequence and tag FIFOs, read arbiter per macro pair
   * - trs_cpl_fifo (4)
     - both
     - 8-entry asynchronous flop FIFO for completions
   * - trs_reorder
     - core
     - tag ring, done and status bitmaps (512 entries), two tag macros,
       in-order release, dropped-completion counter
   * - trs_desc_out
     - core
     - descriptor format and output register
   * - wrappers
     - either
     - trs_sram_ctx, trs_sram_stage, trs_sram_tag, trs_clock_gate, trs_sync,
       trs_reset_sync

Memories
--------

Every macro input is driven from a flop beside the macro and every macro
output is registered at once.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 12 42

   * - macro
     - count
     - size (um)
     - area (um2)
     - use
   * - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - 5,618
     - context banks, 256 flows each
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - 1,873
     - staging, four per lane pair
   * - fakeram7_256x32
     - 2
     - 8.36 x 42.0
     - 702
     - tag entries, even tags in one and odd tags in the other
   * - total
     - 14
     -
     - 8,193
     -

Flow context
~~~~~~~~~~~~

A context entry is 128 bits. Flow valid, out of sync and pending re-arm live in
flop bitmaps, so reset, install and retire need no sweep of the banks.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - field
     - bits
     - content
   * - expected sequence
     - 32
     - E, the TCP sequence of the flow's next byte
   * - record sequence
     - 64
     - next TLS record sequence, or the pending re-arm's
   * - state, inside a record
     - 32
     - bytes left (15), record length (15), lane (2)
   * - state, between records
     - 32
     - bytes left of 0, header bytes seen (0 to 4), length high byte, lane.
       13 bits are used.
   * - state, out of sync
     - 32
     - the pending re-arm point R

A record is at most 18,437 bytes with its header, so 15 bits hold any length.
Content type and version are checked as their bytes pass and are not stored.

Tag entry
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 31:30
     - kind (0 record, 1 pass-through unit, 2 configuration response)
   * - 29:28
     - reason, or the configuration result
   * - 27:26
     - lane, or the configuration opcode
   * - 25:10
     - length
   * - 9:0
     - flow

Done and status are flops. A configuration response's expected sequence does
not fit the entry and waits in a small flop queue beside the tracker. Even and
odd tags sit in different macros, so a dispatch write and a release read
usually hit different macros.

Pipeline and latency
--------------------

A segment's first beat, accepted in cycle 0, reaches its first staging write
(the macro's write enable high) in cycle 10 at most, with an idle pipeline and
no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - stage
     - unit
   * - 1
     - input register
     - trs_seg_in
   * - 2
     - bank address flop (header precompute starts)
     - trs_ctx_store
   * - 3
     - SRAM read
     - trs_ctx_store
   * - 4
     - SRAM output flop
     - trs_ctx_store
   * - 5
     - bank select, forwarding, TCP check
     - trs_ctx_pipe
   * - 6
     - scanner loop, configuration operations
     - trs_scanner
   * - 7
     - steer, piece presented to the packer in cycle 8
     - trs_steer
   * - 8
     - pack rotate
     - trs_packer
   * - 9
     - pack merge
     - trs_packer
   * - 10
     - SRAM write
     - trs_stage_pool

The header precompute works on the beat alongside stages 2 to 5 and gives the
loop its 32 candidate next-header offsets. The loop itself is a 16-bit
subtract, a compare against the beat width, a one-hot 32:1 select of the
candidate and a 4:1 select of the case. The loop starts from ``st_left`` and
``st_hdr``, which feed the scanner alone. The context pipeline's open-record
check reads copies of them that are loaded with the same values (run 021 at
global route: ``st_left[4]`` started 67 failing endpoints, shared by both units).

The loop registers (``st_left``, ``st_tot``, ``st_hdr``, ``st_lenhi`` and the
two copies) sit in the context pipeline, but their next values are selected in
the scanner beside the loop logic, because synthesis keeps each unit apart and
mapped a select across the boundary as extra levels (run 022). The select is
one AND-OR level over the pass's results, the loop register and the context
after the TCP check, with its terms sent by the context pipeline. An install
clears bytes left and header bytes in it, since the bank word of a flow that is
not installed may still hold an open record (after a retire, or from power-up).

Forwarding
~~~~~~~~~~

64-byte segments arrive every two cycles, so a flow's next segment is read
while the previous one is still in the pipeline. We forward as follows.

- Every stage from the TCP check to the bank write is a forwarding source,
  matched on flow.
- The expected sequence (seq + len, known at the first beat) is merged at the
  TCP check, the boundary state at the loop input, lane and record sequence at
  steer.
- Configuration operations act at the loop stage, so their writes are ordered
  with the data's.
- Reads win over writes at a bank. A write waits in its bank's write buffer and
  is forwarded from there. If a write would be lost the input is held.
- A written context stays a forwarding source after it lands in the bank,
  until every read issued before that write has passed steer. That is at least
  three cycles after the bank write, because a read's latest merge is at steer.

Staging and lanes
~~~~~~~~~~~~~~~~~

A pool's 64 entries of 256 bits form 16 blocks of four, which serve
whichever of its two lanes needs them. A lane writes its entries in order
through its current block and takes a free block as it starts the next (lane
0 the lowest free block, lane 1 the highest), so an entry's address is its
block and the low two bits of the lane's write pointer. Each lane keeps its
blocks in write order in 16 slots of flops, and the crypto side reads its
entries in that order behind the lane's own Gray-coded pointers. The core
side frees a block once the synchronized read pointer has passed its last
entry. Two blocks stay free for a lane that holds fewer than two, so a lane
whose port stops cannot take its partner's last blocks, and a lane holds up
to 14 blocks (56 entries, 1,792 bytes). A freed block reaches a macro write
port again at the earliest five core cycles after the crypto side issued the
read of its last word, and the macro performs that read one crypto cycle
after the issue. Entry flags are kept by address, and each block's flags are
written through the lane that owns it.

Blocks of four keep the allocation small. Allocation by entry, with a
64-slot order list per lane, synthesized to 164,737 logic cells, past the
size limit of 150,000, and blocks of two to about 2,700 more than blocks of
four. Blocks cost a lane up to three entries at each end of its list: the
read part of its oldest block and the unwritten part of its newest. The
pool's flop arrays (entry flags, block lists and the flow, record sequence
and tag FIFOs) are read through one-hot AND-OR trees, which synthesis builds
in about half the cells of a mux tree. The block with shared staging
synthesizes to 147,977 logic cells, against 148,086 with fixed halves.

A lane's credit counts its written and unread entries against a share of 32,
or the entries that it can still write, whichever leaves it fewer. While the
pool is not short, lane choice therefore sees the counts of a fixed half, and
a lane whose partner fills the pool ranks behind the others.

Each macro pair takes one
128-bit word a core cycle. Two lanes whose next words lie on different pairs
write together, a lane writing alone puts both words of an entry in at once,
and when both lanes want one pair the lane with more entries waiting goes
first (equal backlogs alternate). A packer takes a piece while its queue and
merge stage hold at most four entries; the merge stage holds while the queue
is full. Per entry only the byte count and flags are kept in flops. Flow (per
fragment), record sequence (per record start) and tag (per record end) go
through small FIFOs beside the pool (16 entries for flow, 8 for record
sequence and 8 for tag) and count against the lane's credit. A FIFO's space
check counts this cycle's push, so one slot is kept in reserve.

The write arbiter lies between late packer registers and the selects of 256
word bits, and we keep that path short as follows:

- The backlog reaches the pool from a register. Its next value is the count
  that the packer's credit already works out for each grant outcome, so no
  adder sits in front of the arbiter.
- The arbiter is built five times on equal inputs. One copy grants the packers
  and enables the pairs. Each staging macro's 64-bit write word is selected by
  a copy of its own.
- Each packer sends every macro copy its own copies of ``have_a``, of the
  queue's empty flag and of the backlog, with the head entry's size and abort
  bits selected by that empty flag. Each copied register and each select net
  then serves one macro's word. The head pointer and the stored flag bits
  behind the flag select still reach all five copies. Each copy must be a
  register of its own, because the Yosys wreduce pass trims a register from
  the top while a bit has the same input and reset value as the bit below it
  (``{4{have_a}}`` becomes one flop), keep attribute or not.

Run 021 at global route had 236 of its 325 failing endpoints starting at a
packer's ``have_a`` and ending at a pool's write word. Simulation assertions
check that every copy equals its original and that the registered backlog
equals the queued entries plus those in the merge stage.

On the crypto side a lane reads one 128-bit word a cycle from one macro pair
(macros 0 and 1, or macros 2 and 3). The write side places each entry's first
word in the pair that the lane's previous word did not use, so a lane's words
alternate between the pairs in read order, and the two lanes of a pool start on
opposite pairs. An arbiter gives each macro pair to one lane a crypto cycle.

Clocks
------

``core_clk`` (1.0 ns) runs everything up to the staging write port, the read
side of the completion FIFOs, the tracker and the descriptor output.
``crypto_clk`` (1.25 ns, asynchronous) runs the staging read side, the lane
ports and the write side of the completion FIFOs. The crossings are:

- the staging pointers (Gray, two-flop synchronizers),
- staging data and sideband, qualified by those pointers,
- the completion FIFO pointers (Gray) and their data, qualified the same way,
- the reset pins, synchronized into both domains.

The sideband FIFOs of a lane (flow, record sequence, tag) have no write
pointer synchronizer of their own: their words are written no later than the
edge that moves the staging entry's Gray write pointer, and are read only after
the synchronized copy of that pointer shows the entry. Their read pointers
cross back through Gray synchronizers. Completion words are written on the
edge that moves the completion FIFO's Gray write pointer. The sign-off
configuration lists each of these schemes.

Every crossing is bounded by ``set_max_delay 1.0 -ignore_clock_latency`` with
``set_false_path -hold``, and each exception carries its reason in the SDC.
Every register group with an enable sits behind ``trs_clock_gate``, with
``scan_en`` as its test enable.

Clock trees
~~~~~~~~~~~

Both trees are built in LVT from the clock buffer list, with clock wires
estimated on M5. Synthesis gives one ``trs_clock_gate`` to each enable, and a
few enables drive hundreds of registers over up to 160 um (the gate of the
scanner's ``d_`` stage drives 1,361). Placement splits each gate with more
than 16 registers into copies on the same enable, one per compact group of
its registers found by halving the group along its longer side, and places
every gate at the middle of its loads. Before that, a gate's registers on
both sides of a macro, at heights that the macro spans (or sideways), are
parted at the macro's middle, so that no gate drives across an SRAM. Every
gate becomes an ICGx4. Split at the tree stage instead, the copies loaded
their enables after placement's repair: the packer's slot gate enables
drove up to 17 copies unbuffered, and the tree stage read -128.4 ps before
its repair (run 022) against -85.8 ps with the split at placement (a trial
on run 022's global placement). The clock tree stage then:

- splits the gates again on the placed registers, which only moves each gate
  to the middle of its group;
- lets every gate drive its group itself, and builds the
  tree on the two clocks' root nets alone, with gates and free registers
  alike as sinks (no insertion-delay balancing, whose delay chains left the
  free registers up to 150 ps late); built below the gates as well, the tree
  put two levels of BUFx24 under each copy, and the gate's clock then led its
  registers by about 100 ps, which every enable check lost (run 022's trials);
- gives each tree buffer or gate whose loads include some across a macro
  from it a copy of itself among those loads, on the same input: a leaf net
  routes on the signal layers, around the SRAM, while the estimate runs it
  straight over (run 013: 133 ps later on the routes than estimated behind
  a gate copy that crossed the third bank);
- pads every group of registers, those of one gate or the free registers of
  one leaf, whose mean arrival lies more than 8 ps below the 90th percentile
  of its clock's register arrivals at the slow corner: BUFx4 delay buffers at
  a gate's clock input, so that its enable check moves with its registers,
  and BUFx8 buffers among free registers, each for at most eight that lie
  together (one BUFx4 for a whole leaf left 161 clock pins over the 60 ps
  clock slew limit at the typical corner in run 016); an SRAM behind a gate
  of its own counts as a register 50 ps later than it is;
- takes every SRAM clock pin off the tree for the build and hangs it on the
  nearest register's clock path at the first net at least 50 ps ahead of
  that register, since every SRAM input holds for 50 ps (on the register's
  own leaf, 40 to 70 ps after it, the SRAM inputs took 2,830 hold buffers in
  run 021);
- reorders each scan chain leaf by leaf, keeping its first pin and its last
  flop, so that few shift links cross between leaves.

A gate's clock still leads its registers by the gate's own delay and the
derate between it and the registers that launch its enable. Placement times
the enable checks with the gates' clocks 50 ps ahead (``gate_advance`` in
flow/block/guard_bands.tcl), so that repair before the tree sees them.

On a trial of run 021's placement the registers of core_clk arrived between
469 and 507 ps after padding (462 to 561 before), and hold repair put in
6,235 buffers instead of 14,233 (runs/022_closure_flow.rst).

Reset
-----

Each domain has a ``trs_reset_sync``. It synchronizes both reset pins with
two-flop synchronizers, for assertion as well as release, and ORs them. Each
unit registers that result once more in a reset flop of its own, which drives
the unit's flops as an ordinary synchronous reset, timed like any other path.
No single flop then drives the whole domain, and the reset reaches no signal
that crosses between units. Only flops whose value matters after reset are
reset (control, valid bits, pointers). The crypto instance also holds
``lane_flush`` after its release. With ``scan_mode`` high the pins bypass the
synchronizers and reach the units' reset flops directly, so in scan mode a unit
enters and leaves reset one edge after the pins.

A domain's internal reset therefore changes at the third or fourth edge of its
own clock after a pin changes, one edge later when the first flop samples the
change late.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - pins asserted
     - core domain
     - crypto domain
   * - core_rst_n alone
     - in reset 3 to 4 core edges after the pin
     - in reset 3 to 4 crypto edges after the pin, lane_flush high
   * - crypto_rst_n alone
     - in reset 3 to 4 core edges after the pin
     - in reset 3 to 4 crypto edges after the pin, lane_flush high
   * - both
     - in reset from the first pin until 3 to 4 core edges after the later
       release
     - in reset from the first pin until 3 to 4 crypto edges after the later
       release, then lane_flush held

Either pin clears the whole block, because the lanes and the core side share
in-flight state (tags, staged words, completions) that neither can rebuild
alone. The ports' behaviour is given in the interface document.

Minimum length
~~~~~~~~~~~~~~

We require each pin to stay low until the slower domain's internal reset has
asserted. That takes up to four cycles of the slower clock (two synchronizer
flops, the OR register and one late sample), so the minimum is 4 x 1.25 ns =
5 ns at the nominal clocks. It gives the following.

- Both domains catch the pulse. Each internal reset asserts no later than the
  pin's release and ends more than two of its own cycles after it, so it lasts
  at least two cycles, and the two overlap.
- On assertion no domain acts on a half-reset partner. A domain clears its
  pointers at least three of its cycles after the pin falls, and the change
  reaches the other domain's logic at least two of that domain's cycles later.
  The other domain is in
  reset by then, because 3 x 1.0 ns is more than 2 x 1.25 ns and 3 x 1.25 ns is
  more than 2 x 1.0 ns.
- On release the synchronized pointer copies have no reset, so they may still
  show the values from before the reset. The sender clears its pointer at most
  five of its cycles after the pin falls, and the copy settles at most three
  receiving cycles later. The receiver leaves reset more than two of its cycles
  after the pin rises. At the 5 ns minimum the core side is then up to 2.25 ns
  early for the completion pointers (6.25 + 3.0 - 5.0 - 2.0) and the crypto
  side up to 1.25 ns early for the staging pointers (5.0 + 3.75 - 5.0 - 2.5).

We close the last two gaps inside the domains rather than lengthen the reset.
The crypto side reads no staging entry and accepts no completion while
``lane_flush`` is high, and the core side takes no completion in the first
four core cycles after its reset ends. The core side's staging credit may also
read stale for a few cycles, but every lane is empty after a reset, so a stale
count can only delay the first pieces. Functional flops reset synchronously,
so both clocks must run during the reset.

Throughput
----------

The input takes 32 bytes a core cycle, 256 Gb/s, against the port's 200 Gb/s.
A lane drains one 16-byte word a crypto cycle, 12.8 bytes/ns (102 Gb/s), and
writes one 32-byte entry a core cycle into its pool.

The block is to sustain one beat per core cycle when segments and records are
64 bytes or longer, the lanes are always ready and desc_ready is high. Beats
with more than two header starts take extra cycles. The derivation follows.
Three mixes that the bench measures fall short of it (see Long records):

- random flows with records about as long as their segments
- random flows with records of 16 KB
- six flows in turn

Short records
~~~~~~~~~~~~~

At 64-byte segments and records, 0.5 records arrive per ns. A record that
straddles two segments is two fragments, and with their partial words that is
five words (for example 49 and 15 bytes). The lanes must drain 2.5 words/ns.
Four lanes drain 3.2 words/ns, a load of 78%.

Every fragment starts a new entry. Because a lane's words alternate between
the two macro pairs, each pair carries about half of the 2.5 words/ns, well
inside its one word per crypto cycle. The write side takes three entries per
record in the five-word case, 2.5 words per core cycle and pool at worst,
against two words a core cycle (one per macro pair). This is the smallest
margin in the derivation. A record that starts where another of its flow ends
avoids the partner of the ending lane, so a run of one flow's segments moves
between the pools, and the four-entry packer queues absorb what is left.

Idle flows hold records open between segments. With 16 flows and short
records, nearly every flow holds one between its segments. When every open
record counted, the records of one long segment went back and forth between
the two lanes that held the fewest such records, since the lane of the ending
record is not ranked in its beat. Those two lanes then took about one record a
beat between them, and their 8-entry record sequence and tag FIFOs filled
while the staging stood nearly empty (1,460-byte segments). At 256-byte
segments one lane took most short records. A record held open between
segments therefore counts only when its length is known to be 256 or more (see
the interface's Lane choice). Such a record brings its lane at least another
segment's worth of bytes, and a shorter one hardly anything.

Long records
~~~~~~~~~~~~

A record never uses more than one lane, so a single flow with long records
moves at 12.8 bytes/ns and is held by seg_ready. A 1,460-byte segment inside
one record arrives in 46 cycles and leaves 1,460 x (1 - 12.8/32) = 876 bytes in
its lane's staging, and one segment time (46 ns) drains 589 bytes. With fixed
halves of 1,024 bytes a lane took the next such segment without back-pressure
only if its backlog was down to 148 bytes, so the input ran at full rate only
when no lane received two of any three successive segments. With shared
staging a lane whose partner is idle holds up to 1,792 bytes in its pool and
128 in its packer, enough for two segments in a row (1,752 bytes) but not for
three, and two lanes of one pool that are both busy have about 1,024 bytes
each.

With 8 flows in turn and 16 KB records, the lane choice pairs flows f and f + 4
on one lane, four segments apart. The first four records each take an empty
lane, and the next four each take the lane that has drained longest. The
pairing must survive every record boundary, wherever it falls in the beat. A
new lane would join a neighbouring flow, so that two busy flows fill one lane.

When the flow's record ends inside a beat and its next starts in the same
beat and continues past it, the lane that takes the ending piece of a record
of 1,536 bytes or more also ranks for the new record, counting one record
fewer, and so keeps it. Its
packer takes both pieces in one cycle. The ending record's bytes in the
segment must have begun at a beat's first byte, so the packer holds no partial
entry, and the ending record's last entry is the beat itself up to the new
record. That beat is loaded whole into the partial entry while the new
record's bytes are rotated as usual. A record of 1,536 bytes or more is longer
than a 1,460-byte segment, so it always ends in a fragment that began at the
segment's first byte, and the condition holds at each of its ends.

When the record ends on the last byte of a beat, no piece of the next beat
stays on the old lane. That lane has just taken most of the segment and would
rank behind the others on free entries, so it is exempt from that key for the
next beat, and the new record stays on it as before.

Shorter records leave the lane at every boundary. A record that starts and
ends in one segment leaves a partial entry open, and packing its end and the
next record in one cycle would take a second rotator in each packer. Keeping
only the records that end in an aligned fragment mixes the two cases, which
costs more than it gains (860 beats per 1,000 cycles with eight flows in turn
and 1,000-byte records when the limit was 256 bytes). With random flows and
1,460-byte records the same limit sent whole segments to one lane (701 to 751).
At 1,536 bytes the 1,000-byte mixes still move records between lanes, with
eight flows in turn and with four, and two flows meet on one lane within
three successive segments. With fixed halves that lane ran out of staging
(995); with shared staging it takes blocks from its pool partner, and both
mixes reach 1,000.

Random flows with records about as long as their segments fall short. With
16 flows, 1,460-byte segments and 1,460-byte records, each segment ends a
record on a lane that was chosen earlier and starts the next on a lane chosen
now. The next segment's flow is unknown when that choice is made, so about one
time in four its first piece goes to the lane that has just taken a new
record. A lane keeps 0.6 of every byte that it receives at full rate. With
fixed halves it held 1,152 bytes (36 entries), so about 1,900 bytes in a row
filled it, and the mix measured 851 to 952. With shared staging a lane whose
partner is idle holds 1,920 bytes, about 3,200 in a row, and the mix measures
980 to 999 on seeds 1 to 4. In most of the cycles in which the input still
stops, the lane without space holds 12 to 13 of its pool's 16 blocks beside a
partner with fewer than two, so the run of segments exceeded a whole pool.
Lanes with fewer than 16 free entries rank behind the others for a new
record, which lowers the chance but cannot remove it.

Random flows with 16 KB records fall further short, to 818 to 851 beats per
1,000 cycles on seeds 1 to 8, above the 781 that the 200 Gb/s port needs
(about 710 to 740 with fixed halves). Each lane holds the open records of
about four flows, so each segment lands on the lane that took the one before
it about one time in four, and runs of three or more segments to one lane
exceed a whole pool and what the lane drains meanwhile. In the cycles in
which the input stops, the lane without space holds on average 13.1 to 13.4
of the 14 blocks a lane may hold. Closing it needs more staging than the two
staging macros per lane give.

Six flows in turn reach 987 (969 with fixed halves). Their pairs must be three
segments apart, where eight flows need four. When the fifth flow's first
record is placed, the two cases look alike to the lanes, and the lane that
has drained longest pairs it two segments from its partner. With shared
staging that lane borrows its partner's blocks, and the input stops only
where the busy flows sit on both lanes of one pool and fill it. Allocation by
entry measured 1,000 on this mix, so blocks of four cost the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bench window
     - beats per 1,000 cycles
   * - long8, long4
     - 1,000, 1,000
   * - same64
     - 1,000
   * - mixed 1,460 x 64, seeds 1 to 4
     - 1,000 each
   * - mixed 256 x 64, seeds 3, 9, 15, 17
     - 1,000 each
   * - mixed 1,460 x 1,460, seeds 1 to 4
     - 980, 999, 999, 996
   * - workload (64-byte segments and records)
     - 1,000
   * - 8 flows in turn, 2,000, 2,048, 3,000, 4,096 and 12,000-byte records,
       and 16 KB from random points (long run, seed 1)
     - 1,000 each
   * - 4 flows in turn, 2,000-byte records (long run, seed 1)
     - 1,000
   * - 8 and 4 flows in turn, 1,000-byte records (long run, seed 1)
     - 1,000, 1,000
   * - 6 flows in turn, 16 KB records (long run, seed 1)
     - 987
   * - 16 random flows, 16 KB records (long run, seed 1)
     - 851

Lane count
~~~~~~~~~~

We keep ``LANES`` at 4. Three lanes drain 2.4 words/ns against the 2.5 that
64-byte records need. Their 38.4 bytes/ns exceed the input's 32, but at 64-byte
records a word carries 12.8 bytes on average. The staging pools also pair
lanes, which needs an even count.

Tags in flight
~~~~~~~~~~~~~~

A tag is held from a record's end until its descriptor is accepted, about the
lane's latency. At 0.5 records/ns a lane latency of 200 to 500 ns keeps 100 to
250 tags in flight, so the ring of 512 covers a lane latency of about 1 us.

Floorplan
---------

The first estimate was 7,500 um2 of cells and 8,190 um2 of macros, which at
52% and 1.4:1 gave a core of about 205 x 146 um. The first full synthesis
(runs/001_trial_synthesis.rst) replaced it: 145,989 cells in 19,225 um2, with
28,867 flops. With the macros that is 27,418 um2, and at 52% starting
utilization and 1.4:1 the floorplan stage sizes the core from the netlist at
about 269 x 193 um (about 51,800 um2). The scan flop swap adds about 2,000 um2,
so placement starts at about 56%. After the two RTL timing passes the netlist
of commit efda31e has 157,436 cells in 20,632 um2 with 29,034 flops, and the
core is 278.6 x 199.0 um.

The RTL is frozen at commit 42e7f00: the RTL of commit efda31e (a third
timing round placed 136 ps worse and was reverted, runs/009) with the packer's
rotation index fixed after gate-level simulation of the synthesized netlist
failed (each packer gains about 1,000 cells). The frozen netlist has 161,341
cells in 21,022 um2 and 8,193 um2 of macros, 29,214 um2 in all; at 52%
starting utilization and 1.4:1 that gives a core of 280.476 x 200.340 um
(56,191 um2) and, with 2.16 um of margin on each side, a die of 284.796 x
204.660 um (58,286 um2). The block data keep this outline from now on. From
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test.

Synthesis keeps the RTL's register names. Yosys reads each unpacked register
array (the scanner's table, the steering unit's pair flags, the pools' entries)
as a memory and, left to itself, joins words before mapping them to flops, so
that a flop is named after the widened word (``table_q[0][100]`` for bit 1 of
element 3) and the sign-off's RTL comparison pairs it with the wrong register.
The synthesis hook maps every such array to flops per element first; the
netlist then has 160,960 cells (20,955.6 um2) instead of 161,341, and the RTL
comparison passes on its floorplan database (runs/016). The layout of
runs/016 still carries the older netlist. The frozen outline stays as it is.

The scan stage first removes the 14,452 buffers that synthesis leaves. ABC
buffers a net of high fanout as a chain, ten loads a buffer: the scanner's
byte count reached its table through nine buffers in a row, and the ten worst
core_clk paths at run 017's global route ran through five to ten buffers
each. Placement's repair_design buffers those nets again as trees laid out
over their loads (9,951 buffers in 1,890 nets in run 018), and the global
route's worst core_clk slack went from -205.5 to -105.2 ps (runs/018). Run
018 removed them in the floorplan stage; they now go at the start of the scan
stage, so that the floorplan database holds the synthesized netlist on which
the starting utilization is measured.

The estimate was low because the flops dominate. The 256-bit beat is carried
through seven front-end stages, the context store holds three 1,024-bit flow
bitmaps and a flop next to every bank pin, the packers queue four 256-bit
entries each, the pools keep sideband FIFOs and lane port registers, and the
tracker keeps done, status and lane flops for each of the 512 tags.

Macro pins are all on one edge, on M4, and the macros block M1 to M4 only.
Macros stay in R0, MY, MX or R180 so that M4 reaches their pins, and sit flush
with the core edge where they touch it, so that no row under 14 um is left
without taps. Placement follows the data flow from west to east.

- The west strip holds the segment input registers and configuration decode,
  beside the ``seg_`` pins.
- The context banks run along the north edge as two pairs, each facing a
  shared 24 um pin channel that opens south to the logic: the first pair (MY
  with pins east, then R0 with pins west) from the west core edge, the second
  pair the same way, ending against the pinless back of the north staging
  pool. The gap of about 88 um between the pairs is open and holds the
  store's logic, which is thus never more than one bank away from a channel.
  Only M6 runs east-west over a bank, and a channel whose nets must cross banks
  to reach the store's logic overflows: with one channel between the pairs the
  trial global route overflowed by 2,762, with both pairs facing inward and
  the row in the west half by 4,307, and with the fourth bank facing east by
  1,476, all over the easternmost bank, where the placer had put about 13,500
  of the store's 20,450 cells in the free area east of the row (the placement
  records 004 to 006). With the row reaching the north pool the overflow fell
  to 3, none over a bank (runs/009). The row therefore extends past the west
  half that the architecture gives it. The context pipeline and scanner sit
  below the banks, and the ``seg_`` pins stop below them.
- Steer is in the centre, with the packers east of it, lane 0 to the north.
  The placer puts them; the floorplan fixes only each lane's pin band on the
  east edge (about 50 um each, lane 0 at the north).
- The staging pools sit near the east edge, lanes 0 and 1 in the north half
  and lanes 2 and 3 in the south half. Each pool is two columns of two macros
  with their pin edges facing a channel of at least 10 um, which holds the
  write and read registers (26.7 x 56 um in all). The lane port registers lie
  between the pools and the east pins, and each completion FIFO beside its
  lane.
- The tag macros sit at the south edge near the ``desc_`` pins, with the
  reorder logic in their pin channel.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 14 30

   * - edge
     - ports
     - pins
     - layers
     - pitch needed
   * - west
     - ``seg_``
     - 319
     - M4, M6
     - 0.358 um over 114 um
   * - east
     - ``lane_``, in lane order
     - 941
     - M4, M6
     - 0.213 um
   * - south
     - ``desc_``
     - 66
     - M5
     - 3.2 um of tracks in all
   * - north
     - clocks, resets, ``scan_``
     - 38
     - M5
     - 0.861 um over 33 um
   * - total
     -
     - 1,364
     -
     -

A lane has 235 pins (data 128, record sequence 64, flow 10, tag 9, completion
tag 9, byte count 5, status 2 and eight single bits), and lane_flush adds one.
The technology LEF gives M4 a pitch of 48 nm and M6 a pitch of 64 nm. The
floorplan stage spreads each edge's pins evenly over the length it is given,
alternating M4 and M6 on the west and east edges, and prints the pitch. On the
frozen outline the 941 east pins stand 0.213 um apart over the 200 um edge,
one lane to a band of about 50 um, so each layer carries a pin every 0.43 um,
about one M4 track in nine and one M6 track in seven. The 319 ``seg_`` pins
stop below the westernmost bank (y up to 116.5 um) and stand 0.358 um apart,
0.72 um a layer. The 38 north pins lie between the bank row and the lane
strip, 0.861 um apart on M5. The figures are those of the floorplan log of
runs/011.

Layers and the M7 channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M7 is vertical with a 64 nm pitch. The floorplan stage
reserves the middle third of each of evenly spaced periods of about 21 um over
the die width; on the frozen outline that is 14 channels, 1,484 of the die's
4,450 M7 tracks (33.3%), one every 20.34 um (floorplan log of runs/011). The flow blocks the
channels by script before the power grid is built, and the abstract is written
from the real M7 shapes, so that the channels are open to the top level. The
floorplan check fails on any supply shape in a channel.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps, short M7 straps in the
unreserved two thirds only, and an M8 and M9 mesh with the supply pins on M9.
M6 and M8 both run horizontally, so M7 straps join them, and only outside the
channels.

The M5 straps stand in pairs every 5.4 um, the pitch of the kit's grid for
plain blocks, and the M6 straps every 4.32 um; the SRAMs have M5 straps of
their own every 2.16 um. Each M5 strap meets every rail of its net through a
V2 to V4 stack with M3 and M4 pads, so the M5 pitch sets how many of those
pads the signal routes must pass. At 2.16 um (runs up to 018) there were about
96,000 stacks, and 35% of the detailed router's violations after two passes
touched a supply shape, 3,321 of them M3 spacing to one (run 018). The drop
along a rail between straps was under 0.3 mV over two pitches in the sampled
row, against 11.6 mV at the worst SRAM pin (run 016 sign-off).

For IR analysis each 256x128 macro draws 6 mW and each other macro 2 mW at
full rate, 44 mW for the 14 macros. The densest macro load is the second bank
pair with the north pool, 20 mW within x 145 to 230 um, so the straps over
them are the first to check. Static drop
must stay within 2% per rail, 14 mV at the 0.70 V typical supply. The block is
one flat level and uses the whole 2%. Under a parent whose grid feeds these M9
pins the two drops would add, and we would keep 1% for the block and leave 1%
to the parent.

Timing
------

Setup and hold are closed at SS (0.63 V, 100 C), and hold also at FF (0.77 V,
0 C), on the kit's single extraction, which has no RC corners. Cells and nets
get 5% derates, early and late. The macros have only a typical view and get
10%, so their 218 ps clock to output is timed as 240 ps. Both clocks have
30 ps setup uncertainty and 8 ps hold uncertainty. The shift mode runs both
clocks at 10 ns.

Every port is registered next to its pin, so the part of the period left inside
covers one flop and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - ports
     - clock
     - outside budget
     - left inside
   * - ``seg_`` inputs, seg_ready
     - core_clk
     - 400 ps
     - 570 ps
   * - ``lane_`` inputs and outputs
     - crypto_clk
     - 560 ps
     - 660 ps
   * - ``desc_`` outputs, desc_ready
     - core_clk
     - 550 ps
     - 420 ps
   * - ``scan_``
     - both
     - 20% of the period
     - 80% of the period, less uncertainty

Budgets are set through ``at_mean_arrival``, so they count from the mean clock
arrival at the registers.

Guard bands
~~~~~~~~~~~

Each stage repairs setup against its own band and saves a database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - band
   * - placement
     - 80 ps
   * - clock tree
     - 50 ps
   * - global route
     - 25 ps
   * - detailed route
     - none

Placement builds buffer trees before any repair: one for the scan enable,
which reaches about 29,000 flops and every clock gate, and one for every other
signal net of more than 48 loads. Each tree puts its loads in groups that lie
together, each behind a buffer at its middle, and so on up to the driver.
Left to repair_design, such a net became a chain, and reorder's check_tag[0]
reached its compare logic through 21 buffers in series (330 ps, run 024).

At global route, slew and load are repaired first on placement parasitics,
then again, with setup and hold, on the routes' parasitics, which the estimate
writes once as SPEF and both corners read; the nets that a repair changes are
estimated from placement until the router redoes them. A leaf clock net routes
on the signal layers, so the routes see clock skew that placement parasitics
miss, and the scan enable's nets to the clock gates run longer on the routes
than the estimate puts them (run 016: 2 slew misses on placement parasitics,
810 on the routes).

The global router derates M2 by 0.5, M3 by 0.4 and M4 to M7 by 0.2. With 0.25
on every layer, M2 and M3 took the most of their tracks and M7 almost none,
and seven in ten of the detailed router's violations lay on M2 and M3
(run 016); trial routes of the same tree database with steeper M2 and M3
derating than 0.5 and 0.4 overflowed.

Every global route is resistance aware (``-resistance_aware``). Without it
the router took three upper nets of the core_clk tree round the scanner, one
of them over 120 um of wire to a sink 22 um from its driver, and the
registers behind them were clocked up to 100 ps later than estimated. On
run 022's tree database the first route read -152.6 ps of setup and -62.8 ps
of hold before repair, and -80.4 and -15.9 ps resistance aware.

Setup repair at global route reads the nets that it changes as placement
estimates until the router redoes them, so the incremental route after it
reads worse than the repair's own view (run 018: -23.4 ps in repair, -105.2 ps
on the new routes). After that route the stage spends its SLVT plan: the kit's
LVT and SLVT layouts differ in their Vt layer alone, so a swap moves no cell
and changes no route.

The ECO stage mends timing only on a finished route (at most 1,000 router
violations). Up to 1,000 failing endpoints or pins of a kind it repairs in
full, and reroutes the nets that changed; past that it makes Vt swaps
alone. The repairs come in this order, Vt swaps first:

- Vt swaps by the stage's SLVT plan, which keep every wire;
- useful skew: a free register that starts failing paths takes its clock from
  further up its delay buffers (see Clock trees), one buffer at a time, while
  its input paths keep 10 ps of setup and its paths to data pins 10 ps of hold,
  until its own paths have 10 ps of setup (run 020: 126 of the 164 failing
  endpoints started at lane 2's packer have_a, whose clock passed five delay
  buffers, 124 ps, and ended in pool 1's write words, which arrive 123 ps
  earlier);
- sizing and pin swaps for the setup misses left;
- slew and load repair, with the test pins free;
- buffers for hold, to 5 ps of slack (run 020's worst fast-corner hold read
  3.6 ps worse in sign-off's timing than in the flow's), counted again after
  the setup edits; this also mends the scan path from a register moved by
  useful skew;
- the nets named in the detailed route's remaining violations lose their
  wires and are routed again with the changed nets.

When the ECO's route stops on a pin without an access point (DRT-1231), the
nets of that pin's cell lose their wires; if the same pin stops it again,
every net with wires within 1 um of the cell does as well. Each try runs in
a process of its own on a database read afresh, and the clearing in another.

A Vt-swapped cell keeps its wires. The edits, the detailed route of the
changed nets and the report on the new extraction are three stages: the
router runs with jemalloc, which it needs at this size, and the timer with
the C allocator, under which it passed on run 018's route where jemalloc
stopped it twice.

Extracted WNS must land within 25 ps of the global-route prediction. With the
fitted layer RC, global-route delay must be within 5% of extracted delay on 90%
of the 1,000 worst setup paths. Long paths are fixed in the RTL until placed
timing at the slow corner, with scan flops, clock gates, OCV and uncertainty
in, is within 5% of each period (worst setup slack -50 ps on core_clk and
-62 ps on crypto_clk).

Vt
~~

LVT is the main flavour, for flops, the clock tree and hold buffers. SLVT may
reach at most 25% of instances and is spent by plan. Each stage may bring it
to a ceiling of its own, 8% at placement, 12% at the tree, 16% at the global
route and 20% in the ECO (flow/block/guard_bands.tcl), on the cells of the
worst path to each endpoint inside the stage's band, worst endpoint first.
Repair never picks SLVT: the don't-use list holds it for the whole flow, and
the plan swaps cells to their SLVT twins itself. Placement spends its share
after a first LVT repair, since spent before any repair it went to paths
that buffering would have mended (-78.1 ps against +10.5 ps on run 021's
global placement). Each stage prints its share and the own check holds the
final database to the cap.

Scan
----

Scan is full mux-D on SDFH flops. SDFH has no asynchronous reset, which is why
functional flops reset synchronously, and it has only an inverted output, so
the chains invert. The 16 chains are split by clock domain in proportion to
each domain's flops and balanced in length within it. They are stitched by
location after global placement, and no chain ends on a synchronizer's first
flop. ``scan_en`` is the test enable of every clock gate, ``scan_mode``
bypasses the reset synchronizers, and shift runs at 100 MHz.

Models and testbench
--------------------

Two Murphi models check the flow state protocol before its RTL, at the
smallest size at which requests collide.

- The messages model covers segments, jumps, install, retire and re-arm,
  records on lanes, completions and release. A message that a state does not
  expect is an error.
- The pipeline model covers the context read-update-write cycle by cycle, with
  its banks, write buffers and every forwarding path above, and only the
  stalls and bypasses stated here.

Both check tag ownership, record sequence and byte counts, release order and
deadlock. What each model leaves out, and what it found, is added here when
the models have run.

The testbench checks the ports against a reference model written from the
interface document.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - workload
     - 64-byte segments and records at every record offset, 8 flows
       interleaved and stretches of one flow, lanes and descriptors always
       ready. Prints beats per 1,000 core cycles and gives the activity for
       power.
   * - long
     - 1,460-byte segments carrying 16 KB records over 8 flows, with its rate
   * - forward
     - back-to-back segments of one flow, install then data at once, re-arm
       right behind a segment, a flow's segment right after its write lands
   * - headers
     - headers split at each of their four inner points across segments;
       with +carries, flows installed just below a carry into each byte of
       the 64-bit record sequence, checked on every lane_rec_seq; with
       +pairs, every split of a record end, a whole record and a partial
       header over the last beat of a segment
   * - abort
     - jump and retire while a partial header or an open record is held,
       a jump right after a fragment end, then the lane choice with lanes
       held not ready: new flows sent one at a time against known free
       space, full staging and open records (the records left open by the
       cases before retired first), and open counts 14 apart, each lane
       predicted from the rule; then 90 flows retired with a partial header
       or an open record and installed again, with data right behind the
       install or a few cycles later
   * - rearm
     - re-arm behind the expected sequence, re-arm passed inside a segment,
       and a sweep of all 1,024 flows through not installed, in sync and out
       of sync (neighbouring flows and flows 32 apart always differ), each
       probed by a re-arm in three orders
   * - malformed
     - every kind of bad header, bad-header units of 73 to 33,000 bytes
       (every length bit from 5 to 15 both set and clear) with the bad byte
       at a beat's start, in its second header or in a full last beat, and a
       40,000-byte pass-through segment
   * - pressure
     - many short fragments that fill the lane FIFOs, back-pressure on lanes
       and descriptors, all 512 tags in use
   * - reset_core, reset_crypto, reset_both, reset_mixed
     - each reset alone and both together in mid-traffic, at the minimum
       length, from a random start and in each cycle of a crossing transfer,
       with lane models that hold completions, and an access in the first
       cycle after each reset, and one reset in mid-traffic with scan_mode
       high; each run ends by installing every flow, resetting at the
       minimum length and probing every flow as not installed

The latency limit is checked by a separate bench (tests/latency), which reads
the staging macros' write enables inside the design and fails when a segment's
first write comes later than cycle 10.

Measured figures
----------------

The figures below come from the runs recorded in the runs folder. Timing
figures rest on the macros' typical-only models and are estimates in that
respect.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - cells, flops, clock gates
     - 157,436, 29,034, 972
     - synthesis of commit efda31e (placement record after the second RTL
       timing pass)
   * - cell area
     - 20,632 um2 of cells (the cell report rounds it to 20,633), plus 8,193 um2
       of macros
     - synthesis of commit efda31e
   * - logic-only worst core_clk arrival (buffers rebuilt, no wires)
     - 889 ps, against 1,166 ps at commit 830ec8f
     - synthesis of commit efda31e
   * - core and utilization
     - 278.6 x 199.0 um (1.40:1), 52.0% at the floorplan, 55.8% after the
       scan swap, 57% after placement
     - placement record after the second RTL timing pass
   * - placed worst setup slack after setup repair
     - +1.5 ps core_clk, +193 ps crypto_clk (ideal clocks)
     - placement record after the second RTL timing pass, commit efda31e
   * - SLVT share
     - 1.9% of the cells after placement
     - placement record after the second RTL timing pass, commit efda31e
   * - frozen netlist: cells, cell and macro area
     - 161,341 cells, 21,021.6 um2 of cells, 8,192.8 um2 of macros
     - synthesis of commit 42e7f00 (runs/011)
   * - frozen outline
     - core 280.476 x 200.340 um, die 284.796 x 204.660 um (58,286.3 um2)
     - floorplan of the frozen netlist (runs/009, runs/011)
   * - placed worst setup slack, frozen netlist
     - +22.9 ps core_clk, +160.5 ps crypto_clk (ideal clocks), 57%
       utilization
     - runs/013, repeated exactly in runs/014
   * - clock tree, frozen netlist
     - core_clk +3.5 ps setup, -4.4 ps hold at the fast corner; 15,124 hold
       buffers
     - runs/014, flow of commit cddcc8a
   * - global route, frozen netlist
     - no overflow; core_clk -166.8 ps setup, hold +6.8 ps on the routes'
       parasitics; 191,898 cells, 1,008 slew violations
     - runs/014, flow of commit 2b94945
   * - first passes of the detailed router
     - 111,323 router violations after 68 minutes at 8 threads, 31,974
       after the second pass (89 minutes); up to 47.8 GB of memory
     - runs/014
   * - global route, repeated on the same database
     - core_clk -129.3 ps setup, hold +2.3 ps; 191,373 cells, 948 slew
       violations (run 014 read -166.8 ps)
     - runs/016, flow of commit b22800d
   * - detailed route, two passes
     - 108,837 router violations after the first pass (41 minutes at 12
       threads), 31,283 after the second (56 minutes), 28,511 at the end;
       seven in ten on M2 and M3; peak 47.8 GB
     - runs/016
   * - extracted timing of the two-pass route
     - core_clk -176.7 ps over 989 endpoints, crypto_clk +110.0 ps; hold
       -2.0 ps at the fast corner
     - runs/016 (ECO stage's report before its edits)
   * - placement, tree and global route with the per-element synthesis,
       the fitted layer RC and the synthesis buffers removed
     - placed +8.2 ps core_clk, +265.1 ps crypto_clk; tree -15.7 ps setup,
       +2.3 ps hold, 13,282 hold buffers; global route -105.2 ps core_clk
       (TNS -7.2 ns over 211 endpoints), hold +10.1 ps, no overflow;
       180,795 cells
     - runs/018, flow of commit d6aa579
   * - fitted layer RC (least squares over 192,796 extracted nets)
     - wire capacitance 12 to 41% above the kit's figures (M7 most),
       resistance up to 36% below (M2); per-net RMS error 20% in capacitance
     - runs/016, fitted on the two-pass route
