# Place and route recipes

.PHONY: floorplan-slice place-slice views-slice check-floorplan-slice check-floorplan-selftest \
	picture-slice groute-slice signoff-early-slice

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
	grep -h 'floorplan:\|place:\|scan: chain\|timing:\|views:\|Elapsed\|Maximum resident' $(2) || true

# Floorplan, macros, pins, taps, grid and scan flops
SLICE_FLOORPLAN_INPUTS = $(SLICE_PNR)/synth.v $(SLICE_FLOW_COMMON) flow/common/scan.tcl \
	flow/slice/floorplan.tcl flow/slice/pins.tcl flow/slice/grid.tcl

floorplan-slice: synth-slice
	$(call stage,$(SLICE_PNR)/floorplan.stamp,$(SLICE_FLOORPLAN_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/floorplan.odb $(SLICE_PNR)/floorplan.def,\
	$(call laypnr_run,flow/slice/floorplan.tcl,$(SLICE_PNR_LOGS)/floorplan.log))

# Global placement, scan chains, repair and timing at the slow corner
SLICE_PLACE_INPUTS = $(SLICE_PNR)/floorplan.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/common/scan.tcl flow/common/checks.tcl flow/slice/place.tcl flow/slice/regions.tcl \
	flow/slice/port_registers.tcl flow/slice/timing_report.tcl

place-slice: floorplan-slice
	$(call stage,$(SLICE_PNR)/place.stamp,$(SLICE_PLACE_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/place.odb $(SLICE_PNR)/place.def $(SLICE_PNR)/place.v,\
	$(call laypnr_run,flow/slice/place.tcl,$(SLICE_PNR_LOGS)/place.log))

# Abstract and timing views, one session for each corner
SLICE_VIEWS_INPUTS = $(SLICE_PNR)/place.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) flow/slice/views.tcl

views-slice: place-slice
	$(call stage,$(SLICE_PNR)/views.stamp,$(SLICE_VIEWS_INPUTS),$(PNR_VERSION) $(SLICE_CORNERS),\
	$(SLICE_PNR)/views/pme_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_PNR)/views/pme_slice_$(corner).lib),\
	$(foreach corner,$(SLICE_CORNERS),\
	  $(call laypnr_run,flow/slice/views.tcl,$(SLICE_PNR_LOGS)/views_$(corner).log,SLICE_CORNER=$(corner)) &&) true)

# Floorplan and scan targets on both saved stages
SLICE_CHECK_INPUTS = $(SLICE_PNR)/floorplan.def $(SLICE_PNR)/place.def flow/check_floorplan.tcl \
	$(SLICE_FLOW_COMMON) flow/common/scan.tcl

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

# Global route trial of the placed slice and its congestion map
SLICE_GROUTE_INPUTS = $(SLICE_PNR)/place.odb sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/slice/groute.tcl flow/slice/timing_report.tcl flow/slice/congestion_map.py

groute-slice: place-slice
	$(call stage,$(SLICE_PNR)/groute.stamp,$(SLICE_GROUTE_INPUTS),$(PNR_VERSION),\
	$(SLICE_PNR)/groute.odb doc/images/pme_slice_congestion.png,\
	$(call laypnr_run,flow/slice/groute.tcl,$(SLICE_PNR_LOGS)/groute.log) && \
	grep -h 'GRT-9038\|GRT-9012\|GRT-0018' $(SLICE_PNR_LOGS)/groute.log | tail -n 3 && \
	python3 flow/slice/congestion_map.py $(SLICE_PNR)/reports/groute_congestion.rpt \
	  $(SLICE_PNR)/reports/floorplan.txt doc/images/pme_slice_congestion.png)

# Constraints and taps of the placed slice, ahead of routing
signoff-early-slice: place-slice
	signoff run signoff/pme_slice.toml --early $(SLICE_PNR)/place.def --out build/signoff-early-slice

# ==== Top level (pme_top): floorplan, placement, checks and picture ====
# This section belongs to the top level's layout. The slices are read as the placed abstract
# and the slow view that views-slice leaves in build/pme_slice/views/.

.PHONY: floorplan-top place-top check-floorplan-top picture-top signoff-early-top

TOP_PNR_DIR := build/pme_top
TOP_PNR_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TOP_PNR_NETLIST ?= build/pme_top/synth.v
TOP_PNR_SLICE_LEF ?= build/pme_slice/views/pme_slice.lef
TOP_PNR_SLICE_LIB ?= build/pme_slice/views/pme_slice_slow.lib
TOP_PNR_SDC := sdc/pme_top.func.sdc
TOP_PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
TOP_PNR_PICTURE ?= doc/images/pme_top_placed.png

top_pnr_env = PLATFORM_DIR=$(TOP_PNR_PLATFORM) TOP_OUT=$(TOP_PNR_DIR) TOP_NETLIST=$(TOP_PNR_NETLIST) \
	SLICE_LEF=$(TOP_PNR_SLICE_LEF) SLICE_LIB=$(TOP_PNR_SLICE_LIB) TOP_SDC=$(TOP_PNR_SDC)

# $(call top_pnr_run,SCRIPT,LOG) runs one layout session and shows the log's end when it fails
top_pnr_run = mkdir -p $(TOP_PNR_DIR)/logs && \
	{ $(top_pnr_env) /usr/bin/time -v laypnr -exit $(1) > $(TOP_PNR_DIR)/logs/$(2) 2>&1 \
	  || { tail -n 30 $(TOP_PNR_DIR)/logs/$(2); echo "$(1) failed, see $(TOP_PNR_DIR)/logs/$(2)"; exit 1; }; } && \
	grep -h '^time:\|^scan:\|^decap:\|Elapsed\|Maximum resident' $(TOP_PNR_DIR)/logs/$(2) || true

top_pnr_views = $(foreach file,$(TOP_PNR_SLICE_LEF) $(TOP_PNR_SLICE_LIB),\
	$(if $(wildcard $(file)),,$(error $(file) is missing: run views-slice first)))

# Floorplan, slices, keep-out, taps, pins, grid, decoupling and scan flops
TOP_FLOORPLAN_INPUTS = $(TOP_PNR_NETLIST) $(TOP_PNR_SLICE_LEF) $(TOP_PNR_SLICE_LIB) $(TOP_PNR_SDC) \
	flow/top/setup.tcl flow/top/floorplan.tcl flow/top/slices.tcl flow/top/keepout.tcl \
	flow/top/pins.tcl flow/top/regions.tcl flow/top/pdn.tcl flow/top/decap.tcl flow/top/scan.tcl
TOP_FLOORPLAN_OUTPUTS = $(TOP_PNR_DIR)/floorplan.odb $(TOP_PNR_DIR)/floorplan.def \
	$(TOP_PNR_DIR)/floorplan.txt $(TOP_PNR_DIR)/power_sources.toml

floorplan-top: synth-top
	$(top_pnr_views)
	$(call stage,$(TOP_PNR_DIR)/floorplan.stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_PLATFORM),\
	$(TOP_FLOORPLAN_OUTPUTS),$(call top_pnr_run,flow/top/floorplan.tcl,floorplan.log))

# Placement, scan chains, repair and timing at the slow corner
TOP_PLACE_INPUTS = $(TOP_FLOORPLAN_OUTPUTS) $(TOP_PNR_SLICE_LIB) $(TOP_PNR_SDC) \
	flow/top/setup.tcl flow/top/place.tcl flow/top/scan.tcl flow/top/broadcast.tcl flow/top/timing.tcl
TOP_PLACE_OUTPUTS = $(TOP_PNR_DIR)/place.odb $(TOP_PNR_DIR)/place.def $(TOP_PNR_DIR)/place.v \
	$(TOP_PNR_DIR)/reports/place_summary.rpt $(TOP_PNR_DIR)/reports/place_slices.rpt

place-top: floorplan-top
	$(call stage,$(TOP_PNR_DIR)/place.stamp,$(TOP_PLACE_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_PLATFORM),\
	$(TOP_PLACE_OUTPUTS),$(call top_pnr_run,flow/top/place.tcl,place.log))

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

# Constraints and taps of the placed top, ahead of routing
signoff-early-top: place-top
	signoff run signoff/pme_top.toml --early $(TOP_PNR_DIR)/place.def --out build/signoff-early-top-placed
# ==== End of the top level's section ====
