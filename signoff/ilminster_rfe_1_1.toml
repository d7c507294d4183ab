include = ["signoff/ilminster_rfe.limits.toml", "signoff/power_sources.toml"]
name = "ilminster_rfe-1_1"
design = "eco/design.json"
patience = 3

[vars]
synthesis = "build/eco/syn"
layout = "build/eco/flow"

[files]
synth = "$synthesis/ilminster_rfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Hand-off views of release 1.1, committed and rebuilt from its routed layout by make eco-handoff
[[rebuilt]]
committed = "handoff/1.1/ilminster_rfe.lef"
built = "build/eco/handoff/ilminster_rfe.lef"

[[rebuilt]]
committed = "handoff/1.1/ilminster_rfe_*.lib"
built = "build/eco/handoff/ilminster_rfe_*.lib"

[[rebuilt]]
committed = "handoff/1.1/scan_chains.txt"
built = "build/eco/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/1.1/mbist_map.txt"
built = "build/eco/handoff/mbist_map.txt"

[[rebuilt]]
committed = "handoff/1.1/ir_report.txt"
built = "build/eco/handoff/ir_report.txt"

# Release 1.1 keeps release 1.0's slot: ports, pins and their order, and outline
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is laid out anew from its own sources by release 1.0's flow and settings, and takes every pin from release 1.0's abstract, so that it drops into release 1.0's slot; placement and clock tree are its own"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's own behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after the floorplan and stitches 16 chains after global placement, so the RTL has the scan ports alone"

# Reset, test and clock pins on the south edge, in func and mbist, at the south edge budget
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift at 100 MHz: the functional ports keep their functional budgets
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "remote*"
modes = ["shift"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pass_out*"
modes = ["shift"]
output_ns = [0.0, 0.585]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pass_in*"
modes = ["shift"]
input_ns = [0.0, 0.585]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan, reset and MBIST pins in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mbist_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Inputs that the interface reserves or ignores
[[allow]]
what = "unread_input"
names = [
  "host_desc_data[4]", "host_desc_data[5]", "host_desc_data[6]", "host_desc_data[7]", "host_desc_data[96]",
  "host_desc_data[97]", "host_desc_data[98]", "host_desc_data[99]", "host_desc_data[100]",
  "host_desc_data[101]", "host_desc_data[102]", "host_desc_data[103]", "host_desc_data[104]",
  "host_desc_data[105]", "host_desc_data[106]", "host_desc_data[107]", "host_desc_data[108]",
  "host_desc_data[109]", "host_desc_data[110]", "host_desc_data[111]", "host_desc_data[112]",
  "host_desc_data[113]", "host_desc_data[114]", "host_desc_data[115]", "host_desc_data[116]",
  "host_desc_data[117]", "host_desc_data[118]", "host_desc_data[119]", "host_desc_data[120]",
  "host_desc_data[121]", "host_desc_data[122]", "host_desc_data[123]", "host_desc_data[124]",
  "host_desc_data[125]", "host_desc_data[126]", "host_desc_data[127]",
]
reason = "the descriptor's bits [7:4] are reserved and ignored, and [127:96] are unused by every opcode (a WRITE ends at bit 92, a CONFIG_WRITE's data at bit 95), as the interface description's descriptor format states; the block reads none of them"

[[allow]]
what = "unread_input"
names = [
  "local_ack_data[24]", "local_ack_data[25]", "local_ack_data[26]", "local_ack_data[27]",
  "local_ack_data[28]", "local_ack_data[29]", "local_ack_data[30]", "local_ack_data[31]",
  "local_ack_data[32]", "local_ack_data[33]", "local_ack_data[34]", "local_ack_data[35]",
  "local_ack_data[36]", "local_ack_data[37]", "local_ack_data[38]", "local_ack_data[39]",
  "local_ack_data[40]", "local_ack_data[41]", "local_ack_data[42]", "local_ack_data[43]",
  "local_ack_data[44]", "local_ack_data[45]", "local_ack_data[46]", "local_ack_data[47]",
  "local_ack_data[48]", "local_ack_data[49]", "local_ack_data[50]", "local_ack_data[51]",
  "local_ack_data[52]", "local_ack_data[53]", "local_ack_data[54]", "local_ack_data[55]",
  "local_ack_data[56]", "local_ack_data[57]", "local_ack_data[58]", "local_ack_data[59]",
  "local_ack_data[60]", "local_ack_data[61]", "local_ack_data[62]", "local_ack_data[63]",
]
reason = "bits [63:24] of an ack from local are ignored, as the interface description's ack format states: only the context tag [15:0] and the status [23:16] are read"

[[allow]]
what = "unread_input"
names = [
  "remote0_ack_data[24]", "remote0_ack_data[25]", "remote0_ack_data[26]", "remote0_ack_data[27]",
  "remote0_ack_data[28]", "remote0_ack_data[29]", "remote0_ack_data[30]", "remote0_ack_data[31]",
  "remote0_ack_data[32]", "remote0_ack_data[33]", "remote0_ack_data[34]", "remote0_ack_data[35]",
  "remote0_ack_data[36]", "remote0_ack_data[37]", "remote0_ack_data[38]", "remote0_ack_data[39]",
  "remote0_ack_data[40]", "remote0_ack_data[41]", "remote0_ack_data[42]", "remote0_ack_data[43]",
  "remote0_ack_data[44]", "remote0_ack_data[45]", "remote0_ack_data[46]", "remote0_ack_data[47]",
  "remote0_ack_data[48]", "remote0_ack_data[49]", "remote0_ack_data[50]", "remote0_ack_data[51]",
  "remote0_ack_data[52]", "remote0_ack_data[53]", "remote0_ack_data[54]", "remote0_ack_data[55]",
  "remote0_ack_data[56]", "remote0_ack_data[57]", "remote0_ack_data[58]", "remote0_ack_data[59]",
  "remote0_ack_data[60]", "remote0_ack_data[61]", "remote0_ack_data[62]", "remote0_ack_data[63]",
]
reason = "bits [63:24] of an ack from remote0 are ignored, as the interface description's ack format states: only the context tag [15:0] and the status [23:16] are read"

[[allow]]
what = "unread_input"
names = [
  "remote1_ack_data[24]", "remote1_ack_data[25]", "remote1_ack_data[26]", "remote1_ack_data[27]",
  "remote1_ack_data[28]", "remote1_ack_data[29]", "remote1_ack_data[30]", "remote1_ack_data[31]",
  "remote1_ack_data[32]", "remote1_ack_data[33]", "remote1_ack_data[34]", "remote1_ack_data[35]",
  "remote1_ack_data[36]", "remote1_ack_data[37]", "remote1_ack_data[38]", "remote1_ack_data[39]",
  "remote1_ack_data[40]", "remote1_ack_data[41]", "remote1_ack_data[42]", "remote1_ack_data[43]",
  "remote1_ack_data[44]", "remote1_ack_data[45]", "remote1_ack_data[46]", "remote1_ack_data[47]",
  "remote1_ack_data[48]", "remote1_ack_data[49]", "remote1_ack_data[50]", "remote1_ack_data[51]",
  "remote1_ack_data[52]", "remote1_ack_data[53]", "remote1_ack_data[54]", "remote1_ack_data[55]",
  "remote1_ack_data[56]", "remote1_ack_data[57]", "remote1_ack_data[58]", "remote1_ack_data[59]",
  "remote1_ack_data[60]", "remote1_ack_data[61]", "remote1_ack_data[62]", "remote1_ack_data[63]",
]
reason = "bits [63:24] of an ack from remote1 are ignored, as the interface description's ack format states: only the context tag [15:0] and the status [23:16] are read"
