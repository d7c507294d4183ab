# Equivalence of the netlists with the RTL

EQUIV_DIR = build/equiv
EQUIV_TOP = ilminster_rfe
EQUIV_RTL ?= $(RTL_SOURCES)
EQUIV_CLOCKS = clk
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL ?= 600

# The last netlist of the flow, and the synthesized one for the self-test
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_SELFTEST_NETLIST ?= $(NETLIST)

# Scan holds still in function, and the stitched chain ends have no match in the RTL
EQUIV_CONSTANTS = scan_en=0
EQUIV_REMOVED_PORTS = scan_out

# Slow-corner cells and the macros, which are compared at their pins
EQUIV_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib)) $(MACROS:%=$(LIB_DIR)/%.lib)

# Synthesis stages guide the search, and nothing in them is taken on trust
EQUIV_HINTS ?= $(wildcard $(SYNTH_STAGES))

EQUIV_REF = $(EQUIV_DIR)/ref/$(EQUIV_TOP).v

.PHONY: equiv equiv-synth equiv-selftest

# Reference from the RTL
$(EQUIV_REF): $(EQUIV_RTL) tools/equiv.mk $(LIB_DIR)/.unpacked
	@echo "equiv: writing the reference from $(words $(EQUIV_RTL)) RTL files"
	mkdir -p $(@D)
	gatesyn ref --top $(EQUIV_TOP) -G CONTEXTS=$(CONTEXTS) $(EQUIV_LIBS:%=--lib %) \
	  $(EQUIV_REMOVED_PORTS:%=--remove-port %) --findings $(@D)/findings.txt -o $@ $(EQUIV_RTL) \
	  > $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; false)
	@echo "equiv: reference findings other than names"
	@grep -v -E '^(wire|memory|module|file|box) ' $(@D)/findings.txt || echo "  none"

# Check one netlist in a real folder, with its inputs one folder below.
# Arguments: run name, netlist, expected exit status of the checker, further options of the copy.
define equiv_check
	@echo "equiv: $(1) run on $(2)"
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(EQUIV_REF) $(EQUIV_REF).boxes $(EQUIV_DIR)/$(1)/in/
	$(PYTHON) tools/equiv_netlist.py $(2) $(EQUIV_DIR)/$(1)/in/netlist.v --top $(EQUIV_TOP) \
	  $(EQUIV_REMOVED_PORTS:%=--remove-port %) $(4)
	$(if $(EQUIV_HINTS),cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/$(1)/in/stages)
	$(PYTHON) tools/equiv_job.py --folder $$(realpath -e $(EQUIV_DIR)/$(1)) --top $(EQUIV_TOP) \
	  --reference in/$(notdir $(EQUIV_REF)) --netlist in/netlist.v $(EQUIV_LIBS:%=--lib %) \
	  $(EQUIV_CLOCKS:%=--clock %) $(EQUIV_CONSTANTS:%=--constant %) $(if $(EQUIV_HINTS),--hints in/stages) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --output job.yaml
	@echo "equiv: $(1) running the equivalence checker, at most $(EQUIV_WALL) s"
	set -o pipefail; status=0; cd $$(realpath -e $(EQUIV_DIR)/$(1)) && \
	  timeout $$(( $(EQUIV_WALL) + 120 )) eqcheck --config job.yaml 2>&1 | tee run.log || status=$$?; \
	  echo "equiv: $(1) exit status $$status, expected $(3)"; \
	  grep -h -E "Verdict|Found difference|diagnosis: suspect" run.log | sed "s/^.*\] //" | head -4 || true; \
	  test $$status -eq $(3)
	@echo "equiv: $(1) passed"
endef

# Last netlist of the flow
equiv: $(EQUIV_REF) $(EQUIV_NETLIST)
	$(call equiv_check,final,$(EQUIV_NETLIST),0)

# Synthesized netlist
equiv-synth: $(EQUIV_REF) $(NETLIST)
	$(call equiv_check,synth,$(NETLIST),0)

# One gate changed, which the checker has to report as a difference
equiv-selftest: $(EQUIV_REF) $(EQUIV_SELFTEST_NETLIST)
	$(call equiv_check,selftest,$(EQUIV_SELFTEST_NETLIST),1,--mutate 0)
	@grep -q "NOT-EQUIVALENT" $(EQUIV_DIR)/selftest/run.log
	@echo "equiv: selftest saw the changed gate as a difference"
