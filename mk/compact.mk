# Release 2.0, the compact derivative: release 1.1's function, the 1.1 netlist, on its own outline, by the same flow
# scripts with the compact settings, in its own build folder

COMPACT_BUILD = build/compact
COMPACT_FLOW = $(COMPACT_BUILD)/flow
COMPACT_SETTINGS = flow/settings_compact.tcl
COMPACT_SIGNOFF_CONFIG = signoff/ilminster_rfe_compact.toml

# The same make, with the compact settings and folders, on the netlist synthesized from the 1.1 sources
COMPACT_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 COMPACT_INNER=1 SETTINGS=$(COMPACT_SETTINGS) PIN_PLAN=compact \
  FLOW_DIR=$(COMPACT_FLOW) ROUTE_RESULTS=$(COMPACT_FLOW) LIB_DIR=$(LIB_DIR) SYN_DIR=$(ECO_BUILD)/syn \
  HANDOFF_DIR=$(COMPACT_BUILD)/handoff HANDOFF_TESTS=$(COMPACT_BUILD)/handoff_tests NETSIM_DIR=$(COMPACT_BUILD)/netsim \
  IR_RUN=$(COMPACT_BUILD)/signoff-ir-report SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) RTL_SOURCES="$(ECO_RTL_SOURCES)" \
  ENABLE_DIR=$(COMPACT_BUILD)/enable ENABLE_RTL="$(ECO_ENABLE_RTL)" ENABLE_BENCH="$(ECO_ENABLE_BENCH)"

ifndef COMPACT_INNER

.PHONY: compact-place compact-final compact-shapes

# Floorplan and placement of the compact design
compact-place: $(ECO_STAMP)
	$(COMPACT_MAKE) place

# The compact design to GDS
compact-final: $(ECO_STAMP)
	$(COMPACT_MAKE) final

# Both shapes of the plan to global route, side by side, each in a folder of its own: placement, a global route
# of the placed design, the clock tree and the routing stage's global route with its timing and congestion map
COMPACT_SHAPES = stacked rows
compact-shapes: $(ECO_STAMP)
	$(ECO_MAKE) synth
	for shape in $(COMPACT_SHAPES); do \
	  folder=$(COMPACT_BUILD)/shape_$$shape; \
	  ( MACRO_ARRANGEMENT=$$shape $(COMPACT_MAKE) FLOW_DIR=$$folder ROUTE_RESULTS=$$folder THREADS=4 ROUTE_THREADS=4 \
	      place congestion cts > $$folder.log 2>&1 \
	    && $(PYTHON) flow/route_map.py --def $$folder/3_placed.def --congestion $$folder/reports/congestion.rpt \
	      --lef-dir $(PLATFORM_DIR)/lef --out $$folder/congestion_placed.png >> $$folder.log 2>&1 \
	    && { MACRO_ARRANGEMENT=$$shape GLOBAL_ONLY=1 $(ROUTE_ENV) SETTINGS=$(COMPACT_SETTINGS) RESULTS_DIR=$$folder \
	      REPORTS_DIR=$$folder/reports $(LAYOUT) flow/route.tcl > $$folder/global.log 2>&1; \
	      $(PYTHON) flow/route_map.py --def $$folder/4_cts.def --congestion $$folder/reports/5_global_congestion.rpt \
	      --lef-dir $(PLATFORM_DIR)/lef --out $$folder/congestion_global.png >> $$folder.log 2>&1; }; \
	    echo "compact-shapes: $$shape ended with status $$?" ) & \
	done; wait
	for shape in $(COMPACT_SHAPES); do \
	  folder=$(COMPACT_BUILD)/shape_$$shape; echo "== $$shape"; \
	  grep -A12 "Final congestion report" $$folder/congestion.log | tail -11; \
	  grep -h "Tightest area" $$folder/congestion.log; cat $$folder/reports/timing_func.txt; \
	  grep -h "global routing" $$folder/global.log || tail -5 $$folder/global.log; \
	  grep -A12 "Final congestion report" $$folder/global.log | tail -11; \
	  cat $$folder/reports/5_global_timing.txt 2>/dev/null || true; \
	done

endif
