Frozen netlist: synthesis, placement and clock tree
===================================================

Runs: ``make synth``, ``make place`` and ``make cts`` at 8 threads on commit
e142188 (RTL of commit 42e7f00, the frozen RTL), in a build of its own.

Synthesis
---------

The packer fix (the rotation's source byte kept in five bits) gives each
packer the full 32-to-1 byte multiplexer that the netlist before it had
dropped::

    SLVT share 0.00% of 161341 cells (cap 25%)
    instances 161355, of which 14 macros and 14566 buffers or ties
    area 21021.6 um2 of cells and 8192.8 um2 of macros

against 157,436 cells and 20,632 um2 before the fix. The flop count is
unchanged (29,034).

Floorplan and placement
-----------------------

::

    FLOORPLAN core 280.476 x 200.340 um (56191 um2, aspect 1.40), start utilization 52.0%, 55.8% after the scan swap
    FLOORPLAN 14 M7 channels, 1484 of 4450 M7 tracks reserved (33.3%), period 20.34 um
    PLACE worst setup slack core_clk   16.143143 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk 160.4702 ps (slow corner, ideal clocks)
    PLACE SLVT 2632 of 163517 cells (1.6%, cap 25%)
    Total          6868329       2425303           35.31%             0 /  0 /  0

The trial global route has no overflow, and utilization after placement is
57%. The worst core_clk paths are steer's record sequence (+16.1 ps), the
context pipeline's header counts (+17.2 ps) and the packers' head and tail
(+17.9 ps). The floorplan check, the SDC check and ``signoff run --early`` on
the globally placed database pass (lock, placement, exceptions, constrained,
sdc).

Clock tree
----------

::

    CTS 972 clock gates, 853 copies added, each gate at the middle of its loads
    CTS 513 delay buffers for free registers after 13.3 min
    CTS scan chains reordered by clock leaf: 21462 links between leaves before, 4790 after
    CTS before repair core_clk   setup WNS -415.2 ps, TNS -102.9 ns over 842 endpoints (slow); hold WNS -80.1 ps (fast)
    CTS hold repair done after 31.0 min, 14380 hold buffers
    CTS core_clk   setup WNS -0.7 ps, TNS -0.0 ns over 1 endpoints (slow); hold WNS -1.5 ps (fast)
    CTS crypto_clk setup WNS 106.5 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 8.0 ps (fast)
    CTS max slew violations 4863
    CTS SLVT 4099 of 185242 cells (2.2%, cap 25%)

The stage took 33.6 minutes and ends with 64% utilization. It misses its
50 ps band by 50.7 ps on core_clk. The 4,863 slew violations are left to the
global-route stage's repair_design; which nets they are was not read.
