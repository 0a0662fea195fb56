Clock tree: split gates, free registers and scan order
=======================================================

Runs: the clock tree stage on the placement of run 006 (netlist of commit
efda31e), in scratch copies of flow/scripts/cts.tcl that differ only where the
table says, at 4 threads, with a latency histogram of every register's clock
pin added after the tree and after repair; then ``make cts`` at 8 threads on
commit b596e23 over the placement of run 009. Setup at the slow corner, hold
at the fast corner, propagated clocks, arrivals at the slow corner.

What run 008 and the first trials showed
----------------------------------------

The worst setup path after the tree of run 008 ran from ``desc_ready`` into
the enable of a clock gate in ``desc_out``, whose clock pin the tree reached
166 ps before the registers' mean. Of the 21,678 hold buffers in that
database, 15,459 drove a scan input: every scan link is a shift-mode hold
path, and chains stitched by location cross leaves of the tree at almost
every link.

A first trial split the gates (below) and kept insertion delay on. Tracing
its clock paths showed how the builder treats gates: it put the 1,677 gate
copies of core_clk on one tree ("for macros", CTS-0011) and the 913 free
registers on another behind a chain of eight BUFx24 delay buffers (about
220 ps), and ``report_checks -format full_clock_expanded`` gave 600 to 634 ps
at free registers against about 461 ps at gated ones in the same report.

Changes tried
-------------

- Split: a gate with more than 24 registers becomes copies on the same enable,
  each at the middle of a compact group of its registers (853 copies of 972
  gates), and every gate moves to the middle of its loads.
- No insertion delay: ``clock_tree_synthesis -no_insertion_delay``, one tree
  for gates and free registers.
- Free registers: buffers on each free register's leaf until its mean
  arrival is within 12 ps of the gated median of its clock (511 buffers).
- Scan order: after the tree each chain visits its flops leaf by leaf, first
  and last flop kept (links between leaves 21,373 to 4,784).

``-delay_buffer_derate 0.3`` and ``-balance_levels`` gave netlists identical
to the default.

.. list-table::
   :header-rows: 1

   * - variant
     - core_clk gated arrival p1 / p50 / p99 (ps)
     - core_clk free p50 (ps)
     - setup WNS after repair (ps)
     - hold WNS after repair (ps)
     - hold buffers present
   * - run 008 (none of these)
     - not measured
     - not measured
     - -95.5
     - -122 / -26
     - 21,678
   * - split, no insertion delay
     - 430 / 443 / 477 (before repair)
     - 354
     - -39.9
     - -78.3 / -67.6
     - not counted (19,491 inserted)
   * - split, insertion delay, scan order
     - 490 / 533 / 569 (before repair)
     - 524
     - -66.6
     - +7.3 / +8.5
     - 7,063
   * - split, no insertion delay, free registers, scan order
     - 430 / 444 / 476 (before repair)
     - 441
     - -31.2
     - +2.1 / -30.6
     - 6,068

The last variant is the committed stage (commit b596e23). Without insertion
delay the tree is about 90 ps shorter and the gated registers lie within
47 ps (p1 to p99) of each other; the free registers, otherwise 90 ps early,
are brought to the gated median by the added buffers.

On the floorplan of run 009
---------------------------

``make cts`` at 8 threads (stage of commit b596e23, netlist of commit
efda31e, placement of run 009) took 38.8 minutes::

    CTS 972 clock gates, 853 copies added, each gate at the middle of its loads
    CTS 511 delay buffers for free registers after 15.2 min
    CTS scan chains reordered by clock leaf: 21454 links between leaves before, 4767 after
    CTS before repair core_clk   setup WNS -335.4 ps, TNS -88.0 ns over 814 endpoints (slow); hold WNS -87.6 ps (fast)
    CTS hold repair done after 36.0 min, 14593 hold buffers
    CTS core_clk   setup WNS -11.7 ps, TNS -0.0 ns over 2 endpoints (slow); hold WNS -0.3 ps (fast)
    CTS crypto_clk setup WNS 88.5 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 3.6 ps (fast)
    CTS max slew violations 1960
    CTS SLVT 4169 of 181711 cells (2.3%, cap 25%)

In the scratch runs the worst setup paths before repair ended at the split
gates' enables (the copies of the scanner's ``d_`` gate, whose enable net fans
out to 57 of them), which setup repair then buffers; the paths of this run
before repair were not read. The stage misses its 50 ps band by 61.7 ps on core_clk.
Hold at the fast corner is within 0.3 ps of met with the test pins held, and
1,960 slew violations remain for the global-route stage's repair_design.
