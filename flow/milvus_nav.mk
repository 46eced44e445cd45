# =============================================================================
# milvus_nav.mk
# Physical flow of the top level, synthesis to GDS
# =============================================================================

TOP_FLOW        := flow/milvus_nav
TOP_OUT         := build/milvus_nav
TOP_LOGS        := $(TOP_OUT)/logs
TOP_STAMPS      := $(TOP_OUT)/stamps
TOP_STANDIN     := $(TOP_OUT)/standin
# The top is built against the routed slice's views. Those in views/nav_slice
# are the slice flow's views of the routed slice, copied there by make
# update-slice-views and committed, so that the top's stages up to its ECO
# need no slice build and can run beside one. The final stage reads the views
# that the slice build writes (TOP_FINAL_VIEWS) and stops when they differ
# from those on which the top was built. The slice's clock-tree-stage views
# (build/nav_slice/views_cts) are no stand-in for them: their clock insertion
# differs from the routed slice's (13.2 ps longer at SS than R13's, 16.0 ps
# shorter at FF than R16's, from the same tree), and a top balanced on them
# meets the routed slice with that error in its boundary timing.
TOP_SLICE_VIEWS ?= views/nav_slice
TOP_FINAL_VIEWS ?= build/nav_slice/views
TOP_VIEW_NAMES  := nav_slice.lef nav_slice_slow.lib nav_slice_fast.lib nav_slice_typical.lib

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
TOP_KIT_GDS  := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds
TOP_KIT_LYT  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

TOP_YOSYS    ?= yosys
TOP_OPENROAD ?= openroad -no_init -no_splash -exit -threads 8
TOP_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# -----------------------------------------------------------------------------
# Slice views
# -----------------------------------------------------------------------------

# TOP_SLICE_VIEW=auto takes the slice flow's abstract and slow timing view when
# they exist and the stand-in otherwise. Under CI=true it never falls back:
# a missing abstract stops the floorplan with a message, and an explicit
# TOP_SLICE_VIEW=standin is refused.
TOP_SLICE_VIEW ?= auto
ifeq ($(TOP_SLICE_VIEW),auto)
  ifneq ($(wildcard $(TOP_SLICE_VIEWS)/nav_slice.lef),)
    override TOP_SLICE_VIEW := real
  else ifeq ($(CI),true)
    override TOP_SLICE_VIEW := real
  else
    override TOP_SLICE_VIEW := standin
  endif
endif

ifeq ($(TOP_SLICE_VIEW),real)
  TOP_SLICE_LEF      := $(TOP_SLICE_VIEWS)/nav_slice.lef
  TOP_SLICE_LIB      := $(TOP_SLICE_VIEWS)/nav_slice_slow.lib
  TOP_SLICE_LIB_FAST := $(TOP_SLICE_VIEWS)/nav_slice_fast.lib
else
  TOP_SLICE_LEF      := $(TOP_STANDIN)/nav_slice.lef
  TOP_SLICE_LIB      := $(TOP_STANDIN)/nav_slice.lib
  TOP_SLICE_LIB_FAST := $(TOP_STANDIN)/nav_slice.lib
endif
TOP_SLICE_GDS ?= build/nav_slice/6_final.gds

ifeq ($(TOP_SLICE_VIEW),real)
  TOP_FINAL_LIB      := $(TOP_FINAL_VIEWS)/nav_slice_slow.lib
  TOP_FINAL_LIB_FAST := $(TOP_FINAL_VIEWS)/nav_slice_fast.lib
else
  TOP_FINAL_LIB      := $(TOP_SLICE_LIB)
  TOP_FINAL_LIB_FAST := $(TOP_SLICE_LIB_FAST)
endif

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The slice is read as its header alone, cut from its RTL, so that the top
# does not depend on the slice body parsing. Without the slice's RTL the
# stub written from the port table stands in.
TOP_SLICE_RTL := rtl/slice/nav_slice.sv
TOP_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) \
           $(if $(wildcard $(TOP_SLICE_RTL)),$(TOP_OUT)/slice_header/nav_slice.sv,$(TOP_STANDIN)/nav_slice_stub.sv)

# Until the project's constraints exist, an interim copy is written to the
# build folder.
TOP_SDC_SOURCE := flow/sdc/milvus_nav_func.sdc
TOP_SDC        := $(if $(wildcard $(TOP_SDC_SOURCE)),$(TOP_SDC_SOURCE),$(TOP_OUT)/interim/milvus_nav_func.sdc)
TOP_SDC_FILES  := $(if $(wildcard $(TOP_SDC_SOURCE)),$(wildcard flow/sdc/milvus_nav_*.sdc),$(TOP_SDC))

TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/setup.tcl \
                    flow/synth/scan_flops.v flow/synth/abc_delay.script flow/lib/kit.tcl
TOP_FP_INPUTS    := $(TOP_OUT)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
                    $(TOP_FLOW)/setup.tcl flow/lib/kit.tcl
TOP_PLACE_INPUTS := $(TOP_OUT)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/setup.tcl \
                    $(TOP_FLOW)/picture.py $(TOP_SDC_FILES)
TOP_CTS_INPUTS   := $(TOP_OUT)/3_scan.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/setup.tcl \
                    flow/lib/kit.tcl flow/lib/clock.tcl flow/lib/names.tcl flow/scan/reorder.tcl \
                    $(TOP_OUT)/scan_chains.rpt $(TOP_SDC_FILES)
TOP_ROUTE_INPUTS := $(TOP_OUT)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/retap.tcl \
                    $(TOP_FLOW)/setup.tcl flow/lib/clock.tcl $(TOP_SDC_FILES)
TOP_ECO_INPUTS   := $(TOP_OUT)/5_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/extract.tcl \
                    $(TOP_FLOW)/setup.tcl $(TOP_SDC_FILES)
TOP_DROUTE_INPUTS := $(TOP_OUT)/5_3_eco_groute.odb $(TOP_OUT)/5_3_eco_groute_state.tcl \
                    $(TOP_FLOW)/eco_droute.tcl $(TOP_FLOW)/eco_retry.tcl $(TOP_FLOW)/eco_route.tcl \
                    $(TOP_FLOW)/setup.tcl
TOP_FINAL_INPUTS := $(TOP_OUT)/5_3_eco.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/setup.tcl \
                    $(TOP_FLOW)/picture.py $(TOP_SDC_FILES)
TOP_GDS_INPUTS   := $(TOP_OUT)/6_final.def $(TOP_FLOW)/gds.py flow/lib/def_stubs.py $(TOP_KIT_GDS) $(TOP_KIT_LYT)

TOP_ENV := TMPDIR=/tmp TOP_OUT=$(TOP_OUT) TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) \
           SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
           SLICE_VIEW=$(TOP_SLICE_VIEW)

# A stage reruns when the content of its inputs changes, not their dates.
# The stamp is rewritten only when the hash differs, and make sees the
# unchanged date of an untouched stamp.
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define top_check_views
	@if [ "$(TOP_SLICE_VIEW)" = standin ] && [ "$(CI)" = true ]; then \
	    echo "milvus_nav: the stand-in slice views are refused under CI"; exit 1; fi
	@if [ ! -f $(TOP_SLICE_LEF) ] || [ ! -f $(TOP_SLICE_LIB) ]; then \
	    echo "milvus_nav: slice views missing ($(TOP_SLICE_LEF), $(TOP_SLICE_LIB))."; \
	    echo "milvus_nav: build the slice first, or set TOP_SLICE_VIEW=standin outside CI."; exit 1; fi
	@if [ "$(TOP_SLICE_VIEW)" = standin ]; then \
	    echo "milvus_nav: using the STAND-IN slice views; no figure of this run is a result"; fi
endef

.PHONY: milvus_nav milvus_nav-synth milvus_nav-floorplan milvus_nav-place \
        milvus_nav-standin check-floorplan-milvus_nav check-floorplan top-force \
        cts-milvus_nav route-milvus_nav eco-repair-milvus_nav eco-milvus_nav final-milvus_nav gds-milvus_nav \
        selftest-milvus_nav check-sources-milvus_nav views-milvus_nav update-slice-views

milvus_nav: gds-milvus_nav
milvus_nav-synth: $(TOP_OUT)/1_synth.v
milvus_nav-floorplan: $(TOP_OUT)/2_floorplan.odb
milvus_nav-place: $(TOP_OUT)/3_place.odb
milvus_nav-standin: $(TOP_STANDIN)/nav_slice.lef
cts-milvus_nav: $(TOP_OUT)/4_cts.odb
route-milvus_nav: $(TOP_OUT)/5_route.odb
final-milvus_nav: $(TOP_OUT)/6_final.odb
gds-milvus_nav: $(TOP_OUT)/6_final.gds

top-force:

# The committed slice views are the slice build's views of the routed slice,
# copied unchanged. Their generator is the slice flow (views-nav_slice,
# flow/nav_slice/views.tcl).
update-slice-views: $(SLICE_VIEW_FILES)
	@if [ "$(SLICE_VIEW_STAGE)" != final ]; then \
	    echo "update-slice-views: only views of the routed slice (SLICE_VIEW_STAGE=final) are committed"; exit 1; fi
	@mkdir -p views/nav_slice
	cp $(SLICE_VIEW_FILES) views/nav_slice/
	flow/lib/same_views.sh views/nav_slice $(SLICE_VIEWS) $(TOP_VIEW_NAMES)

# -----------------------------------------------------------------------------
# Stand-in views and interim constraints
# -----------------------------------------------------------------------------

$(TOP_STANDIN)/nav_slice.lef $(TOP_STANDIN)/nav_slice.lib $(TOP_STANDIN)/nav_slice_stub.sv &: \
        $(TOP_FLOW)/standin.py
	@mkdir -p $(TOP_STANDIN)
	$(TOP_PYTHON) $(TOP_FLOW)/standin.py --lef $(TOP_STANDIN)/nav_slice.lef \
	    --lib $(TOP_STANDIN)/nav_slice.lib --stub $(TOP_STANDIN)/nav_slice_stub.sv

$(TOP_OUT)/slice_header/nav_slice.sv: $(TOP_SLICE_RTL)
	@mkdir -p $(dir $@)
	awk '/^[ \t]*module[ \t]+nav_slice/ {keep = 1} keep {print} keep && /\);/ {exit}' $< > $@
	echo endmodule >> $@

define TOP_INTERIM_SDC
# Interim func-mode constraints of milvus_nav (ps, fF)

create_clock -name clk  -period 1024  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck  -period 20000 [get_ports tck]
set_clock_groups -asynchronous -group clk -group pclk -group tck
set_clock_uncertainty 30 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 2.0 [all_outputs]

set_input_delay  -clock clk -max 460 [get_ports {qc_valid qc_data[*] flag_ready}]
set_input_delay  -clock clk -min 0   [get_ports {qc_valid qc_data[*] flag_ready}]
set_input_delay  -clock clk -max 510 [get_ports {etf_valid etf_data[*]}]
set_input_delay  -clock clk -min 0   [get_ports {etf_valid etf_data[*]}]
set_output_delay -clock clk -max 410 [get_ports {flag_valid flag_data[*] qc_ready etf_ready}]
set_output_delay -clock clk -min 0   [get_ports {flag_valid flag_data[*] qc_ready etf_ready}]

set_input_delay  -clock pclk -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  -clock pclk -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay -clock pclk -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay -clock pclk -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  -clock tck -max 10000 [get_ports {tms tdi}]
set_input_delay  -clock tck -min 0     [get_ports {tms tdi}]
set_output_delay -clock tck -max 10000 [get_ports {tdo tdo_en}]
set_output_delay -clock tck -min 0     [get_ports {tdo tdo_en}]

set_case_analysis 0 [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {rst_n presetn trst_n scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
endef

$(TOP_OUT)/interim/milvus_nav_func.sdc: $(MAKEFILE_LIST)
	@: $(shell mkdir -p $(dir $@))$(file >$@.new,$(TOP_INTERIM_SDC))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(TOP_STAMPS)/synth.sha: top-force $(filter $(TOP_OUT)/%,$(TOP_RTL))
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(TOP_RTL))

$(TOP_OUT)/1_synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(TOP_YOSYS) -c $(TOP_FLOW)/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/1_synth.log; exit 1; }
	@cat $(TOP_OUT)/synth_cells_by_unit.txt

# -----------------------------------------------------------------------------
# Floorplan and power grid
# -----------------------------------------------------------------------------

# The real views are made by the slice flow (views-nav_slice), which then
# runs whatever slice stage is out of date.
$(TOP_STAMPS)/floorplan.sha: top-force $(TOP_OUT)/1_synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
	$(top_check_views)
	$(call top_stamp,$(TOP_FP_INPUTS) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB),$(TOP_SLICE_VIEW))

$(TOP_OUT)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/2_floorplan.log; exit 1; }
	@cat $(TOP_OUT)/reports/floorplan.txt

# -----------------------------------------------------------------------------
# Placement and picture
# -----------------------------------------------------------------------------

$(TOP_STAMPS)/place.sha: top-force $(TOP_OUT)/2_floorplan.odb $(TOP_SDC)
	$(call top_stamp,$(TOP_PLACE_INPUTS) $(TOP_SLICE_LIB),$(TOP_SLICE_VIEW))

$(TOP_OUT)/3_place.odb: $(TOP_STAMPS)/place.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_LOGS)/3_place.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/3_place.log; exit 1; }
	$(TOP_PYTHON) $(TOP_FLOW)/picture.py --def $(TOP_OUT)/3_place.def \
	    $(foreach lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef) $(TOP_SLICE_LEF),--lef $(lef)) \
	    --out $(TOP_OUT)/reports/3_place.png > $(TOP_LOGS)/3_place_picture.log 2>&1
	@head -3 $(TOP_OUT)/reports/place_timing.txt | tail -2
	@cat $(TOP_OUT)/reports/place_channels.txt

# -----------------------------------------------------------------------------
# Clock trees and timing repair
# -----------------------------------------------------------------------------

# The stitched database comes from the scan flow (scan-milvus_nav).
$(TOP_STAMPS)/cts.sha: top-force $(TOP_OUT)/3_scan.odb
	$(call top_stamp,$(TOP_CTS_INPUTS) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST),$(TOP_SLICE_VIEW))

$(TOP_OUT)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_LOGS)/4_cts.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/4_cts.log; exit 1; }
	@cat $(TOP_OUT)/reports/cts_slice_tree.txt
	@sed -n '/^Corner /,/^tns min/p' $(TOP_OUT)/reports/cts_timing.txt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(TOP_STAMPS)/route.sha: top-force $(TOP_OUT)/4_cts.odb
	$(call top_stamp,$(TOP_ROUTE_INPUTS) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST),$(TOP_SLICE_VIEW))

$(TOP_OUT)/5_route.odb: $(TOP_STAMPS)/route.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl > $(TOP_LOGS)/5_route.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/5_route.log; exit 1; }
	@cat $(TOP_OUT)/reports/route_summary.txt

# -----------------------------------------------------------------------------
# Repair on the routed top
# -----------------------------------------------------------------------------

eco-milvus_nav: $(TOP_OUT)/5_3_eco.odb
eco-repair-milvus_nav: $(TOP_OUT)/5_3_eco_groute.odb

# The repair stage ends with the database before the detailed route and the
# state that the route needs beside it; the detailed route is the next
# stage, so that it starts again without the repairs.
$(TOP_STAMPS)/eco.sha: top-force $(TOP_OUT)/5_route.odb
	$(call top_stamp,$(TOP_ECO_INPUTS) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST),$(TOP_SLICE_VIEW))

$(TOP_OUT)/5_3_eco_groute.odb $(TOP_OUT)/5_3_eco_groute_state.tcl &: $(TOP_STAMPS)/eco.sha
	@mkdir -p $(TOP_LOGS)
	@rm -f $(TOP_OUT)/5_3_eco_pins.txt
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_LOGS)/5_3_eco_repair.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/5_3_eco_repair.log; exit 1; }
	@grep '^ECO: .*nets lose their wires' $(TOP_LOGS)/5_3_eco_repair.log

$(TOP_STAMPS)/eco_droute.sha: top-force $(TOP_OUT)/5_3_eco_groute.odb
	$(call top_stamp,$(TOP_DROUTE_INPUTS),$(TOP_SLICE_VIEW))

# An attempt exits with status 3 when its detailed route finds a pin without
# an access point. Each attempt starts from the repair stage's database, and
# each further one takes the pins named so far into its nets to route again
# (eco_droute.tcl); the sixth is the last. The named pins belong to the
# repair stage's database and are kept until it is written again, so that a
# stage started again (after a session ends, say) goes on from the attempt
# after the last stop instead of meeting the same stops again.
$(TOP_OUT)/5_3_eco.odb: $(TOP_STAMPS)/eco_droute.sha
	@mkdir -p $(TOP_LOGS)
	@touch $(TOP_OUT)/5_3_eco_pins.txt
	@first=$$(( $$(grep -c . $(TOP_OUT)/5_3_eco_pins.txt) + 1 )); \
	if [ $$first -gt 6 ]; then \
	    echo "eco route: six attempts already stopped on the pins of $(TOP_OUT)/5_3_eco_pins.txt"; exit 1; fi; \
	for attempt in $$(seq $$first 6); do \
	    echo "eco route attempt $$attempt"; \
	    $(TOP_ENV) ECO_ATTEMPT=$$attempt $(TOP_OPENROAD) $(TOP_FLOW)/eco_droute.tcl \
	        > $(TOP_LOGS)/5_3_eco_$$attempt.log 2>&1; \
	    status=$$?; cp $(TOP_LOGS)/5_3_eco_$$attempt.log $(TOP_LOGS)/5_3_eco.log; \
	    sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	        $(TOP_LOGS)/5_3_eco_$$attempt.log >> $(TOP_OUT)/5_3_eco_pins.txt; \
	    [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $(TOP_LOGS)/5_3_eco.log; exit 1; fi
	@cat $(TOP_OUT)/reports/eco_summary.txt

# -----------------------------------------------------------------------------
# Fill, extraction and final views
# -----------------------------------------------------------------------------

# The stages before this one read TOP_SLICE_VIEWS; when those are not the
# slice build's own, each must equal the view that the build wrote.
$(TOP_STAMPS)/final.sha: top-force $(TOP_OUT)/5_3_eco.odb $(TOP_FINAL_LIB) $(TOP_FINAL_LIB_FAST)
	@if [ "$(TOP_SLICE_VIEW)" = real ] && [ "$(TOP_SLICE_VIEWS)" != "$(TOP_FINAL_VIEWS)" ]; then \
	    flow/lib/same_views.sh $(TOP_SLICE_VIEWS) $(TOP_FINAL_VIEWS) $(TOP_VIEW_NAMES) \
	        || { echo "milvus_nav: the top was built on views that the slice build no longer writes;"; \
	             echo "milvus_nav: make update-slice-views, then build the top again"; exit 1; }; \
	fi
	$(call top_stamp,$(TOP_FINAL_INPUTS) $(TOP_FINAL_LIB) $(TOP_FINAL_LIB_FAST),$(TOP_SLICE_VIEW))

$(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.spef &: \
        $(TOP_STAMPS)/final.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) SLICE_LIB=$(TOP_FINAL_LIB) SLICE_LIB_FAST=$(TOP_FINAL_LIB_FAST) $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_LOGS)/6_final.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/6_final.log; exit 1; }
	$(TOP_PYTHON) $(TOP_FLOW)/picture.py --def $(TOP_OUT)/6_final.def --routing \
	    $(foreach lef,$(TOP_KIT_LEFS) $(TOP_SLICE_LEF),--lef $(lef)) \
	    --out $(TOP_OUT)/reports/6_final.png > $(TOP_LOGS)/6_final_picture.log 2>&1
	@sed -n '/^Corner /,/^tns min/p' $(TOP_OUT)/reports/final_timing.txt

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The slice's own GDS is merged, so the stand-in views can give no GDS and a
# missing slice GDS stops the target.
$(TOP_STAMPS)/gds.sha: top-force $(TOP_OUT)/6_final.def
	@if [ "$(TOP_SLICE_VIEW)" = standin ]; then \
	    echo "milvus_nav: no GDS on the stand-in slice views"; exit 1; fi
	@if [ ! -f $(TOP_SLICE_GDS) ]; then \
	    echo "milvus_nav: slice GDS $(TOP_SLICE_GDS) missing; route the slice first"; exit 1; fi
	$(call top_stamp,$(TOP_GDS_INPUTS) $(TOP_SLICE_LEF) $(TOP_SLICE_GDS),$(TOP_SLICE_VIEW))

# The DEF's short wire-end stubs are dropped first, as for the slice.
$(TOP_OUT)/6_final.gds: $(TOP_STAMPS)/gds.sha
	@mkdir -p $(TOP_LOGS)
	python3 flow/lib/def_stubs.py $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.stubless.def
	$(TOP_PYTHON) $(TOP_FLOW)/gds.py --def $(TOP_OUT)/6_final.stubless.def --top milvus_nav \
	    --tech $(TOP_KIT_LYT) $(foreach lef,$(TOP_KIT_LEFS) $(TOP_SLICE_LEF),--lef $(lef)) \
	    --block-gds $(TOP_SLICE_GDS) --cell-gds $(TOP_KIT_GDS) --allow-empty 'fake.*' \
	    --out $@ > $(TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/6_gds.log; exit 1; }
	@tail -1 $(TOP_LOGS)/6_gds.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Abstract and Liberty of the routed top, each Liberty corner in a session of
# its own with the routed slice's view of that corner.
TOP_VIEWS      := $(TOP_OUT)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/milvus_nav.lef \
                  $(foreach corner,slow fast typical,$(TOP_VIEWS)/milvus_nav_$(corner).lib)

views-milvus_nav: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/milvus_nav.lef: $(TOP_OUT)/6_final.odb $(TOP_FLOW)/views.tcl
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) TOP_VIEW=abstract TOP_VIEW_OUTPUT=$@ \
	    $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(TOP_LOGS)/views_abstract.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_abstract.log; exit 1; }

$(TOP_VIEWS)/milvus_nav_%.lib: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.spef $(TOP_FLOW)/views.tcl \
        $(TOP_FINAL_VIEWS)/nav_slice_%.lib
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) TOP_VIEW=$* TOP_VIEW_OUTPUT=$@ SLICE_VIEW_LIB=$(TOP_FINAL_VIEWS)/nav_slice_$*.lib \
	    $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(TOP_LOGS)/views_$*.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_$*.log; exit 1; }
	@grep '^TOP view' $(TOP_LOGS)/views_$*.log

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------

# The flow's own checks, each run once on an input that must make it fail: a
# slice view without insertion delay, and a stream-out without the slice GDS.
TOP_SELFTEST := $(TOP_OUT)/selftest

selftest-milvus_nav:
	@mkdir -p $(TOP_SELFTEST)
	@test -f $(TOP_SLICE_LIB) || { echo "selftest: $(TOP_SLICE_LIB) missing"; exit 1; }
	@grep -v max_clock_tree_path $(TOP_SLICE_LIB) > $(TOP_SELFTEST)/no_insertion.lib
	@echo "source $(TOP_FLOW)/setup.tcl; puts [slice_insertion $(TOP_SELFTEST)/no_insertion.lib]" \
	    > $(TOP_SELFTEST)/insertion.tcl
	@if tclsh $(TOP_SELFTEST)/insertion.tcl > $(TOP_SELFTEST)/insertion.log 2>&1; then \
	    echo "selftest: a view without insertion delay was accepted"; exit 1; fi
	@grep -q 'no scalar max_clock_tree_path' $(TOP_SELFTEST)/insertion.log
	@echo "selftest: view without insertion delay refused"
	@rm -f $(TOP_SELFTEST)/missing.gds
	@if $(TOP_PYTHON) $(TOP_FLOW)/gds.py --def $(TOP_SELFTEST)/no_insertion.lib --top milvus_nav \
	    --tech $(TOP_KIT_LYT) $(foreach lef,$(TOP_KIT_LEFS),--lef $(lef)) \
	    --block-gds $(TOP_SELFTEST)/missing.gds --cell-gds $(TOP_KIT_GDS) \
	    --out $(TOP_SELFTEST)/bad.gds > $(TOP_SELFTEST)/gds.log 2>&1; then \
	    echo "selftest: a stream-out without the slice GDS passed"; exit 1; fi
	@grep -q 'missing.gds is missing' $(TOP_SELFTEST)/gds.log
	@test ! -f $(TOP_SELFTEST)/bad.gds
	@echo "selftest: stream-out without the slice GDS refused"
	@printf '%s\n' 'VERSION 5.8 ;' 'DESIGN milvus_nav ;' 'UNITS DISTANCE MICRONS 1000 ;' \
	    'DIEAREA ( 0 0 ) ( 400000 100000 ) ;' 'COMPONENTS 1 ;' \
	    '- u_slice0 nav_slice + PLACED ( 10000 10000 ) N ;' 'END COMPONENTS' 'END DESIGN' \
	    > $(TOP_SELFTEST)/one_slice.def
	@$(TOP_PYTHON) -c 'import klayout.db as db; l = db.Layout(); l.create_cell("nav_slice"); \
	    l.write("$(TOP_SELFTEST)/empty_slice.gds")'
	@if $(TOP_PYTHON) $(TOP_FLOW)/gds.py --def $(TOP_SELFTEST)/one_slice.def --top milvus_nav \
	    --tech $(TOP_KIT_LYT) $(foreach lef,$(TOP_KIT_LEFS) $(TOP_SLICE_LEF),--lef $(lef)) \
	    --block-gds $(TOP_SELFTEST)/empty_slice.gds --cell-gds $(TOP_KIT_GDS) \
	    --out $(TOP_SELFTEST)/bad.gds > $(TOP_SELFTEST)/gds_empty.log 2>&1; then \
	    echo "selftest: a stream-out with an empty slice passed"; exit 1; fi
	@grep -q 'cell nav_slice has no layout' $(TOP_SELFTEST)/gds_empty.log
	@test ! -f $(TOP_SELFTEST)/bad.gds
	@echo "selftest: stream-out with an empty slice refused"
	@sed '3s/[0-9]\]/9]/' $(TOP_SOURCES) > $(TOP_SELFTEST)/moved_sources.toml
	@if $(MAKE) --no-print-directory check-sources-milvus_nav TOP_SOURCES=$(TOP_SELFTEST)/moved_sources.toml \
	    > $(TOP_SELFTEST)/sources.log 2>&1; then \
	    echo "selftest: feed points that differ from the floorplan's passed"; exit 1; fi
	@grep -q 'differs from the floorplan' $(TOP_SELFTEST)/sources.log
	@echo "selftest: feed points that differ from the floorplan's refused"

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------

# The sign-off configuration includes a committed copy of the floorplan's feed
# points, which must be the built floorplan's.
TOP_SOURCES := signoff/milvus_nav_sources.toml

check-sources-milvus_nav: $(TOP_OUT)/2_floorplan.odb
	@cmp -s $(TOP_OUT)/power_sources.toml $(TOP_SOURCES) || { \
	    echo "milvus_nav: $(TOP_SOURCES) differs from the floorplan's $(TOP_OUT)/power_sources.toml"; exit 1; }
	@echo "milvus_nav: $(TOP_SOURCES) matches the floorplan"

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# The check reads the placed database when it is newer than the floorplan,
# and the floorplan otherwise, so that CI can stop before placement.
check-floorplan-milvus_nav: $(TOP_OUT)/2_floorplan.odb
	@odb=$(TOP_OUT)/2_floorplan.odb; \
	if [ $(TOP_OUT)/3_place.odb -nt $$odb ]; then odb=$(TOP_OUT)/3_place.odb; fi; \
	echo "milvus_nav: checking $$odb"; \
	$(TOP_ENV) CHECK_ODB=$$odb $(TOP_OPENROAD) $(TOP_FLOW)/check_floorplan.tcl

check-floorplan: check-floorplan-milvus_nav
