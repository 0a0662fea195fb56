Placement after the first RTL timing pass
=========================================

Runs: ``make place`` at 8 threads on commit 830ec8f, which holds the first
RTL timing pass (a reset register in each unit, the context store's write
candidate from flops, the read plan and loop forwarding built for both
outcomes of the front-end hold, one-hot header selects in the scanner). The
flow is that of commit 830ec8f without the scanner padding, which came out of
this run. Timing is at the slow corner with placement parasitics, ideal clocks,
5% OCV and 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003 (commit 68c5104)
     - this run
   * - cells after synthesis
     - 145,989
     - 156,492
   * - cell area after synthesis (um2)
     - 19,225
     - 20,305
   * - core_clk WNS after repair (ps)
     - -482
     - -164
   * - crypto_clk WNS after repair (ps)
     - -274
     - +138
   * - TNS after repair (ns)
     - -1,190
     - -252
   * - SLVT cells
     - 1.3%
     - 1.7%
   * - trial global route overflow
     - 0
     - 2,762
   * - stage time (synthesis, global placement, placement)
     - 455 s, 533 s, 722 s
     - 452 s, 661 s, 1,195 s

The crypto domain now closes: its misses in run 003 started at the shared
reset register. The core domain misses by 164 ps over 5,095 endpoints. By
start and end unit (worst slack in ps, from a session on the saved database
with placement parasitics):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst
   * - u_ctx_pipe
     - u_ctx_pipe
     - 149
     - -164
   * - u_seg_in
     - u_ctx_store (through u_ctx_pipe)
     - 23
     - -163
   * - u_scanner
     - u_ctx_pipe
     - 20
     - -163
   * - reorder
     - u_ctx_store (through u_steer, u_ctx_pipe)
     - 45
     - -159
   * - packer
     - u_steer (open-record count)
     - 30
     - -156
   * - u_ctx_pipe
     - u_scanner
     - 71
     - -155
   * - u_scanner
     - u_scanner
     - 241
     - -138
   * - u_scanner
     - u_ctx_store (through u_steer)
     - 366
     - -131
   * - reorder
     - reorder
     - 96
     - -128
   * - u_scanner
     - u_steer
     - 123
     - -123
   * - desc_ready
     - reorder (through desc_out)
     - 5
     - -100
   * - packer
     - packer (through the staging pool)
     - 3,869
     - -55 to -95

The packer-to-packer paths were about 600 ps of logic with buffers rebuilt and
no wires, well inside the period. Placed, they cross from a packer to its pool's
write arbiter at the east edge and back to the pair's other packer, and the
select fans out to 256 bits of four queue slots, so the wires and their buffers
add about 400 ps.

The trial global route overflowed by 2,762, all on the horizontal layers
(M2 262, M4 1,223, M6 1,268) and all in the scanner's area (x 60 to 120 um,
y 80 to 200 um). The one-hot header selects took the scanner from 19,427 to
27,328 cells. The global placement stage now pads every scanner cell by a site
on each side. The front-end paths above go back to the RTL.
