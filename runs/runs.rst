Runs
====

Every run that decided something, newest last. Slacks are at the slow corner
with ideal clocks unless a row says otherwise. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2 of cells)
   * - 001 trial synthesis
     - 68c5104
     - synthesis
     - -479 (core_clk, no wires)
     - -289
     - -
     - -
     - -
     - 19,225
   * - 002 global placement, timing driven
     - c94d2f7 with the bench fixes
     - global placement (43.3 min)
     - -
     - -
     - -
     - -
     - -
     - 18,909 before placement
   * - 002 global placement, routability driven
     - same netlist
     - legalized global placement (8.9 min)
     - -
     - -
     - -
     - -
     - -
     - 24,029 placed with inflation
   * - 003 placement with repair
     - 68c5104
     - detailed placement after repair_timing
     - -482 (core_clk), -274 (crypto_clk)
     - -1,190
     - -
     - 0 (trial global route)
     - -
     - 57% utilization
   * - 004 placement after the first RTL timing pass
     - 830ec8f
     - detailed placement after repair_timing
     - -164 (core_clk), +138 (crypto_clk)
     - -252
     - -
     - 2,762 (trial global route)
     - -
     - 20,305 after synthesis, 57% utilization
   * - 005 placement after the second RTL timing pass
     - efda31e, floorplan of 5e88d1f
     - detailed placement after repair_timing
     - +1.5 (core_clk), +193 (crypto_clk)
     - 0
     - -
     - 4,307 (trial global route)
     - -
     - 20,633 after synthesis, 57% utilization
   * - 006 context bank channels, fourth bank facing east
     - efda31e
     - detailed placement after repair_timing
     - +11.4 (core_clk), +176 (crypto_clk)
     - 0
     - -
     - 1,476 (trial global route)
     - -
     - 57% utilization
   * - 007 first clock tree, on the placement of run 004
     - 830ec8f
     - clock tree with setup and hold repair
     - -231 (core_clk), +150 (crypto_clk)
     - -52
     - -119 ps (fast corner)
     - -
     - -
     - 65% utilization, 25,224 hold buffers
   * - 008 clock tree on the current netlist
     - efda31e, flow of c6d31b5
     - clock tree with setup and hold repair
     - -95.5 (core_clk), +134 (crypto_clk)
     - -3.7
     - -122 ps (fast corner)
     - -
     - -
     - 190,580 cells, 25,355 hold buffers
   * - 009 third RTL round placed
     - 598ca35 (reverted)
     - detailed placement after repair_timing
     - -124.9 (core_clk), +172 (crypto_clk)
     - -20.5
     - -
     - not read
     - -
     - 57% utilization
   * - 009 banks against the north pool
     - efda31e, flow of b215517
     - detailed placement after repair_timing
     - +14.7 (core_clk), +200.7 (crypto_clk)
     - 0
     - -
     - 3 (trial global route)
     - -
     - 57% utilization
   * - 010 clock tree, gates split, free registers, scan order
     - efda31e, flow of b596e23
     - clock tree with setup and hold repair
     - -11.7 (core_clk), +88.5 (crypto_clk)
     - -0.0
     - -0.3 ps (fast corner)
     - -
     - -
     - 181,711 cells, 64% utilization, 14,593 hold buffers inserted
   * - 011 frozen netlist, placement
     - 42e7f00, flow of e142188
     - detailed placement after repair_timing
     - +16.1 (core_clk), +160.5 (crypto_clk)
     - 0
     - -
     - 0 (trial global route)
     - -
     - 21,022 um2 synthesized, 57% utilization
   * - 011 frozen netlist, clock tree
     - 42e7f00, flow of e142188
     - clock tree with setup and hold repair
     - -0.7 (core_clk), +106.5 (crypto_clk)
     - -0.0
     - -1.5 ps (fast corner)
     - -
     - -
     - 185,242 cells, 64% utilization, 14,380 hold buffers inserted
   * - 012 global route, netlist of efda31e
     - efda31e, flow of 70af518
     - global route, stopped in hold repair
     - -23.6 (core_clk) after setup repair on the routes
     - -2.1
     - -65.4 ps (fast corner), not repaired
     - 0
     - -
     - -
   * - 012 global route, frozen netlist
     - 42e7f00, flow of 579d1d3
     - global route, stopped in setup repair
     - -163.5 (core_clk) before repair
     - -20.8
     - -115.7 ps (fast corner)
     - 0
     - -
     - -
   * - 013 placement, repair_design on estimated parasitics
     - 42e7f00, flow of cd3d18d
     - detailed placement after repair_timing
     - +22.9 (core_clk), +160.5 (crypto_clk)
     - 0
     - -
     - 57 (trial global route)
     - -
     - 57% utilization
   * - 013 clock tree after the repair_design fix
     - 42e7f00, flow of cd3d18d
     - clock tree with setup and hold repair
     - +24.4 (core_clk), +106.9 (crypto_clk)
     - 0
     - -1.5 ps (fast corner)
     - -
     - -
     - 185,990 cells, 14,397 hold buffers inserted, 2 slew violations
   * - 013 global route after the repair_design fix
     - 42e7f00, flow of fce4a21
     - global route with repair
     - -68.0 (core_clk), +99.0 (crypto_clk)
     - -1.3
     - -81.8 ps (fast corner)
     - 0
     - -
     - 192,338 cells, 65% utilization, 861 slew violations
   * - 014 clock tree, gates parted at the SRAMs
     - 42e7f00, flow of cddcc8a
     - clock tree with setup and hold repair
     - +3.5 (core_clk), +108.4 (crypto_clk)
     - 0
     - -4.4 ps (fast corner)
     - -
     - -
     - 186,847 cells, 15,124 hold buffers inserted, 2 slew violations
   * - 014 global route, repair on the routes' parasitics
     - 42e7f00, flow of 2b94945
     - global route with repair
     - -166.8 (core_clk), +88.7 (crypto_clk)
     - -15.8
     - +6.8 ps (fast corner)
     - 0
     - -
     - 191,898 cells, 1,008 slew violations
   * - 015 global route, repair rounds on the routes (trial)
     - 42e7f00, flow of a3d92ea (branch grt-route-rounds)
     - global route with two repair rounds
     - -100.4 (core_clk), +88.7 (crypto_clk)
     - -9.8
     - +6.6 ps (fast corner)
     - 0
     - -
     - 192,349 cells, 203 slew violations
   * - 016 global route (repeat of run 014's stage and input)
     - 42e7f00, flow of b22800d
     - global route with repair
     - -129.3 (core_clk), +87.5 (crypto_clk)
     - -7.5
     - +2.3 ps (fast corner)
     - 0
     - -
     - 191,373 cells, 948 slew violations
   * - 016 detailed route (two passes), ECO, fill, GDS
     - 42e7f00, flow of b22800d, ``DRT_END_ITER=1``
     - routed, filled GDS; hand-off views; whole sign-off run
     - -176.7 (core_clk), +110.0 (crypto_clk), extracted
     - -40.1
     - -2.0 ps (fast corner)
     - 0 going in
     - 28,511 router violations; 1,302 shorts in signoff's LVS
     - 191,373 cells, 2,039 slew violations
   * - 017 layer derating and slew repair on the routes
     - 42e7f00 synthesized per element (814fd2e), fitted RC, flow of 4a913b8
     - global route with repair; detailed route stopped in pin access
     - -205.5 (core_clk), +19.0 (crypto_clk)
     - -25.6
     - +8.5 ps (fast corner)
     - 0
     - -
     - 188,295 cells, 180 slew violations
   * - 018 synthesis buffers removed at the floorplan
     - as run 017, flow of d6aa579 (ECO allocator of the next commit)
     - routed (two passes), filled GDS
     - -105.2 at global route; -111.1 (core_clk), +116.7 (crypto_clk), extracted
     - -7.2 at global route; -7.1 extracted
     - +10.1 ps at global route; -2.4 ps extracted (fast corner)
     - 0 going in
     - 13,822 router violations
     - 180,795 cells, 361 slew violations extracted
   * - 019 scan reorder keeps the port buffer (reference for 020)
     - as run 018, flow of e9e0591
     - global route with repair
     - -78.3 (core_clk), +78.4 (crypto_clk)
     - -13.0
     - +7.8 ps (fast corner)
     - 0
     - -
     - 183,072 cells, 86 slew violations
   * - 020 M5 straps at 5.4 um, Vt swap after the reroute
     - as run 018, flow of 61bb2ed to the detailed route, ECO stages of
       dc5b2d6 with ``ECO_EDITS=0``
     - routed (five passes), filled GDS
     - -95.9 at global route; -75.0 (core_clk), +137.0 (crypto_clk), extracted
     - -8.2 at global route; -4.2 extracted
     - +7.9 ps at global route; -2.8 ps extracted (fast corner)
     - 0 going in
     - 11 router violations
     - 182,608 cells, 138 slew violations extracted
   * - 021 whole flow on a new machine, useful skew, full ECO
     - flow as run 020 to the detailed route; ECO stages of 8727b72
     - routed (five passes), ECO, filled GDS (not signed off)
     - -99.0 at global route; -83.5 extracted; -55.9 after the ECO, on a
       route with 7,318 violations
     - -9.9 at global route; -5.5 extracted; -2.1 after the ECO
     - +10.0 ps at global route; -9.5 ps extracted, and after the ECO on one
       endpoint
     - 0 going in
     - 17 router violations; 7,318 after the ECO route
     - 269 slew violations extracted, 129 after the ECO
   * - 022 closure flow on the RTL of bf25b88 (copies, scan-enable tree)
     - bf25b88, flow of 9eb826d
     - global route with repair
     - -26.2 placed, -46.8 after the tree, -123.9 at global route (core_clk)
     - -
     - 5,902 hold buffers at the tree
     - 0
     - -
     - SLVT 5.6% after the global route
   * - 023 flow of run 022 rebuilt, taken to the final database
     - f2ccc4f (``THREADS=8``, ``ROUTE_THREADS=10``, ``ECO_EDITS=0``)
     - routed (six passes), filled GDS, views; sign-off groups run one by one
     - -95.5 at global route; -99.5 (core_clk), +188.0 (crypto_clk),
       extracted; sign-off -94.9 over 159 endpoints
     - sign-off -5.67
     - -18.1 ps at global route; sign-off -22.5 ps (fast corner, 34
       endpoints)
     - 0 going in
     - 0 router violations; 2 routing-check markers at one spot
     - 65 slew pins at sign-off (slow corner)
   * - 024 loop select in the scanner, resistance-aware routes, gates split
       at placement
     - 3a1f7d6 (``THREADS=4``)
     - global route with repair
     - -30.1 placed, -63.1 after the tree, -86.3 at global route (core_clk)
     - -1.4 at global route
     - +4.6 ps at global route; 5,947 hold buffers at the tree
     - 0
     - -
     - 0 slew pins at global route
   * - 025 gate copies on one leaf net, routed
     - 5bb0532 to placement, 9c68007 from the tree (``THREADS=8``,
       ``ROUTE_THREADS=12``); ECO stages without edits
     - routed (five passes), filled GDS; sign-off groups run one by one
     - -9.3 placed, +6.0 after the tree, -36.2 at global route; -34.6
       (core_clk), +146.0 (crypto_clk) extracted
     - -0.2 at global route; -0.3 extracted
     - +1.2 ps at global route; -5.0 ps extracted (fast corner)
     - 0
     - 0 router violations
     - 64 slew pins extracted
   * - 027 make signoff from a clean clone
     - 9cd341c (RTL of ee13958)
     - sign-off (SIGNOFF FAIL)
     - -5.2 placed, +3.4 after the tree, -3.7 at global route, -23.4
       extracted, -7.9 at sign-off
     - see the record
     - met at sign-off
     - 0
     - DRC and LVS pass
     - see the record
   * - 029 make signoff of the RTL repairs
     - 31aa1b4 (RTL of 78876aa)
     - sign-off groups (routing and verdict not recorded)
     - -13.0 placed, -40.5 after the tree, -44.0 at global route, -62.3
       extracted, -52.6 at sign-off
     - -1.614 at sign-off
     - -21.3 ps at sign-off (one scan input)
     - 0
     - 1 router violation; DRC and LVS pass
     - 146,230 logic cells
   * - 030 rate trial (RTL only)
     - patch on 31aa1b4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 150,301 logic cells
   * - 031 make signoff of the rate repair
     - 4b573ff
     - routed, filled, GDS; sign-off stopped before its verdict (slack open
       on hold -1.7 ps, electrical failed on 20 slew pins)
     - +21.6 placed, +18.6 after the tree, +17.4 at global route, +7.3
       extracted, +7.2 after the ECO
     - 0.0 after the ECO
     - +5.0 ps after the ECO
     - 0
     - 0 after the ECO route (3 after the detailed route)
     - 148,019 logic cells
   * - 032 lane kept across record boundaries (RTL only)
     - 264d25f
     - bench runs by hand, synthesis
     - -
     - -
     - -
     - -
     - -
     - about 148,072 logic cells
   * - 033 make signoff of the lane-keeping RTL
     - 264d25f (RTL), 7c49837 (flow)
     - routed, filled, GDS, views; SIGNOFF FAIL (23 groups pass; gatesim
       timed out, 24 of 24 with patience 3; slack open on hold -3.4 ps over
       four scan inputs, electrical on one slew pin, goals on seven rate
       windows)
     - -3.4 placed, -2.8 after the tree, -1.8 at global route, +7.3
       extracted, +7.2 after the ECO, met at sign-off
     - 0.0 after the ECO
     - -3.4 ps at sign-off (four scan inputs); +5.3 ps after the ECO
     - 0
     - 0 after the ECO route (1 after the detailed route)
     - 148,086 logic cells
   * - 034 shared staging
     - e31c8b5 (RTL), 029f743 (flow)
     - global route; stopped there (too far from timing for a detailed
       route)
     - -58.4 placed, -29.9 after the tree, -43.6 at global route
     - -1.5 at global route
     - -14.4 ps at global route
     - 0
     - -
     - 147,977 logic cells, 21,398.7 um2 synthesized

The records:

- 001_trial_synthesis.rst
- 002_global_placement_mode.rst
- 003_trial_placement.rst
- 004_timing_pass_placement.rst
- 005_timing_pass_2_placement.rst
- 006_bank_channels.rst
- 007_first_clock_tree.rst
- 008_clock_tree_current.rst
- 009_freeze_floorplan.rst
- 010_clock_tree_gates.rst
- 011_frozen_netlist.rst
- 012_global_route_attempts.rst
- 013_repair_design_fix.rst
- 014_routed_parasitics.rst
- 015_route_rounds_trial.rst
- 016_first_full_pass.rst
- 017_layer_derating.rst
- 018_buffer_removal.rst
- 019_supply_straps.rst (runs 019 and 020)
- 021_useful_skew.rst
- 022_closure_flow.rst (trials on run 021's databases, and run 022 to the global route)
- 023_resistance_aware_route.rst (run 023, the flow of run 022 rebuilt towards a detailed route; trials on run 022's databases; run 024 to the global route)
- 025_gate_families.rst (run 025, routed; trials of the copy registers, of clock and port buffers, and of registered header decodes)
- 026_eco_parasitics.rst (the ECO stage with edits on run 025's route: five tries, the fifth runs through)
- 027_clean_clone.rst (run 027: make signoff from a clean clone of commit 9cd341c, with its stage times, memory and sign-off)
- 028_clock_slew.rst (run 028: the tree stage with clock slew repair from run 027's placement, routed; the data-path RC correlation on it)
- 029_rtl_repairs.rst (run 029: make signoff of commit 31aa1b4, the RTL of commit 78876aa with the clock slew flow; routed, setup -53.7 ps after the ECO)
- 030_rate_trial.rst and 030_rate_trial.patch (run 030: a trial repair of the sustained rate in RTL, with the bench's lane-choice cases rewritten to its rule; 1,000 on every rate window but random 1,460-byte segments and records, over the size limit, not adopted; the patch is `git diff` against commit 31aa1b4)
- 031_rate_repair.rst and 031_place_units.png (run 031: make signoff of commit 4b573ff, the sustained-rate repair, with hold repair at the tree and global route kept from cutting into setup; a pilot of that flow on run 030's trial RTL)
- 032_lane_keep.rst (run 032: a flow keeps its lane at every boundary of a record of 1,536 bytes or more; ten long-record rate windows in the bench's long run, before and after)
- 033_lane_keep_layout.rst (run 033: make signoff of the RTL of commit 264d25f with the tie split and the ECO's hold margin; routed clean after the ECO, signed-off groups and open items)
- 034_shared_staging.rst (run 034: staging shared in blocks of four, the three pools tried with their sizes and rates, where the input still stops, and the layout of commit e31c8b5's RTL to the global route)

layout_route.png is M2 to M7 of run 033's GDS (flow/scripts/layout_png.py), and
layout_units.png run 033's final database by unit (flow/scripts/unit_png.tcl).
layout_place.png is the placed database of run 013 (frozen netlist, stage
scripts of commit cd3d18d): the context banks in two pairs along the north
edge, the second against the north staging pool, staging pools at the east
edge, tag macros at the south edge, core_clk flops in blue, crypto_clk flops
in orange, and the M7 channels as pale vertical bands.
