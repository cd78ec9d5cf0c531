# Kit update for the ECO

.PHONY: kit-update kit-update-selftest

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE := build/kit_update
KIT_UPDATE_LOG := $(KIT_UPDATE)/logs/kit_update.log

# The installed technology LEF carries no capacitance on any routing layer, so the derivation is
# told to accept that case. A LEF where some layers carry it and others do not still fails.
KIT_UPDATE_FLAGS := --lef-without-capacitance

# Inputs read by the derivation, and the files it writes
KIT_UPDATE_INPUTS = eco/kit_update.py $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl \
	$(wildcard $(KIT_DIR)/lef/asap7*.lef $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*.lib*) \
	$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib
KIT_UPDATE_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS TT FF,\
	asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
	asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
	asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
KIT_UPDATE_OUTPUTS := $(KIT_UPDATE)/rcx_patterns.rules $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/banned_cells.txt \
	$(addprefix $(KIT_UPDATE)/lef/,asap7_tech_1x_201209.lef fakeram_256x128.lef \
	  $(foreach vt,L SL R,asap7sc7p5t_28_$(vt)_1x_220121a.lef)) \
	$(addprefix $(KIT_UPDATE)/lib/NLDM/,$(KIT_UPDATE_LIBS) fakeram_256x128.lib)

kit-update:
	$(call stage,$(KIT_UPDATE)/kit_update.stamp,$(KIT_UPDATE_INPUTS),$(KIT_UPDATE_FLAGS),$(KIT_UPDATE_OUTPUTS),\
	mkdir -p $(dir $(KIT_UPDATE_LOG)) && \
	python3 eco/kit_update.py --kit $(KIT_DIR) --out $(KIT_UPDATE) $(KIT_UPDATE_FLAGS) 2>&1 | tee $(KIT_UPDATE_LOG))

# A technology LEF whose M4 has no capacitance must stop the derivation before it writes anything
KIT_UPDATE_SELFTEST_LEF ?= tests/cases/kit_tech_m4_no_capacitance.lef
KIT_UPDATE_SELFTEST_DIR := $(KIT_UPDATE)/selftest
KIT_UPDATE_SELFTEST_LOG := $(KIT_UPDATE_SELFTEST_DIR)/kit_update_selftest.log

kit-update-selftest:
	@rm -rf $(KIT_UPDATE_SELFTEST_DIR); mkdir -p $(KIT_UPDATE_SELFTEST_DIR); status=0; \
	python3 eco/kit_update.py --kit $(KIT_DIR) --tech-lef $(KIT_UPDATE_SELFTEST_LEF) $(KIT_UPDATE_FLAGS) \
	  --out $(KIT_UPDATE_SELFTEST_DIR)/kit > $(KIT_UPDATE_SELFTEST_LOG) 2>&1 || status=$$?; \
	cat $(KIT_UPDATE_SELFTEST_LOG); \
	if [ $$status -eq 1 ] && grep -q '^kit_update: FAIL technology LEF layer M4 has no capacitance value' $(KIT_UPDATE_SELFTEST_LOG) \
	   && [ ! -e $(KIT_UPDATE_SELFTEST_DIR)/kit ]; then \
	  echo "$@: passed, the missing M4 capacitance was caught"; \
	else \
	  echo "$@: FAILED with status $$status, see $(KIT_UPDATE_SELFTEST_LOG)"; exit 1; \
	fi
