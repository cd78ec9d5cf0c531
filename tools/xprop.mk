# Unknown-state check after reset

.PHONY: xprop xprop-selftest

XPROP_DIR := build/xprop
XPROP_SEED ?= 1
XPROP_TIMEOUT_S ?= 60
XPROP_BENCH := tests/xprop/pme_xprop_tb.sv
XPROP_MODELS := tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)

# $(call xprop_sim,FILELIST,LOG) runs the bench in four states and leaves the exit status in $status
# One thread simulates and two build. The time-out ends the run with status 124, which never passes.
xprop_sim = status=0; \
	timeout $(XPROP_TIMEOUT_S) poppy sim -f $(1) --top pme_xprop_tb --seed $(XPROP_SEED) \
	  --threads 1 --build-threads 2 --timescale 1ns/1ps 2>&1 | tee $(2) || status=$$?

xprop_settings = $(SIM_VERSION) seed $(XPROP_SEED) timeout $(XPROP_TIMEOUT_S)

# Design as written
XPROP_INPUTS = $(XPROP_MODELS) $(TOP_RTL) $(XPROP_BENCH) tools/xprop.mk
XPROP_LOG := $(XPROP_DIR)/logs/xprop.log

xprop_run = mkdir -p $(XPROP_DIR)/logs && \
	printf '%s\n' $(XPROP_MODELS) $(TOP_RTL) $(XPROP_BENCH) > $(XPROP_DIR)/files.f && \
	echo "xprop: four-state run of pme_top with seed $(XPROP_SEED)" || exit 1; \
	$(call xprop_sim,$(XPROP_DIR)/files.f,$(XPROP_LOG)); \
	if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $(XPROP_LOG); then \
	  echo "xprop: FAILED with status $$status, see $(XPROP_LOG)"; exit 1; \
	fi; \
	echo "xprop: passed"

xprop:
	$(if $(TOP_RTL),,$(error design.json names no RTL files))
	$(call stage,$(XPROP_DIR)/xprop.stamp,$(XPROP_INPUTS),$(xprop_settings),$(XPROP_LOG),$(xprop_run))

# Seeded fault
# A copy of the RTL under the build folder takes the patch, and the run must stop on the named
# output. Any other ending, a time-out included, fails the self-test.
XPROP_SELFTEST_DIR := $(XPROP_DIR)/selftest
XPROP_FAULT := tests/xprop/axi_bvalid_no_reset.patch
XPROP_FAULT_MESSAGE := axi_bvalid is unknown
XPROP_SELFTEST_INPUTS = $(XPROP_INPUTS) $(XPROP_FAULT)
XPROP_SELFTEST_LOG := $(XPROP_DIR)/logs/selftest.log

xprop_selftest_run = rm -rf $(XPROP_SELFTEST_DIR) && mkdir -p $(XPROP_SELFTEST_DIR) $(XPROP_DIR)/logs && \
	cp --parents $(TOP_RTL) $(XPROP_SELFTEST_DIR) && \
	patch -p1 -d $(XPROP_SELFTEST_DIR) --no-backup-if-mismatch --forward < $(XPROP_FAULT) && \
	printf '%s\n' $(XPROP_MODELS) $(addprefix $(XPROP_SELFTEST_DIR)/,$(TOP_RTL)) $(XPROP_BENCH) \
	  > $(XPROP_SELFTEST_DIR)/files.f && \
	echo "xprop-selftest: four-state run with $(XPROP_FAULT), expecting '$(XPROP_FAULT_MESSAGE)'" || exit 1; \
	$(call xprop_sim,$(XPROP_SELFTEST_DIR)/files.f,$(XPROP_SELFTEST_LOG)); \
	if [ $$status -eq 1 ] && grep -q '$(XPROP_FAULT_MESSAGE)' $(XPROP_SELFTEST_LOG) \
	   && ! grep -q '^XPROP PASS' $(XPROP_SELFTEST_LOG); then \
	  echo "xprop-selftest: passed, the check failed on the seeded fault as expected"; \
	else \
	  echo "xprop-selftest: FAILED, status $$status without the expected message, see $(XPROP_SELFTEST_LOG)"; \
	  exit 1; \
	fi

xprop-selftest:
	$(if $(TOP_RTL),,$(error design.json names no RTL files))
	$(call stage,$(XPROP_DIR)/selftest.stamp,$(XPROP_SELFTEST_INPUTS),$(xprop_settings) $(XPROP_FAULT_MESSAGE),$(XPROP_SELFTEST_LOG),$(xprop_selftest_run))
