Useful skew and the ECO's full repair
=====================================

Run 021 is the first run of the whole flow on a freshly installed machine,
from an empty build folder: the synthesis of the frozen RTL (commit 42e7f00)
and the stage scripts of run 020 to the detailed route, then the ECO stages
of commit 8727b72 with their edits on. ``make final THREADS=8
DRT_END_ITER=4 ECO_EDITS=1``, route stages at 12 threads.

Repeatability
-------------

Synthesis, placement and the clock tree gave run 020's figures to the
digit (placed core_clk +10.5 ps, crypto_clk +267.2 ps; tree -68.8 ps with
+3.7 ps of hold). The global route did not: -99.0 ps over 325 endpoints
against run 020's -95.9 ps over 286 (the README lists the global route as
not repeating). The detailed route that followed took 113 minutes instead
of 64 (8,538 violations after its second pass) and left 17 violations after
five passes: 3 shorts and 5 spacing markers among the scanner's nets and
the supply rails at one spot (x = 83.5, y = 100.3 to 102.3 um, 6 of them
against VDD or VSS), and 9 recheck markers on one net (net11077, at
x = 191.5, y = 40.3 um).

The ECO
-------

Extracted timing of the route, as the ECO stage read it:

::

    ECO before core_clk   setup WNS -83.5 ps, TNS -5.5 ns over 214 endpoints (slow); hold WNS -9.5 ps (fast)
    ECO before crypto_clk setup WNS 132.6 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 2.2 ps (fast)
    ECO before max slew violations 269

Under the old limit of 200 misses of a kind the stage would have made Vt
swaps only and left slew alone. The counts are of endpoints and pins, which
a few registers and nets make up (in run 020, one register started 126 of
the 164 failing endpoints, and one net drove 47 slew pins), so the limit is
now 1,000. The edits, in order:

- useful skew moved three free registers to earlier taps of their delay
  buffers:

  ::

      ECO skew g_lane\[2\].g_used.packer/have_a$_SDFF_PN0_ (109 failing endpoints): setup in 341.8, out -69.9, hold out 66.7 ps; 4 of 5 delay buffers passed, then setup in 252.5, out 30.3, hold out 13.9 ps
      ECO skew g_lane\[1\].g_used.packer/have_a$_SDFF_PN0_ (25 failing endpoints): setup in 413.2, out -28.9, hold out 59.0 ps; 2 of 4 delay buffers passed, then setup in 365.5, out 25.2, hold out 30.9 ps
      ECO skew reorder/check_tag\[0\]$_DFF_P_ (2 failing endpoints): setup in 546.8, out -62.1, hold out 162.9 ps; 3 of 3 delay buffers passed, then setup in 546.4, out 15.9, hold out 122.1 ps

  The second worst start, u_ctx_pipe/st_left[4] (75 failing endpoints), is
  a gated register with no delay buffer, and its own input fails (-36.4 ps),
  so skew cannot help it;
- slew repair: 32 buffers on 31 nets, 2 cells resized;
- setup repair: 238 cells resized (128 of them Vt swaps) and 131 pin swaps,
  from -83.5 ps over 139 endpoints to -42.9 ps over 67 in the stage's own
  view (worst g_pool[1]'s write_word[198]);
- hold repair: 6 buffers, from -48.0 ps (a scan path from lane 2's packer
  into tail[0], made by the skew move) to +5.0 ps;
- the 10 signal nets in the route's 17 violations lost their wires.

657 nets were routed again. The ECO route stopped three times in its first
pass on DRT-1231, each time at another flop's scan enable pin, later in the
pass each time (at about 20%, 65% and 90% of it): g_lane[2]'s packer
g_slot[1].entry[167], g_pool[1]'s g_lane[1].g_flags[15].flags[2] (the pin
that stopped run 020's ECO route) and u_ctx_store's g_row[2].oos_row[16].
Each time the 5 nets of that flop lost their wires and the route started
again from pin access; a try takes 15 to 25 minutes.

The fourth try went through. The router's violation count carried over
from try to try (it began the second, third and fourth tries at 3,212,
7,318 and 11,439), and the fourth try ended its five passes at 7,318
violations (12,484, 7,658, 7,503, 7,342, 7,318), where the whole detailed
route had come down to 17. The stage took 166 minutes. The ECO route's
report::

    3345 Short
    2731 Lef58EolKeepOut
     471 Metal Spacing
     365 Lef58SpacingEndOfLine
     339 Lef58CutSpacingTable
      67 Cut Short

Whether the stopped tries left partial routes in the database or only in
the router's state was not looked into. A try that starts again from the
edited database, read afresh, would keep them apart; so would finding the
pins without access points before the route (every stop was at the scan
enable pin of a flop that the edits did not touch).

The extraction of that route, as the ECO report read it:

::

    ECO after core_clk   setup WNS -55.9 ps, TNS -2.1 ns over 119 endpoints (slow); hold WNS -9.5 ps (fast)
    ECO after crypto_clk setup WNS 132.5 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 5.5 ps (fast)
    ECO after max slew violations 129

With 3,345 shorts in the route these figures rest on wires that are not
legal, so they show what the edits did and no more. Fill and GDS followed,
so run 021 has a final database and GDS, but with 7,318 router violations
it is not a candidate for sign-off and no sign-off check ran on it. Run 020
stays the current layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 020 (ECO without edits)
     - run 021 before the ECO
     - run 021 after the ECO
   * - core_clk setup, extracted
     - -75.0 ps, 165 endpoints
     - -83.5 ps, 214 endpoints
     - -55.9 ps, 119 endpoints
   * - hold, fast corner
     - -2.8 ps, 11 endpoints
     - -9.5 ps, 14 endpoints
     - -9.5 ps, 1 endpoint
   * - slew pins
     - 138
     - 269
     - 129
   * - router violations
     - 11
     - 17
     - 7,318

Sign-off checks on earlier databases
------------------------------------

The RTL comparison (``signoff run --only rtl -D database=...``) ran on run
021's tree and scan-stage databases, which come from the same synthesis:

::

    4_cts:  FAIL  rtl  7 of 8 items passed, 2252 s
            fail pending/*: nothing fails under the pending row lombok_trs:rtl: remove the row
            note: not a full proof: 25 of 90950 compare points rest on 20000 random cycles
    2_scan: OPEN  rtl  4 of 6 items passed, 1506 s
            fail registers: 8737 of 29101 registers' next states differ from the RTL
            fail macros: 56 of 1794 macro inputs differ from the RTL
            note: 240 registers of the RTL have no partner: u_steer.pair_zero[1][0], u_steer.held_close[0][1], ...
            note: 86 registers of the final netlist have no partner: g_lane[0].g_used.packer.head[0], ...

The project's netlist comparison (checks/netlist_equiv.sh) on the same
databases:

::

    2_scan against 3_place: PASS netlist_equiv: 62761 of 62761 compare points proved, 0 differing, 0 undecided
    3_place against 4_cts:  PASS netlist_equiv: 64521 of 64521 compare points proved, 0 differing, 0 undecided

So the scan-stage netlist is equal to the tree's in functional mode, and the
RTL comparison passes one and fails the other. On the final database, whose
netlist carries every ECO edit (the clock pins moved by useful skew
included):

::

    4_cts against 6_final:  PASS netlist_equiv: 64521 of 64521 compare points proved, 0 differing, 0 undecided
                            (61772 register functions, 1794 macro pins, 955 outputs); 30886 and 30886 registers

and the RTL comparison on the same final database (``--only rtl``, 1,379 s)
fails as on the scan-stage database, under the pending row:

::

    OPEN  rtl  4 of 6 items passed
          fail registers: 8731 of 29102 registers' next states differ from the RTL
          fail macros: 56 of 1794 macro inputs differ from the RTL
          note: 241 registers of the RTL have no partner: u_steer.pair_zero[1][0], u_steer.held_close[0][1], ...
          note: 88 registers of the final netlist have no partner: core_reset.hold, g_lane[0].g_used.packer.head[0], ...

The clean clone of commit 46c5f21 passed ``.ci/run`` (bench 16 of 16
items, coverage 100% of lines and branches, mutants 27 of 30 and 15 of 20,
latency 10 cycles, SDC check, global placement, early sign-off, floorplan
check) in 43.6 minutes at ``THREADS=4``.
