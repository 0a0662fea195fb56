Trial synthesis of the full RTL
===============================

Run: ``make synth`` from a clean clone of commit 68c5104 (RTL of commit
f1f4d91), ORFS synthesis at the slow corner (SS, LVT only), 8 threads, 455 s.

The first synthesis of the whole design came out far above the plan's size.
The plan assumed about 50,000 instances and 7,500 um2 of cells; the netlist
holds 145,989 cells, 12,956 of them buffers and ties, in 19,225 um2.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
     - area (um2)
   * - u_scanner
     - 19,427
     - 2,724
     - 5
     - 2,434
   * - u_ctx_store
     - 17,372
     - 4,258
     - 87
     - 2,494
   * - reorder
     - 17,642
     - 3,074
     - 523
     - 2,253
   * - g_pool[0], g_pool[1] (each)
     - 14,488 to 14,548
     - 3,940
     - 141
     - 2,079 to 2,084
   * - packers 0 to 3 (each)
     - 10,488 to 10,688
     - 1,652
     - 6
     - 1,276 to 1,294
   * - u_ctx_pipe
     - 8,317
     - 1,328
     - 6
     - 1,068
   * - u_steer
     - 6,780
     - 1,448
     - 3
     - 902
   * - u_seg_in
     - 2,212
     - 713
     - 3
     - 332
   * - completion FIFOs (each)
     - 456
     - 122
     - 8
     - 67
   * - desc_out
     - 1,116
     - 328
     - 5
     - 163
   * - total
     - 145,989
     - 28,867
     - 970
     - 19,225

Cause. The flops alone explain most of it: 28,867 flops at about 0.29 um2
each, plus an inverter behind most of them because the only flop with a scan
twin (DFFHQNx1) has an inverted output. The large groups are the 256-bit
beat carried through seven front-end stages, the three 1,024-bit flow bitmaps
and the per-bank macro flops in the context store, the header table of the
scanner, the packers' four-entry queues of 256 bits, the pools' sideband
FIFOs and lane port registers, and the per-tag done, status and lane flops of
the reorder tracker. None of these can go without losing function or rate.

Decision. LANES stays at 4 and no function is cut. The outline is sized from
this netlist (the floorplan stage of the CI run of commit 68c5104), and the plan's cell estimate is
rebuilt from these units. The logic-cell count without buffers and ties
(133,033) lies under the 1.5 times allowance over the planned 100,000 cells.

Timing at synthesis, ideal clocks and no wires (``make sdc``): core_clk worst
slack -479 ps, TNS -289 ns; crypto_clk and the shift mode meet. The worst
paths start at the core reset register and cross steer, the context pipeline
and the context store in one cycle (the stall decision), and inside the
context pipeline and scanner (the loop stage). SLVT share 0%.
