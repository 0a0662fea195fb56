Trial placement
===============

Run: the legalized global placement of the clean CI run at commit 68c5104
(runs/002_global_placement_mode.rst), then, in a separate session on that
database, buffer_ports and repair_design with scan_en and scan_mode held at 0,
and timing with placement parasitics at the slow corner, ideal clocks, 5% OCV
and 30 ps setup uncertainty. The placement stage's own repair_timing pass was
started as well but had not finished an iteration when this record was
written, so no figure after repair_timing is reported.

Result after repair_design::

    wns max -2617.89
    tns max -4740353.50
    WORST core_clk -2617.891602
    WORST crypto_clk -277.247498

Failing endpoints by start and end unit (worst slack in ps):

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

The worst path, shortened::

    core_reset/reset_n_q/QN            60     60
    core_reset/_18_/Y  (fanout 53)    240    313
    reorder/_16886_/Y  (BUFx2)        620    933
    ...                                     1194   al_space in the tracker
    u_steer/_05106_/Y                 111   1592   steer holds its output
    u_ctx_pipe/_06856_/Y (fanout 14)  158   1963   the context pipeline stalls
    u_ctx_store/...                         3458   write-buffer data select
    slack (VIOLATED)                       -2618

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
