Placement after the second RTL timing pass
==========================================

Runs: ``make place`` at 8 threads on commit efda31e (the second RTL timing
pass in steer, the context pipeline, the scanner and reorder, and staging
writes by word), with the floorplan of commit 5e88d1f (each context bank pair
facing its own pin channel). Timing is at the slow corner with placement
parasitics, ideal clocks, 5% OCV and 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 (commit 830ec8f)
     - this run
   * - logic-only core_clk arrival, worst (ps)
     - 1,166
     - 889
   * - cells after synthesis
     - 156,492
     - 157,436
   * - cell area after synthesis (um2)
     - 20,305
     - 20,633
   * - core_clk WNS before repair (ps)
     - -862
     - -543
   * - core_clk WNS after repair (ps)
     - -164
     - +1.5
   * - crypto_clk WNS after repair (ps)
     - +138
     - +193
   * - TNS after repair (ns)
     - -252
     - 0
   * - SLVT cells
     - 1.7%
     - 1.9%
   * - utilization after placement
     - 57%
     - 57%
   * - trial global route overflow
     - 2,762
     - 4,307
   * - stage time (global placement, placement)
     - 661 s, 1,195 s
     - 550 s, 1,034 s

::

    PLACE worst setup slack core_clk   1.459721 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk 192.925613 ps (slow corner, ideal clocks)
    PLACE SLVT 3082 of 159721 cells (1.9%, cap 25%)
    Total  ...  M2 244, M3 9, M4 2372, M5 9, M6 1672, M7 1 (overflow)

Both clocks now meet the period after placement, and 480 core_clk endpoints
sit inside the 80 ps placement band (worst 1.5 ps, the scanner loop into the
context pipeline). Repair stopped above its 80 ps target with 495 endpoints
left, so the placement band itself is missed. By start and end unit, the
endpoints under 80 ps of slack:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - u_ctx_pipe
     - u_ctx_pipe (through the scanner loop)
     - 89
     - 1.5
   * - reorder
     - reorder
     - 29
     - 16.8
   * - u_ctx_pipe
     - u_scanner
     - 24
     - 20.6
   * - u_scanner
     - u_scanner
     - 108
     - 23.5
   * - packer
     - packer (through the staging pool)
     - 2
     - 24.9
   * - u_ctx_store
     - u_ctx_store
     - 24
     - 26.5
   * - packer
     - staging pool
     - 165
     - 38.6
   * - core reset
     - unit reset registers
     - 5
     - 39.2

The trial global route over the placement overflowed by 4,307, again over
the easternmost context bank and the strip just east of it (x 100 to 120 um).
Most nets in the overflowing cells belong to the context store. The pin
channel between the second pair faces west, while the store's logic is placed
east of the bank row, so those nets cross the bank on M6, the only east-west
layer over it. This is left for the routing stages: detailed routing must not
start with overflow.
