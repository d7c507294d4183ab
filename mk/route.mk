# Clock tree, routing, finishing and hand-off

ROUTE_DIR = build/route
FAST_LIB_DIR = $(ROUTE_DIR)/lib
HANDOFF_DIR = build/handoff
HANDOFF_STAMP = $(HANDOFF_DIR)/.views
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
ROUTE_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) FAST_LIB_DIR=$(FAST_LIB_DIR) SETTINGS=$(SETTINGS) \
  CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) RESULTS_DIR=$(ROUTE_RESULTS) REPORTS_DIR=$(ROUTE_REPORTS)
ROUTE_LAYOUT = $(LAYOUT)

.PHONY: route-libs cts route eco final handoff check-clocks test-clock-report check-pins-final check-slvt-final

# Layout runs of these stages take eight threads
# The setting is private, so that synthesis and placement keep their own count when make builds them on the way.
$(CTS_DB) $(ROUTED_DB) $(ECO_DB) $(FINAL_DB) $(HANDOFF_STAMP): private THREADS = $(ROUTE_THREADS)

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
$(CTS_DB): $(PLACED_DEF) $(FAST_LIB_DIR)/.unpacked $(SETTINGS) flow/cts.tcl flow/route_common.tcl flow/route_clocks.tcl flow/scan_reorder.tcl \
  flow/port_buffers.tcl
	mkdir -p $(ROUTE_REPORTS)
	$(ROUTE_ENV) PLACED_DB=$(PLACED_DB) $(ROUTE_LAYOUT) flow/cts.tcl > $(ROUTE_RESULTS)/cts.log 2>&1 \
	  || (tail -20 $(ROUTE_RESULTS)/cts.log; false)
	cat $(ROUTE_REPORTS)/4_cts_timing.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/4_cts_clock.txt

# Global and detailed routing, antennas and fill
route: $(ROUTED_DB)
$(ROUTED_DB): $(CTS_DB) $(SETTINGS) flow/route.tcl flow/route_map.py flow/port_buffers.tcl
	$(ROUTE_ENV) $(ROUTE_LAYOUT) flow/route.tcl > $(ROUTE_RESULTS)/route.log 2>&1 \
	  || (grep "global routing" $(ROUTE_RESULTS)/route.log; tail -20 $(ROUTE_RESULTS)/route.log; false)
	grep "global routing" $(ROUTE_RESULTS)/route.log
	$(PYTHON) flow/route_map.py --def $(ROUTE_RESULTS)/4_cts.def --congestion $(ROUTE_REPORTS)/5_global_congestion.rpt \
	  --lef-dir $(PLATFORM_DIR)/lef --out $(ROUTE_RESULTS)/congestion.png
	cat $(ROUTE_REPORTS)/5_global_timing.txt $(ROUTE_REPORTS)/5_routed_timing.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/5_routed_clock.txt

# ECO stage: the last repairs on the routed database, only where its reports call for them
eco: $(ECO_DB)
$(ECO_DB): $(ROUTED_DB) $(SETTINGS) flow/eco.tcl flow/route_common.tcl flow/route_clocks.tcl flow/port_buffers.tcl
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

# Views for the level above: abstract, timing models per corner, netlist, parasitics, constraints and test maps.
# The stamp is written last, so that the checks that read the views wait for all of them under make -j.
handoff: $(HANDOFF_STAMP)
$(HANDOFF_STAMP): $(FINAL_GDS) flow/handoff.tcl flow/route_maps.tcl flow/route_model.tcl
	rm -f $@
	mkdir -p $(HANDOFF_DIR)
	$(ROUTE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) SCAN_CHAINS=$(FLOW_DIR)/scan_chains_cts.txt $(ROUTE_LAYOUT) flow/handoff.tcl \
	  > $(HANDOFF_DIR)/handoff.log 2>&1 || (tail -20 $(HANDOFF_DIR)/handoff.log; false)
	for corner in ss ff; do \
	  $(ROUTE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CORNERS=$$corner $(ROUTE_LAYOUT) flow/route_model.tcl \
	    > $(HANDOFF_DIR)/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/model_$$corner.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory ir-report
	ls -l $(HANDOFF_DIR)
	touch $@

# Skew and port register spread after the tree and after routing
check-clocks: $(ECO_DB)
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/4_cts_clock.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/5_routed_clock.txt
	$(PYTHON) scripts/clock_report.py $(ROUTE_REPORTS)/6_eco_clock.txt

# The clock check must fail on a register moved off the mean
test-clock-report:
	$(PYTHON) scripts/clock_report.py --self-test $(ROUTE_REPORTS)/5_routed_clock.txt

# SLVT share of the final layout: the clock tree stage swaps most of placement's SLVT repair buffers and the later
# stages add cells, so the cap binds the signed-off layout, not the placed one
check-slvt-final: $(FINAL_DEF)
	$(PYTHON) scripts/slvt_share.py $(FINAL_DEF)

# Pins of the final layout and of its abstract against the pin plan
check-pins-final: $(FINAL_DEF) $(NETLIST) $(HANDOFF_STAMP)
	$(PYTHON) scripts/check_pin_order.py --plan $(PIN_PLAN) --def $(FINAL_DEF) --netlist $(NETLIST) --lef $(HANDOFF_DIR)/ilminster_rfe.lef \
	  $(PIN_REFERENCE_ARGS)

# Scan chains and memory test map of the hand-off against its own netlist
HANDOFF_NETLIST = $(HANDOFF_DIR)/ilminster_rfe.v
HANDOFF_TESTS = build/handoff_tests
.PHONY: check-handoff-maps check-handoff-maps-selftest
check-handoff-maps: $(HANDOFF_STAMP)
	$(PYTHON) scripts/check_scan_chains.py --netlist $(HANDOFF_NETLIST) --chains $(HANDOFF_DIR)/scan_chains.txt
	$(PYTHON) scripts/check_mbist_map.py --netlist $(HANDOFF_NETLIST) --map $(HANDOFF_DIR)/mbist_map.txt --rtl-dir rtl

# Both map checks must fail on broken copies of the hand-off maps
check-handoff-maps-selftest: $(HANDOFF_STAMP)
	$(PYTHON) scripts/check_scan_chains.py --self-test --netlist $(HANDOFF_NETLIST) --chains $(HANDOFF_DIR)/scan_chains.txt \
	  --work $(HANDOFF_TESTS)
	$(PYTHON) scripts/check_mbist_map.py --self-test --netlist $(HANDOFF_NETLIST) --map $(HANDOFF_DIR)/mbist_map.txt \
	  --rtl-dir rtl --work $(HANDOFF_TESTS)

# Static drop report for chip integration, with information runs at coarser bump pitches
# A coarse run reads a copy of the sign-off configuration with only its sources include swapped, because included files can't override one another's sources.
# A coarse run may fail the drop limit (exit 1) and still hold its figures, and ir_report.py fails on a check that did not run.
# The sign-off grid and the coarse grids run side by side, and only the sign-off grid must pass.
# The DEF's digest is compared after the runs, because the sign-off command records its inputs' digests only at the end of a run.
IR_RUN = build/signoff-ir-report
POWER_SOURCES ?= signoff/power_sources.toml
IR_PITCHES = 50 80 160
.PHONY: ir-report
ir-report:
	mkdir -p $(HANDOFF_DIR) $(IR_RUN)-pitch
	sha256sum $(FINAL_DEF) > $(IR_RUN)-pitch/final.def.sha256
	for pitch in $(IR_PITCHES); do \
	  folder=$(IR_RUN)-pitch/$$pitch; \
	  mkdir -p $$folder; \
	  $(PYTHON) scripts/bump_sources.py $(FINAL_DEF) --pitch $$pitch --output $$folder/power_sources.toml; \
	  sed "s|\"$(POWER_SOURCES)\"|\"$$folder/power_sources.toml\"|" $(SIGNOFF_CONFIG) > $$folder/ilminster_rfe.toml; \
	  grep -q "\"$$folder/power_sources.toml\"" $$folder/ilminster_rfe.toml || { echo "no sources include in $(SIGNOFF_CONFIG)"; exit 1; }; \
	done
	signoff run $(SIGNOFF_CONFIG) --only ir --out $(IR_RUN) > $(IR_RUN)-pitch/40.log 2>&1 & runs="$$!:40"; \
	for pitch in $(IR_PITCHES); do \
	  signoff run $(IR_RUN)-pitch/$$pitch/ilminster_rfe.toml --only ir --out $(IR_RUN)-$$pitch > $(IR_RUN)-pitch/$$pitch.log 2>&1 & \
	  runs="$$runs $$!:$$pitch"; \
	done; \
	failed=0; for run in $$runs; do \
	  status=0; wait $${run%%:*} || status=$$?; pitch=$${run##*:}; \
	  echo "ir-report: run at $$pitch um pitch ended with exit status $$status"; tail -3 $(IR_RUN)-pitch/$$pitch.log; \
	  if [ $$pitch = 40 ] && [ $$status -ne 0 ]; then failed=1; fi; \
	  if [ $$status -gt 1 ]; then failed=1; fi; \
	done; test $$failed -eq 0
	sha256sum --check --quiet $(IR_RUN)-pitch/final.def.sha256 || { echo "$(FINAL_DEF) changed during the runs"; exit 1; }
	$(PYTHON) scripts/ir_report.py --config $(SIGNOFF_CONFIG) --run $(IR_RUN) \
	  $(foreach pitch,$(IR_PITCHES),--coarse $(pitch) $(IR_RUN)-pitch/$(pitch)/ilminster_rfe.toml $(IR_RUN)-$(pitch)) \
	  --text $(HANDOFF_DIR)/ir_report.txt --picture $(HANDOFF_DIR)/ir_drop.png

# Worst points of the static drop in a sign-off output folder, with the power around each and the drop along
# the row; IR_HOTSPOTS_RUN names the folder (build/signoff/NAME after a whole sign-off, or $(IR_RUN))
IR_HOTSPOTS_RUN ?= $(IR_RUN)
.PHONY: ir-hotspots ir-hotspots-selftest
ir-hotspots:
	$(PYTHON) scripts/ir_hotspots.py --supply 0.63 $(IR_HOTSPOTS_RUN)

ir-hotspots-selftest:
	$(PYTHON) scripts/ir_hotspots.py --self-test

# Picture of the routed layout, for the README
.PHONY: route-image
route-image: $(FINAL_DEF) flow/image.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) IMAGE=$(ROUTE_RESULTS)/routed.png $(DRAW) > $(ROUTE_RESULTS)/image_routed.log 2>&1 \
	  || (tail -20 $(ROUTE_RESULTS)/image_routed.log; false)
	cp $(ROUTE_RESULTS)/routed.png runs/routed.png
	convert runs/routed.png -resize 560x -colors 64 runs/routed_small.png

# Copy the text views that integration reads into handoff/, for a commit; the sign-off proves them equal to a rebuild
HANDOFF_VIEWS = ilminster_rfe.lef ilminster_rfe_ss.lib ilminster_rfe_ff.lib scan_chains.txt mbist_map.txt ir_report.txt ir_drop.png
.PHONY: handoff-views
handoff-views:
	mkdir -p handoff
	for view in $(HANDOFF_VIEWS); do cp $(HANDOFF_DIR)/$$view handoff/$$view; done
