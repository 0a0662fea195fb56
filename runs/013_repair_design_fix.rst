Placement with repair_design on estimated parasitics
====================================================

Runs: ``make place`` and ``make groute`` at 8 threads on the frozen netlist
(RTL of commit 42e7f00) with the stage scripts of commit cd3d18d and the
global-route stage of commit fce4a21, in a build of their own.

The placement stage of runs 009 and 011 called repair_design before the wire
parasitics were estimated, so it saw pin loads only. With the estimate first::

    [INFO RSZ-0034] Found 434 slew violations.
    [INFO RSZ-0036] Found 39 capacitance violations.
    PLACE worst setup slack core_clk   22.896963 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk 160.4702 ps (slow corner, ideal clocks)
    PLACE SLVT 2689 of 164223 cells (1.6%, cap 25%)
    Total          6868320       2434909           35.45%             1 /  0 / 57

core_clk improves from +16.1 to +22.9 ps. The trial global route (five
congestion iterations) now leaves 57 overflowed tiles where run 011 had none;
where they lie was not read. Utilization after placement is 57%.

Clock tree
----------

``make cts`` (35.0 minutes)::

    CTS scan chains reordered by clock leaf: 21454 links between leaves before, 4790 after
    CTS before repair core_clk   setup WNS -262.5 ps, TNS -56.2 ns over 695 endpoints (slow); hold WNS -80.1 ps (fast)
    CTS before repair max slew violations 2
    CTS hold repair done after 31.5 min, 14397 hold buffers
    CTS core_clk   setup WNS 24.4 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS -1.5 ps (fast)
    CTS crypto_clk setup WNS 106.9 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 8.0 ps (fast)
    CTS max slew violations 2
    CTS max capacitance violations 0
    CTS SLVT 3987 of 185990 cells (2.1%, cap 25%)

Against run 011 (the same netlist and tree, placement without the fix) the
slew violations after the tree fell from 4,863 to 2 and core_clk setup went
from -0.7 to +24.4 ps; the tree stage still misses its 50 ps band by 25.6 ps.
Hold at the fast corner is 1.5 ps short on core_clk.

The global route on this database was running when this record was written.
