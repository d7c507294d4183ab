# Ilminster-RFE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/ilminster_rfe.toml

include mk/flow.mk
include mk/route.mk
include tools/equiv.mk
include tools/netsim.mk
include tools/enable.mk
include mk/eco.mk
include mk/compact.mk
include mk/fast.mk

# Under make -j, the release run and CI still build their parts one after another: the configurations' own makes
# share folders (releases 1.1 and 2.0 one synthesis, 1.1 release 1.0's layout), and each part's checks wait for the
# files they read
.NOTPARALLEL: signoff ci

.PHONY: all ci model test-model bench-signoff early signoff signoff-1.0 signoff-1.1 own-checks power-sources clean

all: place

# Protocol models, outside CI
model:
	bash model/run_models.sh

# Reference model tests
test-model:
	$(PYTHON) -m pytest -q model

# Lock, design description and bench, with mutants and coverage
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-bench

# Constraints and taps on the placed design
EARLY_OUT ?= build/signoff-early
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

# Everything that runs on every landing
ci: test-model bench-signoff enable-check enable-selftest place check-floorplan check-pins check-pins-selftest equiv early \
  eco-test-model eco-bench-signoff compact-lock compact-ci ir-hotspots-selftest fast-lock fast-ci

# Feed points of the bumps, from the routed layout
power-sources: $(FINAL_DEF)
	$(PYTHON) scripts/bump_sources.py $(FINAL_DEF) --output signoff/power_sources.toml

# The project's own checks beside the sign-off command
own-checks: check-floorplan check-slvt check-slvt-final check-clocks check-pins-final check-pins-selftest check-handoff-maps \
  check-handoff-maps-selftest netsim netsim-selftest enable-check enable-selftest

# Whole sign-off of releases 1.0, 1.1, the compact derivative (2.0) and the speed grade (3.0) from a clean checkout,
# with the release bars, one configuration after another, each with its memory and disk sampled.
# The coarse-pitch drop runs have served the IR reports, and are removed so that the fault copies stay small.
RELEASE_CONFIGS = $(SIGNOFF_CONFIG) $(ECO_SIGNOFF_CONFIG) $(COMPACT_SIGNOFF_CONFIG) $(FAST_SIGNOFF_CONFIG)
signoff: final handoff own-checks eco-own-checks compact-own-checks fast-own-checks
	rm -rf build/signoff-ir-report* $(ECO_BUILD)/signoff-ir-report* $(COMPACT_BUILD)/signoff-ir-report* \
	  $(FAST_BUILD)/signoff-ir-report*
	df -h build/ | tail -1
	status=0; \
	  for config in $(RELEASE_CONFIGS); do \
	    $(PYTHON) scripts/usage_monitor.py --log build/signoff-usage-$$(basename $$config .toml).log --disk build/ -- \
	      signoff run $$config --release || status=1; \
	  done; \
	  test $$status -eq 0

# Release 1.0 alone, as it was signed off
signoff-1.0: final handoff own-checks
	rm -rf build/signoff-ir-report*
	signoff run $(SIGNOFF_CONFIG) --release

# Release 1.1 alone: its own layout, release 1.0's for the frozen outline and pins, and the 1.1 sign-off
signoff-1.1: final eco-own-checks
	rm -rf $(ECO_BUILD)/signoff-ir-report*
	signoff run $(ECO_SIGNOFF_CONFIG) --release

clean:
	rm -rf build/*

# Small picture for the README, from the placed layout picture
runs/placed_small.png: runs/placed.png
	convert $< -resize 560x -colors 64 $@
