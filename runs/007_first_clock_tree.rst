First clock tree
================

Runs: ``make cts`` (flow/scripts/cts.tcl at 6 threads, in a scratch build) on
the placed database of run 004 (netlist of commit 830ec8f, -164 ps on
core_clk with ideal clocks). The script was changed after this run: it now
bars SLVT until the tree is built and no longer passes -balance_levels. A
global route on this tree ended without a result, at its 15th of 30
congestion iterations, when its session was stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after setup and hold repair
   * - core_clk setup WNS, slow corner (ps)
     - -430
     - -231
   * - core_clk setup TNS (ns)
     - -591 over 6,268 endpoints
     - -52 over 898 endpoints
   * - crypto_clk setup WNS (ps)
     - +151
     - +150
   * - hold WNS, fast corner, core_clk / crypto_clk (ps)
     - -142 / -68
     - -119 / -40
   * - max slew / max capacitance violations
     - 4,377 / 64
     - 4,366 / -

The stage took 46 minutes at 3.5 GB: 4.3 for the tree, 24 for setup repair and
17 for hold repair, which added 25,224 hold buffers (5.5% area, utilization
65%) and could not meet hold on the staging macros' write data pins.

The cause of the 266 ps lost at the tree is skew. The builder treats every
clock gate as a sink of a separate top-level tree, and balanced them by putting
a chain of nine BUFx24 at the root of each register tree. Register latency runs
from 434 to 635 ps, and the clock gates' clock pins arrive about 300 ps before
their registers, which every clock-gating check loses; the worst setup path
ends on a clock gate's enable (u_seg_in/skid_gate). The same skew drives the
hold buffer count. The slew misses are mostly the core reset register's fanout
and wide packer nets, which the tree stage does not repair.

Eighteen macro clock pins that shared a net with registers were moved onto the
nearest register leaf net after the build (3 to 23 um away); the four context
banks, on clock-gate nets of their own, stayed there.

Not run on this design yet: detailed route, the ECO, fill, GDS and the views.
The stages ran end to end on the flow's small example design (gcd): detailed
route with no violation, extraction and ECO, fill, GDS with no error, Liberty
and SPEF for three corners, SDC for both modes and the netlist.
