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

Own checks
----------

``make signoff-own CHECK_DB=build/lombok_trs/4_cts.odb`` on the clock-tree
database::

    PASS scan_shift: 16 chains of 1654 to 1838 flops, 29034 flops shifted through with no error
    PASS reset_x: 360 samples after a 5 ns reset from an unknown start, none unknown (seg_ready 1 lane_valid 0000 lane_cpl_ready 1111 lane_flush 0 desc_valid 0)
    PASS slvt_share: 2.2% SLVT (4099 of 185253 logic cells), cap 25%
    PASS utilization: start 52.0% against 52% +- 1, now 63.4%, core 280.5 x 200.3 um
    PASS pins_channels: pin sides: 1364 signal pins, lane pin order: 4 lanes, lane 0 at the north, M7 channels: 14 channels, 33.4% of the M7 tracks, even 1, full height 1, no supply in M7 channels: 0 shapes, no routed net yet
    PASS clock_slew: not applicable, no mode's SDC sets set_max_transition -clock_path, so there is no limit to hold
    FAIL guard_bands: place 16 ps against 80, cts -1 ps against 50; place core_clk 16 ps under its 80 ps band; cts core_clk -1 ps under its 50 ps band; groute: no report build/lombok_trs/reports/groute/grt_timing.rpt; droute: no report build/lombok_trs/reports/eco/eco_before.rpt
    FAIL rc_correlation: no file build/lombok_trs/5_1_grt.odb
    FAIL wns_correlation: no file build/lombok_trs/5_1_grt.odb

The scan chains reordered by the clock tree stage shift through (the check's
tracer was first limited to 8 buffers in a row and reported four chains
broken, commit 1bb79ca). The three failures are the stage bands that are
missed and the stages that have not run.

Logic checks
------------

``signoff run signoff/lombok_trs.toml --only structure,crossings,equiv -D
database=.../4_cts.odb`` on the clock-tree database, with its split clock
gates, free-register buffers and reordered chains::

    PASS  structure    6 of 6 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  crossings    7 of 7 items passed, 180 s
