include = ["signoff/dir_slice.limits.toml", "signoff/dir_slice.power.toml"]
design = "design.json"

[files]
synth = "build/dir_slice/synth/dir_slice.v"
odb = "build/dir_slice/eco.odb"
gds = "build/dir_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Reserved flit bits
[[allow]]
what = "constant_output"
names = ["mreq_flit[59]", "mreq_flit[60]", "mreq_flit[61]", "mreq_flit[62]", "mreq_flit[63]", "snp_flit[69]", "snp_flit[70]", "snp_flit[71]"]
reason = "these bits of a memory request and of a snoop are reserved as zero"

[[allow]]
what = "unread_input"
names = ["hreq_flit[64]", "hreq_flit[65]", "hreq_flit[66]", "hreq_flit[67]", "hreq_flit[68]", "hreq_flit[69]", "hreq_flit[70]", "hreq_flit[71]", "hreq_flit[72]", "hreq_flit[73]", "hreq_flit[74]", "hreq_flit[75]", "hreq_flit[76]", "hreq_flit[77]", "hreq_flit[78]", "hreq_flit[79]"]
reason = "a host request's attribute bits above the S flag are reserved, and a configuration packet's data ends at bit 63"

[[allow]]
what = "unread_input"
names = ["dreq_flit[56]", "dreq_flit[57]", "dreq_flit[58]", "dreq_flit[59]", "dreq_flit[60]", "dreq_flit[61]", "dreq_flit[62]", "dreq_flit[63]", "dreq_flit[64]", "dreq_flit[65]", "dreq_flit[66]", "dreq_flit[67]", "dreq_flit[68]", "dreq_flit[69]", "dreq_flit[70]", "dreq_flit[71]", "dreq_flit[72]", "dreq_flit[73]", "dreq_flit[74]", "dreq_flit[75]", "dreq_flit[76]", "dreq_flit[77]", "dreq_flit[78]", "dreq_flit[79]"]
reason = "a device request's attribute bits are not used: the S flag of a GetM is not trusted, since the directory uses its sharer vector, the bits above it are reserved, and configuration packets come only on the host channel"

[[allow]]
what = "unread_input"
names = ["srsp_flit[15]", "srsp_flit[16]", "srsp_flit[17]", "srsp_flit[18]", "srsp_flit[19]", "srsp_flit[20]", "srsp_flit[21]", "srsp_flit[22]", "srsp_flit[23]", "srsp_flit[24]", "srsp_flit[25]", "srsp_flit[26]", "srsp_flit[27]", "srsp_flit[28]", "srsp_flit[29]", "srsp_flit[30]", "srsp_flit[31]", "srsp_flit[32]", "srsp_flit[33]", "srsp_flit[34]", "srsp_flit[35]", "srsp_flit[36]", "srsp_flit[37]", "srsp_flit[38]", "srsp_flit[39]"]
reason = "a snoop response's bits above its tracker tag are reserved"

# Partition outputs that never change. Their flops have a constant input, so synthesis ties
# the ports off, and the partitions' timing views have no arc to them.
[[crossing]]
scheme = "static"
from = ["u_bank*.cfg_rdata[16]", "u_bank*.cfg_rdata[17]", "u_bank*.cfg_rdata[18]", "u_bank*.cfg_rdata[19]", "u_bank*.cfg_rdata[20]", "u_bank*.cfg_rdata[21]", "u_bank*.cfg_rdata[22]", "u_bank*.cfg_rdata[23]", "u_bank*.cfg_rdata[24]", "u_bank*.cfg_rdata[25]", "u_bank*.cfg_rdata[26]", "u_bank*.cfg_rdata[27]", "u_bank*.cfg_rdata[28]", "u_bank*.cfg_rdata[29]", "u_bank*.cfg_rdata[30]"]
reason = "register read data above each bank register's width, always zero"

[[crossing]]
scheme = "static"
from = ["u_tracker.cfg_rdata[16]", "u_tracker.cfg_rdata[17]", "u_tracker.cfg_rdata[18]", "u_tracker.cfg_rdata[19]", "u_tracker.cfg_rdata[20]", "u_tracker.cfg_rdata[21]", "u_tracker.cfg_rdata[22]", "u_tracker.cfg_rdata[23]", "u_tracker.cfg_rdata[24]", "u_tracker.cfg_rdata[25]", "u_tracker.cfg_rdata[26]", "u_tracker.cfg_rdata[27]", "u_tracker.cfg_rdata[28]", "u_tracker.cfg_rdata[29]", "u_tracker.cfg_rdata[30]", "u_tracker.cfg_rdata[31]"]
reason = "register read data above each tracker register's width, always zero"

[[crossing]]
scheme = "static"
from = ["u_tracker.snp_flit[2]", "u_tracker.snp_flit[3]", "u_tracker.cmp_flit[2]", "u_tracker.mreq_flit[2]", "u_tracker.mreq_ttag[5]"]
reason = "bits that the tracker never sets: bit 2 and 3 of the snoop opcode, bit 2 of the completion and memory opcodes it sends, and bit 5 of the memory request tag, which is zero with 32 entries and the evict slots from 64. The snoop tag's bit 5 is zero too, but the tracker netlist drives it from logic, so it is timed as a synchronous path"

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
