# Newquay-DIR directory slice

Newquay-DIR is one slice of an SoC's host-device coherence directory: the home agent for the lines that the mesh hashes to it, tracking the MESI state of every copy that eight host core clusters and eight accelerator clusters hold. It holds no line data. It answers requests with snoops, completions and memory requests over six credit channels to the mesh stop. The slice is built in ASAP7 at 850 MHz as two levels: four `dir_bank` partitions (128 sets by 4 ways for each home, eight 128x64 register files each), one `dir_tracker` partition (40 transactions, two 64x64 register files) and the top `dir_slice`, with memory BIST over all 34 macros and scan.

![dir_slice placed](runs/dir_slice.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the protocol decisions in [doc/protocol.rst](doc/protocol.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The design is **not signed off**. Only the groups below have been run. Routing, extraction, the sign-off timing modes at both corners, IR drop, DRC and LVS have not been run at any level yet.

| target | specification | measured | run |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | placed WNS at SS in `func` and `bist`: `dir_bank` +15.7 ps, `dir_tracker` -16.0 ps, `dir_slice` +32.4 ps (ideal clocks, placement parasitics, partition paths not in the top's figure) | runs 08, 09 and 11 in `runs/runs.csv` |
| hold at FF | closes | placed: `dir_bank` +0.1 ps, `dir_tracker` -4.2 ps, `dir_slice` +12.9 ps | runs 08, 09, 11 |
| throughput | two requests a cycle to different banks (goal 1980 per kcycle) | 2000 per kcycle | `signoff --only lock,design,bench,coverage,mutants`, commit f719e35 |
| latency without snoops | at most 10 cycles | 9 cycles, every bank and home | same run |
| BIST | March C- on all 34 macros within 4,000 cycles, pass or fail per macro | 1,438 cycles; passes on every macro and fails exactly the faulty one | same run |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | coverage passes; mutants pass | same run (`build/signoff/mut_final`) |
| SLVT share | at most 32% of cells | `dir_bank` 20.5%, `dir_tracker` 18.4%, `dir_slice` 8.7% (placed) | runs 08, 09, 11 |
| starting utilization | 54% in both partitions | `dir_bank` 54.07%, `dir_tracker` 54.0% | runs 08, 09 |
| channels between partitions | at most 12 um | 11.66 um beside the tracker | runs 10, 11 |
| scan chains | at most 400 flops | `dir_bank` 154, `dir_tracker` 388, top 392 in twelve chains; `make scan-shift` shifts every chain of every level | runs 08, 09 and 11 |
| static IR drop | 3% in all, 0.5% a partition and 2.5% the top | not run | |
| flat timing in all three modes with extracted parasitics | closes | not run (nothing is routed yet) | |
| cells | about 116,000 placed | 125,850 placed, taps left out: `dir_bank` 8,532 each, `dir_tracker` 67,113, top 24,614 | runs 08, 09, 11 |

## Status

Every level is synthesized at full size and placed with repair on its own floorplan at the target clock, and the bench passes with the three figures. CI runs the function checks, the flow of `dir_bank` through placement, an early sign-off run of every level and the floorplan checker.

Open items:

* Nothing has been routed, so no sign-off run beyond `lock`, `design`, `bench`, `coverage`, `mutants` and the early runs has been made, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC by mode) are not built yet.
* The tracker is three times its planned 22,000 cells at 40 entries. From its flop counts (5,393 at 32 entries, 6,204 at 40) 32 entries would bring the slice to about 117,000 placed cells, nearer the planned 116,000 (an estimate that scales the tracker by its flops). `TRACKER_ENTRIES` is still 40 and has not been set from the cell counts.
* The tracker misses placed timing by 16 ps on the victim inputs from the banks, within the 59 ps allowed at this stage.
* The bank drives `rs_snoop_op[3:2]` from tie cells, so the top's SDC holds those tracker pins by case analysis.

The project's own checks are `make xcheck` (no control output unknown after reset, on Icarus), `make scan-shift` (every chain of every level shifts through the placed netlist), `make check-floorplan` and `make model`. All of them pass on the current databases.

## Tools

The project needs the installed `signoff` command (sign-off of every level, configured in `signoff/`), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`. CI installs what the image lacks and checks that the rest is present.

## Test command

    make ci

CI runs this on every landing (`.ci/run`). It runs `signoff run signoff/dir_slice.toml --only lock,design,bench,mutants`, synthesis of every level and the flow of `dir_bank` through placement, `signoff run --early` on every level (the placed `dir_bank` and the synthesized netlists of the others) and the floorplan and scan checker.

## Other targets

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every entry of `tests/bench/runs.txt` |
| `make model` | the Murphi models (outside CI) |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation, with `-bad` twins that must fail |
| `make place-LEVEL`, `make report-LEVEL` | the flow of one level through placement, and its placed timing in every mode |
| `make check-floorplan` | floorplan and scan targets on the placed partitions |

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
