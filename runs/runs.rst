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
     - repair_design after legalized global placement
     - -2,618 (core_clk), -277 (crypto_clk)
     - -4,740
     - -
     - -
     - -
     - see 002

The records:

- 001_trial_synthesis.rst
- 002_global_placement_mode.rst
- 003_trial_placement.rst

layout_gplace.png is the legalized global placement of commit 68c5104 (the
clean CI run): context banks along the north edge of the west half, staging
pools at the east edge, tag macros at the south edge, the M7 channels as
pale vertical bands.
