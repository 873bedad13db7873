# Newquay-DIR directory slice

Newquay-DIR is one slice of an SoC's host-device coherence directory: the home agent for the lines that the mesh hashes to it, tracking the MESI state of every copy that eight host core clusters and eight accelerator clusters hold. It holds no line data. It answers requests with snoops, completions and memory requests over six credit channels to the mesh stop. The slice is built in ASAP7 at 850 MHz as two levels: four `dir_bank` partitions (128 sets by 4 ways for each home, eight 128x64 register files each), one `dir_tracker` partition (32 transactions, two 64x64 register files) and the top `dir_slice`, with memory BIST over all 34 macros and scan.

![dir_slice routed](runs/dir_slice.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the protocol decisions in [doc/protocol.rst](doc/protocol.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Releases

| release | commit | run | what it is | headline figures |
|---|---|---|---|---|
| 1.0 | 29f2b0d | 26 | the slice signed off at every level | SIGNOFF PASS at every level and with `--release`; setup +5.9 / +3.6 / +6.5 ps at SS and hold +2.3 / +10.1 / +14.6 ps at FF (`dir_bank` / `dir_tracker` / `dir_slice`); flat setup +6.2 ps, flat hold +2.2 ps, every partition budget met; 258.8 mW at TT in the throughput workload; top IR 1.833%, 2.226% summed |
| 1.1 | c41d4cb (built; records and checks' fixes after it) | 28 | the register files' clocks gated, for power | SIGNOFF PASS at every level and with `--release`; setup +56.5 / +3.4 / +17.0 ps at SS and hold +4.6 / +3.7 / +14.3 ps at FF; 131.1 mW at TT in the throughput workload (target at most 170 mW); flat setup +6.8 ps, flat hold +6.5 ps; one flat partition budget missed by 5.1 ps (below); top IR 0.863%, 1.191% summed |

Release 1.0 stays buildable from its commit. Release 1.1 changes the RTL after the freeze, for release 1.0's power report: the register files' 68 clock pins, tied to `clk`, took most of the slice's 258.8 mW, and the Liberty charges them on every edge. Record 14 (`runs/14_clock_gating.rst`) gives the estimate, the design, the trials, the results and what is open.

## Targets and results

**Release 1.1.** Run 28 is `make -j3 THREADS=7 signoff` on a fresh clone with an empty build folder. It built every level from the RTL, signed off `dir_bank`, `dir_tracker` and `dir_slice` with `--record` (each SIGNOFF PASS) and ran the project's own checks. The make was stopped and started again in the same clone four times, each after a commit, and each restart ran only the stages whose inputs' content had changed. Record 14 lists the commits, from 6ad5d62 to c41d4cb, and what each one ran again. On run 28's build, `signoff run signoff/LEVEL.toml --release` passes at all three levels, with the lock compared and nothing open (`runs/28_excerpts.txt`). The sign-off runs inside run 28 ran in a clone without the lock beside it (`lock` not applicable), and the release runs compare it.

The figures below name the run in `runs/runs.csv` (records in `runs/`) or the sign-off run behind them.

The RTL was frozen at commit 9d80b1e. Release 1.0 changed it once, for a finding of the closure review (commit 372cd72, `doc/design_review.rst` case C1). Release 1.1 changes it for the clock gates (commits 8e33925 and 6ad5d62, cases P1 to P4). CI runs coverage with the bench and mutants.

| target | specification | measured | run |
|---|---|---|---|
| power | the slice's sign-off power_mw at TT in the throughput workload at most 170 mW (this release) | 131.1 mW: `dir_bank` 25.7 mW (register files 23.4), `dir_tracker` 18.3 mW (register files 6.4), the top's own logic 10.0 mW; release 1.0 258.8 mW; the estimate from the bench's enable activity was 131.7 mW | run 28, `scripts/power_estimate.py` |
| clock, setup at SS | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | extracted, every mode: `dir_bank` +56.5 ps, `dir_tracker` +3.4 ps, `dir_slice` +17.0 ps | run 28 |
| hold at SS and FF | closes | extracted, worst of every mode and corner: `dir_bank` +4.6 ps, `dir_tracker` +3.7 ps, `dir_slice` +14.3 ps, all at FF | run 28 |
| sign-off | `signoff run` passes at every level | SIGNOFF PASS at `dir_bank`, `dir_tracker` and `dir_slice` | run 28 |
| clock gates | the register files' clocks gated in every level's netlist | 68 ICGx4_ASAP7_75t_L, two for each of the 34 register files; worst slack at their enables +74.4 ps setup (tracker, SS) and +68.8 ps hold (bank, FF) | `make gate-timing` on run 28 |
| throughput | two requests a cycle to different banks (goal 1980 per kcycle) | 2000 per kcycle | sign-off bench, every level, run 28 |
| latency without snoops | at most 10 cycles | 9 cycles, every bank and home | same |
| BIST | March C- on all 34 macros within 4,000 cycles, pass or fail per macro | 1,438 cycles; passes on every macro and fails exactly the faulty one, on the RTL and on the bank and tracker netlists | same, and gatesim of both partitions |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 | pass at all three levels | run 28 |
| SLVT share | at most 32% of cells | routed: `dir_bank` 22.7%, `dir_tracker` 17.7%, top 7.5% | run 28, routed databases, fill, decap and taps left out |
| starting utilization | 54% in both partitions | 54% in both (floorplan from the synthesized area) | run 28 |
| outline | goals of 6,400, 13,500 and 53,000 um2 | `dir_bank` 6,340 um2, `dir_tracker` 13,385 um2, `dir_slice` 52,414 um2 | run 28 (`goals`) |
| channels between partitions | at most 12 um | widest 11.83 um | run 28 (floorplan checker) |
| scan chains | at most 400 flops | longest 392 flops (top); shift pattern 392 cycles | `make maps RUN=28`, `make scan-shift` |
| static IR drop | 3% in all, 0.5% a partition and 2.5% the top | `dir_bank` 0.235%, `dir_tracker` 0.328%, top 0.863%; sum 1.191% | run 28, `make ir-sum` |
| flat timing in all three modes with extracted parasitics | closes | setup +6.8 ps at SS in `func` and `bist`; hold +35.1 ps at SS and +6.5 ps at FF in `func` and `bist`, +14.6 ps and +6.5 ps in `shift`; every partition budget met but one: in `shift` at SS the top's `scan_in[13]` reaches bank 2 5.1 ps before bank 2's mean clock arrival, against the 0 ps earliest-input budget (open, record 14) | `make flat-timing` on run 28 |
| cells | about 116,000 placed | 128,131 routed, fill, decap and taps left out: `dir_bank` 9,176 each, `dir_tracker` 57,882, top 33,545 with 1,415 channel repeaters | run 28 |

## Status

Every level is synthesized at full size, placed, given a clock tree, routed, repaired on its extracted parasitics and streamed to GDS by `make`. Run 28 did all of it, with the sign-off of every level and the project's own checks. `TRACKER_ENTRIES` is 32, set from the cell counts. `signoff/pending` is empty.

What release 1.1 adds (record 14): a clock gate on each register file clock pin, shut while scan shifts (`rtl/clock_gate.sv`). The partitions' clock-tree stage places each register file's gates and its own clock buffer, and brings the register files to the registers' mean arrival; it stops on a register-file clock pin that is not behind a gate of its own. The bank's lookup and BIST inputs and the tracker's BIST inputs have new budgets, for the gates' enables. The top's feeds are sized from the middle arrival, and the top's eco stage brings each partition to the top's registers by threshold swaps, never later. Power is 131.1 mW, from 258.8 mW; in the latency run of the bench it is 100.4 mW, from 254.7 mW (study in record 14).

What is open or thin: flat timing's earliest-input budget in `shift` at SS misses by 5.1 ps at bank 2 (flat hold there +14.6 ps; record 14 gives the cause and the two possible fixes), so `make flat-timing` reports `FLAT FAIL shift slow` and `make signoff` ends with that failure. Since commit 6d241f7 the top's feed swaps keep every partition input at least 20 ps after its registers by the eco stage's measure, and since 00db08a a slew stage repairs the partitions' routed wires: in run 32 (`make -j3 THREADS=7 signoff` at 00db08a) every level passed sign-off and `make flat-timing` passed in all six mode and corner pairs with no budget miss, but the machine stopped before its other checks ran; run 33 repeats it (record 15). Until one such make passes every check, release 1.1 stays at run 28. Setup in the tracker (+3.4 ps) and hold in every level (+3.7 to +14.3 ps) have little margin. The tracker's register files are clocked 35 ps before its registers at SS. Logic registers are not gated. `flow/dir_slice/eco.tcl` repeats the shared eco stage with one change.

The project's own checks in run 28 (record 14): `make flat-timing` fails in `shift` at SS on the budget miss above and passes in the five other mode and corner pairs. `make ir-sum` (1.191% against 3.0%), `make scan-shift` (every chain, and 68 register-file clock pins still during shift), the floorplan checker at every level and `make check-macro-clocks` pass, and every `-bad` twin fails on its planted fault. `make xcheck` failed inside run 28, because its own elaboration had no model of the kit's clock gate; with the project's model added (`tests/xcheck/run.sh`) it passes on run 28's RTL, and `make xcheck-bad` fails as it must, both run on run 28's build from the main checkout. The scan and BIST maps and the partition budgets (`doc/scan_map.rst`, `doc/bist_map.rst`, `doc/budgets.rst`, the last with the miss marked) are generated from run 28.

The hand-off views of release 1.1 are those that `make views` built inside run 28: GDS, netlist, SPEF and the SDC of each mode for every level, the partitions' LEF and Liberty, and the slice's own LEF and Liberty at SS, TT and FF. They are build products and stay out of the repository; `doc/integration.rst` lists them with the target that builds each.

The project's own checks are `make xcheck` (no control output unknown after reset, on Icarus), `make scan-shift` (every chain of every level shifts through the routed netlist, and no register file clock pulses while it does), `make check-floorplan`, `make check-macro-clocks`, `make flat-timing`, `make ir-sum` and `make model`. Each has a `-bad` twin (the floorplan checker's is `check-floorplan-faults`; `scan-shift` has two) that must fail on a planted fault.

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

The recorded runs used `make -j3 THREADS=7 signoff`. Not every figure repeats at a fixed thread count: the bank's databases came out byte for byte equal in runs 28 and 30, but run 30's tracker left its clock-tree stage other than run 28's from the same inputs, and its routes, swaps and figures then differed (record 15). The clock-tree stage's one ordering by object handles was replaced by an ordering by name after run 30; that this makes the tracker repeat is not shown.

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
