# Synthesis, floorplan and placement

include tools/tools.mk

FLOW_DIR = build/flow
SYN_DIR = build/syn
LIB_DIR = $(FLOW_DIR)/lib
CONTEXTS ?= 128
PYTHON ?= python3
SETTINGS ?= flow/settings.tcl
PIN_PLAN ?= release-1.0
# Abstract whose pin positions and layers the design must keep (release 1.0's), if any
PIN_REFERENCE ?= handoff/ilminster_rfe.lef
PIN_REFERENCE_ARGS = $(if $(PIN_REFERENCE),--reference $(PIN_REFERENCE))
# Folder of the design's constraint files, as its settings name it (constraints/ where they name none)
CONSTRAINTS_DIR = $(or $(shell sed -n 's/^set constraints_dir //p' $(SETTINGS)),constraints)

RTL_SOURCES = rtl/rfe_pkg.sv $(filter-out rtl/rfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST = $(SYN_DIR)/ilminster_rfe.v
FLOORPLAN_DB = $(FLOW_DIR)/1_floorplan.odb
PLACED_DEF = $(FLOW_DIR)/3_placed.def
PLACED_NETLIST = $(FLOW_DIR)/3_placed.v
SYNTH_STAGES = $(SYN_DIR)/stages
FLOORPLAN_SCRIPTS = flow/common.tcl $(SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/macros_stacked.tcl flow/macros_rows.tcl \
  flow/pins.tcl flow/pins_computed.tcl flow/power.tcl
PLACE_SCRIPTS = $(SETTINGS) flow/place.tcl flow/port_buffers.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/report.tcl
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(group)_$(vt)))
MACROS = fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram7_128x64
FLOW_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) SETTINGS=$(SETTINGS) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
  RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_DIR)/reports NETLIST=$(NETLIST)

.PHONY: flow-libs synth synth-sizes place congestion check-floorplan check-slvt check-cells check-pins check-pins-selftest flow-image flow-checks

# Unpacked slow-corner views for the layout tools
flow-libs: $(LIB_DIR)/.unpacked
$(LIB_DIR)/.unpacked:
	mkdir -p $(LIB_DIR)
	for group in $(SLOW_LIBS); do \
	  for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_SS_nldm_*; do \
	    case $$file in \
	      *.gz) gunzip -c $$file > $(LIB_DIR)/$$(basename $$file .gz) ;; \
	      *) cp $$file $(LIB_DIR)/ ;; \
	    esac; \
	  done; \
	done
	for macro in $(MACROS); do cp $(PLATFORM_DIR)/lib/NLDM/$$macro.lib $(LIB_DIR)/; done
	touch $@

# Synthesis at the chosen size
synth: $(NETLIST)
$(NETLIST): $(RTL_SOURCES) $(CONSTRAINTS_DIR)/func.sdc constraints/interfaces.sdc tools/synth.tcl $(LIB_DIR)/.unpacked
	mkdir -p $(SYN_DIR)
	$(FLOW_ENV) CONTEXTS=$(CONTEXTS) SOURCES="$(RTL_SOURCES)" SDC=$(CONSTRAINTS_DIR)/func.sdc \
	  REPORT_DIR=$(SYN_DIR) NETLIST=$@ $(SYNTHESIZE) > $(SYN_DIR)/synth.log 2>&1 || (tail -20 $(SYN_DIR)/synth.log; false)
	tail -12 $(SYN_DIR)/synth.log
	$(PYTHON) scripts/cells_by_unit.py $@ --lib-dir $(LIB_DIR) > $(SYN_DIR)/cells_by_unit.txt
	cat $(SYN_DIR)/cells_by_unit.txt

# Cell counts at both sizes of the context store
synth-sizes: $(LIB_DIR)/.unpacked
	for size in 128 256; do \
	  mkdir -p $(SYN_DIR)/contexts_$$size; \
	  $(FLOW_ENV) CONTEXTS=$$size SOURCES="$(RTL_SOURCES)" SDC=$(CONSTRAINTS_DIR)/func.sdc \
	    REPORT_DIR=$(SYN_DIR)/contexts_$$size NETLIST=$(SYN_DIR)/contexts_$$size/ilminster_rfe.v \
	    $(SYNTHESIZE) > $(SYN_DIR)/contexts_$$size/synth.log 2>&1 || exit 1; \
	  $(PYTHON) scripts/cells_by_unit.py $(SYN_DIR)/contexts_$$size/ilminster_rfe.v --lib-dir $(LIB_DIR) \
	    > $(SYN_DIR)/contexts_$$size/cells_by_unit.txt || exit 1; \
	  echo "CONTEXTS = $$size"; cat $(SYN_DIR)/contexts_$$size/cells_by_unit.txt; \
	done

# Floorplan, grid and pins
$(FLOORPLAN_DB): $(NETLIST) $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS_DIR)/func.sdc constraints/interfaces.sdc
	mkdir -p $(FLOW_DIR)/reports
	$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; false)

# Scan, global placement, stitching, repair and detailed placement
place: $(PLACED_DEF)
$(PLACED_DEF): $(FLOORPLAN_DB) $(PLACE_SCRIPTS) $(CONSTRAINTS_DIR)/mbist.sdc
	$(FLOW_ENV) $(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; false)
	for mode in func mbist; do \
	  $(FLOW_ENV) MODE=$$mode $(LAYOUT) flow/report.tcl > $(FLOW_DIR)/report_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/report_$$mode.log; exit 1; }; \
	  cat $(FLOW_DIR)/reports/timing_$$mode.txt; \
	done

# The placed netlist comes with the placed DEF
$(PLACED_NETLIST): $(PLACED_DEF) ;

# Global routing estimate of the placement
congestion: $(PLACED_DEF)
	$(FLOW_ENV) $(LAYOUT) flow/congestion.tcl > $(FLOW_DIR)/congestion.log 2>&1 || (tail -20 $(FLOW_DIR)/congestion.log; false)
	grep -A12 "Final congestion report" $(FLOW_DIR)/congestion.log
	grep "Tightest area" $(FLOW_DIR)/congestion.log

# Project checks on the placed design; a listed miss stands in signoff/pending under the release's key
FLOORPLAN_KEY ?= floorplan-1.0
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(PLACED_DEF) \
	  --settings $(SETTINGS) --chains $(FLOW_DIR)/scan_chains.txt --lef-dir $(PLATFORM_DIR)/lef --key $(FLOORPLAN_KEY)

check-slvt: $(PLACED_DEF)
	$(PYTHON) scripts/slvt_share.py $(PLACED_DEF)

check-cells: $(NETLIST)
	$(PYTHON) scripts/cells_by_unit.py $(NETLIST) --lib-dir $(LIB_DIR)

# Pin order, layers and pitch against the pin plan
check-pins: $(PLACED_DEF) $(NETLIST)
	$(PYTHON) scripts/check_pin_order.py --plan $(PIN_PLAN) --def $(PLACED_DEF) --netlist $(NETLIST) $(PIN_REFERENCE_ARGS)

# The pin check must fail on broken copies of the placed pins
check-pins-selftest: $(PLACED_DEF) $(NETLIST)
	$(PYTHON) scripts/check_pin_order.py --plan $(PIN_PLAN) --self-test --def $(PLACED_DEF) --netlist $(NETLIST) --work $(FLOW_DIR)/pin_order \
	  $(PIN_REFERENCE_ARGS)

flow-checks: check-floorplan check-slvt
	$(PYTHON) scripts/test_checks.py

# Picture of the placed layout
flow-image: $(PLACED_DEF) flow/image.tcl
	$(FLOW_ENV) DEF=$(PLACED_DEF) IMAGE=$(FLOW_DIR)/placed.png $(DRAW) > $(FLOW_DIR)/image.log 2>&1
	mkdir -p runs
	cp $(FLOW_DIR)/placed.png runs/placed.png
