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

# Reads build/LEVEL/place.odb of every level as the flow left it, and builds none of them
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
