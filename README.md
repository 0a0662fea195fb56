# Lombok-TRS

Lombok-TRS is the TLS record steering unit of a storage DPU's receive path.
It takes TCP segments from one 200 Gb/s port as 256-bit beats, finds the TLS
records in them, sends each whole record to one of four crypto lanes and hands
the storage protocol engine one 64-bit descriptor per record, in dispatch
order. It is one flat block (`lombok_trs`) on ASAP7 with 14 SRAM macros, a
1.0 GHz core clock and an asynchronous 800 MHz crypto clock. The RTL is
SystemVerilog, synthesis runs through OpenROAD-flow-scripts, and the physical
stages from floorplan on are our own Tcl scripts.

![placed layout](runs/layout_place.png)

The picture is the placed database of runs/005_timing_pass_2_placement.rst
(netlist of commit efda31e): core_clk flops in blue, crypto_clk flops in
orange, macros dark with their pin edge in red, the M7 channels as pale bands.

**Status: not signed off.** The RTL is complete at full size and passes its
testbench, and the flow runs through placement, where both clocks now meet
the period at the slow corner. Clock tree, routing, GDS and the whole
sign-off run are not built yet, and the trial global route over the
placement overflows.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained input rate, 64-byte segments and records | 1,000 beats per 1,000 cycles | 998 (miss) | bench run `workload`, commit efda31e |
| sustained input rate, 1,460-byte segments, 16 KB records | 1,000 beats per 1,000 cycles | 998 (miss) | bench run `long`, commit efda31e |
| arrival to first staging write | at most 10 core cycles | 10 | tests/latency, commit efda31e |
| bench runs | all pass | 12 of 12 | signoff `--only lock,design,bench`, commit 59ba2fa |
| mutants | 26 of 30, 14 of 20 control | 25 of 30 (miss), 17 of 20 | signoff `--only mutants`, commit 59ba2fa |
| size | about 50,000 instances (limit 150,000 logic cells) | 157,436 cells, 143,035 without buffers and ties | synthesis of commit efda31e (runs/005) |
| core_clk setup, placed, slow corner | -50 ps or better at this stage | +1.5 ps | runs/005_timing_pass_2_placement.rst, commit efda31e |
| crypto_clk setup, placed, slow corner | -62 ps or better at this stage | +193 ps | runs/005_timing_pass_2_placement.rst, commit efda31e |
| placement guard band | 80 ps | +1.5 ps (miss) | runs/005, commit efda31e |
| SLVT share | at most 25% of instances | 1.9% after placement | runs/005, commit efda31e |
| outline | about 1.4:1 at 52% starting utilization | 1.40:1 at 52.0% (278.6 x 199.0 um core) | floorplan of runs/005 |
| trial global route overflow | none before detailed routing | 4,307 (miss) | runs/005, commit efda31e |
| static IR drop | 2% per rail | not run | |
| clock tree, routing, DRC, LVS | clean | not built | |

## Open items

- The sustained rate is 998 beats per 1,000 cycles on the 64-byte workload
  and 998 on the long-segment run. At a record boundary the lane that just
  closed one of the flow's records has the fewest open records, so a run of
  one flow's segments alternates between the two lanes of one pool and asks
  about 2.5 words a cycle of a write side that takes 2. A lane choice that
  avoided the partner lane gave 999 and 996.
- The mutants check misses its bar by one on the current RTL (25 of 30
  caught, 26 needed). The survivors are the lane-ranking bookkeeping in steer
  (4, 20), the packer's free-entry count that ranks lanes (6), one staging
  write offset (18) and a bit of the remaining segment length (27). 20 and 27
  are argued unreachable (a register's reset value that no pass after a reset
  can read; a length bit that is always clear in a segment's last beat); the
  others need tests of the lane choice.
- The trial global route over the placement overflows by 4,307, over the
  easternmost context bank, where only M6 runs east-west and the store's nets
  cross to its logic east of the bank row (runs/005).
- Placement repair leaves 480 core_clk endpoints inside the 80 ps placement
  band, worst the scanner loop into the context pipeline.
- The synthesized design is 3.1 times the planned instance count. The plan's
  cell estimate is rebuilt from the synthesized units in doc/plan.rst.
- With a random start (Verilator's +verilator+rand+reset), the assertions in
  trs_packer.sv can fire before the first reset, because a unit's own reset
  register can start released. The bench runs from zero and is not affected.
- The own checks' self-test (checks/selftest.sh, about 19 minutes) is not in
  CI, and the RC and WNS correlation checks need a routed database.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lombok_trs.toml --only lock,design,bench,mutants`,
synthesis, floorplan, scan flop swap, power grid and global placement with scan
stitching, `signoff run --early` on the placed database, and the floorplan
check (flow/scripts/fpcheck.tcl). Other targets:

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner into build/synth |
| `make place` | floorplan, scan swap, power grid, placement with repair |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make signoff` | the whole flow and the whole sign-off run (not complete yet) |

The project's own checks, each seen to fail once on a bad input:

| check | what it holds | seen failing on |
|---|---|---|
| tests/latency (`make latency`) | a segment's first staging write in cycle 10 at the latest | the same bench with a limit of 9 cycles |
| flow/scripts/fpcheck.tcl (`make fpcheck`) | utilization, aspect, macro orientation and keep-outs, taps, pin sides, scan chains, routing layers, M7 channels free of supply | a copy of the placed database with a context bank turned to R90, and one with a VDD strap in an M7 channel |
| checks/scan_shift.sh (`make check-scan-shift`) | a pattern shifts through each of the 16 chains of the stitched netlist (Verilator, cells from Liberty) | one flop's scan enable tied low |
| checks/reset_x.sh (`make check-reset-x`) | no control output is unknown after both resets at the minimum length, from an unknown start (Icarus, four-state) | one input of the cell driving desc_valid left floating |
| checks/slvt_share.tcl (`make check-slvt`) | SLVT at most 25% of the logic cells | every third LVT cell swapped to SLVT |
| checks/utilization.tcl (`make check-utilization`) | starting utilization 52% within a point, outline kept | a floorplan with every tenth cell removed |
| checks/pins_channels.sh (`make check-pins`) | pin sides, lane pin order, M7 channels free of supply and of signal wires | seg_valid moved to the east edge; an M7 wire in a channel |
| checks/clock_slew.sh (`make check-clock-slew`) | clock-pin slew at each corner and mode against the SDC's clock-path limit | an SDC with a 60 ps limit; the project's SDC sets no such limit, so the check has nothing to hold |
| checks/guard_bands.py (`make check-guard-bands`) | each stage's worst setup slack against its band | made-up stage reports, and an unparsed slack |
| checks/rc_correlation.sh, checks/wns_correlation.sh | global-route against extracted delay on the 1,000 worst setup paths (90% within 5%), and extracted WNS within 25 ps of the global-route figure | not yet: they need a routed database, and fail while there is none |

`make signoff-own` runs them all and fails if any fails; `make checks-selftest`
feeds each its bad input (about 19 minutes, not in CI).

build/ is a scratch folder; every result is rebuilt from committed files.
A stage reruns when the content of its inputs changes.

Tools used: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, KLayout,
rumur, and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | simulation models of the three SRAM macros |
| tb/, model/ | the testbench and its reference model; the Murphi models |
| tests/ | the latency check |
| checks/ | the project's own sign-off scripts |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up, block data, synthesis and the stage scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | the plan, the interface specification and the design review |
| runs/ | the run table and a record of each run that decided something |
