# Release 1.1: the host fence change, as a patch on a copy of release 1.0's sources, synthesized and laid out by
# release 1.0's flow scripts and settings, with release 1.0's outline and pins, in its own build folder

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_FLOW = $(ECO_BUILD)/flow
ECO_PATCH = eco/host_fence.patch
ECO_STAMP = $(ECO_SRC)/.applied
ECO_SIGNOFF_CONFIG = signoff/ilminster_rfe_1_1.toml
ECO_RTL_SOURCES = $(ECO_SRC)/rtl/rfe_pkg.sv $(filter-out $(ECO_SRC)/rtl/rfe_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES)))

# The same make, on the 1.1 sources and folders
ECO_MAKE = $(MAKE) --no-print-directory ECO_INNER=1 FLOORPLAN_KEY=floorplan-1.1 FLOW_DIR=$(ECO_FLOW) ROUTE_RESULTS=$(ECO_FLOW) \
  LIB_DIR=$(LIB_DIR) SYN_DIR=$(ECO_BUILD)/syn HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_TESTS=$(ECO_BUILD)/handoff_tests \
  NETSIM_DIR=$(ECO_BUILD)/netsim IR_RUN=$(ECO_BUILD)/signoff-ir-report SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
  RTL_SOURCES="$(ECO_RTL_SOURCES)" ENABLE_DIR=$(ECO_BUILD)/enable ENABLE_RTL="$(ECO_ENABLE_RTL)" \
  ENABLE_BENCH="$(ECO_ENABLE_BENCH)"
ECO_ENABLE_RTL = $(ECO_RTL_SOURCES) $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/sim/*.sv)))
ECO_ENABLE_BENCH = $(ECO_SRC)/tb/rfe_tb_pkg.sv $(ECO_SRC)/tb/ilminster_rfe_tb.sv tests/enable/macro_enable_monitor.sv \
  tests/enable/macro_enable_bind.sv tests/enable/internal_rules_monitor.sv tests/enable/internal_rules_bind.sv
ECO_LAYOUT_DONE = -o $(ECO_FLOW)/6_eco.odb -o $(ECO_FLOW)/final.odb

ifndef ECO_INNER

.PHONY: eco-src eco-synth eco-final eco-handoff eco-bench-signoff eco-test-model eco-own-checks eco-handoff-views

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

# Synthesis of the 1.1 sources
eco-synth: $(ECO_STAMP)
	$(ECO_MAKE) synth

# Release 1.1 to GDS
eco-final: $(ECO_STAMP)
	$(ECO_MAKE) final

# Hand-off views of release 1.1
eco-handoff: eco-final
	$(ECO_MAKE) $(ECO_LAYOUT_DONE) handoff

# Reference model of release 1.1
eco-test-model: $(ECO_STAMP)
	$(PYTHON) -m pytest -q $(ECO_SRC)/model

# The project's own checks on release 1.1: outline, SLVT share of the placed and the final DEF, port register
# spread, pins of the placed and final DEF and of the LEF against release 1.0's abstract, scan chains, memory test
# map, netlist simulations and macro enables
eco-own-checks: eco-handoff
	$(ECO_MAKE) $(ECO_LAYOUT_DONE) check-floorplan check-slvt check-slvt-final check-clocks check-pins check-pins-selftest \
	  check-pins-final check-handoff-maps check-handoff-maps-selftest netsim enable-check

# Copy the hand-off views of release 1.1 into handoff/1.1, for a commit; the sign-off proves them equal to a rebuild
eco-handoff-views:
	mkdir -p handoff/1.1
	for view in $(HANDOFF_VIEWS); do cp $(ECO_BUILD)/handoff/$$view handoff/1.1/$$view; done

# Lock, design description and bench of release 1.1, with mutants and coverage
eco-bench-signoff: $(ECO_STAMP)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-eco-bench

endif
