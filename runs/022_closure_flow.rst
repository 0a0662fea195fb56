Closure work on the tree, the RTL and the ECO
=============================================

This record covers the trials made on run 021's databases (its placement,
tree and routed ECO database, commit fd1bb66 with the frozen RTL of
42e7f00) and run 022, the first run with the new RTL (commit bf25b88), the
synthesis that keeps register names (af4d7bb) and the stage scripts of
commits ea7db8e to 9eb826d. Run 022 was taken to the global route with
``make groute THREADS=8``; it was judged there, and no detailed route was
started (see the last section).

Trials were run with copies of the stage scripts on run 021's databases, in
folders of their own under the build cache, at 4 or 6 threads beside other
work. Their figures are for judging changes only.

Setup at the tree: skew
-----------------------

Run 021's worst paths after the tree read, for the worst endpoint at the
global route:

::

    launch  g_lane[2].g_used.packer/have_a   clock at 527.0 ps (five free-register delay buffers)
    capture g_pool[1].pool/write_word[198]   clock at 397.9 ps (gate copy on a side buffer)
    slack -99.0 ps; at placement, with ideal clocks, the worst path into the
    same flop (from lane 2's queued[0]) read +19.7 ps

and the second worst start, u_ctx_pipe/st_left[4], lost 65 ps between two
copies of one gate that hung on leaves 48 ps apart. Register clock pins of
core_clk spread from 462 to 561 ps at the slow corner (gates 377 to 466 ps).
The tree builder balances gates and free registers as sinks but not the
subtree below a gate, which it gave two levels of BUFx24 even for 11
registers; the free registers were padded to the gated registers' median,
so a free register launched late into every early gate.

Fixes in cts.tcl, tried in turn on run 021's placement:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - register arrivals, core_clk (ps)
     - setup before repair (ps, endpoints)
     - hold before repair (ps)
   * - run 021
     - as built
     - 462 to 561
     - -123.7, 765
     - -82.2
   * - v2
     - every gated group and free leaf padded to the clock's 90th
       percentile; SRAMs joined 50 ps ahead of their nearest register
     - 509 to 549
     - -129.7, 561
     - -56.2
   * - v4
     - as v2, and the tree built on the root nets only, each gate copy an
       ICGx4 driving at most 16 registers itself
     - 469 to 507
     - -92.0, 366
     - -63.9

The first trial (v1) recomputed the percentile after every round of
padding, which chased itself upwards, and was stopped. In v2 the worst
paths moved to the packer's slot gate enables (-124.8 ps): a gate's clock
led its registers by its subtree's delay, about 100 ps, and every enable
lost that. v4 cut the lead to the gate's own delay. After repair v4 read:

::

    CTS core_clk   setup WNS -3.0 ps, TNS -0.0 ns over 2 endpoints (slow); hold WNS -16.0 ps (fast)
    CTS crypto_clk setup WNS 151.9 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 6.6 ps (fast)
    CTS max slew violations 21

against run 021's -68.8 ps over 144 endpoints, 93 slew pins and +3.7 ps of
hold. The hold miss was on scan links in the scanner, left by a slew repair
that ran after hold repair; that repair now runs before it (commit
9eb826d, not tried again). The gate enables still lose the gate's own
delay and the derate between it and the launching registers, so placement
now times them with the gates' clocks 50 ps ahead (``gate_advance`` in
flow/block/guard_bands.tcl), where repair can still mend them.

Hold buffers
------------

Hold buffers at the tree by the load they serve (a chain counts as one
class; "port" means the chain starts at an input port):

.. list-table::
   :header-rows: 1

   * - class
     - run 021
     - trial v4
   * - functional paths
     - 6,607
     - 2,846
   * - scan links
     - 3,164
     - 1,463
   * - SRAM inputs
     - 2,830
     - 498
   * - port inputs
     - 1,632
     - 1,428
   * - total
     - 14,233
     - 6,235

Skew made the first two classes. The SRAMs had hung on their nearest
register's leaf, 40 to 70 ps after it, against a 50 ps hold requirement at
every input; they now join the tree at least 50 ps ahead of that register.
The port class is the port budgets' minimum of 0 ns at the registers' mean
arrival plus the 8 ps hold uncertainty, which the specification sets; the
scan ports already count from the tree's mean arrival in both SDCs, like
the other ports, so the README's earlier note that they did not was wrong.

SLVT by plan
------------

Each stage may bring SLVT to a ceiling of its own (8, 12, 16 and 20% of
logic cells for placement, tree, global route and ECO, under the 25% cap),
spent on the cells of the worst path of each endpoint inside the stage's
guard band, worst first; SLVT is then on the don't-use list for the rest of
the stage. Spent before any repair on run 021's global placement, the plan
went to paths that buffering would have mended, and LVT repair then ended at
-78.1 ps (run 021: +10.5 ps with SLVT free to repair). Placement now repairs
with LVT first and spends the plan on what is left.

Scan enable
-----------

repair_design had built the scan enable as a chain of up to 30 BUFx24 from
the port (1.6 ns to a seg_in skid flop's SE at the slow corner, run 021's
placement). Placement now builds it as a tree before any repair: 1,404
buffers in four levels in run 022 (BUFx4 leaves for at most 24 pins, BUFx8
and BUFx12f above, ten to a buffer). The tree stage repairs the enable and
scan-enable nets again after it adds gate copies.

RTL
---

Run 021's global route started 236 of its 325 failing endpoints at the
packers' have_a (lane 2: 192) and 67 at u_ctx_pipe/st_left[4]. The have_a
path ran through the packer's backlog adder (queued + have_a + have_b,
about 110 ps), the pool's write arbiter and a 12-buffer select of all 256
bits of the write word. Commit bf25b88 loads the backlog into a register
from the credit's next count, builds the arbiter once per staging macro
from its own copies of the late packer registers, and gives the scanner its
own copy of st_left and st_hdr. Bench 16 of 16, coverage 100%, mutants 28
of 30 and 15 of 20 (survivors listed in the README), latency 10 cycles, and
a lockstep comparison of old and new RTL over the 12 bench runs with no
output difference (a scratch harness, not kept).

Synthesis keeps every register (FSM extraction off, no flop merged):
29,316 flops and 146,971 logic cells with the new RTL, against 146,775
logic cells of the frozen netlist. Commit af4d7bb's message gives that
figure as the frozen RTL's; it was measured on the new RTL, and the share
of the two changes was not measured apart.

Run 022 at placement (ideal clocks, gates 50 ps ahead):

::

    PLACE worst setup slack core_clk   -26.2 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk 249.2 ps (slow corner, ideal clocks)
    PLACE SLVT by plan: 8187 cells on the paths of 3055 of 3055 endpoints within 80 ps, 5.1% of 159608 logic cells (ceiling 8%)

The have_a paths are gone from the worst twenty. Every one of them now runs
from u_ctx_pipe/st_hdr to st_left, st_tot and their copies, through the
scanner's length logic, or from reorder/check_tag[0] to update_valid. The
plan covered every endpoint inside the band without reaching its ceiling,
so the remaining miss is in that loop's logic depth.

Memory of the detailed route
----------------------------

The first pass of the detailed route on run 021's global route, stopped at
a fifth:

.. list-table::
   :header-rows: 1

   * - threads
     - at a tenth
     - at a fifth
   * - 12 (run 021)
     - 18.1 GB
     - 31.6 GB
   * - 4
     - 16.4 GB
     - 30.2 GB

The memory does not follow the thread count. It rises within each batch of
workers and falls when the batch ends, and the ECO route, which reroutes a
few hundred nets, peaked as high as the whole route (47.5 against 47.8 GB).
Pinning ROUTE_THREADS does not cut the peak, and no setting of the flow
that changes the router's batches was found. The peak stays at about 48 GB
of memory and swap together, which a 48 GB machine without swap does not
have.

ECO route a try a process
-------------------------

Run 021's ECO route retried in the process that had failed, and its
violation count rose to 7,318. eco_route.sh now runs each try in a process
of its own, and a separate process clears the nets at the named pin on the
try's input and writes the next one. Rerun on run 021's edited database
(6 threads): the first try stopped on the same SE pin as in run 021, and
the second try, from a database read afresh, counted 1,795 and then 3,212
violations during its first pass, the same figures as run 021's second
try, and stopped on the same second pin. The counts were therefore the
pass's own and not a state carried over; that reading of run 021 was wrong.
The third try stopped on the third pin of run 021 (4,106 violations at 80%
of its first pass), and the fourth try was stopped unfinished when the
session's runs ended. The pins are scan enable pins of flops that the edits
did not touch; they must be found before the route.

Run 022 after the tree
----------------------

::

    CTS round 0 core_clk: 25962 registers from 370 to 487 ps, median 444, target 457
    CTS 2731 delay buffers (2014 at gates) after 14.1 min
    CTS before repair core_clk   setup WNS -128.4 ps, TNS -15.9 ns over 387 endpoints (slow); hold WNS -64.7 ps (fast)
    CTS before repair -128.4 ps from g_lane[1].g_used.packer/head[1]$_SDFF_PN0_/QN to g_lane[1].g_used.packer/g_slot[1].slot_gate/gate_split13/ENA
    CTS core_clk   setup WNS -46.8 ps, TNS -1.3 ns over 80 endpoints (slow); hold WNS -6.2 ps (fast)
    CTS crypto_clk setup WNS 150.9 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS -11.7 ps (fast)
    CTS max slew violations 17
    CTS SLVT 9160 of 170737 cells (5.4%, cap 25%)

After repair the tree stage lost 20.6 ps against placement (-26.2 to -46.8
ps; run 021: +10.5 to -68.8 ps), with 5,902 hold buffers (functional 2,665,
scan links 1,409, port inputs 1,373, SRAM inputs 455). Before repair it lost
102 ps, again at the packer's slot gate enables. The cause is now plain:
the gates are split into copies at the tree stage, so the enable net that
placement timed and buffered drove one ICGx1 and now drives up to 17 ICGx4
enables spread over the packer (each slot entry has 265 flops). The 50 ps
gate advance covers the clock side only. The next step is to split the
gates at placement, once the registers have places, so that placement's
repair buffers the enable nets as they will be; it was not tried. Hold at
the fast corner ended at -6.2 ps (core_clk) and -11.7 ps (crypto_clk) after
the stage's final legalization, where the trial on run 021's placement had
ended at -16.0 ps with the slew repair after hold repair; the global route
repairs hold again.

The stage's database was written, but the stage exited with an error after
it: its script had been edited while the stage ran (the ten-worst-paths
report was given a path group), and OpenROAD read the changed file partway
through. The global route was therefore run by hand with the stage's command
on that database, outside make, to judge it; a later ``make`` reruns the
tree stage.

Run 022 at the global route
---------------------------

Run by hand on the tree database with the stage's script and command
(``openroad -threads 8 flow/scripts/groute.tcl``), 34.9 minutes:

::

    GRT first route done after 5.3 min, 0 tiles overflowed
    GRT before repair core_clk   setup WNS -152.6 ps, TNS -12.8 ns over 219 endpoints (slow); hold WNS -62.8 ps (fast)
    GRT before repair max slew violations 1352
    GRT core_clk   setup WNS -123.9 ps, TNS -8.3 ns over 159 endpoints (slow); hold WNS -11.7 ps (fast)
    GRT crypto_clk setup WNS 153.3 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 10.2 ps (fast)
    GRT max slew violations 57
    GRT SLVT 9601 of 172361 cells (5.6%, cap 25%)
    GRT 0 tiles overflowed

The worst path runs from u_ctx_pipe/st_hdr[2] to st_tot[6], the
record-length loop that placement already showed. The stage lost 106 ps
before repair against the tree's -46.8 ps (run 021: 30 ps), and hold before
repair fell to -62.8 ps where the tree ended at -6.2 ps. Each gate's output
net now routes as a signal net to up to 16 registers, and hold loss of that
size points at the gated nets' routed skew; the clock arrivals on the routes
were not read, so the cause is not settled. The crypto_clk figure is 153.3
ps; its extracted figure, which the correlation check compares, needs a
detailed route.

.. list-table::
   :header-rows: 1

   * - stage (core_clk, slow corner)
     - run 021
     - run 022
     - band
   * - placement (ideal clocks; run 022 with the gates 50 ps ahead)
     - +10.5
     - -26.2
     - 80
   * - tree, after repair
     - -68.8
     - -46.8
     - 50
   * - global route
     - -99.0
     - -123.9
     - 25
   * - hold buffers at the tree
     - 14,233
     - 5,902
     -
   * - SLVT after the global route
     - 3.2%
     - 5.6%
     - 16%

The RTL comparison on run 022's scan-stage database
---------------------------------------------------

With every register kept by synthesis, ``signoff run --only rtl -D
database=`` on run 022's scan-stage database found 460 of 29,527 registers'
next states differing, all through eight RTL registers without a partner:
steer's f_pc_eof, f_pc_eor, f_pc_abort and f_pc_seq_zero of piece 0, and
the four packers' mask[31]. Each has a constant next state (piece 0 is
always the abort word; mask_next[31] compares 31 >= base), and synthesis
ties its output to the constant even with the flop kept. With those eight
listed under ``[[retimed]]`` in signoff/lombok_trs.toml the check passes
that database (515 of 90,998 points rest on random cycles). Run 021's
scan-stage database had failed with 8,737 registers differing and 240 and
86 without a partner, so the earlier opposite verdicts came from renamed,
merged and constant registers rather than from the check. The check has not
run on a final netlist of this synthesis, because none exists yet.

Self-test of the own checks
---------------------------

``make checks-selftest`` on run 021's databases, with the views of run
021's final database: 14 checks failed as expected on their bad inputs, none
did not, none was left out. It ran with the checks of commit 7b020fc.

Not done
--------

- No detailed route of run 022: placement missed its 80 ps band by 106 ps,
  and the session could not have finished a route with its ECO.
- No sign-off run on run 022, and none on the trials.
- The crypto_clk correlation fix (stronger drive on the worst paths' cells
  past 100 ps of slew) was tried on one placement only (28 cells, the worst
  crypto path +267.2 to +274.4 ps); its effect on extraction is not
  measured.
