# Lombok-TRS

Lombok-TRS is the TLS record steering unit of a storage DPU's receive path.
It takes TCP segments from one 200 Gb/s port as 256-bit beats, finds the TLS
records in them, sends each whole record to one of four crypto lanes and hands
the storage protocol engine one 64-bit descriptor per record, in dispatch
order. It is one flat block (`lombok_trs`) on ASAP7 with 14 SRAM macros, a
1.0 GHz core clock and an asynchronous 800 MHz crypto clock. The RTL is
SystemVerilog, synthesis runs through OpenROAD-flow-scripts, and the physical
stages from floorplan on are our own Tcl scripts.

![final layout by unit](runs/layout_units.png)

The picture is run 033's final database (runs/033_lane_keep_layout.rst, RTL of
commit 264d25f), drawn by flow/scripts/unit_png.tcl: SRAM macros dark with their pin edge in red,
the M7 channels as pale vertical bands, ports in green at the die edge, and
every cell in its unit's colour.

| colour | unit | colour | unit |
|---|---|---|---|
| grey | seg_in | teal | steer |
| blue | scanner | green | packers (four lanes) |
| purple | ctx_pipe | orange | staging pools |
| magenta | ctx_store | yellow | completion FIFOs |
| brown | reorder | black | desc_out |

runs/layout_route.png is M2 to M7 of the GDS of run 033, drawn by
flow/scripts/layout_png.py.

**Status: not signed off; release 1.0 not made.** Run 027
(runs/027_clean_clone.rst) is one `make signoff` from a clean clone of
commit 9cd341c (the RTL of commit ee13958), at the pinned thread counts, on
a build machine whose build folder started empty. Synthesis to the views
took 3 h 34 min and the whole run 5 h 36 min; it ended SIGNOFF FAIL (22
groups passed; crossings, clocks, electrical and record failed; slack and
goals open). It needed one thing added to the machine by hand: a 32 GB
swap file, since the detailed route took 47.8 GB resident and up to 6.9 GB
of swap on this 48 GB machine (open). Its sign-off run fails on two items
of the sign-off configuration and on its record of figures, all corrected
since (a crossing entry that named registers the current synthesis no
longer has, the electrical pending row, which nothing fails under any more,
and runs/signoff.csv, which held run 016's figures), and is open on setup:
-7.9 ps over 6 endpoints at the slow corner. Its clocks group fails: 126
of 29,346 clock pins are over the specification's 60 ps of clock slew at
the typical corner (worst 104.9 ps), which its flow did not hold (open).
Run 029 (runs/029_rtl_repairs.rst) is `make signoff` of commit 31aa1b4,
which holds the RTL of commit 78876aa (a header byte 3 above 0x48 fails in
its own beat, and seg_ready and lane_flush follow the internal resets) and
the tree stage's clock slew repair. It is routed (1 router violation left
after the ECO route) and misses setup by 53.7 ps over 85 endpoints at the
slow corner and hold by 21.4 ps on one endpoint after its ECO, on the same
record-length loop, so it cannot sign off. Its sign-off's clocks group
passes (no clock pin over 60 ps of slew, where run 027 had 126). The RTL of
commit 4b573ff adds the sustained-rate repair, and commit 264d25f keeps a
flow's lane at every boundary of a long record (1,000 beats per 1,000 cycles
on every rate window of the bench but the four mixes of Open items). Run 031
(runs/031_rate_repair.rst) is `make signoff` of commit 4b573ff, with hold
repair at the tree and the global route no longer allowed to cut into
setup. It is the best layout so far: after its ECO, core_clk setup is
+7.2 ps at the slow corner and hold +5.0 ps at the fast corner by the ECO
stage's own extraction, with 20 pins over the slew limit and no router
violation. Its sign-off run stopped before its verdict. It had passed design,
size, structure, equiv, bench (16 of 16), coverage, gatesim (24 of 24),
mutants, crossings, rtl, lvs, grid, drc, parasitics and corners; slack was
open only on one scan-input hold path (-1.7 ps, setup met everywhere) and
electrical failed on 18 to 20 slew pins, 18 of them on one tie net and two on context-pipeline gates at the slow corner; the remaining
groups (clocks, routing, goals and others) did not run. Run 033
(runs/033_lane_keep_layout.rst) is `make signoff` of the RTL of commit
264d25f with the flow of commit 7c49837, which splits the scanner's tie net
before the first route (18 of run 031's 18 to 20 slew pins lay on it) and
repairs hold in the ECO to 10 ps. It is the layout of the current RTL and
the best so far: routed with no router violation after its ECO route, and
by the ECO stage's own extraction core_clk setup +7.2 ps at the slow corner,
hold +5.3 ps at the fast corner and one pin over the slew limit. Its
sign-off run (flow files of commit d4ebd51, which differ from 7c49837 only in
the Makefile's single-thread Yosys and in records) passed design, size,
structure, equiv, bench (16 of 16), coverage, crossings, lvs, grid,
placement, drc, rtl, mutants, power, macros, ir, parasitics, corners,
exceptions, constrained, clocks and sdc. Its gatesim failed
because the bench's long run had not ended on the final netlist within
the default 20-minute time-out; the sign-off configuration now sets
patience 3, and `signoff run --only gatesim` with it (commit ab60f85,
whose bench adds one window) passed 24 of 24 on run 033's netlists. Slack is
open on hold, missed by up to 3.4 ps at the fast corner on four scan-input
paths (scan_in to a first chain flop) as in run 031, with setup met at
every mode and corner, and electrical on one pin at 0.3216 ns against the
0.32 ns slew limit at the slow corner; both have pending rows. Routing passed
(6 of 6), and goals are open on the seven rate windows of Open items. The
run ended SIGNOFF FAIL after 3 h 54 min (23 groups passed; failed:
gatesim; open: slack, electrical, goals), and it renewed runs/signoff.csv
(setup +7.6 ps, hold -3.4 ps, 172.0 mW).
A figure of this README comes from run 031 or run 033 only where its row
names it. Release 1.0
waits for a clean run.

Run 033 by stage (core_clk setup at the slow corner, hold at the fast
corner, from the stages' logs; crypto_clk stays above +150 ps):

| stage | setup | band | hold | other |
|---|---|---|---|---|
| placement | -3.4 ps | 80 ps | | SLVT 3.1% |
| clock tree | -2.8 ps over 1 endpoint | 50 ps | +5.8 ps | 6,788 hold buffers, 2 slew pins |
| global route | -1.8 ps over 2 endpoints | 25 ps | -6.9 ps | no overflow, 628 hold buffers, 2 slew pins |
| detailed route, extracted | +7.3 ps | none | -28.8 ps over 412 endpoints | 1 router violation after six passes, 14 slew pins |
| ECO edits, before their route | not measured | none | +10.0 ps in the hold repair's own view | 1,632 new buffers (hold and slew), 3,193 nets to route again |
| after the ECO (edits and route) | +7.2 ps | none | +5.3 ps | ECO route clean (second try), 1 slew pin, SLVT 3.5%, 61% utilization |

Run 031 by stage (core_clk setup at the slow corner, hold at the
fast corner, from the stages' logs; crypto_clk stays above +125 ps):

| stage | setup | band | hold | other |
|---|---|---|---|---|
| placement | +21.6 ps | 80 ps | | SLVT 2.2% |
| clock tree | +18.6 ps | 50 ps | +3.7 ps | 6,278 hold buffers, 4 slew pins |
| global route | +17.4 ps, no failing endpoint | 25 ps | -9.1 ps | no overflow, 17 slew pins |
| detailed route, extracted | +7.3 ps | none | -10.4 ps | 3 router violations after six passes, 48 slew pins |
| after the ECO (edits and route) | +7.2 ps | none | +5.0 ps | ECO route clean (second try), 20 slew pins |

Each of the first three is the best figure of any run at its stage, and
each still misses its guard band (runs/031_rate_repair.rst).

In every timing figure of this README, paths into and out of the 14 SRAM
macros are timed on the macros' typical-only Liberty at every corner, with
their clock to output derated by 10%, so the slacks of those paths are
estimates.

Run 027 by stage (core_clk setup at the slow corner against each stage's
guard band, hold at the fast corner; crypto_clk is above +99 ps at every
stage):

| stage | setup | band | hold | other |
|---|---|---|---|---|
| placement | -5.2 ps | 80 ps | | SLVT 4.1% |
| clock tree | +3.4 ps | 50 ps | -0.9 ps | 5,968 hold buffers, 28 slew pins |
| global route | -3.7 ps over 2 endpoints | 25 ps | -13.8 ps | no overflow, 11 slew pins |
| detailed route, extracted | -23.4 ps over 35 endpoints | none | -11.6 ps | 3 router violations after six passes, 113 slew pins |
| after the ECO (edits and route) | -8.7 ps over 6 endpoints | none | +1.7 ps | ECO route clean, 2 slew pins |
| sign-off | -7.9 ps over 6 endpoints | none | met | no slew or load miss, DRC and LVS pass |

Every stage still misses its band, and the worst paths are still the
context pipeline's record-length loop from st_hdr through the scanner
(runs/025_gate_families.rst). The history of the closure work is in
runs/runs.rst and the records it lists.

## RTL freeze

The RTL is frozen at commit 42e7f00: the RTL of commit efda31e with one fix,
the packer's byte rotation, which gate-level simulation of the synthesized
netlist showed wrong in every run (synthesis read an index past the beat as
zero where Verilator wrapped it). A third timing round placed 136 ps worse
and was reverted (runs/009). From here on an RTL change needs a reason from a
report, a review finding or a failing test. Three changes since have one:

- commit bf25b88, run 021's failing-endpoint report (236 of 325 failing
  endpoints at the global route started at the packers' have_a, 67 at the
  context pipeline's st_left[4]); it copies registers and registers one
  exactly equal value, and leaves units, pipeline, latency and every output
  cycle as they were (runs/022_closure_flow.rst);
- commit 78876aa, failing bench cases: a header byte 3 above 0x48 fails in
  its own beat, seg_ready falls with the core internal reset, and lane_flush
  follows the crypto internal reset in scan mode (runs/029_rtl_repairs.rst);
- commit 4b573ff, the bench's rate windows (targets table): lane choice
  counts a record held open between segments only when its length is 256 or
  more, the lane that takes the end of a record of 2,048 bytes or more can
  take the flow's next record in the same beat, lanes with fewer than 16
  free staging entries rank last but one, and the packer loads its partial
  entry through byte-wide clock gates (runs/030_rate_trial.rst for the
  trial; 148,019 logic cells by the synthesis report, against 146,230 at
  commit 78876aa). The latency stays 10 cycles;
- commit 264d25f, the bench's long-record rate windows: a flow keeps its
  lane at every boundary of a record of 1,536 bytes or more, also when the
  record ends on a beat's last byte (runs/032_lane_keep.rst; about 148,072
  logic cells by a synthesis of this tree, not run through the sign-off's
  size check).

The frozen netlist has 161,341
cells (21,022 um2) and 8,193 um2 of macros; 52% starting utilization at 1.4:1
gives a core of 280.476 x 200.340 um and a die of 284.796 x 204.660 um
(58,286 um2), which flow/block/design.tcl keeps.

## Targets and results

Run 027 is `make signoff` from a clean clone of commit 9cd341c; a row
that names no other run gives its figure.

| target | specification | measured | from |
|---|---|---|---|
| sustained input rate, 64-byte segments and records | 1,000 beats per 1,000 cycles | 1,000 on the workload run, and 1,000 with 16 flows and the next segment from the same flow at probability 0.3 over 30,000 cycles (pass); RTL of commit 78876aa: 998 and 974 | bench runs `workload` and `same` as sign-off goals, RTL of commit 4b573ff, `signoff run --only lock,design,bench,goals` on the RTL and bench of commit 4b573ff (12 of 17 goals pass; the four windows of random 1,460-byte segments and records fail, and the die area needs a layout) |
| sustained input rate, flows in turn, 1,460-byte segments of long records | 1,000 beats per 1,000 cycles | 8 and 4 flows over 16 KB records from a record start 1,000 (40,000-cycle windows); 8 flows over 2,000, 2,048, 3,000, 4,096 and 12,000-byte records and over 16 KB records from random points, and 4 flows over 2,000-byte records 1,000 each (pass); 8 and 4 flows over 1,000-byte records 995 each and 6 flows over 16 KB records 969 (miss; Open items); RTL of commit 4b573ff: 945 to 995 on the 8-flow windows, 967 on 4 flows | bench run `long` (seed-1 windows of 20,000 cycles after 8,000 of warm-up), RTL and bench of commit 264d25f, each run of the bench started by hand on a Verilator build (runs/032_lane_keep.rst); the window of 4 flows over 1,000-byte records from the same run on a Verilator build of commit a635ee5, whose other windows gave the same figures |
| sustained input rate, 16 flows in random order, 20,000-cycle windows | 1,000 beats per 1,000 cycles | 1,460-byte segments of 64-byte records 1,000 on each of seeds 1 to 4; 256-byte segments of 64-byte records 1,000 on each of seeds 3, 9, 15 and 17; 1,460-byte segments and records 851, 912, 952 and 913 on seeds 1 to 4; 1,460-byte segments of 16 KB records 730 on seed 1 (misses; Open items) | bench runs `mixed` and `long`, RTL and bench of commit 264d25f, each run of the bench started by hand (runs/032_lane_keep.rst) |
| arrival to first staging write | at most 10 core cycles | 10 | tests/latency through `.ci/run`, clean clone of commit 9eb826d |
| bench runs | all pass | run 033's sign-off: 16 of 16 items (RTL of commit 264d25f, bench of commit 66cbd5d); commit 7c49837 (RTL of commit 264d25f, bench of commit 66cbd5d): 16 of 16 items pass, every goal figure as in the rate rows; the runs took 159 s in all (the sign-off notes that over 40 s slows gatesim and mutants); run 031's sign-off: 16 of 16 items on the RTL of commit 4b573ff | whole sign-off run of run 033; `make bench` (`signoff run --only lock,design,bench,coverage,mutants`) on commit 7c49837; whole sign-off run of run 031 |
| coverage | 90% of lines and branches | pass (3 of 3 items) on the RTL of commit 264d25f in run 033's sign-off and in `make bench` on commit 7c49837; run 031's sign-off: pass on the RTL of commit 4b573ff | whole sign-off run of run 033; `make bench` on commit 7c49837; whole sign-off run of run 031 |
| mutants | 26 of 30, 14 of 20 control | pass (2 of 2 items) on the RTL of commit 264d25f in run 033's sign-off and in `make bench` on commit 7c49837; survivors 19 and 27, control 95, 96, 99, 104 and 110, the same mutants as on the RTL of commit 4b573ff in run 031's sign-off (Open items) | `make bench` on commit 7c49837; whole sign-off run of run 031 |
| gate-level simulation, synthesized and final netlists | all runs pass | run 033: 24 of 24 items pass with patience 3 (bench of commit ab60f85); its whole sign-off run failed 10 of 24, since the long run on the final netlist had not ended within the default 20 minutes and the other final-netlist runs were then not started; run 031's sign-off: 24 of 24 (RTL of commit 4b573ff) | `signoff run --only gatesim` of commit ab60f85 on run 033's netlists; whole sign-off run of run 033; whole sign-off run of run 031 |
| size | at most 150,000 logic cells (1.5 times the limit file's 100,000; buffers and ties aside) | run 033: 148,086 logic cells of 162,663 by the synthesis report, size 2 of 2 items pass in its sign-off; run 031: 148,019 logic cells of 162,604 (pass; the plan's about 50,000 instances was low); commit 78876aa: 146,230 by the synthesis report | whole sign-off run of run 033; `signoff run --only size,gatesim` on run 031's synthesis (commit 4b573ff); run 029 |
| core_clk setup, placed, slow corner | -50 ps or better at this stage | +10.5 ps (run 019 with the old grid: +8.2 ps) | run 020 (runs/019_supply_straps.rst), frozen RTL, flow of commit 61bb2ed (run 013: +22.9 ps with the synthesis buffers kept) |
| crypto_clk setup, placed, slow corner | -62 ps or better at this stage | +267.2 ps | run 020 |
| placement guard band | 80 ps | run 033: -3.4 ps (miss); run 031: +21.6 ps (miss); run 029: -13.0 ps; run 027: -5.2 ps | run 033 (runs/033_lane_keep_layout.rst); run 031 (runs/031_rate_repair.rst); run 029 (runs/029_rtl_repairs.rst); run 027 |
| global route overflow | none before detailed routing | 0 | runs/014, 016 to 020 |
| clock tree guard band | 50 ps | run 033: -2.8 ps over 1 endpoint (miss), hold +5.8 ps, 6,788 hold buffers; run 031: +18.6 ps (miss), hold +3.7 ps, 6,278 hold buffers; run 029: -40.5 ps over 67 endpoints, 6,451 hold buffers; run 027: +3.4 ps | run 033; run 031; run 029; run 027 |
| SLVT share | at most 25% of instances | run 033: 3.5% of the final netlist (6,204 of 176,109 logic cells); run 027: 4.3% | `make signoff-own` in run 033; run 027 |
| outline | about 1.4:1 at 52% starting utilization | 1.40:1 at 52.0% (280.476 x 200.340 um core) | floorplan of the frozen netlist |
| static IR drop | 2% per rail | pass (signoff `ir`, 2 of 2 items; static, with ideal supplies on the M9 pins) | whole sign-off run of run 033; `signoff run --only drc,lvs,grid,ir,power,placement` on run 020 |
| global route guard band | 25 ps | run 033: -1.8 ps over 2 endpoints (miss), hold -6.9 ps, 2 slew pins, no overflow; run 031: +17.4 ps (miss), hold -9.1 ps, 17 slew pins, no overflow; run 029: -44.0 ps over 69 endpoints; run 027: -3.7 ps over 2 | run 033; run 031; run 029; run 027 |
| routing, DRC, LVS | clean | run 033: the ECO route's second try ended with no violation (the first stopped on DRT-1231); sign-off routing 6 of 6, DRC 3 of 3 and LVS 7 of 7 pass; run 029: the ECO route left 1 router violation after four tries (three stopped on DRT-1231); sign-off DRC passes (3 of 3) and LVS passes (7 of 7); the routing group had not ended when this was written; run 027: ECO route clean | sign-off run of run 033; sign-off run of run 029; run 027 |
| setup and hold, extracted, every mode and corner | no negative slack | run 033: setup met at every mode and corner; hold -3.4 ps at the fast corner, func and shift, on four scan inputs to first chain flops (scan_in[10] to a context bank's wdata_q[124] SI, and scan_in[11], [12] and [14]; open); run 031: setup met at every mode and corner; hold -1.7 ps at the fast corner on one scan input (scan_in[2] to a context bank's wdata_q[120] SI), func and shift (open); run 029: setup -52.6 ps over 85 endpoints, hold -21.3 ps | sign-off run of run 033 (RTL of commit 264d25f); sign-off run of run 031 (RTL of commit 4b573ff); run 029 |
| slew and load | Liberty's and the SDC's limits | run 033: one pin at the slow corner, func and shift, u_ctx_pipe _10360_ B at 0.3216 ns against 0.32 (open); run 031: 18 to 20 pins over the slew limit per corner, worst 0.509 ns against 0.32 at the fast corner (scanner table_q[33][21] and [35][21] D pins; miss); run 029: 6 pins; run 027: pass | sign-off run of run 033; sign-off run of run 031; run 029; run 027 |
| RTL comparison of the final netlist | proved equal | run 033's sign-off: rtl 7 of 7 and equiv 6 of 6 pass, and the own netlist comparison proves all 66,169 points; run 031's sign-off: rtl 7 of 7 and equiv 6 of 6 pass; run 027: pass | whole sign-off run of run 033; whole sign-off run of run 031; run 027 |
| extracted WNS against global route | within 25 ps | run 033: core_clk +7.3 against -1.8 ps (9.0 ps), crypto_clk +189.4 against +153.5 ps (35.9 ps, miss); run 029: core_clk -62.3 against -44.0 ps (18.4 ps), crypto_clk +183.4 against +150.1 ps (33.3 ps, miss); run 027: 19.7 and 29.9 ps | `make signoff-own` in run 033; run 029; run 027 |
| global-route data-path delay against extracted, 1,000 worst setup paths | 90% within 5% | run 033: 89.2%, worst 10.4% (miss); run 029: 94.9%, worst 15.3% (pass); run 028: 95.1%, worst 13.3% | `checks/rc_correlation.sh` through `make signoff-own` in run 033; run 029 (runs/029_rtl_repairs.rst) |

## Open items

- The sustained rate misses the requirement on four mixes of the bench
  (sign-off goals with open rows in signoff/pending; RTL of commit 264d25f;
  runs/032_lane_keep.rst and doc/plan.rst, Long records):
  - 16 random flows, 1,460-byte segments and records: 851, 912, 952 and 913
    beats per 1,000 cycles on seeds 1 to 4. Every stall is a lane out of
    staging entries. Each segment ends a record on a lane chosen earlier and
    starts the next on a lane chosen now, without knowing the next
    segment's flow, so about one time in four that flow's first piece goes
    to the lane that has just taken a new record. Three repairs missed it
    (the lane-choice rules of the RTL, ranking by free space first, and
    sideband entries freed early with a 16-deep tag FIFO;
    runs/030_rate_trial.rst). Closing it needs more staging per lane.
  - 16 random flows over 16 KB records: 730 on seed 1, below the 781 that
    the 200 Gb/s port needs. Each lane holds the open records of about four
    flows, and two segments in a row on one lane exceed its staging. It
    needs more staging per lane.
  - Flows in turn over records shorter than 1,536 bytes: 995 with 8 flows
    and with 4 over 1,000-byte records. A record that starts and ends in one
    segment leaves its packer a partial entry, so the flow's next record
    cannot join that lane in the same cycle, the record leaves its lane at
    every boundary, and two flows meet on one lane within three successive
    segments. Limits of 2,048, 256 and 1,536 bytes for keeping the lane
    gave 995, 860 and 995.
  - 6 flows in turn over 16 KB records: 969 with every lane-choice rule the
    RTL has had. The fifth flow's first record pairs two segments from its
    partner. A rule that moves a flow off a lane that was busy when its
    segment began was not built.
- Gate-level simulation of run 029 (RTL of commit 78876aa) failed one run
  on the synthesized and the final netlist: in reset_both then reset_mixed
  at seed 3, lane_flush was still high at the 18th crypto edge after the
  reset pins rose, judged as a scan-mode reset. That reset was a
  functional-mode one (the last random reset of reset_mixed), and the next
  run raised scan_mode while its lane_flush window was still open; the
  bench's monitors judged the window with the current scan_mode. They now
  judge it in the mode in which the pins fell (commit aa3f448), so the miss
  was the bench's, not the netlist's. The bench with that fix has not yet
  run on a netlist of the current RTL (run 031's sign-off).
- The own timing-model check fails on run 033: the scan-mode setup slack of
  the Liberty models differs from the block's by 47.0, 53.2 and 42.0 ps at
  the slow, typical and fast corners (5 ps allowed; run 029: 12.2, 30.6 and
  40.6 ps; run 027: 0.27 ps at most). Every other port group is within
  0.4 ps. The cause has not been traced.
- Three more own checks fail on run 033 (`make signoff-own`, 8 of 12 pass):
  the guard bands (every stage), the RC correlation (89.2% of the 1,000
  worst setup paths within 5%, 90% needed; run 029: 94.9%) and the
  extracted WNS against global route (crypto_clk 35.9 ps apart, 25
  allowed; core_clk 9.0 ps). None of the three was traced in this run.
- The synthesized netlist has 161,341 cells against about 50,000 planned;
  signoff's size check counts 146,775 logic cells (buffers and ties aside)
  against its 150,000 and passes (runs/016). The plan's cell estimate is
  rebuilt from the synthesized units in doc/plan.rst.
- The RTL comparison failed on run 016: Yosys read each unpacked register
  array as a memory and widened its words before mapping them to flops, so a
  flop was named after the widened word (`table_q[0][100]` for bit 1 of
  element 3) and paired with the wrong RTL register. The synthesis hook
  (flow/synth/canonicalize.tcl, commit 814fd2e) maps each array per element,
  and the comparison passes on run 018's final netlist (7 of 7 items; 25 of
  90,950 points rest on random cycles rather than a proof).
- The mutants check passes on the RTL and bench of commit 4b573ff (2 of 2
  items), and on those of commit 7c49837 (RTL of commit 264d25f) with the
  same survivors. The survivors are argued, not proved, unobservable: 19 is a reset value of steer's
  recent-source valid bits that no pass after a reset reads; 27 is a bit of
  the remaining segment length that is always clear where the comparison
  that reads it is used; control 95 and 96 are reset values of steer's pair
  flags, which are recomputed every cycle before any pass can use them; 99
  holds a staging write enable high, which rewrites the newest staging
  address with its own data; 110 needs an in-sync flow with a pending
  re-arm, which no sequence produces. Control 104 is new with this RTL's
  mutant set: it makes every data pass store its context, that of a flow
  that is not installed too. That context keeps the installed bit at 0, and
  an install rewrites every field that is read before a record opens, so
  the flow behaves alike either way. In 133 rate windows of 3,000 to 8,000
  cycles (segments of 64 to 1,460 bytes, 2 to 64 flows on one to four banks,
  none, some or all installed) the mutant gave the same figures, stalls and
  end cycles as the RTL. Only traffic in which back-pressure is allowed
  (32-byte segments, resets, pressure) moves seg_ready timing, and every such
  run still passes, so no bench case tells them apart. It is argued, not
  proved, equivalent at the ports as the specification constrains them.
- Only seed 1 of `+test=rearm +then=malformed` is a listed run. Seeds 2
  and 3 made segments that the interface does not allow (length 0, and a
  length past the 16-bit field, which wrapped to 26,949) until commit
  66cbd5d, whose header
  search adds records until a header lies far enough ahead. On that commit
  seeds 1 to 8 end in BENCH PASS, each started by hand on a Verilator
  build, and so does seed 1 of every other listed run.
- Three weaknesses of the bench were seen while mending that stimulus and
  are left as they are: `settle()` in the re-arm bitmap rows is empty,
  though its comment says each step waits for the write buffer; the re-arm
  case "at exactly the expected sequence" can read an empty queue of record
  numbers when a segment ends on a record end, and then re-arms with record
  sequence 0 (the segment stays legal and the model follows it); and in a
  run with `+then`, the closing coverage note names the first test but
  counts the second.
- The packer's rotation bug (commit 42e7f00) passed every RTL bench run
  because Verilator wraps an index that the language and synthesis do not;
  only gate-level simulation showed it.
- Every stage misses its band. Run 027: placement -5.2 ps against 80, the
  tree +3.4 ps against 50, the global route -3.7 ps against 25, all on the
  record-length loop. Runs repeat exactly at a pinned thread count: run
  027's placement and tree equal those of the trial of the same RTL at 4
  threads (runs/025_gate_families.rst).
- Clock slew: run 027 left 126 register clock pins over the
  specification's 60 ps at the typical corner. The tree stage now builds
  and repairs the tree to 60 ps at the slow corner (flow/scripts/cts.tcl,
  CLOCK SLEW REPAIR), and the sign-off's clocks group passes on run 029
  (16 of 16).
- Design review row 26: the abort run now installs 90 flows again after a
  retire with a partial header or an open record, and fails when the context
  pipeline's clear of its loop register is taken out. A scanner without its
  own install clear still passes every run: by a trace of 363 installs and by
  reading (no proof) that clear is redundant on this pipeline, and its
  mutant is equivalent at the ports. The RTL bench starts every SRAM at zero
  and cannot start them otherwise (Verilator's random reset stops at time 0
  on a pool assertion that is not held off until reset), so power-up
  contents are covered only by the sign-off's gate-level simulation. Row 24 is
  closed by commit 7b3528a (every macro copy a register of its own, counted
  by an own check) and row 27 by the interface document's write-side case.
  On a trial of that RTL with the flow of run 025 (commit 6b24d44, 4
  threads) placement read -5.2 ps against run 025's -9.3 ps, and the tree
  stage +3.4 ps (hold -0.9 ps) against +6.0 ps (hold -3.8 ps).
- The copy assertions (context pipeline, pools, packers) are gated by
  reset_n, which is itself a flop without reset. Started from random flop
  values (Verilator's `+verilator+rand+reset+2`), the bench stops at 1 ns on
  them in every one of 40 seeds tried, before any reset has acted. The RTL
  bench therefore runs only from zeros; random starts are covered by the
  sign-off's gate-level simulation only. The assertions need a simulation
  bit set once reset has been seen. A trial of that gating (block-local
  simulation bits, armed from the fourth clock edge after reset was seen
  low) passed 192 random-start runs (seeds 1 to 16) and failed on its three
  bad inputs, but synthesis numbered the cells differently (161,720 against
  162,015 cells, the same 29,346 registers), which would move the layout
  away from the runs recorded here, so it was not taken before the release
  run and is not in the repository.
- The ECO stage with edits (the default, `ECO_EDITS=1`) stopped on run 025's
  route with EST-0104 and then RSZ-0074; each repair now starts from the
  routed SPEF read afresh (commit aaf1fc6, runs/026_eco_parasitics.rst). In
  run 027 the stage ran through in 18.0 minutes (96 Vt swaps, 4 sizings, 40
  slew buffers, 14 hold buffers, 180 nets to route again), and its route
  finished in one try with no violation after five passes (41.6 minutes).
  Nets whose pins moved read the SPEF of the net as routed until the ECO
  route (STA-1651 warnings).
- Detailed routing of the whole block needs more memory than this 48 GB
  machine has. In run 027 the router's own peak was 47.8 GB resident, with
  up to 6.9 GB of a 32 GB swap file in use at the same time (about 54 GB in
  all); the ECO route used the swap file again. The router keeps every
  worker of a batch until the batch ends, in four batches a pass, one
  thread or many: a trial on a small design showed the same build-up and
  fall with one thread, and no change of more than 5% from the allocator,
  the routing-layer range or the wrong-way tracks (runs/027_clean_clone.rst).
  Of this OpenROAD build's commands only the distributed route takes a
  batch size, so ROUTE_THREADS stays at 12. The swap file is added by hand
  and is not part of the flow: a 48 GB machine without swap cannot run the
  detailed route (open).
- The detailed route of run 020 ends with 11 router violations after five
  passes (`DRT_END_ITER=4`): one short and three end-of-line keep-outs
  between two nets on M2, and seven recheck markers on one net. The pass
  limit is part of the route's command, like THREADS: a later `make` that
  leaves it out reruns the route.
- The global route does not repeat exactly: run 016 read -129.3 ps on
  core_clk where run 014 read -166.8 ps, from the same stage, database and
  thread count.
- Timing after run 020's route, from the ECO stage's report on the
  extracted route: core_clk misses setup by 75.0 ps at the slow corner over
  165 endpoints (TNS -4.2 ns), hold by 2.8 ps on 11 endpoints at the fast
  corner, and 138 pins break the slew limit. At global route the worst path
  was -95.9 ps; the Vt swap after the reroute took TNS from -13.6 to -8.2 ns
  and left the worst path as it was.
- The ECO is three stages: edits and report with the C library's allocator
  (under jemalloc the timer stopped twice with signal 11 on run 018's route),
  and the detailed route of the changed nets with jemalloc. The edits start
  with the stage's SLVT plan, which keeps every wire, and only the misses
  left take edits that reroute. The route runs each try in a process of its
  own on a database read afresh; a failed try's pin without an access point
  (DRT-1231) has its cell's nets cleared by a separate process (and, for a
  pin named twice, every net with wires within 1 um of the cell). Rerun that
  way on run 021's edited database, the tries stopped on the same three scan
  enable pins of untouched flops as run 021's in-process tries, and the second
  try counted the same 1,795 and 3,212 violations during its first pass, so
  the rising counts of run 021 were the pass's own, not a state carried over.
  Open: the pins must be found before the route (all were scan enable pins of
  flops whose scan enable nets the ECO's slew repair had rebuffered).
- Extracted WNS against the global-route figure (own check, fitted RC, run
  020): core_clk within 20.9 ps, crypto_clk 57.1 ps apart, against 25
  allowed; the worst crypto_clk path at global route runs from the port
  lane_ready[2] through two cells with 141 and 224 ps of slew to a clock
  gate's enable. The RC correlation passes (92.3% of the 1,000 worst paths
  within 5%, run 018 99.9%) with the layer RC fitted to run 016's
  extraction. The guard-band check fails at every stage (run 020: placement
  +11 ps against 80, tree -69 against 50, global route -96 against 25,
  detailed route -75 against 0).
- The sign-off's RTL comparison failed on final netlists of the old
  synthesis, which merged and recoded registers (run 020: 8,730 of 29,107
  registers; run 021's scan-stage database failed where its tree database
  passed). Synthesis now keeps every register under its own name, and the
  check passes run 023's final netlist (7 of 8 items, the eighth asking to
  remove the pending row, which is removed). Eight registers that synthesis
  ties to a constant are listed under [[retimed]], and 523 of 91,050 points
  rest on random cycles, not a proof.
- Hold buffers at the input ports stay at about 1,400 (run 022's tree:
  1,373 of 5,902): every port's minimum budget is 0 ns from the registers'
  mean arrival, with 8 ps of hold uncertainty, as the specification sets.
  The scan ports count from the same mean arrival in both SDCs; an earlier
  note here said they did not, which was wrong.
- The floorplan moved the second bank pair east of the west half that the
  architecture gives the banks (runs/009); the plan records why, and the
  design review's rows 17 to 23 come from a review of that change.
- The own checks' self-test (checks/selftest.sh, about 30 minutes with the
  correlation checks) is not in CI.
- The own clock-slew check holds the SDC's clock-path transition limit, and
  the SDC sets none, so it passes as not applicable. The sign-off's clocks
  group holds the specification's 60 ps at the typical corner.
- The thread count is part of every stage's command, so a run with another
  THREADS reruns the stages from synthesis on. Builds made before the
  platform stopped naming the checkout's path rerun from the floorplan on.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lombok_trs.toml --only lock,design,bench,coverage,mutants`
beside the flow's steps, which run in order: the latency check, synthesis
with the SDC check, the copy-register check on the synthesized netlist,
floorplan, scan flop swap, power grid and global
placement with scan stitching, `signoff run --early` on the placed database,
and the floorplan check (flow/scripts/fpcheck.tcl). `.ci/run` takes THREADS
for the flow (8 by default) and BENCH_THREADS for the bench (6). A clean
clone of commit 9eb826d passed all six steps of the time (the copy-register
check is the seventh) through `.ci/run` with an empty
HOME in 33.3 minutes at `THREADS=4 BENCH_THREADS=4`, beside run 022's flow
and two other layout runs on the same machine (bench with coverage and
mutants 20.2 beside latency 0.7, synthesis with the SDC check 10.9, global
placement 14.6, the early sign-off run 6.2 and the floorplan check 0.8). It
has not been timed on an idle machine, where 20 minutes is the aim. The CI
run of commit 4f9f54c passed all seven steps in 1,525 s (25.4 minutes), at
the defaults, on the CI machine. The CI run of commit c8eb81a failed: the
mutant check's Yosys read of the RTL stopped in its second opt_clean pass
after 24 s. Yosys 0.69 runs some passes on several threads; reading the RTL
four times side by side on this machine, it crashed (SIGSEGV) in 4 of 12
reads and hung in 1, and with YOSYS_MAX_THREADS=1 it finished 16 of 16. The
Makefile therefore exports YOSYS_MAX_THREADS=1 to every Yosys run that make
starts, sign-off's own included.

Other targets:

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner into build/synth |
| `make place` | floorplan, scan swap, power grid, placement with repair |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make cts`, `groute`, `droute`, `eco`, `final`, `views` | the stages after placement, each saving a database; `DRT_END_ITER=N` stops the detailed route after pass N (from 0; default 5), and must then be given to every later `make`; `ECO_EDITS=0` runs the ECO stages without edits |
| `make fit-layer-rc` | fits flow/block/layer_rc.tcl to the extraction of the routed database (every stage reruns after it) |
| `make views` | the hand-off views of the final database into build/lombok_trs/views (below) |
| `make signoff` | the whole flow, the whole sign-off run and the own checks |

The block is one flat level, so there is no script for flat timing across a
hierarchy: signoff times the whole block at once.

The project's own checks, each seen to fail once on a bad input:

| check | what it holds | seen failing on |
|---|---|---|
| tests/latency (`make latency`) | a segment's first staging write in cycle 10 at the latest | the same bench with a limit of 9 cycles |
| flow/scripts/fpcheck.tcl (`make fpcheck`) | utilization, aspect, macro orientation and keep-outs, taps, pin sides, scan chains, routing layers, M7 channels free of supply | a copy of the placed database with a context bank turned to R90, and one with a VDD strap in an M7 channel |
| checks/scan_shift.sh (`make check-scan-shift`) | a pattern shifts through each of the 16 chains of the stitched netlist (Verilator, cells from Liberty) | one flop's scan enable tied low |
| checks/reset_x.sh (`make check-reset-x`) | no control output is unknown after both resets at the minimum length, from an unknown start (Icarus, four-state) | one input of the cell driving desc_valid left floating |
| checks/copy_registers.py (`make check-copy-registers`) | every macro copy of the packers' have_a, empty flag and backlog, and every pool macro's write and read enable, is a flop of its own in the synthesized netlist and feeds only its own macro | run 022's netlist (have_a_copy 1 of 4 in every packer), and a netlist with one packer's have_a copy for macro 1 removed, and one in which lane 0's loads of copies 1 to 3 were moved onto copy 0 |
| checks/slvt_share.tcl (`make check-slvt`) | SLVT at most 25% of the logic cells | every third LVT cell swapped to SLVT |
| checks/utilization.tcl (`make check-utilization`) | starting utilization 52% within a point, outline kept | a floorplan with every tenth cell removed |
| checks/pins_channels.sh (`make check-pins`) | pin sides, lane pin order, M7 channels free of supply and of signal wires; in the written abstract, M7 open in every channel and obstructed elsewhere, M1 to M6 obstructed, supply pins on M9 | seg_valid moved to the east edge; an M7 wire in a channel; an abstract with one channel obstructed |
| checks/timing_model.sh (`make check-timing-model`) | each corner's Liberty models timed in a wrapper at the port budgets against the block on its SPEF, worst setup and hold per port group within 5 ps (run 021's final database: 24 slacks, largest difference 1.1 ps) | the slow model with every clock-to-output arc 10 ps slower |
| checks/clock_slew.sh (`make check-clock-slew`) | clock-pin slew at each corner and mode against the SDC's clock-path limit | an SDC with a 60 ps limit; the project's SDC sets no such limit, so the check has nothing to hold |
| checks/guard_bands.py (`make check-guard-bands`) | each stage's worst setup slack against its band | made-up stage reports, and an unparsed slack |
| checks/rc_correlation.sh, checks/wns_correlation.sh (`make check-rc-correlation`, `make check-wns`) | global-route against extracted data-path delay (endpoint arrival less the launch clock at the startpoint) on the 1,000 worst setup paths (90% within 5%), and extracted WNS within 25 ps of the global-route figure, with the fitted layer RC and the test pins held at 0 | the global-route estimate with every layer's fitted R and C doubled (rc: 0 of 1,000 paths within 5% on run 028); both also fail while the layer RC is the kit's |
| checks/netlist_equiv.sh (`make check-netlist-equiv`) | the final database's netlist equal in functional mode (scan_en and scan_mode at 0) to the tree stage's, which the sign-off's RTL comparison passed: every register's next state, clock, enable and clear, every SRAM input and every output, proved by ABC after cutting both netlists at registers and SRAM pins matched by name | a placed database with the gate that drives one flop's D swapped to its complement (4 points differ); by hand also two swapped inputs of an AO21, a flop moved to another clock gate and a tree buffer swapped to an inverter |

`make signoff-own` runs all twelve, the netlist comparison included, and
fails if any fails; `make signoff` runs it beside the sign-off run, with its
log in build/signoff_own.log. `make checks-selftest` feeds each its bad input (not in CI). Its whole run
with the checks of commit 0e1a630 on run 027's databases and views
(THREADS=8, 32.8 minutes): 18 bad inputs failed as expected across the
twelve checks (copy_registers on four, pins_channels on three, guard_bands
on two beside a pass on good reports), none did not, none was left out.

## Hand-off views

`make views` writes the views of the final database into
build/lombok_trs/views. The filled GDS stays at build/lombok_trs/6_final.gds,
where `make final` streams it. Each corner's models and SPEF, and each mode's
SDC, are written in a session of their own. None of them is committed.

| file | contents |
|---|---|
| lombok_trs.lef | abstract: outline, signal pins as placed, VDD and VSS pins on M9; M1 to M6 and M8 obstructed over the block, M7 only between the 14 reserved channels, which stay open for routing across the block |
| lombok_trs_slow.lib, _typical.lib, _fast.lib | functional timing model (scan_en and scan_mode at 0) with the clock tree inside; nominal arcs, without the SDC's derates and uncertainty, and none on the reset pins |
| lombok_trs_CORNER_min.lib | the same model with each clock-to-output arc on the earliest path to its output, for hold (`read_liberty -min`) |
| lombok_trs_CORNER.spef | extracted parasitics |
| lombok_trs.v, lombok_trs.physical.v | netlist without physical-only cells, and with every cell and the supply pins |
| lombok_trs.func.sdc, lombok_trs.shift.sdc | each mode's constraints; port budgets count from a named register's clock pin |

The block synchronizes both resets and closes their skew bound itself, so
the top level treats them as asynchronous. A derate set on the model reaches
its clock-to-output arcs but not its setup and hold arcs, so the top level
must allow for the block's internal OCV itself. doc/integration.rst gives
the pins, budgets, clocks, resets, channels and supplies for chip
integration, and doc/flow.rst the flow as a deliverable: the technology
set-up's changes to the kit, the cell lists, the SLVT plan, the layer RC
fit, the guard bands and what a next block writes to adopt the flow.

build/ is a scratch folder; every result is rebuilt from committed files.
A stage reruns when the content of its inputs changes.

Tools used: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, KLayout,
rumur, and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | simulation models of the three SRAM macros |
| tb/, model/ | the testbench and its reference model; the Murphi models |
| tests/ | the latency check |
| checks/ | the project's own sign-off scripts |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up, block data, synthesis and the stage scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | the plan, the interface specification and the design review |
| runs/ | the run table and a record of each run that decided something |
