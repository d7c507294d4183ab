# Clock tree, routing, finishing and hand-off

ROUTE_DIR = build/route
FAST_LIB_DIR = $(ROUTE_DIR)/lib
HANDOFF_DIR = build/handoff
ROUTE_RESULTS ?= $(FLOW_DIR)
ROUTE_REPORTS = $(ROUTE_RESULTS)/reports
PLACED_DB ?= $(FLOW_DIR)/3_placed.odb
CTS_DB = $(ROUTE_RESULTS)/4_cts.odb
ROUTED_DB = $(ROUTE_RESULTS)/5_routed.odb
ECO_DB = $(ROUTE_RESULTS)/6_eco.odb
FINAL_DB = $(ROUTE_RESULTS)/final.odb
FINAL_DEF = $(ROUTE_RESULTS)/final.def
FINAL_GDS = $(ROUTE_RESULTS)/final.gds
FINAL_NETLIST = $(ROUTE_RESULTS)/final.v
ROUTE_THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python
ROUTE_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) FAST_LIB_DIR=$(FAST_LIB_DIR) \
  RESULTS_DIR=$(ROUTE_RESULTS) REPORTS_DIR=$(ROUTE_REPORTS)
ROUTE_LAYOUT = $(LAYOUT)

.PHONY: route-libs cts route eco final handoff check-clocks test-clock-report check-pins-final

# Layout runs of these stages take eight threads
# The setting is private, so that synthesis and placement keep their own count when make builds them on the way.
$(CTS_DB) $(ROUTED_DB) $(ECO_DB) $(FINAL_DB) handoff: private THREADS = $(ROUTE_THREADS)

# Fast-corner views, with the same releases as the slow ones
route-libs: $(FAST_LIB_DIR)/.unpacked
$(FAST_LIB_DIR)/.unpacked: $(LIB_DIR)/.unpacked
	mkdir -p $(FAST_LIB_DIR)
	for slow in $(LIB_DIR)/asap7sc7p5t_*_SS_*.lib; do \
	  name=$$(basename $$slow | sed 's/_SS_/_FF_/'); \
	  source=$(PLATFORM_DIR)/lib/NLDM/$$name; \
	  if [ -f $$source.gz ]; then gunzip -c $$source.gz > $(FAST_LIB_DIR)/$$name; else cp $$source $(FAST_LIB_DIR)/$$name; fi; \
	done
	touch $@

# Clock tree, timing repair at both corners and detailed placement
cts: $(CTS_DB)
$(CTS_DB): $(PLACED_DEF) $(FAST_LIB_DIR)/.unpacked flow/cts.tcl flow/route_common.tcl flow/route_clocks.tcl flow/scan_reorder.tcl
	mkdir -p $(ROUTE_REPORTS)
	$(ROUTE_ENV) PLACED_DB=$(PLACED_DB) $(ROUTE_LAYOUT) flow/cts.tcl > $(ROUTE_RESULTS)/cts.log 2>&1 \
	  || (tail -20 $(ROUTE_RESULTS)/cts.log; false)
	cat $(ROUTE_REPORTS)/4_cts_timing.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/4_cts_clock.txt

# Global and detailed routing, antennas and fill
route: $(ROUTED_DB)
$(ROUTED_DB): $(CTS_DB) flow/route.tcl flow/route_map.py
	$(ROUTE_ENV) $(ROUTE_LAYOUT) flow/route.tcl > $(ROUTE_RESULTS)/route.log 2>&1 \
	  || (grep "global routing" $(ROUTE_RESULTS)/route.log; tail -20 $(ROUTE_RESULTS)/route.log; false)
	grep "global routing" $(ROUTE_RESULTS)/route.log
	$(PYTHON) flow/route_map.py --def $(ROUTE_RESULTS)/4_cts.def --congestion $(ROUTE_REPORTS)/5_global_congestion.rpt \
	  --lef-dir $(PLATFORM_DIR)/lef --out $(ROUTE_RESULTS)/congestion.png
	cat $(ROUTE_REPORTS)/5_global_timing.txt $(ROUTE_REPORTS)/5_routed_timing.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/5_routed_clock.txt

# ECO stage: the last repairs on the routed database, only where its reports call for them
eco: $(ECO_DB)
$(ECO_DB): $(ROUTED_DB) flow/eco.tcl flow/route_common.tcl flow/route_clocks.tcl
	$(ROUTE_ENV) $(ROUTE_LAYOUT) flow/eco.tcl > $(ROUTE_RESULTS)/eco.log 2>&1 \
	  || (tail -20 $(ROUTE_RESULTS)/eco.log; false)
	grep "^ECO:" $(ROUTE_RESULTS)/eco.log
	cat $(ROUTE_REPORTS)/6_eco_input_timing.txt $(ROUTE_REPORTS)/6_eco_timing.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/6_eco_clock.txt

# Final database, DEF, netlist and GDS
final: $(FINAL_GDS)
$(FINAL_DB): $(ECO_DB) flow/finish.tcl flow/route_report.tcl
	$(ROUTE_ENV) $(ROUTE_LAYOUT) flow/finish.tcl > $(ROUTE_RESULTS)/finish.log 2>&1 \
	  || (tail -20 $(ROUTE_RESULTS)/finish.log; false)
	grep "final layout" $(ROUTE_RESULTS)/finish.log
	for mode in func mbist shift; do \
	  $(ROUTE_ENV) MODE=$$mode $(ROUTE_LAYOUT) flow/route_report.tcl > $(ROUTE_RESULTS)/report_final_$$mode.log 2>&1 \
	    || { tail -20 $(ROUTE_RESULTS)/report_final_$$mode.log; exit 1; }; \
	  cat $(ROUTE_REPORTS)/final_$${mode}_timing.txt; \
	done
$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB) ;
$(FINAL_GDS): $(FINAL_DB) flow/route_gds.py
	$(PYTHON_EXE) flow/route_gds.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --out $@ \
	  > $(ROUTE_RESULTS)/gds.log 2>&1 || (tail -20 $(ROUTE_RESULTS)/gds.log; false)
	tail -4 $(ROUTE_RESULTS)/gds.log

# Views for the level above: abstract, timing models per corner, netlist, parasitics, constraints and test maps
handoff: $(FINAL_GDS) flow/handoff.tcl flow/route_maps.tcl flow/route_model.tcl
	mkdir -p $(HANDOFF_DIR)
	$(ROUTE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) SCAN_CHAINS=$(FLOW_DIR)/scan_chains_cts.txt $(ROUTE_LAYOUT) flow/handoff.tcl \
	  > $(HANDOFF_DIR)/handoff.log 2>&1 || (tail -20 $(HANDOFF_DIR)/handoff.log; false)
	for corner in ss ff; do \
	  $(ROUTE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CORNERS=$$corner $(ROUTE_LAYOUT) flow/route_model.tcl \
	    > $(HANDOFF_DIR)/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/model_$$corner.log; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)

# Skew and port register spread after the tree and after routing
check-clocks: $(ECO_DB)
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/4_cts_clock.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/5_routed_clock.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/6_eco_clock.txt

# The clock check must fail on a register moved off the mean
test-clock-report:
	$(PYTHON) scripts/clock_report.py --self-test $(ROUTE_REPORTS)/5_routed_clock.txt

# Pins of the final layout and of its abstract against the pin plan
check-pins-final: $(FINAL_DEF) $(NETLIST)
	$(PYTHON) scripts/check_pin_order.py --def $(FINAL_DEF) --netlist $(NETLIST) --lef $(HANDOFF_DIR)/ilminster_rfe.lef

# Scan chains and memory test map of the hand-off against its own netlist
HANDOFF_NETLIST = $(HANDOFF_DIR)/ilminster_rfe.v
HANDOFF_TESTS = build/handoff_tests
.PHONY: check-handoff-maps check-handoff-maps-selftest
check-handoff-maps:
	$(PYTHON) scripts/check_scan_chains.py --netlist $(HANDOFF_NETLIST) --chains $(HANDOFF_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_mbist_map.py --netlist $(HANDOFF_NETLIST) --map $(HANDOFF_DIR)/mbist_map.txt --rtl-dir rtl

# Both map checks must fail on broken copies of the hand-off maps
check-handoff-maps-selftest:
	$(PYTHON) scripts/check_scan_chains.py --self-test --netlist $(HANDOFF_NETLIST) --chains $(HANDOFF_DIR)/scan_chains.txt \
	  --work $(HANDOFF_TESTS)
	$(PYTHON) scripts/check_mbist_map.py --self-test --netlist $(HANDOFF_NETLIST) --map $(HANDOFF_DIR)/mbist_map.txt \
	  --rtl-dir rtl --work $(HANDOFF_TESTS)
