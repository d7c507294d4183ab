# Release 2.0, the compact derivative: release 1.1's function, the 1.1 netlist, on its own outline, by the same flow
# scripts with the compact settings, in its own build folder

COMPACT_BUILD = build/compact
COMPACT_FLOW = $(COMPACT_BUILD)/flow
COMPACT_SETTINGS = flow/settings_compact.tcl
COMPACT_SIGNOFF_CONFIG = signoff/ilminster_rfe_compact.toml

# The same make, with the compact settings and folders, on the netlist synthesized from the 1.1 sources
COMPACT_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 COMPACT_INNER=1 FLOORPLAN_KEY=floorplan-2.0 SETTINGS=$(COMPACT_SETTINGS) PIN_PLAN=compact PIN_REFERENCE= \
  FLOW_DIR=$(COMPACT_FLOW) ROUTE_RESULTS=$(COMPACT_FLOW) LIB_DIR=$(LIB_DIR) SYN_DIR=$(ECO_BUILD)/syn \
  HANDOFF_DIR=$(COMPACT_BUILD)/handoff HANDOFF_TESTS=$(COMPACT_BUILD)/handoff_tests NETSIM_DIR=$(COMPACT_BUILD)/netsim \
  IR_RUN=$(COMPACT_BUILD)/signoff-ir-report SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) RTL_SOURCES="$(ECO_RTL_SOURCES)" \
  ENABLE_DIR=$(COMPACT_BUILD)/enable ENABLE_RTL="$(ECO_ENABLE_RTL)" ENABLE_BENCH="$(ECO_ENABLE_BENCH)" \
  EQUIV_DIR=$(COMPACT_BUILD)/equiv POWER_SOURCES=signoff/power_sources_compact.toml \
  EARLY_OUT=$(COMPACT_BUILD)/signoff-early
COMPACT_FINAL_DEF = $(COMPACT_FLOW)/final.def
COMPACT_LAYOUT_DONE = -o $(COMPACT_FLOW)/6_eco.odb -o $(COMPACT_FLOW)/final.odb

ifndef COMPACT_INNER

.PHONY: compact-place compact-final compact-shapes compact-handoff compact-own-checks compact-channels compact-image \
  compact-handoff-views compact-power-sources compact-equiv compact-ci signoff-compact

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

# The routing stage in full on both shapes, after compact-shapes, side by side
.PHONY: compact-shapes-route
compact-shapes-route:
	for shape in $(COMPACT_SHAPES); do \
	  folder=$(COMPACT_BUILD)/shape_$$shape; \
	  ( MACRO_ARRANGEMENT=$$shape $(COMPACT_MAKE) FLOW_DIR=$$folder ROUTE_RESULTS=$$folder ROUTE_THREADS=6 -o $$folder/4_cts.odb \
	      route > $$folder.route.log 2>&1; echo "compact-shapes-route: $$shape ended with status $$?" ) & \
	done; wait
	for shape in $(COMPACT_SHAPES); do \
	  folder=$(COMPACT_BUILD)/shape_$$shape; echo "== $$shape"; \
	  grep -h "global routing\|detailed routing left" $$folder/route.log; \
	  cat $$folder/reports/5_global_repaired_timing.txt $$folder/reports/5_routed_timing.txt 2>/dev/null || true; \
	done

# Feed points of the compact die's bumps, from its routed layout
compact-power-sources: compact-final
	$(PYTHON) scripts/bump_sources.py $(COMPACT_FINAL_DEF) --output signoff/power_sources_compact.toml

# Hand-off views of the compact design
compact-handoff: compact-final
	$(COMPACT_MAKE) $(COMPACT_LAYOUT_DONE) handoff

# Standard-cell density in each channel of the compact floorplan, after placement
compact-channels: compact-place
	$(PYTHON) scripts/channel_density.py --channels $(COMPACT_FLOW)/reports/channels.txt --def $(COMPACT_FLOW)/3_placed.def \
	  --lef-dir $(PLATFORM_DIR)/lef --halo 2.16 --margin 2.16 | tee $(COMPACT_FLOW)/reports/channel_density.txt

# Equivalence of the compact placed netlist with the 1.1 RTL
compact-equiv: compact-place
	$(COMPACT_MAKE) equiv

# The project's own checks on the compact design: outline, utilization, SLVT share, port register spread, pin order of
# the placed and final DEF and of the LEF, channel density, scan chains, memory test map, netlist simulations and
# macro enables
compact-own-checks: compact-handoff
	$(COMPACT_MAKE) $(COMPACT_LAYOUT_DONE) check-floorplan check-slvt check-slvt-final check-clocks check-pins check-pins-selftest \
	  check-pins-final check-handoff-maps check-handoff-maps-selftest netsim enable-check
	$(MAKE) --no-print-directory compact-channels

# Lock check of the compact configuration
.PHONY: compact-lock
compact-lock: $(ECO_STAMP)
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock --out build/signoff-compact-lock

# What CI runs of the compact design: its flow through global placement, floorplan and pin checks, equivalence, and
# the early sign-off of the placed DEF
compact-ci: $(ECO_STAMP)
	$(COMPACT_MAKE) place check-floorplan check-pins check-pins-selftest equiv early
	$(MAKE) --no-print-directory compact-channels

# Copy the hand-off views of the compact design into handoff/compact, for a commit
compact-handoff-views:
	mkdir -p handoff/compact
	for view in $(HANDOFF_VIEWS); do cp $(COMPACT_BUILD)/handoff/$$view handoff/compact/$$view; done

# Picture of the routed compact layout, for the README
compact-image: compact-final
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(COMPACT_FINAL_DEF) IMAGE=$(COMPACT_FLOW)/routed.png $(DRAW) \
	  > $(COMPACT_FLOW)/image_routed.log 2>&1 || (tail -20 $(COMPACT_FLOW)/image_routed.log; false)
	cp $(COMPACT_FLOW)/routed.png runs/compact_routed.png
	convert runs/compact_routed.png -resize 480x -colors 64 runs/compact_routed_small.png

# Correlation of the flow's final timing with a sign-off run of the compact layout, at the 20 worst setup and hold
# endpoints of each corner in func; CORRELATION_RUN is the run's folder
CORRELATION_RUN ?= build/signoff/ilminster_rfe_compact
CORRELATION_DIR = $(COMPACT_BUILD)/correlation
CORRELATION_FACTS = $(CORRELATION_RUN)/timing/func/SS/sta.tsv $(CORRELATION_RUN)/timing/func/FF/sta.tsv
.PHONY: compact-correlation
compact-correlation:
	mkdir -p $(CORRELATION_DIR)
	$(PYTHON) scripts/timing_correlation.py pick --corners SS FF --facts $(CORRELATION_FACTS) --count 20 \
	  --output $(CORRELATION_DIR)/endpoints.txt
	$(ROUTE_ENV) SETTINGS=$(COMPACT_SETTINGS) RESULTS_DIR=$(COMPACT_FLOW) REPORTS_DIR=$(CORRELATION_DIR) \
	  ENDPOINTS=$(CORRELATION_DIR)/endpoints.txt OUTPUT=$(CORRELATION_DIR)/flow.txt $(LAYOUT) flow/correlate.tcl \
	  > $(CORRELATION_DIR)/flow.log 2>&1 || (tail -20 $(CORRELATION_DIR)/flow.log; false)
	$(PYTHON) scripts/timing_correlation.py table --corners SS FF --facts $(CORRELATION_FACTS) \
	  --endpoints $(CORRELATION_DIR)/endpoints.txt --flow $(CORRELATION_DIR)/flow.txt --names Flow \
	  | tee $(CORRELATION_DIR)/table.rst

# Worst setup and hold paths of the compact layout after routing and after the ECO stage, for the closure record
.PHONY: compact-paths
compact-paths:
	for stage in 5_routed final; do \
	  $(ROUTE_ENV) SETTINGS=$(COMPACT_SETTINGS) RESULTS_DIR=$(COMPACT_FLOW) REPORTS_DIR=$(COMPACT_FLOW)/reports STAGE_DB=$$stage \
	    $(LAYOUT) flow/report_paths.tcl > $(COMPACT_FLOW)/paths_$$stage.log 2>&1 || { tail -20 $(COMPACT_FLOW)/paths_$$stage.log; exit 1; }; \
	done
	grep -h -m1 "slack" $(COMPACT_FLOW)/reports/*_paths_*.rpt

# Whole sign-off of the compact design alone, with the release bars
signoff-compact: compact-own-checks
	rm -rf $(COMPACT_BUILD)/signoff-ir-report*
	signoff run $(COMPACT_SIGNOFF_CONFIG) --release

endif
