Clock tree on the current netlist
=================================

Runs: ``make cts`` at 8 threads on commit c6d31b5 (netlist of commit efda31e,
the placement of run 006), with the clock tree script as committed (SLVT
barred until the tree is built, no -balance_levels). Setup at the slow corner,
hold at the fast corner, propagated clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (run 006, ideal clocks)
     - tree, before repair
     - tree, after repair
   * - core_clk setup WNS (ps)
     - +11.4
     - -195
     - -95.5
   * - core_clk setup TNS (ns)
     - 0
     - -13.4 over 381 endpoints
     - -3.7 over 107 endpoints
   * - crypto_clk setup WNS (ps)
     - +176
     - +133
     - +134
   * - hold WNS core_clk / crypto_clk (ps)
     - -
     - -134 / -35
     - -122 / -26
   * - max slew / max capacitance violations
     - -
     - 2,980 / 38
     - 2,874 / 38

::

    CTS core_clk   setup WNS -95.5 ps, TNS -3.7 ns over 107 endpoints (slow); hold WNS -121.8 ps (fast)
    CTS crypto_clk setup WNS 133.7 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS -26.1 ps (fast)
    CTS SLVT 4987 of 190580 cells (2.6%, cap 25%)
    CTS 5176 clock buffers

The stage took 44.5 minutes: 7.4 to build and time the tree, 13 for setup
repair, 21 for hold repair, which added 25,355 hold buffers (cells 159,754 to
190,580). The skew is as in run 007: the path reports give 204 ps of setup
skew between a clock gate's pin and its registers (source latency 480 ps,
target 690 ps at the worst pair) and 241 ps of hold skew. The tree misses its
50 ps band by 146 ps on core_clk, and hold repair stops short on the same
skewed pairs. The cause is the tree builder's treatment of the clock gates,
not the RTL: the tree needs the gates near their registers or a trunk of our
own before routing.
