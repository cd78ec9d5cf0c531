# Kit update trial on the signed-off layouts

.PHONY: kit-update-trial

TRIAL := build/eco_trial
TRIAL_LOGS := $(TRIAL)/logs
# The routed databases come from build/ unless TRIAL_SNAP names a folder laid out as build/ is
TRIAL_SNAP ?= build
TRIAL_ODB_pme_slice := $(TRIAL_SNAP)/pme_slice/final.odb
TRIAL_ODB_pme_top := $(TRIAL_SNAP)/pme_top/final/pme_top.odb
TRIAL_VARIANTS := before swap wire after
TRIAL_MODES := func shift
TRIAL_CORNERS := slow fast
TRIAL_SDC_DIR ?= sdc

# Kits of each variant
# before is the layout as signed off, after has the banned cells swapped and the raised wire
# capacitance. swap and wire each take one of the two changes, to part their shares.
trial_cell_kit = $(if $(filter after swap,$(1)),$(KIT_UPDATE),$(KIT_DIR))
trial_wire_kit = $(if $(filter after wire,$(1)),$(KIT_UPDATE),$(KIT_DIR))
trial_banned = $(if $(filter after swap,$(1)),$(KIT_UPDATE)/banned_cells.txt)
trial_model = $(call trial_wire_kit,$(1))/rcx_patterns.rules $(call trial_wire_kit,$(1))/setRC.tcl $(call trial_banned,$(1))

# $(call trial_laypnr,SCRIPT,LOG,ENVIRONMENT) runs one session, with its time and memory at the log's end
trial_laypnr = mkdir -p $(TRIAL_LOGS) && \
	{ $(3) /usr/bin/time -v $(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "$(1) failed, see $(2)"; exit 1; }; } && \
	grep -h '^trial:\|^swap:\|^result:\|Elapsed\|Maximum resident' $(2) || true

# Swap and extraction of LEVEL in VARIANT
define trial_extract
.PHONY: trial-extract-$(1)-$(2)
trial-extract-$(1)-$(2): $(if $(filter-out before,$(2)),kit-update)
	$$(call stage,$(TRIAL)/$(2)/$(1).stamp,$(TRIAL_ODB_$(1)) eco/trial/extract.tcl flow/common/via_resistance.tcl \
	  $(call trial_model,$(2)),$(PNR_VERSION),$(TRIAL)/$(2)/$(1).spef $(TRIAL)/$(2)/$(1).v,\
	  $$(call trial_laypnr,eco/trial/extract.tcl,$(TRIAL_LOGS)/extract_$(1)_$(2).log,\
	    TRIAL_LEVEL=$(1) TRIAL_ODB=$(TRIAL_ODB_$(1)) TRIAL_KIT=$(call trial_wire_kit,$(2)) \
	    TRIAL_BANNED=$(call trial_banned,$(2)) TRIAL_OUT=$(TRIAL)/$(2)))
endef

# Timing of the slice alone or flat, in VARIANT, MODE and CORNER
define trial_timing
.PHONY: trial-timing-$(1)-$(2)-$(3)-$(4)
trial-timing-$(1)-$(2)-$(3)-$(4): trial-extract-pme_slice-$(2) $(if $(filter flat,$(1)),trial-extract-pme_top-$(2))
	$$(call stage,$(TRIAL)/$(2)/timing_$(1)_$(3)_$(4).stamp,$(TRIAL)/$(2)/pme_slice.v $(TRIAL)/$(2)/pme_slice.spef \
	  $(if $(filter flat,$(1)),$(TRIAL)/$(2)/pme_top.v $(TRIAL)/$(2)/pme_top.spef $(TRIAL_SDC_DIR)/pme_top.$(3).sdc,$(TRIAL_SDC_DIR)/pme_slice.$(3).sdc) \
	  eco/trial/timing.tcl flow/checks/annotation.tcl flow/common/kit.tcl $(call trial_banned,$(2)),$(PNR_VERSION),$(TRIAL_LOGS)/timing_$(1)_$(2)_$(3)_$(4).log,\
	  $$(call trial_laypnr,eco/trial/timing.tcl,$(TRIAL_LOGS)/timing_$(1)_$(2)_$(3)_$(4).log,\
	    TRIAL_LEVEL=$(1) TRIAL_VARIANT=$(2) TRIAL_MODE=$(3) TRIAL_CORNER=$(4) TRIAL_KIT=$(call trial_cell_kit,$(2)) \
	    TRIAL_SLICE_NETLIST=$(TRIAL)/$(2)/pme_slice.v TRIAL_SLICE_SPEF=$(TRIAL)/$(2)/pme_slice.spef \
	    TRIAL_TOP_NETLIST=$(TRIAL)/$(2)/pme_top.v TRIAL_TOP_SPEF=$(TRIAL)/$(2)/pme_top.spef \
	    TRIAL_SDC_DIR=$(TRIAL_SDC_DIR) TRIAL_REPORTS=$(TRIAL)/$(2)/reports_$(1)))
endef

$(foreach variant,$(TRIAL_VARIANTS),$(foreach level,pme_slice pme_top,$(eval $(call trial_extract,$(level),$(variant)))))
$(foreach variant,$(TRIAL_VARIANTS),$(foreach level,slice flat,$(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),\
	$(eval $(call trial_timing,$(level),$(variant),$(mode),$(corner)))))))

TRIAL_TIMING := $(foreach variant,$(TRIAL_VARIANTS),$(foreach level,slice flat,$(foreach mode,$(TRIAL_MODES),\
	$(foreach corner,$(TRIAL_CORNERS),trial-timing-$(level)-$(variant)-$(mode)-$(corner)))))

TRIAL_TIMING_LOGS := $(foreach variant,$(TRIAL_VARIANTS),$(foreach level,slice flat,$(foreach mode,$(TRIAL_MODES),\
	$(foreach corner,$(TRIAL_CORNERS),$(TRIAL_LOGS)/timing_$(level)_$(variant)_$(mode)_$(corner).log))))

# Every session of the trial and the table of its variants, with make -j 2 at most
kit-update-trial: $(TRIAL_TIMING)
	python3 eco/trial/summary.py --out $(TRIAL)/summary.csv $(TRIAL_TIMING_LOGS)
