# Newquay-DIR directory slice

Newquay-DIR is one slice of an SoC's host-device coherence directory: the home agent for the lines that the mesh hashes to it, tracking the MESI state of every copy that eight host core clusters and eight accelerator clusters hold. It holds no line data. It answers requests with snoops, completions and memory requests over six credit channels to the mesh stop. The slice is built in ASAP7 at 850 MHz as two levels: four `dir_bank` partitions (128 sets by 4 ways for each home, eight 128x64 register files each), one `dir_tracker` partition (32 transactions, two 64x64 register files) and the top `dir_slice`, with memory BIST over all 34 macros and scan.

![dir_slice routed](runs/dir_slice.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the protocol decisions in [doc/protocol.rst](doc/protocol.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Releases

| release | commit | run | what it is | headline figures |
|---|---|---|---|---|
| 1.0 | 29f2b0d | 26 | the slice signed off at every level | SIGNOFF PASS at every level and with `--release`; setup +5.9 / +3.6 / +6.5 ps at SS and hold +2.3 / +10.1 / +14.6 ps at FF (`dir_bank` / `dir_tracker` / `dir_slice`); flat setup +6.2 ps, flat hold +2.2 ps, every partition budget met; 258.8 mW at TT in the throughput workload; top IR 1.833%, 2.226% summed |
| 1.1 | eed3f7d (built; records after it) | 34 | the register files' clocks gated, for power | SIGNOFF PASS at every level and with `--release`; setup +55.8 / +3.0 / +21.6 ps at SS and hold +4.7 / +7.0 / +17.2 ps at FF (estimates, since the register files have a typical view only); 131.1 mW at TT in the throughput workload (target at most 170 mW); flat setup +5.4 ps, flat hold +10.0 ps, every partition budget met; top IR 0.863%, 1.192% summed |

Release 1.0 stays buildable from its commit. Release 1.1 changes the RTL after the freeze, for release 1.0's power report: the register files' 68 clock pins, tied to `clk`, took most of the slice's 258.8 mW, and the Liberty charges them on every edge. Record 14 (`runs/14_clock_gating.rst`) gives the estimate, the design and the trials, and record 15 (`runs/15_flat_budget_and_routing.rst`) the fix of the flat earliest-input budget that run 28 missed and the release run.

## Targets and results

**Release 1.1.** Run 34 is `make -j3 THREADS=7 signoff` on a fresh clone at eed3f7d with an empty build folder, in one go, from 22:07 to 01:36 UTC. It built every level from the RTL, signed off `dir_bank`, `dir_tracker` and `dir_slice` with `--record` (each SIGNOFF PASS, the lock compared) and ran the project's own checks, and ended with exit 0. On run 34's build, `signoff run signoff/LEVEL.toml --release` passes at all three levels, with the lock compared (`runs/34_excerpts.txt`). Main has changed the tracker's RTL and the checks since (below), so release 1.1 is built from eed3f7d, not from main.

The figures below name the run in `runs/runs.csv` (records in `runs/`) or the sign-off run behind them.

The RTL was frozen at commit 9d80b1e. Release 1.0 changed it once, for a finding of the closure review (commit 372cd72, `doc/design_review.rst` case C1). Release 1.1 changes it for the clock gates (commits 8e33925 and 6ad5d62, cases P1 to P4). CI runs coverage with the bench and mutants.

| target | specification | measured | run |
|---|---|---|---|
| power | the slice's sign-off power_mw at TT in the throughput workload at most 170 mW (this release) | 131.1 mW: `dir_bank` 25.7 mW (register files 23.4), `dir_tracker` 18.2 mW (register files 6.4), the top's own logic 10.0 mW; release 1.0 258.8 mW; the estimate from the bench's enable activity was 131.7 mW (an estimate, since the register files' power is only what their Liberty states) | run 34, `scripts/power_estimate.py` |
| clock, setup at SS | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | extracted, every mode: `dir_bank` +55.8 ps, `dir_tracker` +3.0 ps, `dir_slice` +21.6 ps (estimates: the register files have a typical view only, derated in their arcs) | run 34 |
| hold at SS and FF | closes | extracted, worst of every mode and corner: `dir_bank` +4.7 ps, `dir_tracker` +7.0 ps, `dir_slice` +17.2 ps, all at FF (estimates, as above) | run 34 |
| sign-off | `signoff run` passes at every level | SIGNOFF PASS at `dir_bank`, `dir_tracker` and `dir_slice`, with `--record` and with `--release` | run 34 |
| clock gates | the register files' clocks gated in every level's netlist | 68 ICGx4_ASAP7_75t_L, two for each of the 34 register files; worst slack at their enables +77.0 ps setup (tracker, SS) and +68.8 ps hold (bank, FF) | `make gate-timing` on run 34 |
| throughput | two requests a cycle to different banks (goal 1980 per kcycle) | 2000 per kcycle | sign-off bench, every level, run 34 |
| latency without snoops | at most 10 cycles | 9 cycles, every bank and home | same |
| BIST | March C- on all 34 macros within 4,000 cycles, pass or fail per macro | 1,438 cycles; passes on every macro and fails exactly the faulty one, on the RTL and on the bank and tracker netlists | same, and gatesim of both partitions |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 | pass at all three levels | run 34 |
| SLVT share | at most 32% of cells | routed: `dir_bank` 22.8% of 9,168 cells, `dir_tracker` 17.7% of 57,884, top 7.5% of 33,553 | `scripts/slvt_share.tcl` on run 34's routed databases, fill, decap, taps and macros left out |
| starting utilization | 54% in both partitions | 54% in both (floorplan from the synthesized area) | run 34 |
| outline | goals of 6,400, 13,500 and 53,000 um2 | `dir_bank` 6,340 um2, `dir_tracker` 13,385 um2, `dir_slice` 52,414 um2 | run 34 (`goals`) |
| channels between partitions | at most 12 um | widest 11.83 um | run 34 (floorplan checker) |
| scan chains | at most 400 flops | longest 392 flops (top); shift pattern 392 cycles | `make maps RUN=34`, `make scan-shift` |
| static IR drop | 3% in all, 0.5% a partition and 2.5% the top | `dir_bank` 0.234%, `dir_tracker` 0.329%, top 0.863%; sum 1.192% | run 34, `make ir-sum` |
| flat timing in all three modes with extracted parasitics | closes | setup +5.4 ps at SS in `func` and `bist`; hold +34.7 ps at SS and +10.0 ps at FF in `func` and `bist`, +19.2 ps and +10.0 ps in `shift`; every partition budget met (estimates, as above) | `make flat-timing` on run 34 |
| cells | about 116,000 placed | 128,148 routed, register files counted, fill, decap and taps left out: `dir_bank` 9,176 each, `dir_tracker` 57,886, top 33,558 with 1,478 channel repeaters | run 34 |

## Status

Every level is synthesized at full size, placed, given a clock tree, routed, repaired on its extracted parasitics and streamed to GDS by `make`. Run 34 did all of it at eed3f7d, with the sign-off of every level and the project's own checks. `TRACKER_ENTRIES` is 32, set from the cell counts.

What release 1.1 adds (records 14 and 15): a clock gate on each register file clock pin, shut while scan shifts (`rtl/clock_gate.sv`). The partitions' clock-tree stage places each register file's gates and its own clock buffer, and brings the register files to the registers' mean arrival; it stops on a register-file clock pin that is not behind a gate of its own. The bank's lookup and BIST inputs and the tracker's BIST inputs have new budgets, for the gates' enables. The top's feeds are sized from the middle arrival, and the top's eco stage brings each partition to the top's registers by threshold swaps, never later and never to less than 20 ps between a partition's earliest input and its registers. A slew stage repairs the partitions' routed wires. Power is 131.1 mW, from 258.8 mW; in the latency run of the bench it is 100.4 mW, from 254.7 mW (study in record 14).

The project's own checks in run 34 (record 15): `make flat-timing` passes in all six mode and corner pairs with every partition budget met, `make gate-timing`, `make ir-sum` (1.192% against 3.0%), `make xcheck`, `make scan-shift` (every chain, and 68 register-file clock pins still during shift), the floorplan checker at every level and `make check-macro-clocks` pass, and every `-bad` twin fails on its planted fault. The scan and BIST maps and the partition budgets of release 1.1 were generated from run 34; those in `doc/` are now main's, from run 37 (below).

The hand-off views of release 1.1 are those that `make views` built inside run 34: GDS, netlist, SPEF and the SDC of each mode for every level, the partitions' LEF and Liberty, and the slice's own LEF and Liberty at SS, TT and FF. They are build products and stay out of the repository; `doc/integration.rst` lists them with the target that builds each.

What is thin in release 1.1: setup in the tracker (+3.0 ps) and hold in the bank (+4.7 ps) have little margin, and rest on register files with a typical view only. The 20 ps between a partition's earliest input and its registers is a margin on the difference between the eco stage's measure and flat timing (10.7 to 15.1 ps seen), not a proof. The tracker's register files are clocked 35 ps before its registers at SS. Logic registers are not gated. `flow/dir_slice/eco.tcl` repeats the shared eco stage with two changes.

Main after release 1.1 (records 16 and 17, `runs/16_tracker_rates_and_checks.rst` and `runs/17_two_requests_and_layout.rst`). Commit fc8a938 changes the tracker's RTL so that it meets the plan's rates: each payload lane picks a waiting entry every cycle from any bank, and since 3eb6e1a whatever its bank's credit was when the lane copied its waiting entries, so a bank never idles while it has queue credit and an entry waits for it, except while the entry's lane picks for another bank or reads for a snoop or a finish (one lookup a cycle into each bank; 2.00 requests a cycle at the slice on two channels to different banks, where release 1.1 took 0.68 into one bank and 1.04 to 1.13 on two; 2.00 on two channels that each alternate a GetS of a new line and a PutE, `slice_alternate_rate`, where release 1.1 took 1.916 and the RTL before 3eb6e1a 1.935); the tracker uses a returned output credit in the cycle its input register holds it (15 snoops in 15 cycles, where release 1.1 took 18); and an eviction snoops 4 cycles after its L3 and releases its victim entry 8 + t cycles after it, for agents that answer t cycles after the snoop (release 1.1: 8 and 16 + t). The unit benches of the tracker (`tests/tracker/run.sh`) and the top (`tests/top/run.sh`) test each rate, and each of those tests fails on release 1.1's RTL. A bank sustains one eviction every (12 + t) / 4 cycles, as the plan states: the tracker bench's `evict_rate` stream of forty evictions into one bank gives 3.25, 4.25 and 5.25 cycles for t = 1, 5 and 9 from its fifth to its twenty-fifth eviction (3.34, 4.50 and 5.58 over the whole stream, with its start and end), and `signoff/pending` is empty. Commit cd9a1a0 makes three checks as strong as the plan states. The register files' 10% derate now reaches their own setup and hold checks (`-cell_check 1.10`, late and early) in both partitions' SDCs and, for flat timing, in the top's. `make slvt-share` holds each routed level to 32% SLVT, and `make flat-timing` holds each partition budget to the worse of the rising and falling arrival. Run 37 lays out every level on main's RTL: `make signoff` on a fresh clone at 17f476f, with the sign-off lists of 2da9dcc and 60caf3b, the tracker's extra bench of 3b1a799 and the top's eco change of b27d393 taken into the same clone and the top rebuilt from its eco stage (record 17). Every level is SIGNOFF PASS with `--record`, the lock compared: setup +18.9 / +6.2 / +14.6 ps at SS and hold +18.9 / +3.6 / +23.0 ps at FF (`dir_bank` / `dir_tracker` / `dir_slice`), 131.12 mW at TT in the throughput workload, IR 0.249% / 0.226% / 0.835% (1.084% summed), dies of 6,339.8, 13,248.6 and 52,329.6 um2, and 9,936, 56,628 and 33,548 placed cells. `make flat-timing` passes in all six mode and corner pairs with every partition budget met (setup +12.5 ps at SS, hold +7.7 ps at FF), and `make gate-timing`, `make ir-sum`, `make xcheck`, `make scan-shift`, the floorplan checks, `make check-macro-clocks` and `make slvt-share` (21.0%, 19.3% and 7.5%) pass, with every `-bad` twin failing on its planted fault. `make flat-timing-fall-bad` was resized to run 37's layout (a 450 ps fall, missing by 63.3 ps), since the 150 ps planted for run 34 no longer missed. `doc/scan_map.rst`, `doc/bist_map.rst` and `doc/budgets.rst` are generated from run 37. The tracker's mutants check passes only with the tracker's own bench as an extra bench (28 of 30 caught); that bench does not count at a release, where the slice bench alone catches 22 of 30. So `--release` was not run on run 37, and release 1.1 (eed3f7d) stays the latest release, whose figures above are not figures of main.

The project's own checks are `make xcheck` (no control output unknown after reset, on Icarus), `make scan-shift` (every chain of every level shifts through the routed netlist, and no register file clock pulses while it does), `make check-floorplan`, `make check-macro-clocks`, `make flat-timing`, `make ir-sum`, `make slvt-share` and `make model`. Each has a `-bad` twin (the floorplan checker's is `check-floorplan-faults`; `scan-shift` and `flat-timing` have two) that must fail on a planted fault.

## Tools

The project needs the installed `signoff` command (sign-off of every level, configured in `signoff/`), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`. CI installs what the image lacks and checks that the rest is present.

## Test command

    make ci

CI runs this on every landing (`.ci/run`). It runs `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants`, synthesis of every level and the flow of `dir_bank` through placement, `signoff run --early` on every level (the placed `dir_bank` and the synthesized netlists of the others) and the floorplan and scan checker.

## Other targets

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every entry of the run list in `design.json` |
| `make model` | the Murphi models (outside CI) |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation, with `-bad` twins that must fail; `make scan-shift-gates-bad` opens every register file's clock gate during shift and must fail |
| `make check-macro-clocks`, `make check-macro-clocks-bad` | the clock-tree stage's register-file clock check on the placed bank, and the two faults it must stop on |
| `make gate-timing` | worst setup and hold slack at the register files' clock-gate enables, every level, mode and corner, from the sign-off runs (after `make flat-timing`) |
| `scripts/enable_activity.sh`, `scripts/power_estimate.py` | register-file enable activity in runs of the bench, and the power estimate from it |
| `signoff/studies/LEVEL_latency.toml` | the sign-off power of a level in the bench's latency run, a study run with `signoff run ... --only power --out DIR` |
| `make place-LEVEL`, `make report-LEVEL` | the flow of one level through placement, and its placed timing in every mode |
| `make gds-LEVEL`, `make abstract-LEVEL` | the flow through clock tree, routing, slew repair (partitions) and setup repair on the extracted database and GDS, and a level's LEF and Liberty (the slice's own for `dir_slice`) |
| `make power-sources` | the top's supply feed points for sign-off, from its final DEF |
| `make views` | the hand-off views of every level: GDS, netlist, SPEF and the SDC of each mode, with the LEF and Liberty of every level |
| `make signoff` | every level from the RTL to GDS, the sign-off of each level with `--record`, and the project's own checks (hours); `make signoff-LEVEL` signs off one level |
| `make flat-timing`, `make ir-sum` | timing of both levels together on their extracted parasitics in every mode at SS and FF, and the sum of the levels' IR drops, after the sign-off runs |
| `make maps RUN=n`, `make budgets RUN=n` | the scan and BIST maps and the partition budgets in `doc/`, from the routed databases and the flat timing of run `n` (`make budgets` needs the Debian package `python3-tk`) |
| `make check-floorplan` | floorplan and scan targets on the placed partitions |

The recorded runs used `make -j3 THREADS=7 signoff`. Not every figure repeats at a fixed thread count: the bank's databases came out byte for byte equal in runs 28 and 30, but run 30's tracker left its clock-tree stage other than run 28's from the same inputs, and its routes, swaps and figures then differed (record 15). The clock-tree stage's one ordering by object handles was replaced by an ordering by name after run 30. Runs 32, 33 and 34 then came to the same bank databases, the same tracker slew violators and the same sign-off figures but 0.1 ps of tracker hold; that the tracker's databases repeat byte for byte is not shown.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds our own models of the two register files |
| `tb/` | the self-checking top-level testbench, locked with its pending list |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | ORFS synthesis settings, the SDC of each level, and our own OpenROAD stages |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `tests/` | unit benches, the own checks, and their inputs in `tests/cases/` |
| `runs/` | the run table, run records and layout pictures |
