# Newquay-DIR directory slice
SHELL := /bin/bash
.DEFAULT_GOAL := all

LEVELS := dir_bank dir_tracker dir_slice
THREADS ?= 4

-include flow/flow.mk
-include model/model.mk
-include tests/checks.mk

.PHONY: all bench signoff-function early ci signoff

all: bench

# Testbench runs on the RTL
bench:
	tests/bench/run.sh

# Sign-off groups that need only the sources
signoff-function:
	signoff run signoff/dir_slice.toml --only lock,design,bench,mutants -j $(THREADS)

# Constraints and taps of every level before routing
early: place-dir_bank synth-dir_tracker synth-dir_slice
	signoff run signoff/dir_bank.toml --early build/dir_bank/place.odb -j $(THREADS)
	signoff run signoff/dir_tracker.toml --early build/dir_tracker/synth/dir_tracker.v -j $(THREADS)
	signoff run signoff/dir_slice.toml --early build/dir_slice/synth/dir_slice.v -j $(THREADS)

# What CI runs on every landing
ci: signoff-function early check-floorplan
