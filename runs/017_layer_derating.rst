Global-route layer derating, slew repair on the routes, and the buffer chains
=============================================================================

Run: ``make place``, ``make cts`` and ``make groute`` with ``THREADS=8`` on
the synthesis of commit 814fd2e (register arrays mapped per element), the
fitted layer RC of commit 25c8f15 and the stage scripts of commit 4a913b8.
The detailed route was started and stopped by hand after two minutes, in pin
access, once the global route's worst paths had been read (below).

Trial routes first
------------------

Before the run, three global routes of run 016's tree database (its
``4_cts.odb``, the frozen netlist) were made outside the flow, each with
``global_route -congestion_iterations 30 -allow_congestion`` and 2 threads,
to choose the layer adjustments. Run 016's stage used 0.25 on every layer.

.. list-table::
   :header-rows: 1

   * - adjustments
     - overflow after the route
     - M2 demand
     - M3 demand
     - wire (um)
     - vias
     - route time
   * - 0.25 on M2 to M7 (run 016's stage)
     - 0
     - 650,356
     - 844,504
     - 1,943,706
     - 1,782,776
     - 7.7 min (8 threads)
   * - M2 0.5, M3 0.4, M4 to M7 0.2
     - 0
     - 459,119
     - 697,751
     - 1,977,718
     - 1,984,683
     - 20.6 min
   * - M2 0.6, M3 0.45, M4 0.25, M5 to M7 0.15
     - 238 (M4 135, M6 68)
     - 350,954
     - 683,067
     - -
     - -
     - 64.5 min
   * - M2 0.65, M3 0.5, M4 to M7 0.15
     - 107 (M4 45, M6 34)
     - 305,949
     - 647,958
     - 2,106,753
     - 2,283,104
     - 54.1 min

The second row became the stage's setting (commit 4a913b8).

A probe of cell padding was made too, outside the flow: one site of padding
on each side of the reorder unit's and the scanner's 46,290 cells (the two
units with the most router violations per um2 in run 016, 2.6 and 1.6 against
0.55 or less elsewhere). The global placer does not read instance padding
(its movable area stayed 25,420.6 um2), and legalization with the padding
moved cells by 0.06 um more on average; the cell density in 20 um bins did
not change. It was not taken into the flow.

Stages
------

Placement and tree, new synthesis::

    PLACE worst setup slack core_clk   17.695955 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk 143.132172 ps (slow corner, ideal clocks)
    CTS 1035 delay buffers for free registers after 19.1 min
    CTS core_clk   setup WNS -11.0 ps, TNS -0.1 ns over 17 endpoints (slow); hold WNS -10.5 ps (fast)
    CTS crypto_clk setup WNS 56.2 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 7.9 ps (fast)
    CTS hold repair done after 33.9 min, 14879 hold buffers

On the tree's placement estimate at the typical corner, 10 register and SRAM
clock pins were over 60 ps (read outside the flow), all on two free-register
delay buffers that had each taken two staging SRAMs' clock pins as well; run
016's layout had 161 after routing, all behind the old single BUFx4 per leaf.

Global route::

    GRT first route done after 13.8 min, 0 tiles overflowed
    GRT before repair core_clk   setup WNS -259.6 ps, TNS -63.5 ns over 924 endpoints (slow); hold WNS -55.1 ps (fast)
    GRT before repair max slew violations 914
    GRT routes after repair_design max slew violations 951
    GRT routes after the second repair_design core_clk   setup WNS -196.4 ps, TNS -27.8 ns over 753 endpoints (slow); hold WNS -12.3 ps (fast)
    GRT routes after the second repair_design max slew violations 4
    GRT hold repair done after 31.7 min, 789 hold buffers
    GRT core_clk   setup WNS -205.5 ps, TNS -25.6 ns over 681 endpoints (slow); hold WNS 8.5 ps (fast)
    GRT crypto_clk setup WNS 19.0 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 10.2 ps (fast)
    GRT max slew violations 180
    GRT 0 tiles overflowed
    GRT done after 36.1 min

Final demand: M2 482,005 (59.8% of its derated tracks), M3 727,602 (58.1%),
M4 654,827, M5 410,313, M6 405,200, M7 75,696 (11.4%).

The second repair_design, on the routes' parasitics, took the slew misses
from 951 to 4; setup and hold repair and the final reroute brought 180 back.
The fitted layer RC makes the global route read worse than run 016's did
(-259.6 ps before repair, against -152.8 ps), closer to what run 016's
extraction read.

Why the route was stopped
-------------------------

The ten worst core_clk paths after repair (-124 to -205.5 ps) each ran
through five to ten buffers. The worst starts at the scanner's
``c_bytes[0]`` and passes nine buffers, each driving ten loads of 20 to
42 fF, before the table entry's logic::

    u_scanner/c_bytes[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   571.70
    u_scanner/_43344_/Y (BUFx3_ASAP7_75t_SL)                621.53
    u_scanner/_43345_/Y (BUFx3_ASAP7_75t_SL)                701.42
    ...                                                    (six more)
    u_scanner/_44912_/Y (BUFx4f_ASAP7_75t_L)               1366.32
    u_scanner/table_q[28][15]$_SDFF_PP0_/D                 1606.66   slack -205.48

The buffers are ABC's (the synthesized netlist has 14,452), and the flow
never removed them, as the stock flow does before timing-driven placement.
Run 018 removes them at the floorplan and lets placement's repair_design
buffer those nets again. The layout of this run was kept outside the build
folder for the case that run 018 does worse.
