ECO edits on a routed database: parasitics read afresh before each repair
========================================================================

These trials ran the ECO stage with its edits (``ECO_EDITS=1``) on run 025's
routed database (5_2_route.odb and its SPEF, flow of commit 9c68007), at 4
threads, each as a stage process of its own. Their logs were kept on the
previous build machine and are not in the repository; the figures below are
the ones read from those logs when the trials ended.

Run 025's ECO stopped twice
---------------------------

With the edits on, run 025's ECO stage stopped in its setup repair with
EST-0104 (inconsistent parasitics state) right after the Vt swaps, which the
stage makes by swapping masters outside the resizer. Its final database
therefore came from the ECO stages without edits (runs/025_gate_families.rst).

Tries
-----

=====  ===========================================================  ==========================================
try    change to flow/scripts/eco.tcl                               result
=====  ===========================================================  ==========================================
1      estimate parasitics again after global_route                 EST-0104 in the setup repair
       -start_incremental
2      incremental global route without -resistance_aware          EST-0104 in the setup repair
3      estimate and read the SPEF again after the Vt swaps          setup repair runs (+1.7 ps by its
                                                                    estimate), then RSZ-0074 in repair_design
4      tries 2 and 3 together                                       +0.2 ps, then RSZ-0074 in repair_design
5      one procedure, ``routed_parasitics`` (estimate_parasitics    runs through (below)
       -placement, then read_spef for both corners), called before
       repair_timing, repair_design and the hold repair;
       -resistance_aware kept
=====  ===========================================================  ==========================================

RSZ-0074 says that repair_design looked for the Steiner trees of global
routes that a routed database does not hold; the trees come from the
placement estimate, which try 5 makes before every repair, and the SPEF read
after it gives the timer the routed parasitics. Try 2 showed that the
resistance-aware incremental route was not the cause, so it stays.

Try 5 (commit aaf1fc6) in 32.4 minutes:

* 103 Vt swaps (SLVT share 3.7% after them) left 4 failing endpoints;
* sizing of 5 cells and 17 pin swaps closed them by the stage's estimate
  (worst +1.7 ps);
* repair_design put 29 buffers on 17 nets over the slew limit;
* the hold repair put 59 buffers on 57 endpoints, worst +5.0 ps at the fast
  corner;
* 213 nets were left for the ECO route.

Nets whose pins moved read the SPEF of the net as it was routed (STA-1651
warnings), so their delays until the ECO route are those of the old wires.

The ECO route of try 5's database
---------------------------------

The ECO route (``ROUTE_THREADS=6``, jemalloc) reached 42 GB at a fifth of its
first pass, and its first try stopped with::

    [ERROR DRT-1231] Pin g_lane[3].g_used.packer/g_slot[1].entry[192]$_DFF_P_/SE does not have access point

the same kind of stop as run 021's: the scan-enable pin of a flop whose
scan-enable net the ECO's slew repair had buffered again. The later tries
of eco_route.sh, which clear the nets at the named pin, did not end before
the session that ran them ended, and their outcome was not read. The pins
that the router cannot reach after a slew repair on scan-enable nets are
still to be found before the route (README, open items).
