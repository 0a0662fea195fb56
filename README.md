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

The picture is the placed database of runs/003_trial_placement.rst (netlist of
commit 68c5104): core_clk flops in blue, crypto_clk flops in orange, the M7
channels as pale bands.

**Status: not signed off.** The block is at the trial-netlist stage: the RTL
is complete at full size and passes its testbench, and the flow runs through
placement. Clock tree, routing, GDS and the whole sign-off run are not built
yet. Timing after placement misses the 1.0 GHz target, and the sustained
rate on the 64-byte workload is below one beat per cycle.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sustained input rate, 64-byte segments and records | 1,000 beats per 1,000 cycles | 969 (miss) | bench run `workload`, commit f1f4d91 |
| sustained input rate, 1,460-byte segments, 16 KB records | 1,000 beats per 1,000 cycles | 997 (miss) | bench run `long`, commit f1f4d91 |
| arrival to first staging write | at most 10 core cycles | 10 | tests/latency, commit f1f4d91 |
| bench runs | all pass | 12 of 12 | signoff `--only lock,design,bench`, CI run of commit 68c5104 |
| mutants | 26 of 30, 14 of 20 control | pass with 6 survivors | signoff `--only mutants` on commit d285ab0 with the strengthened bench |
| size | about 50,000 instances (limit 150,000 logic cells) | 145,989 cells, 133,033 without buffers and ties | runs/001_trial_synthesis.rst, commit 68c5104 |
| core_clk setup, placed, slow corner | -50 ps or better at this stage | -482 ps (miss) | runs/003_trial_placement.rst, commit 68c5104 |
| crypto_clk setup, placed, slow corner | -62 ps or better at this stage | -274 ps (miss) | runs/003_trial_placement.rst, commit 68c5104 |
| SLVT share | at most 25% of instances | 0% after synthesis | runs/001_trial_synthesis.rst, commit 68c5104 |
| outline | about 1.4:1 at 52% starting utilization | 1.40:1 at 52.0% (floorplan check) | CI run of commit 68c5104 |
| static IR drop | 2% per rail | not run | |
| clock tree, routing, DRC, LVS | clean | not built | |

## Open items

- The sustained rate on the 64-byte workload is 969 beats per 1,000 cycles.
  The lane pair's shared staging write port takes one entry a core cycle, and
  a flow whose records alternate between the two lanes of a pair overflows
  the four-entry packer queue. Eight entries measured 992 to 999 but cost
  about 4,200 flops, and neither reaches 1,000.
- The synthesized design is 2.8 times the planned instance count. The plan's
  cell estimate is rebuilt from the synthesized units in doc/plan.rst.
- Placed timing misses both periods: -482 ps on core_clk and -274 ps on
  crypto_clk after setup repair. The causes are in the RTL (the context
  pipeline's loop stage, synchronized resets ANDed into signals that cross
  units, and a stall decision that crosses three units in one cycle), see
  runs/003_trial_placement.rst.
- The mutant run passes its bars but leaves six survivors (19, 27, 93, 94, 102,
  107 of the default draw). 94 and 107 look unobservable by argument (a
  write enable stuck high rewrites the last address with its own data; a
  branch that needs an in-sync flow with a pending re-arm), which no tool has
  proved; the other four need better tests.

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

build/ is a scratch folder; every result is rebuilt from committed files.
A stage reruns when the content of its inputs changes.

Tools used: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, OpenSTA, KLayout,
rumur, and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | simulation models of the three SRAM macros |
| tb/, model/ | the testbench and its reference model; the Murphi models |
| tests/ | the latency check |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up, block data, synthesis and the stage scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | the plan, the interface specification and the design review |
| runs/ | the run table and a record of each run that decided something |
