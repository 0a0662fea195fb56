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

Global route
------------

``make groute`` with the stage of commit fce4a21 (43.6 minutes)::

    GRT first route done after 14.7 min, 0 tiles overflowed
    GRT before repair core_clk   setup WNS -167.8 ps, TNS -19.7 ns over 486 endpoints (slow); hold WNS -78.9 ps (fast)
    GRT before repair max slew violations 722
    GRT repair_design done after 22.4 min
        final |       0 |    1009 |       75 |      2 |    44 |    +0.0% |  -37.290 |    -1958.1 |     -278.2 |     75 | reorder/read_status\[0\]\[0\]$_DFF_P_/D
    GRT setup repair done after 30.7 min
        final |       0 |    6268 |            0 |    +1.3% |  10.002 |   0.000 | u_seg_in/skid_data[245]$_DFF_P_/D
    GRT hold repair done after 38.4 min, 6268 hold buffers
    GRT core_clk   setup WNS -68.0 ps, TNS -1.3 ns over 75 endpoints (slow); hold WNS -81.8 ps (fast)
    GRT crypto_clk setup WNS 99.0 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS -14.1 ps (fast)
    GRT max slew violations 861
    GRT max capacitance violations 7
    GRT SLVT 4698 of 192338 cells (2.4%, cap 25%)
    GRT 0 tiles overflowed

The stage ran through without a crash, and the route has no overflow. Its
figures disagree with the placement estimate by much more than the 25 ps
that the flow allows between stages: core_clk setup reads 192 ps worse on the
first route than after the tree (+24.4 to -167.8 ps), and the hold repair,
done on placement parasitics, closed to +10 ps there while the routes'
parasitics then read -81.8 ps. The layer RC is still the kit's, not fitted to
this block's extraction, and the placement estimate uses one average wire RC;
which of the two is off was not measured, since no extraction exists yet.
With setup 68 ps and hold 82 ps short on the routes, detailed routing was not
started. Utilization is 65%.

The worst hold paths (grt_paths.rpt) point at the clock routes rather than the
data: from ``u_ctx_store/g_entry[1].context_q[30]`` (clock arrival 271.5 ps at
the fast corner) to ``u_ctx_store/g_bank[2].wdata_q[19]`` (470.0 ps), 198 ps
of skew between registers that the tree had within about 47 ps on placement
parasitics. The write registers of the third bank sit in the pin channel
between the second pair's banks. Their clock path on the routes, at the fast
corner::

    6   30.7   21.2  102.3  319.8 ^ clkbuf_leaf_97_core_clk/Y (BUFx24_ASAP7_75t_L)
    1   19.2  114.1   49.4  369.2 ^ u_ctx_store/g_bank[2].wdata_gate/gate_split3/GCLK (ICGx1_ASAP7_75t_L)
    2    7.1   13.6   49.5  418.7 ^ clkbuf_0_u_ctx_store/g_bank[2].wdata_gclk_split3/Y (BUFx24_ASAP7_75t_L)
   13   22.4    8.3   18.5  437.2 ^ clkbuf_1_0__f_u_ctx_store/g_bank[2].wdata_gclk_split3/Y (BUFx24_ASAP7_75t_L)
               98.7   32.7  470.0 ^ u_ctx_store/g_bank[2].wdata_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

(fanout, capacitance in fF, slew, delay and time in ps). The leaf buffer and
the gate copy, an ICGx1 driving 19.2 fF at 114 ps of slew, take 150 ps
between them, and the last net adds 32.7 ps of wire delay at 98.7 ps of
slew. The gate copies keep the drive strength of the gate they copy. The tree
was built on M5 wire estimates; which layers these clock nets took on the
routes was not read. The gate copies' drive and the clock nets' layers, with the layer RC
fit, come first in the next pass.
