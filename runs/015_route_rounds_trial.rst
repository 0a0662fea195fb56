Global route with repair rounds on the routes' parasitics (trial)
==================================================================

Run: ``make groute`` at 8 threads with the global-route stage of commit
a3d92ea (branch grt-route-rounds, not on main), from the clock-tree database
of run 014, in a build of its own.

Run 014 left 1,008 slew violations and -166.8 ps on core_clk after the
route, while setup repair had reached -12.6 ps in its own view. Two causes
were read there: repair_design ran on placement parasitics, which miss the
routes' detours, and a net that repair touches is estimated from placement
until the router redoes it (on run 014's worst path, the placement estimate
reads 253 ps better than the route). The trial runs repair_design on the
routes' parasitics as well, and repeats the round (routes written as SPEF,
read for both corners, repair_design, setup, hold, incremental route) twice::

    GRT round 1 routes core_clk   setup WNS -132.2 ps, TNS -21.5 ns over 620 endpoints (slow); hold WNS -47.8 ps (fast)
    GRT round 1 routes max slew violations 893
        final |     +0.1% |      23 |     307 |           251 |         0
        final |       0 |     895 |       74 |      0 |    42 |    +0.0% |   -8.124 |    -1387.1 |      -24.0 |     54 | u_ctx_pipe/st_lenhi\[6\]$_DFF_P_/D
    [INFO RSZ-0046] Found 2866 endpoints with hold violations.
    GRT round 1 hold repair done after 44.6 min, 4984 hold buffers
    GRT round 2 routes core_clk   setup WNS -98.5 ps, TNS -8.2 ns over 305 endpoints (slow); hold WNS 5.5 ps (fast)
    GRT round 2 routes max slew violations 213
        final |       0 |     610 |       78 |      2 |    76 |    +0.0% |    5.876 |    -1336.4 |        0.0 |     16 | u_ctx_store/g_bank\[3\].wdata_gate/gate_split3/ENA
    [INFO RSZ-0046] Found 27 endpoints with hold violations.
    GRT core_clk   setup WNS -100.4 ps, TNS -9.8 ns over 308 endpoints (slow); hold WNS 6.6 ps (fast)
    GRT crypto_clk setup WNS 88.7 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 10.1 ps (fast)
    GRT max slew violations 203
    GRT max capacitance violations 0
    GRT SLVT 5129 of 192349 cells (2.7%, cap 25%)
    GRT 0 tiles overflowed
    GRT done after 73.7 min

Against run 014: setup -100.4 ps over 308 endpoints instead of -166.8 ps over
556, slew violations 203 instead of 1,008, capacitance 0 instead of 8, hold
still met. The gain comes from the first round; the second round's setup
repair again read +5.9 ps in its own view and -100.4 ps after the reroute,
so repeating the round does not beat the optimism of the placement estimate
for the nets that repair touches, and it cost 28 minutes. The worst path now
runs inside the context pipeline (``u_ctx_pipe/st_hdr[1]`` to
``st_left[2]``), launched 64 ps later than it is captured.

Not taken onto main in this session: the detailed route of run 014's global
route was already under way, and a changed global-route stage would have
made every later ``make`` rebuild it. The next step read from this run is to
fit the placement estimate to the routes (per-layer RC from an extraction,
and the routes' length over the estimate's), so that repair's own view
holds after the reroute.
