Scan reorder fix, and M5 straps at 5.4 um
=========================================

Two runs from the same synthesis (commit 814fd2e, RTL of commit 42e7f00),
both with ``THREADS=8``, each in a build folder of its own:

- run 019: the stage scripts of commit e9e0591 (run 018's flow with the
  clock tree's scan reorder keeping each chain's port buffer and the
  synthesis buffers removed at the start of the scan stage), ``make groute``
  only. It is the reference for run 020 at global route.
- run 020: the stage scripts of commit 61bb2ed, ``make groute`` and
  ``make final DRT_END_ITER=4``: run 019's flow with three changes read from
  run 018's reports, below. Its ECO stages are those of commit dc5b2d6, run
  with ``ECO_EDITS=0`` (see the ECO section). The power-grid script's comment
  was corrected after the run (commit bd98c7d: 35% of the violations, where
  it said 38%); its code is the run's, and the stage's stamp was recomputed
  for the new text rather than the stage run again.

Why the M5 pitch
----------------

Run 018's detailed route left 13,822 violations after two passes. Sorted by
the shapes that they touch, 35% (4,793) had a supply net as one side: 3,321 were M3
spacing between a signal wire and a supply shape, 453 M3 shorts and 285 M4
shorts to one. M3 and M4 carry supply shapes only where an M5 strap meets a
rail: each meeting is a V2 to V4 stack with an M3 and an M4 pad. With the
kit's macro-block pitch of 2.16 um for the M5 pairs, that made about 96,000
stacks in the standard-cell area (some 130 strap pairs over 742 rails). The
violations gathered in the scanner's area (376 to 475 per 20 um square between
x = 40 and 100 um and y = 100 and 140 um), where the cells filled only 43 to
57% of the rows after the clock tree, so the routes, not the cells, were the
crowding.

Before changing the grid, the drop that it feeds was read from run 016's
sign-off (the last run with an IR analysis): the worst SRAM pin dropped
11.6 mV (1.66% of 0.70 V, against 2%), the worst standard cell 5.6 mV
(0.80%), and along a sampled row the drop varied by under 0.3 mV across two
strap pitches. The rail segments between straps carry little of the drop, so
the M5 pairs now stand every 5.4 um, the kit's pitch for plain blocks; the
SRAMs keep their own 2.16 um grid and the M6 straps stay at 4.32 um. The grid
stage counted 154,344 supply shapes instead of 342,878.

A continuation was also tried first: the router run again on run 018's
routed database (5 passes asked for, 8 threads). It keeps the existing wires,
but its first pass took 23 minutes and left 12,512 violations of 13,822, so
more passes on that layout would not have finished inside a session. It was
stopped after that pass.

The other two changes
---------------------

- Global route: after the incremental reroute that follows setup and hold
  repair, failing paths get swaps to the cells' SLVT twins only
  (``repair_timing -sequence vt_swap``). The kit's LVT and SLVT layouts differ
  only in their Vt layer, so this moves no cell and changes no route, and it
  is timed on the routes as they stand. Run 018 had lost 35 ps in the
  reroute (-70.0 to -105.2 ps).
- ECO: setup repair takes Vt swaps first, then sizing and pin swaps; a
  Vt-swapped cell keeps its wires; past 200 failing setup endpoints the stage
  still makes Vt swaps alone; hold is counted again after the setup edits.

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (M5 every 2.16 um)
     - run 020 (M5 every 5.4 um)
   * - placed, core_clk / crypto_clk (ideal clocks)
     - +8.2 / +265.1 ps
     - +10.5 / +267.2 ps
   * - tree before repair, core_clk setup / fast hold
     - -228.8 / -76.5 ps
     - -123.7 / -82.2 ps
   * - tree after repair, core_clk setup / fast hold
     - -26.5 / +4.5 ps
     - -68.8 / +3.7 ps
   * - hold buffers at the tree
     - 14,352
     - 14,233
   * - scan links between clock leaves, before / after the reorder
     - 21,981 / 4,963
     - 21,979 / 4,970
   * - global route: M3 / M4 / M5 tracks after derating
     - 1,253,419 / 1,314,073 / 1,268,324
     - 1,327,482 / 1,344,500 / 1,369,194
   * - global route, first route
     - 4.5 min
     - 2.6 min
   * - before repair (core_clk)
     - -153.7 ps, TNS -26.1 ns over 770 endpoints
     - -100.1 ps, TNS -18.3 ns over 591 endpoints
   * - after the second repair_design
     - -106.1 ps, TNS -21.8 ns over 596
     - -94.6 ps, TNS -21.8 ns over 712
   * - after setup and hold repair and the reroute
     - -78.3 ps, TNS -13.0 ns over 522
     - -95.9 ps, TNS -13.6 ns over 485
   * - after the Vt swap (end of stage)
     - (no swap)
     - -95.9 ps, TNS -8.2 ns over 286
   * - crypto_clk setup / core_clk hold, end of global route
     - +78.4 / +7.8 ps
     - +79.9 / +7.9 ps
   * - slew misses, end of global route
     - 86
     - 57
   * - cells, end of global route
     - 183,072
     - 182,608
   * - global route wire
     - 1,662,549 um
     - 1,638,146 um

The tree stage's results differ between the two runs by more than the grid
would explain (-26.5 against -68.8 ps after repair, from placements 2 ps
apart), as the global route did between runs 014 and 016 on one database;
the tree and the global route are not compared here as an effect of the grid.
The Vt swap left the worst path as it was (-95.9 ps) and took TNS from
-13.6 to -8.2 ns and the failing endpoints from 485 to 286.

Detailed route
--------------

Five passes (``DRT_END_ITER=4``, 12 threads, jemalloc)::

    [INFO DRT-0199]   Number of violations = 53609.
    [INFO DRT-0267] cpu time = 02:58:37, elapsed time = 00:16:25, memory = 3695.43 (MB), peak = 47821.17 (MB)
    [INFO DRT-0199]   Number of violations = 8546.
    [INFO DRT-0267] cpu time = 03:34:39, elapsed time = 00:20:39, memory = 3944.62 (MB), peak = 47832.80 (MB)
    [INFO DRT-0199]   Number of violations = 6760.
    [INFO DRT-0267] cpu time = 02:25:11, elapsed time = 00:13:23, memory = 4343.64 (MB), peak = 47832.80 (MB)
    [INFO DRT-0199]   Number of violations = 162.
    [INFO DRT-0267] cpu time = 01:12:08, elapsed time = 00:06:52, memory = 4893.98 (MB), peak = 47832.80 (MB)
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0267] cpu time = 00:04:31, elapsed time = 00:00:34, memory = 3683.41 (MB), peak = 47832.80 (MB)
    DRT detailed route done after 63.6 min
    DRT 11 router violations
    DRT 0 signal nets without wires

Against run 018 (M5 every 2.16 um): pin access in 4.7 minutes instead of 8.7,
53,609 violations after the first pass instead of 65,957 (16 minutes instead
of 27), 8,546 after the second instead of 13,822 (21 minutes instead of 35),
and 11 after the fifth. The 11 left are one short and three end-of-line
keep-outs between two nets on M2 at (165.4, 101.4) um, and seven recheck
markers on one net at (147.3, 113.1) um.

ECO stage
---------

The extracted route before any edit (the ECO stage's first report, on the
extraction stage's SPEF)::

    ECO before core_clk   setup WNS -75.0 ps, TNS -4.2 ns over 165 endpoints (slow); hold WNS -2.8 ps (fast)
    ECO before crypto_clk setup WNS 137.0 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 4.1 ps (fast)
    ECO before max slew violations 138
    ECO misses before: 165 setup endpoints, 11 hold endpoints, 138 slew or load pins

Against the global route's -95.9 ps, the extracted core_clk WNS is 20.9 ps
better; crypto_clk reads 137.0 ps against 79.9 ps (57.1 ps apart). The worst
crypto_clk path at global route runs from the port ``lane_ready[2]`` through
an OR2x2 and an OA21x2 with 141 and 224 ps of slew to a clock gate's enable.

With the route finished (11 violations, against the ECO's limit of 1,000),
the ECO took on all three kinds. Its first attempt ran with the C allocator
in one session, as the stage then was: setup repair (Vt swaps, sizing, pin
swaps) took core_clk from -75.0 to -61.1 ps in its own view with 189 cells
resized (38 to SLVT) and 90 pin swaps, repair_design added 26 buffers on 25
nets, and 515 nets were to be routed again. The router's first pass then
took the machine's 48 GB and 16 GB of swap within a fifth of the pass, and
the stage was stopped. A second attempt with the C allocator held to two
arenas (``MALLOC_ARENA_MAX=2``) ran 7 minutes in the router's pin access
without finishing it, at a fifth of the system time in locks, and was
stopped too.

The stage was then split in three: the edits (C allocator), the detailed
route of the changed nets (``eco_route``, jemalloc, as the detailed route
stage) and the report on a new extraction (C allocator). The edits repeated
the first attempt's figures; the route went through pin access in 5.6
minutes and stopped about 8 minutes into its first pass with::

    [ERROR DRT-1231] Pin g_pool\[1\].pool/g_lane\[1\].g_flags\[15\].flags\[2\]$_DFF_P_/SE does not have access point

The stage's handler for that error looked for the cell's name in the error's
text, which names no pin, so it stopped (FLW-0060). The handler now reads the
pins from the stage's log, clears every net of their cells and routes again,
at most three times (commit dc5b2d6); that path has not yet run on a real
DRT-1231.

Run 020 therefore went to fill and GDS with ``ECO_EDITS=0``: the ECO stages
ran without edits, so the final layout is the detailed route's, with the
timing of the report above.

The report stage on its own extraction of the written database repeats the
figures above (core_clk -75.0 ps over 165 endpoints, hold -2.8 ps on 11
endpoints, 138 slew pins; 5,779 SLVT cells of 182,608, 3.2%). The fill stage
placed 597,763 filler cells, and the GDS stream wrote 192 cells with no
error (the three SRAM views have no layout and stay empty).

Hand-off views
--------------

``make views THREADS=8 DRT_END_ITER=4 ECO_EDITS=0`` wrote run 020's views
from its final database: the LEF abstract, Liberty for the slow, typical and
fast corners (one session each), the netlist, SPEF per corner and the SDC of
both modes, in build/lombok_trs/views.

Sign-off
--------

Groups of checks (``signoff run signoff/lombok_trs.toml --only ...``), each
with its own ``--out``, on run 020's final database and GDS::

    FAIL  rtl          4 of 6 items passed, 908 s
            fail registers: 8730 of 29107 registers' next states differ from the RTL: u_ctx_pipe.ls_left[12], u_ctx_pipe.ls_left[13], u_ctx_pipe.ls_left[14], u_ctx_pipe.st_left[12], u_ctx_pipe.st_left[13] and 8725 more
            fail macros: 56 of 1794 macro inputs differ from the RTL: g_pool[1].pool.g_macro[3].stage.macro/raddr_in[0], ... and 51 more
            note: 234 registers of the RTL have no partner: u_steer.pair_zero[1][0], ... and 229 more
            note: 81 registers of the final netlist have no partner: core_reset.hold, g_lane[0].g_used.packer.head[0], ... and 76 more
    PASS  placement    4 of 4 items passed, 362 s
    PASS  grid         7 of 7 items passed, 458 s
    PASS  power        4 of 4 items passed, 611 s
    OPEN  lvs          6 of 7 items passed, 701 s
            fail shorts: 1 shorts: g_lane[1].g_used.packer/_04876_ to net27144
    PASS  ir           2 of 2 items passed, 963 s
    FAIL  drc          3 of 4 items passed, 1686 s
            fail pending/*: nothing fails under the pending row lombok_trs:drc: remove the row
            note: the deck ran on 122 of the die's 609 windows; --seed draws others
            note: 91694 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  electrical   7 of 13 items passed, 1623 s
            fail slew/func/SS: 112 pins over; worst u_scanner/d_gate/gate_split18/SE 0.466 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed, 1625 s
            fail setup/func/SS: -0.074211 ns (at least 0), g_lane[2].g_used.packer/have_a$_SDFF_PN0_/QN to g_pool[1].pool/write_word[165]$_DFF_P_/D; 164 of 61143 endpoints miss, by 4.017 ns in all
            fail hold/func/FF: -0.006404 ns (at least 0), scan_in[1] to u_ctx_store/g_bank[0].wdata_q[95]$_DFF_P_/SI; 23 of 61003 endpoints miss, by 0.0343 ns in all
            fail hold/func/TT: -0.000467 ns (at least 0), scan_in[1] to u_ctx_store/g_bank[0].wdata_q[95]$_DFF_P_/SI; 1 of 61003 endpoints miss

(lines shortened; the shift mode reads the same slew and hold figures). The
DRC pending row is removed, and the slack, electrical and LVS rows carry run
020's figures.

The RTL comparison passed on run 018's final netlist (7 of 7 items) from the
same synthesis. Run with ``-D database=build/lombok_trs/2_scan.odb`` on run
020's scan-stage database, it fails the same way (8,737 of 29,101
registers, the same 56 SRAM inputs). A floorplan and scan stage of commit
e9e0591 with the buffer removal put back into the floorplan, as in run 018
(a scratch worktree, not committed), gave a scan-stage database that fails
identically (8,737 registers), so the scan-stage databases do not separate
the two flows, and the move of the buffer removal (commit fb4e171) is not
shown to be the cause. Neither stage's database has a net with two drivers,
and the registers' instance names are the same before and after the scan
stage (checked on ``core_reset/hold``, the packer's ``head_hot`` and steer's
``held_close``). Run 018's own tree database (kept from that run) fails
the check the same way, 8,727 of 29,101 registers, although run 018's final
netlist passed it: the check does not pass on the databases before routing,
so they cannot locate the change. Run on run 018's final database again
(``-D database=`` on run 018's build), the check passes (7 of 8 items; the
eighth says that the removed pending row has nothing left under it), so it
repeats. The difference therefore comes from what run 020's flow does that
run 018's did not: the tree's scan reorder keeping the port buffer, the Vt
swap at global route, the split ECO stages (run without edits), or the power
grid. Its cause is not found.

Own checks (``make signoff-own``)::

    PASS scan_shift: 16 chains of 1654 to 1838 flops, 29034 flops shifted through with no error
    PASS reset_x: 360 samples after a 5 ns reset from an unknown start, none unknown
    PASS slvt_share: 3.2% SLVT (5779 of 182619 logic cells), cap 25%
    PASS utilization: start 51.9% against 52% +- 1, now 65.1%, core 280.5 x 200.3 um
    PASS pins_channels: ... M7 channels: 14 channels, 33.4% of the M7 tracks ... 0 signal shapes of 184097 routed nets in the channels
    PASS clock_slew: not applicable, no mode's SDC sets set_max_transition -clock_path, so there is no limit to hold
    FAIL guard_bands: place 11 ps against 80, cts -69 ps against 50, groute -96 ps against 25, droute -75 ps against 0
    PASS rc_correlation: 923 of 1000 worst setup paths (92.3%) within 5% of extracted delay, worst 5.8%, 0 not found
    FAIL wns_correlation: core_clk extracted -75.0 ps against -95.9 ps at global route (20.9), crypto_clk extracted 137.0 ps against 79.9 ps at global route (57.1); crypto_clk off by 57.1 ps, 25 ps allowed

Routing check (``--only routing``, 1,743 s)::

    OPEN  routing      4 of 7 items passed, 1743 s
            fail rules/Lef58EolKeepOut/M2: 3 ...: net11590 and net27144 at 165.510 101.430 um, ...
            fail rules/Short/M2: 1 ...: g_lane[1].g_used.packer/_04876_ and net27144 at 165.429 101.439 um
            fail shorts: 1 shorts: g_lane[1].g_used.packer/_04876_ to net27144 on V2 at 165.429 101.439 um

These are the router's own short and keep-outs at that spot (run 018: 12,517
markers in 28 rules, 1,257 shorted pairs). The clocks check, in the timing group, passed
(``PASS  clocks       16 of 16 items passed, 3640 s``).
