include = "signoff/dir_tracker.limits.toml"
design = "designs/dir_tracker.json"

[files]
synth = "build/dir_tracker/synth/dir_tracker.v"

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
sdc = ["flow/dir_tracker/dir_tracker.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/dir_tracker/dir_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dir_tracker/dir_tracker.sdc"]

# Partition port budgets: 70% of the period outside an input, 75% outside an output
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.8232]
output_ns = [0.0, 0.882]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
