# Partition budgets for chip integration, written into doc/budgets.rst from the partition SDCs
# and the flat timing reports in BUILD/flat. RUN names the run that made BUILD.
BUILD ?= build
RUN ?=
BUDGET_CHECKS ?= build/checks/budgets

.PHONY: budgets budgets-bad

# Reads the reports of make flat-timing and runs none of it
budgets:
	@test -n "$(RUN)" || { echo "budgets needs RUN, the run that made $(BUILD)"; exit 1; }
	@BUILD=$(BUILD) RUN=$(RUN) OUT=doc python3 scripts/budgets.py

# Copies of BUILD's flat reports with bank 2's output 5 ps late at FF (the rest of the build's report kept), and with the tracker's
# row cut short at SS in shift. Each must fail for its own reason and write no document.
budgets-bad:
	@rm -rf $(BUDGET_CHECKS)
	@for case in miss unreadable; do \
	    mkdir -p $(BUDGET_CHECKS)/$$case/flat; \
	    cp -r $(BUILD)/flat/func $(BUILD)/flat/bist $(BUILD)/flat/shift $(BUDGET_CHECKS)/$$case/flat/ || exit 1; \
	done
	@awk -f tests/cases/budgets_output_miss.awk $(BUILD)/flat/func/fast/budgets.rpt > $(BUDGET_CHECKS)/miss/flat/func/fast/budgets.rpt
	@cp tests/cases/budgets_unreadable.rpt $(BUDGET_CHECKS)/unreadable/flat/shift/slow/budgets.rpt
	@if BUILD=$(BUDGET_CHECKS)/miss RUN=bad OUT=$(BUDGET_CHECKS)/miss python3 scripts/budgets.py \
	    > $(BUDGET_CHECKS)/miss.log 2>&1; then echo "budgets passed a bank output 5 ps late"; exit 1; fi
	@grep -q '^BUDGETS FAIL: dir_bank u_bank2 func FF latest output 299 ps after the mean clock arrival, budget at most 294 ps' \
	    $(BUDGET_CHECKS)/miss.log || { echo "budgets failed the late output for another reason"; exit 1; }
	@if BUILD=$(BUDGET_CHECKS)/unreadable RUN=bad OUT=$(BUDGET_CHECKS)/unreadable python3 scripts/budgets.py \
	    > $(BUDGET_CHECKS)/unreadable.log 2>&1; then echo "budgets passed a report cut short"; exit 1; fi
	@grep -q '^BUDGETS FAIL: .*/shift/slow/budgets.rpt line 6: cannot read' $(BUDGET_CHECKS)/unreadable.log \
	    || { echo "budgets failed the report cut short for another reason"; exit 1; }
	@test ! -e $(BUDGET_CHECKS)/miss/budgets.rst -a ! -e $(BUDGET_CHECKS)/unreadable/budgets.rst \
	    || { echo "budgets wrote a document from a bad input"; exit 1; }
	@echo "budgets rejects the bad inputs"

# Worst setup and hold slack at the register files' clock gate enables, in each partition and
# flat in the slice, every mode and corner, from the sign-off runs (a report; sign-off judges
# these endpoints). The slice's lines come from make flat-timing's logs.
.PHONY: gate-timing
gate-timing:
	@mkdir -p build/flat
	@rm -f build/flat/gates.txt
	@for level in dir_bank dir_tracker; do for mode in func bist shift; do for corner in slow fast; do \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner sta -no_init -no_splash -exit scripts/gate_timing.tcl \
	        > build/flat/gates_$$level-$$mode-$$corner.log 2>&1; \
	    grep '^GATES' build/flat/gates_$$level-$$mode-$$corner.log >> build/flat/gates.txt \
	        || { tail -n 5 build/flat/gates_$$level-$$mode-$$corner.log; echo "gate timing of $$level $$mode $$corner did not finish"; exit 1; }; \
	done; done; done
	@for mode in func bist shift; do for corner in slow fast; do \
	    grep '^GATES' build/flat/$$mode-$$corner.log >> build/flat/gates.txt \
	        || { echo "build/flat/$$mode-$$corner.log has no gate line: run make flat-timing first"; exit 1; }; \
	done; done
	@cat build/flat/gates.txt
