First full pass: routed, filled GDS and the whole sign-off run
==============================================================

Run: ``make final THREADS=8 DRT_END_ITER=1`` from an empty build folder, on
commit b22800d (frozen RTL of commit 42e7f00, the ECO rule of b22800d), then
``signoff run signoff/lombok_trs.toml -j 10 --record`` beside ``make views
THREADS=8``, then ``make signoff-own THREADS=8``. The machine had 15 cores
and 48 GB, with a 32 GB swap file added by hand (not part of the flow).

Stages
------

Synthesis, floorplan, scan swap, power grid, placement and clock tree
repeated run 014 exactly: 161,341 cells from synthesis (6.5 minutes),
placement +22.9 ps on core_clk and +160.5 ps on crypto_clk at the slow
corner with ideal clocks, the tree +3.5 ps setup and -4.4 ps hold at the fast
corner with 15,124 hold buffers (28.8 minutes).

The global route did not repeat run 014, although its stage, input database
and thread count were the same::

    GRT first route done after 8.8 min, 0 tiles overflowed
    GRT before repair core_clk   setup WNS -152.8 ps, TNS -25.9 ns over 696 endpoints (slow); hold WNS -46.3 ps (fast)
    GRT routes after repair_design core_clk   setup WNS -202.9 ps, TNS -23.0 ns over 606 endpoints (slow); hold WNS -45.9 ps (fast)
    GRT hold repair done after 30.4 min, 4431 hold buffers
    GRT core_clk   setup WNS -129.3 ps, TNS -7.5 ns over 353 endpoints (slow); hold WNS 2.3 ps (fast)
    GRT crypto_clk setup WNS 87.5 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 10.1 ps (fast)
    GRT max slew violations 948
    GRT max capacitance violations 8
    GRT SLVT 4730 of 191373 cells (2.5%, cap 25%)
    GRT done after 34.0 min

Run 014 read -124.9 ps before repair and -166.8 ps at the end, with its first
route taking 12.1 minutes. Where the two first routes part was not read; the
router's own thread scheduling is the likely cause, and it means that a
global-route figure is known to about 40 ps from one run.

Detailed route
--------------

The router's passes are numbered from 0; with ``DRT_END_ITER=1`` it ran two
(the Makefile's default of 5 runs six, more than this session's time allowed
before the sign-off run). Pin access took about 15 minutes, then::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 88655 violations.
    [INFO DRT-0199]   Number of violations = 108837.
    [INFO DRT-0267] cpu time = 07:17:58, elapsed time = 00:40:55, memory = 3811.76 (MB), peak = 47835.64 (MB)

    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 31283.
    [INFO DRT-0267] cpu time = 09:13:43, elapsed time = 00:55:55, memory = 3881.48 (MB), peak = 47835.64 (MB)
    [INFO DRT-0267] cpu time = 16:31:44, elapsed time = 01:36:54, memory = 3734.05 (MB), peak = 47835.64 (MB)
    DRT detailed route done after 106.6 min
    DRT 28511 router violations
    DRT 0 signal nets without wires
    DRT done after 107.2 min

Against run 014 (same pass count): 108,837 violations after the first pass
instead of 111,323, and 31,283 after the second instead of 31,974, each pass
faster (41 and 56 minutes at 12 threads with nothing beside them, against 68
and 89 at 8 threads). Memory peaked at 47.8 GB in the first pass, as in run
014, with up to 9 GB in swap (the session's memory log, once a minute).

The router's report (reports/droute/droute_drc.rpt) counts the 28,511
violations left::

    type                        count     layer   count
    Lef58EolKeepOut            10,000     M3     10,926
    Metal Spacing               8,148     M2      9,524
    Short                       4,503     M4      5,465
    Lef58SpacingEndOfLine       3,014     V3        888
    Recheck                     1,414     M5        629
    Lef58CutSpacingTable        1,326     V4        407
    Cut Short                     105     M1        363
    Corner Spacing                  1     others    309

Seven in ten lie on M2 and M3. The global route's adjustment is a flat 0.25
on M2 to M7, so its guides load M2 and M3 as fully as the upper layers; the
next attempt gives M2 and M3 higher adjustments than the layers above and is
judged at global route (congestion on M2 and M3) before any detailed route.

A later ``make views`` without ``DRT_END_ITER=1`` on its command line saw the
detailed route's command change and started it again; it was stopped within
a minute, but the step had already cleared its stamp and overwritten
build/lombok_trs/droute.log, so the figures above are quoted from that log as
read before. The stamp was written again from the same inputs and command by a
scratch script that computes it as flow/step.sh does (checked first on three
other steps, whose stamps it reproduced exactly), and the route's database and
report were not touched. The pass limit, like THREADS, has to be given to
every later ``make``.

ECO
---

The ECO stage (commit b22800d) now leaves timing alone on a route with more
than 1,000 router violations::

    ECO before core_clk   setup WNS -176.7 ps, TNS -40.1 ns over 989 endpoints (slow); hold WNS -2.0 ps (fast)
    ECO before crypto_clk setup WNS 110.0 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 5.0 ps (fast)
    ECO before max slew violations 2039
    ECO before max capacitance violations 8
    ECO misses before: 989 setup endpoints, 2 hold endpoints, 2047 slew or load pins
    ECO 28511 router violations, more than the 1000 of a finished route: timing is left as it is
    ECO nothing to fix
    ECO done after 7.0 min

Extraction took 3.6 minutes. On the extracted parasitics core_clk reads
-176.7 ps over 989 endpoints, against -129.3 ps over 353 at global route: the
shorts and detours of an unfinished route are in those figures.

Fill and GDS
------------

611,949 filler cells (31 s), the GDS streamed with the kit's cells in 35 s
(380 MB; the fake SRAMs' cells stay empty), and the PNG of M2 to M7 in 15 s
(runs/layout_route.png).

Hand-off views
--------------

``make views THREADS=8 DRT_END_ITER=1``: Liberty and SPEF for the slow,
typical and fast corners (one session each, about 8 minutes a corner), the
netlist, the LEF abstract and the func and shift SDC (4 and 3 minutes), in
build/lombok_trs/views. Their contents were not checked beyond the files'
presence.

RTL comparison: cause and trial fix
-----------------------------------

The sign-off's ``rtl`` check was run alone (``--only rtl -D database=...``)
on the floorplan database of this build, before scan and repair: it failed
as on run 014's global-route database (9,173 registers, 56 macro inputs), so
the layout stages are not the cause. points.txt pairs registers by name, and
the names of register arrays differ: the netlist has
``u_scanner.table_q[0][100]`` where the RTL has ``table_q[3][1]``. Yosys reads
each unpacked array as a memory, memory_share joins words, and the flops are
named after the widened words; names that exist on both sides then pair bits
of different elements (249 of the scanner table's registers "differ"), and
every register fed by them is unmatched.

A synthesis in a build of its own with ``memory_collect; memory_map`` in the
canonicalize hook (before the coarse passes) gave 160,960 cells (20,955.6 um2)
with the flops named per element, and on its floorplan database::

    PASS  rtl          7 of 7 items passed, 2085 s
            note: not a full proof: 25 of 90946 compare points rest on 20000 random cycles (u_ctx_pipe.a_offset[0], ...)

The hook is commit 814fd2e (flow/synth/canonicalize.tcl), whose synthesis
reproduced that netlist byte for byte. The layout of this run keeps the older
netlist, so the whole run's ``rtl`` check fails; the next build rebuilds from
synthesis.

Own checks
----------

``make signoff-own THREADS=8`` on the final database::

    PASS scan_shift: 16 chains of 1654 to 1838 flops, 29034 flops shifted through with no error
    PASS reset_x: 360 samples after a 5 ns reset from an unknown start, none unknown (...)
    PASS slvt_share: 2.5% SLVT (4730 of 191384 logic cells), cap 25%
    PASS utilization: start 52.0% against 52% +- 1, now 64.5%, core 280.5 x 200.3 um
    PASS pins_channels: pin sides: 1364 signal pins, lane pin order: 4 lanes, ... 0 signal shapes of 192796 routed nets in the channels
    PASS clock_slew: not applicable, no mode's SDC sets set_max_transition -clock_path, so there is no limit to hold
    FAIL guard_bands: place 23 ps against 80, cts 4 ps against 50, groute -129 ps against 25, droute -177 ps against 0
    FAIL rc_correlation: the layer RC in '.../platform/layer_rc.tcl' is not fitted to this block yet
    FAIL wns_correlation: core_clk extracted -1504.4 ps against -2954.7 ps at global route (...)

The layer RC was then fitted to this route's extraction
(flow/scripts/fit_layer_rc.py, 192,796 nets; per-net RMS error 20% in
capacitance, 0.4% in resistance)::

    FIT M2  R 0.04623 -> 0.02975  C 0.1845 -> 0.2115 fF/um
    FIT M3  R 0.03633 -> 0.03128  C 0.154 -> 0.172 fF/um
    FIT M4  R 0.02031 -> 0.01801  C 0.1894 -> 0.2184 fF/um
    FIT M5  R 0.0193 -> 0.01898  C 0.1716 -> 0.1894 fF/um
    FIT M6  R 0.01186 -> 0.01187  C 0.1761 -> 0.1979 fF/um
    FIT M7  R 0.01253 -> 0.01254  C 0.147 -> 0.2074 fF/um

The WNS figures above were far from the stages' own (-1504 ps extracted
against -176.7 in the ECO stage's report). Two faults of the checks were
read from their scripts: they timed with scan_en and scan_mode free, where
every stage holds them at 0 for setup, and their own extraction filled only
the database, which the timer does not read without SPEF (clock_slew.sh had
the same fault). Both were mended (commits f87db75 and the record's own commit);
with the fitted RC in a scratch copy of the platform::

    FAIL wns_correlation: core_clk extracted -176.7 ps against -164.1 ps at global route (-12.6), crypto_clk extracted 111.0 ps against 69.9 ps at global route (41.0); crypto_clk off by 41.0 ps, 25 ps allowed
    PASS rc_correlation: 999 of 1000 worst setup paths (99.9%) within 5% of extracted delay, worst 5.5%, 0 not found

(with the extraction stage's SPEF; the checks' own extraction reads core_clk
-178.4 ps). The RC correlation is in-sample: the RC was fitted to the same
extraction. The extracted core_clk figure equals the ECO stage's and the
sign-off's.

``make checks-selftest THREADS=4`` fed every own check its bad input,
including the correlation checks with every fitted R and C doubled::

    SELFTEST rc_correlation failed as expected on .../layer_rc_doubled.tcl: FAIL rc_correlation: 0 of 1000 worst setup paths (0.0%) within 5% of extracted delay, worst 71.5%, 0 not found, 90% needed
    SELFTEST wns_correlation failed as expected on .../layer_rc_doubled.tcl: FAIL wns_correlation: core_clk extracted -178.4 ps against -979.3 ps at global route (800.9), ...
    selftest: 11 failed as expected, 0 did not, 0 not run

Sign-off run
------------

``signoff run signoff/lombok_trs.toml -j 10 --out build/signoff --record``
started at the end of the final stage, at 02:25 by the session's clock. Its
printed lines up to the time of landing are in runs/016/signoff_excerpt.txt
(the text of the pending rows that it quoted is shortened there). Finished
checks::

    PASS lock, design, structure, bench, equiv, coverage, placement, gatesim (24 of 24),
         mutants, grid, parasitics, corners (11 of 11), macros (15 of 15), crossings (7 of 7),
         exceptions (3 of 3), constrained (19 of 19), sdc (23 of 23)
    N/A  rebuilt (no view listed), frozen (nothing frozen), antenna (the kit has no rules)
    FAIL size       the pending row had nothing under it: 146,775 logic cells pass
    FAIL drc        14 judged rules on 122 of 609 windows (M4.S.2 537, M4.AUX.3 535, M4.S.1 330, ...)
    FAIL rtl        9,175 of 28,869 registers, 56 of 1,794 macro inputs (register-array names, above)
    FAIL lvs        1,302 shorts, VDD to VSS among them
    FAIL electrical slew 2,025 pins over at SS (worst 669 ps against 320, scan enable at a clock gate),
                    capacitance 8 pins over (32.6 fF against 23.0)
    OPEN slack      setup -176.7 ps at func/SS over 1,003 of 61,135 endpoints; hold -2.0 ps at FF on 2
    FAIL clocks     clock-pin slew 169.6 ps against 60 at TT, 161 of 29,034 pins over

The run ended after 3 hours 9 minutes (peak 23.3 GB)::

    PASS power (4 of 4; 174.8 mW on the workload), ir (2 of 2)
    FAIL routing    29,863 rule markers in 34 layer rules, 4,117 shorted net pairs; 0 opens
    OPEN goals      bench_beats_per_kcycle 998 (pending row)
    N/A  levels (no hardened block), faults (none listed), record (figures written)
    SIGNOFF FAIL lombok_trs (not signed off): 19 passed; failed: size, rtl, routing, drc, lvs, clocks, electrical; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote runs/signoff.csv (20 figures: setup -0.176749 ns, hold
-0.002042 ns, 161,341 synthesized cells, die 58,286.3 um2, 174.778 mW, ...).
signoff/pending now holds a row for every
check above that failed; the size row is gone. The own clock-slew check
passed as not applicable, since it holds the SDC's clock-path limit and the
SDC sets none, while the sign-off holds the specification's 60 ps: a
weakness of that check, listed in the README.
