# Four-lane derivative: revision C's function and interface at four lanes, on an outline of its own
# for the 50 kHz product, with revision D's clock work at 1.35 GHz. Its lane count comes from the
# define in its design file, which synthesis and every check here take too.

L4_DIR := build/l4
L4_DEFINES := DSR_LANES=4
L4_RTL_FILES := $(sort $(wildcard rtl/*.v))
L4_SYNTH_DIR := $(L4_DIR)/synth
L4_SYNTH_NETLIST := $(L4_SYNTH_DIR)/$(DESIGN).v
L4_SDC := constraints/l4/func.sdc
L4_CONFIG := signoff/$(DESIGN)_l4.toml
L4_PIN_ORDER := signoff/revc/b1_pins.def
L4_ENV := FLOW_REVISION=l4 NUM_CORES=$(THREADS) BUILD_DIR=$(L4_DIR) DESIGN_NAME=$(DESIGN)
L4_PNR_ENV := $(L4_ENV) SDC_FILE=$(L4_SDC) SYNTH_NETLIST_FILES=$(L4_SYNTH_NETLIST)

# Constraints: revision C's, with revision D's clock transition limit
constraints/l4/%.sdc: constraints/revb/%.sdc scripts/l4_sdc.tcl FORCE
	@tclsh scripts/l4_sdc.tcl $< $@

.PHONY: l4 l4-synth l4-outline

build/stamps/l4_synth.sha build/stamps/l4_floorplan.sha build/stamps/l4_pdn.sha build/stamps/l4_place.sha \
build/stamps/l4_cts.sha build/stamps/l4_route.sha build/stamps/l4_final.sha build/stamps/l4_views.sha: \
    constraints/l4/func.sdc constraints/l4/shift.sdc
L4_FLOW_COMMON := flow/config.tcl flow/setup.tcl $(L4_SDC) $(PNR_HOOK_FILES)
$(eval $(call stamp,l4_synth,$(L4_RTL_FILES) tools/synth.tcl $(L4_SDC),,$(L4_DEFINES)))
$(eval $(call stamp,l4_floorplan,$(L4_FLOW_COMMON) $(L4_PIN_ORDER) flow/floorplan.tcl flow/scan.tcl,build/stamps/l4_synth.sha,))
$(eval $(call stamp,l4_pdn,$(L4_FLOW_COMMON) flow/pdn.tcl,build/stamps/l4_floorplan.sha,))
$(eval $(call stamp,l4_place,$(L4_FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl,build/stamps/l4_pdn.sha,))
$(eval $(call stamp,l4_cts,$(L4_FLOW_COMMON) flow/cts.tcl flow/spares.tcl,build/stamps/l4_place.sha,))
$(eval $(call stamp,l4_route,$(L4_FLOW_COMMON) flow/route.tcl,build/stamps/l4_cts.sha,))
$(eval $(call stamp,l4_final,$(L4_FLOW_COMMON) flow/finish.tcl,build/stamps/l4_route.sha,))
$(eval $(call stamp,l4_views,$(L4_FLOW_COMMON) constraints/l4/shift.sdc flow/views.tcl,build/stamps/l4_final.sha,))

l4-synth: $(L4_SYNTH_NETLIST)
$(L4_SYNTH_NETLIST): FUNC_SDC := $(L4_SDC)
$(L4_SYNTH_NETLIST): SYNTH_DEFINES := $(L4_DEFINES)
$(eval $(call synthesize,$(L4_SYNTH_DIR),$(L4_RTL_FILES),build/stamps/l4_synth.sha))

# Outline by the specification's rule, from the synthesized cells with their scan flops
l4-outline: $(L4_SYNTH_NETLIST)
	@echo "l4-outline: the outline by the sizing rule, from $(L4_SYNTH_NETLIST)"
	@$(L4_PNR_ENV) $(PNR) scripts/outline.tcl > $(L4_DIR)/outline.log 2>&1 || { tail -20 $(L4_DIR)/outline.log; exit 1; }
	@grep "^Outline" $(L4_DIR)/outline.log

$(eval $(call folder_stage,$(L4_DIR),floorplan,$(L4_SYNTH_NETLIST),floorplan,$(L4_PNR_ENV),l4))
$(eval $(call folder_stage,$(L4_DIR),pdn,$(L4_DIR)/floorplan/$(DESIGN).odb,pdn,$(L4_PNR_ENV),l4))
$(eval $(call folder_stage,$(L4_DIR),place,$(L4_DIR)/pdn/$(DESIGN).odb,place,$(L4_PNR_ENV),l4))
$(eval $(call folder_stage,$(L4_DIR),cts,$(L4_DIR)/place/$(DESIGN).odb,cts,$(L4_PNR_ENV),l4))
$(eval $(call folder_stage,$(L4_DIR),route,$(L4_DIR)/cts/$(DESIGN).odb,route,$(L4_PNR_ENV),l4))
$(eval $(call folder_stage,$(L4_DIR),final,$(L4_DIR)/route/$(DESIGN).odb,finish,$(L4_PNR_ENV),l4))

l4: $(L4_DIR)/final/$(DESIGN).odb
