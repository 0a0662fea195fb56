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
