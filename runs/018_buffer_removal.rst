Synthesis buffers removed at the floorplan
==========================================

Run: ``make place``, ``make groute`` and ``make final DRT_END_ITER=1``, all
with ``THREADS=8``, on the synthesis of commit 814fd2e and the stage scripts
of commit d6aa579: run 017's flow (layer derating, slew repair on the routes,
free-register buffers by group) with the floorplan removing the synthesis
buffers and a BUFx16f for a free-register delay buffer that also clocks an
SRAM. A later commit moves the buffer removal to the start of the scan stage
(see the own checks below).

The placement stage was started twice by mistake: a second ``make`` began
the same stage while the first was writing its congestion estimate, and was
stopped after a few seconds. The first run's database and reports stand, but
its log lost its first part, so the placement figures below come from its
report (``reports/place/place_timing.rpt``) and from the console.

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 017 (synthesis buffers kept)
     - run 018 (removed)
   * - buffers after synthesis / at the floorplan
     - 14,452 / 14,452
     - 14,452 / 0
   * - repair_design at placement
     - 1,474 buffers in 545 nets
     - 9,951 buffers in 1,890 nets
   * - placed, core_clk / crypto_clk (ideal clocks)
     - +17.7 / +143.1 ps
     - +8.2 / +265.1 ps
   * - cells after placement
     - 164,067
     - 158,354
   * - tree, core_clk setup / fast hold
     - -11.0 / -10.5 ps
     - -15.7 / +2.3 ps
   * - hold buffers at the tree
     - 14,879
     - 13,282
   * - clock pins over 60 ps, typical corner, tree estimate
     - 10
     - 0
   * - global route, before repair (core_clk)
     - -259.6 ps, TNS -63.5 ns over 924 endpoints
     - -168.8 ps, TNS -13.2 ns over 527 endpoints
   * - after the second repair_design
     - -196.4 ps, TNS -27.8 ns over 753
     - -70.0 ps, TNS -3.7 ns over 228
   * - global route, end of stage (core_clk)
     - -205.5 ps, TNS -25.6 ns over 681 endpoints
     - -105.2 ps, TNS -7.2 ns over 211 endpoints
   * - crypto_clk setup / hold, end of global route
     - +19.0 / +10.2 ps
     - +81.3 / +10.2 ps
   * - core_clk hold, end of global route (fast)
     - +8.5 ps
     - +10.1 ps
   * - slew misses, end of global route
     - 180
     - 207
   * - cells, end of global route
     - 188,295
     - 180,795
   * - global route wire
     - -
     - 1,656,799 um
   * - M2 / M3 demand
     - 482,005 / 727,602
     - 434,007 / 659,285

The worst core_clk path at the end of the global route is now logic, not
buffering: from the context pipeline's ``st_hdr[0]`` through the scanner and
back to ``st_left[1]``, 25 cells between the registers, launched 68.6 ps later than it is captured.

Setup repair after the second repair_design, with the reroute that follows
it, left core_clk 35 ps worse than before it (-70.0 to -105.2 ps) and 207
slew misses; the repair reads the routes as they were before its own moves.

Detailed route
--------------

Two passes (``DRT_END_ITER=1``, 12 threads), as in run 016::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 46449 violations.
    [INFO DRT-0199]   Number of violations = 65957.
    [INFO DRT-0267] cpu time = 04:56:21, elapsed time = 00:27:16, memory = 3795.62 (MB), peak = 47802.79 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 12530 violations.
    [INFO DRT-0199]   Number of violations = 13822.
    [INFO DRT-0267] cpu time = 06:07:44, elapsed time = 00:35:29, memory = 3831.10 (MB), peak = 47820.32 (MB)
    DRT detailed route done after 73.0 min
    DRT 13822 router violations
    DRT 0 signal nets without wires

Against run 016 (kit RC, synthesis buffers kept, 0.25 on every layer):
65,957 violations after the first pass instead of 108,837, 13,822 after the
second instead of 28,511 (31,283 at the pass's end), in 73 minutes instead
of 107. Shorts fell from 4,503 to 1,370, and M2 now holds 5,279 of the
violations (eolKeepOut 3,336) and M3 5,338 (metal spacing 3,416). The peak
memory did not change (47.8 GB), and the swap file took up to 1.7 GB.

ECO stage, fill and GDS
-----------------------

The ECO stage stopped twice with signal 11 under jemalloc (once in the
timer's delay calculation, once in its endpoint search, both in the first
report after reading the SPEF); the same script passed at once with the C
library's allocator, which the stage now uses (commit of the Makefile after
d6aa579). Its report on the extracted route::

    ECO before core_clk   setup WNS -111.1 ps, TNS -7.1 ns over 222 endpoints (slow); hold WNS 1.2 ps (fast)
    ECO before crypto_clk setup WNS 116.7 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS -2.4 ps (fast)
    ECO before max slew violations 361
    ECO misses before: 222 setup endpoints, 2 hold endpoints, 361 slew or load pins
    ECO 13822 router violations, more than the 1000 of a finished route: timing is left as it is
    ECO nothing to fix

The extracted core_clk slack is 5.9 ps from the global route's (-105.2 ps);
crypto_clk is 35.4 ps better than the global route read (+81.3 ps). Run 016
read -176.7 ps on core_clk here with 989 failing endpoints. Fill and the GDS
stream (333 MB) followed; runs/layout_route.png is this run's GDS.

Sign-off checks on this layout
------------------------------

The whole sign-off run was not repeated on this layout in this session.
Groups of its checks ran, each with ``--only`` and an output folder of its
own, while the session lasted:

- ``--only drc,lvs`` (4 cores): LVS 6 of 7 items, failing on 484 shorts
  (run 016: 1,302), VDD to VSS among them; the check traced the GDS's metal
  to the cells' pins, since asap7 has no LVS deck.
- The same group's DRC on the deck's 122 of 609 windows: markers in 10
  judged rules (run 016: 14), M4.S.2 178, M4.AUX.3 170, M4.S.1 132 (run 016:
  537, 535, 330), V4.S.1-2-3 23, V3.S.2 8, V5.S.1-2-3 4, V6.S.1-2-3 4,
  V3.S.1 2, V3.W.1 2, M5.S.2 8; 131,865 markers in 16 rules that stock
  blocks break too are not judged. 2,061 s.
- ``--only rtl`` (3 cores, 2,121 s): the final netlist against the RTL, 7
  of 8 items passed; the eighth is the pending row for rtl, which nothing
  fails any more, so the row was removed. 25 of 90,950 compare points rest
  on 20,000 random cycles, the rest are proved; the comparison holds
  scan_en and scan_mode at 0.
- ``--only slack,clocks,electrical`` (6 cores): slack 29 of 36 items; setup
  in func mode at the slow corner -109.7 ps over 210 of 61,144 endpoints
  (TNS -6.86 ns), worst from ``u_ctx_pipe/st_hdr[0]`` to
  ``u_ctx_pipe/st_left[1]``; hold -14.2 ps at the slow corner (and -5.2 ps
  at the typical) from ``scan_in[1]`` to its chain's first flop, and
  -2.2 ps at the fast corner on 3 read-address pins of a staging SRAM, in
  both modes. Electrical 6 of 13 items: 301 slew pins at the slow corner,
  129 at the typical and 163 at the fast (run 016: 2,025 at the slow),
  worst the scan-enable pins of the scanner's ``d_gate`` copies (580 ps
  against 320); no load misses; ``scan_in[1]`` meets logic with no port
  buffer. Both scan_in findings come from the clock tree stage's scan
  reorder, which joined each chain's new first flop to the port's own net
  and dropped the input buffer (in the final database scan_in[1] drives the
  flop's SI directly, the other 15 drive hold buffers that repair added
  later); the stage keeps the buffer from the next run on.

Hand-off views
--------------

``make views THREADS=8 DRT_END_ITER=1`` wrote them again from this run's
final database (about 23 minutes, one session a corner and a mode): Liberty
and SPEF for the slow, typical and fast corners, the netlist, the LEF
abstract with the 14 M7 channels open, and the func and shift SDC. They stay
in the build folder.
- The same group's clocks check (6,062 s): 16 of 16 items pass, so its
  pending row was removed; clock-pin slew at the typical corner at most
  54.2 ps (60 allowed; run 016: 169.6 ps with 161 pins over), port skew
  32.0 ps on core_clk and 18.0 ps on crypto_clk at the slow corner.
- ``--only routing`` (8 cores, 3,226 s): 4 of 33 items pass (no opens,
  nothing outside the die, nothing above M7 or M9); 12,517 rule markers in 28
  layer rules (end-of-line keep-out 5,336, metal spacing 4,138, shorts 1,357,
  end-of-line spacing 1,161, cut spacing 507, cut shorts 17, corner spacing
  1) and 1,257 shorted net pairs (run 016: 29,863 markers in 34 rules, 4,117
  pairs).

Own checks (``make signoff-own``) on this layout: scan_shift, reset_x,
slvt_share (3.2%), pins_channels and rc_correlation (99.9% of the 1,000
worst paths within 5%, worst 5.1%, with the layer RC fitted to run 016, so
not in-sample here) pass; clock_slew passes as not applicable (no clock-path
limit in the SDC). Three fail:

- utilization: start 50.0% against 52% +- 1. The floorplan database had lost
  the synthesis buffers, so it no longer held the synthesized netlist that
  the check measures. The removal moved to the scan stage; a floorplan and
  scan stage of that commit read 51.9% and pass.
- guard_bands: place +8 ps against 80, tree -16 against 50, global route
  -105 against 25, route -111 against 0.
- wns_correlation: core_clk extracted -111.1 ps against -105.2 ps at global
  route (5.9 apart), crypto_clk +116.7 against +81.3 (35.5 apart, 25
  allowed).
