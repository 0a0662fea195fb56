Clock nets on the routes, gate split at placement, and the loop select
=====================================================================

This record covers run 023, run 024 and the trials between them.

- Run 023 is commit f2ccc4f (the RTL of bf25b88 and the flow of run 022),
  built from synthesis in a checkout of its own with
  ``make views THREADS=8 ROUTE_THREADS=10 ECO_EDITS=0``, to give a routed
  database of the current RTL. Its results are in the last sections.
- Trials ran copies of the stage scripts on run 022's databases at 3 or 4
  threads, beside the runs. Their figures are for judging changes only.
- Run 024 is commit 3a1f7d6 (the RTL select move below, with the flow of
  commit e026392), built with ``make groute THREADS=4``.

Run 023 repeats run 022 to the tree exactly: placement -26.2 ps, the tree
-128.4 ps before repair and -46.8 ps over 80 endpoints after it, hold -6.2 ps
(core_clk) and -11.7 ps (crypto_clk), 5,902 hold buffers. Its global route
ended at -95.5 ps (run 022's, run by hand, at -123.9 ps).

Global route: clock nets taken round the scanner
------------------------------------------------

Run 022 lost 106 ps from the tree (-46.8 ps after repair) to the first
global route (-152.6 ps before repair), and hold fell to -62.8 ps. Register
clock arrivals on run 022's tree database, estimated from placement and then
from a global route of the same database (slow corner):

::

    31,587 clock pins, mean +13.5 ps on the routes, 3,743 over +20 ps
    u_scanner/table_q[1][18]   450.4 -> 549.2 ps
    u_ctx_pipe/st_hdr[2]       467.0 -> 513.3 ps
    clkbuf_5_9_0_core_clk/Y -> clkbuf_leaf_18_core_clk/A   wire 9.2 -> 72.1 ps, slew 52.3 -> 216.7 ps

Three upper nets of the core_clk tree (clknet_5_9_0, 5_8_0 and 5_25_0) had
sink slews of 100 to 227 ps on the routes against about 55 ps estimated. The
route guides of clknet_5_9_0 run north from its driver at (68, 110) um, east
along y = 118 um to x = 96 um, south to y = 86 um and back west, so that
clkbuf_leaf_18, 22 um south of the driver, hangs at the end of about 120 um
of wire. The route has no overflow, and no macro lies between the driver and
that sink.

Two changes were tried as first routes of run 022's tree database:

.. list-table::
   :header-rows: 1

   * - global route
     - clknet_5_9_0 sink slews (ps)
     - setup before repair (ps, endpoints)
     - hold before repair (ps)
   * - as run 022
     - 127 to 227
     - -152.6, 219
     - -62.8
   * - clock nets on M5 to M7 only
     - not read
     - -132.8, 224
     - -48.5
   * - ``-resistance_aware``
     - 71 to 106
     - -80.4, 139
     - -15.9

Commit e026392 makes every global route resistance aware. Its first route
takes about 17 minutes instead of 5.6.

Tree stage: gate split at placement
-----------------------------------

Run 022's tree stage read -128.4 ps before repair at the packer's slot gate
enables, which the split at the tree stage loaded with up to 17 gate copies
after placement's repair. Commit e026392 splits the gates at placement
(``split_clock_gates``). A trial with that placement and tree on run 022's
global placement:

.. list-table::
   :header-rows: 1

   * - stage
     - run 022 / 023
     - trial
   * - placement, core_clk (ps)
     - -26.2
     - -37.5
   * - tree before repair (ps, endpoints; hold ps)
     - -128.4, 387; -64.7
     - -85.8, 186; -65.7
   * - tree after repair (ps, endpoints; hold ps, core and crypto)
     - -46.8, 80; -6.2 and -11.7
     - -61.1, 80; +1.7 and -10.4
   * - global route before repair (ps; hold ps)
     - -152.6; -62.8
     - -80.5; -10.4
   * - global route, end of stage (ps; hold ps; slew pins)
     - -95.5 (run 023); -18.1; 74
     - -88.9; +1.0; 15

The worst paths of every stage of the trial are still the record-length
loop (st_hdr to st_tot and st_left), so its setup figures at the tree move
with the loop. The global-route stage took 59.5 minutes against 35.6.

RTL: the loop select moves into the scanner
-------------------------------------------

Commit 3a1f7d6 forms the next values of st_left, open_left, st_tot, st_hdr,
open_hdr and st_lenhi in the scanner, which synthesis had mapped as extra
levels after the scanner's own output merge. It adds no register. Yosys SAT
miters with the registers cut and matched by name prove both units equal to
the old ones; a copy that drops the install's term from tot_next fails them.
The bench (16 of 16), coverage (3 of 3), mutants (2 of 2, the same seven
survivors) and latency (10 cycles) pass. Unplaced, with ideal clocks, the
worst slack into these registers went from 172.8 to 219.6 ps. Other
restructurings of the selects were synthesized on the scanner alone and
gave no gain (speculation on st_hdr: 646 ps against 666 ps, with 6,900 more
cells). A design review of this change and of commit bf25b88 added rows 24
to 28 of the design review, with rows 24, 26 and 27 open.

Run 024
-------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (ps, endpoints)
     - hold (ps, core and crypto)
     - band (ps)
   * - placement
     - -30.1
     - 
     - 80
   * - tree before repair
     - -83.9, 78
     - -55.4 and -33.0
     - 
   * - tree after repair
     - -63.1, 37 (TNS -0.6 ns)
     - -3.4 and +2.2
     - 50
   * - global route before repair
     - -87.8, 76
     - -11.5 and -16.4
     - 
   * - global route, end of stage
     - -86.3, 54 (TNS -1.4 ns)
     - +4.6 and +10.3
     - 25

The loop's paths read -10.2 ps at placement and -33.9 ps after the tree
(-26.2 and -46.8 ps in run 023). The worst paths are now reorder's
check_tag[0] into update_valid and update_drop (two endpoints, -63.1 ps
after the tree, -86.3 ps at the global route, where the loop reads
-58.0 ps).
That path runs through 21 BUFx12f in series (330 ps) that repair_design
strung on check_tag[0]'s net at placement. 5,947 hold buffers went in at
the tree and 689 at the global route, which ends with no slew miss and no
overflow (45.8 minutes).

Commit f68bb1b builds a tree on every signal net of more than 48 loads at
placement (459 nets, 5,097 buffers). A trial on run 024's global placement:

.. list-table::
   :header-rows: 1

   * - stage
     - run 024
     - trial
   * - placement (ps)
     - -30.1
     - -9.3
   * - tree before repair (ps, endpoints; hold ps)
     - -83.9, 78; -55.4
     - -67.4, 124; -59.8
   * - tree after repair (ps, endpoints)
     - -63.1, 37
     - -35.6, 32
   * - hold after the tree (ps, core and crypto; buffers)
     - -3.4 and +2.2; 5,947
     - -12.7 and +2.9; 5,454
   * - slew pins after the tree
     - 0
     - 21

The trial's worst paths at every stage are the record-length loop again. It
was not taken to the global route.

Run 023: detailed route, extraction and final database
------------------------------------------------------

Run 023's detailed route (``ROUTE_THREADS=10``, six passes) ended with no
violation: 8,252 after the first pass, then 6,179, 202, 16 and 0. It took
136.5 minutes, and its first pass peaked at 47.2 GB (the router's own
figure). The machine then held 48.3 GB of memory and 7.9 GB of swap with the
trials beside it (sampled every 30 s). The ECO stages ran without edits
(``ECO_EDITS=0``), and fill, GDS and the picture in runs/layout_route.png
followed.

::

    ECO after core_clk   setup WNS -99.5 ps, TNS -5.9 ns over 160 endpoints (slow); hold WNS -22.9 ps (fast)
    ECO after crypto_clk setup WNS 188.0 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 4.2 ps (fast)
    ECO after max slew violations 96

Against its global route (-95.5 and +152.8 ps), the extracted WNS is 4.0 ps
apart on core_clk and 35.2 ps on crypto_clk (25 allowed). Stage times, from
make's log: floorplan to global placement 11.5 minutes, placement 23.8, tree
33.2, global route 35.6, detailed route 137.2, extraction and ECO stages
14.6, fill, GDS and picture 1.2; synthesis was taken from run 022 (11.2
minutes at 4 threads in run 024). That is 4.5 hours to the final database
before the views and the sign-off, and the resistance-aware global route of
run 024 took 10 minutes longer than run 023's.

Groups of sign-off checks on run 023's final database and GDS, each with
its own ``--out`` (lines shortened)::

    FAIL  rtl          7 of 8 items passed, 1798 s
            fail pending/*: nothing fails under the pending row lombok_trs:rtl: remove the row
            note: not a full proof: 523 of 91050 compare points rest on 20000 random cycles
    FAIL  lvs          7 of 8 items passed, 393 s
            fail pending/*: nothing fails under the pending row lombok_trs:lvs: remove the row
    OPEN  electrical   7 of 13 items passed, 2512 s
            fail slew/func/SS: 65 pins over; worst u_ctx_pipe/_10929_/B 0.3908 ns (at most 0.32)
            fail slew/func/FF: 29 pins over; worst u_steer/_07295_/A2 0.3398 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed, 2517 s
            fail setup/func/SS: -0.094894 ns, u_ctx_pipe/map_flow[1] to u_ctx_pipe/c_map_oos; 159 of 62126 endpoints miss
            fail hold/func/FF: -0.022454 ns, u_scanner/c_data[44] to u_scanner/table_q[6][19]; 34 of 61986 endpoints miss

    OPEN  routing      5 of 7 items passed, 3363 s
            fail rules/Lef58EolKeepOut/M4: 1: VDD and net4172 at 143.103 91.005 um
            fail rules/Metal_Spacing/M4: 1: VDD and net4172 at 143.103 91.005 um

The RTL comparison now passes a final netlist, from the synthesis that keeps
register names, and LVS finds no short, so both pending rows are removed.
The slack and electrical rows carry run 023's figures. The project's own
checks (``make signoff-own`` in run 023's checkout) passed scan shift (16
chains, 29,316 flops), reset X, SLVT share (5.6%), utilization (60.6%), pins
and channels, and failed the guard bands (placement -26, tree -47, global
route -96, detailed route -100 ps) and the RC correlation (81.5% of the 1,000
worst setup paths within 5% of the extracted delay, worst 7.8%, against 90%
needed; 92.3% on run 020 with the same layer fit). The WNS correlation and
the timing-model check had not ended when this record was written, and the
cause of the lower RC correlation was not looked into.

Not done
--------

- No stage of run 024 meets its band, so no detailed route of it was started.
- The ECO, the extraction and the sign-off of the new flow were not run.
