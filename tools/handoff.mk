# Hand-off of every level, before and after the kit update

.PHONY: views-top eco-views-top handoff handoff-pme_slice handoff-pme_top handoff-pme_slice_eco handoff-pme_top_eco handoff-selftest

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SUFFIXES := .odb .def .gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .v .spef .func.sdc .shift.sdc
HANDOFF_KIT = $(TOP_PNR_PLATFORM)
HANDOFF_MANIFEST ?= flow/handoff/manifest.py

# $(call top_views,KIT,FINAL,SLICE_VIEWS,VIEWS,LOG) writes the top's abstract with the router from the
# final database into LOG.log, then each corner's timing view in an OpenROAD session of its own from
# the final DEF into LOG_CORNER.log
top_views = mkdir -p $(dir $(5)) && \
	{ TOP_FINAL=$(2) TOP_VIEWS=$(4) TOP_SDC=$(TOP_PNR_SDC) /usr/bin/time -v $(LAYPNR) -exit flow/top/views.tcl \
	    > $(5).log 2>&1 || { tail -n 20 $(5).log; echo "flow/top/views.tcl failed, see $(5).log"; exit 1; }; } && \
	grep -h '^views:\|Elapsed' $(5).log && \
	$(foreach corner,$(HANDOFF_CORNERS),\
	  { PLATFORM_DIR=$(1) TOP_CORNER=$(corner) TOP_FINAL=$(2) SLICE_VIEWS=$(3) TOP_VIEWS=$(4) \
	    /usr/bin/time -v $(OPENROAD) -no_init -no_splash -exit flow/top/views_timing.tcl > $(5)_$(corner).log 2>&1 \
	    || { tail -n 20 $(5)_$(corner).log; echo "flow/top/views_timing.tcl failed, see $(5)_$(corner).log"; exit 1; }; } && \
	  grep -h '^views:\|Elapsed' $(5)_$(corner).log &&) true

# Abstract and timing views of the final top
TOP_VIEWS_DIR = $(TOP_PNR_DIR)/views
TOP_VIEWS_SLICE = $(SLICE_PNR)/views
TOP_VIEWS_INPUTS = $(addprefix $(TOP_PNR_DIR)/final/pme_top,.odb .def .spef) $(TOP_VIEWS_SLICE)/pme_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_SLICE)/pme_slice_$(corner).lib) $(TOP_PNR_SDC) \
	flow/top/views.tcl flow/top/views_timing.tcl
TOP_VIEWS_OUTPUTS = $(TOP_VIEWS_DIR)/pme_top.lef $(TOP_VIEWS_DIR)/pme_top.views.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/pme_top_$(corner).lib)

views-top: final-top views-slice
	$(call stage,$(TOP_PNR_DIR)/views.stamp,$(TOP_VIEWS_INPUTS),$(TOP_PNR_VERSION) $(TOP_PNR_PLATFORM) $(HANDOFF_CORNERS),\
	$(TOP_VIEWS_OUTPUTS),\
	$(call top_views,$(TOP_PNR_PLATFORM),$(TOP_PNR_DIR)/final,$(TOP_VIEWS_SLICE),$(TOP_VIEWS_DIR),$(TOP_PNR_DIR)/logs/views))

# Abstract and timing views of the ECO'd top, on the derived kit with the ECO'd slice's views
ECO_TOP_VIEWS_DIR = $(ECO_TOP)/views
ECO_TOP_VIEWS_INPUTS = $(addprefix $(ECO_TOP)/final/pme_top,.odb .def .spef) $(ECO_SLICE)/views/pme_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_SLICE)/views/pme_slice_$(corner).lib) $(KIT_UPDATE_OUTPUTS) $(TOP_PNR_SDC) \
	flow/top/views.tcl flow/top/views_timing.tcl
ECO_TOP_VIEWS_OUTPUTS = $(ECO_TOP_VIEWS_DIR)/pme_top.lef $(ECO_TOP_VIEWS_DIR)/pme_top.views.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_VIEWS_DIR)/pme_top_$(corner).lib)

eco-views-top: eco-top eco-views-slice
	$(call stage,$(ECO_TOP)/views.stamp,$(ECO_TOP_VIEWS_INPUTS),$(TOP_PNR_VERSION) $(HANDOFF_CORNERS),\
	$(ECO_TOP_VIEWS_OUTPUTS),\
	$(call top_views,$(abspath $(KIT_UPDATE)),$(ECO_TOP)/final,$(ECO_SLICE)/views,$(ECO_TOP_VIEWS_DIR),$(ECO_LOGS)/top_views))

# $(call handoff_sources,DATABASE,FINAL,DESIGN,VIEWS) lists a level's files in the order of HANDOFF_SUFFIXES
handoff_sources = $(1) $(addprefix $(2)/$(3),.def .gds) $(4)/$(3).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(4)/$(3)_$(corner).lib) $(addprefix $(2)/$(3),.v .spef) \
	sdc/$(3).func.sdc sdc/$(3).shift.sdc

HANDOFF_SOURCES_pme_slice = $(call handoff_sources,$(SLICE_PNR)/final.odb,$(SLICE_FINAL),pme_slice,$(SLICE_PNR)/views)
HANDOFF_SOURCES_pme_top = $(call handoff_sources,$(TOP_PNR_DIR)/final/pme_top.odb,$(TOP_PNR_DIR)/final,pme_top,$(TOP_VIEWS_DIR))
HANDOFF_SOURCES_pme_slice_eco = $(call handoff_sources,$(ECO_SLICE)/final.odb,$(ECO_SLICE)/final,pme_slice,$(ECO_SLICE)/views)
HANDOFF_SOURCES_pme_top_eco = $(call handoff_sources,$(ECO_TOP)/final/pme_top.odb,$(ECO_TOP)/final,pme_top,$(ECO_TOP)/views)

# $(call handoff_level,LEVEL,KIT_OPTIONS) copies a level's files under the design's name and writes
# its manifest, which is written again on every call so that it names the current commit
define handoff_level
	@missing=0; for file in $(HANDOFF_SOURCES_$(1)); do \
	  [ -s $$file ] || { echo "handoff: $(1) needs $$file, which is missing or empty"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff-$(1): FAILED, files missing"; exit 1; fi
	$(call stage,$(HANDOFF_DIR)/$(1).stamp,$(HANDOFF_SOURCES_$(1)),$(HANDOFF_SUFFIXES),\
	$(addprefix $(HANDOFF_DIR)/$(1)/$(patsubst %_eco,%,$(1)),$(HANDOFF_SUFFIXES)),\
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) && \
	sources=($(HANDOFF_SOURCES_$(1))) && suffixes=($(HANDOFF_SUFFIXES)) && \
	for index in $${!sources[@]}; do \
	  cp $${sources[index]} $(HANDOFF_DIR)/$(1)/$(patsubst %_eco,%,$(1))$${suffixes[index]}; \
	done && echo "handoff: $(1) copied $${#sources[@]} files")
	python3 $(HANDOFF_MANIFEST) --level $(1) --design $(patsubst %_eco,%,$(1)) $(2) $(HANDOFF_DIR)/$(1)
endef

# Levels before the kit update
handoff-pme_slice: gds-slice views-slice
	$(call handoff_level,pme_slice,--kit $(HANDOFF_KIT))

handoff-pme_top: gds-top views-top
	$(call handoff_level,pme_top,--kit $(HANDOFF_KIT))

# Levels after the kit update's ECO
handoff-pme_slice_eco: eco-gds-slice eco-views-slice
	$(call handoff_level,pme_slice_eco,--kit $(KIT_UPDATE) --banned $(KIT_UPDATE)/banned_cells.txt)

handoff-pme_top_eco: eco-gds-top eco-views-top
	$(call handoff_level,pme_top_eco,--kit $(KIT_UPDATE) --banned $(KIT_UPDATE)/banned_cells.txt)

handoff: handoff-pme_slice handoff-pme_top handoff-pme_slice_eco handoff-pme_top_eco

# The manifest must refuse a folder with a missing and an empty file, and accept it once complete
HANDOFF_SELFTEST_DIR := build/handoff-dev/selftest
HANDOFF_SELFTEST_LEVEL := $(HANDOFF_SELFTEST_DIR)/pme_slice
HANDOFF_SELFTEST_LOG := $(HANDOFF_SELFTEST_DIR)/handoff_selftest.log

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR) && mkdir -p $(HANDOFF_SELFTEST_LEVEL); \
	for suffix in $(HANDOFF_SUFFIXES); do echo "stand-in for pme_slice$$suffix" > $(HANDOFF_SELFTEST_LEVEL)/pme_slice$$suffix; done; \
	manifest="python3 $(HANDOFF_MANIFEST) --level pme_slice --design pme_slice --kit $(HANDOFF_KIT) $(HANDOFF_SELFTEST_LEVEL)"; \
	good=0; $$manifest > $(HANDOFF_SELFTEST_LOG) 2>&1 || good=$$?; \
	rm $(HANDOFF_SELFTEST_LEVEL)/pme_slice.spef; : > $(HANDOFF_SELFTEST_LEVEL)/pme_slice.lef; \
	bad=0; $$manifest >> $(HANDOFF_SELFTEST_LOG) 2>&1 || bad=$$?; \
	cat $(HANDOFF_SELFTEST_LOG); \
	if [ $$good -eq 0 ] && [ $$bad -eq 1 ] && [ ! -e $(HANDOFF_SELFTEST_LEVEL)/MANIFEST ] \
	   && grep -q '^manifest: FAIL pme_slice: pme_slice.spef is missing' $(HANDOFF_SELFTEST_LOG) \
	   && grep -q '^manifest: FAIL pme_slice: pme_slice.lef is empty' $(HANDOFF_SELFTEST_LOG); then \
	  echo "$@: passed, the missing and the empty file were caught"; \
	else \
	  echo "$@: FAILED, the complete folder gave $$good and the bad one $$bad, see $(HANDOFF_SELFTEST_LOG)"; exit 1; \
	fi
