Lombok-TRS flow
===============

Lombok-TRS is built by ORFS synthesis followed by our own Tcl stages, from
floorplan to hand-off views, on the ASAP7 kit of OpenROAD-flow-scripts. The
flow is delivered with the block. A next block adopts it with block data,
constraints and a floorplan of its own, and leaves the technology set-up as
it is. Each stage reads the database of the stage before and writes its own
in build/lombok_trs, and the stages from placement on repair timing against
their own guard bands.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - make target
     - scripts
     - result
   * - ``platform``
     - flow/tech/setup.tcl
     - the run-time technology set-up in build/platform
   * - ``synth``
     - flow/synth (ORFS)
     - build/synth/lombok_trs.synth.v
   * - ``floorplan``
     - floorplan.tcl
     - 2_floorplan.odb
   * - ``scan``, ``pdn``
     - scan_swap.tcl, pdn.tcl
     - 2_scan.odb, 2_pdn.odb
   * - ``gplace``, ``place``
     - global_place.tcl, place.tcl
     - 3_1_gplace.odb (chains stitched), 3_place.odb
   * - ``cts``
     - cts.tcl
     - 4_cts.odb
   * - ``groute``, ``droute``
     - groute.tcl, droute.tcl
     - 5_1_grt.odb, 5_2_route.odb
   * - ``eco``
     - extract.tcl, eco.tcl, eco_route.sh, eco_report.tcl
     - 5_2_route.spef, 5_3_eco_edit.odb, 5_3_eco.odb
   * - ``final``
     - final.tcl, stream_gds.py
     - 6_final.odb, 6_final.gds
   * - ``views``
     - views_timing.tcl, views.tcl
     - build/lombok_trs/views (see the integration notes)

Technology set-up
-----------------

``make platform`` runs flow/tech/setup.tcl on the kit installed under
``$FLOW_HOME/platforms/asap7``. It checks the kit and our lists against each
other, copies the views that the flow uses into build/platform, edits only
those copies, and writes build/platform/platform.tcl, which every stage
sources. No file of the kit is committed, and the set-up fails on anything
it cannot find or match.

The changes that it makes to the kit's views are these.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - change
     - reason
     - why it only tightens
   * - only the LVT and SLVT cell libraries and LEFs are copied
     - LVT is the main flavour and SLVT serves setup repair. RVT is the
       slowest at the slow corner, and no leakage budget calls for it.
     - cells are taken away and none is added
   * - the kit's don't-use list (four patterns) is kept whole and six are
       added (flow/tech/dont_use.txt)
     - see Cell lists. The set-up fails if a kit pattern is missing from our
       list or a pattern of ours matches no cell.
     - the list can only grow
   * - the ``when`` condition is removed from the ``combinational_fall`` arc
       of the ICG cells, in the sequential library of each flavour and corner
       (10 arcs in each of the six, run 021's set-up log)
     - the condition disables the default arc, so a gate held open by SE or
       ENA passes no rising edge and its registers go untimed in shift. The
       set-up fails if a library has no such arc.
     - an unconditional arc times every path that the conditional one timed,
       and the shift paths besides
   * - the clock-cell and hold-cell lists are checked against the kit
     - every entry must be in the kit's Liberty and LEF, be LVT and be off
       the don't-use list
     - nothing is changed in a view
   * - the platform names flow/block/layer_rc.tcl in place of the kit's
       setRC.tcl
     - the kit's figures are a correlation to other designs (its file names
       aes, cva6, ibex and riscv32i). The set-up accepts only
       ``set_layer_rc`` and ``set_wire_rc`` lines on layers of the kit's
       technology LEF.
     - not in every figure. The fit raises every fitted capacitance but
       lowers the resistance of M2 to M4 (see Layer RC), and the RC
       correlation check holds it to this block's extraction.
   * - the guard bands and SLVT ceilings of flow/block/guard_bands.tcl are
       written into the platform
     - the set-up fails on a band that is missing, negative or wider than
       the band of the stage before, and on a ceiling that is missing, lower
       than the stage before or above the 25% cap
     - the bands narrow from stage to stage and no ceiling passes the cap

Everything else is the kit's as installed: the routing layers (M2 to M7 for
signals, M4 to M7 for clocks, as in the kit's config.mk), the extraction rules,
the site, and the SRAMs' typical-only Liberty, which serves every corner and
gets a 10% derate in the SDC instead of the cells' 5%.

Two settings that one might look for in the set-up sit elsewhere.

- The resistance of M8 and M9, which the kit leaves out, is set in the
  supply-mesh section of flow/block/layer_rc.tcl (8.4E-03 and 8.9E-03, from the
  extraction rules). Without it the flow's own drop analysis of the grid
  stops. The fit script copies that section unchanged, but it is block data,
  so a new block must carry those two lines into its own file.
- The global router's layer derating is set by the stage scripts, not by the
  set-up. Global placement and placement use the kit's 0.25 on M2 to M7. The
  global route stage uses 0.5 on M2, 0.4 on M3 and 0.2 on M4 to M7, chosen on
  trial routes of this block (runs/017). M4 to M7 thus keep more of their
  tracks than the kit's figure gives them, so this is not a tightening on
  those layers, and a new block inherits values tuned on this one.

Cell lists
----------

The don't-use list (flow/tech/dont_use.txt) is given to synthesis on the ORFS
command line, since the kit's config.mk overwrites DONT_USE_CELLS, and to
every stage session. The cell counts are those that run 021's set-up printed,
over the LVT and SLVT libraries.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - pattern
     - cells
     - reason
   * - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``
     - 4, 122
     - the kit's own, the fractional drive strengths
   * - ``SDF*``
     - 16
     - the kit's own. Scan flops come only from the scan stage, which swaps
       every flop for its SDFH twin.
   * - ``ICG*``
     - 20
     - the kit's own. Clock gates come only from synthesis, as ICGx1 (LVT)
       behind the ``trs_clock_gate`` wrapper; the tree stage makes every gate
       and gate copy an ICGx4 by name, so that it drives its registers
       without a subtree (see the plan's Clock trees).
   * - ``DFFHQx4_ASAP7_75t_*``, ``DFFLQx4_ASAP7_75t_*``
     - 2, 2
     - no scan twin
   * - ``DFFASRHQNx1_ASAP7_75t_*``
     - 2
     - asynchronous set and reset, which the functional flops do not use
   * - ``DFF*``, ``DHL*``, ``DLL*`` in SLVT
     - 9, 3, 3
     - flops and latches stay LVT

Every other LVT and SLVT cell is allowed by the list itself. The stages bar
the remaining SLVT cells as well (see SLVT by plan).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - list
     - cells
     - use
   * - clock cells (flow/tech/clock_cells.txt)
     - BUFx4, BUFx6f, BUFx8, BUFx12, BUFx12f, BUFx16f and BUFx24, all LVT
     - ``clock_tree_synthesis -buf_list`` and the tree stage's own buffers
       and gate copies
   * - hold cells (flow/tech/hold_cells.txt)
     - BUFx2, BUFx3 and BUFx4, all LVT
     - hold repair in the tree, global-route and ECO stages (see below)

``repair_timing`` takes no buffer list, so hold repair (``repair_hold`` in
the tree, global-route and ECO stages) bars every buffer and delay cell that
is neither in the hold list nor barred already, repairs, and lifts that bar
again. The SLVT bar and the don't-use list stay as they were. Before this,
hold repair took its buffers from whatever the two lists left. In run 021's
final database the 6,349 cells that carry hold repair's instance names
(hold*) were all BUFx2, 6,348 in LVT and one that a later Vt swap made SLVT.

SLVT by plan
~~~~~~~~~~~~

SLVT may reach 25% of the instances. Synthesis maps to LVT alone
(``ASAP7_USE_VT = LVT``). Every stage session puts ``*_ASAP7_75t_SL`` on the
don't-use list together with flow/tech/dont_use.txt when it loads, so no
repair, sizing or buffering in the flow can pick an SLVT cell. SLVT enters
only through ``slvt_by_plan`` (flow/scripts/stage_common.tcl), which each
stage calls once with its guard band.

- It finds the worst path to each endpoint whose setup slack is inside the
  stage's band, at the slow corner, worst endpoint first.
- On each path it swaps every LVT logic cell to its SLVT twin, skipping flops,
  latches, clock gates, cells on clock nets and twins on the don't-use list.
  The twins share footprint and pins, so a swap moves no cell and changes no
  route.
- It stops at the first path that finds the SLVT share at the stage's
  ceiling, so the last path may carry the share a few cells past it. The
  share counts logic cells (core cells and ties, not fill or taps).
- It then puts SLVT on the don't-use list again for the rest of the stage.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - stage
     - band
     - SLVT ceiling
     - where the plan is spent
   * - placement
     - 80 ps
     - 8%
     - before setup repair
   * - clock tree
     - 50 ps
     - 12%
     - before setup repair
   * - global route
     - 25 ps
     - 16%
     - after the incremental route that follows setup and hold repair
   * - ECO
     - 0 ps
     - 20%
     - first edit, before useful skew, sizing and pin swaps

The ceilings are shares of the whole block, not increments, and the last one
leaves 5 points of the cap unused. ``make check-slvt`` holds the final
database to 25%. Runs 020 and 021 let setup repair pick SLVT directly, and
run 020 ended at 3.2% SLVT (5,779 of 182,608 cells). The stages of run 025
spend it by plan. Its ECO, tried with edits on the routed database, swapped
103 cells on the paths of all 29 failing endpoints and reached 3.7% of
172,092 logic cells, which left 4 failing endpoints for sizing.

Every repair of the ECO starts from the routed SPEF read afresh. The Vt
swaps are made outside the resizer, and its next repair then stopped on
EST-0104 (inconsistent parasitics state). After the setup repair, the slew
repair took its trees from global routes, which a routed database does not
hold, and stopped on RSZ-0074. Both stops were seen on run 025's route.

Layer RC
--------

The per-layer RC in flow/block/layer_rc.tcl is written by
flow/scripts/fit_layer_rc.py (``make fit-layer-rc``) from the extraction of a
routed database with the kit's extraction rules. For every routed signal and
clock net it takes the wire length on each layer and the vias on each cut,
and fits total capacitance and summed resistance by least squares without an
intercept. A layer or cut with under 0.5% of the wire or vias, or whose fit
comes out negative, keeps the kit's value. The file in the repository was
fitted to the two-pass route of run 016, 192,796 nets (commit 25c8f15,
recorded in runs/016).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 12 18 18 12

   * - layer
     - R kit (kohm/um)
     - R fitted
     - change
     - C kit (fF/um)
     - C fitted
     - change
   * - M1
     - 0.0704
     - kit
     -
     - 1e-10
     - kit
     -
   * - M2
     - 0.0462
     - 0.0297
     - -35.7%
     - 0.185
     - 0.212
     - +14.6%
   * - M3
     - 0.0363
     - 0.0313
     - -13.9%
     - 0.154
     - 0.172
     - +11.7%
   * - M4
     - 0.0203
     - 0.0180
     - -11.3%
     - 0.189
     - 0.218
     - +15.3%
   * - M5
     - 0.0193
     - 0.0190
     - -1.7%
     - 0.172
     - 0.189
     - +10.4%
   * - M6
     - 0.0119
     - 0.0119
     - 0.0%
     - 0.176
     - 0.198
     - +12.3%
   * - M7
     - 0.0125
     - 0.0125
     - +0.1%
     - 0.147
     - 0.207
     - +41.1%

V1 to V5 were fitted 1.6 to 4.5% above the kit's via resistance, and V6 to V8
had too few vias and keep the kit's. The average signal wire moved from the
kit's 0.0323 to 0.0236 kohm/um and 0.173 to 0.196 fF/um.

The fit's error is recorded only over all layers together, as a per-net RMS
error of 20% in capacitance and 0.4% in resistance in run 016's record (the
file's header rounds the second to 0%). The script computes no error per
layer, and none is recorded anywhere. The fit is checked instead on paths,
by the RC correlation below.

Guard bands
-----------

Each stage repairs setup against its band and must close against it. On each
clock, the worst setup slack at the slow corner must be at least the band
(``make check-guard-bands`` reads the stages' reports). The detailed route
is timed on the extraction stage's SPEF, in the ECO stage's first report
before any edit. The release run will refill this table. Until then the
figures are those of runs 020 and 021, whose flow is the one before the SLVT
plan. Run 021 repeated run 020 to the digit up to the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 24 10 33 33

   * - stage
     - band
     - run 020, core_clk / crypto_clk
     - run 021, core_clk / crypto_clk
   * - placement (ideal clocks)
     - 80 ps
     - +10.5 / +267.2 ps
     - +10.5 / +267.2 ps
   * - clock tree
     - 50 ps
     - -68.8 ps / not recorded
     - -68.8 / +111.1 ps
   * - global route
     - 25 ps
     - -95.9 / +79.9 ps
     - -99.0 / +77.5 ps
   * - detailed route, extracted
     - 0 ps
     - -75.0 / +137.0 ps
     - -83.5 / +132.6 ps
   * - after the ECO, extracted
     - 0 ps
     - as the detailed route (ECO run without edits)
     - -55.9 / +132.5 ps, on a route with 7,318 violations

Extracted WNS must land within 25 ps of the global-route figure.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - run 020, extracted against global route
     - run 021, extracted against global route
     - limit
   * - core_clk
     - -75.0 against -95.9 ps (20.9 ps)
     - -83.5 against -99.0 ps (15.5 ps)
     - 25 ps
   * - crypto_clk
     - +137.0 against +79.9 ps (57.1 ps, miss)
     - +132.6 against +77.5 ps (55.1 ps, miss)
     - 25 ps

Run 020's figures are those of ``checks/wns_correlation.sh``. The check was
not run on run 021, whose figures are read from the global-route stage's
report (reports/groute/grt_timing.rpt) and the ECO stage's first report
(reports/eco/eco_before.rpt). On crypto_clk the global route reads worse
than the extraction. Its worst path at global route in run 020 runs from the
port ``lane_ready[2]`` through two cells with 141 and 224 ps of slew to a
clock gate's enable.

Correlation record
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - runs and result
     - recorded in
   * - layer RC fit
     - run 016's two-pass route, 192,796 nets, per-net RMS error 20% in C
       and 0.4% in R
     - runs/016 (the ``FIT`` lines), the header of flow/block/layer_rc.tcl,
       commit 25c8f15
   * - global-route against extracted delay, 1,000 worst setup paths,
       90% within 5%
     - - run 016: 99.9%, worst 5.5% (in-sample, the fit's own extraction)
       - run 018: 99.9%, worst 5.1%
       - run 020: 92.3%, worst 5.8%
       - run 021: not run
       - run 028: 95.1%, worst 13.3%, on the data-path delay (the runs
         above compared the endpoint arrival, launch clock included)
       - run 029: 94.9%, worst 15.3%, on the data-path delay
     - runs/016, runs/018, runs/019 (which records run 020), runs/028 and
       runs/029, each from ``checks/rc_correlation.sh``
   * - extracted WNS against global route, 25 ps
     - - run 016: core_clk 12.6 ps, crypto_clk 41.0 ps
       - run 018: 5.9 and 35.5 ps
       - run 020: 20.9 and 57.1 ps
       - run 021, from the stage reports: 15.5 and 55.1 ps
       - run 029: 18.4 and 33.3 ps
     - the same records (``checks/wns_correlation.sh``), runs/021 and
       runs/029
   * - WNS from stage to stage
     - every run from 001 on
     - the run table in runs/runs.rst (one row per stage reached), and the
       stage tables of runs/019 (runs 019 and 020) and runs/021

Adopting the flow
-----------------

A new block writes its own:

- flow/block/design.tcl: the design name, the macro names (their LEF and
  Liberty are taken from the kit by name) and, from its RTL freeze on, the
  frozen core size;
- flow/block/guard_bands.tcl: a band for ``place``, ``cts``, ``grt`` and
  ``drt`` and an SLVT ceiling for ``place``, ``cts``, ``grt`` and ``eco``;
- flow/block/layer_rc.tcl: the kit's setRC.tcl values and the supply-mesh
  section with M8 and M9 at first, then ``make fit-layer-rc`` after its first
  routed database (the RC correlation check fails until the file is a fit);
- constraints/NAME.func.sdc and NAME.shift.sdc, one file per mode, which the
  set-up finds by name. They must honour ``::clock_tree_built`` (propagated
  clocks) and ``::test_pins_free`` (test pins held at 0 unless the flow frees
  them);
- flow/scripts/floorplan.tcl: outline, macros, pins, M7 channels if any, and
  keep-outs.

It leaves as they are flow/tech (setup.tcl and the three lists), the stage
scripts after the floorplan and the fit script. We grepped flow/tech for the
block's name, its macro and unit names, its port names and its outline
figures, and found only a comment that setup.tcl writes into platform.tcl,
naming ``scan_en`` and ``scan_mode``. The set-up reads the rest from
flow/block. Three points would still make a block with other rules edit the
set-up or carry something over:

- the 25% SLVT cap is written in setup.tcl (``::slvt_cap`` and the bound on
  the ceilings), so a block under another Vt cap would have to edit it;
- the set-up takes each macro's LEF and Liberty from the kit by name, so a
  block with a macro of its own (a hardened block, for one) would need it to
  look elsewhere;
- the M8 and M9 resistance, a correction of the kit, lives in this block's
  flow/block/layer_rc.tcl and must be copied into the new block's file.

Files outside flow/tech and flow/block also name this block, and a new
block must write or edit them as well:

- flow/synth/config.mk (design name, SDC, macros), run.sh, check_sdc.sh,
  check_sdc.tcl and cell_report.tcl (design name, macro counts), and the
  clock gate wrapper ``trs_clock_gate`` (clock_gate.v, clock_gate.tcl);
- the Makefile's ``DESIGN``;
- flow/scripts/fpcheck.tcl (macro channel widths, pin sides, lane order) and
  most of the own checks in checks/, which name the design, its clocks or
  its ports (guard_bands.py, for one, reads core_clk and crypto_clk);
- the test ports, since the stage scripts find the chains and the scan
  enable by the port names ``scan_en``, ``scan_mode``, ``scan_in[i]`` and
  ``scan_out[i]``, which a new block must keep;
- the global route's layer derating in groute.tcl, tuned on this block (see
  Technology set-up).
