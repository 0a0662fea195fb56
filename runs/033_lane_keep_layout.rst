Run 033: make signoff of the lane-keeping RTL (commit 264d25f)
==============================================================

Run 033 is ``make signoff THREADS=8 ROUTE_THREADS=12`` in a clone of the
project, first at commit 80cde65 and then moved forward to commit 87aa55d
before its global route. Between those commits only the testbench, the
documents and two flow scripts changed, and the stamps hash the content of
each stage's inputs, so synthesis, floorplan, placement and the clock tree
came from commit 80cde65's tree and were up to date at commit 87aa55d. The
RTL is that of commit 264d25f: run 031's RTL with the lane kept at every
boundary of a record of 1,536 bytes or more (run 032).

Flow changes against run 031
----------------------------

- Tie fanout. Synthesis leaves one TIELOx1 in the scanner that drives 41
  register D pins and an AO222 input, spread over 158 um of placement.
  No repair reaches a tie net, so run 031's sign-off read 18 pins on that
  net over the slew limit at every corner, worst 0.509 ns against 0.32 on
  u_scanner table_q[33][21] D. At the slow corner two more pins failed,
  the B inputs of two OR3 cells in the context pipeline, whose cause was
  not read. The global-route stage
  now gives every load of a TIELO a tie cell of its own beside it before
  the first route (repair_tie_fanout, then detailed placement). On run
  031's tree database this made 42 ties, with at most 1.3 um of
  displacement. The eight TIEHI cells drive the write masks of their own
  staging macro, within 9 um, and stay.
- ECO hold margin. Run 031's ECO repaired hold with 5 ps to spare and read
  +5.0 ps after it, but sign-off read -1.7 ps on scan_in[2] to u_ctx_store
  g_bank[1].wdata_q[120] SI at the fast corner. The ECO now counts and
  repairs hold endpoints below 12 ps.

Synthesis
---------

162,663 cells, of which 14,577 buffers or ties, so 148,086 logic cells
(run 031: 148,019), and 21,150 um2 of cells.

Stage figures
-------------

From the stages' logs, slow corner for setup, fast for hold:

==============  ==========================  ==========  ==============================
stage           core_clk setup WNS          hold WNS    other
==============  ==========================  ==========  ==============================
placement       -3.4 ps                     --          SLVT 3.1%, 20.1 min
tree, before    -69.2 ps                    --          worst u_scanner table_q[24][16]
repair                                                  to u_ctx_pipe ls_left[4]
tree            -2.8 ps over 1              +5.8 ps     6,788 hold buffers, 2 slew
                                                        pins, SLVT 3.4%, 51.6 min
global route,   -33.7 ps over 52            -3.5 ps     no overflow, 1,285 slew pins
before repair
global route    -1.8 ps over 2              -6.9 ps     no overflow, 628 hold buffers,
                                                        2 slew pins, SLVT 3.6%,
                                                        44.0 min
==============  ==========================  ==========  ==============================

Every stage misses its guard band (80, 50 and 25 ps), by more than run 031
did (+21.6, +18.6 and +17.4 ps). The tie split made the global-route
stage's first route end after 16.9 minutes (run 031: 11.6).

The split left 50 tie cells, against 11 before it.

Detailed route
--------------

The detailed route (12 threads, six passes) began at 00:01 and took
132.0 minutes (run 031: about 156), at a peak of 47.8 GB:

=====  ==========  ===========
pass   violations  minutes
=====  ==========  ===========
0      54,266      36.2
1      8,493       43.9
2      6,339       25.2
3      154         11.6
4      6           1.0
5      1           0.1
=====  ==========  ===========

Extraction and ECO
------------------

From the ECO stage's own extraction of the routed database, before any
edit: core_clk setup +7.3 ps at the slow corner with no failing endpoint,
hold -28.8 ps at the fast corner, and 14 slew pins. crypto_clk reads
+189.1 ps setup and +3.9 ps hold. Hold endpoints by slack at the fast
corner (the same with the test pins held or free):

===============  =========
slack below      endpoints
===============  =========
-20 ps           1
-10 ps           10
-5 ps            117
0                412
+5 ps            714
+12 ps           2,112
===============  =========

By register group, the failing ones lie in the packers (155), the context
banks (109), the staging pools (64), the reorder macros (33), steer
(31), the context pipeline (15) and the context store's rows (5). The worst is g_lane[1] packer fill[4] to mask[18], whose capture
clock arrives 91 ps after the launch clock. The global route had read
-6.9 ps of hold (estimated parasitics).

The 14 slew pins lie on ordinary logic nets, most of them OR3 and AO22
gates in the context pipeline (worst 0.378 ns on u_ctx_pipe _10364_ B).
Every TIELO of the routed database drives one load, so the tie split
removed the net behind run 031's slew failures.

The first ECO counted hold endpoints under its 12 ps margin against the
1,000 that an ECO takes on, so it left hold alone (2,112) and only
repaired slew (16 buffers on 9 nets). Its ECO route was stopped. The ECO
now decides by failing endpoints (412) and repairs every endpoint under a
margin of 10 ps.

The second ECO (22.6 minutes) repaired 1,295 hold endpoints under 10 ps,
to +10.0 ps in the repair's own view, and 9 slew nets with 16 buffers and
one resized cell. The repair's log reports 123 hold buffers, but a
comparison of the databases before and after the edits finds 1,632 new
cells (1,616 BUFx2, 15 BUFx6f and one BUFx12f) and no other cell moved.
The legalisation placed the 1,633 new and resized cells (at most 13.8 um
from where the repair put them), and 3,193 nets are to be routed again
(run 031's ECO: 61 cells, 110 nets).

ECO route
---------

The first ECO route began at 03:08. Its first pass left 2,226 violations
after 25.2 minutes and its second 226 after 26.6, at a peak of 47.8 GB;
it then stopped on DRT-1231 (no access point for the D pin of
u_ctx_store g_row[25].valid_row[1]), as run 031's first ECO route did on
another pin. The handler cleared 5 nets at that pin and started a second
try at 04:12, which ended unfinished with the build machine's session.

``make signoff`` in the same clone, started again the next day, found every
stage through the ECO edits up to date by its stamps and ran the ECO route
afresh at 04:50. Its first try repeated the earlier one exactly at the
pinned 12 threads: 2,226 violations after the first pass, 226 after the
second, and the same DRT-1231 stop on the same D pin at 06:03. The handler
cleared the same 5 nets and started the second try at 06:05.

While that try ran, the make process was stopped (the ECO route step ran on) and started again,
once the ECO route step had finished, from commit d4ebd51 (the Makefile of commit 029f743), whose Makefile
runs every Yosys on one thread (the sign-off's mutant check had crashed in
Yosys in CI). No stage's script or input changed with it.

The second try routed the 3,193 nets clean: 2,252 violations after the
first pass, then 221, 187, 6 and 0, in 73.6 minutes with pin access, at a
peak of 47.8 GB (58.2 minutes of routing). The handler reported no signal
net left without wires.

ECO report
----------

The ECO report extracts the routed database and times it at each corner
(9.8 minutes):

================================  ==============================
core_clk setup, slow corner       +7.2 ps, no failing endpoint
core_clk hold, fast corner        +5.3 ps
crypto_clk setup / hold           +189.1 ps / +10.0 ps
slew pins over the limit          1 (no load miss)
SLVT                              6,204 of 176,059 cells (3.5%)
utilization                       34,487 um2 of cells, 61%
================================  ==============================

Setup is 0.1 ps below the extracted route's +7.3 ps, and hold rose from
-28.8 ps over 412 endpoints to +5.3 ps, short of the 10 ps that the repair
gave in its own view (estimated parasitics on the new buffers' nets). The
14 slew pins of the extracted route are down to one.

Fill (41 s), GDS (48 s), the layout picture and the views (6.2 minutes a
corner, side by side, then 3.6 minutes for the functional mode's netlist,
abstract and SDC) followed.

Sign-off
--------

The whole sign-off run (``make signoff`` with ``SIGNOFF_ARGS=--record``,
-j 8) started at 07:43 beside the project's own checks. Its groups, in the
order they ended:

==============  =============  ==================================================
group           result         note
==============  =============  ==================================================
design          14 of 14
size            2 of 2
structure       6 of 6
equiv           6 of 6         scan_en and scan_mode at 0
bench           16 of 16       the runs took 161 s in all
coverage        3 of 3
gatesim         14 of 24       the long run on the final netlist had no verdict
                               after 20 minutes; the other final-netlist runs
                               were then not started
crossings       7 of 7
lvs             7 of 7
grid            7 of 7
placement       4 of 4
drc             3 of 3
rtl             7 of 7
mutants         2 of 2
power           4 of 4
macros          15 of 15
ir              2 of 2
electrical      11 of 13 open  u_ctx_pipe _10360_ B 0.3216 ns against 0.32 at
                               the slow corner, func and shift
parasitics      3 of 3
slack           34 of 36 open  hold -3.4 ps at the fast corner, func and shift,
                               on four scan inputs (scan_in[10] to u_ctx_store
                               g_bank[2].wdata_q[124] SI, 10.9 ps in all);
                               setup met at every mode and corner
corners         11 of 11
exceptions      3 of 3
constrained     19 of 19       core_rst_n and crypto_rst_n timed by
                               set_max_delay alone
clocks          16 of 16
sdc             23 of 23
==============  =============  ==================================================

The bench's long run (with same64 after it) measures twelve rate windows in 414,060
cycles (442,770 with the window added since). The synthesized netlist ran
it in 217 s. Run 031's final netlist ran at 0.25 us of simulated time a
second, so the final netlist needs about half an hour, beyond the default
time-out. The sign-off configuration now sets ``patience = 3``, and
``signoff run --only gatesim`` of commit ab60f85 (the same RTL, the bench
with the 4 x 1,000 window) on run 033's build passed 24 of 24 items in
4,606 s.

The four hold misses run from scan-in ports to the first flop of their
chains, as run 031's one miss did (-1.7 ps). The ECO's own view, which
reads the same SPEF, put hold at +5.3 ps or better, so the ECO's model of
the ports is not the sign-off's. It was not traced.

The project's own checks (``make signoff-own``) passed 8 of 12. scan_shift,
reset_x, copy_registers, slvt_share (3.5%), utilization (61.0% now),
pins_channels, clock_slew (nothing to hold) and netlist_equiv (66,169 of
66,169 points) passed. guard_bands, rc_correlation (89.2% within 5%, 90%
needed), wns_correlation (crypto_clk 35.9 ps apart) and timing_model (scan
setup 42 to 53 ps apart) failed.

The timing audits of the slow corner took 34 and 36 minutes a mode, and
the routing group then checked tile by tile. The last groups:

==============  =============  ==================================================
routing         6 of 6
goals           21 of 28 open  the seven rate windows with pending rows (the
                               4 x 1,000 window is not in this bench)
record          N/A            45 figures written to runs/signoff.csv
==============  =============  ==================================================

::

    SIGNOFF FAIL lombok_trs (not signed off): 23 passed; failed: gatesim;
    open: slack, electrical, goals; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The run took 3 h 54 min. Gatesim, the one failed group, passed 24 of 24
under patience 3 in a run of its own, and every other group that did not
pass is on the pending list. SIGNOFF PASS needs the four scan-input hold
paths and the one slew pin mended by an ECO, and the rate windows met.
