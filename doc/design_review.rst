Design review
=============

Lombok-TRS steers TLS records from a 200 Gb/s receive port to four crypto lanes
and releases descriptors in dispatch order. Its plan was checked against the
requirements by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock, reset and
power plans, and the design's own hazards. Each row below is a fault that a
concrete case shows, with the fix that the specification now carries and the
run that covers it. Rows 1 to 12 come from the review of the first plan,
rows 13 to 16 from a second reading of the fixed plan, and rows 17 to 23 from
the review of the floorplan change that moved the second bank pair east
against the north pool. Rows 24 to 28 come from the review of the two RTL
changes after the freeze: the per-macro copies of the staging write arbiter
with the registered backlog and the context pipeline's own copy of the record
state, and the move of the loop registers' next-value selects into the
scanner. Rows 29 to 31 come from the review of the fix of row 24, and rows
32 to 35 from working concrete cases through the shared staging.

Bench runs are named as in the plan. The messages model and the pipeline
model are the two Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Eight flows send 1,460-byte segments of 16 KB records. With a 128-bit
       write port per lane, a 46-beat segment takes 92 cycles to enter its
       lane, so the input runs at 15.9 bytes/ns (127 Gb/s), half the target.
       A deeper queue does not help.
     - serious
     - Lanes are paired on a pool of four 64x64 macros. A lane writes a
       256-bit entry a core cycle into its own half and reads 128-bit words,
       with an arbiter for each macro pair on the crypto side. A 1,460-byte
       segment now leaves a backlog of 876 of the lane's 1,024 bytes.
     - long, workload
   * - 2
     - Flow F sends 64-byte segments at sequence 1,000 and 1,064 back to
       back. The second reaches its TCP check while the first is still in the
       scanner stages, which were not forwarding sources, so F goes out of
       sync. Data right behind an install fails the same way.
     - serious
     - Every stage from the TCP check to the bank write forwards, matched on
       flow. The expected sequence merges at the TCP check, the boundary
       state at the loop input, lane and record sequence at steer.
       Configuration acts at the loop stage.
     - pipeline model, forward, workload
   * - 3
     - A segment ends after a header's type and version bytes. They go to
       lane 1 with lane_sor, but the state between records keeps no lane, so
       the rest of the record goes to lane 3 and lane 1 holds an open record
       for good.
     - serious
     - The lane is chosen at the first header byte and kept between records
       with the header bytes seen and the length high byte (13 of 32 bits).
       A jump, retire or bad header aborts the record once any header byte
       has gone out.
     - headers, abort, messages model
   * - 4
     - With 92 bits of sideband per staged word, 64 words and four lanes need
       23,552 scan flops (8,585 um2), more than the whole cell estimate, and
       64:1 read selects on top.
     - serious
     - Only the byte count and flags are kept per entry. Flow, record
       sequence and tag go through small FIFOs per fragment, record start and
       record end, counted in the lane's credit. The cell estimate is rebuilt
       from flop counts and the hold buffers at SRAM inputs.
     - trial placement run (cells and area by unit), pressure
   * - 5
     - A flow goes out of sync at 1,000,000, and a re-arm for 1,001,800
       arrives when 1,010,000 is expected. Pass-through lasts until the
       32-bit sequence wraps, and then ciphertext is parsed as a header.
     - serious
     - Sequences are compared in serial arithmetic with a 2^31 window. A
       re-arm behind the expected sequence is refused, and the response
       carries the expected sequence. A re-arm that a segment start has
       passed is cancelled, and that segment passes through with its own
       reason.
     - rearm, messages model
   * - 6
     - A core reset alone clears the tag pointers, but the lanes keep their
       open records and unreturned completions. A stale completion for tag
       100 then marks a new record done before it is decrypted.
     - serious
     - Either reset clears the whole block. lane_flush is high through the
       reset and for a fixed time after it, and the lanes drop open records
       and unreturned completions while it is high. A completion for a tag
       that is not outstanding on its lane is dropped and counted.
     - reset_core, reset_crypto, reset_both, messages model
   * - 7
     - A header with length 40,000 wraps to 7,232 in 15 bits, so the flow
       stays in sync with every later boundary wrong. A 40,000-byte
       pass-through segment reports 7,232 bytes.
     - serious
     - A length above 2^14 + 2,048 is a bad header like a bad type or
       version. The flow goes out of sync and the descriptor gives the
       reason. Lengths in the tag entry and the descriptor are 16 bits.
     - malformed
   * - 8
     - M6 and M8 both run horizontally, so the M8 and M9 mesh reaches M6 only
       through M7, and a third of those connections would fall in the M7
       channels that the abstract shows open to the top level.
     - serious
     - M7 straps join M6 to M8 only in the unreserved two thirds. The channel
       blockages exist before the grid is built, the M6 to M8 connection gets
       a cut pitch, the abstract is written from the real M7 shapes, and the
       floorplan check fails on any supply shape in a channel.
     - floorplan check (seen to fail once on a bad input), trial placement
       run
   * - 9
     - With every SRAM input and output registered, the latency list came to
       11 cycles against the cap of 10.
     - minor
     - The header precompute runs on the beat alongside the context read,
       which gives 10 stages.
     - workload (latency check on every segment)
   * - 10
     - The loop index is itself carried in the loop, so the loop selects one
       of 32 candidate offsets, not one of 4.
     - minor
     - The loop is budgeted as the subtract, the compare, a one-hot 32:1
       select and the 4:1 case select, with the candidates computed ahead of
       it.
     - trial placement run (loop path at the slow corner)
   * - 11
     - A jump right after a fragment was flushed leaves an abort word with no
       bytes, while lane_bytes allowed only 1 to 16.
     - minor
     - lane_bytes is 0 on an abort word and nowhere else.
     - abort
   * - 12
     - A fragment defined as a record's part of one beat would flush a
       partial word at every beat.
     - minor
     - A fragment is a record's bytes within one segment.
     - workload (word count)
   * - 13
     - Segment A of flow 5 has its context write waiting, other flows
       follow, then segment B of flow 5. B's read wins the bank at edge n,
       so A's write lands at n+1 and leaves the write buffer. B merges its
       expected sequence, boundary state, lane and record sequence over the
       next three cycles, but A is no longer a forwarding source, so B is
       put out of sync or parsed with stale state. Back-to-back segments of
       one flow never reach this window.
     - serious
     - A written context stays a forwarding source after it lands in the
       bank, until every read issued before that write has passed steer (at
       least three cycles).
     - pipeline model, forward
   * - 14
     - Flow 7 has a record open on lane 2 when its sequence jumps, and the
       abort word carries tag 17. If the lane returns no completion for an
       abort, release stops at tag 17, the tags run out and seg_ready stays
       low. If the block marks tag 17 done itself and the lane does complete
       it, the late completion can hit tag 17 reused on lane 2 and release a
       record before it is decrypted.
     - serious
     - Every lane_eor that a lane accepts, aborted records and pass-through
       units included, gets exactly one completion, and the block releases
       those tags only on it.
     - messages model, abort, pressure
   * - 15
     - Four flows send 1,460-byte segments in turn with 16 KB records open on
       lanes 0 to 3. Flow 0 starts a new record mid-segment, and choice by
       most credit sends it to lane 1, which flow 1 uses. Both flows then
       feed lane 1 for about ten rounds. A round of 184 beats takes about 240
       cycles, 770 beats per 1,000 cycles (196 Gb/s).
     - serious
     - Lanes are ranked as the interface's Lane choice sets out: space this
       cycle, then at least 16 free staging entries, then fewest counted open
       records, then free staging space and index. The lane that takes the
       last piece of a record of 1,536 bytes or more also ranks for the
       flow's next record in the same beat when that record continues past
       the beat, counting one record fewer, so
       the new record stays on its flow's lane and its packer takes both
       pieces in one cycle. When such a record ends on a beat's last byte,
       its lane is exempt from the free-entry key in the next beat, so the
       flow keeps it there too. The bench's long run measures 1,000 beats
       per 1,000 cycles with four flows and with eight over 40,000-cycle
       windows, and 1,000 with eight flows in turn over 2,000 to 16,384-byte
       records and four flows over 2,000-byte records. Eight and four flows
       over 1,000-byte records measure 995 and six flows over 16 KB records 969
       (listed as misses).
     - long
   * - 16
     - Only crypto_rst_n is asserted while the core domain runs. The pin
       reaches core flops as a synchronous reset straight from an
       asynchronous source, so one edge can clear some flops, miss others and
       leave some metastable, and desc_valid can rise over partly cleared
       state. Static timing does not see it, and RTL simulation resets every
       flop on one edge.
     - serious
     - Each pin is synchronized into both domains, for assertion as well as
       release. Each domain's internal reset is the OR of the two, registered
       once more and timed as an ordinary path. The minimum reset length
       counts the added cycles.
     - reset_core, reset_crypto, reset_both, trial placement run (reset
       paths timed)
   * - 17
     - The plan reserved 1,068 M7 tracks in ten channels over 205 um, a third
       of the first estimate's core width. The frozen core is 278.6 um wide,
       so that is 24.5% of its tracks, against the third that the
       requirements ask for.
     - serious
     - The plan's figures were stale; the floorplan stage sizes the channels
       from the die width. The plan now gives its log: on the frozen outline
       14 channels, 1,484 of 4,450 tracks (33.3%).
     - floorplan log and floorplan check of runs/011
   * - 18
     - With the westernmost bank flush with the west core edge the ``seg_*`` pins
       have about 115 um. 319 pins at the plan's 0.46 um on M4 need 147 um.
     - moderate
     - The pins alternate M4 and M6 at 0.358 um (0.72 um a layer) from 2.16
       to 116.50 um on the frozen outline; the plan's table now gives that.
     - floorplan log and floorplan check of runs/011
   * - 19
     - The plan's packer bands of 36.5 um came from the first estimate's
       146 um east edge; four of them cannot all lie below the bank row.
     - moderate
     - The floorplan fixes only each lane's pin band on the 200 um east edge
       (about 50 um); the placer puts the packers. The plan says so.
     - placement of runs/011
   * - 20
     - The plan cited one run for the reverted RTL round and for the new
       bank row, with no placement of the frozen RTL on the new row.
     - moderate
     - runs/011 places the frozen netlist on the new row and records WNS,
       overflow and utilization (+16.1 ps, 0, 57%).
     - runs/011
   * - 21
     - The east-edge pitch (0.155 um over 146 um) was that of the first
       estimate.
     - minor
     - The plan gives the frozen edge's 0.213 um over 200 um from the
       floorplan log.
     - floorplan log of runs/011
   * - 22
     - The IR paragraph named the north-west corner as the densest macro
       load, which the new row no longer puts there.
     - minor
     - The plan names the second bank pair with the north pool, 20 mW within
       x 145 to 230 um.
     - IR drop check of the first whole sign-off run
   * - 23
     - The measured-figures table read as if 20,633 um2 included the
       macros.
     - minor
     - It now gives 20,632 um2 of cells plus 8,193 um2 of macros.
     - synthesis of commit efda31e
   * - 24
     - Each packer is to send the four macro copies of the write arbiter
       their own copies of have_a and the queue's empty flag. Both are
       written as one 4-bit register loaded with a replicated value, and
       the wreduce pass of synthesis cuts each to one flop whatever its keep
       attribute ("Removed top 3 bits (of 4)"). Run 022's netlist has one have_a_copy
       and one empty_copy per packer, with wr_macro_valid[1] to [3] and
       wr_macro_flags[2] to [7] buffered from copy 0, so the four macro
       copies share one register and one select net again. The backlog
       copies, one register per element, survive. No check sees this,
       because the copies are equal in function.
     - moderate
     - Each copy of have_a, of the empty flag and of the backlog is now a
       register of its own, declared per macro copy, and each pool's write
       and read enables, which synthesis had cut to two and three flops for
       four macros in the same way, are one register a macro. The own check
       of copy registers counts them per unit in the synthesized netlist and
       traces their loads. Copy m may reach only macro m's bits of the
       packer outputs, and each macro's enable pins must come from its own
       enable register alone. It fails on run 022's netlist (have_a_copy 1
       of 4 in every packer, write_enable 2 of 4 and read_enable 3 of 4 in
       every pool) and on one in which lane 0's loads of copies 1 to 3 are
       moved onto copy 0. Simulation assertions hold the enables of each
       macro pair equal. Bench 16 of 16, coverage, mutants (the same seven
       survivors, renumbered) and latency (10 cycles) pass, with 146,963
       logic cells.
     - run 022's synthesized netlist; synthesis of the fixed RTL; check
       self-test
   * - 25
     - The plan gave the boundary-state merge at the loop input to the
       context pipeline and said nothing of where the loop registers' next
       values are formed. After the move they are selected in the scanner
       from terms, checked context and loop register fields that the context
       pipeline sends it, and the loop register ends in that AND-OR level.
     - minor
     - The plan's unit table and loop paragraph now say so, including the
       install's clear of bytes left and header bytes.
     - bench, all 16 items on the current RTL; latency 10 cycles
   * - 26
     - Flow 210 is retired with a record open, so its bank word keeps bytes
       left. It is installed and data follows right behind. The install must
       clear st_left and st_hdr in the select now in the scanner. A copy of
       the scanner with that clear taken out (st_from_pass for st_take_pass
       in left_next and hdr_next) passes all twelve bench runs, so the bench
       and mutants do not guard the clear. By reading, the data would be
       parsed with the stale bytes left. The RTL bench starts every SRAM at
       zero, so it never shows a stale word from power-up either.
     - moderate
     - The abort run now retires 90 flows with a partial header or an open
       record and installs each again, with data right behind the install
       (9, 14 and 14 of 15 for installs of one, two and three beats) or a
       few cycles later, checked against the model. With the context
       pipeline's clear of its loop register taken out, it fails on its
       first flow. The scanner copy without its clear still passes every
       run: two first beats on one context bank always have a free cycle
       between them, so the stale value that the install's pass loads is
       replaced from the cleared loop register before any pass reads it
       (traced over 363 such passes). That select's clear is kept, and its
       mutant is recorded as equivalent at the ports, by that trace and by
       reading, not by a proof. SRAM contents at power-up are not covered
       by the RTL bench, which starts them at zero.
     - bench 16 of 16 with the new step; the mutants of both clears
   * - 27
     - Two lanes of one pool that want one macro pair in the same core cycle
       meet on a resource, and the arbiter decides between them by backlog.
       The interface document lists the crypto-side case only, not this one.
     - minor
     - The interface document's table of meeting requests now has the
       write-side case, in which one lane writes first and the order between
       the lanes is free, beside the read-side case.
     - not covered (timing only at the ports)
   * - 28
     - Worked with no fault: a header split across beats and across
       segments through the moved select; a re-arm restart after an
       out-of-sync segment; back-pressure on lane 0 with lane 1 of the same
       pool writing; a reset in mid-record, where the copies reset with
       their originals and the unreset open_left and open_hdr are loaded
       on the same edge as st_left and st_hdr before any pass reads them;
       scan shift, where the added flops join the core chains and the copies
       may differ only until the reset that starts functional mode.
     - none
     - none needed: the copies are loaded on the same edges from the same
       values, and the select is the old one moved
     - bench 16 of 16 and latency 10 cycles on the current RTL
   * - 29
     - The copy-register check counted flops by name only. A netlist in which
       lane 0's loads of copies 1 to 3 were moved onto copy 0, so that one
       flop again drove every macro's valid, passed it.
     - moderate
     - The check now traces each copy forward and fails unless it reaches
       only its own macro's bits, and each macro's enable pin comes only from
       its own flop. It runs in CI after synthesis.
     - the check's self-test: the rewired netlist, run 022's netlist, a
       removed copy and an unparsed netlist all fail it
   * - 30
     - The pools' per-macro enables are equal in pairs, and no assertion
       said so.
     - minor
     - Assertions compare each pair's write enables and read enables. The
       simulator merges equal read-enable flops, so those two compile to
       nothing until the RTL makes the enables differ.
     - bench 16 of 16
   * - 31
     - Worked with no fault: reset values, next values, clocks and resets of
       every copy and enable against the registers they replace, the pair
       clocks' gating, scan, and the legality of one always_ff per bit of a
       vector with constant indices (Verilator lint, slang). The timing gain
       of the copies was not measured.
     - none
     - none needed
     - netlist traces of the synthesized fixed RTL
   * - 32
     - One lane's port is held not ready while records keep arriving for its
       pool partner. With a shared pool the held lane takes every free block,
       and the input stops on the partner's next piece although that lane
       drains.
     - major
     - Blocks stay free for a lane that holds fewer than two, two less those
       it holds (interface, Lane choice), so each lane always reaches two
       blocks.
     - bench forward run: the partner's units leave while its partner is
       held, and the stop point moves by exactly 16 beats beside a partner
       holding six blocks
   * - 33
     - Both lanes of a pool finish a block in the same cycle and one block is
       free. The specification did not say which lane takes it, so no test
       could hold the choice.
     - minor
     - The lane that holds fewer blocks takes it, lane 0 on a tie (interface,
       Where requests meet).
     - bench stop-point case for lane 1's side; lane 0's side is reached
       only by chance (Open items)
   * - 34
     - A freed block is taken again and written while the macro still reads
       the last word of its previous entry.
     - major
     - A block is freed only once the synchronized read pointer has passed
       its last entry, so a write port reaches it again at the earliest five
       core cycles after the read of its last word was issued, and the macro
       performs that read one crypto cycle after the issue (plan, Staging and
       lanes).
     - the bench's lane data checks in every run, at the specification's
       clock periods; no run varies the clock ratio
   * - 35
     - The specification said a lane takes its next block as it starts it,
       and the RTL takes it when the current block is full. A lane's free
       count, and so lane choice, differs between the two readings.
     - minor
     - The interface now says that a lane takes its first block after reset
       and its next in the cycle it writes its current block's last entry.
     - bench lane-choice case with a short pool, whose 36-beat row changes
       lane under the other reading
