# Murphi models of the directory protocol and the bank pipeline.
# Needs the Debian package rumur and a C compiler. Not run in CI.

MODEL_BUILD := build/model
MODEL_THREADS := 3
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

# Each run names its model, the constants it changes and the result it must give.
# The runs with a fix taken out must fail with exactly the error that fix prevents.
# They run on one thread, so that the search is breadth first and the trace is the
# shortest one and the same every time.

model_passing := messages bank_pipe bank_pipe_two_ways bank_pipe_three_lines
model_runs := $(model_passing)

messages_model := messages
messages_expect := No error found.

bank_pipe_model := bank_pipe
bank_pipe_expect := No error found.

bank_pipe_two_ways_model := bank_pipe
bank_pipe_two_ways_set := WAY_COUNT=2 LINE_COUNT=3 VICTIM_COUNT=1 CHECK_LIVENESS=false PAIRED_ARRIVALS=false
bank_pipe_two_ways_expect := No error found.

# Two evictions in flight at once, so that two victim releases wait together
bank_pipe_three_lines_model := bank_pipe
bank_pipe_three_lines_set := LINE_COUNT=3 CHECK_LIVENESS=false PAIRED_ARRIVALS=false
bank_pipe_three_lines_expect := No error found.

# Protocol fixes and agent rules
model_runs += messages_no_stall_while_upgrading
messages_no_stall_while_upgrading_model := messages
messages_no_stall_while_upgrading_set := OWNER_STALL_WHILE_UPGRADING=false
messages_no_stall_while_upgrading_expect := CmpM arrives in a state other than SM_D

model_runs += messages_no_owner_stall
messages_no_owner_stall_model := messages
messages_no_owner_stall_set := OWNER_SNOOP_STALL=false
messages_no_owner_stall_expect := invariant "directory agrees with the caches when quiet" failed

model_runs += messages_stall_every_snoop
messages_stall_every_snoop_model := messages
messages_stall_every_snoop_set := STALL_EVERY_SNOOP=true
messages_stall_every_snoop_expect := deadlock

model_runs += messages_stall_on_putack
messages_stall_on_putack_model := messages
messages_stall_on_putack_set := STALL_ON_PUTACK=true
messages_stall_on_putack_expect := deadlock

model_runs += messages_release_before_memwr
messages_release_before_memwr_model := messages
messages_release_before_memwr_set := MEMWR_HOLDS_RELEASE=false
messages_release_before_memwr_expect := MemRd reaches memory ahead of an older MemWr

# Bank pipeline fixes
model_runs += bank_pipe_victim_plan
bank_pipe_victim_plan_model := bank_pipe
bank_pipe_victim_plan_set := VICTIM_INSERT_VISIBLE=false VICTIM_REMOVAL_VISIBLE=false
bank_pipe_victim_plan_expect := L2 reads a stale victim buffer

model_runs += bank_pipe_victim_removal_hidden
bank_pipe_victim_removal_hidden_model := bank_pipe
bank_pipe_victim_removal_hidden_set := VICTIM_REMOVAL_VISIBLE=false CHECK_L2_VIEW=false
bank_pipe_victim_removal_hidden_expect := deadlock

model_runs += bank_pipe_victim_insert_hidden
bank_pipe_victim_insert_hidden_model := bank_pipe
bank_pipe_victim_insert_hidden_set := VICTIM_INSERT_VISIBLE=false CHECK_L2_VIEW=false
bank_pipe_victim_insert_hidden_expect := invariant "single owner, and no sharer beside an owner" failed

model_runs += bank_pipe_two_bypass_writes
bank_pipe_two_bypass_writes_model := bank_pipe
bank_pipe_two_bypass_writes_set := BYPASS_WRITES=2
bank_pipe_two_bypass_writes_expect := L2 reads a stale entry

model_runs += bank_pipe_retry_without_count
bank_pipe_retry_without_count_model := bank_pipe
bank_pipe_retry_without_count_set := RETRY_COUNTS_RELEASES=false
bank_pipe_retry_without_count_expect := deadlock

# Runs go one at a time, so that no more than MODEL_THREADS threads are busy
define model_rules
$(MODEL_BUILD)/$(1).m: model/$($(1)_model).m model/model.mk
	mkdir -p $(MODEL_BUILD)
	$(if $($(1)_set),sed $(foreach s,$($(1)_set),-e 's/^  $(firstword $(subst =, ,$(s))) : .*;/  $(subst =, : ,$(s));/'),cat) $$< > $$@.tmp
	$(foreach s,$($(1)_set),grep -q '^  $(subst =, : ,$(s));' $$@.tmp && ) mv $$@.tmp $$@

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	rumur --threads $(if $(filter $(1),$(model_passing)),$(MODEL_THREADS),1) --output $$@ $$<

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).c
	$(CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

$(MODEL_BUILD)/$(1).ok: $(MODEL_BUILD)/$(1) | $(2)
	rm -f $$@ $(MODEL_BUILD)/$(1).trace
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_BUILD)/$(1).log 2>&1; echo $$$$? > $(MODEL_BUILD)/$(1).status
	status=$$$$(cat $(MODEL_BUILD)/$(1).status); \
	if [ '$($(1)_expect)' = 'No error found.' ]; then \
	  [ $$$$status = 0 ] && grep -qF 'No error found.' $(MODEL_BUILD)/$(1).log && \
	  grep -q '^[[:space:]]*[1-9][0-9]* states,' $(MODEL_BUILD)/$(1).log; \
	else \
	  [ $$$$status = 1 ] && grep -qF '$($(1)_expect)' $(MODEL_BUILD)/$(1).log && \
	  sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_BUILD)/$(1).log > $(MODEL_BUILD)/$(1).trace; \
	fi || { echo 'model: $(1) did not give: $($(1)_expect)' "(exit $$$$status, see $(MODEL_BUILD)/$(1).log)"; exit 1; }
	touch $$@
endef

model_previous :=
$(foreach run,$(model_runs),$(eval $(call model_rules,$(run),$(model_previous)))$(eval model_previous := $(MODEL_BUILD)/$(run).ok))

.PHONY: model
model: $(foreach run,$(model_runs),$(MODEL_BUILD)/$(run).ok)
	@for run in $(model_runs); do \
	  printf '%-36s %s\n' $$run "$$(grep -h 'rules fired in' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done | tee $(MODEL_BUILD)/summary.txt
