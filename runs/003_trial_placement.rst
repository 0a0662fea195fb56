Trial placement
===============

Runs: the placement stage (``make place``, 4 threads) on the netlist of
commit 68c5104 (RTL of commit f1f4d91), with the flow of that commit plus the
change that holds scan_en and scan_mode at 0 during setup repair (committed
with this record). Timing is at the slow corner with placement parasitics,
ideal clocks, 5% OCV and 30 ps setup uncertainty. A second session on the
legalized global placement of the clean CI run of commit 68c5104 ran only
repair_design, to see the paths before setup repair.

.. list-table::
   :header-rows: 1

   * - step
     - core_clk WNS (ps)
     - crypto_clk WNS (ps)
     - TNS (ns)
   * - after repair_design
     - -2,618
     - -277
     - -4,740
   * - after repair_timing and detailed placement
     - -482
     - -274
     - -1,190

Other figures of the placement run: 722 s for the stage, 148,141 cells at 57%
utilization, SLVT 1,983 cells (1.3%), and a global route over the placement
with no overflow (33% of the routing resources used)::

    PLACE worst setup slack core_clk   -482.325073 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk -273.511597 ps (slow corner, ideal clocks)
    PLACE SLVT 1983 of 148141 cells (1.3%, cap 25%)
    Total          6395734       2108170           32.96%             0 /  0 /  0

Setup repair first faced 27,133 violating endpoints led by the scan-enable
pins of the flops, timed at 1 GHz, because the flow's SDC leaves scan_en and
scan_mode free. The stage now holds both at 0 for setup repair and frees them
only while repair_design builds the scan-enable buffer tree.

Failing endpoints after repair_design, by start and end unit (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst
   * - core_reset
     - u_ctx_store
     - 1,633
     - -2,618
   * - core_reset
     - u_ctx_pipe
     - 35
     - -1,778
   * - core_reset
     - u_seg_in
     - 7
     - -1,566
   * - core_reset
     - u_scanner
     - 6
     - -1,476
   * - core_reset
     - u_steer
     - 68
     - -978
   * - core_reset
     - g_pool[0].pool
     - 42
     - -839
   * - core_reset
     - reorder
     - 3,049
     - -798
   * - u_ctx_pipe
     - u_ctx_pipe
     - 68
     - -811
   * - u_ctx_pipe
     - u_scanner
     - 58
     - -765
   * - crypto_reset
     - lane_valid[2]
     - 1
     - -277

The worst path after repair_design, shortened::

    core_reset/reset_n_q/QN            60     60
    core_reset/_18_/Y  (fanout 53)    240    313
    reorder/_16886_/Y  (BUFx2)        620    933
    ...                                     1194   al_space in the tracker
    u_steer/_05106_/Y                 111   1592   steer holds its output
    u_ctx_pipe/_06856_/Y (fanout 14)  158   1963   the context pipeline stalls
    u_ctx_store/...                         3458   write-buffer data select
    slack (VIOLATED)                       -2618

After repair_timing the worst paths are the loop stage
(u_ctx_pipe/d_sel_x to u_ctx_pipe/e_again, -482 ps) and the same reset and
stall cone into the context store's write data (-446 to -464 ps).

Cause. Two RTL structures set the slack, not the placement:

- The synchronized resets drive every reset flop of their domain from one
  register and are also ANDed into signals that leave a unit (al_space and
  pk_space towards steer, lane_valid and lane_cpl_ready at the ports). A
  reset-forced value then starts paths that cross several units.
- The stall decision travels in one cycle from the tracker's and packers'
  space flags through steer and the context pipeline into the context store's
  write-buffer select, across the width of the die. The context pipeline's
  loop stage (ctx_pipe to ctx_pipe and to the scanner) misses by about 800 ps
  on its own.

Next. Each unit gets its own reset register, outputs are forced by a reset of
their own flop rather than by an AND, the stall decision comes from flops a
cycle early, and the loop stage moves work into the precompute stages. These
are RTL changes; placed timing is judged again once they are in. The target
for this stage (placed worst slack no worse than -50 ps on core_clk and
-62 ps on crypto_clk) is not met.
