# Own checks: scan shift, threshold share and flat timing

.PHONY: own-checks own-checks-selftest own-checks-record scan-shift-slice scan-shift-top \
	scan-shift-selftest vt-share-slice vt-share-top vt-share-selftest flat-parasitics flat-timing \
	flat-timing-selftest

CHECKS_DIR ?= build/checks
CHECK_LOGS := $(CHECKS_DIR)/logs
CHECK_THREADS ?= 4

# Netlists and parasitics under check: placed until the final views exist
# CORNER in a SPEF path stands for slow or fast. The final layouts have one SPEF each, since the
# kit has one set of extraction rules. Placed flat timing reads the netlists written with the
# estimated parasitics, so that both come from one read of each layout.
CHECK_STAGE ?= placed
ifeq ($(CHECK_STAGE),final)
CHECK_SLICE_NETLIST ?= build/pme_slice/final/pme_slice.v
CHECK_TOP_NETLIST ?= build/pme_top/final/pme_top.v
CHECK_SLICE_SPEF ?= build/pme_slice/final/pme_slice.spef
CHECK_TOP_SPEF ?= build/pme_top/final/pme_top.spef
FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_NETLIST)
FLAT_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
FLAT_PARASITICS := extracted
else
CHECK_SLICE_NETLIST ?= build/pme_slice/place.v
CHECK_TOP_NETLIST ?= build/pme_top/place.v
CHECK_SLICE_SPEF ?= $(CHECKS_DIR)/flat/pme_slice_placed.spef
CHECK_TOP_SPEF ?= $(CHECKS_DIR)/flat/pme_top_placed.spef
FLAT_SLICE_NETLIST ?= $(CHECKS_DIR)/flat/pme_slice_placed.v
FLAT_TOP_NETLIST ?= $(CHECKS_DIR)/flat/pme_top_placed.v
FLAT_PARASITICS := estimated
endif

own-checks: scan-shift-slice scan-shift-top vt-share-slice vt-share-top flat-timing
own-checks-selftest: scan-shift-selftest vt-share-selftest flat-timing-selftest

# ==== Scan shift through every chain ====
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 600

# $(call scan_shift,DIR,TOP,LEVEL,LOG,NETLISTS) runs the shift bench and leaves its exit status in $status
# Four-state simulation from unknown flops, two threads simulate and two build. A time-out
# ends with status 124, which never passes.
scan_shift = SECONDS=0; mkdir -p $(1) $(CHECK_LOGS) && echo "source: $(5)" > $(4) && \
	python3 flow/checks/scan_prepare.py $(1) $(2) $(3) $(5) 2>&1 | tee -a $(4) || exit 1; \
	status=0; timeout $(SCAN_TIMEOUT_S) poppy sim -f $(1)/files.f --top scan_shift_tb --seed $(SCAN_SEED) \
	  --threads 2 --build-threads 2 2>&1 | tee -a $(4) || status=$$?; \
	echo "scan: took $$SECONDS s" | tee -a $(4)

# $(call scan_verdict,TARGET,LOG) passes only on status 0 with the bench's pass line
scan_verdict = if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(2); then \
	  echo "$(1): FAILED with status $$status, see $(2)"; exit 1; \
	fi; echo "$(1): passed"

scan-shift-slice:
	@$(call scan_shift,$(CHECKS_DIR)/scan_slice,pme_slice,pme_slice,$(CHECK_LOGS)/scan_slice.log,$(CHECK_SLICE_NETLIST)); \
	$(call scan_verdict,$@,$(CHECK_LOGS)/scan_slice.log)

scan-shift-top:
	@$(call scan_shift,$(CHECKS_DIR)/scan_top,pme_top,pme_top,$(CHECK_LOGS)/scan_top.log,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)); \
	$(call scan_verdict,$@,$(CHECK_LOGS)/scan_top.log)

# A slice netlist whose first scan flop takes a constant on SI must fail on exactly one chain
SCAN_SELFTEST_DIR := $(CHECKS_DIR)/scan_selftest
SCAN_SELFTEST_LOG := $(CHECK_LOGS)/scan_selftest.log

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST_DIR); \
	sed -f tests/cases/scan_chain_cut.sed $(CHECK_SLICE_NETLIST) > $(SCAN_SELFTEST_DIR)/pme_slice_cut.v; \
	if cmp -s $(CHECK_SLICE_NETLIST) $(SCAN_SELFTEST_DIR)/pme_slice_cut.v; then \
	  echo "$@: FAILED, tests/cases/scan_chain_cut.sed changed nothing"; exit 1; \
	fi; \
	$(call scan_shift,$(SCAN_SELFTEST_DIR),pme_slice,selftest,$(SCAN_SELFTEST_LOG),$(SCAN_SELFTEST_DIR)/pme_slice_cut.v); \
	cut=$$(grep -c 'did not return the pattern' $(SCAN_SELFTEST_LOG) || true); \
	if [ $$status -eq 1 ] && [ "$$cut" -eq 1 ] && grep -q 'SCAN FAIL 1 of 8 chains' $(SCAN_SELFTEST_LOG); then \
	  echo "$@: passed, the cut chain was caught"; \
	else \
	  echo "$@: FAILED, status $$status and $$cut cut chains, see $(SCAN_SELFTEST_LOG)"; exit 1; \
	fi

# ==== SLVT share and banned cells ====
# VT_ECO=1 also fails on the cells that the kit update bans, read from VT_BANNED where it is set.
VT_ECO ?= 0
VT_BANNED ?=
vt_flags = $(if $(filter 1,$(VT_ECO)),--eco) $(if $(VT_BANNED),--banned $(VT_BANNED))

vt-share-slice:
	@mkdir -p $(CHECK_LOGS)
	python3 flow/checks/vt_share.py --level pme_slice $(vt_flags) $(CHECK_SLICE_NETLIST) 2>&1 | tee $(CHECK_LOGS)/vt_slice.log

vt-share-top:
	@mkdir -p $(CHECK_LOGS)
	python3 flow/checks/vt_share.py --level pme_top $(vt_flags) $(CHECK_TOP_NETLIST) 2>&1 | tee $(CHECK_LOGS)/vt_top.log

# Ten cells with four SLVT and two banned ones must fail on both counts
VT_SELFTEST_LOG := $(CHECK_LOGS)/vt_selftest.log

vt-share-selftest: kit-update
	@mkdir -p $(CHECK_LOGS); status=0; \
	python3 flow/checks/vt_share.py --level selftest --eco tests/cases/vt_share_bad.v > $(VT_SELFTEST_LOG) 2>&1 || status=$$?; \
	cat $(VT_SELFTEST_LOG); \
	if [ $$status -eq 1 ] && grep -q 'vt: FAIL SLVT share 40.0% above 32%' $(VT_SELFTEST_LOG) \
	   && grep -q 'vt: FAIL 2 banned cells' $(VT_SELFTEST_LOG); then \
	  echo "$@: passed, the share and the banned cells were caught"; \
	else \
	  echo "$@: FAILED with status $$status, see $(VT_SELFTEST_LOG)"; exit 1; \
	fi; \
	status=0; python3 flow/checks/vt_share.py --level selftest --eco --banned $(KIT_UPDATE)/banned_cells.txt \
	  tests/cases/vt_share_bad.v > $(VT_SELFTEST_LOG).banned 2>&1 || status=$$?; \
	cat $(VT_SELFTEST_LOG).banned; \
	if [ $$status -eq 1 ] && grep -q 'vt: 54 banned cells from $(KIT_UPDATE)/banned_cells.txt' $(VT_SELFTEST_LOG).banned \
	   && grep -q 'vt: FAIL 2 banned cells' $(VT_SELFTEST_LOG).banned; then \
	  echo "$@: passed, the kit update's banned cells were caught"; \
	else \
	  echo "$@: FAILED with status $$status on the kit update's list, see $(VT_SELFTEST_LOG).banned"; exit 1; \
	fi

# ==== Flat timing of the top with its eight slices ====
# FLAT_TIMING_DEV=1 lets a run without extracted parasitics report slack; it is never a pass.
FLAT_TIMING_DEV ?= 0
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# $(call flat_session,MODE,CORNER,SDC,LOG,REPORTS) times one mode at one corner and leaves its status in $status
flat_session = status=0; \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(subst CORNER,$(2),$(CHECK_TOP_SPEF)) FLAT_SLICE_SPEF=$(subst CORNER,$(2),$(CHECK_SLICE_SPEF)) \
	FLAT_REPORTS=$(5) FLAT_TIMING_DEV=$(FLAT_TIMING_DEV) CHECK_THREADS=$(CHECK_THREADS) \
	  timeout 1800 laypnr -exit flow/checks/flat_timing.tcl > $(4) 2>&1 || status=$$?; \
	grep '^flat:\|^FLAT' $(4) || true

# Placement estimates stand in for extraction during development
flat-parasitics:
	@mkdir -p $(FLAT_DIR) $(CHECK_LOGS)
	@PARASITICS_DEF=build/pme_slice/place.def PARASITICS_SDC=sdc/pme_slice.func.sdc \
	PARASITICS_SPEF=$(FLAT_DIR)/pme_slice_placed.spef PARASITICS_NETLIST=$(FLAT_DIR)/pme_slice_placed.v CHECK_THREADS=$(CHECK_THREADS) \
	  laypnr -exit flow/checks/placed_parasitics.tcl > $(CHECK_LOGS)/parasitics_slice.log 2>&1 \
	  || { tail -n 20 $(CHECK_LOGS)/parasitics_slice.log; exit 1; }
	@PARASITICS_DEF=build/pme_top/place.def PARASITICS_SDC=sdc/pme_top.func.sdc \
	PARASITICS_BLOCK_LEF=build/pme_slice/views/pme_slice.lef PARASITICS_BLOCK_LIB=build/pme_slice/views/pme_slice_slow.lib \
	PARASITICS_SPEF=$(FLAT_DIR)/pme_top_placed.spef PARASITICS_NETLIST=$(FLAT_DIR)/pme_top_placed.v CHECK_THREADS=$(CHECK_THREADS) \
	  laypnr -exit flow/checks/placed_parasitics.tcl > $(CHECK_LOGS)/parasitics_top.log 2>&1 \
	  || { tail -n 20 $(CHECK_LOGS)/parasitics_top.log; exit 1; }
	@grep -h '^parasitics:' $(CHECK_LOGS)/parasitics_slice.log $(CHECK_LOGS)/parasitics_top.log

flat-timing: $(if $(filter placed,$(CHECK_STAGE)),flat-parasitics)
	@mkdir -p $(CHECK_LOGS); SECONDS=0; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$$mode,$$corner,sdc/pme_top.$$mode.sdc,$(CHECK_LOGS)/flat_$${mode}_$${corner}.log,$(FLAT_DIR)/reports); \
	    [ $$status -eq 0 ] && grep -q '^FLAT PASS' $(CHECK_LOGS)/flat_$${mode}_$${corner}.log || failed=1; \
	  done; \
	done; \
	echo "flat-timing: took $$SECONDS s"; \
	if [ $$failed -ne 0 ]; then echo "$@: FAILED, see $(CHECK_LOGS)/flat_*.log"; exit 1; fi; \
	echo "$@: passed"

# The functional constraints with the core period cut in half must fail setup at the slow corner,
# and the shift constraints with the scan ports 9.9 ns late must fail setup from scan_en. The
# sessions run as development runs, so that only slack can fail them.
flat-timing-selftest: FLAT_TIMING_DEV = 1
FLAT_SELFTEST_SDC := $(FLAT_DIR)/selftest/pme_top.func.sdc
FLAT_SELFTEST_LOG := $(CHECK_LOGS)/flat_selftest.log
FLAT_SELFTEST_SHIFT_SDC := $(FLAT_DIR)/selftest/pme_top.shift.sdc
FLAT_SELFTEST_SHIFT_LOG := $(CHECK_LOGS)/flat_selftest_shift.log

flat-timing-selftest: $(if $(filter placed,$(CHECK_STAGE)),flat-parasitics)
	@mkdir -p $(dir $(FLAT_SELFTEST_SDC)) $(CHECK_LOGS); \
	sed -f tests/cases/pme_top_half_period.sed sdc/pme_top.func.sdc > $(FLAT_SELFTEST_SDC); \
	if cmp -s sdc/pme_top.func.sdc $(FLAT_SELFTEST_SDC); then \
	  echo "$@: FAILED, tests/cases/pme_top_half_period.sed changed nothing"; exit 1; \
	fi; \
	$(call flat_session,func,slow,$(FLAT_SELFTEST_SDC),$(FLAT_SELFTEST_LOG),$(FLAT_DIR)/selftest/reports); \
	wns=$$(awk '$$2 == "flat_func_slow_setup_wns_ps" { print $$3 }' $(FLAT_SELFTEST_LOG)); \
	if [ $$status -eq 1 ] && grep -q '^flat: FAIL func slow setup slack' $(FLAT_SELFTEST_LOG) \
	   && awk -v wns="$$wns" 'BEGIN { exit !(wns != "" && wns < -300) }'; then \
	  echo "$@: passed, setup failed at $$wns ps with the halved period"; \
	else \
	  echo "$@: FAILED, status $$status and WNS '$$wns' with the halved period, see $(FLAT_SELFTEST_LOG)"; exit 1; \
	fi; \
	sed -f tests/cases/pme_top_shift_scan_late.sed sdc/pme_top.shift.sdc > $(FLAT_SELFTEST_SHIFT_SDC); \
	if cmp -s sdc/pme_top.shift.sdc $(FLAT_SELFTEST_SHIFT_SDC); then \
	  echo "$@: FAILED, tests/cases/pme_top_shift_scan_late.sed changed nothing"; exit 1; \
	fi; \
	$(call flat_session,shift,slow,$(FLAT_SELFTEST_SHIFT_SDC),$(FLAT_SELFTEST_SHIFT_LOG),$(FLAT_DIR)/selftest/reports); \
	scan=$$(awk '$$2 == "flat_shift_slow_scan_en_setup_slack_ps" { print $$3 }' $(FLAT_SELFTEST_SHIFT_LOG)); \
	if [ $$status -eq 1 ] && grep -q '^flat: FAIL shift slow setup slack' $(FLAT_SELFTEST_SHIFT_LOG) \
	   && awk -v slack="$$scan" 'BEGIN { exit !(slack != "" && slack < 0) }'; then \
	  echo "$@: passed, scan_en setup failed at $$scan ps with the scan ports 9.9 ns late"; \
	else \
	  echo "$@: FAILED, status $$status and scan_en slack '$$scan' with late scan ports, see $(FLAT_SELFTEST_SHIFT_LOG)"; exit 1; \
	fi

# ==== Figures into runs/own_checks.csv ====
own-checks-record:
	python3 flow/checks/record.py $(wildcard $(CHECK_LOGS)/scan_slice.log $(CHECK_LOGS)/scan_top.log \
	  $(CHECK_LOGS)/vt_slice.log $(CHECK_LOGS)/vt_top.log $(CHECK_LOGS)/flat_func_*.log $(CHECK_LOGS)/flat_shift_*.log)
