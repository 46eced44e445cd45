# =============================================================================
# checks.mk
# Flat timing, skew, physical and scan checks at sign-off
# =============================================================================

CHECK_OUT      := build/checks
CHECK_STA      ?= sta -no_splash -exit -threads 1
CHECK_OPENROAD ?= openroad -no_init -no_splash -exit -threads 2
CHECK_PYTHON   ?= python3 -B
CHECK_JOBS     ?= 2

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECK_CORNERS ?= slow fast
CHECK_MODES   ?= func shift capture mbist tap

# -----------------------------------------------------------------------------
# Views under check
# -----------------------------------------------------------------------------

# The final views by default. CHECK_STAGE=interim checks the newest databases
# that exist instead, with a netlist and placement parasitics written from
# them by checks-interim, and keeps its results apart.
CHECK_STAGE ?= final

CHECK_INTERIM           := $(CHECK_OUT)/interim
CHECK_INTERIM_SLICE_ODB ?= $(lastword $(wildcard build/nav_slice/4_cts.odb build/nav_slice/5_route.odb))
CHECK_INTERIM_TOP_ODB   ?= $(lastword $(wildcard build/milvus_nav/3_scan.odb build/milvus_nav/4_cts.odb \
                                                 build/milvus_nav/5_route.odb))

ifeq ($(CHECK_STAGE),interim)
  CHECK_SLICE_NETLIST ?= $(CHECK_INTERIM)/nav_slice.v
  CHECK_SLICE_SPEF    ?= $(CHECK_INTERIM)/nav_slice.spef
  CHECK_TOP_NETLIST   ?= $(CHECK_INTERIM)/milvus_nav.v
  CHECK_TOP_SPEF      ?= $(CHECK_INTERIM)/milvus_nav.spef
  CHECK_SLICE_ODB     ?= $(CHECK_INTERIM_SLICE_ODB)
  CHECK_TOP_ODB       ?= $(CHECK_INTERIM_TOP_ODB)
  CHECK_FIGURES       ?= $(CHECK_INTERIM)
  CHECK_PREPARE       := $(MAKE) --no-print-directory checks-interim
else
  CHECK_SLICE_NETLIST ?= build/nav_slice/6_final.v
  CHECK_SLICE_SPEF    ?= build/nav_slice/6_final.spef
  CHECK_TOP_NETLIST   ?= build/milvus_nav/6_final.v
  CHECK_TOP_SPEF      ?= build/milvus_nav/6_final.spef
  CHECK_SLICE_ODB     ?= build/nav_slice/6_final.odb
  CHECK_TOP_ODB       ?= build/milvus_nav/6_final.odb
  CHECK_FIGURES       ?= $(CHECK_OUT)
  CHECK_PREPARE       := true
endif

# The top's chains are reordered by clock leaf in its clock tree stage, which
# writes scan_chains_cts.rpt; a stitched database before it follows the
# stitcher's report.
CHECK_SLICE_SCAN ?= build/nav_slice/scan_chains.rpt
ifeq ($(CHECK_STAGE),interim)
  CHECK_TOP_SCAN ?= $(if $(filter %/3_scan.odb,$(CHECK_INTERIM_TOP_ODB)),build/milvus_nav/scan_chains.rpt,build/milvus_nav/scan_chains_cts.rpt)
endif
CHECK_TOP_SCAN   ?= build/milvus_nav/scan_chains_cts.rpt

# Sessions and logs of one set of views
CHECK_RUN ?= $(CHECK_FIGURES)/run

CHECK_FLAT_VIEWS := $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_SPEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF)
CHECK_FLAT_FILES  = $(CHECK_FLAT_VIEWS) $(wildcard flow/sdc/milvus_nav_*.sdc) /opt/signoff/sdc.tcl \
                    flow/checks/flat_sta.tcl flow/lib/kit.tcl
CHECK_SESSIONS    = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
                    $(CHECK_RUN)/sessions/$(corner)_$(mode).txt))
CHECK_SKEW_SESSIONS = $(foreach corner,$(CHECK_CORNERS),$(CHECK_RUN)/sessions/$(corner)_func.txt)

CHECK_ENV := TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME)

.PHONY: checks check-flat-sta check-skew check-physical check-chains checks-interim \
        checks-selftest selftest-flat-sta selftest-skew selftest-physical selftest-chains \
        check-force

check-force:

# Stops a check with a message when a view is missing.
define check_inputs
	@missing=0; \
	for file in $(2); do \
	    if [ ! -f "$$file" ]; then echo "$(1): missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "$(1): cannot run without these views"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------

CHECK_TARGETS := check-flat-sta check-skew check-physical check-chains

# Every check runs even when an earlier one fails.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# -----------------------------------------------------------------------------
# Interim views
# -----------------------------------------------------------------------------

# The databases are named in no prerequisite, so that a check never starts a
# stage of the flow. A view is written again when its database is newer.
define check_interim_views
	@if [ -z "$(2)" ]; then echo "checks-interim: no database of $(1) to write views from"; exit 1; fi
	@mkdir -p $(CHECK_INTERIM)
	@if [ ! -f $(CHECK_INTERIM)/$(1).spef ] || [ $(2) -nt $(CHECK_INTERIM)/$(1).spef ] \
	        || [ flow/checks/interim_views.tcl -nt $(CHECK_INTERIM)/$(1).spef ]; then \
	    echo "checks-interim: $(1) from $(2)"; \
	    $(CHECK_ENV) CHECK_ODB=$(2) CHECK_NETLIST=$(CHECK_INTERIM)/$(1).v CHECK_SPEF=$(CHECK_INTERIM)/$(1).spef \
	    CHECK_BLOCK_LIBS="$(3)" $(CHECK_OPENROAD) flow/checks/interim_views.tcl \
	        > $(CHECK_INTERIM)/$(1).log 2>&1 || { tail -20 $(CHECK_INTERIM)/$(1).log; exit 1; }; \
	fi
endef

CHECK_INTERIM_SLICE_LIB := build/nav_slice/views/nav_slice_slow.lib

checks-interim:
	$(call check_inputs,checks-interim,$(CHECK_INTERIM_SLICE_LIB))
	$(call check_interim_views,nav_slice,$(CHECK_INTERIM_SLICE_ODB),)
	$(call check_interim_views,milvus_nav,$(CHECK_INTERIM_TOP_ODB),$(CHECK_INTERIM_SLICE_LIB))

# -----------------------------------------------------------------------------
# Flat timing sessions
# -----------------------------------------------------------------------------

# A session reruns when the content of a view, constraint or script changes,
# or when other views are named.
$(CHECK_RUN)/flat_inputs.sha: check-force
	@mkdir -p $(dir $@)
	@{ sha256sum $(CHECK_FLAT_FILES); sta -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One corner and one mode a session, with that corner's Liberty alone
$(CHECK_RUN)/sessions/%.txt: $(CHECK_RUN)/flat_inputs.sha
	@mkdir -p $(dir $@)
	$(CHECK_ENV) CHECK_CORNER=$(firstword $(subst _, ,$*)) CHECK_MODE=$(lastword $(subst _, ,$*)) \
	CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
	CHECK_RESULT=$@ CHECK_PATHS=$(@:.txt=_paths.rpt) \
	    $(CHECK_STA) flow/checks/flat_sta.tcl > $(@:.txt=.log) 2>&1 \
	    || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Flat timing and skew
# -----------------------------------------------------------------------------

check-flat-sta:
	@rm -f $(CHECK_FIGURES)/check-flat-sta.txt
	@$(CHECK_PREPARE)
	$(call check_inputs,check-flat-sta,$(CHECK_FLAT_VIEWS))
	@echo "check-flat-sta: flat milvus_nav from $(CHECK_TOP_NETLIST) and $(CHECK_SLICE_NETLIST)"
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) $(CHECK_SESSIONS)
	@mkdir -p $(CHECK_FIGURES)
	@$(CHECK_PYTHON) flow/checks/flat_report.py timing --figures $(CHECK_FIGURES)/check-flat-sta.txt \
	    $(CHECK_SESSIONS)

check-skew:
	@rm -f $(CHECK_FIGURES)/check-skew.txt
	@$(CHECK_PREPARE)
	$(call check_inputs,check-skew,$(CHECK_FLAT_VIEWS))
	@echo "check-skew: flat milvus_nav from $(CHECK_TOP_NETLIST) and $(CHECK_SLICE_NETLIST)"
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) $(CHECK_SKEW_SESSIONS)
	@mkdir -p $(CHECK_FIGURES)
	@$(CHECK_PYTHON) flow/checks/flat_report.py skew --figures $(CHECK_FIGURES)/check-skew.txt \
	    $(CHECK_SKEW_SESSIONS)

# -----------------------------------------------------------------------------
# Physical
# -----------------------------------------------------------------------------

# The top's channels are checked by the floorplan check, run here on the
# final database.
check-physical:
	@rm -f $(CHECK_FIGURES)/check-physical.txt
	@$(CHECK_PREPARE)
	$(call check_inputs,check-physical,$(CHECK_SLICE_ODB) $(CHECK_TOP_ODB))
	@mkdir -p $(CHECK_RUN) $(CHECK_FIGURES)
	@echo "check-physical: $(CHECK_SLICE_ODB) and $(CHECK_TOP_ODB)"
	@failed=0; \
	$(CHECK_ENV) CHECK_LEVEL=nav_slice CHECK_ODB=$(CHECK_SLICE_ODB) CHECK_FIGURES=$(CHECK_RUN)/physical_slice.txt \
	    $(CHECK_OPENROAD) flow/checks/physical.tcl || failed=1; \
	$(CHECK_ENV) CHECK_LEVEL=milvus_nav CHECK_ODB=$(CHECK_TOP_ODB) CHECK_FIGURES=$(CHECK_RUN)/physical_top.txt \
	    $(CHECK_OPENROAD) flow/checks/physical.tcl || failed=1; \
	$(CHECK_ENV) CHECK_ODB=$(CHECK_TOP_ODB) \
	    $(CHECK_OPENROAD) flow/milvus_nav/check_floorplan.tcl > $(CHECK_RUN)/floorplan.log 2>&1 || failed=1; \
	grep '^FAIL\|check(s) failed$$' $(CHECK_RUN)/floorplan.log | sed 's/^/check_floorplan.tcl: /'; \
	floorplan=$$(sed -n 's/^\([0-9]*\) check(s) failed$$/\1/p' $(CHECK_RUN)/floorplan.log); \
	if [ -z "$$floorplan" ]; then tail -5 $(CHECK_RUN)/floorplan.log; floorplan=-1; failed=1; fi; \
	{ cat $(CHECK_RUN)/physical_slice.txt $(CHECK_RUN)/physical_top.txt; \
	  echo "FIGURE milvus_nav_floorplan_failed $$floorplan"; echo "FIGURE failed $$failed"; } \
	    > $(CHECK_FIGURES)/check-physical.txt || failed=1; \
	exit $$failed

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

check-chains:
	@rm -f $(CHECK_FIGURES)/check-chains.txt
	@$(CHECK_PREPARE)
	$(call check_inputs,check-chains,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_SLICE_SCAN) $(CHECK_TOP_SCAN))
	@mkdir -p $(CHECK_FIGURES)
	@$(CHECK_PYTHON) flow/checks/chains.py --slice-netlist $(CHECK_SLICE_NETLIST) \
	    --slice-report $(CHECK_SLICE_SCAN) --top-netlist $(CHECK_TOP_NETLIST) \
	    --top-report $(CHECK_TOP_SCAN) --figures $(CHECK_FIGURES)/check-chains.txt

# -----------------------------------------------------------------------------
# Self-test on damaged views
# -----------------------------------------------------------------------------

# Each check runs on a damaged copy of the views under check and must fail
# on the damage, by the table row named in the last argument.
CHECK_BAD := $(CHECK_OUT)/selftest

define check_expect_failure
	@mkdir -p $(CHECK_BAD)
	@if $(MAKE) --no-print-directory $(1) $(2) CHECK_FIGURES=$(CHECK_BAD)/$(1) \
	        CHECK_RUN=$(CHECK_BAD)/$(1)/run > $(CHECK_BAD)/$(1).log 2>&1; then \
	    cat $(CHECK_BAD)/$(1).log; echo "selftest: $(1) passed on damaged views"; exit 1; \
	elif ! grep -q '$(3)' $(CHECK_BAD)/$(1).log; then \
	    tail -20 $(CHECK_BAD)/$(1).log; echo "selftest: $(1) failed, but not on '$(3)'"; exit 1; \
	else \
	    grep '$(3)' $(CHECK_BAD)/$(1).log | head -3; echo "selftest: $(1) failed on the damage, as it must"; \
	fi
endef

checks-selftest:
	@failed=""; \
	for target in selftest-flat-sta selftest-skew selftest-physical selftest-chains; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-selftest: failed:$$failed"; exit 1; fi; \
	echo "checks-selftest: every check failed on its damaged views"

# One net in 20 of the slice's parasitics left out
selftest-flat-sta:
	@$(CHECK_PREPARE)
	$(call check_inputs,selftest-flat-sta,$(CHECK_FLAT_VIEWS))
	@mkdir -p $(CHECK_BAD)
	$(CHECK_PYTHON) flow/checks/bad_inputs.py drop-nets --every 20 $(CHECK_SLICE_SPEF) $(CHECK_BAD)/dropped.spef
	$(call check_expect_failure,check-flat-sta,CHECK_SLICE_SPEF=$(CHECK_BAD)/dropped.spef \
	    CHECK_CORNERS=fast CHECK_MODES=func,^func .*FAIL.*parasitics)

# A third of the slice's leaf clock nets with 300 times their resistance. The
# damage adds far more skew than any tree leaves, so the check must also
# measure over 500 ps in a slice.
selftest-skew:
	@$(CHECK_PREPARE)
	$(call check_inputs,selftest-skew,$(CHECK_FLAT_VIEWS))
	@mkdir -p $(CHECK_BAD)
	$(CHECK_PYTHON) flow/checks/bad_inputs.py scale-resistance --nets 'clknet_leaf_.*' --every 3 \
	    --factor 300 $(CHECK_SLICE_SPEF) $(CHECK_BAD)/slow_leaves.spef
	$(call check_expect_failure,check-skew,CHECK_SLICE_SPEF=$(CHECK_BAD)/slow_leaves.spef \
	    CHECK_CORNERS=fast CHECK_MODES=func,registers u_slice.*FAIL)
	@awk '$$2 == "slice_skew_fast_ps" {found = 1; if ($$3 < 500) exit 1} END {exit !found}' \
	    $(CHECK_BAD)/check-skew/check-skew.txt \
	    || { echo "selftest: check-skew measured under 500 ps in every slice"; exit 1; }

# A slice macro removed, a third of the slice's cells on SLVT, u_slice7 moved
# off its channel
selftest-physical:
	@$(CHECK_PREPARE)
	$(call check_inputs,selftest-physical,$(CHECK_SLICE_ODB) $(CHECK_TOP_ODB))
	@mkdir -p $(CHECK_BAD)
	for level in nav_slice milvus_nav; do \
	    $(CHECK_ENV) CHECK_LEVEL=$$level CHECK_SLICE_ODB=$(CHECK_SLICE_ODB) CHECK_TOP_ODB=$(CHECK_TOP_ODB) \
	    CHECK_BAD=$(CHECK_BAD) $(CHECK_OPENROAD) flow/checks/bad_databases.tcl \
	        > $(CHECK_BAD)/bad_$$level.log 2>&1 || { tail -20 $(CHECK_BAD)/bad_$$level.log; exit 1; }; \
	done
	$(call check_expect_failure,check-physical,CHECK_SLICE_ODB=$(CHECK_BAD)/bad_slice.odb \
	    CHECK_TOP_ODB=$(CHECK_BAD)/bad_top.odb,FAIL nav_slice macros)

# Two slice flops trade scan inputs, and u_slice3 takes scan_in[4] and [5]
# the wrong way round; then scan_in[16] also drives a gate of the top
selftest-chains:
	@$(CHECK_PREPARE)
	$(call check_inputs,selftest-chains,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_SLICE_SCAN))
	@mkdir -p $(CHECK_BAD)
	$(CHECK_PYTHON) flow/checks/bad_inputs.py swap-scan --report $(CHECK_SLICE_SCAN) \
	    $(CHECK_SLICE_NETLIST) $(CHECK_BAD)/swapped_slice.v
	$(CHECK_PYTHON) flow/checks/bad_inputs.py swap-slice-bits --instance u_slice3 --bits 4 5 \
	    $(CHECK_TOP_NETLIST) $(CHECK_BAD)/swapped_top.v
	$(call check_expect_failure,check-chains,CHECK_SLICE_NETLIST=$(CHECK_BAD)/swapped_slice.v \
	    CHECK_TOP_NETLIST=$(CHECK_BAD)/swapped_top.v,FAIL channels)
	$(CHECK_PYTHON) flow/checks/bad_inputs.py tap-scan-input --port 16 \
	    $(CHECK_TOP_NETLIST) $(CHECK_BAD)/tapped_top.v
	$(call check_expect_failure,check-chains,CHECK_TOP_NETLIST=$(CHECK_BAD)/tapped_top.v,FAIL top scan inputs)
