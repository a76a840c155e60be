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

# Outline fixed from the first synthesis: die width and height, core width and height, then the
# core's southwest corner, in um
L4_OUTLINE := 252.288 157.680 246.780 153.360
L4_CORE_ORIGIN := 2.754 2.160

.PHONY: signoff-l4 release-l4 l4-views l4-check-floorplan l4-check-clocks l4-check-targets l4-check-slack l4-scan-shift l4-port-report \
        l4-check-views l4-spare-report l4-lane-paths l4-hold-buffers l4-timing-record l4-eq l4-counter-sim \
        l4-macro-clocks l4-early l4-picture l4-selftest l4-power-estimate checks-l4

# Hand-off views
l4-views: $(L4_DIR)/final/views.done
$(eval $(call handoff_views,$(L4_DIR),constraints/l4,build/stamps/l4_views.sha,build/handoff/l4,l4-views))

l4-check-views: $(L4_DIR)/final/views.done
	@echo "l4-check-views: LEF pins and the func and shift models of the derivative's hand-off"
	$(PYTHON_CHECK) scripts/check_views.py --rev l4 --build $(L4_DIR) --handoff build/handoff/l4 --sdc-dir constraints/l4

# Project checks on the layout
l4-check-floorplan: $(L4_DIR)/place/$(DESIGN).odb
	@echo "l4-check-floorplan: outline, macros, pins in fix B1's order, layers and chains"
	FLOW_REVISION=l4 BUILD_DIR=$(L4_DIR) FROZEN_OUTLINE="$(L4_OUTLINE)" FROZEN_CORE_ORIGIN="$(L4_CORE_ORIGIN)" \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

l4-check-clocks: $(L4_DIR)/final/views.done
	@echo "l4-check-clocks: insertion, skew and slew at every corner and mode"
	BUILD_DIR=$(L4_DIR) CLOCK_REPORT_SDC_DIR=constraints/l4 CLOCK_REPORT_SLEW_LIMIT=required $(PNR) scripts/clock_report.tcl

l4-check-targets: $(L4_DIR)/final/$(DESIGN).odb
	@echo "l4-check-targets: SLVT share and clock gating"
	FLOW_REVISION=l4 BUILD_DIR=$(L4_DIR) TARGETS_SDC=$(L4_SDC) $(PNR) scripts/design_targets.tcl

l4-check-slack: $(L4_DIR)/final/$(DESIGN).odb
	@echo "l4-check-slack: routed slack and router violations against signoff/pending"
	scripts/check_slack.sh $(L4_DIR)/logs/route.log signoff/pending $(DESIGN)_l4

l4-scan-shift: $(L4_DIR)/final/views.done
	@echo "l4-scan-shift: shift through all 16 chains of the derivative's netlist"
	FLOW_REVISION=l4 SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=$(L4_DIR)/logs/place.log NETLIST=$(L4_DIR)/final/$(DESIGN).v \
	    OUT_DIR=$(L4_DIR)/scan tests/scan/run.sh

l4-port-report: $(L4_DIR)/final/$(DESIGN).odb
	@for mode in func shift; do \
	    echo "l4-port-report: $$mode mode"; \
	    $(L4_ENV) SDC_FILE=constraints/l4/$$mode.sdc $(PNR) scripts/port_report.tcl > $(L4_DIR)/logs/ports_$$mode.log 2>&1 \
	        || { tail -20 $(L4_DIR)/logs/ports_$$mode.log; exit 1; }; \
	    grep "^Port report" $(L4_DIR)/logs/ports_$$mode.log; \
	done

l4-spare-report: $(L4_DIR)/final/$(DESIGN).odb
	@echo "l4-spare-report: spare clusters of the derivative's routed layout"
	@FLOW_REVISION=l4 BUILD_DIR=$(L4_DIR) SPARE_REPORT_SDC=$(L4_SDC) SPARE_REPORT=$(L4_DIR)/final/spares.txt \
	    $(PNR) scripts/spare_report.tcl > $(L4_DIR)/logs/spares.log 2>&1 \
	    || { grep "^Spare report" $(L4_DIR)/logs/spares.log; tail -5 $(L4_DIR)/logs/spares.log; exit 1; }
	@grep "^Spare report" $(L4_DIR)/logs/spares.log
	@{ echo "$(call SPARE_NOTE,l4-spare-report,l4)"; echo; cat $(L4_DIR)/final/spares.txt; } > runs/spares_l4.txt

# The named path is revision A's lane path in the last of the four lanes
l4-lane-paths: $(L4_DIR)/final/$(DESIGN).spef
	@echo "l4-lane-paths: lane setup paths of the derivative's routed layout at SS"
	@BUILD_DIR=$(L4_DIR) LANE_PATHS_SDC=$(L4_SDC) LANE_PATHS_REPORT=$(L4_DIR)/final/lane_paths.txt \
	    LANE_PATH_FROM='g_lane[3].u_lane.vertical_rows[65]' LANE_PATH_TO='g_lane[3].u_lane.result[15]' \
	    $(PNR) scripts/lane_paths.tcl > $(L4_DIR)/logs/lane_paths.log 2>&1 \
	    || { grep -E "^(Lane paths|Error)" $(L4_DIR)/logs/lane_paths.log; exit 1; }
	@grep "^Lane paths" $(L4_DIR)/logs/lane_paths.log
	@{ echo "$(call LANE_NOTE,l4-lane-paths,l4)"; echo; cat $(L4_DIR)/final/lane_paths.txt; } > runs/lane_paths_l4.txt

l4-hold-buffers: $(L4_DIR)/final/$(DESIGN).spef
	@echo "l4-hold-buffers: hold buffers of the derivative's routed layout"
	@BUILD_DIR=$(L4_DIR) HOLD_BUFFERS_SDC=constraints/l4/shift.sdc HOLD_BUFFERS_REPORT=$(L4_DIR)/final/hold_buffers.txt \
	    $(PNR) scripts/hold_buffers.tcl > $(L4_DIR)/logs/hold_buffers.log 2>&1 \
	    || { grep -E "^(Hold buffers|Error)" $(L4_DIR)/logs/hold_buffers.log; exit 1; }
	@grep "^Hold buffers:" $(L4_DIR)/logs/hold_buffers.log
	@{ echo "$(call HOLD_NOTE,l4-hold-buffers,l4)"; echo; cat $(L4_DIR)/final/hold_buffers.txt; } > runs/hold_buffers_l4.txt

# Timing record: failing and worst endpoints by unit and path class, setup at SS and hold at FF in
# both modes, in openroad, whose timer sign-off uses
l4-timing-record: $(L4_DIR)/final/views.done constraints/l4/func.sdc constraints/l4/shift.sdc
	@echo "l4-timing-record: the derivative's routed layout at its constraints"
	@BUILD_DIR=$(L4_DIR) RECORD_SDC_DIR=constraints/l4 RECORD_REPORT=$(L4_DIR)/final/timing_record.txt \
	    openroad -no_splash -exit scripts/timing_record.tcl > $(L4_DIR)/logs/timing_record.log 2>&1 \
	    || { grep -E "^(Timing record|Error)" $(L4_DIR)/logs/timing_record.log; exit 1; }
	@grep "^Timing record" $(L4_DIR)/logs/timing_record.log
	@{ echo "Generated by make l4-timing-record (scripts/timing_record.tcl); do not edit."; echo; \
	   cat $(L4_DIR)/final/timing_record.txt; } > runs/timing_l4.txt

# Equivalence of the routed netlist with the RTL at the derivative's define
l4-eq: $(L4_DIR)/final/views.done $(L4_SYNTH_NETLIST)
	$(MAKE) eq RTL_FILES="$(L4_RTL_FILES)" SYNTH_DEFINES="$(L4_DEFINES)" EQ_NETLIST=$(L4_DIR)/final/$(DESIGN).v \
	    EQ_STAGES=$(L4_SYNTH_DIR)/stages EQ_DIR=$(L4_DIR)/eq

l4-counter-sim: $(L4_DIR)/final/views.done
	$(MAKE) counter-sim NETLIST=$(L4_DIR)/final/$(DESIGN).v COUNTER_SIM_DIR=$(L4_DIR)/counters_sim

l4-macro-clocks: $(L4_DIR)/final/views.done
	$(MAKE) macro-clocks NETLIST=$(L4_DIR)/final/$(DESIGN).v MACRO_CLOCKS_DIR=$(L4_DIR)/macro_clocks

l4-early: $(L4_DIR)/place/$(DESIGN).odb
	@echo "l4-early: constraints and taps on the placed DEF"
	signoff run $(L4_CONFIG) --early $(L4_DIR)/place/$(DESIGN).def --out build/signoff/l4_early

# Power estimate of a stage at TT, with the workload's activity from a sign-off power run
# (signoff run ... --only power --out build/signoff/l4_power), to judge a power measure before routing
L4_POWER_ACTIVITY ?= build/signoff/l4_power/activity/activity.tcl
l4-power-estimate: $(L4_DIR)/$(POWER_STAGE)/$(DESIGN).odb
	@echo "l4-power-estimate: stage $(POWER_STAGE), activity from $(L4_POWER_ACTIVITY)"
	FLOW_REVISION=l4 BUILD_DIR=$(L4_DIR) POWER_STAGE=$(POWER_STAGE) POWER_SDC=$(L4_SDC) POWER_ACTIVITY=$(L4_POWER_ACTIVITY) \
	    openroad -no_splash -exit scripts/power_estimate.tcl

l4-picture: $(L4_DIR)/final/$(DESIGN).odb
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen BUILD_DIR=$(L4_DIR) openroad -no_splash -exit flow/image.tcl
	convert $(L4_DIR)/final/$(DESIGN).png -resize 800x -colors 128 runs/layout_l4_routing.png
	$(PICTURE) -rd def_file=$(L4_DIR)/final/$(DESIGN).def -rd list_file=$(L4_DIR)/final/$(DESIGN)_picture.txt \
	    -rd title="$(DESIGN), four-lane derivative, routed" -rd image=runs/layout_l4.png

# The checks that treat the derivative's outline, pin order, spares, SRAM clock gates and clock
# paths apart, each on a faulty copy of its build
L4_SELFTEST_CASES := l4_floorplan_pin_order l4_floorplan_origin l4_floorplan_outline \
                     revc_scan_spare_off_chain revc_floorplan_spare_off_chain revc_spares_off_chain \
                     revc_targets_spare_off_chain revc_targets_macro_clock revd_clocks_slew revd_clocks_no_limit

l4-selftest: $(L4_DIR)/final/views.done
	@echo "l4-selftest: the derivative's checks on faulty copies of its build"
	PNR="$(PNR)" OPENROAD="openroad -no_splash -exit" SCAN_SIM="$(SCAN_SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    BENCH_SIM="$(BENCH_SIM)" FLOW_REVISION=l4 RESPIN_SDC_DIR=$(CURDIR)/constraints/l4 BUILD_DIR=$(L4_DIR) \
	    FROZEN_OUTLINE="$(L4_OUTLINE)" FROZEN_CORE_ORIGIN="$(L4_CORE_ORIGIN)" OUT_DIR=$(L4_DIR)/selftest \
	    CASES="$(L4_SELFTEST_CASES)" tests/selftest/run.sh

checks-l4: l4 l4-views l4-check-floorplan l4-check-clocks l4-check-targets l4-check-slack l4-scan-shift l4-port-report \
           l4-check-views l4-spare-report l4-lane-paths l4-eq l4-counter-sim l4-early l4-selftest l4-timing-record \
           l4-hold-buffers l4-macro-clocks l4-queue-bench l4-queue-bench-selftest

# Sign-off bench, design rules and lock of the derivative's configuration, at its define
.PHONY: l4-bench
l4-bench:
	@echo "l4-bench: lock, design and bench checks of the derivative"
	signoff run $(L4_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/l4_bench

# Whole sign-off of the derivative: built from synthesis with its project checks, the RTL's own
# tests, then the command on its configuration and the power breakdown of that run. Only SIGNOFF
# PASS passes.
signoff-l4: checks-l4 $(RTL_CHECKS)
	@mkdir -p build/logs
	@status=0; \
	log=build/logs/signoff_$(DESIGN)_l4.log; \
	echo "signoff-l4: $(L4_CONFIG), log in $$log"; \
	signoff run $(L4_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $$log | grep -E "^(FAIL|OPEN|SIGNOFF)"; \
	grep -q "^SIGNOFF PASS" $$log || status=1; \
	$(MAKE) -s power-breakdown POWER_RUN=build/signoff/$(DESIGN)_l4 POWER_LIMITS=signoff/$(DESIGN)_l4.limits.toml \
	    POWER_ACCESS= POWER_RECORD=runs/power_l4.rst || status=1; \
	exit $$status

# Release bars of the derivative, on the build that make signoff-l4 left
release-l4:
	@mkdir -p build/logs
	@log=build/logs/release_$(DESIGN)_l4.log; \
	echo "release-l4: $(L4_CONFIG), log in $$log"; \
	signoff run $(L4_CONFIG) --release --out build/signoff/release_$(DESIGN)_l4 2>&1 | tee $$log | grep -E "^(FAIL|OPEN|SIGNOFF)"; \
	grep -q "^SIGNOFF PASS" $$log

# The derivative rebuilt against the checksums of its signed-off layout and netlists
L4_SUMS ?= runs/layouts_l4.sha256
.PHONY: l4-layout-check
l4-layout-check: $(L4_DIR)/final/views.done
	@echo "l4-layout-check: the derivative against the checksums of its signed-off layout"
	@grep -v "^#" $(L4_SUMS) | sha256sum -c --strict - \
	    || { echo "l4-layout-check: FAIL, the rebuilt derivative differs from its signed-off layout"; exit 1; }
