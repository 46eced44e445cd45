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

.PHONY: ci ci-steps lock model-test bist-fault function function-nav_slice function-milvus_nav \
        mutants mutants-nav_slice mutants-milvus_nav coverage \
        early early-nav_slice early-milvus_nav

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# CI places the slice but doesn't route it, so its views, the top's too, come
# from placement. The stage is given on make's command line, because a
# target's own variable does not reach the prerequisite lists, which make
# expands as it reads them.
ci:
	$(MAKE) --no-print-directory ci-steps SLICE_VIEW_STAGE=place TOP_SLICE_VIEWS=build/nav_slice/views

ci-steps: lock model-test reset-sim bist-fault function mutants coverage place-nav_slice views-nav_slice early check-floorplan

lock:
	$(SIGNOFF) lock

model-test:
	python3 -m unittest discover -s tests/model -v

# -----------------------------------------------------------------------------
# RTL, bench, coverage and mutants
# -----------------------------------------------------------------------------

# The bench's bist run with a stuck macro read bit, which the sign-off bench
# can't force
bist-fault:
	tb/run_bist_fault.sh

function: function-nav_slice function-milvus_nav

function-nav_slice: macro-power-libs
	$(SIGNOFF) run signoff/nav_slice.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/nav_slice_function

function-milvus_nav: macro-power-libs
	$(SIGNOFF) run signoff/milvus_nav.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/milvus_nav_function

mutants: mutants-nav_slice mutants-milvus_nav

mutants-nav_slice: macro-power-libs
	$(SIGNOFF) run signoff/nav_slice.toml --only mutants -j $(THREADS) --out $(CI_OUT)/nav_slice_mutants

mutants-milvus_nav: macro-power-libs
	$(SIGNOFF) run signoff/milvus_nav.toml --only mutants -j $(THREADS) --out $(CI_OUT)/milvus_nav_mutants

coverage: macro-power-libs
	$(SIGNOFF) run signoff/milvus_nav.toml --only coverage -j $(THREADS) --out $(CI_OUT)/milvus_nav_coverage

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------

early: early-nav_slice early-milvus_nav

early-nav_slice: place-nav_slice macro-power-libs
	$(SIGNOFF) run signoff/nav_slice.toml --early build/nav_slice/3_place.odb -j $(THREADS) --out $(CI_OUT)/nav_slice_early

early-milvus_nav: milvus_nav-synth macro-power-libs
	$(SIGNOFF) run signoff/milvus_nav.toml --early build/milvus_nav/1_synth.v -j $(THREADS) --out $(CI_OUT)/milvus_nav_early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels are built to GDS. The slice is signed off while the top is
# built, on SIDE_JOBS cores beside the top's THREADS, and the top's sign-off
# waits for it, since its levels check reads the slice's run. The slice's
# run calls signoff directly, since a second make would rewrite the stage
# stamps that the top's make is reading. The project's own checks and
# gate-level simulations run beside the top's sign-off, since they read only
# the final views and touch no stage stamp. Every step runs even when one
# before it fails, and the target fails at the end if any did, except that
# the top's sign-off and the own checks are not run when the top's build
# failed: the sign-off would build it again, and the checks would read the
# views of an earlier build. SIGNOFF_FLAGS passes options such as --record
# to both runs.
SIGNOFF_OUT   := build/signoff
SIDE_JOBS     ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-build signoff-nav_slice signoff-milvus_nav signoff-own

signoff:
	@failed=0; \
	step() { $(MAKE) --no-print-directory "$$@" TOP_SLICE_VIEW=real || { echo "SIGNOFF STEP FAILED: $$*"; return 1; }; }; \
	step gds-nav_slice views-nav_slice macro-power-libs || failed=1; \
	mkdir -p $(SIGNOFF_OUT); \
	$(SIGNOFF) run signoff/nav_slice.toml $(SIGNOFF_FLAGS) -j $(SIDE_JOBS) --out $(SIGNOFF_OUT)/nav_slice \
	    > $(SIGNOFF_OUT)/nav_slice.log 2>&1 & slice_job=$$!; \
	top_built=1; \
	step gds-milvus_nav views-milvus_nav || { failed=1; top_built=0; }; \
	wait $$slice_job || failed=1; \
	cat $(SIGNOFF_OUT)/nav_slice.log; \
	if [ $$top_built -eq 0 ]; then \
	    echo "SIGNOFF STEP NOT RUN: signoff-milvus_nav signoff-own, since the top's build failed"; \
	    exit 1; \
	fi; \
	$(MAKE) --no-print-directory signoff-own TOP_SLICE_VIEW=real > $(SIGNOFF_OUT)/own.log 2>&1 & own_job=$$!; \
	step signoff-milvus_nav || failed=1; \
	wait $$own_job || { failed=1; echo "SIGNOFF STEP FAILED: signoff-own"; }; \
	cat $(SIGNOFF_OUT)/own.log; \
	exit $$failed

signoff-build: gds-nav_slice views-nav_slice gds-milvus_nav views-milvus_nav

SIGNOFF_JOBS ?= $(THREADS)

signoff-nav_slice: gds-nav_slice macro-power-libs
	$(SIGNOFF) run signoff/nav_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/nav_slice

signoff-milvus_nav: gds-milvus_nav views-nav_slice macro-power-libs check-sources-milvus_nav
	$(SIGNOFF) run signoff/milvus_nav.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/milvus_nav

# Each own check and simulation runs even when one before it fails.
signoff-own:
	@failed=""; \
	for target in checks scan-sim-final reset-sim-final bist-sim-final; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: all passed"
