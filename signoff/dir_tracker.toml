include = "signoff/dir_tracker.limits.toml"
design = "designs/dir_tracker.json"

[files]
synth = "build/dir_tracker/synth/dir_tracker.v"
odb = "build/dir_tracker/eco.odb"
gds = "build/dir_tracker/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Outputs that the tracker's formats hold at zero
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no tracker register has a field in bits 31 to 16, which read as zero"

[[allow]]
what = "constant_output"
names = ["cmp_flit[2]", "mreq_flit[2]", "snp_flit[2]", "snp_flit[3]"]
reason = "the tracker sends only CmpS, CmpE and CmpM, MemRd and MemWr, and SnpData and SnpInv, whose opcodes leave these bits clear"

[[allow]]
what = "constant_output"
names = ["mreq_ttag[5]"]
reason = "tags 0 to 31 name the 32 entries and 64 to 79 the evict slots, so tag bit 5 is always clear; snp_flit[53] is that bit of the snoop's tag and is clear by the same reasoning, but run 37's synthesized netlist drives it from logic rather than a tie, so it is not listed"

[[allow]]
what = "constant_output"
names = ["mreq_flit[59]", "mreq_flit[60]", "mreq_flit[61]", "mreq_flit[62]", "mreq_flit[63]", "snp_flit[69]", "snp_flit[70]", "snp_flit[71]"]
reason = "these bits of a memory request and of a snoop are reserved as zero"

# Inputs that the tracker does not use
[[allow]]
what = "unread_input"
names = ["cfg_wdata[0]", "cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "tracker registers are read only"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the register files' clock gates, the tracker's only ones, have their test inputs tied low, so test mode changes nothing in it"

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

# Partition port budgets: 65% of the period outside an input, 80% outside an output, except for
# the BIST inputs (50%), which reach the payload register files' clock gates in the same cycle
# (flow/dir_tracker/dir_tracker.sdc). Their share is the least, so it stands under "*", and the
# other inputs tighten it.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.030, 0.588]
output_ns = [0.0, 0.9408]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bank_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "cmp_credit"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "memwr_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "mreq_credit"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "req_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "rs_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "rsp_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "snp_credit"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "vic_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.7644]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 6.5]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
