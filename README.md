# Newquay-DIR directory slice

Newquay-DIR is one slice of an SoC's host-device coherence directory: the home agent for the lines that the mesh hashes to it, tracking the MESI state of every copy that eight host core clusters and eight accelerator clusters hold. It holds no line data. It answers requests with snoops, completions and memory requests over six credit channels to the mesh stop. The slice is built in ASAP7 at 850 MHz as two levels: four `dir_bank` partitions (128 sets by 4 ways for each home, eight 128x64 register files each), one `dir_tracker` partition (32 transactions, two 64x64 register files) and the top `dir_slice`, with memory BIST over all 34 macros and scan.

![dir_slice routed](runs/dir_slice.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the protocol decisions in [doc/protocol.rst](doc/protocol.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

**Release 1.0.** Run 26 is one `make -j3 THREADS=7 signoff` from an empty build folder on a fresh clone: it built every level from the RTL, and `dir_bank`, `dir_tracker` and `dir_slice` are each SIGNOFF PASS with `--record`. Flat timing closes in `func`, `bist` and `shift` at SS and FF, and the project's own checks pass. The clone stood at commit 928b17c when the top's stages ran; it began at da129c2, and the commits between change only the top's scripts, the plan and the pending list, none of them read before the top's stages (record 13). On run 26's build, `signoff run signoff/LEVEL.toml --release` passes at all three levels (SIGNOFF PASS, with the lock compared and nothing open; `runs/26_excerpts.txt`).

The figures below name the run in `runs/runs.csv` (records in `runs/`) or the sign-off run behind them. Record 13 (`runs/13_clean_closure.rst`) gives the causes and fixes of this pass, and lists the margins that are thin.

The RTL is frozen at commit 9d80b1e, with one change since for a finding of the closure review (commit 372cd72: the tracker's unread inputs removed, `doc/design_review.rst` case C1). CI runs coverage with the bench and mutants.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | extracted, every mode: `dir_bank` +5.9 ps, `dir_tracker` +3.6 ps, `dir_slice` +6.5 ps | run 26 |
| hold at SS and FF | closes | extracted, worst of every mode and corner: `dir_bank` +2.3 ps, `dir_tracker` +10.1 ps, `dir_slice` +14.6 ps, all at FF | run 26 |
| sign-off | `signoff run` passes at every level | SIGNOFF PASS at `dir_bank`, `dir_tracker` and `dir_slice` | run 26 |
| throughput | two requests a cycle to different banks (goal 1980 per kcycle) | 2000 per kcycle | sign-off bench, every level, run 26 |
| latency without snoops | at most 10 cycles | 9 cycles, every bank and home | same |
| BIST | March C- on all 34 macros within 4,000 cycles, pass or fail per macro | 1,438 cycles; passes on every macro and fails exactly the faulty one, on the RTL and on the bank and tracker netlists | same, and gatesim of both partitions |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 | pass at all three levels | run 26 |
| SLVT share | at most 32% of cells | routed: `dir_bank` 24.2%, `dir_tracker` 18.3%, top 7.5% | run 26, routed databases, fill and taps left out |
| starting utilization | 54% in both partitions | 54% in both (floorplan from the synthesized area) | run 26 |
| outline | goals of 6,400, 13,500 and 53,000 um2 | `dir_bank` 6,331 um2, `dir_tracker` 13,337 um2, `dir_slice` 52,309 um2 | run 26 (`goals`) |
| channels between partitions | at most 12 um | 11.66 um beside the tracker | run 26 (floorplan checker) |
| scan chains | at most 400 flops | `dir_bank` 154, `dir_tracker` at most 342 in 16 chains, top 392 in twelve; shift pattern 392 cycles | `make scan-map RUN=26`, `make scan-shift` |
| static IR drop | 3% in all, 0.5% a partition and 2.5% the top | `dir_bank` 0.393%, `dir_tracker` 0.345%, top 1.833% with the partitions' power in the same make; sum 2.226% | run 26, `make ir-sum` |
| flat timing in all three modes with extracted parasitics | closes | setup +6.2 ps at SS in `func` and `bist`; hold +33.7 ps at SS and +2.2 ps at FF in `func` and `bist`, +26.9 ps and +2.2 ps in `shift`; every partition budget met (the tracker's earliest input by 0.8 ps at FF) | `make flat-timing` on run 26 |
| cells | about 116,000 placed | 127,861 routed, fill and taps left out: `dir_bank` 9,161 each, `dir_tracker` 57,650, top 33,567 with 1,338 channel repeaters | run 26 |

## Status

Every level is synthesized at full size, placed, given a clock tree, routed, repaired on its extracted parasitics and streamed to GDS by `make`, and run 26 did all of it, the sign-off of every level and the project's own checks in one `make signoff` from an empty build folder. `TRACKER_ENTRIES` is 32, set from the cell counts. `signoff/pending` is empty.

What is closed in this pass (record 13): the top register that the global placer left between stacked banks (the bank columns above the strip have no rows, and the clock-tree stage moves any register above the strip down into it), the top's M6 short at bank 2's edge (no M7 along the partitions' east and west edges), and the partitions' earliest-input budget (0 ps after the mean clock arrival, from run 24's flat timing; `doc/budgets_history.rst`).

What is open or thin: flat hold at FF (+2.2 ps), the bank's own hold at FF (+2.3 ps) and the tracker's earliest input (0.8 ps over its budget at FF) have little margin. The partition feed chains are sized from the placement's estimate, and in flat timing the partitions' registers come 9 to 48 ps before the top's, within the flat check's limit of 58.8 ps. The sign-off runs of run 26 ran in a clone without the lock beside it, so they did not compare it (`lock` not applicable); CI and the release runs compare it.

The project's own checks in run 26: `make flat-timing`, `make ir-sum`, `make xcheck`, `make scan-shift` and the floorplan checker at every level pass, and every `-bad` twin fails on its planted fault. The scan and BIST maps and the partition budgets (`doc/scan_map.rst`, `doc/bist_map.rst`, `doc/budgets.rst`) are generated from run 26.

The hand-off views of release 1.0 are those that `make views` built inside run 26, from the clone at commit 928b17c (see above): GDS, netlist, SPEF and the SDC of each mode for every level, the partitions' LEF and Liberty, and the slice's own LEF and Liberty at SS, TT and FF. They are build products and stay out of the repository; `doc/integration.rst` lists them with the target that builds each.

The project's own checks are `make xcheck` (no control output unknown after reset, on Icarus), `make scan-shift` (every chain of every level shifts through the routed netlist), `make check-floorplan`, `make flat-timing`, `make ir-sum` and `make model`. Each has a `-bad` twin (the floorplan checker's is `check-floorplan-faults`) that must fail on a planted fault.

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
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation, with `-bad` twins that must fail |
| `make place-LEVEL`, `make report-LEVEL` | the flow of one level through placement, and its placed timing in every mode |
| `make gds-LEVEL`, `make abstract-LEVEL` | the flow through clock tree, routing, repair on the extracted database and GDS, and a level's LEF and Liberty (the slice's own for `dir_slice`) |
| `make power-sources` | the top's supply feed points for sign-off, from its final DEF |
| `make views` | the hand-off views of every level: GDS, netlist, SPEF and the SDC of each mode, with the LEF and Liberty of every level |
| `make signoff` | every level from the RTL to GDS, the sign-off of each level with `--record`, and the project's own checks (hours); `make signoff-LEVEL` signs off one level |
| `make flat-timing`, `make ir-sum` | timing of both levels together on their extracted parasitics in every mode at SS and FF, and the sum of the levels' IR drops, after the sign-off runs |
| `make maps RUN=n`, `make budgets RUN=n` | the scan and BIST maps and the partition budgets in `doc/`, from the routed databases and the flat timing of run `n` (`make budgets` needs the Debian package `python3-tk`) |
| `make check-floorplan` | floorplan and scan targets on the placed partitions |

Every figure of `make signoff` repeats exactly at a fixed thread count. The recorded runs used `make -j3 THREADS=7 signoff`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds our own models of the two register files |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | ORFS synthesis settings, the SDC of each level, and our own OpenROAD stages |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `tests/` | unit benches, the own checks, and their inputs in `tests/cases/` |
| `runs/` | the run table, run records and layout pictures |
