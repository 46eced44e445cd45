# =============================================================================
# Makefile
# Build, test and sign-off entry points
# =============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF := signoff
CI_OUT  := build/ci

-include flow/flow.mk
-include flow/milvus_nav.mk
-include flow/scan/scan.mk
-include flow/checks/checks.mk
-include tests/final/final.mk

.PHONY: ci lock model-test function function-nav_slice function-milvus_nav \
        mutants mutants-nav_slice mutants-milvus_nav coverage \
        early early-nav_slice early-milvus_nav

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: lock model-test reset-sim function mutants coverage place-nav_slice views-nav_slice early check-floorplan

lock:
	$(SIGNOFF) lock

model-test:
	python3 -m unittest discover -s tests/model -v

# -----------------------------------------------------------------------------
# RTL, bench, coverage and mutants
# -----------------------------------------------------------------------------

function: function-nav_slice function-milvus_nav

function-nav_slice:
	$(SIGNOFF) run signoff/nav_slice.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/nav_slice_function

function-milvus_nav:
	$(SIGNOFF) run signoff/milvus_nav.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/milvus_nav_function

mutants: mutants-nav_slice mutants-milvus_nav

mutants-nav_slice:
	$(SIGNOFF) run signoff/nav_slice.toml --only mutants -j $(THREADS) --out $(CI_OUT)/nav_slice_mutants

mutants-milvus_nav:
	$(SIGNOFF) run signoff/milvus_nav.toml --only mutants -j $(THREADS) --out $(CI_OUT)/milvus_nav_mutants

coverage:
	$(SIGNOFF) run signoff/milvus_nav.toml --only coverage -j $(THREADS) --out $(CI_OUT)/milvus_nav_coverage

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------

early: early-nav_slice early-milvus_nav

early-nav_slice: place-nav_slice
	$(SIGNOFF) run signoff/nav_slice.toml --early build/nav_slice/3_place.odb -j $(THREADS) --out $(CI_OUT)/nav_slice_early

early-milvus_nav: milvus_nav-synth
	$(SIGNOFF) run signoff/milvus_nav.toml --early build/milvus_nav/1_synth.v -j $(THREADS) --out $(CI_OUT)/milvus_nav_early
