`verilator_config

// Common package: constants and line functions that the tracker does not use
lint_off -rule UNUSEDPARAM -file "*/dir_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/dir_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/fakeregfile_64x64.v"

// Scan ports are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/dir_tracker.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*/dir_tracker.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/dir_tracker.sv" -match "*'scan_in'*"

// Inputs of the port contract that the tracker has no use for
lint_off -rule UNUSEDSIGNAL -file "*/dir_tracker.sv" -match "*'req_attr'*"
lint_off -rule UNUSEDSIGNAL -file "*/dir_tracker.sv" -match "*'rs_bias'*"
lint_off -rule UNUSEDSIGNAL -file "*/dir_tracker.sv" -match "*'rs_state'*"
lint_off -rule UNUSEDSIGNAL -file "*/dir_tracker.sv" -match "*'rs_grant'*"
lint_off -rule UNUSEDSIGNAL -file "*/dir_tracker.sv" -match "*'cfg_wdata'*"

// Payload word fields that one reader does not need
lint_off -rule UNUSEDSIGNAL -file "*/snoop_fanout.sv" -match "*'word'*"
lint_off -rule UNUSEDSIGNAL -file "*/txn_finish.sv" -match "*'word'*"

// Clock gate model: the module carries the kit's cell name, and its enable latch is the
// cell's own latch
lint_off -rule DECLFILENAME -file "*tests/cases/icg_model.v"
lint_off -rule LATCH -file "*tests/cases/icg_model.v"
