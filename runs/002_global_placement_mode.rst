Global placement mode
=====================

Runs: the placement stage on the trial netlist (RTL of commit c94d2f7 with the
bench fixes that became f1f4d91), 4 threads, first with timing-driven and
routability-driven global placement, then with routability-driven placement
alone.

The first run spent most of its time in global placement. Its log::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    ...
    PLACE global placement done after 43.3 min

Each timing-driven iteration rebuffers the whole netlist (about 129,000 pins
with 8,000 buffers removed and 6,000 inserted per pass) at 143,000 cells. The
slack at this stage is set by the RTL (synthesis alone misses by 479 ps), so
the timing weights steer little that the repair after placement does not.

Fix: global placement runs routability driven only, and timing is repaired
after it (repair_design, repair_timing against the 80 ps placement band,
detailed placement). Timing-driven mode comes back once the RTL meets timing.

.. list-table::
   :header-rows: 1

   * - global placement
     - time
     - placed cell area after inflation
   * - timing and routability driven
     - 43.3 min
     - 23,249 um2 (+2.2%)
   * - routability driven
     - 8.3 min
     - 24,029 um2 (+5.7%)

In the second run the routability passes did not reach their congestion
target (``GPL-0089 ... could not reach target``): the weighted congestion of
the worst 1% of tiles fell from 1.25 to about 1.18. Congestion is judged again
after repair in the placement run.

The second run also stitched the 16 scan chains (14 on core_clk with 1,798 or
1,799 flops, 2 on crypto_clk with 1,645 or 1,646) and, once legalized, passed
every item of the floorplan check. Without legalization the check found 591
cells inside the 2 um macro keep-outs, because global placement does not honour
the halos, so the stage now legalizes before it writes its database.
