Synthesis buffers removed at the floorplan
==========================================

Run: ``make place``, ``make groute`` and ``make final DRT_END_ITER=1``, all
with ``THREADS=8``, on the synthesis of commit 814fd2e and the stage scripts
of commit d6aa579: run 017's flow (layer derating, slew repair on the routes,
free-register buffers by group) with the floorplan removing the synthesis
buffers and a BUFx16f for a free-register delay buffer that also clocks an
SRAM.

The placement stage was started twice by mistake: a second ``make`` began
the same stage while the first was writing its congestion estimate, and was
stopped after a few seconds. The first run's database and reports stand, but
its log lost its first part, so the placement figures below come from its
report (``reports/place/place_timing.rpt``) and from the console.

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 017 (synthesis buffers kept)
     - run 018 (removed)
   * - buffers after synthesis / at the floorplan
     - 14,452 / 14,452
     - 14,452 / 0
   * - repair_design at placement
     - 1,474 buffers in 545 nets
     - 9,951 buffers in 1,890 nets
   * - placed, core_clk / crypto_clk (ideal clocks)
     - +17.7 / +143.1 ps
     - +8.2 / +265.1 ps
   * - cells after placement
     - 164,067
     - 158,354
   * - tree, core_clk setup / fast hold
     - -11.0 / -10.5 ps
     - -15.7 / +2.3 ps
   * - hold buffers at the tree
     - 14,879
     - 13,282
   * - clock pins over 60 ps, typical corner, tree estimate
     - 10
     - 0
   * - global route, before repair (core_clk)
     - -259.6 ps, TNS -63.5 ns over 924 endpoints
     - -168.8 ps, TNS -13.2 ns over 527 endpoints
   * - after the second repair_design
     - -196.4 ps, TNS -27.8 ns over 753
     - -70.0 ps, TNS -3.7 ns over 228
   * - global route, end of stage (core_clk)
     - -205.5 ps, TNS -25.6 ns over 681 endpoints
     - -105.2 ps, TNS -7.2 ns over 211 endpoints
   * - crypto_clk setup / hold, end of global route
     - +19.0 / +10.2 ps
     - +81.3 / +10.2 ps
   * - core_clk hold, end of global route (fast)
     - +8.5 ps
     - +10.1 ps
   * - slew misses, end of global route
     - 180
     - 207
   * - cells, end of global route
     - 188,295
     - 180,795
   * - global route wire
     - -
     - 1,656,799 um
   * - M2 / M3 demand
     - 482,005 / 727,602
     - 434,007 / 659,285

The worst core_clk path at the end of the global route is now logic, not
buffering: from the context pipeline's ``st_hdr[0]`` through the scanner and
back to ``st_left[1]``, 25 cells between the registers, launched 68.6 ps later than it is captured.

Setup repair after the second repair_design, with the reroute that follows
it, left core_clk 35 ps worse than before it (-70.0 to -105.2 ps) and 207
slew misses; the repair reads the routes as they were before its own moves.
