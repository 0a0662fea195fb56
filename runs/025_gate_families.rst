Gate copies on one leaf net, and run 025
========================================

Run 025 was started as ``make signoff`` in a fresh clone of commit 5bb0532
at the pinned thread counts (``THREADS=8``, ``ROUTE_THREADS=12``). Its
placement repeated the trial of run 024 with fan-out trees exactly (-9.3 ps,
SLVT 3.4%). It was stopped 17 minutes into the tree stage, the clone was
moved to commit 9c68007, which changes only the stages from the tree on, and
``make signoff`` was started again in the same clone. Synthesis to placement
were kept, since their inputs had not changed. Run 025 is therefore not one
run of ``make signoff`` from a clean clone, and its wall time is not a
measure of the whole flow.

The tree stage: copies of one gate parted high in the tree
----------------------------------------------------------

After the fan-out trees, the worst paths after the tree were the
record-length loop, from st_hdr to st_tot and st_left in the context
pipeline (-35.6 ps on the trial of run 024's placement). All of these
registers sit behind one clock gate, st_gate, which placement split into
nine copies. The clock paths of the worst one, on that trial's tree
database (slow corner):

::

    launch  st_hdr[0]  clkbuf_2_1_1 (307.8) -> 3_2_0 -> 5_9_0 -> leaf_44 -> gate_delay_2643 -> gate_split1 -> 516.8 ps
    capture st_tot[4]  clkbuf_2_1_1 (271.3) -> 3_3_0 -> 5_12_0 -> leaf_37 -> gate_split4             -> 430.7 ps
    clock reconvergence pessimism 36.5 ps, slack -37.1 ps

The two copies share the tree only to its second level. Below it, 200 ps of
tree on each side carry about 20 ps of real skew (the copies' registers
arrive at 516.8 and 496.3 ps) and about 30 ps of derating that the
reconvergence credit does not return. The builder takes each copy as a sink
of its own, so copies that lie together can land on different branches.

Commit 9c68007 moves every copy of a gate whose copies lie within 60 um of
each other onto the leaf net that most of them have, once the tree is built,
and removes a leaf buffer left without loads. Families that would put more
than 24 loads on one leaf stay as they are. On run 025 it joined 110 gate
families and moved 258 copies. The leaf balancing that follows pads each
copy's clock input as before.

The same commit makes hold repair use only the hold-cell list: every buffer
outside it that is not barred already is barred for the repair and freed
after it.

.. list-table::
   :header-rows: 1

   * - tree stage, core_clk, slow corner
     - trial of run 024 with fan-out trees
     - run 025
     - band
   * - placement (ideal clocks)
     - -9.3
     - -9.3
     - 80
   * - before repair (ps, endpoints)
     - -67.4, 124
     - -62.4, 124
     -
   * - after setup repair (repair's own figure)
     - -36.3
     - +1.7
     -
   * - end of stage (ps, endpoints)
     - -35.6, 32
     - +6.0, 0
     - 50
   * - hold, core_clk and crypto_clk (ps)
     - -12.7 and +2.9
     - -3.8 and +2.9
     -
   * - hold buffers
     - 5,454
     - 5,762
     -
   * - slew pins
     - 21
     - 21
     -

The tree stage now ends with positive setup slack for the first time, 44 ps
short of its band. The worst paths before repair still run from the
scanner's table registers into the loop registers (table_q[5][31] to
st_tot[8], -62.4 ps), which lie behind other gates.

Run 025 at the global route
---------------------------

The global route (34.3 minutes, no overflow) read -22.9 ps over 37
endpoints on its first route, before repair, and ended at -36.2 ps over 18
endpoints (TNS -0.2 ns), with hold +1.2 ps (core_clk) and +10.4 ps
(crypto_clk), 714 hold buffers, no slew or load miss and SLVT at 3.6%. The
incremental route after setup and hold repair lost 15 ps (-27.0 ps after the
second repair_design, -42.0 ps before the Vt swap).

::

    GRT before repair core_clk   setup WNS -22.9 ps, TNS -0.3 ns over 37 endpoints (slow); hold WNS -16.9 ps (fast)
    GRT core_clk   setup WNS -36.2 ps, TNS -0.2 ns over 18 endpoints (slow); hold WNS 1.2 ps (fast)
    GRT crypto_clk setup WNS 123.1 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 10.4 ps (fast)

Every one of the ten worst endpoints starts at u_ctx_pipe/st_hdr[0] and
ends at st_tot or ls_tot: the record-length loop is the block's worst path
again, and the next step there is in the RTL.

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner (ps)
     - run 024
     - run 025
     - band
   * - placement
     - -30.1
     - -9.3
     - 80
   * - tree, end of stage
     - -63.1
     - +6.0
     - 50
   * - global route, first route
     - -87.8
     - -22.9
     -
   * - global route, end of stage
     - -86.3
     - -36.2
     - 25

Trial: the copy registers of design review row 24
-------------------------------------------------

Commit 6b24d44 (the RTL of commit 7b3528a, every macro copy of the packers'
have_a, empty flag and backlog a flop of its own, with the flow of run 025)
was built from synthesis to the tree stage with ``THREADS=4`` in a checkout
of its own.

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner
     - run 025
     - trial
   * - placement (ps)
     - -9.3
     - -5.2
   * - tree before repair (ps, endpoints)
     - -62.4, 124
     - -48.0, 87
   * - tree, end of stage (ps; hold ps)
     - +6.0; -3.8
     - +3.4; -0.9
   * - hold buffers at the tree
     - 5,762
     - 5,968

The copies gain 4 ps at placement and 14 ps before the tree's repair. After
repair both end within 3 ps of each other, on the record-length loop.

Trial: clock and port buffers for the correlation misses
--------------------------------------------------------

Run 023's global route read 81.5% of the 1,000 worst setup paths within 5%
of their extracted delay, and crypto_clk's worst slack 35 ps away from the
extracted one. A reading of run 023's databases found every miss on the
slow side, by +3.4% on average, and most of it in the launch clock: the
clock pins lie on the north edge, 106 and 114 um from the first buffers, and
that wire, driven by the port alone, carried twice its extracted load at the
global route (+23.1 ps on every core_clk path). The crypto_clk miss runs
from lane_ready through the port's BUFx2 and 54 um of wire into an OR2x2 and
an OA21x2 of a dozen loads each, whose slews grew on the global route (80
against 46 ps at the buffer). The own check's figures, with the global route
of run 023 recomputed without the clock port's wire, read 97.5% by
arithmetic; no stage was rerun for that.

A trial on the global placement of the copy-register trial put a BUFx24 at
each clock pin in the tree stage and made the port buffers BUFx4 (the SDC's
driving cell) instead of BUFx2. Its first try moved the SRAM clock pins'
root to the new buffer's net, where the tree's leaf search did not find it,
so they went back to the root and hold repair stopped on its buffer limit
(-847 ps before repair); the buffer now goes in after the SRAM pins are
detached.

.. list-table::
   :header-rows: 1

   * - tree stage, slow corner
     - copy-register trial
     - with clock and port buffers
   * - crypto_clk placed (ps)
     - +192.0
     - +208.4
   * - core_clk before repair (ps)
     - -48.0
     - -48.0
   * - core_clk end of stage (ps; hold ps)
     - +3.4; -0.9
     - -4.8; -0.9
   * - crypto_clk end of stage (ps; hold ps)
     - +131.5; -0.7
     - +151.4; +5.5
   * - register clock arrivals, round 0 (median, ps)
     - core 449, crypto 333 (run 025: 453 and 306)
     - core 475, crypto 355

The buffer at the pin adds a stage, so the clock arrives later, not
earlier. Whether it closes the correlation misses needs a global route and
an extraction, which this trial did not reach, so the change was not taken
into the flow.

Run 025: detailed route and extraction
--------------------------------------

The detailed route (``ROUTE_THREADS=12``) ended with no violation after
five passes (54,871 after the first, then 7,195, 5,230, 185 and 0), in
115.2 minutes, with the router's peak at 46.7 GB. The machine's 48 GB held
it with up to 12.6 GB of the hand-made swap file in use, while two trials
of the tree stage ran beside it.

Extracted, at the start of the ECO stage (slow corner for setup, fast for
hold):

::

    ECO before core_clk   setup WNS -34.6 ps, TNS -0.3 ns over 29 endpoints (slow); hold WNS -5.0 ps (fast)
    ECO before crypto_clk setup WNS 146.0 ps, TNS 0.0 ns over 0 endpoints (slow); hold WNS 5.6 ps (fast)
    ECO before max slew violations 64

Against the global route (-36.2 and +123.1 ps) the two clocks stand 1.6 and
22.9 ps apart, both inside the 25 ps of the correlation target; run 023 read
-99.5 ps extracted.

The ECO stage with its edits on (``ECO_EDITS=1``, the default, which no run
since commit e026392 had used) stopped in its setup repair with
``[ERROR EST-0104] inconsistent parasitics state``, after the Vt swaps had
left 4 failing endpoints. So ``make signoff`` from the clean clone fails at
that stage. The cause was not read. The only change to the stage since its
last run with edits (run 021) is ``-resistance_aware`` on its incremental
global routes. The ECO stages were then run without edits (``make final
ECO_EDITS=0``) to give a final database.

Stage times of run 025 (the tree stage on from its second start):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - platform, synthesis and cell report
     - 9.6
   * - floorplan, scan swap, power grid, global placement
     - 11.2
   * - placement
     - 27.6
   * - tree
     - 32.6
   * - global route
     - 34.3
   * - detailed route
     - 115.2
   * - extraction
     - 2.0
   * - ECO with edits (stopped)
     - 8.7

Synthesis to extraction took 232.5 minutes.

Own checks on run 025's final database (``make check-wns
check-rc-correlation check-guard-bands``, ECO stages without edits):

::

    PASS wns_correlation: core_clk extracted -34.6 ps against -36.2 ps at global route (1.6), crypto_clk extracted 146.0 ps against 123.1 ps at global route (22.9)
    PASS rc_correlation: 998 of 1000 worst setup paths (99.8%) within 5% of extracted delay, worst 5.6%, 0 not found
    FAIL guard_bands: place -9 ps against 80, cts 6 ps against 50, groute -36 ps against 25, droute -35 ps against 0

The RC correlation passes again (run 023: 81.5%). A reading of run 023
found most of its misses in the clock ports' lone wires and in long nets
of 73 and 85 loads, which run 025 no longer has (its high-fan-out nets get
trees at placement); which of these made the difference was not separated.
The SLVT, utilization and other own checks were not run on run 025.

Trial: registered decodes of st_hdr
-----------------------------------

Every worst path of run 025 starts at st_hdr[0]. A change kept outside the
repository (a working copy of the scanner) gives the scanner 12 one-bit
registers holding the decodes of st_hdr that the loop reads, loaded from
the same decode of hdr_next on the same edges, behind a clock gate of the
scanner whose enable a SAT proof found equal to the context pipeline's
st_gate enable. A SAT miter proved the scanner equal to the old one with
the copies tied to the decode (and failed on a wrong copy); bench 16 of 16,
coverage, mutants and latency (10 cycles) pass; 147,511 logic cells. A
design review found no functional fault but asked for three things before
it lands: assertions that hold off until reset has been seen, the enable
shared by port instead of proved equal, and the copies in the copy-register
check. The new gate's registers also take no part in the tree stage's gate
families, so their skew against st_gate's copies is open.

On the flow of run 025 at 4 threads: placement +6.2 ps (the copy-register
trial: -5.2 ps), the tree before repair -44.9 ps over 74 endpoints (-48.0
ps over 87). The tree stage had not ended at the time of this record.

Sign-off's slack group on run 025's final database (``signoff run --only
slack,electrical,clocks``, 2,868 s for the slack group):

::

    OPEN  slack        33 of 36 items passed
    fail setup/func/SS: -0.033643 ns, u_ctx_pipe/st_hdr[0]$_DFF_P_/QN to u_ctx_pipe/st_tot[7]$_DFF_P_/D; 26 of 62125 endpoints miss
    fail hold/func/FF: -0.004618 ns, g_lane[3].g_used.packer/g_slot[0].entry[38]$_DFF_P_/QN to g_lane[3].g_used.packer/g_slot[3].entry[164]$_DFF_P_/SI; 5 of 61985 endpoints miss

In a separate run, LVS passed (7 of 7 items, 488 s, no short). The
electrical and clocks groups, and the routing group, had not ended when
this record was first written. Both runs went on to these lines:

::

    OPEN  electrical   7 of 13 items passed, 2864 s
    fail slew/func/SS: 63 pins over; worst u_scanner/table_q[0][24]$_DFF_P_/D 0.3633 ns (at most 0.32)
    fail slew/func/TT: 9 pins over; worst u_scanner/table_q[0][24]$_DFF_P_/D 0.3718 ns (at most 0.32)
    fail slew/func/FF: 9 pins over; worst u_scanner/table_q[0][24]$_DFF_P_/D 0.3852 ns (at most 0.32)
    (the same three in shift mode; no load miss)
    FAIL  routing      6 of 7 items passed, 2395 s
    fail pending/*: nothing fails under the pending row lombok_trs:routing: remove the row

The routing check finds no marker and no short on run 025, so the pending
routing row is removed. The slew misses are the ones that the ECO's slew
repair takes and that its stage without edits left. The timing run was
stopped before its clocks group ended and wrote no verdict, so the clock
checks of run 025 are not known.
