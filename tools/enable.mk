# Macro enable and internal rules check: every run of the testbench on the RTL, with a monitor bound into
# each macro model that holds the macro enables to the specification's Reset and Memory BIST sections, and
# monitors bound into the ack collector and the pin registers for two rules inside the block that the ports
# do not show (tests/enable/internal_rules_monitor.sv). poppy simulates.

ENABLE_DIR = build/enable
ENABLE_PERIOD = 1.0666
ENABLE_RTL = rtl/rfe_pkg.sv $(filter-out rtl/rfe_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/sim/*.sv))
ENABLE_BENCH = tb/rfe_tb_pkg.sv tb/ilminster_rfe_tb.sv tests/enable/macro_enable_monitor.sv \
  tests/enable/macro_enable_bind.sv tests/enable/internal_rules_monitor.sv tests/enable/internal_rules_bind.sv
ENABLE_FAULTS = $(sort $(wildcard tests/enable/faults/*.patch))
ENABLE_SIM = poppy sim --top ilminster_rfe_tb --threads $(THREADS) --build-threads $(THREADS)

# Run of the selftest for each broken copy: the one whose window the fault falls in
ENABLE_FAULT_RUN_way2_bist_enable_stuck = +test=mbist
ENABLE_FAULT_RUN_volume_enable_no_reset = +test=reset
ENABLE_FAULT_RUN_retire_free_early = +test=acks
ENABLE_FAULT_RUN_payload_pins_ignore_room = +test=backpressure

.PHONY: enable-check enable-selftest

# Run the bench on one file list and compare its verdict with the expected one.
# Arguments: run name, file list, plusargs, expected verdict (PASS or FAIL).
define enable_run
	@mkdir -p $(ENABLE_DIR)/logs
	@set -o pipefail; status=0; \
	  $(ENABLE_SIM) -f $(2) $(3) +period_ns=$(ENABLE_PERIOD) > $(ENABLE_DIR)/logs/$(1).log 2>&1 || status=$$?; \
	  verdict=$$(sed -n 's/^BENCH \(PASS\|FAIL\)$$/\1/p' $(ENABLE_DIR)/logs/$(1).log | tail -1); \
	  breaches=$$(grep -c -E "u_enable_monitor: macro enable|: internal rule: " $(ENABLE_DIR)/logs/$(1).log || true); \
	  echo "enable: $(1): simulator exit status $$status, bench verdict $${verdict:-none}, $$breaches enable and rule reports"; \
	  if [ "$(4)" = PASS ]; then test $$status -eq 0 -a "$$verdict" = PASS -a $$breaches -eq 0; \
	  else test $$status -eq 1 -a "$$verdict" = FAIL -a $$breaches -gt 0; fi
endef

$(ENABLE_DIR)/files.f: $(ENABLE_RTL) $(ENABLE_BENCH)
	mkdir -p $(ENABLE_DIR)
	printf '%s\n' $(ENABLE_RTL) $(ENABLE_BENCH) > $@

# Every run of the design description, on the RTL as it stands
enable-check: $(ENABLE_DIR)/files.f design.json tests/enable/bench_runs.py
	$(PYTHON) tests/enable/bench_runs.py design.json > $(ENABLE_DIR)/runs.txt
	@set -o pipefail; failed=0; count=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+test=//; s/ .*//'); count=$$((count + 1)); \
	    $(MAKE) --no-print-directory enable-one ENABLE_NAME="$$name" ENABLE_ARGS="$$args" || failed=$$((failed + 1)); \
	  done < $(ENABLE_DIR)/runs.txt; \
	  echo "enable: $$count runs, $$failed failed"; test $$count -gt 0 -a $$failed -eq 0
	@echo "enable: enable-check PASS"

.PHONY: enable-one
enable-one:
	$(call enable_run,$(ENABLE_NAME),$(ENABLE_DIR)/files.f,$(ENABLE_ARGS),PASS)

# Each broken copy of the RTL must fail its run with an enable report
enable-selftest: $(ENABLE_DIR)/files.f $(ENABLE_FAULTS)
	test -n "$(ENABLE_FAULTS)"
	@set -o pipefail; for patch in $(ENABLE_FAULTS); do \
	  name=$$(basename $$patch .patch); copy=$(ENABLE_DIR)/selftest/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  (cd $$copy && patch -s -p1) < $$patch; \
	  sed "s#^rtl/#$$copy/rtl/#" $(ENABLE_DIR)/files.f > $$copy/files.f; \
	  $(MAKE) --no-print-directory enable-fault ENABLE_NAME=$$name ENABLE_LIST=$$copy/files.f || exit 1; \
	done
	@echo "enable: enable-selftest PASS, every broken copy failed"

.PHONY: enable-fault
enable-fault:
	test -n "$(ENABLE_FAULT_RUN_$(ENABLE_NAME))"
	$(call enable_run,selftest_$(ENABLE_NAME),$(ENABLE_LIST),$(ENABLE_FAULT_RUN_$(ENABLE_NAME)),FAIL)
