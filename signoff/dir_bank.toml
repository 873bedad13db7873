include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"

[files]
synth = "build/dir_bank/synth/dir_bank.v"
odb = "build/dir_bank/eco.odb"
gds = "build/dir_bank/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Outputs that the bank's formats hold at zero
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]"]
reason = "no bank register has a field in bits 30 to 16, which read as zero"

[[allow]]
what = "constant_output"
names = ["cmp_flit[16]", "cmp_flit[17]", "cmp_flit[18]", "cmp_flit[19]", "cmp_flit[20]", "cmp_flit[21]", "cmp_flit[22]", "cmp_flit[23]", "cmp_flit[24]", "cmp_flit[25]", "cmp_flit[26]", "cmp_flit[27]", "cmp_flit[28]", "cmp_flit[29]", "cmp_flit[30]", "cmp_flit[31]", "cmp_flit[32]", "cmp_flit[33]", "cmp_flit[34]", "cmp_flit[35]", "cmp_flit[36]", "cmp_flit[37]", "cmp_flit[38]", "cmp_flit[39]", "cmp_flit[40]", "cmp_flit[41]", "cmp_flit[42]", "cmp_flit[43]", "cmp_flit[44]", "cmp_flit[45]", "cmp_flit[46]", "cmp_flit[47]", "cmp_flit[3]"]
reason = "a bank sends only CmpS, CmpE, CmpM, PutAck and Err, whose opcodes leave bit 3 clear and whose data field is zero"

[[allow]]
what = "constant_output"
names = ["mreq_flit[2]", "mreq_flit[59]", "mreq_flit[60]", "mreq_flit[61]", "mreq_flit[62]", "mreq_flit[63]"]
reason = "MemRd and MemWr leave opcode bit 2 clear, and bits 63 to 59 of a memory request are reserved as zero"

[[allow]]
what = "constant_output"
names = ["rs_snoop_op[2]", "rs_snoop_op[3]"]
reason = "a bank asks only for SnpData and SnpInv, whose opcodes leave bits 2 and 3 clear"

# Inputs that the bank does not use
[[allow]]
what = "unread_input"
names = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bank registers take at most two bits of write data"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the register files' clock gates, the bank's only ones, have their test inputs tied low, so test mode changes nothing in it"

# The top's bench builds the whole slice, the tracker's register files too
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
sdc = ["flow/dir_bank/dir_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/dir_bank/dir_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dir_bank/dir_bank.sdc"]

# Partition port budgets: 70% of the period outside an input, 75% outside an output, except
# for the lookup inputs (35%) and the BIST inputs (50%), which reach the register files' clock
# gates in the same cycle (flow/dir_bank/dir_bank.sdc). The lookups' share is the least, so it
# stands under "*", and the other inputs tighten it.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.030, 0.4116]
output_ns = [0.0, 0.882]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.588]

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.8232]

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.030, 0.8232]

[[timing.port]]
name = "bank_id*"
modes = ["func", "bist"]
input_ns = [0.030, 0.8232]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.030, 0.8232]

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.030, 0.8232]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 7.0]
output_ns = [0.0, 7.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
