Run 031: make signoff of commit 4b573ff (sustained-rate repair, hold repair without setup cuts)
===============================================================================================

Run 031 is ``make signoff THREADS=8 ROUTE_THREADS=12`` in a clean clone of
commit 4b573ff, started at 06:21 with an empty build folder on a new build
machine, with swap files of 32 GB and 24 GB added by hand. The
RTL adds the sustained-rate repair to that of run 029: lane choice counts a
record held open between segments only when its length is 256 or more, the
lane that takes the end of a record of 2,048 bytes or more can take the
flow's next record in the same beat, lanes with fewer than 16 free staging
entries rank behind the others, and the packer loads its partial entry
through 32 byte-wide clock gates. The flow differs from run 029's in one
place: hold repair at the tree and at the global route may no longer cut
into setup.

Why the hold repair changed
---------------------------

Run 029's tree stage repaired setup to -0.1 ps and then, with
``-allow_setup_violations``, left -40.5 ps after 6,451 hold buffers
(3,337 hold-violating endpoints before it, worst -76.8 ps on u_seg_in
skid_data). Without the option, hold misses that the tree's repair cannot
fix without a setup cost go to the global route's repair and then to the
routed ECO, whose hold repair may still cut into setup.

A pilot of this flow on the RTL of run 030's trial (the same rules with the
packer's hold select in place of the byte gates; 150,301 logic cells),
``make groute THREADS=8`` in a separate tree:

==============  ==========================  ==========  ==============================
stage           core_clk setup WNS          hold WNS    other
==============  ==========================  ==========  ==============================
placement       +26.1 ps                    --          23.5 min
tree            +8.3 ps                     +7.5 ps     6,324 hold buffers, 37.0 min
global route    -2.5 ps over 2 endpoints    -2.6 ps     no overflow, 6 slew pins,
                                                        46.5 min
==============  ==========================  ==========  ==============================

Run 029 read -13.0, -40.5 and -44.0 ps at the same stages. Every figure
still misses its guard band (80, 50 and 25 ps), and so do those of run 031
below, although its global route has no failing endpoint.

Synthesis
---------

162,604 cells, of which 14,585 buffers or ties, so 148,019 logic cells: the
same counts as the synthesis of the same RTL at ``THREADS=4``. The sign-off's
size check on this netlist (``signoff run --only size,gatesim``) counts
148,019 of at most 150,000 and passes. Its gate-level simulation of the
synthesized netlist passes all 12 runs from three random starts and from all
ones, reset_both then reset_mixed at seed 3 among them; the final netlist's
items could not run before a final database existed.

An earlier form of the byte gates did not synthesize: with the enables
written inside the generate block, ``a_wait`` (declared later in the module)
became an implicit net of each block, and Yosys then failed to read back its
own RTLIL. Written with the enables at module scope but with the 32
processes writing slices of one vector, the mutants check's Yosys read
overflowed its stack in opt_clean. Each byte now has its own register in
the generate block.

Stage figures
-------------

From the stages' logs, slow corner for setup, fast for hold:

==============  ==========================  ==========  ==============================
stage           core_clk setup WNS          hold WNS    other
==============  ==========================  ==========  ==============================
placement       +21.6 ps                    --          SLVT 2.2%, 26.1 min
tree, before    -77.6 ps over 25            -68.7 ps    86 slew pins; worst paths into
repair                                                  the context banks' wdata gate
                                                        enables
tree            +18.6 ps                    +3.7 ps     6,278 hold buffers, 4 slew
                                                        pins, SLVT 2.5%, 42.2 min
global route,   -6.3 ps over 1              -7.6 ps     no overflow
before repair
global route    +17.4 ps                    -9.1 ps     no overflow, 265 hold buffers,
                                                        17 slew pins, SLVT 2.7%,
                                                        38.7 min
==============  ==========================  ==========  ==============================

Detailed route
--------------

The detailed route (12 threads) began at 08:29. Its first pass took 40.6
minutes (7 h 33 min of CPU) and left 53,607 violations, with a peak of
47.8 GB, the same peak as run 027's route; 2 GB of swap was in use during
the second pass. Run 029's whole route of five passes took 70.8 minutes, so
this route is slower. Why was not read: the byte clock gates add 128 gated
clock nets, and the netlist has about 1,800 more logic cells than run 029's.

Its sixth and last pass (``DRT_END_ITER=5``) ended at about 11:05 with 3
violations (14 after the fifth), so the route took about 2 h 36 min.

``signoff run --early`` on the run's placed database (3_1_gplace.odb, as CI
runs it) passed placement, exceptions, constrained and sdc (4 groups), and
flow/scripts/fpcheck.tcl passed every item on it.

Extraction and ECO
------------------

A later session resumed the run with the same ``make signoff`` in the same
clone; the stamps took every stage to the detailed route as up to date.
From the ECO stages' own extraction:

=====================  ==================  ==========  ======================
point                  core_clk setup WNS  hold WNS    other
=====================  ==================  ==========  ======================
before the ECO         +7.3 ps             -10.4 ps    48 slew pins, 2 hold
                                                       endpoints
after the ECO          +7.2 ps             +5.0 ps     20 slew pins, SLVT 2.7%
=====================  ==================  ==========  ======================

crypto_clk stays at +182.0 ps setup and +6.4 ps hold. The edits inserted 29
slew buffers on 16 nets, repaired 32 hold endpoints and marked 110 nets to
route again, in 21.4 minutes. The first ECO route stopped on DRT-1231 (no
access point for an SE pin of a packer flop in lane 1) after 33 minutes; the
handler cleared 5 nets at that pin and the second try ended with 0
violations after 88 minutes, at a peak of 47.8 GB. The whole ECO route
stage took 150 minutes, the report 12.4. Fill, GDS and the picture followed.

031_place_units.png is the placed database by unit, drawn by
flow/scripts/unit_png.tcl with the README's colours.
