include = ["signoff/ilminster_rfe_fast.limits.toml", "signoff/power_sources.toml"]
name = "ilminster_rfe_fast"
design = "design_fast.json"
patience = 3

# The speed grade (release 3.0): release 1.1's function and sources (release 1.0's RTL with the host fence patch,
# as make eco-src applies it), synthesized at the 1.000 ns period and implemented in release 1.0's outline and pins,
# with the bumps of release 1.0 (the same die)
[vars]
synthesis = "build/fast/syn"
layout = "build/fast/flow"

[files]
synth = "$synthesis/ilminster_rfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Hand-off views of the speed grade, committed and rebuilt from its routed layout by make fast-handoff
[[rebuilt]]
committed = "handoff/fast/ilminster_rfe.lef"
built = "build/fast/handoff/ilminster_rfe.lef"

[[rebuilt]]
committed = "handoff/fast/ilminster_rfe_*.lib"
built = "build/fast/handoff/ilminster_rfe_*.lib"

[[rebuilt]]
committed = "handoff/fast/scan_chains.txt"
built = "build/fast/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/fast/mbist_map.txt"
built = "build/fast/handoff/mbist_map.txt"

[[rebuilt]]
committed = "handoff/fast/ir_report.txt"
built = "build/fast/handoff/ir_report.txt"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fast/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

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

# Faults of the speed grade's own checks, each planted in a copy of the project and its build

# One pin of the speed grade's LEF abstract moved two tracks along its edge, caught by the comparison with release
# 1.0's abstract (the block must drop into release 1.0's slot)
[[fault]]
name = "fast_lef_pin_moved"
build = "python3 tests/faults/break_pins.py lef-moved build/fast/handoff/ilminster_rfe.lef --netlist build/fast/syn/ilminster_rfe.v --plan release-1.0"
command = "python3 scripts/check_pin_order.py --plan release-1.0 --def build/fast/flow/final.def --netlist build/fast/syn/ilminster_rfe.v --lef build/fast/handoff/ilminster_rfe.lef --reference handoff/ilminster_rfe.lef"
says = "differs from the reference in the LEF"
needs = ["build/fast/flow/final.def", "build/fast/syn/ilminster_rfe.v", "build/fast/handoff/ilminster_rfe.lef"]

# Every other RVT or LVT cell of the speed grade's final DEF made SLVT, caught by the SLVT check of the final DEF
[[fault]]
name = "fast_final_slvt_heavy"
build = "python3 tests/faults/break_placement.py slvt-heavy build/fast/flow/final.def"
command = "python3 scripts/slvt_share.py build/fast/flow/final.def"
says = "FAIL SLVT share"
needs = ["build/fast/flow/final.def"]

# Floorplan die 40 um wider, caught by the floorplan check's die area bounds of the speed grade's settings
[[fault]]
name = "fast_larger_die"
build = "python3 tests/faults/break_placement.py larger-die build/fast/flow/1_floorplan.def"
command = "python3 scripts/check_floorplan.py --floorplan build/fast/flow/1_floorplan.def --placed build/fast/flow/3_placed.def --settings flow/settings_fast.tcl --chains build/fast/flow/scan_chains.txt --lef-dir $FLOW_HOME/platforms/asap7/lef --key floorplan-3.0"
says = "FAIL die area"
needs = ["build/fast/flow/1_floorplan.def", "build/fast/flow/3_placed.def", "build/fast/flow/scan_chains.txt"]

# Port register 40 ps after the mean at SS after the speed grade's ECO stage, caught by the clock report
[[fault]]
name = "fast_port_register_late"
build = "python3 tests/faults/break_clock_report.py moved-register build/fast/flow/reports/6_eco_clock.txt"
command = "python3 scripts/clock_report.py build/fast/flow/reports/4_cts_clock.txt && python3 scripts/clock_report.py build/fast/flow/reports/5_routed_clock.txt && python3 scripts/clock_report.py build/fast/flow/reports/6_eco_clock.txt"
says = "port registers more than 30 ps from the mean"
needs = ["build/fast/flow/reports/4_cts_clock.txt", "build/fast/flow/reports/5_routed_clock.txt", "build/fast/flow/reports/6_eco_clock.txt"]

# Speed grade's scan chain list with one flip-flop left out, caught by the scan chain list check
[[fault]]
name = "fast_chain_without_register"
build = "python3 tests/faults/break_eco.py chain-without-register build/fast/handoff/scan_chains.txt"
command = "python3 scripts/check_scan_chains.py --netlist build/fast/handoff/ilminster_rfe.v --chains build/fast/handoff/scan_chains.txt"
says = "differs from the netlist"
needs = ["build/fast/handoff/ilminster_rfe.v", "build/fast/handoff/scan_chains.txt"]

# End list of the clock tree stage cut short, refused by the count of ends by class
[[fault]]
name = "fast_end_list_cut"
build = "python3 tests/faults/break_end_list.py cut build/fast/flow/reports/4_cts_built_ends_ss.txt"
command = "python3 scripts/end_classes.py build/fast/flow/reports/4_cts_built_ends_ss.txt"
says = "FAIL cannot run"
needs = ["build/fast/flow/reports/4_cts_built_ends_ss.txt"]
