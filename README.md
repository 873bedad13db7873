# Newquay-DIR directory slice

Newquay-DIR is one slice of an SoC's host-device coherence directory: the home agent for the lines that the mesh hashes to it, tracking the MESI state of every copy that eight host core clusters and eight accelerator clusters hold. It holds no line data. It answers requests with snoops, completions and memory requests over six credit channels to the mesh stop. The slice is built in ASAP7 at 850 MHz as two levels: four `dir_bank` partitions (128 sets by 4 ways for each home, eight 128x64 register files each), one `dir_tracker` partition (32 transactions, two 64x64 register files) and the top `dir_slice`, with memory BIST over all 34 macros and scan.

![dir_slice routed](runs/dir_slice.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the protocol decisions in [doc/protocol.rst](doc/protocol.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The design is **not signed off**. `dir_bank` passes its full sign-off run. `dir_tracker` misses setup by 72 ps and its share of the IR drop, and the top is routed for the first time with its setup and hold far from closed. The figures below name the run in `runs/runs.csv` (records in `runs/`) or the sign-off run behind them. RTL freeze has not been declared.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup at SS | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | extracted, every mode: `dir_bank` +6.6 ps; `dir_tracker` -71.7 ps in `func` and `bist` (790 endpoints); `dir_slice` -669 ps | runs 15, 14, 18 |
| hold at FF | closes | extracted: `dir_bank` +10.3 ps, `dir_tracker` +9.3 ps; `dir_slice` -75.7 ps (-48 ps at SS) | runs 15, 14, 18 |
| sign-off | `signoff run` passes at every level | `dir_bank` SIGNOFF PASS; `dir_tracker` fails slack, ir and one port buffer; `dir_slice` fails electrical, slack, crossings, clocks, ir, drc, lvs and levels | runs 15, 14, 18 |
| throughput | two requests a cycle to different banks (goal 1980 per kcycle) | 2000 per kcycle | sign-off bench, every level |
| latency without snoops | at most 10 cycles | 9 cycles, every bank and home | same |
| BIST | March C- on all 34 macros within 4,000 cycles, pass or fail per macro | 1,438 cycles; passes on every macro and fails exactly the faulty one, on the RTL and on the bank and tracker netlists | same, and gatesim of both partitions |
| coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 | pass at all three levels (bank 27 and 16, tracker 26 and 17, slice 27 and 15 caught) | `build/signoff/h_*` |
| SLVT share | at most 32% of cells | routed: `dir_bank` 24.0%, `dir_tracker` 18.7%, top 10.6% | runs 15, 14, 18 |
| starting utilization | 54% in both partitions | 54% in both (floorplan from the synthesized area) | runs 08, 14 |
| channels between partitions | at most 12 um | 11.66 um beside the tracker | run 11 |
| scan chains | at most 400 flops | `dir_bank` 154, `dir_tracker` at most 338 in 16 chains, top 392 in twelve | runs 08, 14, 11 |
| static IR drop | 3% in all, 0.5% a partition and 2.5% the top | `dir_bank` 0.393%, `dir_tracker` 0.541% (over its share), top 9.12% on VDD and 12.87% on VSS | runs 15, 14, 18 |
| flat timing in all three modes with extracted parasitics | closes | `func` and `bist`: setup -724.2 ps at SS, hold -78.3 ps at FF; `shift`: hold -78.3 ps | `make flat-timing` on run 18 |
| cells | about 116,000 placed | 121,716 routed, fill and taps left out: `dir_bank` 8,879 each, `dir_tracker` 57,851, top 28,349 | runs 15, 14, 18 |

## Status

Every level is synthesized at full size, placed, given a clock tree, routed and streamed to GDS by `make`. `dir_bank` is signed off. `TRACKER_ENTRIES` is 32, set from the cell counts.

Open items:

* `dir_tracker` misses setup by 71.7 ps at SS on the path from a registered response tag through the ack decode to the transaction table's vectors, where an INVx1 drives 17 fF after routing. Its static drop is 0.541% at the host payload register file against its 0.5% share. `scan_out[7]` has no port buffer. There is no repair after detailed routing yet.
* The top's own cells spread into the channels and the region above the tracker, so paths between them miss setup by over 500 ps after global routing, and the top's tree has about 260 ps of skew between its own registers. Repair after global routing ran for over 40 minutes without finishing, so the top is routed without it. Its placement needs regions, and its tree a design of its own.
* Flat timing fails in every mode (`make flat-timing` on run 18), mostly on the top's own paths and on partitions clocked up to 137 ps after the top's registers. The top's drop is 9.12% on VDD and 12.87% on VSS, its mirrored banks are misplaced in the GDS, and the partitions' constant outputs show up as asynchronous crossings.
* The tracker reads none of `req_attr`, `rs_grant`, `rs_bias`, `rs_state` or the low bit of `vic_state`, and the bank drives `rs_snoop_op[3:2]` from tie cells. Sign-off allows them with reasons; they are candidates for the last RTL changes before freeze.
* Misses stand in `signoff/pending` with their figures.

The project's own checks are `make xcheck` (no control output unknown after reset, on Icarus), `make scan-shift` (every chain of every level shifts through the routed netlist), `make check-floorplan`, `make flat-timing`, `make ir-sum` and `make model`. Each has a `-bad` twin (the floorplan checker's is `check-floorplan-faults`) that must fail on a planted fault.

## Tools

The project needs the installed `signoff` command (sign-off of every level, configured in `signoff/`), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`. CI installs what the image lacks and checks that the rest is present.

## Test command

    make ci

CI runs this on every landing (`.ci/run`). It runs `signoff run signoff/dir_slice.toml --only lock,design,bench,mutants`, synthesis of every level and the flow of `dir_bank` through placement, `signoff run --early` on every level (the placed `dir_bank` and the synthesized netlists of the others) and the floorplan and scan checker.

## Other targets

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every entry of the run list in `design.json` |
| `make model` | the Murphi models (outside CI) |
| `make xcheck`, `make scan-shift` | the four-state reset check and the scan shift simulation, with `-bad` twins that must fail |
| `make place-LEVEL`, `make report-LEVEL` | the flow of one level through placement, and its placed timing in every mode |
| `make gds-LEVEL`, `make abstract-LEVEL` | the flow through clock tree, routing and GDS, and a partition's LEF and Liberty |
| `make views` | the hand-off views of every level: GDS, netlist, SPEF and the SDC of each mode, with the partitions' LEF and Liberty |
| `make signoff` | every level from the RTL to GDS, the sign-off of each level and the project's own checks (hours) |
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
