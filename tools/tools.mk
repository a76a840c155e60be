# Tool settings and rules

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

TOP ?= descan_resampler
LANES ?= 8
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC ?= constraints/func.sdc
# Defines of a derivative, such as DSR_LANES=4, which take the place of the LANES parameter
SYNTH_DEFINES ?=

# Slow corner, LVT ahead of SLVT, and the SRAM last because its library is in ns and pF
SS_LIBS := $(foreach vt,LVT SLVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Layout and view commands. The layout scripts take OpenROAD's commands and
# read their settings from the environment.
PNR := $(LAYPNR) -exit

# Hooks that hold the layout tool's own commands and options, sourced by the layout scripts
PNR_HOOK_FILES := tools/hooks/trunk_layers.tcl tools/hooks/routed_repair.tcl tools/hooks/options.tcl
export TRUNK_LAYERS_HOOK := $(CURDIR)/tools/hooks/trunk_layers.tcl
export ROUTED_REPAIR_HOOK := $(CURDIR)/tools/hooks/routed_repair.tcl
export TOOL_OPTIONS_HOOK := $(CURDIR)/tools/hooks/options.tcl

# Hook of the metal-only fixes, sourced by eco/counters.tcl alone
ECO_HOOK_FILES := tools/hooks/eco.tcl
export ECO_HOOK := $(CURDIR)/tools/hooks/eco.tcl

# Four-state simulator, given the top module and then the source files
FOUR_STATE_SIM := $(POPPY) sim --timescale 1ns/1ps --threads 1 --top

# Simulator that builds and runs a bench in one go, given the top module
BENCH_SIM := $(POPPY) sim --timescale 1ns/1ps --threads 1 --top

# Simulator for the scan shift through the stitched netlist, given the top
# module, then a parameter, an include folder and the source files
SCAN_SIM := $(POPPY) sim --timescale 1ns/1ps --threads 1 --top

# Every flavor that the layout's repair may use, for equivalence of a routed netlist
EQ_LIBS := $(foreach vt,LVT SLVT RVT,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis of a list of sources into a folder: $(1) folder, $(2) sources, $(3) stamp
define synthesize
$(1)/$(TOP).v: SHELL := /bin/bash
$(1)/$(TOP).v: $(3)
	@mkdir -p $(1)
	@echo "synth: $$(if $$(SYNTH_DEFINES),$$(SYNTH_DEFINES),LANES=$$(LANES)) into $(1), log in $(1)/synth.log"
	set -o pipefail; $$(GATESYN) tools/synth.tcl top $$(TOP) lanes $$(LANES) threads $$(THREADS) \
	    platform $$(PLATFORM_DIR) sdc $$(FUNC_SDC) out $(1) rtl "$(2)" $$(if $$(SYNTH_DEFINES),defines "$$(SYNTH_DEFINES)") \
	    2>&1 | tee $(1)/synth.log
	$$(GATESYN) counts $$(addprefix --lib ,$$(SS_LIBS)) --top $$(TOP) -o $(1)/cells.txt $$@
	@awk '/ cells$$$$/ && !total { total = $$$$1 } \
	     $$$$3 ~ /^DFF/ { flops += $$$$1 } $$$$3 ~ /^ICG/ { gates += $$$$1 } \
	     $$$$3 ~ /^(BUF|HB)/ { buffers += $$$$1 } $$$$3 ~ /^INV/ { inverters += $$$$1 } \
	     $$$$3 ~ /_SL$$$$/ { slvt += $$$$1 } $$$$3 ~ /^fakeram/ { macros += $$$$1 } \
	     END { printf "synth: %d cells (%d macros), %d flops, %d clock gates, %d buffers, %d inverters, SLVT %.1f%% of cells\n", \
	           total, macros, flops, gates, buffers, inverters, 100 * slvt / (total - macros) }' \
	    $(1)/cells.txt | tee $(1)/summary.txt
endef

$(eval $(call synthesize,$(SYNTH_DIR),$(RTL_FILES),build/stamps/synth.sha))

# The saturating counters' sources, synthesized for the metal-only fixes
FIX_SYNTH_DIR ?= build/synth_fix
FIX_SYNTH_NETLIST := $(FIX_SYNTH_DIR)/$(TOP).v
FIX_RTL_FILES ?= $(RTL_FILES)

.PHONY: synth-fix
synth-fix: $(FIX_SYNTH_NETLIST)
$(eval $(call synthesize,$(FIX_SYNTH_DIR),$(FIX_RTL_FILES),build/stamps/synth_fix.sha))

# Equivalence of a netlist with the RTL. eqcheck refuses a path through a link, so it
# runs in the real folder behind build/.
EQ_DIR ?= build/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_BUDGET_S ?= 3600

.PHONY: eq
eq: $(EQ_NETLIST)
	@mkdir -p $(EQ_DIR)
	@echo "eq: $(EQ_NETLIST) against the RTL at $(if $(SYNTH_DEFINES),$(SYNTH_DEFINES),LANES=$(LANES)), in $(EQ_DIR)"
	real=$$(realpath $(EQ_DIR)) && rm -rf $$real/in && mkdir -p $$real/in && \
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) $(if $(SYNTH_DEFINES),$(addprefix -D ,$(SYNTH_DEFINES)),-G LANES=$(LANES)) --remove-port scan_out \
	    -o $$real/in/ref.v --findings $$real/in/findings.txt $(RTL_FILES) && \
	tclsh tools/eq_job.tcl $$real "$(EQ_NETLIST)" "$(EQ_STAGES)" $(EQ_BUDGET_S) $(THREADS) $(EQ_LIBS) && \
	cd $$real && $(EQCHECK) --config job.yaml

# Fail unless every tool named above is installed
.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] && echo "tools: synthesis, layout, simulation and equivalence tools found"
