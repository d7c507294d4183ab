# Netlist simulation: scan shift, X after reset, memory test

NETSIM_DIR = build/netsim
NETSIM_BENCH = tests/netlist/netlist_tb.sv
NETSIM_SCRIPTS = $(wildcard tests/netlist/*.py)
NETSIM_TIMEOUT ?= 1800

# The flow's last netlist with its chain list: the routed one, whose chains the clock tree stage ordered by
# leaf, where the routing stage is included, otherwise the placed one
NETSIM_NETLIST ?= $(or $(FINAL_NETLIST),$(PLACED_NETLIST))
NETSIM_CHAINS ?= $(if $(FINAL_NETLIST),$(FLOW_DIR)/scan_chains_cts.txt,$(FLOW_DIR)/scan_chains.txt)

# Kit cell models read in place, their L and SL twins, and the project's macro models
NETSIM_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
NETSIM_CELL_MODELS = $(sort $(wildcard $(NETSIM_CELL_DIR)/asap7sc7p5t_*.v)) $(NETSIM_CELL_DIR)/empty.v
NETSIM_MACRO_MODELS = $(MACROS:%=rtl/sim/%.sv)
NETSIM_MODELS = $(NETSIM_DIR)/models.f

# Four-state simulation of the netlist from X, without timing
NETSIM_SIM = poppy sim --top netlist_tb -nospecify --threads $(THREADS) --build-threads $(THREADS)

# Shift clock of the scan mode and the functional clock
NETSIM_SHIFT_PERIOD = 10
NETSIM_FUNC_PERIOD = 1.0666

# Memory planted with a stuck bit, and the fail map that it must give
NETSIM_FAULT_MACRO = u_egress_remote1.u_buffer2
NETSIM_FAULT_FAIL = 20000

.PHONY: netsim scan-sim xcheck xcheck-synth xcheck-netlist mbist-sim netsim-selftest

netsim: scan-sim xcheck mbist-sim

$(NETSIM_MODELS): $(NETSIM_CELL_MODELS) $(NETSIM_MACRO_MODELS) tests/netlist/kit_cells.py
	mkdir -p $(NETSIM_DIR)
	$(PYTHON) tests/netlist/kit_cells.py $(NETSIM_CELL_DIR) $(NETSIM_DIR)/kit_variants.v
	printf '%s\n' $(NETSIM_CELL_MODELS) $(NETSIM_DIR)/kit_variants.v $(NETSIM_MACRO_MODELS) > $@

# Run the bench on one netlist and compare its verdict with the expected one.
# Arguments: run name, netlist, bench arguments, expected verdict (PASS or FAIL).
define netsim_run
	@echo "netsim: $(1) on $(2), expecting $(4)"
	@mkdir -p $(NETSIM_DIR)/logs
	@set -o pipefail; status=0; \
	  timeout $(NETSIM_TIMEOUT) $(NETSIM_SIM) -f $(NETSIM_MODELS) $(2) $(NETSIM_BENCH) $(3) 2>&1 \
	    | tee $(NETSIM_DIR)/logs/$(1).log || status=$$?; \
	  verdict=$$(sed -n 's/^NETSIM \(PASS\|FAIL\).*/\1/p' $(NETSIM_DIR)/logs/$(1).log | tail -1); \
	  echo "netsim: $(1) simulator exit status $$status, bench verdict $${verdict:-none}"; \
	  if [ "$(4)" = PASS ]; then test $$status -eq 0 -a "$$verdict" = PASS; \
	  else test $$status -eq 1 -a "$$verdict" = FAIL; fi
	@echo "netsim: $(1) $(4) as expected"
endef

# Scan shift on the stitched netlist: trace the chains, then shift a pattern through all of them
scan-sim: $(NETSIM_MODELS) $(NETSIM_NETLIST) $(NETSIM_CHAINS) $(NETSIM_BENCH) $(NETSIM_SCRIPTS)
	mkdir -p $(NETSIM_DIR)/scan
	$(PYTHON) tests/netlist/scan_chains.py $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) --models $(NETSIM_CELL_DIR) \
	  --plusargs $(NETSIM_DIR)/scan/chains.f | grep -v " traced, "
	$(call netsim_run,scan,$(NETSIM_NETLIST),-f $(NETSIM_DIR)/scan/chains.f +test=scan +period_ns=$(NETSIM_SHIFT_PERIOD),PASS)
	@echo "netsim: scan-sim PASS"

# Control outputs known after reset, on the synthesized netlist and the flow's last one
xcheck: xcheck-synth xcheck-netlist
	@echo "netsim: xcheck PASS"

xcheck-synth: $(NETSIM_MODELS) $(NETLIST) $(NETSIM_BENCH)
	$(call netsim_run,xcheck_synth,$(NETLIST),+test=xcheck +period_ns=$(NETSIM_FUNC_PERIOD),PASS)

xcheck-netlist: $(NETSIM_MODELS) $(NETSIM_NETLIST) $(NETSIM_BENCH)
	$(call netsim_run,xcheck_netlist,$(NETSIM_NETLIST),+test=xcheck +period_ns=$(NETSIM_FUNC_PERIOD),PASS)

# Memory test on the flow's last netlist, clean and with one stuck bit
mbist-sim: $(NETSIM_MODELS) $(NETSIM_NETLIST) $(NETSIM_BENCH)
	$(call netsim_run,mbist,$(NETSIM_NETLIST),+test=mbist +period_ns=$(NETSIM_FUNC_PERIOD),PASS)
	$(call netsim_run,mbist_fault,$(NETSIM_NETLIST),+test=mbist +period_ns=$(NETSIM_FUNC_PERIOD) \
	  +mbist_fault=$(NETSIM_FAULT_MACRO) +mbist_expect=$(NETSIM_FAULT_FAIL),PASS)
	@grep -h "FIGURE mbist_cycles" $(NETSIM_DIR)/logs/mbist.log
	@echo "netsim: mbist-sim PASS"

# Every check on a broken input, where it has to fail
NETSIM_BAD = $(NETSIM_DIR)/selftest
netsim-selftest: $(NETSIM_MODELS) $(NETSIM_NETLIST) $(NETSIM_CHAINS) $(NETSIM_BENCH) $(NETSIM_SCRIPTS) scan-sim
	mkdir -p $(NETSIM_BAD)
	$(PYTHON) tests/netlist/break_netlist.py $(NETSIM_NETLIST) $(NETSIM_BAD)/chain_swap.v \
	  --models $(NETSIM_CELL_DIR) --chains $(NETSIM_CHAINS) --swap 5 100 200
	$(PYTHON) tests/netlist/break_netlist.py $(NETSIM_NETLIST) $(NETSIM_BAD)/scan_in_tied.v \
	  --models $(NETSIM_CELL_DIR) --chains $(NETSIM_CHAINS) --tie-scan-in 3
	$(PYTHON) tests/netlist/break_netlist.py $(NETSIM_NETLIST) $(NETSIM_BAD)/reset_cut.v \
	  --models $(NETSIM_CELL_DIR) --cut-reset host_cpl_valid
	@echo "netsim: chain trace of the swapped chain, expecting FAIL"
	status=0; $(PYTHON) tests/netlist/scan_chains.py $(NETSIM_BAD)/chain_swap.v --chains $(NETSIM_CHAINS) \
	  --models $(NETSIM_CELL_DIR) --plusargs $(NETSIM_BAD)/chain_swap.f > $(NETSIM_BAD)/chain_swap_trace.log 2>&1 \
	  || status=$$?; grep "ERROR\|FAIL" $(NETSIM_BAD)/chain_swap_trace.log; \
	  test $$status -eq 1 && grep -q "^scan_chains: FAIL" $(NETSIM_BAD)/chain_swap_trace.log
	$(call netsim_run,selftest_chain_swap,$(NETSIM_BAD)/chain_swap.v,-f $(NETSIM_DIR)/scan/chains.f +test=scan \
	  +period_ns=$(NETSIM_SHIFT_PERIOD),FAIL)
	$(call netsim_run,selftest_scan_in_tied,$(NETSIM_BAD)/scan_in_tied.v,-f $(NETSIM_DIR)/scan/chains.f +test=scan \
	  +period_ns=$(NETSIM_SHIFT_PERIOD),FAIL)
	$(call netsim_run,selftest_reset_cut,$(NETSIM_BAD)/reset_cut.v,+test=xcheck +period_ns=$(NETSIM_FUNC_PERIOD),FAIL)
	$(call netsim_run,selftest_mbist_fault,$(NETSIM_NETLIST),+test=mbist +period_ns=$(NETSIM_FUNC_PERIOD) \
	  +mbist_fault=$(NETSIM_FAULT_MACRO),FAIL)
	@echo "netsim: netsim-selftest PASS, every check failed on its broken input"
