dir_pkg.sv
tracker_pkg.sv
first_one.sv
onehot_index.sv
onehot_mux.sv
round_robin.sv
addr_match.sv
txn_table.sv
tracker_issue.sv
evict_slots.sv
ack_collect.sv
snoop_fanout.sv
txn_finish.sv
tracker_regs.sv
bist_check.sv
clock_gate.sv
sram_2p_64x64.sv
payload.sv
dir_tracker.sv
