Clock nets clear of the SRAMs, repair on the routes' parasitics, first detailed route
=====================================================================================

Runs: ``make cts`` with the clock-tree stage of commit cddcc8a and ``make
groute`` with the global-route stage of commit 2b94945, at 8 threads, on the
frozen netlist (RTL of commit 42e7f00) and the placement of run 013, which
this build repeated exactly (core_clk +22.9 ps, crypto_clk +160.5 ps).

Why the routes read worse than the estimate
-------------------------------------------

Read on run 013's global-route database (scratch scripts, one session each):
the clock arrival of every register on the routes' parasitics against the
placement estimate with the clock wires on M5, as the tree stage builds them.
The routes are 22.4 ps later on average (standard deviation 15.9 ps), but the
tail is long: 1% of the registers are more than 77 ps later, up to 190 ps,
all behind gates in and around the second bank pair (the third and fourth
banks' write registers, the context pipeline's ``b_`` and ``c_`` stages).
Estimates with the clock wires on M3 or M2 fit worse (standard deviations
16.3 and 21.6 ps).

The router routes a clock net that reaches registers (a leaf net) on the
signal layers; only the nets above the leaves take the clock layers, M4 to
M7. The registers behind ``u_ctx_store/g_bank[2].wdata_gate/gate_split3``
lie on both sides of the third bank (x = 162 and 186 um; the bank spans
166.5 to 183.2 um), and so did the loads of the tree buffer above the gate.
On the routes, at the fast corner, against the estimate::

    stage                                  routes         estimate
    clkbuf_leaf_97_core_clk (6 loads)      30.7 fF 102.3  23.4 fF 51.3 ps
    gate_split3 GCLK (ICGx1)               19.2 fF  49.4   6.4 fF 24.7 ps
    register clock pin                     arrival 469.3          336.6 ps

so the write register's clock came 133 ps later than the tree was built for.

Clock tree
----------

The gate split now parts a gate's registers at any macro between them (at
heights that it spans, or sideways) before splitting by count, and each tree
buffer or gate with loads across a macro from it gets a copy among them::

    CTS 972 clock gates, 872 copies added, each gate at the middle of its loads
    CTS 23 tree buffers and gates copied for their loads across a macro
    CTS before repair core_clk   setup WNS -196.5 ps, TNS -40.0 ns over 587 endpoints (slow); hold WNS -96.0 ps (fast)
    CTS hold repair done after 36.6 min, 15124 hold buffers
    CTS core_clk   setup WNS 3.5 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS -4.4 ps (fast)
    CTS crypto_clk setup WNS 108.4 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 7.1 ps (fast)
    CTS max slew violations 2
    CTS SLVT 4105 of 186847 cells (2.2%, cap 25%)

Against run 013, setup before repair improves from -262.5 to -196.5 ps; after
repair core_clk setup is +3.5 ps (run 013: +24.4 ps), so the stage still misses
its 50 ps band. The stage took 39.6 minutes.

Global route
------------

Hold repair on placement parasitics cannot see the leaf nets' detours, and
repair on freshly estimated route parasitics was too slow (run 012). The
stage now writes the routes' parasitics once as SPEF (one file a corner),
reads them for both corners over the placement estimate, and repairs setup
and hold on them; the nets that a repair changes are estimated from
placement. A trial on run 013's database (scratch script) confirmed that the
session then reads the routes' figures (-80.8 ps on the path above, -80.5
on fresh route parasitics) and that hold repair takes minutes: 1,748 buffers
in about 6 minutes, after which 3 endpoints missed hold on the rerouted
database, the worst by 19.9 ps.

``make groute`` (44.3 minutes)::

    GRT first route done after 12.1 min, 0 tiles overflowed
    GRT before repair core_clk   setup WNS -124.9 ps, TNS -16.4 ns over 535 endpoints (slow); hold WNS -45.5 ps (fast)
    GRT routes after repair_design core_clk   setup WNS -132.2 ps, TNS -21.5 ns over 620 endpoints (slow); hold WNS -47.8 ps (fast)
    GRT routes after repair_design max slew violations 893
        final |       0 |    1028 |       69 |      0 |    42 |    +0.0% |  -12.585 |    -1461.4 |      -53.5 |     46 | u_ctx_pipe/st_tot\[0\]$_DFF_P_/D
    GRT setup repair done after 36.0 min
    [INFO RSZ-0046] Found 2861 endpoints with hold violations.
    GRT hold repair done after 40.1 min, 4979 hold buffers
    GRT core_clk   setup WNS -166.8 ps, TNS -15.8 ns over 556 endpoints (slow); hold WNS 6.8 ps (fast)
    GRT crypto_clk setup WNS 88.7 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 10.1 ps (fast)
    GRT max slew violations 1008
    GRT max capacitance violations 8
    GRT SLVT 4876 of 191898 cells (2.5%, cap 25%)
    GRT 0 tiles overflowed

Hold is met on the routes at the fast corner on both clocks (run 013: -81.8
and -14.1 ps). The first route reads 40 ps better on setup than run 013's.
Setup repair reached -12.6 ps in its own view, but the rerouted database
reads -166.8 ps over 556 endpoints. The worst path runs from
``reorder/issue_ptr[4]`` through a chain of five buffers of fanout 10 (the
last, a BUFx3, drives 47.7 fF at 127 ps slew) into the status registers.
Slew violations on the routes (1,008) are not repaired at this stage, since
repair_design runs on placement parasitics.

Detailed route
--------------

``make views`` went on to the detailed route of this global route (commit
2b94945, 8 threads, jemalloc preloaded), although core_clk setup was 167 ps
short: this pass is to show what the later stages meet.

The router's memory follows its batches: it routes a quarter of the die's
regions before committing any of them, so its size climbs through each
quarter and falls back after it (18.7 GB at a tenth of the first pass, 33 GB
at a fifth, 38 GB at the first quarter's end). A first attempt on run 013's
database (6 threads, glibc's allocator) was stopped at 34 GB with the machine
nearly out of memory; with jemalloc the curve was the same, and the run was
stopped by a memory guard of this session at 43 GB. The run recorded here
went on with a 32 GB swap file added to the machine by hand (not part of the
flow): peak 47.8 GB, of which at most about 5 GB in swap. The machine has
48 GB. A glibc arena limit of 2 (MALLOC_ARENA_MAX) slowed pin access by more
than half and was dropped.

Pin access took 15.9 minutes, track assignment 1.4. The first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 90542 violations.
    [INFO DRT-0199]   Number of violations = 111323.
    [INFO DRT-0267] cpu time = 08:38:58, elapsed time = 01:08:16, memory = 3873.75 (MB), peak = 47804.82 (MB)

111,323 router violations after the first pass is many for 193,830 nets.
The global route used a layer adjustment of 0.25 on M2 to M7, where the
flow's default is 0.5, so the router's guides may ask for more of a tile's
tracks than it can use.

The second pass (ripping up where there are violations) ran slower::

    [INFO DRT-0199]   Number of violations = 31974.
    [INFO DRT-0267] cpu time = 10:41:43, elapsed time = 01:28:45, memory = 3984.29 (MB), peak = 47804.82 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.

The route had not finished when this record was written (its third pass had
just started), so there is no routed database yet.
A global route of the clock-tree database at the flow's default adjustment
of 0.5 (scratch script, 4 threads) had not cleared its overflow after 20 of
its 30 extra iterations, about 75 minutes.
