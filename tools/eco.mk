# Kit-update ECO of both levels on the frozen layouts

.PHONY: eco eco-kit-home eco-slice eco-gds-slice eco-views-slice eco-top eco-gds-top

ECO := build/eco
ECO_LOGS := $(ECO)/logs
ECO_KIT_HOME := $(ECO)/kit_home
ECO_SLICE := $(ECO)/pme_slice
ECO_TOP := $(ECO)/pme_top

# Frozen layouts: the slice and the top that make builds from this commit
ECO_SLICE_START := $(SLICE_PNR)/final.odb
ECO_TOP_START := $(TOP_PNR_DIR)/final/pme_top.odb

# $(call eco_run,SCRIPT,LOG,ENVIRONMENT) runs one router session and prints the ECO's lines
eco_run = mkdir -p $(ECO_LOGS) && \
	{ $(3) /usr/bin/time -v $(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "$(1) failed, see $(2)"; exit 1; }; } && \
	grep -h '^eco:\|^views:\|Elapsed\|Maximum resident' $(2) || true

# The slice's scripts find the kit under FLOW_HOME, so the derived kit is linked where they look
eco-kit-home: kit-update
	@mkdir -p $(ECO_KIT_HOME)/platforms && ln -sfn $(abspath $(KIT_UPDATE)) $(ECO_KIT_HOME)/platforms/asap7

# Slice: swaps, repair on the extracted wires, fill, extraction
ECO_SLICE_INPUTS = $(ECO_SLICE_START) $(KIT_UPDATE_OUTPUTS) sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/common/checks.tcl flow/common/vt_recover.tcl flow/common/vt_margin.tcl flow/common/via_resistance.tcl \
	flow/common/net_pins.tcl flow/slice/timing_report.tcl eco/common.tcl eco/slice.tcl
ECO_SLICE_OUTPUTS = $(ECO_SLICE)/final.odb $(ECO_SLICE)/final/pme_slice.def $(ECO_SLICE)/final/pme_slice.v \
	$(ECO_SLICE)/final/pme_slice.spef

eco-slice: final-slice eco-kit-home
	$(call stage,$(ECO_SLICE)/eco.stamp,$(ECO_SLICE_INPUTS),$(PNR_VERSION),$(ECO_SLICE_OUTPUTS),\
	$(call eco_run,eco/slice.tcl,$(ECO_LOGS)/slice.log,PNR_HOOKS=tools/pnr_hooks.tcl FLOW_HOME=$(abspath $(ECO_KIT_HOME)) \
	  SLICE_BUILD=$(abspath $(ECO_SLICE)) ECO_START=$(abspath $(ECO_SLICE_START))))

# The update leaves the cells' layouts as they are, so the installed kit's GDS serves
eco-gds-slice: eco-slice
	$(call stage,$(ECO_SLICE)/gds.stamp,$(ECO_SLICE)/final/pme_slice.def flow/slice/gds.sh,,$(ECO_SLICE)/final/pme_slice.gds,\
	flow/slice/gds.sh $(ECO_SLICE)/final/pme_slice.def $(ECO_SLICE)/final/pme_slice.gds pme_slice \
	  > $(ECO_LOGS)/slice_gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/slice_gds.log; exit 1; }; tail -n 1 $(ECO_LOGS)/slice_gds.log)

# Abstract and a timing view for each corner in a session of its own, on the derived kit
ECO_SLICE_VIEWS_INPUTS = $(ECO_SLICE_OUTPUTS) $(KIT_UPDATE_OUTPUTS) sdc/pme_slice.func.sdc $(SLICE_FLOW_COMMON) \
	flow/slice/views.tcl flow/slice/views_timing.tcl
ECO_SLICE_VIEWS = $(ECO_SLICE)/views/pme_slice.lef $(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE)/views/pme_slice_$(corner).lib)

eco-views-slice: eco-slice
	$(call stage,$(ECO_SLICE)/views.stamp,$(ECO_SLICE_VIEWS_INPUTS),$(PNR_VERSION) $(SLICE_CORNERS),$(ECO_SLICE_VIEWS),\
	$(call eco_run,flow/slice/views.tcl,$(ECO_LOGS)/slice_views.log,FLOW_HOME=$(abspath $(ECO_KIT_HOME)) \
	  SLICE_BUILD=$(abspath $(ECO_SLICE))) && \
	$(foreach corner,$(SLICE_CORNERS),\
	  { FLOW_HOME=$(abspath $(ECO_KIT_HOME)) SLICE_CORNER=$(corner) SLICE_FINAL=$(ECO_SLICE)/final SLICE_VIEWS=$(ECO_SLICE)/views \
	    $(OPENROAD) -no_init -no_splash -exit flow/slice/views_timing.tcl > $(ECO_LOGS)/slice_views_$(corner).log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/slice_views_$(corner).log; exit 1; }; } && \
	  grep -h '^views:' $(ECO_LOGS)/slice_views_$(corner).log &&) true)

# Top: the same on the frozen top, with the ECO'd slice's views
ECO_TOP_INPUTS = $(ECO_TOP_START) $(KIT_UPDATE_OUTPUTS) $(ECO_SLICE_VIEWS) $(TOP_PNR_SDC) $(TOP_PNR_HOOKS) \
	flow/top/setup.tcl flow/top/clock_report.tcl flow/top/stage_report.tcl flow/common/via_resistance.tcl \
	flow/common/vt_recover.tcl flow/common/vt_margin.tcl flow/common/net_pins.tcl flow/common/extract_openroad.tcl \
	eco/common.tcl eco/top.tcl flow/common/signoff_slew.tcl
ECO_TOP_OUTPUTS = $(ECO_TOP)/final/pme_top.odb $(ECO_TOP)/final/pme_top.def $(ECO_TOP)/final/pme_top.v \
	$(ECO_TOP)/final/pme_top.spef

eco-top: final-top eco-views-slice
	$(call stage,$(ECO_TOP)/eco.stamp,$(ECO_TOP_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_CORNERS),$(ECO_TOP_OUTPUTS),\
	$(call eco_run,eco/top.tcl,$(ECO_LOGS)/top.log,PLATFORM_DIR=$(abspath $(KIT_UPDATE)) TOP_OUT=$(ECO_TOP) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  SLICE_LEF=$(ECO_SLICE)/views/pme_slice.lef SLICE_LIB=$(ECO_SLICE)/views/pme_slice_slow.lib TOP_SDC=$(TOP_PNR_SDC) \
	  PNR_HOOKS=$(TOP_PNR_HOOKS) TOP_CORNERS='$(TOP_PNR_CORNERS)' ECO_START=$(ECO_TOP_START)))

# GDS of the ECO'd top with the installed kit's cells and the ECO'd slice
ECO_TOP_GDS_LEFS = $(TOP_PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PNR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(TOP_PNR_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(ECO_SLICE)/views/pme_slice.lef)
ECO_TOP_GDS_CELLS = $(TOP_PNR_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PNR_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(ECO_SLICE)/final/pme_slice.gds

eco-gds-top: eco-top eco-gds-slice
	$(call stage,$(ECO_TOP)/gds.stamp,$(ECO_TOP)/final/pme_top.def $(ECO_SLICE)/views/pme_slice.lef \
	  $(ECO_SLICE)/final/pme_slice.gds flow/top/gds.py,$(ECO_TOP_GDS_LEFS) $(ECO_TOP_GDS_CELLS),$(ECO_TOP)/final/pme_top.gds,\
	klayout -zz -r flow/top/gds.py -rd tech=$(TOP_PNR_PLATFORM)/KLayout/asap7.lyt -rd design=pme_top \
	  -rd def_file=$(ECO_TOP)/final/pme_top.def -rd lefs='$(ECO_TOP_GDS_LEFS)' -rd gds_files='$(ECO_TOP_GDS_CELLS)' \
	  -rd allow_empty='fakeram_.*' -rd out_file=$(ECO_TOP)/final/pme_top.gds > $(ECO_LOGS)/top_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/top_gds.log; exit 1; }; grep '^gds:' $(ECO_LOGS)/top_gds.log)

# Both levels to GDS
eco: eco-gds-slice eco-views-slice eco-gds-top

# Own checks on the ECO'd layouts: scan shift, SLVT share with the kit update's banned cells, and
# flat timing on the derived kit
.PHONY: own-checks-eco
own-checks-eco: eco-kit-home
	FLOW_HOME=$(abspath $(ECO_KIT_HOME)) $(MAKE) own-checks CHECK_STAGE=final CHECKS_DIR=$(ECO)/checks VT_ECO=1 \
	  VT_BANNED=$(KIT_UPDATE)/banned_cells.txt \
	  CHECK_SLICE_NETLIST=$(ECO_SLICE)/final/pme_slice.v CHECK_TOP_NETLIST=$(ECO_TOP)/final/pme_top.v \
	  CHECK_SLICE_SPEF=$(ECO_SLICE)/final/pme_slice.spef CHECK_TOP_SPEF=$(ECO_TOP)/final/pme_top.spef
