# =============================================================================
# flow.mk
# Synthesis, floorplan, placement and views of nav_slice
# =============================================================================

SLICE_DESIGN := nav_slice
SLICE_FLOW   := flow/nav_slice
SLICE_OUT    := build/nav_slice
SLICE_LOGS   := $(SLICE_OUT)/logs
SLICE_STAMPS := $(SLICE_OUT)/stamps
SLICE_TRIAL  := $(SLICE_OUT)/trial
SLICE_VIEWS  := $(SLICE_OUT)/views

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# OpenROAD runs on a fixed thread count, so that its results repeat. Beside
# the top's runs, SLICE_THREADS=6 on make's command line lowers it for the
# stages from the clock tree on.
SLICE_THREADS  ?= 8
SLICE_YOSYS    ?= yosys
SLICE_OPENROAD ?= openroad -no_init -no_splash -exit -threads $(SLICE_THREADS)
SLICE_XVFB     ?= xvfb-run -a -s "-screen 0 1600x1200x24"

# The global route estimate of congestion can be left out (0) for speed.
SLICE_ROUTE_ESTIMATE ?= 1

# -----------------------------------------------------------------------------
# Sources and inputs of each stage
# -----------------------------------------------------------------------------

SLICE_RTL := $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv))

# Until the project's constraints exist, an interim copy is written to the
# build folder.
SLICE_SDC_SOURCE := flow/sdc/$(SLICE_DESIGN)_func.sdc
SLICE_SDC        := $(if $(wildcard $(SLICE_SDC_SOURCE)),$(SLICE_SDC_SOURCE),$(SLICE_OUT)/interim/$(SLICE_DESIGN)_func.sdc)
SLICE_SDC_ALL    := $(SLICE_SDC) $(filter-out $(SLICE_SDC),$(wildcard flow/sdc/$(SLICE_DESIGN)_*.sdc))

SLICE_LIB_TCL      := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/reports.tcl
SLICE_SYNTH_INPUTS := $(SLICE_RTL) flow/synth/synth.tcl flow/synth/scan_flops.v \
                      flow/synth/abc_delay.script flow/synth/cells_by_unit.tcl \
                      flow/lib/kit.tcl $(SLICE_FLOW)/setup.tcl
SLICE_FP_INPUTS    := $(SLICE_OUT)/1_synth.v $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl \
                      $(SLICE_FLOW)/setup.tcl $(SLICE_LIB_TCL)
SLICE_PLACE_INPUTS := $(SLICE_OUT)/2_floorplan.odb $(SLICE_FLOW)/place.tcl \
                      $(SLICE_FLOW)/setup.tcl $(SLICE_LIB_TCL) $(SLICE_SDC_ALL)

SLICE_CTS_INPUTS   := $(SLICE_OUT)/3_scan.odb $(SLICE_FLOW)/cts.tcl flow/lib/clock.tcl flow/lib/reports_clock.tcl \
                      $(SLICE_FLOW)/setup.tcl $(SLICE_LIB_TCL) $(SLICE_SDC_ALL)

SLICE_ROUTE_INPUTS := $(SLICE_OUT)/4_cts.odb $(SLICE_FLOW)/route.tcl flow/lib/reports_clock.tcl \
                      $(SLICE_FLOW)/setup.tcl $(SLICE_LIB_TCL) $(SLICE_SDC_ALL)
SLICE_DROUTE_INPUTS := $(SLICE_OUT)/5_1_grt.odb $(SLICE_FLOW)/droute.tcl \
                      $(SLICE_FLOW)/setup.tcl $(SLICE_LIB_TCL)
SLICE_ECO_INPUTS   := $(SLICE_OUT)/5_route.odb $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_route.tcl \
                      $(SLICE_FLOW)/eco_reports.tcl $(SLICE_FLOW)/extract.tcl \
                      flow/lib/names.tcl flow/lib/reports_clock.tcl \
                      $(SLICE_FLOW)/setup.tcl $(SLICE_LIB_TCL) $(SLICE_SDC_ALL)
SLICE_FINAL_INPUTS := $(SLICE_OUT)/5_3_eco.odb $(SLICE_FLOW)/final.tcl $(SLICE_FLOW)/extract.tcl \
                      flow/lib/names.tcl flow/lib/reports_clock.tcl \
                      $(SLICE_FLOW)/setup.tcl $(SLICE_LIB_TCL) $(SLICE_SDC_ALL)

# A second make of the same stage, started beside a running one, fails at
# once instead of writing the same database.
SLICE_LOCK = flock -n -E 75 $(SLICE_OUT)/.stage.lock env

SLICE_ENV := TMPDIR=/tmp FLOW_SETUP=$(SLICE_FLOW)/setup.tcl FLOW_BUILD=$(SLICE_OUT) FLOW_THREADS=$(SLICE_THREADS)

# A stage reruns when the content of its inputs changes, not their dates. The
# stamp holds the hashes of the inputs and the tool versions, and is written
# only when they differ, so make sees the old date of an unchanged stamp.
define slice_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SLICE_YOSYS_VERSION    = $(shell $(SLICE_YOSYS) -V 2>/dev/null)
SLICE_OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)

.PHONY: synth-nav_slice trial-nav_slice floorplan-nav_slice place-nav_slice \
        picture-nav_slice views-nav_slice check-floorplan-nav_slice clean-nav_slice slice-force \
        cts-nav_slice route-nav_slice eco-nav_slice final-nav_slice gds-nav_slice \
        picture-final-nav_slice macro-power-libs views-cts-nav_slice

synth-nav_slice:     $(SLICE_OUT)/1_synth.v
trial-nav_slice:     $(SLICE_TRIAL)/trial_lanes.txt
floorplan-nav_slice: $(SLICE_OUT)/2_floorplan.odb
place-nav_slice:     $(SLICE_OUT)/3_place.odb picture-nav_slice
picture-nav_slice:   $(SLICE_OUT)/reports/place.png

slice-force:

# -----------------------------------------------------------------------------
# Interim constraints
# -----------------------------------------------------------------------------

define SLICE_INTERIM_SDC
# Interim func-mode constraints of nav_slice (ps, fF)

create_clock -name clk -period 1024 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]

set_input_delay  -clock clk 560 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk 560 [all_outputs]
set_load 4 [all_outputs]
endef

$(SLICE_OUT)/interim/$(SLICE_DESIGN)_func.sdc: $(MAKEFILE_LIST)
	@: $(shell mkdir -p $(dir $@))$(file >$@.new,$(SLICE_INTERIM_SDC))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(SLICE_STAMPS)/synth.sha: slice-force
	$(call slice_stamp,$(SLICE_SYNTH_INPUTS),$(SLICE_YOSYS_VERSION))

$(SLICE_OUT)/1_synth.v: $(SLICE_STAMPS)/synth.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_ENV) FLOW_OUT=$(SLICE_OUT)/synth FLOW_RTL="$(SLICE_RTL)" FLOW_NETLIST=$@.new \
	    $(SLICE_YOSYS) -c flow/synth/synth.tcl > $(SLICE_LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/1_synth.log; exit 1; }
	tclsh flow/synth/cells_by_unit.tcl $(SLICE_FLOW)/setup.tcl \
	    $(SLICE_OUT)/synth_cells_by_unit.txt LANES=default=$(SLICE_OUT)/synth/synth_stat_hier.json
	mv $@.new $@
	ln -sf 1_synth.v $(SLICE_OUT)/synth.v
	@cat $(SLICE_OUT)/synth_cells_by_unit.txt

# Trial synthesis for each lane count, counted only
$(SLICE_TRIAL)/lanes%/synth_stat_hier.json: $(SLICE_STAMPS)/synth.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_ENV) FLOW_OUT=$(dir $@) FLOW_RTL="$(SLICE_RTL)" FLOW_LANES=$* \
	    $(SLICE_YOSYS) -c flow/synth/synth.tcl > $(SLICE_LOGS)/trial_lanes$*.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/trial_lanes$*.log; exit 1; }

$(SLICE_TRIAL)/trial_lanes.txt: $(SLICE_TRIAL)/lanes1/synth_stat_hier.json \
                                $(SLICE_TRIAL)/lanes2/synth_stat_hier.json
	tclsh flow/synth/cells_by_unit.tcl $(SLICE_FLOW)/setup.tcl $@ \
	    LANES=1=$(SLICE_TRIAL)/lanes1/synth_stat_hier.json \
	    LANES=2=$(SLICE_TRIAL)/lanes2/synth_stat_hier.json
	@cat $@

# -----------------------------------------------------------------------------
# Floorplan, taps and power grid
# -----------------------------------------------------------------------------

$(SLICE_STAMPS)/floorplan.sha: slice-force $(SLICE_OUT)/1_synth.v
	$(call slice_stamp,$(SLICE_FP_INPUTS),$(SLICE_OPENROAD_VERSION))

$(SLICE_OUT)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_ENV) FLOW_NETLIST=$(SLICE_OUT)/1_synth.v \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/floorplan.tcl > $(SLICE_LOGS)/2_floorplan.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/2_floorplan.log; exit 1; }
	ln -sf 2_floorplan.odb $(SLICE_OUT)/floorplan.odb
	@cat $(SLICE_OUT)/reports/floorplan_outline.rpt

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(SLICE_STAMPS)/place.sha: slice-force $(SLICE_OUT)/2_floorplan.odb $(SLICE_SDC)
	$(call slice_stamp,$(SLICE_PLACE_INPUTS),$(SLICE_OPENROAD_VERSION) $(SLICE_ROUTE_ESTIMATE))

$(SLICE_OUT)/3_place.odb: $(SLICE_STAMPS)/place.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_ENV) FLOW_SDC=$(SLICE_SDC) FLOW_ROUTE_ESTIMATE=$(SLICE_ROUTE_ESTIMATE) \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/place.tcl > $(SLICE_LOGS)/3_place.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/3_place.log; exit 1; }
	ln -sf 3_place.odb $(SLICE_OUT)/place.odb
	@head -4 $(SLICE_OUT)/reports/place_timing.rpt
	@cat $(SLICE_OUT)/reports/place_area.rpt

# Highlight groups of the placement picture, one colour each
SLICE_PICTURE_GROUPS := {u_compare.*} {u_dirty.*} {u_bank*} {u_lane0.* g_lane1.*} \
                        {u_lookup.* u_dispatch.*} {u_ingress.* u_egress.* u_csr.* u_bist.*}

$(SLICE_OUT)/reports/place.png: $(SLICE_OUT)/3_place.odb flow/lib/picture.tcl flow/lib/picture_views.tcl
	FLOW_ODB=$< FLOW_PICTURE=$(basename $@) FLOW_PICTURE_GROUPS="$(SLICE_PICTURE_GROUPS)" \
	    $(SLICE_XVFB) $(SLICE_OPENROAD) flow/lib/picture.tcl > $(SLICE_LOGS)/3_place_picture.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/3_place_picture.log; exit 1; }

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------

cts-nav_slice: $(SLICE_OUT)/4_cts.odb

$(SLICE_STAMPS)/cts.sha: slice-force $(SLICE_OUT)/3_scan.odb
	$(call slice_stamp,$(SLICE_CTS_INPUTS),$(SLICE_OPENROAD_VERSION))

$(SLICE_OUT)/4_cts.odb: $(SLICE_STAMPS)/cts.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_LOCK) $(SLICE_ENV) FLOW_SDC=$(SLICE_SDC) \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/cts.tcl > $(SLICE_LOGS)/4_cts.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/4_cts.log; exit 1; }
	@head -4 $(SLICE_OUT)/reports/cts_timing.rpt
	@head -4 $(SLICE_OUT)/reports/cts_hold.rpt
	@cat $(SLICE_OUT)/reports/cts_area.rpt

# -----------------------------------------------------------------------------
# Routing, fill and GDS
# -----------------------------------------------------------------------------

route-nav_slice: $(SLICE_OUT)/5_route.odb
final-nav_slice: $(SLICE_OUT)/6_final.odb
gds-nav_slice:   $(SLICE_OUT)/6_final.gds

$(SLICE_STAMPS)/route.sha: slice-force $(SLICE_OUT)/4_cts.odb
	$(call slice_stamp,$(SLICE_ROUTE_INPUTS),$(SLICE_OPENROAD_VERSION))

$(SLICE_OUT)/5_1_grt.odb: $(SLICE_STAMPS)/route.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_LOCK) $(SLICE_ENV) FLOW_SDC=$(SLICE_SDC) \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/route.tcl > $(SLICE_LOGS)/5_1_grt.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/5_1_grt.log; exit 1; }
	@head -4 $(SLICE_OUT)/reports/grt_timing.rpt
	@grep -A12 "Final congestion report" $(SLICE_LOGS)/5_1_grt.log | tail -13

$(SLICE_STAMPS)/droute.sha: slice-force $(SLICE_OUT)/5_1_grt.odb
	$(call slice_stamp,$(SLICE_DROUTE_INPUTS),$(SLICE_OPENROAD_VERSION))

$(SLICE_OUT)/5_route.odb: $(SLICE_STAMPS)/droute.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_LOCK) $(SLICE_ENV) \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/droute.tcl > $(SLICE_LOGS)/5_2_route.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/5_2_route.log; exit 1; }
	@grep "DRT-0199\|Number of violations" $(SLICE_LOGS)/5_2_route.log | tail -3

eco-nav_slice: $(SLICE_OUT)/5_3_eco.odb

$(SLICE_STAMPS)/eco.sha: slice-force $(SLICE_OUT)/5_route.odb
	$(call slice_stamp,$(SLICE_ECO_INPUTS),$(SLICE_OPENROAD_VERSION))

# Each attempt repairs (eco.tcl) and then routes in a session of its own
# (eco_route.tcl), which exits with status 3 when the router finds a pin
# without an access point (eco.tcl says how each further attempt differs).
$(SLICE_OUT)/5_3_eco.odb: $(SLICE_STAMPS)/eco.sha
	@mkdir -p $(SLICE_LOGS)
	@rm -f $(SLICE_OUT)/5_3_eco_pins.txt
	@for attempt in 1 2 3; do \
	    echo "eco attempt $$attempt"; \
	    $(SLICE_LOCK) $(SLICE_ENV) FLOW_SDC=$(SLICE_SDC) ECO_ATTEMPT=$$attempt \
	        $(SLICE_OPENROAD) $(SLICE_FLOW)/eco.tcl > $(SLICE_LOGS)/5_3_eco_$$attempt.log 2>&1; \
	    status=$$?; cp $(SLICE_LOGS)/5_3_eco_$$attempt.log $(SLICE_LOGS)/5_3_eco.log; \
	    [ $$status -eq 0 ] || break; \
	    $(SLICE_LOCK) $(SLICE_ENV) ECO_ATTEMPT=$$attempt \
	        $(SLICE_OPENROAD) $(SLICE_FLOW)/eco_route.tcl > $(SLICE_LOGS)/5_3_eco_route_$$attempt.log 2>&1; \
	    status=$$?; cp $(SLICE_LOGS)/5_3_eco_route_$$attempt.log $(SLICE_LOGS)/5_3_eco_route.log; \
	    sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	        $(SLICE_LOGS)/5_3_eco_route_$$attempt.log >> $(SLICE_OUT)/5_3_eco_pins.txt; \
	    [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $(SLICE_LOGS)/5_3_eco.log $(SLICE_LOGS)/5_3_eco_route.log; exit 1; fi
	$(SLICE_LOCK) $(SLICE_ENV) FLOW_SDC=$(SLICE_SDC) \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/eco_reports.tcl > $(SLICE_LOGS)/5_3_eco_reports.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/5_3_eco_reports.log; exit 1; }
	@head -2 $(SLICE_OUT)/reports/eco_timing.rpt
	@head -2 $(SLICE_OUT)/reports/eco_hold.rpt

$(SLICE_STAMPS)/final.sha: slice-force $(SLICE_OUT)/5_3_eco.odb
	$(call slice_stamp,$(SLICE_FINAL_INPUTS),$(SLICE_OPENROAD_VERSION))

$(SLICE_OUT)/6_final.odb $(SLICE_OUT)/6_final.def $(SLICE_OUT)/6_final.v $(SLICE_OUT)/6_final.spef &: \
        $(SLICE_STAMPS)/final.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_LOCK) $(SLICE_ENV) FLOW_SDC=$(SLICE_SDC) \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/final.tcl > $(SLICE_LOGS)/6_final.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/6_final.log; exit 1; }
	@head -4 $(SLICE_OUT)/reports/final_timing.rpt
	@head -4 $(SLICE_OUT)/reports/final_hold.rpt

picture-final-nav_slice: $(SLICE_OUT)/reports/final.png

$(SLICE_OUT)/reports/final.png: $(SLICE_OUT)/6_final.odb flow/lib/picture.tcl flow/lib/picture_views.tcl
	FLOW_ODB=$< FLOW_PICTURE=$(basename $@) FLOW_PICTURE_GROUPS="$(SLICE_PICTURE_GROUPS)" FLOW_PICTURE_ROUTING=1 \
	    $(SLICE_XVFB) $(SLICE_OPENROAD) flow/lib/picture.tcl > $(SLICE_LOGS)/6_final_picture.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/6_final_picture.log; exit 1; }

SLICE_GDS_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(foreach m,fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
SLICE_GDS_CELLS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds

$(SLICE_OUT)/6_final.gds: $(SLICE_OUT)/6_final.def flow/lib/gds.sh
	flow/lib/gds.sh $(SLICE_DESIGN) $< $@ $(SLICE_GDS_LEFS) -- $(SLICE_GDS_CELLS) \
	    > $(SLICE_LOGS)/6_gds.log 2>&1 || { tail -20 $(SLICE_LOGS)/6_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The views come from the routed block by default. SLICE_VIEW_STAGE=place
# writes them from the placed database (CI does, since it doesn't route), and
# SLICE_VIEW_STAGE=floorplan from the floorplan, early enough for the top's
# floorplan. Views of an unrouted block have an ideal clock, and each file
# names the stage it came from.
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_ODB    = $(SLICE_OUT)/$(if $(filter floorplan,$(SLICE_VIEW_STAGE)),2_floorplan,$(if $(filter place,$(SLICE_VIEW_STAGE)),3_place,6_final)).odb
SLICE_VIEW_EXTRA  = $(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE_OUT)/6_final.spef)
SLICE_VIEW_LIBS  := $(foreach corner,slow fast typical,$(SLICE_VIEWS)/$(SLICE_DESIGN)_$(corner).lib)
SLICE_VIEW_FILES := $(SLICE_VIEWS)/$(SLICE_DESIGN).lef $(SLICE_VIEW_LIBS)
SLICE_VIEW_INPUTS = $(SLICE_VIEW_ODB) $(SLICE_VIEW_EXTRA) $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/setup.tcl \
                    $(SLICE_LIB_TCL) $(SLICE_SDC_ALL)

SLICE_VIEW_ENV = $(SLICE_ENV) FLOW_VIEW_ODB=$(SLICE_VIEW_ODB) FLOW_SDC=$(SLICE_SDC) SDC_NO_DRIVERS=1

views-nav_slice: $(SLICE_VIEW_FILES)

$(SLICE_STAMPS)/views.sha: slice-force $(SLICE_VIEW_ODB) $(SLICE_VIEW_EXTRA)
	$(call slice_stamp,$(SLICE_VIEW_INPUTS),$(SLICE_OPENROAD_VERSION) $(SLICE_VIEW_STAGE))

$(SLICE_VIEWS)/$(SLICE_DESIGN).lef: $(SLICE_STAMPS)/views.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_VIEW_ENV) FLOW_VIEW=abstract FLOW_VIEW_OUTPUT=$@ \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/views.tcl > $(SLICE_LOGS)/views_abstract.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/views_abstract.log; exit 1; }

# One session a corner, with that corner's Liberty alone loaded
$(SLICE_VIEWS)/$(SLICE_DESIGN)_%.lib: $(SLICE_STAMPS)/views.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_VIEW_ENV) FLOW_VIEW=$* FLOW_VIEW_OUTPUT=$@ \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/views.tcl > $(SLICE_LOGS)/views_$*.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/views_$*.log; exit 1; }
	@grep '^FLOW view' $(SLICE_LOGS)/views_$*.log

# The top is placed, clocked and routed against views of the slice's clock
# tree stage, so that it does not wait for the slice's routing, and is timed
# and signed off with the routed slice's views above.
SLICE_CTS_VIEWS      := $(SLICE_OUT)/views_cts
SLICE_CTS_VIEW_FILES := $(SLICE_CTS_VIEWS)/$(SLICE_DESIGN).lef \
                        $(foreach corner,slow fast typical,$(SLICE_CTS_VIEWS)/$(SLICE_DESIGN)_$(corner).lib)
SLICE_CTS_VIEW_ENV    = $(SLICE_ENV) FLOW_VIEW_ODB=$(SLICE_OUT)/4_cts.odb FLOW_SDC=$(SLICE_SDC) SDC_NO_DRIVERS=1

views-cts-nav_slice: $(SLICE_CTS_VIEW_FILES)

$(SLICE_STAMPS)/views_cts.sha: slice-force $(SLICE_OUT)/4_cts.odb
	$(call slice_stamp,$(SLICE_OUT)/4_cts.odb $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/setup.tcl \
	    $(SLICE_LIB_TCL) $(SLICE_SDC_ALL),$(SLICE_OPENROAD_VERSION))

$(SLICE_CTS_VIEWS)/$(SLICE_DESIGN).lef: $(SLICE_STAMPS)/views_cts.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_CTS_VIEW_ENV) FLOW_VIEW=abstract FLOW_VIEW_OUTPUT=$@ \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/views.tcl > $(SLICE_LOGS)/views_cts_abstract.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/views_cts_abstract.log; exit 1; }

$(SLICE_CTS_VIEWS)/$(SLICE_DESIGN)_%.lib: $(SLICE_STAMPS)/views_cts.sha
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_CTS_VIEW_ENV) FLOW_VIEW=$* FLOW_VIEW_OUTPUT=$@ \
	    $(SLICE_OPENROAD) $(SLICE_FLOW)/views.tcl > $(SLICE_LOGS)/views_cts_$*.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/views_cts_$*.log; exit 1; }
	@grep '^FLOW view' $(SLICE_LOGS)/views_cts_$*.log

# -----------------------------------------------------------------------------
# Macro Liberty for power
# -----------------------------------------------------------------------------

# The kit's macro views carry placeholder clock-pin energy and leakage, while
# the specification's macro power is the whole macro power. Power analysis
# reads these copies, which keep the timing and drop both.
SLICE_MACROS      := fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64
SLICE_POWER_LIBS  := $(foreach m,$(SLICE_MACROS),build/kit/power/$(m).lib)

macro-power-libs: $(SLICE_POWER_LIBS)

build/kit/power/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/lib/macro_power_lib.py
	@mkdir -p $(dir $@)
	python3 flow/lib/macro_power_lib.py $< $@

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

check-floorplan-nav_slice: $(SLICE_OUT)/3_place.odb
	$(SLICE_ENV) CHECK_ODB=$< $(SLICE_OPENROAD) flow/check_floorplan.tcl

check-floorplan: check-floorplan-nav_slice

clean-nav_slice:
	rm -rf $(SLICE_OUT)
