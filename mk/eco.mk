# Release 1.1: the host fence change, as a patch on a copy of release 1.0's sources and on its routed database

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_FLOW = $(ECO_BUILD)/flow
ECO_PATCH = eco/host_fence.patch
ECO_STAMP = $(ECO_SRC)/.applied
ECO_SIGNOFF_CONFIG = signoff/ilminster_rfe_1_1.toml
ECO_RTL_SOURCES = $(ECO_SRC)/rtl/rfe_pkg.sv $(filter-out $(ECO_SRC)/rtl/rfe_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES)))
ECO_START_DIGEST = fd84c4163ce88ca77934a70414a8bd20

# The same make, on the 1.1 sources and folders, for synthesis, the stages after the ECO stage and the hand-off
ECO_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 FLOW_DIR=$(ECO_FLOW) ROUTE_RESULTS=$(ECO_FLOW) \
  LIB_DIR=$(LIB_DIR) SYN_DIR=$(ECO_BUILD)/syn HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_TESTS=$(ECO_BUILD)/handoff_tests \
  NETSIM_DIR=$(ECO_BUILD)/netsim IR_RUN=$(ECO_BUILD)/signoff-ir-report SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
  RTL_SOURCES="$(ECO_RTL_SOURCES)" ENABLE_DIR=$(ECO_BUILD)/enable ENABLE_RTL="$(ECO_ENABLE_RTL)" \
  ENABLE_BENCH="$(ECO_ENABLE_BENCH)"
ECO_ENABLE_RTL = $(ECO_RTL_SOURCES) $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/sim/*.sv)))
ECO_ENABLE_BENCH = $(ECO_SRC)/tb/rfe_tb_pkg.sv $(ECO_SRC)/tb/ilminster_rfe_tb.sv tests/enable/macro_enable_monitor.sv \
  tests/enable/macro_enable_bind.sv

ifndef ECO_INNER

.PHONY: eco-src eco-synth eco-patch eco-final eco-handoff eco-bench-signoff eco-test-model eco-links eco-links-selftest \
  check-clock-source check-clock-source-selftest eco-own-checks eco-handoff-views

# The layout runs of the ECO take the eight threads of the stages after placement
$(ECO_FLOW)/5_patched.odb $(ECO_FLOW)/6_eco.odb eco-links eco-links-selftest: private THREADS = $(ROUTE_THREADS)

# Copy the sources of release 1.0 and apply the change
eco-src: $(ECO_STAMP)
$(ECO_STAMP): $(ECO_PATCH) $(RTL_SOURCES) $(wildcard tb/*.sv) $(wildcard model/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < $(ECO_PATCH)
	touch $@

# Synthesis of the changed RTL, which equivalence holds the patched layout to
eco-synth: $(ECO_STAMP)
	$(ECO_MAKE) synth

# Patch the routed database of release 1.0 and route the touched nets
eco-patch: $(ECO_FLOW)/5_patched.odb
$(ECO_FLOW)/5_patched.odb: $(FINAL_DEF) eco/host_fence.tcl flow/route_common.tcl flow/settings.tcl
	mkdir -p $(ECO_FLOW)/reports
	$(ROUTE_ENV) RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports ECO_START=$(FINAL_DB) \
	  ECO_START_DEF=$(FINAL_DEF) ECO_START_DIGEST=$(ECO_START_DIGEST) ECO_START_CHAINS=$(FLOW_DIR)/scan_chains_cts.txt \
	  $(LAYOUT) eco/host_fence.tcl > $(ECO_FLOW)/patch.log 2>&1 || (tail -20 $(ECO_FLOW)/patch.log; false)
	grep -E "^(start|port|patch):" $(ECO_FLOW)/patch.log

# ECO stage on the patched database: repairs only where its reports call for them
$(ECO_FLOW)/6_eco.odb: $(ECO_FLOW)/5_patched.odb flow/eco.tcl flow/route_common.tcl flow/route_clocks.tcl
	$(ROUTE_ENV) RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports ECO_INPUT=5_patched \
	  $(LAYOUT) flow/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 || (tail -20 $(ECO_FLOW)/eco.log; false)
	grep "^ECO:" $(ECO_FLOW)/eco.log
	cat $(ECO_FLOW)/reports/6_eco_input_timing.txt $(ECO_FLOW)/reports/6_eco_timing.txt

# Final database, timing by mode and GDS, by the stages of release 1.0
eco-final: $(ECO_FLOW)/final.gds
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/6_eco.odb flow/finish.tcl flow/route_report.tcl flow/route_gds.py
	rm -f $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds
	$(ECO_MAKE) -o $(ECO_FLOW)/6_eco.odb final

# Hand-off views of release 1.1
eco-handoff: $(ECO_FLOW)/final.gds $(ECO_STAMP)
	$(ECO_MAKE) -o $(ECO_FLOW)/6_eco.odb -o $(ECO_FLOW)/final.odb handoff

# Timing of the new registers' scan links in shift mode, which must hold at both corners
ECO_LINK_ENV = $(ROUTE_ENV) RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports
eco-links: $(ECO_FLOW)/final.gds
	$(ECO_LINK_ENV) $(LAYOUT) eco/report_links.tcl > $(ECO_FLOW)/links.log 2>&1 || (tail -20 $(ECO_FLOW)/links.log; false)
	grep "^scan links" $(ECO_FLOW)/links.log

# The link report must refuse release 1.0's layout, which has no host fence registers
eco-links-selftest:
	mkdir -p $(ECO_BUILD)/links_selftest
	status=0; $(ROUTE_ENV) REPORTS_DIR=$(ECO_BUILD)/links_selftest $(LAYOUT) eco/report_links.tcl \
	  > $(ECO_BUILD)/links_selftest/links.log 2>&1 || status=$$?; \
	  grep "no cause bit 3 register for port 0" $(ECO_BUILD)/links_selftest/links.log; \
	  test $$status -ne 0 && echo "eco-links-selftest: the report fails on release 1.0 as it should"

# The new registers must be clocked from the ungated leaf of cause bit 0 of their port
ECO_CLOCKED = $(foreach port,0 1 2,--register 'u_port_control.fence_cause[$(port)][3]$$_DFFE_PP_=u_port_control.fence_cause[$(port)][0]$$_DFFE_PP_')
check-clock-source: $(ECO_FLOW)/final.gds
	$(PYTHON) scripts/check_clock_source.py --netlist $(ECO_FLOW)/final.v $(ECO_CLOCKED)

check-clock-source-selftest: $(ECO_FLOW)/final.gds
	$(PYTHON) scripts/check_clock_source.py --self-test --netlist $(ECO_FLOW)/final.v $(ECO_CLOCKED)

# Reference model of release 1.1
eco-test-model: $(ECO_STAMP)
	$(PYTHON) -m pytest -q $(ECO_SRC)/model

# The project's own checks on release 1.1: pins, hand-off maps, netlist simulation, macro enables, and the clocks and
# scan links of the new registers
eco-own-checks: eco-handoff
	$(ECO_MAKE) -o $(ECO_FLOW)/6_eco.odb -o $(ECO_FLOW)/final.odb check-slvt-final check-pins-final check-handoff-maps \
	  check-handoff-maps-selftest netsim enable-check
	$(MAKE) --no-print-directory check-clock-source check-clock-source-selftest eco-links eco-links-selftest

# Copy the hand-off views of release 1.1 into handoff/1.1, for a commit; the sign-off proves them equal to a rebuild
eco-handoff-views:
	mkdir -p handoff/1.1
	for view in $(HANDOFF_VIEWS); do cp $(ECO_BUILD)/handoff/$$view handoff/1.1/$$view; done

# Picture of the ECO's region with the added cells highlighted, for the run record
.PHONY: eco-image
eco-image: $(ECO_FLOW)/final.def flow/image_eco.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_FLOW)/final.def CELLS=$(ECO_FLOW)/reports/5_patch_cells.txt \
	  IMAGE=$(ECO_BUILD)/eco_region.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image_eco.tcl \
	  > $(ECO_BUILD)/image_eco.log 2>&1 || (tail -20 $(ECO_BUILD)/image_eco.log; false)
	grep "^image_eco:" $(ECO_BUILD)/image_eco.log
	convert $(ECO_BUILD)/eco_region.png -colors 64 runs/eco_region.png
	convert $(ECO_BUILD)/eco_region.png -resize 560x -colors 64 runs/eco_region_small.png

# Lock, design description and bench of release 1.1, with mutants and coverage
eco-bench-signoff: $(ECO_STAMP)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-eco-bench

endif
