# Place and route recipes

.PHONY: floorplan-slice place-slice views-slice check-floorplan-slice check-floorplan-selftest \
	picture-slice groute-trial-slice cts-slice groute-slice route-slice repair-slice final-slice gds-slice signoff-early-slice

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -n 1)

SLICE_PNR := build/pme_slice
SLICE_PNR_LOGS := $(SLICE_PNR)/logs
SLICE_FLOW_COMMON := flow/common/kit.tcl flow/slice/settings.tcl tools/pnr_hooks.tcl
SLICE_CORNERS := slow typical fast

# $(call laypnr_run,SCRIPT,LOG,ENVIRONMENT) runs one session, with its time and memory at the log's end
laypnr_run = mkdir -p $(SLICE_PNR_LOGS) && \
	{ PNR_HOOKS=tools/pnr_hooks.tcl $(3) /usr/bin/time -v $(LAYPNR) -exit $(1) > $(2) 2>&1 \
	  || { tail -n 30 $(2); echo "$(1) failed, see $(2)"; exit 1; }; } && \
	grep -h 'floorplan:\|place:\|scan: chain\|timing:\|views:\|cts:\|groute:\|route:\|repair:\|adders:\|final:\|Elapsed\|Maximum resident' $(2) || true

# Floorplan, macros, pins, taps, grid and scan flops
SLICE_FLOORPLAN_INPUTS = $(SLICE_PNR)/synth.v $(SLICE_FLOW_COMMON) flow/common/scan.tcl flow/common/unloaded.tcl flow/common/adders.tcl \
	flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/grid.tcl

floorplan-slice: synth-slice
	$(call stage,$(SLICE_PNR)/floorplan.stamp,$(SLICE_FLOORPLAN_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/floorplan.odb $(SLICE_PNR)/floorplan.def,\
	$(call laypnr_run,flow/slice/floorplan.tcl,$(SLICE_PNR_LOGS)/floorplan.log))

# Global placement, scan chains, repair and timing at the slow corner
SLICE_PLACE_INPUTS = $(SLICE_PNR)/floorplan.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/common/scan.tcl flow/common/unloaded.tcl flow/common/checks.tcl flow/slice/place.tcl flow/slice/regions.tcl \
	flow/slice/port_registers.tcl flow/slice/anchors.tcl flow/slice/lanes.tcl flow/slice/crossings.tcl flow/slice/timing_report.tcl

place-slice: floorplan-slice
	$(call stage,$(SLICE_PNR)/place.stamp,$(SLICE_PLACE_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/place.odb $(SLICE_PNR)/place.def $(SLICE_PNR)/place.v,\
	$(call laypnr_run,flow/slice/place.tcl,$(SLICE_PNR_LOGS)/place.log))

# Abstract of the routed slice, and a timing view for each corner in a session of its own
# The router writes the abstract and the views' constraints; OpenSTA writes the timing views from
# the routed DEF and its parasitics, since the router's own views left hold at the slice's pins up
# to 134 ps short of the slice's timing (run record pnr-top-07).
SLICE_VIEWS_INPUTS = $(SLICE_PNR)/final.odb $(SLICE_FINAL)/pme_slice.def $(SLICE_FINAL)/pme_slice.spef \
	sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) flow/slice/views.tcl flow/slice/views_timing.tcl

views-slice: final-slice
	$(call stage,$(SLICE_PNR)/views.stamp,$(SLICE_VIEWS_INPUTS),$(PNR_VERSION) $(SLICE_CORNERS),\
	$(SLICE_PNR)/views/pme_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_PNR)/views/pme_slice_$(corner).lib),\
	$(call laypnr_run,flow/slice/views.tcl,$(SLICE_PNR_LOGS)/views.log) && \
	$(foreach corner,$(SLICE_CORNERS),\
	  { SLICE_CORNER=$(corner) SLICE_FINAL=$(SLICE_FINAL) SLICE_VIEWS=$(SLICE_PNR)/views \
	    $(OPENROAD) -no_init -no_splash -exit flow/slice/views_timing.tcl > $(SLICE_PNR_LOGS)/views_$(corner).log 2>&1 \
	    || { tail -n 20 $(SLICE_PNR_LOGS)/views_$(corner).log; exit 1; }; } && \
	  grep -h '^views:' $(SLICE_PNR_LOGS)/views_$(corner).log &&) true)

# Floorplan and scan targets on both saved stages
SLICE_CHECK_INPUTS = $(SLICE_PNR)/floorplan.def $(SLICE_PNR)/place.def flow/check_floorplan.tcl \
	$(SLICE_FLOW_COMMON) flow/common/scan.tcl flow/common/unloaded.tcl

check-floorplan-slice: place-slice
	$(call stage,$(SLICE_PNR)/check_floorplan.stamp,$(SLICE_CHECK_INPUTS),,$(SLICE_PNR_LOGS)/check_floorplan.log,\
	for stage in floorplan place; do \
	  CHECK_STAGE=$$stage CHECK_DEF=$(SLICE_PNR)/$$stage.def $(OPENROAD) -no_init -no_splash -exit \
	    flow/check_floorplan.tcl 2>&1 | grep '^check:'; \
	done > $(SLICE_PNR_LOGS)/check_floorplan.log || { cat $(SLICE_PNR_LOGS)/check_floorplan.log; exit 1; }; \
	cat $(SLICE_PNR_LOGS)/check_floorplan.log)

# The check must fail on a macro turned the wrong way
check-floorplan-selftest:
	@mkdir -p $(SLICE_PNR_LOGS)
	@status=0; CHECK_STAGE=floorplan CHECK_DEF=tests/cases/pme_slice_macro_flipped.def $(OPENROAD) -no_init -no_splash -exit \
	  flow/check_floorplan.tcl > $(SLICE_PNR_LOGS)/check_floorplan_selftest.log 2>&1 || status=$$?; \
	grep '^check:' $(SLICE_PNR_LOGS)/check_floorplan_selftest.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL macro g_lane\\\[3\\\].u_table.u_low.u_macro orientation' $(SLICE_PNR_LOGS)/check_floorplan_selftest.log; then \
	  echo "check-floorplan-selftest: the flipped macro was caught"; \
	else \
	  echo "check-floorplan-selftest: the flipped macro was not caught (status $$status)"; exit 1; \
	fi

# Picture of the placed slice
picture-slice: place-slice
	$(call stage,$(SLICE_PNR)/picture.stamp,$(SLICE_PNR)/place.def flow/slice/picture.tcl flow/slice/picture.sh,,\
	doc/images/pme_slice_placed.png,\
	mkdir -p doc/images && flow/slice/picture.sh $(SLICE_PNR)/place.def doc/images/pme_slice_placed.png)

# Picture of the routed slice
.PHONY: picture-routed-slice
picture-routed-slice: final-slice
	$(call stage,$(SLICE_PNR)/picture_routed.stamp,$(SLICE_FINAL)/pme_slice.def flow/slice/picture.tcl flow/slice/picture.sh,,\
	doc/images/pme_slice_routed.png,\
	mkdir -p doc/images && flow/slice/picture.sh $(SLICE_FINAL)/pme_slice.def doc/images/pme_slice_routed.png)

# Global route trial of the placed slice and its congestion map
SLICE_GROUTE_TRIAL_INPUTS = $(SLICE_PNR)/place.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/slice/groute.tcl flow/slice/timing_report.tcl flow/slice/congestion_map.py

groute-trial-slice: place-slice
	$(call stage,$(SLICE_PNR)/groute_trial.stamp,$(SLICE_GROUTE_TRIAL_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/groute_trial.odb doc/images/pme_slice_congestion.png,\
	$(call laypnr_run,flow/slice/groute.tcl,$(SLICE_PNR_LOGS)/groute_trial.log,SLICE_GROUTE_FROM=place) && \
	grep -h 'GRT-9038\|GRT-9012\|GRT-0018' $(SLICE_PNR_LOGS)/groute_trial.log | tail -n 3 && \
	python3 flow/slice/congestion_map.py $(SLICE_PNR)/reports/groute_trial_congestion.rpt \
	  $(SLICE_PNR)/reports/floorplan.txt doc/images/pme_slice_congestion.png)

# Clock tree, with the macros clocked ahead of the registers, and repair at both corners
SLICE_CTS_INPUTS = $(SLICE_PNR)/place.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/common/checks.tcl flow/common/unloaded.tcl flow/slice/cts.tcl flow/slice/timing_report.tcl

cts-slice: place-slice
	$(call stage,$(SLICE_PNR)/cts.stamp,$(SLICE_CTS_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/cts.odb $(SLICE_PNR)/cts.def,\
	$(call laypnr_run,flow/slice/cts.tcl,$(SLICE_PNR_LOGS)/cts.log))

# Global route behind the tree, repaired on the routes
SLICE_GROUTE_INPUTS = $(SLICE_PNR)/cts.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/slice/groute.tcl flow/slice/timing_report.tcl

groute-slice: cts-slice
	$(call stage,$(SLICE_PNR)/groute.stamp,$(SLICE_GROUTE_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/groute.odb $(SLICE_PNR)/groute.def $(SLICE_PNR)/groute.guide,\
	$(call laypnr_run,flow/slice/groute.tcl,$(SLICE_PNR_LOGS)/groute.log) && \
	grep -h 'GRT-9038\|GRT-0018' $(SLICE_PNR_LOGS)/groute.log | tail -n 2)

# Detailed route on M2 to M6 with antenna repair
SLICE_ROUTE_INPUTS = $(SLICE_PNR)/groute.odb $(SLICE_PNR)/groute.guide sdc/pme_slice.func.sdc \
	$(SLICE_FLOW_COMMON) flow/common/checks.tcl flow/slice/route.tcl
SLICE_FINAL := $(SLICE_PNR)/final

route-slice: groute-slice
	$(call stage,$(SLICE_PNR)/route.stamp,$(SLICE_ROUTE_INPUTS),$(PNR_VERSION),$(SLICE_PNR)/route.odb,\
	$(call laypnr_run,flow/slice/route.tcl,$(SLICE_PNR_LOGS)/route.log))

# Repair on the extracted wires of the routed slice, with the touched nets routed again
SLICE_REPAIR_INPUTS = $(SLICE_PNR)/route.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/common/checks.tcl flow/common/vt_recover.tcl flow/common/via_resistance.tcl flow/common/net_pins.tcl \
	flow/slice/repair.tcl

repair-slice: route-slice
	$(call stage,$(SLICE_PNR)/repair.stamp,$(SLICE_REPAIR_INPUTS),$(PNR_VERSION),$(SLICE_PNR)/repair.odb,\
	$(call laypnr_run,flow/slice/repair.tcl,$(SLICE_PNR_LOGS)/repair.log))

# Fill, final DEF and netlist, extraction and timing at both corners
SLICE_FINAL_INPUTS = $(SLICE_PNR)/repair.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/common/checks.tcl flow/common/vt_recover.tcl flow/common/vt_margin.tcl flow/common/via_resistance.tcl flow/slice/final.tcl flow/slice/timing_report.tcl

final-slice: repair-slice
	$(call stage,$(SLICE_PNR)/final.stamp,$(SLICE_FINAL_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/final.odb $(SLICE_FINAL)/pme_slice.def $(SLICE_FINAL)/pme_slice.v,\
	$(call laypnr_run,flow/slice/final.tcl,$(SLICE_PNR_LOGS)/final.log))

# GDS of the routed slice with the kit's cell layouts, merged by KLayout
gds-slice: final-slice
	$(call stage,$(SLICE_PNR)/gds.stamp,$(SLICE_FINAL)/pme_slice.def flow/slice/gds.sh,,\
	$(SLICE_FINAL)/pme_slice.gds,\
	flow/slice/gds.sh $(SLICE_FINAL)/pme_slice.def $(SLICE_FINAL)/pme_slice.gds pme_slice \
	  > $(SLICE_PNR_LOGS)/gds.log 2>&1 || { tail -n 20 $(SLICE_PNR_LOGS)/gds.log; exit 1; }; tail -n 1 $(SLICE_PNR_LOGS)/gds.log)

# Hand-off of the slice to the top: layout, abstract, timing views, netlist, parasitics, constraints
SLICE_HANDOFF := $(SLICE_PNR)/handoff
SLICE_HANDOFF_FILES = $(SLICE_FINAL)/pme_slice.gds $(SLICE_FINAL)/pme_slice.def $(SLICE_FINAL)/pme_slice.v \
	$(SLICE_FINAL)/pme_slice.spef $(SLICE_PNR)/views/pme_slice.lef \
	$(foreach corner,$(SLICE_CORNERS),$(SLICE_PNR)/views/pme_slice_$(corner).lib) \
	sdc/pme_slice.func.sdc sdc/pme_slice.shift.sdc

.PHONY: handoff-slice
handoff-slice: gds-slice views-slice
	$(call stage,$(SLICE_HANDOFF)/stamp,$(SLICE_HANDOFF_FILES),,$(addprefix $(SLICE_HANDOFF)/,$(notdir $(SLICE_HANDOFF_FILES))),\
	mkdir -p $(SLICE_HANDOFF) && cp $(SLICE_HANDOFF_FILES) $(SLICE_HANDOFF)/ && \
	echo "handoff: $(words $(SLICE_HANDOFF_FILES)) files in $(SLICE_HANDOFF)")

# Constraints and taps of the placed slice, ahead of routing
signoff-early-slice: place-slice
	signoff run signoff/pme_slice.toml --early $(SLICE_PNR)/place.def --out build/signoff-early-slice

# ==== Top level (pme_top): floorplan, placement, checks and picture ====
# This section belongs to the top level's layout. The slices are read as the placed abstract
# and the slow view that views-slice leaves in build/pme_slice/views/.

.PHONY: floorplan-top place-top check-floorplan-top picture-top signoff-early-top cts-top route-top final-top \
	gds-top handoff-top picture-routed-top

TOP_PNR_DIR := build/pme_top
TOP_PNR_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TOP_PNR_NETLIST ?= build/pme_top/synth.v
TOP_PNR_SLICE_LEF ?= build/pme_slice/views/pme_slice.lef
TOP_PNR_SLICE_LIB ?= build/pme_slice/views/pme_slice_slow.lib
TOP_PNR_SDC := sdc/pme_top.func.sdc
TOP_PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
TOP_PNR_PICTURE ?= doc/images/pme_top_placed.png

TOP_PNR_HOOKS := tools/pnr_top_hooks.tcl

top_pnr_env = PLATFORM_DIR=$(TOP_PNR_PLATFORM) TOP_OUT=$(TOP_PNR_DIR) TOP_NETLIST=$(TOP_PNR_NETLIST) \
	SLICE_LEF=$(TOP_PNR_SLICE_LEF) SLICE_LIB=$(TOP_PNR_SLICE_LIB) TOP_SDC=$(TOP_PNR_SDC) PNR_HOOKS=$(TOP_PNR_HOOKS)

# $(call top_pnr_run,SCRIPT,LOG[,ENVIRONMENT]) runs one layout session and shows the log's end when it fails
top_pnr_run = mkdir -p $(TOP_PNR_DIR)/logs && \
	{ $(top_pnr_env) $(3) /usr/bin/time -v laypnr -exit $(1) > $(TOP_PNR_DIR)/logs/$(2) 2>&1 \
	  || { tail -n 30 $(TOP_PNR_DIR)/logs/$(2); echo "$(1) failed, see $(TOP_PNR_DIR)/logs/$(2)"; exit 1; }; } && \
	grep -h '^time:\|^scan:\|^decap:\|^balance:\|^clock:\|^route:\|Elapsed\|Maximum resident' $(TOP_PNR_DIR)/logs/$(2) || true

top_pnr_views = $(foreach file,$(TOP_PNR_SLICE_LEF) $(TOP_PNR_SLICE_LIB),\
	$(if $(wildcard $(file)),,$(error $(file) is missing: run views-slice first)))

# Floorplan, slices, keep-out, taps, pins, grid, decoupling and scan flops
TOP_FLOORPLAN_INPUTS = $(TOP_PNR_NETLIST) $(TOP_PNR_SLICE_LEF) $(TOP_PNR_SLICE_LIB) $(TOP_PNR_SDC) \
	flow/top/setup.tcl flow/top/floorplan.tcl flow/top/slices.tcl flow/top/keepout.tcl \
	flow/top/pins.tcl flow/top/regions.tcl flow/top/pdn.tcl flow/top/decap.tcl flow/top/scan.tcl flow/common/adders.tcl
TOP_FLOORPLAN_OUTPUTS = $(TOP_PNR_DIR)/floorplan.odb $(TOP_PNR_DIR)/floorplan.def \
	$(TOP_PNR_DIR)/floorplan.txt $(TOP_PNR_DIR)/power_sources.toml

floorplan-top: synth-top
	$(top_pnr_views)
	$(call stage,$(TOP_PNR_DIR)/floorplan.stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_PLATFORM),\
	$(TOP_FLOORPLAN_OUTPUTS),$(call top_pnr_run,flow/top/floorplan.tcl,floorplan.log))

# Placement, scan chains, repair and timing at the slow corner
TOP_PLACE_INPUTS = $(TOP_FLOORPLAN_OUTPUTS) $(TOP_PNR_SLICE_LIB) $(TOP_PNR_SDC) $(TOP_PNR_HOOKS) \
	flow/top/setup.tcl flow/top/place.tcl flow/top/scan.tcl flow/top/broadcast.tcl flow/top/timing.tcl
TOP_PLACE_OUTPUTS = $(TOP_PNR_DIR)/place.odb $(TOP_PNR_DIR)/place.def $(TOP_PNR_DIR)/place.v \
	$(TOP_PNR_DIR)/reports/place_summary.rpt $(TOP_PNR_DIR)/reports/place_slices.rpt

place-top: floorplan-top
	$(call stage,$(TOP_PNR_DIR)/place.stamp,$(TOP_PLACE_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_PLATFORM),\
	$(TOP_PLACE_OUTPUTS),$(call top_pnr_run,flow/top/place.tcl,place.log))

# Clock trees, balance of the two clocks, setup and hold repair at the slow and fast corners
TOP_PNR_CORNERS := slow fast
TOP_PNR_SLICE_LIBS = $(foreach corner,$(TOP_PNR_CORNERS),$(subst _slow.lib,_$(corner).lib,$(TOP_PNR_SLICE_LIB)))
TOP_CTS_INPUTS = $(TOP_PNR_DIR)/place.odb $(TOP_PNR_SLICE_LIBS) $(TOP_PNR_SDC) $(TOP_PNR_HOOKS) \
	flow/top/setup.tcl flow/top/cts.tcl flow/top/scan.tcl flow/top/clock_balance.tcl \
	flow/top/clock_report.tcl flow/top/stage_report.tcl flow/common/adders.tcl
TOP_CTS_OUTPUTS = $(TOP_PNR_DIR)/cts.odb $(TOP_PNR_DIR)/cts.def $(TOP_PNR_DIR)/reports/cts_summary.rpt \
	$(TOP_PNR_DIR)/reports/cts_clocks.rpt

cts-top: place-top
	$(call stage,$(TOP_PNR_DIR)/cts.stamp,$(TOP_CTS_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_PLATFORM) $(TOP_PNR_CORNERS),\
	$(TOP_CTS_OUTPUTS),$(call top_pnr_run,flow/top/cts.tcl,cts.log,TOP_CORNERS='$(TOP_PNR_CORNERS)'))

# Global route, repair on the global routes, detailed route
TOP_ROUTE_INPUTS = $(TOP_PNR_DIR)/cts.odb $(TOP_PNR_SLICE_LIBS) $(TOP_PNR_SDC) $(TOP_PNR_HOOKS) \
	flow/top/setup.tcl flow/common/via_resistance.tcl flow/top/route.tcl flow/top/scan.tcl flow/top/clock_report.tcl flow/top/stage_report.tcl
TOP_ROUTE_OUTPUTS = $(TOP_PNR_DIR)/route.odb $(TOP_PNR_DIR)/route.def $(TOP_PNR_DIR)/reports/groute_summary.rpt

route-top: cts-top
	$(call stage,$(TOP_PNR_DIR)/route.stamp,$(TOP_ROUTE_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_PLATFORM) $(TOP_PNR_CORNERS),\
	$(TOP_ROUTE_OUTPUTS),$(call top_pnr_run,flow/top/route.tcl,route.log,TOP_CORNERS='$(TOP_PNR_CORNERS)'))

# Northeast decoupling, fill, the final layout, extraction and timing at both corners
TOP_FINAL_INPUTS = $(TOP_PNR_DIR)/route.odb $(TOP_PNR_SLICE_LIBS) $(TOP_PNR_SDC) $(TOP_PNR_HOOKS) \
	flow/top/setup.tcl flow/common/via_resistance.tcl flow/common/vt_recover.tcl flow/common/vt_margin.tcl flow/common/net_pins.tcl flow/common/signoff_slew.tcl flow/common/extract_openroad.tcl flow/top/final.tcl \
	flow/top/decap.tcl flow/top/clock_report.tcl flow/top/stage_report.tcl
TOP_FINAL_OUTPUTS = $(TOP_PNR_DIR)/final/pme_top.odb $(TOP_PNR_DIR)/final/pme_top.def $(TOP_PNR_DIR)/final/pme_top.v \
	$(TOP_PNR_DIR)/final/pme_top.spef $(TOP_PNR_DIR)/reports/final_summary.rpt $(TOP_PNR_DIR)/reports/final_clocks.rpt

final-top: route-top
	$(call stage,$(TOP_PNR_DIR)/final.stamp,$(TOP_FINAL_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_PLATFORM) $(TOP_PNR_CORNERS),\
	$(TOP_FINAL_OUTPUTS),$(call top_pnr_run,flow/top/final.tcl,final.log,TOP_CORNERS='$(TOP_PNR_CORNERS)' \
	  OPENROAD_EXE=$(shell command -v $(OPENROAD))))

# GDS of the final layout, merged with the kit's cells and the routed slice
TOP_PNR_SLICE_GDS ?= build/pme_slice/final/pme_slice.gds
TOP_GDS_LEFS = $(TOP_PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PNR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(TOP_PNR_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TOP_PNR_SLICE_LEF))
TOP_GDS_CELLS = $(TOP_PNR_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PNR_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(TOP_PNR_SLICE_GDS)
TOP_GDS_INPUTS = $(TOP_PNR_DIR)/final/pme_top.def $(TOP_PNR_SLICE_LEF) $(TOP_PNR_SLICE_GDS) flow/top/gds.py

gds-top: final-top
	$(if $(wildcard $(TOP_PNR_SLICE_GDS)),,$(error $(TOP_PNR_SLICE_GDS) is missing: the slice is not routed yet))
	$(call stage,$(TOP_PNR_DIR)/gds.stamp,$(TOP_GDS_INPUTS),$(TOP_GDS_LEFS) $(TOP_GDS_CELLS),$(TOP_PNR_DIR)/final/pme_top.gds,\
	klayout -zz -r flow/top/gds.py -rd tech=$(TOP_PNR_PLATFORM)/KLayout/asap7.lyt -rd design=pme_top \
	  -rd def_file=$(TOP_PNR_DIR)/final/pme_top.def -rd lefs='$(TOP_GDS_LEFS)' -rd gds_files='$(TOP_GDS_CELLS)' \
	  -rd allow_empty='fakeram_.*' -rd out_file=$(TOP_PNR_DIR)/final/pme_top.gds > $(TOP_PNR_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_PNR_DIR)/logs/gds.log; exit 1; }; grep '^gds:' $(TOP_PNR_DIR)/logs/gds.log)

# Hand-off views of the top: GDS, netlist, parasitics and constraints
TOP_HANDOFF_FILES = $(TOP_PNR_DIR)/final/pme_top.gds $(TOP_PNR_DIR)/final/pme_top.v $(TOP_PNR_DIR)/final/pme_top.spef \
	$(TOP_PNR_DIR)/final/pme_top.def sdc/pme_top.func.sdc sdc/pme_top.shift.sdc

handoff-top: gds-top
	$(call stage,$(TOP_PNR_DIR)/handoff.stamp,$(TOP_HANDOFF_FILES),,\
	$(addprefix $(TOP_PNR_DIR)/handoff/,$(notdir $(TOP_HANDOFF_FILES))),\
	mkdir -p $(TOP_PNR_DIR)/handoff && cp $(TOP_HANDOFF_FILES) $(TOP_PNR_DIR)/handoff/ && ls -l $(TOP_PNR_DIR)/handoff)

# Floorplan, keep-out, pins and scan chains of both saved stages
TOP_CHECK_INPUTS = $(TOP_PNR_DIR)/floorplan.def $(TOP_PNR_DIR)/place.def $(TOP_PNR_SLICE_LEF) \
	flow/check_floorplan_top.tcl flow/top/scan.tcl

check-floorplan-top: place-top
	$(call stage,$(TOP_PNR_DIR)/check_floorplan.stamp,$(TOP_CHECK_INPUTS),,$(TOP_PNR_DIR)/logs/check_floorplan.log,\
	for stage in floorplan place; do \
	  PLATFORM_DIR=$(TOP_PNR_PLATFORM) SLICE_LEF=$(TOP_PNR_SLICE_LEF) CHECK_STAGE=$$stage CHECK_DEF=$(TOP_PNR_DIR)/$$stage.def \
	    openroad -no_init -no_splash -exit flow/check_floorplan_top.tcl 2>&1 | grep '^check:'; \
	done > $(TOP_PNR_DIR)/logs/check_floorplan.log || { cat $(TOP_PNR_DIR)/logs/check_floorplan.log; exit 1; }; \
	cat $(TOP_PNR_DIR)/logs/check_floorplan.log)

# Picture of the placed top, drawn by openroad's renderer, which the router lacks
picture-top: place-top
	$(call stage,$(TOP_PNR_DIR)/picture.stamp,$(TOP_PNR_DIR)/place.def flow/top/picture.tcl $(TOP_PNR_SLICE_LEF),,\
	$(TOP_PNR_PICTURE),mkdir -p $(dir $(TOP_PNR_PICTURE)) && PLATFORM_DIR=$(TOP_PNR_PLATFORM) \
	SLICE_LEF=$(TOP_PNR_SLICE_LEF) PICTURE_DEF=$(TOP_PNR_DIR)/place.def PICTURE_PNG=$(CURDIR)/$(TOP_PNR_PICTURE) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/top/picture.tcl > $(TOP_PNR_DIR)/logs/picture.log 2>&1 \
	&& test -s $(TOP_PNR_PICTURE))

# Picture of the routed top, drawn from the DEF by KLayout, which shows the signal wires alone
TOP_PNR_ROUTED_PICTURE ?= doc/images/pme_top_routed.png

picture-routed-top: final-top
	$(call stage,$(TOP_PNR_DIR)/picture_routed.stamp,$(TOP_PNR_DIR)/final/pme_top.def flow/top/picture_routed.py $(TOP_PNR_SLICE_LEF),\
	$(TOP_GDS_LEFS),$(TOP_PNR_ROUTED_PICTURE),mkdir -p $(dir $(TOP_PNR_ROUTED_PICTURE)) && \
	klayout -zz -r flow/top/picture_routed.py -rd tech=$(TOP_PNR_PLATFORM)/KLayout/asap7.lyt \
	  -rd def_file=$(TOP_PNR_DIR)/final/pme_top.def -rd lefs='$(TOP_GDS_LEFS)' -rd out_file=$(TOP_PNR_ROUTED_PICTURE) \
	  > $(TOP_PNR_DIR)/logs/picture_routed.log 2>&1 && test -s $(TOP_PNR_ROUTED_PICTURE))

# Constraints and taps of the placed top, ahead of routing
signoff-early-top: place-top
	signoff run signoff/pme_top.toml --early $(TOP_PNR_DIR)/place.def --out build/signoff-early-top-placed
# ==== End of the top level's section ====
