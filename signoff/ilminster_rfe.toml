include = ["signoff/ilminster_rfe.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
synthesis = "build/syn"
layout = "build/flow"

[files]
synth = "$synthesis/ilminster_rfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Hand-off views, committed and rebuilt from the routed layout by make handoff
[[rebuilt]]
committed = "handoff/ilminster_rfe.lef"
built = "build/handoff/ilminster_rfe.lef"

[[rebuilt]]
committed = "handoff/ilminster_rfe_*.lib"
built = "build/handoff/ilminster_rfe_*.lib"

[[rebuilt]]
committed = "handoff/scan_chains.txt"
built = "build/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/mbist_map.txt"
built = "build/handoff/mbist_map.txt"

[[rebuilt]]
committed = "handoff/ir_report.txt"
built = "build/handoff/ir_report.txt"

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

# Faults of the project's own checks, each planted in a copy of the project and its build

# Way 2 memory test enable stuck at 1, caught by the macro enable check in its mbist run
[[fault]]
patch = "tests/enable/faults/way2_bist_enable_stuck.patch"
command = "make enable-check"
says = "enable: mbist: simulator exit status 1, bench verdict FAIL"

# Volume macro enable register without its reset, caught by the macro enable check in its reset run
[[fault]]
patch = "tests/enable/faults/volume_enable_no_reset.patch"
command = "make enable-check"
says = "enable: reset: simulator exit status 1, bench verdict FAIL"

# Egress macro turned by 90 degrees, caught by the floorplan check
[[fault]]
name = "turned_macro"
build = "python3 tests/faults/break_placement.py turned-macro build/flow/3_placed.def"
command = "python3 scripts/check_floorplan.py --floorplan build/flow/1_floorplan.def --placed build/flow/3_placed.def --settings flow/settings.tcl --chains build/flow/scan_chains.txt --lef-dir $FLOW_HOME/platforms/asap7/lef --key floorplan-1.0"
says = "FAIL orientation u_egress_local.u_buffer0.u_macro"
needs = ["build/flow/1_floorplan.def", "build/flow/3_placed.def", "build/flow/scan_chains.txt"]

# Host pin on the south edge, caught by the floorplan check
[[fault]]
name = "host_pin_south"
build = "python3 tests/faults/break_placement.py pin-south build/flow/3_placed.def"
command = "python3 scripts/check_floorplan.py --floorplan build/flow/1_floorplan.def --placed build/flow/3_placed.def --settings flow/settings.tcl --chains build/flow/scan_chains.txt --lef-dir $FLOW_HOME/platforms/asap7/lef --key floorplan-1.0"
says = "FAIL pin sides"
needs = ["build/flow/1_floorplan.def", "build/flow/3_placed.def", "build/flow/scan_chains.txt"]

# Inverter placed in a macro halo, caught by the floorplan check
[[fault]]
name = "cell_in_halo"
build = "python3 tests/faults/break_placement.py cell-in-halo build/flow/3_placed.def --lef-dir $FLOW_HOME/platforms/asap7/lef"
command = "python3 scripts/check_floorplan.py --floorplan build/flow/1_floorplan.def --placed build/flow/3_placed.def --settings flow/settings.tcl --chains build/flow/scan_chains.txt --lef-dir $FLOW_HOME/platforms/asap7/lef --key floorplan-1.0"
says = "FAIL halos"
needs = ["build/flow/1_floorplan.def", "build/flow/3_placed.def", "build/flow/scan_chains.txt"]

# Floorplan die 40 um wider, caught by the floorplan check's utilization target
[[fault]]
name = "larger_die"
build = "python3 tests/faults/break_placement.py larger-die build/flow/1_floorplan.def"
command = "python3 scripts/check_floorplan.py --floorplan build/flow/1_floorplan.def --placed build/flow/3_placed.def --settings flow/settings.tcl --chains build/flow/scan_chains.txt --lef-dir $FLOW_HOME/platforms/asap7/lef --key floorplan-1.0"
says = "FAIL utilization"
needs = ["build/flow/1_floorplan.def", "build/flow/3_placed.def", "build/flow/scan_chains.txt"]

# Chain 0 cut short by 200 flip-flops, caught by the floorplan check's chain balance
[[fault]]
name = "short_chain"
build = "python3 tests/faults/break_placement.py short-chain build/flow/scan_chains.txt"
command = "python3 scripts/check_floorplan.py --floorplan build/flow/1_floorplan.def --placed build/flow/3_placed.def --settings flow/settings.tcl --chains build/flow/scan_chains.txt --lef-dir $FLOW_HOME/platforms/asap7/lef --key floorplan-1.0"
says = "FAIL chain balance"
needs = ["build/flow/1_floorplan.def", "build/flow/3_placed.def", "build/flow/scan_chains.txt"]

# Half the placed cells swapped to SLVT, caught by the SLVT share check
[[fault]]
name = "slvt_heavy"
build = "python3 tests/faults/break_placement.py slvt-heavy build/flow/3_placed.def"
command = "python3 scripts/slvt_share.py build/flow/3_placed.def"
says = "FAIL SLVT share"
needs = ["build/flow/3_placed.def"]

# Behavioural line in the synthesized netlist, refused by the cell count
[[fault]]
name = "unreadable_netlist"
build = "python3 tests/faults/break_placement.py unreadable-netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/cells_by_unit.py build/syn/ilminster_rfe.v"
says = "FAIL cannot run: cannot read"
needs = ["build/syn/ilminster_rfe.v"]

# Port register 40 ps after the mean at SS after the ECO stage, caught by the clock report
[[fault]]
name = "port_register_late"
build = "python3 tests/faults/break_clock_report.py moved-register build/flow/reports/6_eco_clock.txt"
command = "python3 scripts/clock_report.py build/flow/reports/4_cts_clock.txt && python3 scripts/clock_report.py build/flow/reports/5_routed_clock.txt && python3 scripts/clock_report.py build/flow/reports/6_eco_clock.txt"
says = "port registers more than 30 ps from the mean"
needs = ["build/flow/reports/4_cts_clock.txt", "build/flow/reports/5_routed_clock.txt", "build/flow/reports/6_eco_clock.txt"]

# Unreadable line in the clock tree arrivals, refused by the clock report
[[fault]]
name = "unreadable_clock_report"
build = "python3 tests/faults/break_clock_report.py unreadable-line build/flow/reports/4_cts_clock.txt"
command = "python3 scripts/clock_report.py build/flow/reports/4_cts_clock.txt && python3 scripts/clock_report.py build/flow/reports/5_routed_clock.txt && python3 scripts/clock_report.py build/flow/reports/6_eco_clock.txt"
says = "cannot read 'port half a line'"
needs = ["build/flow/reports/4_cts_clock.txt", "build/flow/reports/5_routed_clock.txt", "build/flow/reports/6_eco_clock.txt"]

# Two host bits swapped in the final DEF, caught by the pin order check
[[fault]]
name = "pins_swapped_bits"
build = "python3 tests/faults/break_pins.py swapped-bits build/flow/final.def --netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/check_pin_order.py --def build/flow/final.def --netlist build/syn/ilminster_rfe.v --lef build/handoff/ilminster_rfe.lef"
says = "is not beyond host_desc_data[1]"
needs = ["build/flow/final.def", "build/syn/ilminster_rfe.v", "build/handoff/ilminster_rfe.lef"]

# West pin mirrored onto the east edge, caught by the pin order check
[[fault]]
name = "pins_wrong_edge"
build = "python3 tests/faults/break_pins.py wrong-edge build/flow/final.def --netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/check_pin_order.py --def build/flow/final.def --netlist build/syn/ilminster_rfe.v --lef build/handoff/ilminster_rfe.lef"
says = "is on the east edge, the plan puts pass_in on the west"
needs = ["build/flow/final.def", "build/syn/ilminster_rfe.v", "build/handoff/ilminster_rfe.lef"]

# North pin on M4, caught by the pin order check
[[fault]]
name = "pins_wrong_layer"
build = "python3 tests/faults/break_pins.py wrong-layer build/flow/final.def --netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/check_pin_order.py --def build/flow/final.def --netlist build/syn/ilminster_rfe.v --lef build/handoff/ilminster_rfe.lef"
says = "is on M4, the north edge takes M5 or M7"
needs = ["build/flow/final.def", "build/syn/ilminster_rfe.v", "build/handoff/ilminster_rfe.lef"]

# Last remote1 pin exchanged with the first pass_out pin, caught by the pin order check
[[fault]]
name = "pins_interleaved"
build = "python3 tests/faults/break_pins.py interleaved build/flow/final.def --netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/check_pin_order.py --def build/flow/final.def --netlist build/syn/ilminster_rfe.v --lef build/handoff/ilminster_rfe.lef"
says = "remote1 and pass_out interleave on the east edge"
needs = ["build/flow/final.def", "build/syn/ilminster_rfe.v", "build/handoff/ilminster_rfe.lef"]

# rst_n dropped from the final DEF, caught by the pin order check
[[fault]]
name = "pins_missing"
build = "python3 tests/faults/break_pins.py missing-pin build/flow/final.def --netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/check_pin_order.py --def build/flow/final.def --netlist build/syn/ilminster_rfe.v --lef build/handoff/ilminster_rfe.lef"
says = "rst_n is missing from the DEF"
needs = ["build/flow/final.def", "build/syn/ilminster_rfe.v", "build/handoff/ilminster_rfe.lef"]

# Unreadable pin statement in the final DEF, refused by the pin order check
[[fault]]
name = "pins_unreadable"
build = "python3 tests/faults/break_pins.py unreadable-pin build/flow/final.def --netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/check_pin_order.py --def build/flow/final.def --netlist build/syn/ilminster_rfe.v --lef build/handoff/ilminster_rfe.lef"
says = "FAIL cannot read"
needs = ["build/flow/final.def", "build/syn/ilminster_rfe.v", "build/handoff/ilminster_rfe.lef"]

# East pin moved two tracks in the abstract, caught by the pin order check
[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/break_pins.py lef-moved build/handoff/ilminster_rfe.lef --netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/check_pin_order.py --def build/flow/final.def --netlist build/syn/ilminster_rfe.v --lef build/handoff/ilminster_rfe.lef"
says = "remote0_desc_valid differs from the DEF"
needs = ["build/flow/final.def", "build/syn/ilminster_rfe.v", "build/handoff/ilminster_rfe.lef"]

# East pin dropped from the abstract, caught by the pin order check
[[fault]]
name = "lef_pin_dropped"
build = "python3 tests/faults/break_pins.py lef-dropped build/handoff/ilminster_rfe.lef --netlist build/syn/ilminster_rfe.v"
command = "python3 scripts/check_pin_order.py --def build/flow/final.def --netlist build/syn/ilminster_rfe.v --lef build/handoff/ilminster_rfe.lef"
says = "remote0_desc_valid is missing from the LEF"
needs = ["build/flow/final.def", "build/syn/ilminster_rfe.v", "build/handoff/ilminster_rfe.lef"]

# Two flip-flops of chain 1 swapped in the hand-off list, caught by the scan chain list check
[[fault]]
name = "chains_swapped"
build = "python3 tests/faults/break_handoff_maps.py chains swapped build/handoff/scan_chains.txt"
command = "python3 scripts/check_scan_chains.py --netlist build/handoff/ilminster_rfe.v --chains build/handoff/scan_chains.txt"
says = "differs from the netlist at position 4"
needs = ["build/handoff/ilminster_rfe.v", "build/handoff/scan_chains.txt"]

# Flip-flop dropped from chain 1 of the hand-off list, caught by the scan chain list check
[[fault]]
name = "chains_dropped"
build = "python3 tests/faults/break_handoff_maps.py chains dropped build/handoff/scan_chains.txt"
command = "python3 scripts/check_scan_chains.py --netlist build/handoff/ilminster_rfe.v --chains build/handoff/scan_chains.txt"
says = "differs from the netlist at position 8"
needs = ["build/handoff/ilminster_rfe.v", "build/handoff/scan_chains.txt"]

# Chain 1 header one flip-flop too long, caught by the scan chain list check
[[fault]]
name = "chains_length"
build = "python3 tests/faults/break_handoff_maps.py chains length build/handoff/scan_chains.txt"
command = "python3 scripts/check_scan_chains.py --netlist build/handoff/ilminster_rfe.v --chains build/handoff/scan_chains.txt"
says = "header says length"
needs = ["build/handoff/ilminster_rfe.v", "build/handoff/scan_chains.txt"]

# Hand-off chain list without chains, refused by the scan chain list check
[[fault]]
name = "chains_empty"
build = "python3 tests/faults/break_handoff_maps.py chains empty build/handoff/scan_chains.txt"
command = "python3 scripts/check_scan_chains.py --netlist build/handoff/ilminster_rfe.v --chains build/handoff/scan_chains.txt"
says = "lists no chains"
needs = ["build/handoff/ilminster_rfe.v", "build/handoff/scan_chains.txt"]

# Unreadable line in the hand-off chain list, refused by the scan chain list check
[[fault]]
name = "chains_unreadable"
build = "python3 tests/faults/break_handoff_maps.py chains unreadable build/handoff/scan_chains.txt"
command = "python3 scripts/check_scan_chains.py --netlist build/handoff/ilminster_rfe.v --chains build/handoff/scan_chains.txt"
says = "cannot read '  half a line"
needs = ["build/handoff/ilminster_rfe.v", "build/handoff/scan_chains.txt"]

# Two order ways swapped in the hand-off memory test map, caught by the map check against the RTL
[[fault]]
name = "map_swapped"
build = "python3 tests/faults/break_handoff_maps.py map swapped build/handoff/mbist_map.txt"
command = "python3 scripts/check_mbist_map.py --netlist build/handoff/ilminster_rfe.v --map build/handoff/mbist_map.txt --rtl-dir rtl"
says = "but the RTL assigns it to"
needs = ["build/handoff/ilminster_rfe.v"]

# Row of bit 9 dropped from the memory test map, caught by the map check
[[fault]]
name = "map_missing"
build = "python3 tests/faults/break_handoff_maps.py map missing build/handoff/mbist_map.txt"
command = "python3 scripts/check_mbist_map.py --netlist build/handoff/ilminster_rfe.v --map build/handoff/mbist_map.txt --rtl-dir rtl"
says = "is missing from the map"
needs = ["build/handoff/ilminster_rfe.v"]

# Bit 0 given to the wrong controller in the memory test map, caught by the map check
[[fault]]
name = "map_controller"
build = "python3 tests/faults/break_handoff_maps.py map controller build/handoff/mbist_map.txt"
command = "python3 scripts/check_mbist_map.py --netlist build/handoff/ilminster_rfe.v --map build/handoff/mbist_map.txt --rtl-dir rtl"
says = "but the RTL connects u_mbist_order"
needs = ["build/handoff/ilminster_rfe.v"]

# Memory test map without rows, refused by the map check
[[fault]]
name = "map_empty"
build = "python3 tests/faults/break_handoff_maps.py map empty build/handoff/mbist_map.txt"
command = "python3 scripts/check_mbist_map.py --netlist build/handoff/ilminster_rfe.v --map build/handoff/mbist_map.txt --rtl-dir rtl"
says = "maps no bits"
needs = ["build/handoff/ilminster_rfe.v"]

# Unreadable row in the memory test map, refused by the map check
[[fault]]
name = "map_unreadable"
build = "python3 tests/faults/break_handoff_maps.py map unreadable build/handoff/mbist_map.txt"
command = "python3 scripts/check_mbist_map.py --netlist build/handoff/ilminster_rfe.v --map build/handoff/mbist_map.txt --rtl-dir rtl"
says = "cannot read '19 u_mbist_order'"
needs = ["build/handoff/ilminster_rfe.v"]

# Order fail bits behind a signal of their own in the RTL, refused by the map check
[[fault]]
patch = "tests/faults/order_fail_bits_indirect.patch"
command = "python3 scripts/check_mbist_map.py --netlist build/handoff/ilminster_rfe.v --map build/handoff/mbist_map.txt --rtl-dir rtl"
says = "RTL not derived"
needs = ["build/handoff/ilminster_rfe.v"]

# Two scan inputs of chain 5 swapped in the routed netlist, caught by the scan shift simulation
[[fault]]
name = "netlist_chain_swap"
build = "python3 tests/netlist/break_netlist.py build/flow/final.v build/flow/final_broken.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --chains build/flow/scan_chains_cts.txt --swap 5 100 200 && mv build/flow/final_broken.v build/flow/final.v"
command = "make -o build/flow/final.v -o build/flow/scan_chains_cts.txt scan-sim"
says = "scan_chains: FAIL"
needs = ["build/flow/final.v", "build/flow/scan_chains_cts.txt"]
release = true

# Scan input of chain 3 tied to 0 in the routed netlist, caught by the scan shift simulation
[[fault]]
name = "netlist_scan_in_tied"
build = "python3 tests/netlist/break_netlist.py build/flow/final.v build/flow/final_broken.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --chains build/flow/scan_chains_cts.txt --tie-scan-in 3 && mv build/flow/final_broken.v build/flow/final.v"
command = "make -o build/flow/final.v -o build/flow/scan_chains_cts.txt scan-sim"
says = "scan_in[3] reaches nothing"
needs = ["build/flow/final.v", "build/flow/scan_chains_cts.txt"]
release = true

# Reset cut before the host_cpl_valid register of the routed netlist, caught by the X check after reset
[[fault]]
name = "netlist_reset_cut"
build = "python3 tests/netlist/break_netlist.py build/flow/final.v build/flow/final_broken.v --models $FLOW_HOME/platforms/asap7/verilog/stdcell --cut-reset host_cpl_valid && mv build/flow/final_broken.v build/flow/final.v"
command = "make -o build/flow/final.v xcheck-netlist"
says = "host_cpl_valid is x during reset"
needs = ["build/flow/final.v"]
release = true

# Stuck bit in every egress buffer model, caught by the memory test on the routed netlist
[[fault]]
patch = "tests/faults/egress_sram_stuck_bit.patch"
command = "make -o build/flow/final.v mbist-sim"
says = "netsim: mbist simulator exit status 1, bench verdict FAIL"
needs = ["build/flow/final.v"]
release = true
