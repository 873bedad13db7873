include = "signoff/dir_slice.limits.toml"
design = "design.json"

[files]
synth = "build/dir_slice/synth/dir_slice.v"
odb = "build/dir_slice/route.odb"
gds = "build/dir_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[mode]]
name = "func"
sdc = ["flow/dir_slice/dir_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/dir_slice/dir_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dir_slice/dir_slice.sdc"]

[[macro]]
name = "dir_bank"
lef = "build/dir_bank/abstract/dir_bank.lef"
gds = "build/dir_bank/final.gds"
lib = { slow = "build/dir_bank/abstract/dir_bank_slow.lib", typical = "build/dir_bank/abstract/dir_bank_typical.lib", fast = "build/dir_bank/abstract/dir_bank_fast.lib" }

[[macro]]
name = "dir_tracker"
lef = "build/dir_tracker/abstract/dir_tracker.lef"
gds = "build/dir_tracker/final.gds"
lib = { slow = "build/dir_tracker/abstract/dir_tracker_slow.lib", typical = "build/dir_tracker/abstract/dir_tracker_typical.lib", fast = "build/dir_tracker/abstract/dir_tracker_fast.lib" }

# Clock and reset pins
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

# Test pins outside the shift mode, where the specification gives them no budget
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Channel pins keep their mesh-stop budgets while scan shifts
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
