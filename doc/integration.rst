Lombok-TRS integration notes
============================

Lombok-TRS is one flat block, ``lombok_trs``, on ASAP7 with two asynchronous
clocks (``core_clk`` at 1.0 ns, ``crypto_clk`` at 1.25 ns) and 14 SRAM
macros. Its die is 284.796 x 204.660 um, with the origin at the lower left
corner and the core inset by 2.16 um on every side (2.160 to 282.636 by
2.160 to 202.500 um). Signals route on M1 to M7, the supply mesh is on M8
and M9, and a third of the M7 tracks is left free in channels for routing
across the block. The ports and their behaviour are specified in the
interface document, and the plan derives the floorplan and the timing
budgets.

The figures of pins, channels and outline below were read from the final
database of run 021 (build/lombok_trs/6_final.odb). That run's route still
has 7,318 router violations after its ECO route, so it is not a release
layout, but the outline, the pins and the channels are those of the frozen
floorplan and do not depend on the route. The clock insertion delays come
from our own extraction of the same database and will move with the
release route.

Pins
----

Every signal pin sits on the die edge. The positions are run 021's, each
the pin's centre in um from the origin, along the edge. M4 pins are 84 x 24 nm, M6 pins 70 x 32
nm and M5 pins 24 x 84 nm. The exact shape of each pin is in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 9 27 7 10 22 25

   * - edge
     - ports
     - pins
     - layers
     - position (um)
     - spacing (um)
   * - west
     - ``seg_`` (318 in, seg_ready out)
     - 319
     - M4, M6
     - y 2.316 to 116.316
     - 0.308 to 0.404, layers alternating
   * - east
     - lane 0
     - 235
     - M4, M6
     - y 152.508 to 202.380
     - 0.164 to 0.268, layers alternating
   * - east
     - lane 1
     - 235
     - M4, M6
     - y 102.444 to 152.316
     - as lane 0
   * - east
     - lane 2
     - 235
     - M4, M6
     - y 52.560 to 102.224
     - as lane 0
   * - east
     - lane_flush
     - 1
     - M4
     - y 52.332
     - between lanes 2 and 3
   * - east
     - lane 3
     - 235
     - M4, M6
     - y 2.268 to 52.140
     - as lane 0
   * - south
     - ``desc_`` (desc_ready in, 65 out)
     - 66
     - M5
     - x 136.908 to 192.780
     - 0.816 to 0.864
   * - north
     - clocks, resets, ``scan_``
     - 38
     - M5
     - x 226.332 to 258.204
     - 0.816 to 0.864
   * - total
     -
     - 1,364
     -
     -
     -

A lane holds 13 inputs (lane_ready, lane_cpl_valid, lane_cpl_tag and
lane_cpl_status) and 222 outputs. The north row runs, from west to east,
scan_in[0] and scan_out[0] to scan_in[7] and scan_out[7], then the single
pins, then scan_in[8] and scan_out[8] to scan_in[15] and scan_out[15].

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - north pin
     - x (um)
   * - core_clk
     - 240.108
   * - core_rst_n
     - 240.972
   * - scan_en
     - 241.836
   * - scan_mode
     - 242.700
   * - crypto_rst_n
     - 243.564
   * - crypto_clk
     - 244.428

Port budgets and clocks
-----------------------

Every port is registered next to its pin. Each budget below is the maximum
input or output delay outside the block, counted from the clock's mean
arrival at the block's registers (the SDC takes as reference the register
clock pin nearest that mean, through ``at_mean_arrival``). The minimum
delay is 0 everywhere. A parent that times against these budgets must
therefore give its own registers at these ports the clock arrival of the
block's registers, which the Clocks section gives per corner. What is left
inside the block is derived in the plan's Timing section.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - func mode
     - shift mode
     - note
   * - ``seg_`` inputs, seg_ready
     - core_clk, 400 ps
     - core_clk, 2,000 ps
     -
   * - desc_ready, ``desc_`` outputs
     - core_clk, 550 ps
     - core_clk, 2,000 ps
     -
   * - ``lane_`` inputs and outputs, lane_flush
     - crypto_clk, 560 ps
     - crypto_clk, 2,000 ps
     -
   * - scan_in[i], scan_out[i], i = 9 and 15
     - crypto_clk, 250 ps
     - crypto_clk, 2,000 ps
     - chains of crypto_clk flops
   * - scan_in[i], scan_out[i], every other i
     - core_clk, 200 ps
     - core_clk, 2,000 ps
     - chains of core_clk flops
   * - scan_en, scan_mode
     - held at 0
     - held at 1
     - the flow times them free against core_clk at 200 ps
   * - core_rst_n, crypto_rst_n
     - asynchronous, see Resets
     - held at 1
     -

The chain clocks are those that the SDC's ``chain_clock`` gave on run 021's
stitched netlist (2 of the 16 chains hold crypto_clk flops). Both modes have
30 ps setup and 8 ps hold uncertainty on both clocks and 5% early and late
derates (10% on the SRAMs), and drive every input from a BUFx4 with 4 fF on
every output.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - func period
     - shift period
     - relation
   * - core_clk
     - 1,000 ps
     - 10,000 ps
     - asynchronous to crypto_clk
   * - crypto_clk
     - 1,250 ps
     - 10,000 ps
     - asynchronous to core_clk

The parent must treat the two clocks as asynchronous. Inside the block every
path between them is bounded by ``set_max_delay 1.0 -ignore_clock_latency``
and has no hold check. The block sets no source latency, so the delays below
are its own tree from the clock pin to the register clock pins. They are
rising-edge arrivals with the SDC's late derate of 5% (divide by 1.05 for the
nominal delay), on run 021's final database with our own extraction of it
(kit rules, one extraction for all corners).

.. list-table::
   :header-rows: 1
   :widths: 14 12 28 22 24

   * - clock
     - corner
     - registers, mean (1st to 99th percentile)
     - registers, range
     - SRAM clock pins
   * - core_clk
     - slow
     - 472.0 (433.9 to 501.5) ps
     - 386.3 to 512.3 ps
     - 495.3 to 545.5 ps
   * - core_clk
     - typical
     - 369.9 (338.5 to 395.8) ps
     - 303.4 to 403.6 ps
     - 385.2 to 416.9 ps
   * - core_clk
     - fast
     - 311.5 (283.7 to 335.5) ps
     - 255.8 to 341.2 ps
     - 314.5 to 343.3 ps
   * - crypto_clk
     - slow
     - 345.2 (321.7 to 365.4) ps
     - 319.5 to 367.1 ps
     - 339.0 to 358.6 ps
   * - crypto_clk
     - typical
     - 267.3 (246.6 to 284.5) ps
     - 245.3 to 285.6 ps
     - 263.3 to 278.0 ps
   * - crypto_clk
     - fast
     - 223.2 (204.4 to 238.8) ps
     - 203.3 to 240.1 ps
     - 220.3 to 232.6 ps

core_clk reaches 25,726 registers and six SRAM clock pins (the context banks
and the tag macros), crypto_clk 3,308 registers and the eight staging
macros. The earliest core_clk register is lane 2's packer ``have_a``, which
run 021's ECO moved to an earlier tap of its delay buffers (useful skew). The slow corner is SS at
0.63 V and 100 C, the fast corner FF at 0.77 V and 0 C, and the typical
corner TT at 0.70 V.

Resets
------

Both reset pins are active low and asynchronous, and each is synchronized
into both clock domains. Either pin alone resets the whole block, with the
same outcome as both together, because the two domains share in-flight
state. The interface document's Reset section gives the ports' behaviour
during and after reset, and the plan derives the minimum length.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - pin
     - minimum low
     - timing
   * - core_rst_n
     - 4 cycles of the slower clock, 5 ns at the nominal periods, with both
       clocks running
     - input delay 0 against core_clk, then at most 1,000 ps to the
       synchronizers (``-ignore_clock_latency``) and no hold check. Held at 1
       in shift.
   * - crypto_rst_n
     - as core_rst_n
     - the same, against crypto_clk

With scan_mode high the pins bypass the synchronizers, and each domain enters
and leaves reset one edge after the pin.

M7 channels
-----------

M7 is vertical with a 64 nm pitch, 4,450 tracks over the die width. In run
021, as in every run on the frozen outline, the floorplan reserves 14
channels over the whole die height (y 0 to 204.660 um), each 6.752 um wide
and holding 106 tracks, 1,484 tracks in all (33.3%). The channels' centres
stand 20.29 to 20.35 um apart.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 22

   * - channel
     - x (um)
     - channel
     - x (um)
   * - 1
     - 6.784 to 13.536
     - 8
     - 149.184 to 155.936
   * - 2
     - 27.136 to 33.888
     - 9
     - 169.536 to 176.288
   * - 3
     - 47.488 to 54.240
     - 10
     - 189.888 to 196.640
   * - 4
     - 67.840 to 74.592
     - 11
     - 210.240 to 216.992
   * - 5
     - 88.192 to 94.944
     - 12
     - 230.592 to 237.344
   * - 6
     - 108.480 to 115.232
     - 13
     - 250.880 to 257.632
   * - 7
     - 128.832 to 135.584
     - 14
     - 271.232 to 277.984

In run 021 every reserved track is free. None of the block's 1,492 M7 signal
wire segments and none of its 56 M7 supply straps lies in a channel. Each
channel's edge is the outer edge of its outermost reserved track's wire, and
the abstract obstructs M7 right up to it, so a top-level router that keeps
spacing to obstructions may not use the two edge tracks of each channel. No
top-level route has been tried. Since M6 and M8 are obstructed over the whole
block, a wire in a channel enters and leaves at the north and south edges.

Supply
------

VDD and VSS have 26 pins each on M9, vertical stripes 1.6 um wide over the
core height (y 2.151 to 202.560 um for VDD and to 202.509 um for VSS). The
VSS stripes start at x 3.36 um and the VDD stripes at x 6.56 um, each net
every 10.8 um, the last at 273.36 (VSS) and 276.56 um (VDD). These are run
021's.

The block's static IR analysis feeds each net at these pins with no drop
there, and holds the drop inside the block to 2% of the supply (14 mV at the
0.70 V typical supply), with 6 mW per 256x128 macro and 2 mW per other macro
at full rate. Run 020 passed it. The last figures recorded are run 016's,
11.6 mV at the worst SRAM pin and 5.6 mV at the worst cell. The block uses
the whole 2%, so a parent must deliver the supply at the M9 pins with the
parent's own drop added on top. As the plan puts it, under a parent we would
keep 1% for the block and leave 1% to the parent, and the block's drop has
not been analysed against 1%.

Views
-----

``make views`` builds the hand-off views from the final database into
build/lombok_trs/views, one Liberty and SPEF per corner and one SDC per mode,
each in an OpenROAD session of its own. The table follows
flow/scripts/views_timing.tcl, flow/scripts/views.tcl and the Makefile. No
view was read for this note, because run 021 has none and run 020's were
written on a machine that has since been replaced.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - content and use
   * - GDS
     - build/lombok_trs/6_final.gds
     - written by ``make final`` from the final DEF with the kit's cell GDS.
       The kit's SRAMs have no layout, so their cells are empty. Not copied
       into the views folder by the Makefile.
   * - LEF abstract
     - views/lombok_trs.lef
     - pins from the abstract writer, obstructions M1 to M6 and M8 over the
       whole die and M7 between the channels. The script stops if an M9 grid
       shape is not a supply pin or the block has shapes on another routing
       layer.
   * - Liberty
     - views/lombok_trs_slow.lib, _typical.lib, _fast.lib
     - ``write_timing_model`` on the corner's SPEF and the func SDC, with the
       test pins held at 0, no driving cells and source latency 0, so the
       arcs hold the block's own insertion delay. Library
       ``lombok_trs_CORNER``, cell ``lombok_trs``. func mode only.
   * - netlist
     - views/lombok_trs.v, views/lombok_trs.physical.v
     - the first without cells that have no signal pins (fill, taps), the
       second with every cell and the supply pins. Both need the kit's LVT
       and SLVT libraries and the SRAM models.
   * - SPEF
     - views/lombok_trs_slow.spef, _typical.spef, _fast.spef
     - the kit has one extraction rule set, so the three files come from the
       same extraction
   * - SDC
     - views/lombok_trs.func.sdc, lombok_trs.shift.sdc
     - written by ``write_sdc`` after reading the slow SPEF, with the test
       pins held as in sign-off. Each port delay names its reference register
       clock pin (``-reference_pin``), so the file applies to the block's
       netlist and not to the Liberty model.

The Liberty model and the abstract serve a hierarchical flow at the top.
The block alone is timed from the netlist with the kit's libraries, the
corner's SPEF and the mode's SDC, and flat timing at the top reads the same
netlist and SPEF under the block's instance with the top's own constraints.
Three points rest on a check of our own or could not be confirmed.

- The reference pins were seen in a func SDC that we wrote the same way from
  run 021's final database, without SPEF and with the typical libraries.
  Every one of its 2,722 port delays has one. With the slow SPEF the chosen
  register may differ.
- The physical netlist is not among the outputs that the Makefile's views
  step names, so its absence does not trigger a rebuild.
- The abstract, the Liberty models and the netlists were not opened, since
  none exists for run 021.

What the abstract leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Everything inside the block: each of M1 to M6 and M8 is one obstruction
  over the whole die, and M7 one between each pair of channels. The cut
  layers carry no obstruction.
- M9 outside the supply pins, which stays open to the parent.
- The implant, well and Vt layers, whose obstructions from the writer are
  replaced by the ones above.
- Timing, power and antenna data. ASAP7 has no antenna rules, and the
  timing is in the Liberty model.
