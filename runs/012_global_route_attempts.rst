Global route: first attempts
============================

Runs: ``make groute`` at 8 threads, first on the clock-tree database of run
010 (netlist of commit efda31e, stage scripts of commit b596e23 and then
70af518), then on that of run 011 (frozen netlist, stage scripts of commits
579d1d3 and 8c9b7ae). None finished: two were stopped in repair, and the
last crashed.

Non-default rule on the clock nets
----------------------------------

The first attempt stopped in the first route::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (324, 280) usage=3610 limit=3400

The tree builder had given 3,649 clock nets its non-default rule (double
spacing). A scratch session that took the rule off every net routed past that
point; one that kept it stopped the same way. The stage now takes the rule
off before routing (commit 70af518).

First route and a stale report
------------------------------

Without the rule the first route took 11.9 minutes on the netlist of commit
efda31e and 16.4 minutes on the frozen netlist, both ending with no overflow
(the router's table: ``Total ... 0 / 0 / 0``). The log line of the first read
"10206 tiles overflowed": the router writes its congestion report only when
the route overflows, and the stage read the report that the failed attempt
had left. The stage now deletes old reports first (commit 579d1d3).

Timing on the routes' parasitics
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - netlist of efda31e
     - frozen netlist
   * - core_clk setup WNS after the tree (placement parasitics)
     - -11.7 ps
     - -0.7 ps
   * - core_clk setup WNS after the first route
     - -110.1 ps (TNS -14.2 ns)
     - -163.5 ps (TNS -20.8 ns)
   * - hold WNS after the first route (fast)
     - -62.6 / -33.9 ps
     - -115.7 / -14.9 ps
   * - slew violations after the first route
     - 3,210
     - 5,883
   * - repair_design on the routes' parasitics
     - 22 minutes
     - 23 minutes
   * - setup repair (netlist of efda31e)
     - -177.8 to -23.6 ps, 100 endpoints left, about 10 minutes
     - stopped before it ended
   * - hold repair
     - 1,694 endpoints at -65.4 ps; no pass finished in 35 minutes
     - not reached

The routes read about 100 to 160 ps worse than the placement estimate with
the clock tree. Hold repair on the routes' parasitics was too slow to wait
for, so both stages were stopped; the stage now repairs slew, capacitance and
hold on placement parasitics and setup on the routes (commit 8c9b7ae). The
netlist of commit efda31e is not taken further: the frozen netlist replaces
it.

Repair on placement parasitics
------------------------------

With the stage of commit 8c9b7ae on the frozen netlist the first route again
took 16.9 minutes with no overflow, and repair_design on placement parasitics
found 390 slew and 29 capacitance violations and inserted 667 buffers in 395
nets within a minute. The incremental router, started only after that, then
crashed in detailed placement::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::setOrient(odb::dbOrientType) in /usr/local/bin/openroad.bin

The router did not know the new buffers' nets. The stage now starts the
incremental router before repair_design and before hold repair (commit
fce4a21).
