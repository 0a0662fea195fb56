Context bank channels and the trial global route
================================================

Runs: three placements of the same netlists that differ only in how the four
context banks face their pin channels, each read by the trial global route at
the end of the placement stage (five congestion iterations), and one longer
global route. All at the slow corner with ideal clocks; the stages ran at 8
threads (the last arrangement at 4, in a scratch folder, with the stage
scripts of commit c54d75e and the bank placement that floorplan.tcl holds from
the commit of this record on, whose comments and names differ but whose
placement calls do not).

.. list-table::
   :header-rows: 1

   * - arrangement (west to east)
     - netlist
     - core_clk WNS (ps)
     - overflow
     - where
   * - channel 17, pair R0/MY, channel 24, pair R0/MY, channel 12
     - 830ec8f
     - -164
     - 2,762
     - over banks 2 and 3
   * - pair MY/R0 around channel 24, pair MY/R0 around channel 24
     - 830ec8f
     - -160
     - 2,320
     - over bank 3
   * - as above
     - efda31e
     - +1.5
     - 4,307
     - over bank 3 and the strip east of it
   * - pair MY/R0 around channel 24, MY, channel 24, MY, channel 24
     - efda31e
     - +11.4
     - 1,476
     - over bank 3

The banks' pins are all on one long edge, on M4, and a bank blocks M1 to M4,
so over a bank only M6 runs east-west. The context store's logic is placed
east of the bank row, near steer. Every pin channel whose nets go east to that
logic therefore sends them over the banks to its east, and the overflow sits
wherever that happens. Facing the fourth bank east into its own channel took
its nets off the crossing, and halved both the overflow over bank 3 and its
neighbour's load; the third bank's channel still crosses the fourth bank.

The longer global route (30 congestion iterations, 93 minutes at 4 threads) on
the second arrangement's placement left 221 of its 2,320 (M2 35, M4 78, M5 1,
M6 107), so the iterations help but do not clear it. Detailed routing must not
start with overflow; the routing stages take this up.

The last arrangement is the floorplan from this record on. Its placement:
+11.4 ps on core_clk and +176 ps on crypto_clk after repair, TNS 0, 407
endpoints left inside the 80 ps band, 2.1% SLVT, 57% utilization.
