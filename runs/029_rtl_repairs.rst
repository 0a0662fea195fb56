Run 029: make signoff of commit 31aa1b4 (RTL of commit 78876aa, clock slew flow)
================================================================================

Run 029 is ``make signoff THREADS=8 ROUTE_THREADS=12`` in a clean clone of
commit 31aa1b4: the RTL of commit 78876aa (a header byte 3 above 0x48 fails
in its own beat, seg_ready and lane_flush follow the internal resets) with
the tree stage's clock slew repair of commit f016544. It started at 19:54
with an empty build folder. The sustained-rate repair is not in this RTL
(runs/030_rate_trial.rst).

The first detailed route was stopped by the kernel's out-of-memory killer
20 minutes in, when two bench runs of 16 GB (the mutants group's Yosys
proofs) ran beside it on the 48 GB machine with its 32 GB swap file. A
second swap file of 40 GB was added, and ``make signoff`` was started again
at 21:52. It took every stage up to the global route as up to date (their
inputs' content had not changed) and began again at the detailed route.

Stage figures
-------------

Slow corner for setup, fast for hold, core_clk; crypto_clk stays above +99
ps at every stage. From the stages' logs:

====================  ===========================  =========  ===========================
stage                 setup WNS                    hold WNS   other
====================  ===========================  =========  ===========================
placement             -13.0 ps                     --         SLVT 4.3%, 14.3 min
tree, before repair   -60.4 ps over 119            -58.1 ps   44 slew pins
tree                  -40.5 ps over 67             +5.3 ps    6,451 hold buffers, 29.9 min
global route          -44.0 ps over 69             +4.2 ps    no overflow, 2 slew pins
extracted (ECO input) -62.3 ps over 101            -6.6 ps    8 router violations after
                                                              five passes (70.8 min)
after the ECO         -53.7 ps over 85             -21.4 ps   1 router violation, 6 slew
                                                   (1 end-    pins, SLVT 4.7%
                                                   point)
====================  ===========================  =========  ===========================

Every figure is worse than run 027's (placement -5.2, tree +3.4, global
route -3.7, after the ECO -8.7 ps) and run 028's tree (-5.0 ps). The worst
paths are the same record-length loop (u_ctx_pipe st_hdr and st_left,
u_scanner e_pc_len). The tree's setup repair reached -0.1 ps, and its hold
repair (6,451 buffers) then left -40.5 ps. Which hold buffers sit on the
loop was not read for this record. The tree's clock slew repair sized up 88
drivers and made 37 copies, with no net left over 60 ps at the slow corner.

The ECO stage cleared the 6 nets of the route's 8 violations, swapped 93
cells to SLVT (84 setup endpoints left), found no useful-skew buffer and left
527 nets to route again. Its route stopped three times on a scan enable pin
without an access point (DRT-1231, pins of g_pool[0] write_word[235],
reorder g_tag[322] state[2] and packer 3 partial[142]), and the fourth try
ran through in 34.7 minutes with 1 violation left.

Stage times (minutes): synthesis 6.2, floorplan to grid 3.0, global
placement 5.0, placement 14.3, tree 29.9, global route 29.6, detailed route
71.3, extraction 2.0, ECO edits 19.2, ECO route 93.6 (four tries), ECO
report 4.8, fill and GDS 0.7, views 6.5. Synthesis gives 146,230 logic
cells, the same as the trial synthesis of the same RTL.

Sign-off
--------

``signoff run -j 8`` (signoff 1.6d, with the lock compared) and the own
checks started at 01:13. Groups ended by 02:34, when this record was
written: lock, design, size, structure, equiv, bench (16 of 16), crossings
(7 of 7), coverage, placement, grid, rtl, mutants (2 of 2), drc (3 of 3),
lvs (7 of 7), power, parasitics, corners and ir pass, and exceptions,
constrained and sdc pass in the early run. Three do not:

- gatesim fails, 22 of 24 (below).
- electrical fails, 9 of 13: slew at the slow corner on 6 pins, worst
  wire6524_slew37/A at 361.1 ps against 320 (1 pin at the typical corner),
  in both modes. Run 027 had none.
- slack is open on the pending row: setup -52.6 ps at the slow corner over
  85 of 62,182 endpoints (1.614 ns in all), worst u_ctx_pipe st_hdr[0] to
  u_scanner e_pc_len[42], and hold -14.2, -17.2 and -21.3 ps at the slow,
  typical and fast corners on one endpoint, u_steer pk_count[17] to the
  scan input of packer 3's partial[187].

By 03:11 the clocks group had passed (16 of 16): no clock pin over the
specification's 60 ps at the typical corner in either mode, where run 027
had 126. Macros (15 of 15), and exceptions, constrained and sdc of the whole
run passed too. The routing, goals and record groups and the verdict had not
ended then (run 027's routing group took 6,942 s).

The sign-off's gate-level simulation fails 2 of 24 items: reset_both then
reset_mixed at seed 3, on the synthesized netlist (from ones) and on the
final netlist (from seeds 2, 3 and ones)::

  BENCH FAIL 58995.755 ns: lane_flush still high after crypto edge 17 from
  the reset pins' rise (scan mode)

The RTL bench passes the same run. Run 027's netlists passed it with the
earlier stretch, which was loaded from the synchronized pins in both modes.

Own checks
----------

``make signoff-own`` beside the sign-off (build/signoff_own.log)::

  PASS scan_shift: 16 chains of 1678 to 1857 flops, 29346 flops shifted
  PASS reset_x: 360 samples after a 5 ns reset from an unknown start, none unknown
  PASS copy_registers
  PASS slvt_share: 4.7% SLVT (8006 of 171687 logic cells), cap 25%
  PASS utilization: start 52.1% against 52% +- 1, now 60.4%
  PASS pins_channels
  PASS clock_slew: not applicable, no mode's SDC sets set_max_transition -clock_path
  FAIL guard_bands: place -13 ps against 80, cts -40 ps against 50, groute
       -44 ps against 25, droute -62 ps against 0
  PASS rc_correlation: 949 of 1000 worst setup paths (94.9%) within 5% of
       extracted data-path delay, worst 15.3%, 0 not found
  FAIL wns_correlation: core_clk extracted -62.3 ps against -44.0 ps at
       global route (-18.4), crypto_clk extracted 183.4 ps against 150.1 ps
       (33.3); 25 ps allowed
  FAIL timing_model: slow scan setup -12.19 ps, typical scan setup -30.57 ps,
       fast scan setup -40.58 ps; 24 slacks over 3 corners
  PASS netlist_equiv: 65975 of 65975 compare points proved

The RC correlation passes on this layout with the data-path comparison, by
a margin close to run 028's (95.1%, worst 13.3%). The timing-model miss is
new; run 027 passed with 0.27 ps at most. It was not traced in this record.
