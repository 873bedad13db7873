# Newquay-DIR directory slice

Newquay-DIR is one slice of an SoC's host-device coherence directory: the home agent for the lines that the mesh hashes to it, tracking the MESI state of every copy that eight host core clusters and eight accelerator clusters hold. It holds no line data. It answers requests with snoops, completions and memory requests over six credit channels to the mesh stop. The slice is built in ASAP7 at 850 MHz as two levels: four `dir_bank` partitions (128 sets by 4 ways for each home, eight 128x64 register files each), one `dir_tracker` partition (32 transactions, two 64x64 register files) and the top `dir_slice`, with memory BIST over all 34 macros and scan.

![dir_slice routed](runs/dir_slice.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the protocol decisions in [doc/protocol.rst](doc/protocol.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Releases

| release | commit | run | what it is | headline figures |
|---|---|---|---|---|
| 1.0 | 29f2b0d | 26 | the slice signed off at every level | SIGNOFF PASS at every level and with `--release`; setup +5.9 / +3.6 / +6.5 ps at SS and hold +2.3 / +10.1 / +14.6 ps at FF (`dir_bank` / `dir_tracker` / `dir_slice`); flat setup +6.2 ps, flat hold +2.2 ps, every partition budget met; 258.8 mW at TT in the throughput workload; top IR 1.833%, 2.226% summed |
| 1.1 | eed3f7d (built; records after it) | 34 | the register files' clocks gated, for power | SIGNOFF PASS at every level and with `--release`; setup +55.8 / +3.0 / +21.6 ps at SS and hold +4.7 / +7.0 / +17.2 ps at FF (estimates, since the register files have a typical view only); 131.1 mW at TT in the throughput workload (target at most 170 mW); flat setup +5.4 ps, flat hold +10.0 ps, every partition budget met; top IR 0.863%, 1.192% summed |
| 1.2 | 912b158 (built; records after it) | 38 | the tracker at the specification's rates, with stronger timing, threshold and budget checks | SIGNOFF PASS at every level and with `--release`; setup +18.9 / +6.2 / +14.6 ps at SS and hold +18.9 / +3.6 / +23.0 ps at FF (estimates, since the register files have a typical view only); 137.0 mW at TT (the tracker in its own bench's workload); flat setup +12.5 ps, flat hold +7.7 ps, every partition budget met on both edges; top IR 0.835%, 1.150% summed |

Release 1.0 stays buildable from its commit. Release 1.1 changes the RTL after the freeze, for release 1.0's power report: the register files' 68 clock pins, tied to `clk`, took most of the slice's 258.8 mW, and the Liberty charges them on every edge. Record 14 (`runs/14_clock_gating.rst`) gives the estimate, the design and the trials, and record 15 (`runs/15_flat_budget_and_routing.rst`) the fix of the flat earliest-input budget that run 28 missed and the release run. Release 1.2 changes the tracker's RTL so that it meets the rates of the requirements and the plan, and makes three checks as strong as the plan states (records 16 and 17). Its tracker level is signed off with the tracker's own bench (record 18).

## Targets and results

**Release 1.2.** Run 38 is `make -j2 THREADS=7 signoff-dir_bank build/dir_tracker/groute.odb`, then `make -j2 THREADS=12 signoff`, on a fresh clone at 912b158 with an empty build folder, from 16:40 to 19:06 UTC. It built every level from the RTL, signed off `dir_bank`, `dir_tracker` and `dir_slice` with `--record` (each SIGNOFF PASS, the lock compared) and ran the project's own checks, and ended with exit 0. On run 38's build, `signoff run signoff/LEVEL.toml --release` passes at all three levels, with the lock compared (`runs/38_excerpts.txt`). Run 38's databases are byte for byte those of run 37 (record 17), which made the same build in pieces. Release 1.1 is run 34, `make -j3 THREADS=7 signoff` at eed3f7d (record 15).

The figures below name the run in `runs/runs.csv` (records in `runs/`) or the sign-off run behind them.

The RTL was frozen at commit 9d80b1e. Release 1.0 changed it once, for a finding of the closure review (commit 372cd72, `doc/design_review.rst` case C1). Release 1.1 changes it for the clock gates (commits 8e33925 and 6ad5d62, cases P1 to P4), and release 1.2 for the tracker's rates (commits fc8a938 and 3eb6e1a). CI runs coverage with the bench and mutants.

| target | specification | measured | run |
|---|---|---|---|
| power | the slice's sign-off power_mw at TT in the throughput workload at most 170 mW | 137.0 mW: `dir_bank` 25.7 mW each (register files 23.4), `dir_tracker` 24.1 mW (register files 10.3) in its own bench's `workload` run, which keeps both of its lanes full throughout, the top's own logic 10.0 mW; the slice's workload gave the tracker 18.2 mW in run 37; release 1.1 131.1 mW, release 1.0 258.8 mW (estimates, since the register files' power is only what their Liberty states) | run 38 |
| clock, setup at SS | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | extracted, every mode: `dir_bank` +18.9 ps, `dir_tracker` +6.2 ps, `dir_slice` +14.6 ps (estimates: the register files have a typical view only, derated 10% in their arcs and their own setup and hold checks) | run 38 |
| hold at SS and FF | closes | extracted, worst of every mode and corner: `dir_bank` +18.9 ps, `dir_tracker` +3.6 ps, `dir_slice` +23.0 ps, all at FF (estimates, as above) | run 38 |
| sign-off | `signoff run` passes at every level | SIGNOFF PASS at `dir_bank`, `dir_tracker` and `dir_slice`, with `--record` and with `--release` | run 38 |
| clock gates | the register files' clocks gated in every level's netlist | 68 ICGx4_ASAP7_75t_L, two for each of the 34 register files; worst slack at their enables +65.5 ps setup (tracker, SS) and +101.3 ps hold (bank, FF) | `make gate-timing` on run 38 |
| throughput | two requests a cycle to different banks (goal 1980 per kcycle) | 2000 per kcycle | slice bench, at `dir_bank` and `dir_slice`, run 38 |
| latency without snoops | at most 10 cycles | 9 cycles, every bank and home | same |
| BIST | March C- on all 34 macros within 4,000 cycles, pass or fail per macro | 1,438 cycles; passes on every macro and fails exactly the faulty one, on the RTL and on the bank and tracker netlists | same, and gatesim of both partitions |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 | pass at all three levels, the tracker with its own bench (lines 99.8%, branches 99.0%, 28 of 30 and 16 of 20) | run 38 |
| SLVT share | at most 32% of cells | routed: `dir_bank` 21.0% of 9,936 cells, `dir_tracker` 19.3% of 56,628, top 7.5% of 33,548 | `make slvt-share` on run 38, fill, decap, taps and macros left out |
| starting utilization | 54% in both partitions | 54% in both (floorplan from the synthesized area) | run 38 |
| outline | goals of 6,400, 13,500 and 53,000 um2 | `dir_bank` 6,340 um2, `dir_tracker` 13,249 um2, `dir_slice` 52,330 um2 | run 38 (`goals`) |
| channels between partitions | at most 12 um | widest 11.83 um | run 38 (floorplan checker) |
| scan chains | at most 400 flops | longest 392 flops (top); shift pattern 392 cycles | `make maps RUN=38`, `make scan-shift` |
| static IR drop | 3% in all, 0.5% a partition and 2.5% the top | `dir_bank` 0.249%, `dir_tracker` 0.315%, top 0.835%; top and tracker 1.150% | run 38, `make ir-sum` |
| flat timing in all three modes with extracted parasitics | closes | setup +12.5 ps at SS in `func` and `bist`; hold +33.9 ps at SS and +7.7 ps at FF in every mode; every partition budget met on the worse of both edges (estimates, as above) | `make flat-timing` on run 38 |
| cells | about 116,000 placed | 129,959 routed, register files and partition instances counted, fill, decap and taps left out: `dir_bank` 9,944 each, `dir_tracker` 56,630, top 33,553 with 1,449 channel repeaters (12% over) | run 38 |

## Status

Every level is synthesized at full size, placed, given a clock tree, routed, repaired on its extracted parasitics and streamed to GDS by `make`. Run 38 did all of it at 912b158, with the sign-off of every level and the project's own checks. `TRACKER_ENTRIES` is 32, set from the cell counts.

What release 1.1 adds (records 14 and 15): a clock gate on each register file clock pin, shut while scan shifts (`rtl/clock_gate.sv`). The partitions' clock-tree stage places each register file's gates and its own clock buffer, and brings the register files to the registers' mean arrival; it stops on a register-file clock pin that is not behind a gate of its own. The bank's lookup and BIST inputs and the tracker's BIST inputs have new budgets, for the gates' enables. The top's feeds are sized from the middle arrival, and the top's eco stage brings each partition to the top's registers by threshold swaps, never later and never to less than 20 ps between a partition's earliest input and its registers. A slew stage repairs the partitions' routed wires. Power is 131.1 mW, from 258.8 mW; in the latency run of the bench it is 100.4 mW, from 254.7 mW (study in record 14).

The project's own checks in run 38 (record 18) all pass: `make flat-timing` in all six mode and corner pairs with every partition budget met on the worse of both edges, `make gate-timing`, `make ir-sum` (1.150% against 3.0%), `make xcheck`, `make scan-shift` (every chain, and 68 register-file clock pins still during shift), the floorplan checker at every level, `make check-macro-clocks` and `make slvt-share`, and every `-bad` twin fails on its planted fault. The scan and BIST maps and the partition budgets in `doc/` are generated from run 38.

The hand-off views of release 1.2 are those that `make views` built inside run 38 (release 1.1's inside run 34): GDS, netlist, SPEF and the SDC of each mode for every level, the partitions' LEF and Liberty, and the slice's own LEF and Liberty at SS, TT and FF. They are build products and stay out of the repository; `doc/integration.rst` lists them with the target that builds each.

What is thin in release 1.2: hold in the tracker (+3.6 ps) and setup in the tracker (+6.2 ps) have little margin, and rest on register files with a typical view only. The 20 ps between a partition's earliest input and its registers is a margin on the difference between the eco stage's measure and flat timing, not a proof. The tracker's register files are clocked 35.5 ps before its registers at SS. Logic registers are not gated. `flow/dir_slice/eco.tcl` repeats the shared eco stage with two changes. The tracker level's power, and with it the slice's, comes from the tracker bench's `workload` run, which keeps both lanes full throughout, and not from the slice's throughput workload. Seed 36 of the slice bench's `random` run fails its end-of-run credit check, because the locked bench checks the credits a cycle after the last snoop response without waiting for them to come back (record 18). In the flow's own mode the top shows -71.6 ps from `scan_en` into the tracker at the functional clock, which sign-off does not time, since it times `scan_en` only in `shift`. `make flat-timing-fall-bad` is sized from one pin's margin on this layout.

What release 1.2 adds (records 16 to 18, `runs/16_tracker_rates_and_checks.rst`, `runs/17_two_requests_and_layout.rst` and `runs/18_tracker_bench_and_release.rst`). Each payload lane of the tracker picks a waiting entry every cycle from any bank, whatever its bank's credit was when the lane copied its waiting entries, so a bank never idles while it has queue credit and an entry waits for it, except while the entry's lane picks for another bank or reads for a snoop or a finish. That gives one lookup a cycle into each bank, and 2.00 requests a cycle at the slice on two channels to different banks (release 1.1: 0.68 into one bank, 1.04 to 1.13 on two), also when each channel alternates a GetS of a new line and a PutE (`slice_alternate_rate`, release 1.1 1.916). The tracker uses a returned output credit in the cycle its input register holds it (15 snoops in 15 cycles, release 1.1 18), and an eviction snoops 4 cycles after its L3 and releases its victim entry 8 + t cycles after it, for agents that answer t cycles after the snoop (release 1.1: 8 and 16 + t), so a bank sustains one eviction every (12 + t) / 4 cycles, as the plan states (`evict_rate`: 3.25, 4.25 and 5.25 cycles for t = 1, 5 and 9 from the fifth to the twenty-fifth eviction). The unit benches of the tracker (`tests/tracker/run.sh`) and the top (`tests/top/run.sh`) test each rate, and each of those tests fails on release 1.1's RTL. The register files' 10% derate reaches their own setup and hold checks in both partitions' SDCs and, for flat timing, in the top's; `make slvt-share` holds each routed level to 32% SLVT; and `make flat-timing` holds each partition budget to the worse of the rising and falling arrival. The tracker level is signed off with the tracker's own bench (`tests/tracker/tracker_tb.sv`, built with `PORTS_ONLY`), since the slice bench catches only 22 of its 30 drawn mutants and a release counts no extra bench; `dir_bank` and `dir_slice` are signed off with the slice bench. `signoff/pending` is empty.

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

Runs 26 to 34 used `make -j3 THREADS=7 signoff`, and runs 37 and 38 `make -j2 THREADS=7 signoff-dir_bank build/dir_tracker/groute.odb` followed by `make -j2 THREADS=12 signoff`. Not every figure repeats at a fixed thread count: the bank's databases came out byte for byte equal in runs 28 and 30, but run 30's tracker left its clock-tree stage other than run 28's from the same inputs, and its routes, swaps and figures then differed (record 15). The clock-tree stage's one ordering by object handles was replaced by an ordering by name after run 30. Runs 32, 33 and 34 then came to the same bank databases, the same tracker slew violators and the same sign-off figures but 0.1 ps of tracker hold; that the tracker's databases repeat byte for byte is not shown for those runs. Run 38 repeated run 37's databases byte for byte at every level.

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
