# Tiznit-PME build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

.PHONY: all
all: synth-slice synth-top

# Sources named by the design descriptions
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("$(2)") or []))' 2>/dev/null)
TOP_RTL ?= $(call json_list,design.json,files)
TOP_INCLUDE ?= $(call json_list,design.json,inc)
SLICE_RTL ?= $(call json_list,designs/pme_slice.json,files)
SLICE_INCLUDE ?= $(call json_list,designs/pme_slice.json,inc)

# Content stamps
# $(call stage,STAMP,INPUTS,SETTINGS,OUTPUTS,COMMAND) runs COMMAND unless STAMP holds the sum over
# the contents of INPUTS and the text SETTINGS from its last good run, and OUTPUTS are unchanged
# since then. Dates play no part, so a stage is redone exactly when what it reads has changed.
# SETTINGS must not hold a single quote.
define stage
	@mkdir -p $(dir $(1))
	@sum=$$({ printf '%s\n' '$(strip $(3))'; sha256sum $(2); } | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(head -n 1 $(1))" = "$$sum" ] && tail -n +2 $(1) | sha256sum --check --status; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(1); \
	  ( $(5) ); \
	  { echo "$$sum"; sha256sum $(4); } > $(1); \
	fi
endef

# Synthesis and equivalence
include tools/synth.mk

# Place and route
include tools/pnr.mk

# Four-state reset check
include tools/xprop.mk

# Own checks: scan shift, threshold share, flat timing
include tools/checks.mk

# Property proofs of mutants
include tests/proofs/proofs.mk

# Seeded faults of the testbench
include tests/bench_faults.mk

# Kit update for the ECO, and its trial on the signed-off layouts
include eco/eco.mk
include tools/eco_trial.mk
include tools/eco.mk

# Hand-off views and folders of every level, before and after the kit update
include tools/handoff.mk

# Every level and both ECOs to GDS, every sign-off configuration and the own checks
.PHONY: signoff
signoff:
	tests/signoff_all.sh

# Continuous integration, the project's test command
.PHONY: ci
ci:
	tests/ci.sh
