# Newquay-DIR directory slice
SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := dir_bank dir_tracker dir_slice
THREADS ?= 4

-include flow/flow.mk
-include flow/views.mk
-include flow/maps.mk
-include flow/budgets.mk
-include model/model.mk
-include tests/checks.mk

.PHONY: all bench signoff-function early ci signoff

all: bench

# Testbench runs on the RTL
bench:
	tests/bench/run.sh

# Sign-off groups that need only the sources. Coverage joined at RTL freeze.
signoff-function:
	signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# Constraints and taps of every level before routing
early: place-dir_bank synth-dir_tracker synth-dir_slice
	signoff run signoff/dir_bank.toml --early build/dir_bank/place.odb -j $(THREADS)
	signoff run signoff/dir_tracker.toml --early build/dir_tracker/synth/dir_tracker.v -j $(THREADS)
	signoff run signoff/dir_slice.toml --early build/dir_slice/synth/dir_slice.v -j $(THREADS)

# What CI runs on every landing
ci: signoff-function early check-floorplan check-macro-clocks check-macro-clocks-bad

# Every level from the RTL to GDS and the hand-off views, the sign-off of each level, then the
# project's own checks. The partitions are signed off while the top is built, and the top after
# them, since its levels check and its power read their runs. A failing sign-off run does not
# stop the rest, and the target fails at the end if any part failed.
.PHONY: signoff-dir_bank signoff-dir_tracker signoff-dir_slice
signoff-dir_bank: views-dir_bank abstract-dir_bank
signoff-dir_tracker: views-dir_tracker abstract-dir_tracker
signoff-dir_slice: views power-sources signoff-dir_bank signoff-dir_tracker
signoff-dir_bank signoff-dir_tracker signoff-dir_slice:
	@signoff run signoff/$(@:signoff-%=%).toml -j $(THREADS) --record > build/signoff_$(@:signoff-%=%).log 2>&1; \
	    tail -n 1 build/signoff_$(@:signoff-%=%).log

signoff: signoff-dir_slice
	@status=0; \
	for level in dir_bank dir_tracker dir_slice; do \
	    grep -q '^SIGNOFF PASS' build/signoff_$$level.log || { echo "$$level is not signed off"; status=1; }; \
	done; \
	for check in flat-timing gate-timing flat-timing-bad flat-timing-fall-bad ir-sum ir-sum-bad xcheck xcheck-bad scan-shift scan-shift-bad scan-shift-gates-bad \
	        check-floorplan-dir_bank check-floorplan-dir_tracker check-floorplan-dir_slice check-floorplan-faults \
	        check-floorplan-lef-faults check-macro-clocks check-macro-clocks-bad slvt-share slvt-share-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
