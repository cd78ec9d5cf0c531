# Synthesis and equivalence recipes

.PHONY: synth-slice synth-top eqcheck-slice

SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

# Libraries, slow corner
# LVT is the main threshold and SLVT serves the critical paths. The tool mixes every threshold it
# is given, and a leakage price of 0.15 holds SLVT near a tenth of the cells, well under the bar
# of 32%. Macros come last, because the first library sets the time unit and the SRAM's is in ns.
SYNTH_VT ?= LVT SLVT
SYNTH_FIGURES ?= leak_price 0.15
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
vt_libs = $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
vt_lef = $(ASAP7)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_1x_220121a.lef
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT),$(call vt_libs,$(vt)))
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeram_256x128.lib
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VT),$(call vt_lef,$(vt))) \
              $(ASAP7)/lef/fakeram_256x128.lef

# Cells barred from synthesis
# DFFHQx4 and the falling-edge and set-reset flops have no scan twin, and every flop must take
# an SDFH in its place later. Scan flops come in at that step. SLVT flops, latches and clock
# gates are barred too, because the later kit update bans them. The smallest cells are barred
# as in the platform's own flow.
SYNTH_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* SDF* \
                  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                  *x1p*_ASAP7* *xp*_ASAP7*

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# $(call synthesize,TOP,FILES,INCLUDE,SDC,BLACKBOXES,PARAMETERS,RESETS,DIR,NETLIST,LOG)
synthesize = mkdir -p $(strip $(8))/reports $(dir $(strip $(10))) && rm -rf $(strip $(8))/stages && \
	SYNTH_TOP='$(strip $(1))' SYNTH_FILES='$(strip $(2))' SYNTH_INCLUDE='$(strip $(3))' \
	SYNTH_SDC='$(strip $(4))' SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOX='$(strip $(5))' \
	SYNTH_PARAMETERS='$(strip $(6))' SYNTH_RESETS='$(strip $(7))' SYNTH_OUT='$(strip $(8))' \
	SYNTH_NETLIST='$(strip $(9))' SYNTH_LIBS='$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_FIGURES='$(SYNTH_FIGURES)' \
	gatesyn --run-record $(patsubst %.log,%.run.json,$(strip $(10))) tools/synth.tcl > $(strip $(10)) 2>&1 \
	|| { tail -n 30 $(strip $(10)); echo "synthesis of $(strip $(1)) failed, see $(strip $(10))"; exit 1; }; \
	grep -h 'FLOW-040\|PROOF-001' $(strip $(10)) || true

synth_settings = $(SYNTH_VERSION) $(SYNTH_VT) $(SYNTH_FIGURES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) \
	$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_LEFS)

# Slice
# PATTERN_BITS=N on the command line builds a trial size beside the main netlist.
SLICE_DIR := build/pme_slice$(if $(PATTERN_BITS),/pattern_bits_$(PATTERN_BITS))
SLICE_PARAMETERS := $(if $(PATTERN_BITS),PATTERN_BITS=$(PATTERN_BITS))
SLICE_SYNTH_INPUTS = $(SLICE_RTL) sdc/pme_slice.func.sdc tools/synth.tcl tools/synth.mk

synth-slice:
	$(if $(SLICE_RTL),,$(error designs/pme_slice.json names no RTL files))
	$(call stage,$(SLICE_DIR)/synth/stamp,$(SLICE_SYNTH_INPUTS),$(synth_settings) $(SLICE_PARAMETERS),$(SLICE_DIR)/synth.v,\
	$(call synthesize,pme_slice,$(SLICE_RTL),$(SLICE_INCLUDE),sdc/pme_slice.func.sdc,,$(SLICE_PARAMETERS),\
	rst_core_n,$(SLICE_DIR)/synth,$(SLICE_DIR)/synth.v,$(SLICE_DIR)/logs/synth.log))

# Top, with the slice as a hardened block
TOP_SYNTH_INPUTS = $(TOP_RTL) sdc/pme_top.func.sdc tools/synth.tcl tools/synth.mk

synth-top:
	$(if $(TOP_RTL),,$(error design.json names no RTL files))
	$(call stage,build/pme_top/synth/stamp,$(TOP_SYNTH_INPUTS),$(synth_settings),build/pme_top/synth.v,\
	$(call synthesize,pme_top,$(TOP_RTL),$(TOP_INCLUDE),sdc/pme_top.func.sdc,pme_slice,,\
	rst_core_n rst_axi_n,build/pme_top/synth,build/pme_top/synth.v,build/pme_top/logs/synth.log))

# Slice netlist against its RTL
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its
# inputs in in/ below.
EQCHECK_DIR := $(SLICE_DIR)/eqcheck
EQCHECK_INPUTS = $(SLICE_RTL) $(SLICE_DIR)/synth.v tools/eqcheck_job.py tools/synth.mk

eqcheck_slice = rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in $(SLICE_DIR)/logs && \
	{ gatesyn ref --top pme_slice $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
	  $(addprefix -I ,$(SLICE_INCLUDE)) $(addprefix -G ,$(SLICE_PARAMETERS)) --threads $(EQCHECK_THREADS) \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SLICE_RTL) \
	  > $(SLICE_DIR)/logs/eqcheck_ref.log 2>&1 \
	  || { tail -n 20 $(SLICE_DIR)/logs/eqcheck_ref.log; echo "reference of pme_slice failed"; exit 1; }; } && \
	cp $(SLICE_DIR)/synth.v $(EQCHECK_DIR)/in/synth.v && \
	cp -r $(SLICE_DIR)/synth/stages $(EQCHECK_DIR)/in/stages && \
	python3 tools/eqcheck_job.py --top pme_slice --golden in/ref.v --candidate in/synth.v \
	  --boxes in/ref.v.boxes --hints in/stages --findings $(EQCHECK_DIR)/in/ref.findings \
	  $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) --clock clk_core --constant scan_en=0 \
	  --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) --report report.json > $(EQCHECK_DIR)/job.yaml && \
	cd $$(realpath $(EQCHECK_DIR)) && \
	{ eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$$?; } && \
	cp eqcheck.log $(CURDIR)/$(SLICE_DIR)/logs/eqcheck.log && tail -n 3 eqcheck.log && \
	echo "eqcheck of pme_slice ended with $$status" && test $$status -eq 0

eqcheck-slice: synth-slice
	$(call stage,$(SLICE_DIR)/eqcheck.stamp,$(EQCHECK_INPUTS),$(EQCHECK_VERSION) $(synth_settings) $(SLICE_PARAMETERS) $(EQCHECK_WALL_S) $(EQCHECK_THREADS),\
	$(EQCHECK_DIR)/report.json,$(eqcheck_slice))

# Placed slice netlist against the RTL
# The placed netlist has scan flops and stitched chains, so the scan outputs come off the reference
# and off a copy of the netlist, and the scan enable is held low. The synthesis hints no longer fit
# a netlist that the repair has rebuilt, so the proof runs without them.
PLACED_NETLIST ?= build/pme_slice/place.v
PLACED_EQCHECK_DIR := build/pme_slice/eqcheck_placed
PLACED_EQCHECK_INPUTS = $(SLICE_RTL) $(PLACED_NETLIST) tools/eqcheck_job.py tools/synth.mk flow/common/drop_outputs.py

eqcheck_placed = rm -rf $(PLACED_EQCHECK_DIR) && mkdir -p $(PLACED_EQCHECK_DIR)/in build/pme_slice/logs && \
	{ gatesyn ref --top pme_slice $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
	  $(addprefix -I ,$(SLICE_INCLUDE)) --remove-port scan_out --threads $(EQCHECK_THREADS) \
	  --findings $(PLACED_EQCHECK_DIR)/in/ref.findings -o $(PLACED_EQCHECK_DIR)/in/ref.v $(SLICE_RTL) \
	  > build/pme_slice/logs/eqcheck_placed_ref.log 2>&1 \
	  || { tail -n 20 build/pme_slice/logs/eqcheck_placed_ref.log; echo "reference of pme_slice failed"; exit 1; }; } && \
	python3 flow/common/drop_outputs.py $(PLACED_NETLIST) $(PLACED_EQCHECK_DIR)/in/placed.v --port scan_out && \
	python3 tools/eqcheck_job.py --top pme_slice --golden in/ref.v --candidate in/placed.v \
	  --boxes in/ref.v.boxes --findings $(PLACED_EQCHECK_DIR)/in/ref.findings \
	  $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) --clock clk_core --constant scan_en=0 \
	  --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) --report report.json > $(PLACED_EQCHECK_DIR)/job.yaml && \
	cd $$(realpath $(PLACED_EQCHECK_DIR)) && \
	{ eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$$?; } && \
	cp eqcheck.log $(CURDIR)/build/pme_slice/logs/eqcheck_placed.log && tail -n 3 eqcheck.log && \
	echo "eqcheck of the placed pme_slice ended with $$status" && test $$status -eq 0

.PHONY: eqcheck-slice-placed
eqcheck-slice-placed: place-slice
	$(call stage,build/pme_slice/eqcheck_placed.stamp,$(PLACED_EQCHECK_INPUTS),$(EQCHECK_VERSION) $(synth_settings) $(EQCHECK_WALL_S) $(EQCHECK_THREADS),\
	$(PLACED_EQCHECK_DIR)/report.json,$(eqcheck_placed))

# The team's tools must be on the path, since a missing one must fail the checks
.PHONY: tools-present equivalence-slice-placed
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	  echo "found $$tool: $$(command -v $$tool)"; \
	done

# A name for the placed slice's equivalence that the rest of the project can use
equivalence-slice-placed: eqcheck-slice-placed
