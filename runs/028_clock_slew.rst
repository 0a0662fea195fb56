Run 028: clock slew repair in the tree stage
============================================

Run 027 left 126 register clock pins over the specification's 60 ps of
clock slew at the typical corner (worst 104.9 ps), on clock-gate copies and
tree buffers with long leaf nets. No stage held a clock-path limit, so
nothing repaired them.

Run 028 is a clean clone of commit 6e11ea0 (the RTL and flow of run 027)
at the pinned thread counts. Its placement repeated run 027's exactly
(core_clk setup -5.2 ps). The tree stage was then run twice from that
placement, once as committed (the baseline) and once with the tree script
of commit f016544, and the second tree was taken through the global and
detailed route.

Fix
---

The tree script characterizes the tree builder to 60 ps
(``configure_cts_characterization -max_slew``) and repairs what is still
over 60 ps at the slow corner before leaf balancing and again after the
SRAM clock pins are joined (CLOCK SLEW REPAIR): a clock gate over the limit
becomes ICGx8DC, a tree buffer BUFx24, and a driver that is already the
strongest gets a copy on the same inputs that takes half of its loads.

Results
-------

Clock pins over 60 ps, counted on every pin of the clock network from the
clock ports (own script, not the sign-off's clocks check):

==========================  ========  ==============
database, corner            baseline  clock slew fix
==========================  ========  ==============
global route, typical       340       13
global route, slow          2,141     846
routed, SPEF, typical       not run   14
==========================  ========  ==============

The 14 routed pins over 60 ps are the loads of two BUFx24 tree buffers
(``clkbuf_5_14_0_core_clk``, 81.6 ps with 10 loads, and
``clkbuf_5_15_0_core_clk``, 66.8 ps with 13), which the repair cannot
strengthen further and did not split.

Timing of the fixed tree (core_clk at the slow corner, hold at the fast):

=====================  ===========  ============================
stage                  baseline     clock slew fix
=====================  ===========  ============================
tree, before repair    -48.0 ps     -58.3 ps
tree                   +3.4 ps      -5.0 ps over 4 endpoints
tree, hold             -0.9 ps      +5.1 ps (6,550 hold buffers)
global route           -3.7 ps      -16.1 ps over 11 endpoints
global route, hold     -13.8 ps     -3.1 ps
global route overflow  0            0
=====================  ===========  ============================

The worst global-route paths are the record-length loop (st_hdr and
table_q into st_tot) as in run 027. The detailed route took 73 minutes and
left 12 router violations; the ECO stage, extracted setup and the sign-off
were not run on it.

Global-route delay against extracted delay
------------------------------------------

``checks/rc_correlation.sh`` now compares each path's data-path delay (the
endpoint's arrival less the launch clock's arrival at the startpoint's
clock pin, or less the input delay for a port), so that the launch clock
tree, which both databases share, no longer dilutes the error. On run
028's global-route database against its detailed route (extracted with the
kit's rules, 1,000 worst setup paths at the slow corner):

::

  PASS rc_correlation: 951 of 1000 worst setup paths (95.1%) within 5% of
  extracted data-path delay, worst 13.3%, 0 not found

The global route estimate is on average 0.05% above the extracted delay
(median -0.5%). The 49 paths over 5% are all estimated too slow: 32 short
paths (173 to 300 ps) from desc_ready into desc_out's port gate, 16 packer
paths of lanes 2 and 3 of about 700 ps, and one completion FIFO path. With
every layer's resistance and capacitance doubled in the global-route
estimate the check fails as it should (0 of 1,000 within 5%, worst
53.9%).

This routed database is not a signed-off layout, and the RTL is that of
run 027. The figure for the next layout is still to be measured.
