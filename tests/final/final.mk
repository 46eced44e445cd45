# =============================================================================
# final.mk
# Gate-level simulations of the final netlists
# =============================================================================

FINAL_SLICE_NETLIST ?= build/nav_slice/6_final.v
FINAL_TOP_NETLIST   ?= build/milvus_nav/6_final.v
FINAL_SLICE_CHAINS  ?= build/nav_slice/scan_chains.rpt
FINAL_TOP_CHAINS    ?= build/milvus_nav/scan_chains_cts.rpt
FINAL_OUT           ?= build/final_sims
FINAL_MODELS        := $(FINAL_OUT)/models/asap7_cells.v
FINAL_JOBS          ?= 2
FINAL_TIME_LIMIT    ?= 10800

# The netlists are no prerequisites, so that a missing one fails in the
# script instead of starting the flow.
FINAL_SIM := FINAL_OUT=$(FINAL_OUT) FINAL_MODELS=$(FINAL_MODELS) \
             FINAL_SLICE_NETLIST=$(FINAL_SLICE_NETLIST) FINAL_TOP_NETLIST=$(FINAL_TOP_NETLIST) \
             FINAL_SLICE_CHAINS=$(FINAL_SLICE_CHAINS) FINAL_TOP_CHAINS=$(FINAL_TOP_CHAINS) \
             FINAL_JOBS=$(FINAL_JOBS) FINAL_TIME_LIMIT=$(FINAL_TIME_LIMIT) tests/final/final_sim.sh

.PHONY: final-sims final-sims-selftest final-sim-models \
        scan-sim-final reset-sim-final bist-sim-final \
        scan-sim-final-selftest reset-sim-final-selftest bist-sim-final-selftest

final-sims:          scan-sim-final reset-sim-final bist-sim-final
final-sims-selftest: scan-sim-final-selftest reset-sim-final-selftest bist-sim-final-selftest
final-sim-models:    $(FINAL_MODELS)

$(FINAL_MODELS): tests/final/final_models.sh tests/scan/cell_models.sh tests/scan/icg_cells.v
	tests/final/final_models.sh $@

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

scan-sim-final: $(FINAL_MODELS)
	$(FINAL_SIM) scan

reset-sim-final: $(FINAL_MODELS)
	$(FINAL_SIM) reset

bist-sim-final: $(FINAL_MODELS)
	$(FINAL_SIM) bist

# -----------------------------------------------------------------------------
# Selftests, each passing only when its test fails on a broken input
# -----------------------------------------------------------------------------

# scan_in[0] and scan_in[1] of the slice swapped
scan-sim-final-selftest: $(FINAL_MODELS)
	$(FINAL_SIM) scan selftest

# presetn cut inside the top, with the slices as RTL
reset-sim-final-selftest: $(FINAL_MODELS)
	$(FINAL_SIM) reset selftest

# One read data bit of slice 5's u_member1 stuck at 1
bist-sim-final-selftest: $(FINAL_MODELS)
	$(FINAL_SIM) bist selftest
