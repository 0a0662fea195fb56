Run 034: shared staging (RTL of commit e31c8b5)
===============================================

With fixed halves each lane could use only 32 of its pool's 64 entries, and
five rate windows of the bench stopped the input while the other half of the
lane's pool stood empty. Run 034 is the change of the staging pools to
shared entries, the bench cases that go with it, and the layout of that RTL
with the flow of commit 029f743 (``make groute`` at THREADS=8 on a build
folder that started empty).

Designs tried
-------------

Three pools were built and measured. The rate figures are the bench's, run
by hand on Verilator builds of each RTL (long run seed-1 windows, and the
``mixed`` and ``turn`` runs for more seeds). Logic cells are synthesis's
(ORFS, whole block), buffers and ties aside.

==========================  ==========  ========  ========  =========  =============
pool                        logic       1460x     16 KB     6 flows    1,000-byte
                            cells       1460      random    in turn    records in
                                        seeds     seeds                turn, 8 and 4
                                        1 to 4    1 to 8               flows
==========================  ==========  ========  ========  =========  =============
fixed halves (264d25f)      148,086     851-952   730 (1)   969        995, 995
shared by entry (571a0a8)   164,737     982-996   814-879   1,000      1,000, 1,000
blocks of four (e31c8b5)    147,977     980-999   818-851   987        1,000, 1,000
==========================  ==========  ========  ========  =========  =============

Allocation by entry kept, for each lane, the addresses of its entries in a
64-slot list and read them through mux trees, and missed the size limit of
150,000 logic cells by 14,737. Blocks of four entries cut the lists to 16
slots of 4 bits. The flags of a block's entries are written through the lane
that owns the block, and every flop array of the pool (entry flags, block
lists and the sideband FIFOs) is read through a one-hot AND-OR tree. Those
two changes took a pool-alone synthesis (Yosys and ABC on the LVT slow
libraries, no buffering) from 15,511 to 12,424 cells, against 11,966 with
fixed halves. Blocks of two gave 13,790 there, which would have put the
block over the limit.

Where the input still stops
---------------------------

A monitor beside the bench (not in the repository) counted, in every cycle
in which seg_valid was high and seg_ready low over whole runs of seeds 1 to 4,
which lanes had no space and what their pools held:

==========================  =======  ================================================
mix                         cycles   lanes without space
==========================  =======  ================================================
16 random flows, 16 KB      30,848   hold 13.1 to 13.4 of 14 blocks on average, the
                                     partner under two blocks in 92 to 94% of cycles
16 random flows, 1,460      774      lanes 0, 1, 3 hold 11.9 to 13.2 blocks, partner
                                     under two in 82 to 93%; lane 2 holds 6.5 beside
                                     a partner with 8.5
6 flows in turn, 16 KB      1,030    lane 1 holds 3.0 beside a partner with 12.2;
                                     lane 3 holds 8.2 beside a partner with 7.7
==========================  =======  ================================================

The random mixes stop on runs of segments to one lane that exceed a whole
pool, and the six-flow mix where busy flows sit on both lanes of one pool.

Bench
-----

The bench's lane-choice cases that assumed a fixed half per lane were
rewritten to the shared rule (the full-pools case starts from a reset, so
that each lane begins on a fresh block; the long-last-piece and unaligned
cases check the same things with the new counts), and three checks were
added inside the run ``+test=forward +then=abort``:

- with every lane held, a lane in a fresh pool stops the input after 60 to
  70 beats (56 entries in its pool and 4 in its packer, and up to 10 beats
  in the pipeline), and exactly 16 beats earlier beside a partner holding
  six blocks;
- a lane held with an open record never stops its partner, whose units
  reach and leave the partner's port;
- a pool that is short decides the lane by the fewer of the two free counts.

Each new check failed once on a wrong expected value, and a copy of the RTL
with a wrong reserve and a free count by written entries only hung on the
bench's watchdog. ``make bench`` on commit 8275efb passed bench (16 of 16),
coverage (3 of 3, nothing unreached) and mutants (2 of 2; survivors 17, 24
and 25, control 95, 96, 99, 104 and 110). Survivors 17 and 25 are new with
this RTL. Four credit rows were then added (lanes 0 and 1 at 22 and 20
beats and swapped, lanes 2 and 3 at 17 and 21), each seen failing on a wrong
expected lane, and ``make bench`` on commit 7c69022 passed the same five
groups with the same survivors. Survivor 25 lies on lane 0's room-based
result path (traced in the mutated netlist), which those rows never make
the lower count. A fifth row (lane 0 at 4 beats, lane 1 at 36, lanes 2 and 3
at 16, the unit on lane 0) makes it the lower count, and ``make bench`` on
commit 49d6713 catches survivor 25 in the run ``forward +then=abort``
(bench 16 of 16, coverage 3 of 3, mutants 2 of 2; survivors 17 and 24,
control 95, 96, 99, 104 and 110). Survivor 17 is argued equivalent in the
README's Open items. ``make latency`` gives 10 cycles.

Layout
------

``make groute`` (THREADS=8) from an empty build folder. Synthesis took 11
minutes and gave 162,607 cells, 14,630 of them buffers or ties, and
21,398.7 um2 of cells (run 033: 162,663 and 21,150 um2). Stage figures, slow
corner for setup and fast for hold, from the stages' logs:

==============  ==========================  ==========  ===============================
stage           core_clk setup WNS          hold WNS    other
==============  ==========================  ==========  ===============================
placement       -58.4 ps                    --          crypto_clk +49.3 ps (ideal
                                                        clocks), SLVT 4.7%, 28.1 min
tree, before    -96.1 ps over 213           -64.6 ps    worst u_seg_in beat_first to a
repair                                                  context bank's write-data gate
tree            -29.9 ps over 68            +8.2 ps     6,145 hold buffers, 30 slew
                                                        pins, crypto_clk +65.4 ps,
                                                        41.6 min
global route,   -56.4 ps over 139           +4.1 ps     no overflow, 1,807 slew pins
before repair
global route    -43.6 ps over 82            -14.4 ps    no overflow, 208 hold buffers,
                                                        7 slew pins, crypto_clk
                                                        +100.1 ps, SLVT 5.1%, 46.4 min
==============  ==========================  ==========  ===============================

Run 033 read -3.4, -2.8 and -1.8 ps at the same three stages. The failing
paths of run 034 are the context pipeline's record-length loop, which the
staging change does not touch: at the global route st_hdr[0] through the
scanner to st_left[5] (-43.6 ps) and ls_left[7] (-41.5 ps). The worst path
spends 114 ps in six buffers in a row inside the scanner (rebuffer5766 and
wire1643 to wire1647), a long net. The RTL of the loop is the same as run
033's, so the difference lies in where placement put the loop's cells; run
033's path was not compared with it. The path's cells lie at x 93.6 um
(u_scanner _29242_), then 32.3 and 30.1 um (_29291_, _30219_), then back east
through 40 to 90 um and north from y 70 to 112.6 um at its last gate
(_39960_): the loop crosses about 60 um of the scanner and back within one
cycle. crypto_clk's worst path at
the tree, +65.4 ps, runs from a pool's read pointer through the head block's
list slot and the entry flags to the Gray read pointer, on a read pointer
flop with 311 ps of output slew.

A detailed route from a global route 43.6 ps short would not be judged, so
run 034 stops at the global route. Not run: detailed route, ECO, fill, GDS,
views, gate-level simulation of either netlist of this RTL, and sign-off
beyond size (2 of 2 on the synthesis) and the bench groups.

On the global-route database, ``signoff run --only crossings,structure``
passed crossings (7 of 7, the new list slots under the qualified scheme) and
structure (6 of 6), and ``make early fpcheck`` passed its five sign-off
groups (placement, exceptions, constrained, sdc and the early checks) and
every floorplan check (16 chains of 1,686 to 1,887 flops, 29,790 scan
flops).
