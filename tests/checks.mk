# Four-state reset simulation and scan shift simulation, each with the bad input it must reject
.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad

xcheck:
	@tests/xcheck/run.sh

# The egress valid flops without their reset
xcheck-bad:
	@if tests/xcheck/run.sh tests/cases/xcheck_bad_egress.patch; then \
	    echo "xcheck passed the bad input"; exit 1; fi
	@grep -q '^XCHECK: [a-z]*_valid is [xz]' build/checks/xcheck_bad/xcheck.log \
	    || { echo "xcheck failed on the bad input, but not on an unknown valid"; exit 1; }
	@echo "xcheck rejects the bad input"

# Reads build/LEVEL/eco.odb of every level (STAGE=place for the placed ones) as the flow
# left it, and builds none of them
scan-shift:
	@tests/scan/run.sh

# The bank netlist with the heads of chains 0 and 1 swapped
scan-shift-bad:
	@if tests/scan/run.sh --edit tests/cases/scan_bad_swap.sed dir_bank; then \
	    echo "scan-shift passed the bad input"; exit 1; fi
	@for chain in 0 1; do \
	    grep -q "^SCAN: chain $$chain of .* fails" build/checks/scan_bad/dir_bank/sim.log \
	        || { echo "scan-shift missed the swap on chain $$chain"; exit 1; }; \
	done
	@echo "scan-shift rejects the bad input"

# The bank netlist with every clock gate's test input on scan_en
.PHONY: scan-shift-gates-bad
scan-shift-gates-bad:
	@if tests/scan/run.sh --edit tests/cases/scan_gate_open.sed dir_bank; then \
	    echo "scan-shift passed open register file gates"; exit 1; fi
	@grep -q "^SCAN: register file clock .* pulsed during shift" build/checks/scan_bad/dir_bank/sim.log \
	    || { echo "scan-shift failed the open gates, but not on a register file clock"; exit 1; }
	@echo "scan-shift rejects register file clocks that pulse during shift"

# IR drops of the levels added up, from each level's sign-off run
.PHONY: ir-sum ir-sum-bad
ir-sum:
	@python3 scripts/ir_sum.py build/signoff

# Reports whose top and bank drops add up to 3.1%
ir-sum-bad:
	@mkdir -p build/checks
	@if python3 scripts/ir_sum.py tests/cases/ir_sum_bad > build/checks/ir_sum_bad.log 2>&1; then \
	    echo "ir-sum passed the bad input"; exit 1; fi
	@grep -q "^IR FAIL" build/checks/ir_sum_bad.log || { echo "ir-sum failed on the bad input for another reason"; exit 1; }
	@echo "ir-sum rejects the bad input"

# Flat timing across the levels in every mode at SS and FF, from each level's sign-off run
FLAT_MODES := func bist shift
.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p build/flat
	@status=0; for mode in $(FLAT_MODES); do for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	        > build/flat/$$mode-$$corner.log 2>&1 || status=1; \
	    grep -E '^FLAT|^flat|^GATES' build/flat/$$mode-$$corner.log || { echo "flat $$mode $$corner did not finish"; status=1; }; \
	done; done; exit $$status

# The top's SDC with the clock cut to 900 ps must fail setup, after the budgets of every copy
flat-timing-bad:
	@rm -rf build/flat/bad
	@mkdir -p build/flat
	@sed 's/set period 1176/set period 900/' flow/dir_slice/dir_slice.sdc > build/flat/bad.sdc
	@if MODE=func CORNER=slow SDC=build/flat/bad.sdc OUT=build/flat/bad sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > build/flat/bad.log 2>&1; then echo "flat timing passed the bad input"; exit 1; fi
	@grep -q "^FLAT FAIL" build/flat/bad.log || { echo "flat timing failed on the bad input for another reason"; exit 1; }
	@for copy in u_bank0 u_bank1 u_bank2 u_bank3 u_tracker; do \
	    grep -q "^$$copy " build/flat/bad/func/slow/budgets.rpt \
	        || { echo "flat timing did not reach the budgets of $$copy on the bad input"; exit 1; }; \
	done
	@echo "flat timing rejects the bad input"

# The top's SDC with a weak pull-down on bank 3's cfg_addr[2] feed must miss that input's
# latest-input budget on the falling edge alone, and nothing else
.PHONY: flat-timing-fall-bad
flat-timing-fall-bad:
	@rm -rf build/flat/fall_bad
	@mkdir -p build/flat
	@cat flow/dir_slice/dir_slice.sdc tests/cases/flat_weak_pulldown.sdc > build/flat/fall_bad.sdc
	@if MODE=func CORNER=slow SDC=build/flat/fall_bad.sdc OUT=build/flat/fall_bad sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > build/flat/fall_bad.log 2>&1; then echo "flat timing passed the weak pull-down"; exit 1; fi
	@grep -q "^FLAT FAIL" build/flat/fall_bad.log || { echo "flat timing failed on the weak pull-down for another reason"; exit 1; }
	@grep -Eq '^flat func slow: setup [0-9.]+ ps, hold [0-9.]+ ps, 1 budget and clock misses$$' build/flat/fall_bad/func/slow/summary.rpt \
	    || { echo "flat timing found more than the planted miss on the weak pull-down"; exit 1; }
	@grep -E '^u_bank3 +input_max +fall +[0-9.]+ +-[0-9.]+ +cfg_addr\[2\]$$' build/flat/fall_bad/func/slow/worst_ports.rpt \
	    || { echo "flat timing did not name the falling edge of bank 3's cfg_addr[2]"; exit 1; }
	@echo "flat timing rejects the weak pull-down on its falling edge"

# The clock-tree stage's register-file clock check on the placed bank: it passes the bank as
# built and stops on a register file clocked around its gate or sharing one
.PHONY: check-macro-clocks check-macro-clocks-bad
check-macro-clocks: build/dir_bank/place.odb
	@mkdir -p build/checks
	@FAULT=none openroad -no_init -no_splash -exit tests/cases/macro_clocks.tcl > build/checks/macro_clocks.log 2>&1; \
	    grep -q '^MACRO CLOCKS PASS: 16 gated pins' build/checks/macro_clocks.log \
	    || { tail -n 20 build/checks/macro_clocks.log; echo "the register-file clock check did not pass the bank"; exit 1; }
	@echo "the register-file clock check passes the bank's 16 gated pins"

check-macro-clocks-bad: build/dir_bank/place.odb
	@mkdir -p build/checks
	@for fault in bypass shared; do \
	    FAULT=$$fault openroad -no_init -no_splash -exit tests/cases/macro_clocks.tcl > build/checks/macro_clocks_$$fault.log 2>&1; \
	    grep -q '^MACRO CLOCKS STOPPED: register-file clock pins left unhandled' build/checks/macro_clocks_$$fault.log \
	        || { tail -n 20 build/checks/macro_clocks_$$fault.log; echo "the register-file clock check missed the $$fault fault"; exit 1; }; \
	done
	@echo "the register-file clock check stops on a bypassed and on a shared gate"

# SLVT share of each level's routed database as the flow left it (build/LEVEL/eco.odb), which
# it builds none of. Every level is held to 32% alone, so the slice is too.
.PHONY: slvt-share slvt-share-bad
slvt-share:
	@mkdir -p build/checks
	@rm -f build/checks/slvt_share.rpt
	@status=0; for level in dir_bank dir_tracker dir_slice; do \
	    LEVEL=$$level DB=build/$$level/eco.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl \
	        > build/checks/slvt_share_$$level.log 2>&1 || status=1; \
	    grep -q "^SLVT PASS $$level:" build/checks/slvt_share_$$level.log || status=1; \
	    grep '^SLVT ' build/checks/slvt_share_$$level.log >> build/checks/slvt_share.rpt \
	        || { tail -n 5 build/checks/slvt_share_$$level.log; echo "SLVT FAIL $$level: no share was measured" >> build/checks/slvt_share.rpt; }; \
	done; cat build/checks/slvt_share.rpt; exit $$status

# A design with 3 SLVT of 7 logic cells and 20 RVT fill, decap and tap cells, the same with a
# cell of no known flavor, one with fill and taps alone, and a database that does not exist
slvt-share-bad:
	@rm -rf build/checks/slvt_bad
	@mkdir -p build/checks/slvt_bad
	@OUT=build/checks/slvt_bad openroad -no_init -no_splash -exit tests/cases/slvt_share_faults.tcl > build/checks/slvt_bad/build.log 2>&1 \
	    || { tail -n 20 build/checks/slvt_bad/build.log; echo "the SLVT share's bad inputs were not built"; exit 1; }
	@for case in share unknown empty missing; do \
	    if LEVEL=$$case DB=build/checks/slvt_bad/$$case.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl \
	        > build/checks/slvt_bad/$$case.log 2>&1; then echo "the SLVT share passed the $$case case"; exit 1; fi; \
	done
	@grep -q '^SLVT FAIL share: 42.9% of 7 cells' build/checks/slvt_bad/share.log \
	    || { echo "the SLVT share failed the planted share for another reason"; exit 1; }
	@grep -q '^SLVT FAIL unknown: cells of no known threshold flavor: INVx1_ASAP7_75t_SRAM$$' build/checks/slvt_bad/unknown.log \
	    || { echo "the SLVT share failed the unknown flavor for another reason"; exit 1; }
	@grep -q '^SLVT FAIL empty: .* has no logic cell$$' build/checks/slvt_bad/empty.log \
	    || { echo "the SLVT share failed the design without logic for another reason"; exit 1; }
	@grep -q '^SLVT FAIL missing: .* is missing$$' build/checks/slvt_bad/missing.log \
	    || { echo "the SLVT share failed the missing database for another reason"; exit 1; }
	@echo "the SLVT share check rejects its four bad inputs"
