Run 027: ``make signoff`` from a clean clone of commit 9cd341c
=============================================================

Run 027 is one ``make signoff`` in a fresh clone of commit 9cd341c (the RTL
of commit ee13958, which holds the copy registers of commit 7b3528a), at the
pinned thread counts (``THREADS=8``, ``ROUTE_THREADS=12``), started at 14:32
on a build machine that had been replaced since run 025: its build folder
started empty, and nothing of the earlier runs was on it. It ran as
``/usr/bin/time -v make signoff``, with a log of the machine's memory and
swap every 30 seconds.

One thing was added to the machine by hand: the detailed route needs more
memory than the machine's 48 GB (below), so a 32 GB swap file was switched
on 55 minutes into the run, during the tree stage, before the route began.
Run 027 therefore does not meet the rule that the run needs nothing added
to the machine.

Stage times
-----------

From the run's log (``STEP done in``), on a machine with nothing else
running but the memory log and, during synthesis to the tree, a few short
router trials of one to eight threads on a small design (below):

=============================  =========
stage                          minutes
=============================  =========
synthesis and cell report      4.9
floorplan, scan swap, grid     2.4
global placement               3.0
placement                      10.0
tree                           15.3
global route                   26.7
detailed route                 78.3
extraction                     1.7
ECO edits                      18.0
ECO route                      41.6
ECO report                     5.5
fill, GDS, picture             1.0
views (three corners side by   3.5 + 4.0
side, then two modes)
=============================  =========

Synthesis to views took 3 h 34 min (14:32 to 18:06). The sign-off run and
the own checks then ran side by side from 18:13.

Stage figures
-------------

Slow corner for setup, fast for hold, core_clk (crypto_clk kept over +99
ps at every stage):

==============  ==========================  ============  ===========================
stage           setup WNS (band)            hold WNS      other
==============  ==========================  ============  ===========================
placement       -5.2 ps (80 ps)             --            SLVT 4.1%
tree, before    -48.0 ps over 87            -60.7 ps      worst from u_scanner table_q
repair
tree            +3.4 ps (50 ps)             -0.9 ps       5,968 hold buffers, 28 slew
                                                          pins
global route    -3.7 ps over 2 (25 ps)      -13.8 ps      no overflow, 11 slew pins,
                                                          369 hold buffers, SLVT 4.2%
extracted       -23.4 ps over 35            -11.6 ps      3 router violations after
(ECO input)                                               six passes, 113 slew pins
after ECO       -8.7 ps over 6              +1.7 ps       ECO route clean after five
                                                          passes, 2 slew pins
sign-off        -7.9 ps over 6 (none)       met           electrical passes
==============  ==========================  ============  ===========================

Placement and the tree equal the trial of the same RTL in runs/025 (-5.2 and
+3.4 ps, 4 threads there): the stages repeat. The global route (-36.3 ps
before its repair, -14.0 ps before its Vt swap) is the best global-route
figure so far (run 025: -36.2 ps), and still misses its band by 28.7 ps.
Its hold repair left -13.8 ps at the fast corner and its slew repair 11
pins, so the stage does not end clean in either.

Memory of the detailed route
----------------------------

The detailed route (``ROUTE_THREADS=12``, jemalloc) ran its six passes in
78 minutes. The router's own log gives a peak of 47.8 GB resident, and the
machine's log shows the swap in use in 241 of its 30-second samples during
the route, up to 6.9 GB at 16:12, with 48.2 GB of memory in use at the same
time: the route needed about 54 GB of memory and swap together, more than
the machine's 48 GB. The highest points came in the second pass (43.3 GB
at a fifth of it by the router's count), not the first (31.8 GB at a
fifth, 36 GB at most by the machine's log). Without the swap file the
route would not have run on this machine.

A small trial shows where the memory goes. OpenROAD-flow-scripts' gcd
design for ASAP7 on an 80 x 80 um die, taken to its global route, and then
``detailed_route -droute_end_iter 0`` (peak resident memory):

==========================================================  ===========
variant                                                     peak
==========================================================  ===========
1 thread / 4 / 8 (C library allocator)                      1.35 / 1.87 / 2.59 GB
jemalloc, 1 / 8 threads                                     1.29 / 2.45 GB
jemalloc with dirty and muzzy decay 0, 1 / 8 threads        1.28 / 2.35 GB
set_routing_layers M2-M9 against M2-M5                      1.83 / 1.83 GB
preferred-direction tracks only (wrong-way patterns         1.20 GB against 1.25
removed), 1 thread
==========================================================  ===========

With one thread and decay 0, the memory read at each tenth of the pass was
287, 702, 240, 760, 981, 408, 978, 267, 955 and 141 MB: it builds up while
a batch of workers is routed and falls when the batch ends, at 30, 60, 80
and 100%, as on the whole block. So the router holds every worker of a
batch until the batch ends, one thread or many, and the peak follows the
area of a batch, a quarter of the block. Neither the allocator, nor the
layer range, nor the wrong-way tracks change it by more than 5%. The
``-bottom_routing_layer`` and ``-top_routing_layer`` options stop with
DRT-0509 in this build. A heap profile of the router was tried and gave
nothing, since the installed binary has no symbols. No setting of the flow
that brings the peak under the machine's memory was found, so the route
keeps ``ROUTE_THREADS=12`` and the memory class stays open.

The ECO
-------

The ECO stage (edits on, the default) read the routed SPEF afresh before
each repair (runs/026_eco_parasitics.rst) and ran through in 18.0 minutes:
the 4 nets of the route's 3 violations (two M3 spacings to VSS and one M2
short in the scanner) were cleared for the ECO route; 96 cells swapped to
SLVT by plan left 12 of 35 setup endpoints; 4 cells sized up and 5 pin
swaps; 40 buffers on 24 slew nets; 14 hold buffers for 47 hold endpoints;
180 nets to route again. Its useful-skew step found no delay buffer that
passed on the three registers that start the misses. The ECO route ran
in one try (no DRT-1231 this time): 3,796, 329, 150, 12 and 0 violations
in five passes, 41.6 minutes, with the swap file in use again. The ECO
report on the result: setup -8.7 ps over 6 endpoints, hold +1.7 ps, 2 slew
pins, SLVT 4.3%.

Sign-off
--------

``signoff run -j 8`` (signoff 1.6d) in the clone, groups as they ended:

=============  ======  ====================================================
group          result  what it read
=============  ======  ====================================================
lock           N/A     no lock beside the clone, nothing compared
design         PASS    14 of 14
size           PASS    2 of 2
structure      PASS    6 of 6
bench          PASS    16 of 16
coverage       PASS    3 of 3
equiv          PASS    6 of 6
placement      PASS    4 of 4
crossings      FAIL    6 of 7: the completion FIFOs' crossing entry names
                       write_ptr and read_ptr, which no longer cross
                       (below)
gatesim        PASS    24 of 24
mutants        PASS    2 of 2 (survivors 18, 27; control 95, 96, 99, 104,
                       110)
grid           PASS    7 of 7
rtl            PASS    7 of 7 (25 of 92,045 points on random cycles)
power          PASS    4 of 4
electrical     FAIL    13 of 14: no slew or load miss, so the pending row
                       is to be removed (removed)
parasitics     PASS    3 of 3
slack          OPEN    35 of 36: setup -7.9 ps at the slow corner in func
                       mode, u_ctx_pipe st_hdr[2] to st_left[13], 6 of
                       62,187 endpoints, 18.6 ps in all; hold met
corners        PASS    11 of 11
drc            PASS    3 of 3 (122 of 609 windows)
macros         PASS    15 of 15
lvs            PASS    7 of 7
=============  ======  ====================================================

Later groups: exceptions PASS (3 of 3), constrained PASS (19 of 19), sdc
PASS (23 of 23), ir PASS (2 of 2, static, ideal supplies on the M9 pins),
and clocks FAIL (14 of 16): at the typical corner, in both modes, 126 of
29,346 clock pins exceed the specification's 60 ps clock slew, worst 104.9
ps at u_steer f_flow[8] CLK. Runs 018 and 020 passed this group (worst 54.2
ps on run 018). The flow holds no clock-pin slew limit of its own: the SDC
sets no clock-path transition, so neither the tree's repair nor the own
clock-slew check (which passes as not applicable) holds one, and the
regrouping of gate copies onto shared leaf nets (runs/025, up to 24 loads
a leaf) came after run 020. The worst pin's clock net is the output of a
split copy of steer's f_flow clock gate (u_steer/f_gate/gate_split36, an
ICGx4) with 14 flops on it, so the slew is made below the tree, on a gate
copy's own net; the drivers of the other 125 pins were not read for this
record.

The routing group passed last (6 of 6, 6,942 s after the sign-off run
started). The verdict::

    SIGNOFF FAIL lombok_trs (not signed off): 22 passed; failed: crossings, clocks, electrical, record; open: slack, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record group compared the run's figures with runs/signoff.csv, which
still held run 016's (cell area 28,030 against 25,828 um2, wire length
1.63e6 against 1.32e6 um, power 174.8 against 171.3 mW, setup slack -176.7
against -7.9 ps, excepted endpoints 2,272 against 2,288). runs/signoff.csv
now holds run 027's figures of the same names, taken from the run's
report.json. The goals group is open on the pending bench_beats row (998).

``/usr/bin/time -v make signoff``: wall time 5 h 35 min 49 s (14:32 to
20:08), largest resident set of any one process 48.98 GB (the detailed
route), exit status 2 (the sign-off's FAIL). The run fits the 6 hours that
the closure asks for, with 24 minutes to spare, on this machine and with
its swap file.

The crossings fail is in the sign-off configuration, not in the design.
The completion FIFOs' entry listed the binary pointers write_ptr and
read_ptr as well as the Gray ones, from the old synthesis that kept one
register for a Gray pointer's top bit and the binary pointer's. Synthesis
now keeps every register under its own name, and in run 027's crossing
table every completion-FIFO pointer crossing starts at write_gray or
read_gray (16 each), so the two names match nothing and the check fails on
them. The entry now lists only the Gray pointers (commit 822026d). With
it, ``signoff run --only crossings`` on run 027's final database passes (7
of 7 items, 206 s).

Own checks
----------

``make signoff-own`` beside the sign-off: 10 of 12 pass. scan_shift (16
chains, 29,346 flops), reset_x, copy_registers, slvt_share (4.3%),
utilization (start 52.3%, now 60.5%), pins_channels (abstract included),
clock_slew (not applicable: no clock-path limit in the SDC), rc_correlation
(99.8% within 5%, worst 5.8%), timing_model (24 slacks, largest difference
0.27 ps) and netlist_equiv (65,985 points proved, tree stage against final)
pass. guard_bands fails at every stage (table above; pending). wns_correlation
fails on crypto_clk: extracted +129.5 ps against +99.5 ps at the global
route, 29.9 ps apart against 25 allowed (core_clk -23.4 against -3.7 ps,
19.7 ps). The crypto_clk miss is on the optimistic side of the estimate and
was not traced to its paths in this record.

Self-test of the own checks
---------------------------

``make checks-selftest THREADS=8`` with the checks of commit 0e1a630 on run
027's databases and views, 32.8 minutes: 18 bad inputs failed as expected,
none did not, none was left out (the netlist comparison and the
copy-register, timing-model and abstract checks included).

Not done
--------

- The memory class: the route ran only with the swap file.
- The 126 clock pins over 60 ps: only the worst pin's driver was read (a
  split clock gate copy with 14 flops).
- The global route still ends with 11 slew pins and -13.8 ps of hold, which
  the ECO mends; the class asks for no miss before the route.

