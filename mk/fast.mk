# Release 3.0, the speed grade: release 1.1's function at 1.000 GHz in release 1.0's outline and pins, synthesized
# and laid out anew by the same flow scripts with the speed grade's settings and constraints, in its own build folder

FAST_BUILD = build/fast
FAST_FLOW = $(FAST_BUILD)/flow
FAST_SETTINGS = flow/settings_fast.tcl
FAST_SIGNOFF_CONFIG = signoff/ilminster_rfe_fast.toml
FAST_NETLIST = $(FAST_BUILD)/syn/ilminster_rfe.v

# The same make, with the speed grade's settings and folders, on the 1.1 sources
FAST_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 COMPACT_INNER=1 FAST_INNER=1 FLOORPLAN_KEY=floorplan-3.0 SETTINGS=$(FAST_SETTINGS) \
  PIN_PLAN=release-1.0 PIN_REFERENCE=handoff/ilminster_rfe.lef FLOW_DIR=$(FAST_FLOW) ROUTE_RESULTS=$(FAST_FLOW) LIB_DIR=$(LIB_DIR) SYN_DIR=$(FAST_BUILD)/syn \
  HANDOFF_DIR=$(FAST_BUILD)/handoff HANDOFF_TESTS=$(FAST_BUILD)/handoff_tests NETSIM_DIR=$(FAST_BUILD)/netsim \
  IR_RUN=$(FAST_BUILD)/signoff-ir-report SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) RTL_SOURCES="$(ECO_RTL_SOURCES)" \
  ENABLE_DIR=$(FAST_BUILD)/enable ENABLE_RTL="$(ECO_ENABLE_RTL)" ENABLE_BENCH="$(ECO_ENABLE_BENCH)" \
  EQUIV_DIR=$(FAST_BUILD)/equiv POWER_SOURCES=signoff/power_sources.toml NETSIM_FUNC_PERIOD=1.0 \
  EARLY_OUT=$(FAST_BUILD)/signoff-early
FAST_FINAL_DEF = $(FAST_FLOW)/final.def
FAST_LAYOUT_DONE = -o $(FAST_FLOW)/6_eco.odb -o $(FAST_FLOW)/final.odb

ifndef FAST_INNER

.PHONY: signoff-fast fast-own-checks fast-synth fast-place fast-cts fast-route fast-final fast-handoff fast-own-checks fast-equiv fast-lock fast-ci \
  fast-image fast-handoff-views fast-paths signoff-fast

# Synthesis of the 1.1 sources at the 1.000 ns period, cells counted by unit
fast-synth: $(ECO_STAMP)
	$(FAST_MAKE) synth

# Floorplan and placement
fast-place: $(ECO_STAMP)
	$(FAST_MAKE) place

# Clock tree, with the constraints read after the tree
fast-cts: $(ECO_STAMP)
	$(FAST_MAKE) cts

# Routing
fast-route: $(ECO_STAMP)
	$(FAST_MAKE) route

# The speed grade to GDS
fast-final: $(ECO_STAMP)
	$(FAST_MAKE) final

# Hand-off views of the speed grade
fast-handoff: fast-final
	$(FAST_MAKE) $(FAST_LAYOUT_DONE) handoff

# Equivalence of the speed grade's placed netlist with the 1.1 RTL
fast-equiv: fast-place
	$(FAST_MAKE) equiv

# The project's own checks on the speed grade: outline and die area, SLVT share of the placed and the final DEF, port
# register spread, pins of the placed and final DEF and of the LEF against the pin plan and against release 1.0's
# abstract, scan chains, memory test map, netlist simulations and macro enables
fast-own-checks: fast-handoff
	$(FAST_MAKE) $(FAST_LAYOUT_DONE) check-floorplan check-slvt check-slvt-final check-clocks check-pins check-pins-selftest \
	  check-pins-final check-handoff-maps check-handoff-maps-selftest netsim enable-check

# Whole sign-off of the speed grade alone, with the release bars, its memory and disk sampled
signoff-fast: fast-own-checks
	rm -rf $(FAST_BUILD)/signoff-ir-report*
	$(PYTHON) scripts/usage_monitor.py --log build/signoff-usage-fast.log --disk build/ -- \
	  signoff run $(FAST_SIGNOFF_CONFIG) --release

# Lock check of the speed grade's configuration
fast-lock: $(ECO_STAMP)
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock --out build/signoff-fast-lock

# What CI runs of the speed grade: its synthesis at the 1.000 ns period, its flow through global placement with the
# floorplan check and the pin checks against the plan and against release 1.0's abstract, the equivalence of the
# placed netlist with the 1.1 RTL, and the early sign-off of the placed DEF
fast-ci: $(ECO_STAMP)
	$(FAST_MAKE) synth place check-floorplan check-pins check-pins-selftest equiv early

# Picture of the routed speed grade
fast-image: fast-final
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FAST_FINAL_DEF) IMAGE=$(FAST_FLOW)/routed.png $(DRAW) \
	  > $(FAST_FLOW)/image_routed.log 2>&1 || (tail -20 $(FAST_FLOW)/image_routed.log; false)
	cp $(FAST_FLOW)/routed.png runs/fast_routed.png
	convert runs/fast_routed.png -resize 480x -colors 64 runs/fast_routed_small.png

# Copy the hand-off views of the speed grade into handoff/fast, for a commit
fast-handoff-views:
	mkdir -p handoff/fast
	for view in $(HANDOFF_VIEWS); do cp $(FAST_BUILD)/handoff/$$view handoff/fast/$$view; done

# Worst setup and hold paths after routing and after the ECO stage, for the closure record
fast-paths:
	for stage in 5_routed final; do \
	  $(ROUTE_ENV) SETTINGS=$(FAST_SETTINGS) CONSTRAINTS_DIR=constraints/fast RESULTS_DIR=$(FAST_FLOW) \
	    REPORTS_DIR=$(FAST_FLOW)/reports STAGE_DB=$$stage $(LAYOUT) flow/report_paths.tcl \
	    > $(FAST_FLOW)/paths_$$stage.log 2>&1 || { tail -20 $(FAST_FLOW)/paths_$$stage.log; exit 1; }; \
	done
	grep -h -m1 "slack" $(FAST_FLOW)/reports/*_paths_*.rpt

endif

ifndef FAST_INNER
# Correlation of the flow's final timing with a sign-off run of the speed grade, at the 20 worst setup and hold
# endpoints of each corner in func; FAST_CORRELATION_RUN is the run's folder
FAST_CORRELATION_RUN ?= build/signoff/ilminster_rfe_fast
FAST_CORRELATION_DIR = $(FAST_BUILD)/correlation
FAST_CORRELATION_FACTS = $(FAST_CORRELATION_RUN)/timing/func/SS/sta.tsv $(FAST_CORRELATION_RUN)/timing/func/FF/sta.tsv
.PHONY: fast-correlation fast-ends
fast-correlation:
	mkdir -p $(FAST_CORRELATION_DIR)
	$(PYTHON) scripts/timing_correlation.py pick --corners SS FF --facts $(FAST_CORRELATION_FACTS) --count 20 \
	  --output $(FAST_CORRELATION_DIR)/endpoints.txt
	$(ROUTE_ENV) SETTINGS=$(FAST_SETTINGS) CONSTRAINTS_DIR=constraints/fast RESULTS_DIR=$(FAST_FLOW) \
	  REPORTS_DIR=$(FAST_CORRELATION_DIR) ENDPOINTS=$(FAST_CORRELATION_DIR)/endpoints.txt \
	  OUTPUT=$(FAST_CORRELATION_DIR)/flow.txt $(LAYOUT) flow/correlate.tcl \
	  > $(FAST_CORRELATION_DIR)/flow.log 2>&1 || (tail -20 $(FAST_CORRELATION_DIR)/flow.log; false)
	$(PYTHON) scripts/timing_correlation.py table --corners SS FF --facts $(FAST_CORRELATION_FACTS) \
	  --endpoints $(FAST_CORRELATION_DIR)/endpoints.txt --flow $(FAST_CORRELATION_DIR)/flow.txt --names Flow \
	  | tee $(FAST_CORRELATION_DIR)/table.rst

# Setup ends below 0 and 30 ps by class and unit: after the tree (before and after its repair), at global route,
# after detailed routing and after the ECO stage, from the flow's end lists
FAST_END_STAGES = 4_cts_built 4_cts 5_global 5_routed 6_eco
fast-ends:
	for stage in $(FAST_END_STAGES); do \
	  $(PYTHON) scripts/end_classes.py $(FAST_FLOW)/reports/$${stage}_ends_ss.txt || exit 1; \
	done
endif

ifndef FAST_INNER
# Each interface's worst setup hop at SS net of the clock tree, on the flow's extraction of the final layout
.PHONY: fast-port-hops
fast-port-hops:
	$(ROUTE_ENV) SETTINGS=$(FAST_SETTINGS) CONSTRAINTS_DIR=constraints/fast RESULTS_DIR=$(FAST_FLOW) \
	  REPORTS_DIR=$(FAST_FLOW)/reports STAGE_DB=final $(LAYOUT) flow/report_port_hops.tcl \
	  > $(FAST_FLOW)/port_hops.log 2>&1 || (tail -20 $(FAST_FLOW)/port_hops.log; false)
	cat $(FAST_FLOW)/reports/final_port_hops.txt
endif
