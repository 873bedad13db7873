include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"

[files]
synth = "build/dir_bank/synth/dir_bank.v"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[mode]]
name = "func"
sdc = ["flow/dir_bank/dir_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/dir_bank/dir_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dir_bank/dir_bank.sdc"]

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
