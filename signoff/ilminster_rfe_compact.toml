include = ["signoff/ilminster_rfe_compact.limits.toml", "signoff/power_sources_compact.toml"]
name = "ilminster_rfe_compact"
design = "eco/design.json"
patience = 3

# Release 1.1's function and sources (release 1.0's RTL with the host fence patch, as make eco-src applies it),
# synthesized with release 1.0's settings and implemented on the compact outline
[vars]
synthesis = "build/eco/syn"
layout = "build/compact/flow"

[files]
synth = "$synthesis/ilminster_rfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Hand-off views of the compact design, committed and rebuilt from its routed layout by make compact-handoff
[[rebuilt]]
committed = "handoff/compact/ilminster_rfe.lef"
built = "build/compact/handoff/ilminster_rfe.lef"

[[rebuilt]]
committed = "handoff/compact/ilminster_rfe_*.lib"
built = "build/compact/handoff/ilminster_rfe_*.lib"

[[rebuilt]]
committed = "handoff/compact/scan_chains.txt"
built = "build/compact/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/compact/mbist_map.txt"
built = "build/compact/handoff/mbist_map.txt"

[[rebuilt]]
committed = "handoff/compact/ir_report.txt"
built = "build/compact/handoff/ir_report.txt"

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

# Faults of the compact design's own checks, each planted in a copy of the project and its build

# Floorplan die 40 um wider, caught by the floorplan check's die area limit of the compact settings
[[fault]]
name = "compact_larger_die"
build = "python3 tests/faults/break_placement.py larger-die build/compact/flow/1_floorplan.def"
command = "python3 scripts/check_floorplan.py --floorplan build/compact/flow/1_floorplan.def --placed build/compact/flow/3_placed.def --settings flow/settings_compact.tcl --chains build/compact/flow/scan_chains.txt --lef-dir $FLOW_HOME/platforms/asap7/lef --key floorplan-2.0"
says = "FAIL die area"
needs = ["build/compact/flow/1_floorplan.def", "build/compact/flow/3_placed.def", "build/compact/flow/scan_chains.txt"]

# Macro turned by 90 degrees in the compact placement, caught by the floorplan check
[[fault]]
name = "compact_turned_macro"
build = "python3 tests/faults/break_placement.py turned-macro build/compact/flow/3_placed.def"
command = "python3 scripts/check_floorplan.py --floorplan build/compact/flow/1_floorplan.def --placed build/compact/flow/3_placed.def --settings flow/settings_compact.tcl --chains build/compact/flow/scan_chains.txt --lef-dir $FLOW_HOME/platforms/asap7/lef --key floorplan-2.0"
says = "FAIL orientation u_egress_local.u_buffer0.u_macro"
needs = ["build/compact/flow/1_floorplan.def", "build/compact/flow/3_placed.def", "build/compact/flow/scan_chains.txt"]

# A pass_out pin on M6 in the compact final DEF, caught by the pin order check of the compact plan
[[fault]]
name = "compact_east_pin_on_m6"
build = "python3 tests/faults/break_pins.py east-on-m6 build/compact/flow/final.def --netlist build/eco/syn/ilminster_rfe.v --plan compact"
command = "python3 scripts/check_pin_order.py --plan compact --def build/compact/flow/final.def --netlist build/eco/syn/ilminster_rfe.v --lef build/compact/handoff/ilminster_rfe.lef"
says = "is on M6, the east edge takes M4"
needs = ["build/compact/flow/final.def", "build/eco/syn/ilminster_rfe.v", "build/compact/handoff/ilminster_rfe.lef"]

# Last remote1 pin exchanged with the first pass_out pin in the compact final DEF, caught by the pin order check
[[fault]]
name = "compact_pins_interleaved"
build = "python3 tests/faults/break_pins.py interleaved build/compact/flow/final.def --netlist build/eco/syn/ilminster_rfe.v --plan compact"
command = "python3 scripts/check_pin_order.py --plan compact --def build/compact/flow/final.def --netlist build/eco/syn/ilminster_rfe.v --lef build/compact/handoff/ilminster_rfe.lef"
says = "remote1 and pass_out interleave on the east edge"
needs = ["build/compact/flow/final.def", "build/eco/syn/ilminster_rfe.v", "build/compact/handoff/ilminster_rfe.lef"]

# Compact LEF abstract with one east pin moved two tracks, caught by the pin order check's LEF comparison
[[fault]]
name = "compact_lef_pin_moved"
build = "python3 tests/faults/break_pins.py lef-moved build/compact/handoff/ilminster_rfe.lef --netlist build/eco/syn/ilminster_rfe.v --plan compact"
command = "python3 scripts/check_pin_order.py --plan compact --def build/compact/flow/final.def --netlist build/eco/syn/ilminster_rfe.v --lef build/compact/handoff/ilminster_rfe.lef"
says = "differs from the DEF"
needs = ["build/compact/flow/final.def", "build/eco/syn/ilminster_rfe.v", "build/compact/handoff/ilminster_rfe.lef"]

# Channel record with a line cut short, refused by the channel density check
[[fault]]
name = "compact_channels_unreadable"
build = "python3 tests/faults/break_channels.py unreadable-line build/compact/flow/reports/channels.txt"
command = "python3 scripts/channel_density.py --channels build/compact/flow/reports/channels.txt --def build/compact/flow/3_placed.def --lef-dir $FLOW_HOME/platforms/asap7/lef --halo 2.16 --margin 2.16"
says = "FAIL cannot run"
needs = ["build/compact/flow/reports/channels.txt", "build/compact/flow/3_placed.def"]

# Port register 40 ps after the mean at SS after the compact ECO stage, caught by the clock report
[[fault]]
name = "compact_port_register_late"
build = "python3 tests/faults/break_clock_report.py moved-register build/compact/flow/reports/6_eco_clock.txt"
command = "python3 scripts/clock_report.py build/compact/flow/reports/4_cts_clock.txt && python3 scripts/clock_report.py build/compact/flow/reports/5_routed_clock.txt && python3 scripts/clock_report.py build/compact/flow/reports/6_eco_clock.txt"
says = "port registers more than 30 ps from the mean"
needs = ["build/compact/flow/reports/4_cts_clock.txt", "build/compact/flow/reports/5_routed_clock.txt", "build/compact/flow/reports/6_eco_clock.txt"]

# Compact scan chain list with one flip-flop left out, caught by the scan chain list check
[[fault]]
name = "compact_chain_without_register"
build = "python3 tests/faults/break_eco.py chain-without-register build/compact/handoff/scan_chains.txt"
command = "python3 scripts/check_scan_chains.py --netlist build/compact/handoff/ilminster_rfe.v --chains build/compact/handoff/scan_chains.txt"
says = "differs from the netlist"
needs = ["build/compact/handoff/ilminster_rfe.v", "build/compact/handoff/scan_chains.txt"]
