# Descan resampler build

LANES ?= 6
THREADS ?= 8
# Extra arguments of the whole sign-off runs, such as --record
SIGNOFF_ARGS ?=
DESIGN := descan_resampler
CONFIG := signoff/$(DESIGN).toml
A1_DIR := build/a1
B1_DIR := build/b1
A1_CONFIG := signoff/$(DESIGN)_a1.toml
B1_CONFIG := signoff/$(DESIGN)_b1.toml
SDC := constraints/func.sdc

# Sources of each release. Revisions C and D and the derivative build the current files. Release
# 1.2's saturating counters, which the metal-only fixes implement, take release 3.0's kept copies with
# the kept copies of the files that revision C changed, and release 1.1's bases take its register file as well.
RELEASE_3_0_RTL_FILES := $(foreach file,$(sort $(wildcard rtl/*.v)),$(firstword $(wildcard rtl/release_3_0/$(notdir $(file))) $(file)))
REVD_RTL_FILES := $(sort $(wildcard rtl/*.v))
REVC_RTL_FILES := $(REVD_RTL_FILES)
FIX_RTL_FILES := $(foreach file,$(RELEASE_3_0_RTL_FILES),$(firstword $(wildcard rtl/release_1_2/$(notdir $(file))) $(file)))
RTL_FILES := $(patsubst rtl/release_3_0/apb_regs.v,rtl/release_1_1/apb_regs.v,$(FIX_RTL_FILES))

include tools/tools.mk

.PHONY: signoff-1.2 release-1.2 revc-macro-clocks spare-report lane-paths mask-diff gds-same port-report revb-port-report all ci test checks-rev-a checks-rev-b release bench coverage lanes reset-x counter-sim scan-shift selftest model stages floorplan pdn place cts route final views \
        picture check-floorplan check-commands check-clocks scan-shift check-targets check-slack early eq-final signoff clean FORCE
.DELETE_ON_ERROR:

all: final views revb-views picture revb-picture

# Content stamps. A stage reruns when the content of its inputs changes, not
# their dates, so a build folder kept from an earlier checkout is reused.
define stamp
build/stamps/$(1).sha: $(3) FORCE
	@mkdir -p build/stamps
	@{ echo "$(4)"; cat $(2) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

FLOW_COMMON := flow/config.tcl flow/setup.tcl $(SDC) $(PNR_HOOK_FILES)
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SDC),,LANES=$(LANES)))
$(eval $(call stamp,synth_fix,$(FIX_RTL_FILES) tools/synth.tcl $(SDC),,LANES=$(LANES)))
$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl,build/stamps/synth.sha,))
$(eval $(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl,build/stamps/floorplan.sha,))
$(eval $(call stamp,place,$(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl,build/stamps/pdn.sha,))
$(eval $(call stamp,cts,$(FLOW_COMMON) flow/cts.tcl flow/spares.tcl,build/stamps/place.sha,))
$(eval $(call stamp,route,$(FLOW_COMMON) flow/route.tcl,build/stamps/cts.sha,))
$(eval $(call stamp,final,$(FLOW_COMMON) flow/finish.tcl,build/stamps/route.sha,))
$(eval $(call stamp,views,$(FLOW_COMMON) constraints/shift.sdc flow/views.tcl,build/stamps/final.sha,))

# Layout stages, each from the database of the one before
PNR_ENV := SDC_FILE=$(SDC) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) NUM_CORES=$(THREADS) BUILD_DIR=build DESIGN_NAME=$(DESIGN)

define stage
build/$(1)/$(DESIGN).odb: build/stamps/$(1).sha $(2)
	@mkdir -p build/$(1) build/logs
	@echo "$(1): running, log in build/logs/$(1).log"
	@$(PNR_ENV) $(PNR) flow/$(3).tcl > build/logs/$(1).log 2>&1 || { tail -30 build/logs/$(1).log; echo "$(1): failed"; exit 1; }
	@test -s build/$(1)/$(DESIGN).odb || { echo "$(1): no database written"; exit 1; }
	@tail -4 build/logs/$(1).log
$(1): build/$(1)/$(DESIGN).odb
endef

SHELL := /bin/bash
$(eval $(call stage,floorplan,$(SYNTH_NETLIST),floorplan))
$(eval $(call stage,pdn,build/floorplan/$(DESIGN).odb,pdn))
$(eval $(call stage,place,build/pdn/$(DESIGN).odb,place))
$(eval $(call stage,cts,build/place/$(DESIGN).odb,cts))
$(eval $(call stage,route,build/cts/$(DESIGN).odb,route))
$(eval $(call stage,final,build/route/$(DESIGN).odb,finish))

# Hand-off views of a revision: $(1) its build folder, $(2) its SDC folder, $(3) its views stamp,
# $(4) its hand-off folder, $(5) its name. The parasitics come first, from openroad as sign-off
# extracts them, then each other view in a layout-tool session of its own, one corner a session. Each
# view is a target of its own, so that make -j can run them side by side.
PYTHON_CHECK ?= python3
HANDOFF_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(DESIGN).func.sdc $(DESIGN).shift.sdc \
                $(DESIGN)_ss.lib $(DESIGN)_tt.lib $(DESIGN)_ff.lib \
                $(DESIGN)_shift_ss.lib $(DESIGN)_shift_tt.lib $(DESIGN)_shift_ff.lib

define view
$(1)/final/$(3): $(5) $(1)/final/$(DESIGN).odb $(1)/final/$(DESIGN).spef
	@mkdir -p $(1)/logs
	@echo "$(6): $(2)"
	@VIEW=$(2) SDC_DIR=$(4) NUM_CORES=$(THREADS) BUILD_DIR=$(1) DESIGN_NAME=$(DESIGN) $(PNR) flow/views.tcl \
	    > $(1)/logs/views_$(2).log 2>&1 || { tail -20 $(1)/logs/views_$(2).log; echo "$(6): $(2) failed"; exit 1; }
endef

define handoff_views
$(1)/final/$(DESIGN).spef: $(3) $(1)/final/$(DESIGN).odb
	@mkdir -p $(1)/logs
	@echo "$(5): spef"
	@VIEW=spef NUM_CORES=$(THREADS) BUILD_DIR=$(1) DESIGN_NAME=$(DESIGN) openroad -no_splash -exit flow/views.tcl \
	    > $(1)/logs/views_spef.log 2>&1 || { tail -20 $(1)/logs/views_spef.log; echo "$(5): spef failed"; exit 1; }
$(eval $(call view,$(1),abstract,$(DESIGN).lef,$(2),$(3),$(5)))
$(eval $(call view,$(1),shift,$(DESIGN).shift.sdc,$(2),$(3),$(5)))
$(eval $(call view,$(1),ss,$(DESIGN)_ss.lib,$(2),$(3),$(5)))
$(eval $(call view,$(1),tt,$(DESIGN)_tt.lib,$(2),$(3),$(5)))
$(eval $(call view,$(1),ff,$(DESIGN)_ff.lib,$(2),$(3),$(5)))
$(eval $(call view,$(1),shift_ss,$(DESIGN)_shift_ss.lib,$(2),$(3),$(5)))
$(eval $(call view,$(1),shift_tt,$(DESIGN)_shift_tt.lib,$(2),$(3),$(5)))
$(eval $(call view,$(1),shift_ff,$(DESIGN)_shift_ff.lib,$(2),$(3),$(5)))

# Copy the views into the hand-off folder, with a note and the files' checksums
# The abstract's session writes the netlist and the func SDC with the LEF
$(1)/final/views.done: $(addprefix $(1)/final/$(DESIGN),.spef .lef .shift.sdc _ss.lib _tt.lib _ff.lib _shift_ss.lib _shift_tt.lib _shift_ff.lib) \
                       doc/handoff.txt
	@rm -rf $(4) && mkdir -p $(4)
	@cp $(addprefix $(1)/final/,$(HANDOFF_FILES)) $(4)/
	@{ echo "$(5): hand-off views of $(DESIGN), made by make $(5) at commit $$$$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	   echo; cat doc/handoff.txt; } > $(4)/README.txt
	@cd $(4) && sha256sum $(HANDOFF_FILES) README.txt > SHA256SUMS
	@echo "$(5): hand-off views in $(4)"
	@touch $$@
endef

views: build/final/views.done
$(eval $(call handoff_views,build,constraints,build/stamps/views.sha,build/handoff/rev_a,views))

# Check each hand-off view against the layout and the routed timing
.PHONY: check-views revb-check-views
check-views: build/final/views.done
	@echo "check-views: LEF pins and the func and shift models' ports and arcs of revision A's hand-off"
	$(PYTHON_CHECK) scripts/check_views.py --rev a --build build --handoff build/handoff/rev_a --sdc-dir constraints

# Layout pictures under runs/: the routing by layer, drawn by OpenROAD, and the floorplan with
# the clock tree and pins, drawn by KLayout from the DEF and OpenROAD's list of what it holds
PICTURE := klayout -zz -r flow/picture.py

picture: build/final/views.done
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen BUILD_DIR=build openroad -no_splash -exit flow/image.tcl
	convert build/final/$(DESIGN).png -resize 800x -colors 128 runs/layout_rev_a_routing.png
	$(PICTURE) -rd def_file=build/final/$(DESIGN).def -rd list_file=build/final/$(DESIGN)_picture.txt \
	    -rd title="$(DESIGN), revision A, routed" -rd image=runs/layout_rev_a.png

# Project checks on the layout
check-floorplan: build/place/$(DESIGN).odb
	@echo "check-floorplan: outline, macros, pins, layers and chains"
	BUILD_DIR=build openroad -no_splash -exit scripts/check_floorplan.tcl

check-clocks: build/final/views.done
	@echo "check-clocks: insertion, skew and slew at every corner and mode"
	BUILD_DIR=build $(PNR) scripts/clock_report.tcl

check-targets: build/final/$(DESIGN).odb
	@echo "check-targets: SLVT share and clock gating"
	BUILD_DIR=build $(PNR) scripts/design_targets.tcl

# Spare cell report of each revision's routed layout, kept under runs/ when it passes
SPARE_NOTE = Generated by make $(1) from the routed layout of revision $(2) (scripts/spare_report.tcl); do not edit.

spare-report: build/final/$(DESIGN).odb
	@echo "spare-report: spare clusters of revision A's routed layout"
	@mkdir -p build/logs
	@BUILD_DIR=build SPARE_REPORT=build/final/spares.txt $(PNR) scripts/spare_report.tcl > build/logs/spares.log 2>&1 \
	    || { grep "^Spare report" build/logs/spares.log; tail -5 build/logs/spares.log; exit 1; }
	@grep "^Spare report" build/logs/spares.log
	@{ echo "$(call SPARE_NOTE,spare-report,A)"; echo; cat build/final/spares.txt; } > runs/spares_rev_a.txt

# Worst setup paths of each lane at SS, timed on the hand-off SPEF, kept under runs/ when every
# section of the report is found
LANE_NOTE = Generated by make $(1) at commit $$(git describe --always --dirty 2>/dev/null || echo unknown) from the routed \
            layout of revision $(2) and its SPEF (scripts/lane_paths.tcl); do not edit.
HOLD_NOTE = Generated by make $(1) at commit $$(git describe --always --dirty 2>/dev/null || echo unknown) from the routed \
            layout of revision $(2) and its SPEF (scripts/hold_buffers.tcl); do not edit.

lane-paths: build/final/$(DESIGN).spef
	@echo "lane-paths: lane setup paths of revision A's routed layout at SS"
	@mkdir -p build/logs
	@BUILD_DIR=build LANE_PATHS_REPORT=build/final/lane_paths.txt $(PNR) scripts/lane_paths.tcl > build/logs/lane_paths.log 2>&1 \
	    || { grep -E "^(Lane paths|Error)" build/logs/lane_paths.log; exit 1; }
	@grep "^Lane paths" build/logs/lane_paths.log
	@{ echo "$(call LANE_NOTE,lane-paths,A)"; echo; cat build/final/lane_paths.txt; } > runs/lane_paths_rev_a.txt

# By-layer mask comparison of two GDS files, such as a fix's and its base's, and their identity
# apart from the timestamps. MASK_ARGS takes the comparison's options, such as
# "--metal-only --allowed M2,V2,M3 --expect-same M8,M9".
MASK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
MASK_ARGS ?=

mask-diff:
	@test -n "$(BASE_GDS)" && test -n "$(FIXED_GDS)" || { echo "mask-diff: BASE_GDS and FIXED_GDS name the two GDS files"; exit 1; }
	@echo "mask-diff: $(FIXED_GDS) against $(BASE_GDS)"
	$(MASK_PYTHON) scripts/mask_diff.py $(BASE_GDS) $(FIXED_GDS) --threads $(THREADS) $(MASK_ARGS)

gds-same:
	@test -n "$(FIRST_GDS)" && test -n "$(SECOND_GDS)" || { echo "gds-same: FIRST_GDS and SECOND_GDS name the two GDS files"; exit 1; }
	python3 scripts/gds_same.py $(FIRST_GDS) $(SECOND_GDS)

check-commands:
	@echo "check-commands: every command that a script outside tools/ calls is OpenROAD's"
	openroad -no_splash -exit scripts/check_commands.tcl

# Worst setup and hold slack of each interface in both modes, each mode in a session of its own
port-report: build/final/$(DESIGN).odb
	@for mode in func shift; do \
	    echo "port-report: $$mode mode"; \
	    $(PNR_ENV) SDC_FILE=constraints/$$mode.sdc $(PNR) scripts/port_report.tcl > build/logs/ports_$$mode.log 2>&1 \
	        || { tail -20 build/logs/ports_$$mode.log; exit 1; }; \
	    grep "^Port report" build/logs/ports_$$mode.log; \
	done

check-slack: build/final/$(DESIGN).odb
	@echo "check-slack: routed slack and router violations against signoff/pending"
	scripts/check_slack.sh build/logs/route.log signoff/pending

# Sign-off command: constraints and taps on the placed design
early: build/place/$(DESIGN).odb
	@echo "early: constraints and taps on the placed DEF"
	signoff run $(CONFIG) --early build/place/$(DESIGN).def

# Equivalence of the routed netlist with the RTL
eq-final: build/final/views.done
	$(MAKE) eq EQ_NETLIST=build/final/$(DESIGN).v EQ_STAGES=$(SYNTH_DIR)/stages EQ_DIR=build/eq_final

# Sign-off bench, design rules and lock, on the current RTL through revision D's configuration
bench:
	@echo "bench: lock, design and bench checks"
	signoff run $(REVD_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Project tests outside the sign-off bench
lanes:
	@echo "lanes: bench at LANES 4, 6, 9 and 10"
	BENCH_SIM="$(BENCH_SIM)" tests/lanes/run.sh

scan-shift: build/final/$(DESIGN).odb
	@echo "scan-shift: shift through all 16 chains of the routed netlist"
	SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=build/logs/place.log tests/scan/run.sh

# The self-test cases that need no layout of revision A (RTL copies, generators, the command check
# and the release checksums), for CI, which no longer builds revision A's checks
SELFTEST_RTL_CASES := releases_check reset_x lanes reset_gate discard slot_claim conflict_full commands options \
                      counters_wrap revd_sdc_new_budget
.PHONY: selftest-rtl
selftest-rtl:
	@echo "selftest-rtl: the checks that need no layout of revision A, on faulty copies"
	PNR="$(PNR)" OPENROAD="openroad -no_splash -exit" SCAN_SIM="$(SCAN_SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    BENCH_SIM="$(BENCH_SIM)" OUT_DIR=build/selftest_rtl CASES="$(SELFTEST_RTL_CASES)" tests/selftest/run.sh

# Each project check on a copy of the build with one deliberate fault, which it must catch
selftest: build/final/views.done
	@echo "selftest: every project check on a faulty copy of the build"
	PNR="$(PNR)" OPENROAD="openroad -no_splash -exit" SCAN_SIM="$(SCAN_SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    BENCH_SIM="$(BENCH_SIM)" tests/selftest/run.sh

reset-x:
	@echo "reset-x: four-state reset simulation"
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/reset_x/run.sh

# Counter saturation on the RTL, or on the routed netlist that NETLIST names,
# in the folder that COUNTER_SIM_DIR names
NETLIST ?=
COUNTER_SIM_DIR ?=
counter-sim:
	@echo "counter-sim: STALL_COUNT and CONFLICT_COUNT stop at 0xFFFFFFFF"
	BENCH_SIM="$(BENCH_SIM)" NETLIST="$(NETLIST)" OUT_DIR="$(COUNTER_SIM_DIR)" tests/counters_sim/run.sh

# Clock gates of the SRAM macros, on the RTL or on the netlist that NETLIST names: every access
# clocked and an idle macro's inputs held in each sign-off bench run (or those that MACRO_CLOCK_RUNS
# names), and the gates in reset, scan shift and capture, in the folder that MACRO_CLOCKS_DIR names
.PHONY: macro-clocks macro-clocks-modes macro-clocks-selftest
MACRO_CLOCK_RUNS ?=
MACRO_CLOCKS_DIR ?=
MACRO_CLOCKS_ENV = BENCH_SIM="$(BENCH_SIM)" NETLIST="$(NETLIST)" OUT_DIR="$(MACRO_CLOCKS_DIR)"

macro-clocks:
	@echo "macro-clocks: macro clocks and held inputs in the bench runs, then the gates in each mode"
	@status=0; \
	$(MACRO_CLOCKS_ENV) RUNS="$(MACRO_CLOCK_RUNS)" tests/macro_clocks/run.sh bench || status=1; \
	$(MACRO_CLOCKS_ENV) tests/macro_clocks/run.sh modes || status=1; \
	exit $$status

macro-clocks-modes:
	@echo "macro-clocks-modes: the macro clock gates in reset, scan shift and capture"
	$(MACRO_CLOCKS_ENV) tests/macro_clocks/run.sh modes

# Planted faults in a copy of the RTL, or of the netlist that NETLIST names, each of which the
# macro clock checks must catch
macro-clocks-selftest:
	@echo "macro-clocks-selftest: planted gate faults that the macro clock checks must catch"
	BENCH_SIM="$(BENCH_SIM)" NETLIST="$(NETLIST)" tests/macro_clocks/selftest.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model/protocol all

# The test command of CI: the targets that .ci/run runs, one step each
test: bench l4-bench revd revd-views revc-check-pin-view revd-lef revd-check-floorplan revd-check-clocks revd-check-targets \
      revd-check-slack revd-port-report revd-check-views revd-spare-report revd-lane-paths revd-timing-record revd-hold-buffers \
      revd-scan-shift revd-eq revd-early revd-counter-sim revd-macro-clocks revd-selftest revd-hold-cause \
      revc revc-views revc-lef revc-eq revc-timing-record releases-check \
      l4 l4-views l4-layout-check l4-check-floorplan l4-check-clocks l4-check-targets l4-check-slack l4-port-report l4-check-views \
      l4-spare-report l4-lane-paths l4-timing-record l4-hold-buffers l4-scan-shift l4-eq l4-early l4-counter-sim \
      l4-macro-clocks l4-selftest l4-queue-bench l4-queue-bench-selftest node-table macro-clocks macro-clocks-selftest bank-activity bank-activity-selftest \
      grant-latency grant-latency-selftest conflict-split conflict-split-selftest lanes reset-x discard-proof \
      counter-proof counter-sim slot-claims port-accept port-accept-selftest status-presetn reply-hold rules-released check-commands selftest-rtl

# Project checks of each revision
checks-rev-a: final views check-floorplan check-commands check-clocks check-targets check-slack scan-shift selftest early \
              eq-final lanes reset-x counter-sim discard-proof counter-proof slot-claims port-report check-views spare-report lane-paths
checks-rev-b: revb revb-views revb-eq revb-check-clocks revb-check-targets revb-scan-shift revb-port-report \
              revb-check-views revb-spare-report revb-lane-paths

# Whole sign-off of release 3.0: revision D from synthesis with its project checks, the RTL's own
# tests, then the command on revision D's configuration and the power breakdown of that run.
# Only SIGNOFF PASS passes.
REVC_CONFIG := signoff/$(DESIGN)_revc.toml
REVD_CONFIG := signoff/$(DESIGN)_revd.toml
RTL_CHECKS := reset-x lanes discard-proof counter-proof slot-claims counter-sim node-table macro-clocks \
              macro-clocks-selftest bank-activity grant-latency grant-latency-selftest conflict-split conflict-split-selftest \
              port-accept port-accept-selftest status-presetn reply-hold rules-released

signoff: checks-rev-d revd-macro-clocks $(RTL_CHECKS)
	@mkdir -p build/logs
	@status=0; \
	log=build/logs/signoff_$(DESIGN)_revd.log; \
	echo "signoff: $(REVD_CONFIG), log in $$log"; \
	signoff run $(REVD_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $$log | grep -E "^(FAIL|OPEN|SIGNOFF)"; \
	grep -q "^SIGNOFF PASS" $$log || status=1; \
	$(MAKE) -s power-breakdown POWER_RUN=build/signoff/$(DESIGN)_revd POWER_LIMITS=signoff/$(DESIGN)_revd.limits.toml \
	    POWER_ACCESS= POWER_RECORD=runs/power_rev_d.rst || status=1; \
	$(MAKE) -s power-breakdown-selftest POWER_RUN=build/signoff/$(DESIGN)_revd \
	    POWER_LIMITS=signoff/$(DESIGN)_revd.limits.toml || status=1; \
	exit $$status

# Release bars of revision D, on the build that make signoff left
release:
	@mkdir -p build/logs
	@log=build/logs/release_$(DESIGN)_revd.log; \
	echo "release: $(REVD_CONFIG), log in $$log"; \
	signoff run $(REVD_CONFIG) --release --out build/signoff/release_$(DESIGN)_revd 2>&1 | tee $$log | grep -E "^(FAIL|OPEN|SIGNOFF)"; \
	grep -q "^SIGNOFF PASS" $$log

# Whole sign-off of release 2.0: revision C from synthesis with its project checks, the RTL's own
# tests, then the command on revision C's configuration and the power breakdown of that run
.PHONY: signoff-2.0 release-2.0
signoff-2.0: checks-rev-c revc-macro-clocks $(RTL_CHECKS)
	@mkdir -p build/logs
	@status=0; \
	log=build/logs/signoff_$(DESIGN)_revc.log; \
	echo "signoff-2.0: $(REVC_CONFIG), log in $$log"; \
	signoff run $(REVC_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $$log | grep -E "^(FAIL|OPEN|SIGNOFF)"; \
	grep -q "^SIGNOFF PASS" $$log || status=1; \
	$(MAKE) -s power-breakdown POWER_RUN=build/signoff/$(DESIGN)_revc POWER_ACCESS= || status=1; \
	$(MAKE) -s power-breakdown-selftest POWER_RUN=build/signoff/$(DESIGN)_revc || status=1; \
	exit $$status

release-2.0:
	@mkdir -p build/logs
	@log=build/logs/release_$(DESIGN)_revc.log; \
	echo "release-2.0: $(REVC_CONFIG), log in $$log"; \
	signoff run $(REVC_CONFIG) --release --out build/signoff/release_$(DESIGN)_revc 2>&1 | tee $$log | grep -E "^(FAIL|OPEN|SIGNOFF)"; \
	grep -q "^SIGNOFF PASS" $$log

# Whole sign-off of release 1.2: both bases rebuilt and checked against release 1.1, their project
# checks, both fixes with theirs, then the command on each fix's configuration. Only SIGNOFF PASS
# on both passes.
FIX_CONFIGS := $(A1_CONFIG) $(B1_CONFIG)

signoff-1.2: checks-rev-a checks-rev-b base-check checks-a1 checks-b1
	@mkdir -p build/logs
	@status=0; \
	for config in $(FIX_CONFIGS); do \
	    log=build/logs/signoff_$$(basename $$config .toml).log; \
	    echo "signoff-1.2: $$config, log in $$log"; \
	    signoff run $$config $(SIGNOFF_ARGS) 2>&1 | tee $$log | grep -E "^(FAIL|OPEN|SIGNOFF)"; \
	    grep -q "^SIGNOFF PASS" $$log || status=1; \
	done; \
	$(MAKE) -s a1-drc-windows b1-drc-windows || status=1; \
	exit $$status

# Release bars of both fixes of release 1.2, on the build that make signoff-1.2 left
release-1.2:
	@mkdir -p build/logs
	@status=0; \
	for config in $(FIX_CONFIGS); do \
	    log=build/logs/release_$$(basename $$config .toml).log; \
	    echo "release-1.2: $$config, log in $$log"; \
	    signoff run $$config --release --out build/signoff/release_$$(basename $$config .toml) 2>&1 \
	        | tee $$log | grep -E "^(FAIL|OPEN|SIGNOFF)"; \
	    grep -q "^SIGNOFF PASS" $$log || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*

FORCE:

# Revision B
# An I/O ECO on revision A's routed database. Its constraints are made from revision A's on
# every call, so that the two cannot drift, and are rewritten only where they differ.
REVB_DIR := build/revb
REVB_CONFIG := signoff/$(DESIGN)_revb.toml
REVB_SDC := constraints/revb/func.sdc constraints/revb/shift.sdc
REVB_ENV := NUM_CORES=$(THREADS) BUILD_DIR=$(REVB_DIR) DESIGN_NAME=$(DESIGN)

.PHONY: revb revb-views revb-eq revb-check-clocks revb-check-targets revb-scan-shift revb-picture revb-signoff \
        revb-spare-report revb-lane-paths

constraints/revb/%.sdc: constraints/%.sdc eco/revb_sdc.tcl FORCE
	@tclsh eco/revb_sdc.tcl $< $@

$(eval $(call stamp,revb,flow/config.tcl flow/setup.tcl eco/revb.tcl $(REVB_CONFIG),build/stamps/final.sha $(REVB_SDC),))
$(eval $(call stamp,revb_views,flow/config.tcl flow/views.tcl,build/stamps/revb.sha,))

# Move the pins, repair their paths, route and fill
$(REVB_DIR)/final/$(DESIGN).odb: build/stamps/revb.sha build/final/$(DESIGN).odb
	@mkdir -p $(REVB_DIR)/logs
	@echo "revb: running the ECO, log in $(REVB_DIR)/logs/eco.log"
	@REVB_CONFIG=$(REVB_CONFIG) SDC_FILE=constraints/revb/func.sdc ECO_START=build/final/$(DESIGN).odb $(REVB_ENV) $(PNR) eco/revb.tcl \
	    > $(REVB_DIR)/logs/eco.log 2>&1 || { tail -30 $(REVB_DIR)/logs/eco.log; echo "revb: failed"; exit 1; }
	@grep "^ECO" $(REVB_DIR)/logs/eco.log

# Time both modes on the routed layout, each in a session of its own
$(REVB_DIR)/final/timing.done: $(REVB_DIR)/final/$(DESIGN).odb eco/revb_report.tcl $(REVB_SDC)
	@for mode in func shift; do \
	    echo "revb: timing in $$mode mode"; \
	    SDC_FILE=constraints/revb/$$mode.sdc $(REVB_ENV) $(PNR) eco/revb_report.tcl > $(REVB_DIR)/logs/timing_$$mode.log 2>&1 \
	        || { tail -20 $(REVB_DIR)/logs/timing_$$mode.log; echo "revb: $$mode timing failed"; exit 1; }; \
	    grep "^Report" $(REVB_DIR)/logs/timing_$$mode.log; \
	done
	@touch $@

revb: $(REVB_DIR)/final/timing.done

# Hand-off views of revision B
revb-views: $(REVB_DIR)/final/views.done
$(eval $(call handoff_views,$(REVB_DIR),constraints/revb,build/stamps/revb_views.sha,build/handoff/rev_b,revb-views))

revb-check-views: $(REVB_DIR)/final/views.done
	@echo "revb-check-views: LEF pins and the func and shift models' ports and arcs of revision B's hand-off"
	$(PYTHON_CHECK) scripts/check_views.py --rev b --build $(REVB_DIR) --handoff build/handoff/rev_b --sdc-dir constraints/revb

# Equivalence of the ECO's netlist with the unchanged RTL
# The synthesis stages guide the search, since the ECO keeps every synthesized register.
revb-eq: $(REVB_DIR)/final/$(DESIGN).odb
	$(MAKE) eq EQ_NETLIST=$(REVB_DIR)/final/$(DESIGN).v EQ_DIR=$(REVB_DIR)/eq

# Project checks on the revision B layout
revb-check-clocks: $(REVB_DIR)/final/views.done
	@echo "revb-check-clocks: insertion, skew and slew at every corner and mode"
	BUILD_DIR=$(REVB_DIR) CLOCK_REPORT_SDC_DIR=constraints/revb $(PNR) scripts/clock_report.tcl

revb-check-targets: $(REVB_DIR)/final/$(DESIGN).odb
	@echo "revb-check-targets: SLVT share and clock gating"
	BUILD_DIR=$(REVB_DIR) TARGETS_SDC=constraints/revb/func.sdc $(PNR) scripts/design_targets.tcl

revb-spare-report: $(REVB_DIR)/final/$(DESIGN).odb
	@echo "revb-spare-report: spare clusters of revision B's routed layout"
	@BUILD_DIR=$(REVB_DIR) SPARE_REPORT_SDC=constraints/revb/func.sdc SPARE_REPORT=$(REVB_DIR)/final/spares.txt \
	    $(PNR) scripts/spare_report.tcl > $(REVB_DIR)/logs/spares.log 2>&1 \
	    || { grep "^Spare report" $(REVB_DIR)/logs/spares.log; tail -5 $(REVB_DIR)/logs/spares.log; exit 1; }
	@grep "^Spare report" $(REVB_DIR)/logs/spares.log
	@{ echo "$(call SPARE_NOTE,revb-spare-report,B)"; echo; cat $(REVB_DIR)/final/spares.txt; } > runs/spares_rev_b.txt

revb-lane-paths: $(REVB_DIR)/final/$(DESIGN).spef
	@echo "revb-lane-paths: lane setup paths of revision B's routed layout at SS"
	@mkdir -p $(REVB_DIR)/logs
	@BUILD_DIR=$(REVB_DIR) LANE_PATHS_SDC=constraints/revb/func.sdc LANE_PATHS_REPORT=$(REVB_DIR)/final/lane_paths.txt \
	    $(PNR) scripts/lane_paths.tcl > $(REVB_DIR)/logs/lane_paths.log 2>&1 \
	    || { grep -E "^(Lane paths|Error)" $(REVB_DIR)/logs/lane_paths.log; exit 1; }
	@grep "^Lane paths" $(REVB_DIR)/logs/lane_paths.log
	@{ echo "$(call LANE_NOTE,revb-lane-paths,B)"; echo; cat $(REVB_DIR)/final/lane_paths.txt; } > runs/lane_paths_rev_b.txt

# Spare reports of the metal-only fixes A1 and B1, kept under runs/ when they pass. The report and
# its log go to the local build folder, so that a fix's own folder is only read.
.PHONY: a1-spare-report b1-spare-report

a1-spare-report: $(A1_DIR)/final/$(DESIGN).odb
	@echo "a1-spare-report: used and unused spares of revision A1's routed layout"
	@mkdir -p build/logs
	@BUILD_DIR=$(A1_DIR) SPARE_REPORT_SDC=constraints/func.sdc SPARE_REPORT=build/logs/spares_a1.txt \
	    $(PNR) scripts/spare_report.tcl > build/logs/spares_a1.log 2>&1 \
	    || { grep "^Spare report" build/logs/spares_a1.log; tail -5 build/logs/spares_a1.log; exit 1; }
	@grep "^Spare report" build/logs/spares_a1.log
	@{ echo "$(call SPARE_NOTE,a1-spare-report,A1)"; echo; cat build/logs/spares_a1.txt; } > runs/spares_a1.txt

b1-spare-report: $(B1_DIR)/final/$(DESIGN).odb constraints/revb/func.sdc
	@echo "b1-spare-report: used and unused spares of revision B1's routed layout"
	@mkdir -p build/logs
	@BUILD_DIR=$(B1_DIR) SPARE_REPORT_SDC=constraints/revb/func.sdc SPARE_REPORT=build/logs/spares_b1.txt \
	    $(PNR) scripts/spare_report.tcl > build/logs/spares_b1.log 2>&1 \
	    || { grep "^Spare report" build/logs/spares_b1.log; tail -5 build/logs/spares_b1.log; exit 1; }
	@grep "^Spare report" build/logs/spares_b1.log
	@{ echo "$(call SPARE_NOTE,b1-spare-report,B1)"; echo; cat build/logs/spares_b1.txt; } > runs/spares_b1.txt

revb-scan-shift: $(REVB_DIR)/final/$(DESIGN).odb
	@echo "revb-scan-shift: shift through all 16 chains of the revision B netlist"
	SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=build/logs/place.log NETLIST=$(REVB_DIR)/final/$(DESIGN).v OUT_DIR=$(REVB_DIR)/scan tests/scan/run.sh

revb-picture: $(REVB_DIR)/final/$(DESIGN).odb
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen BUILD_DIR=$(REVB_DIR) openroad -no_splash -exit flow/image.tcl
	convert $(REVB_DIR)/final/$(DESIGN).png -resize 800x -colors 128 runs/layout_rev_b_routing.png
	$(PICTURE) -rd def_file=$(REVB_DIR)/final/$(DESIGN).def -rd list_file=$(REVB_DIR)/final/$(DESIGN)_picture.txt \
	    -rd title="$(DESIGN), revision B (output stream on the north edge), routed" -rd image=runs/layout_rev_b.png

revb-port-report: $(REVB_DIR)/final/$(DESIGN).odb
	@for mode in func shift; do \
	    echo "revb-port-report: $$mode mode"; \
	    $(REVB_ENV) SDC_FILE=constraints/revb/$$mode.sdc $(PNR) scripts/port_report.tcl > $(REVB_DIR)/logs/ports_$$mode.log 2>&1 \
	        || { tail -20 $(REVB_DIR)/logs/ports_$$mode.log; exit 1; }; \
	    grep "^Port report" $(REVB_DIR)/logs/ports_$$mode.log; \
	done

# Sign-off of revision B alone
revb-signoff: checks-rev-b
	signoff run $(REVB_CONFIG) $(SIGNOFF_ARGS)

# Checks of the row writer that the sign-off bench can't make, since they look inside the design
.PHONY: discard-proof slot-claims survivors

discard-proof:
	@echo "discard-proof: the row writer never writes a discarded word"
	tests/discard/run.sh

slot-claims:
	@echo "slot-claims: the row writer's slot claims in every bench run"
	BENCH_SIM="$(BENCH_SIM)" tests/slot_claims/run.sh

# Node table under colliding node writes and reads, with the planted faults that it must catch
.PHONY: node-table

node-table:
	@echo "node-table: node writes and reads in adjacent cycles, and an idle table's held inputs"
	BENCH_SIM="$(BENCH_SIM)" tests/node_table/run.sh

# Grant to output register cycles on the RTL at every accepted lane count, with the output always
# ready, and the faults that the check must catch: the planted lane stages, one added and one
# removed, and release 3.0's sources at nine and ten lanes
.PHONY: grant-latency grant-latency-selftest grant-latency-released
GRANT_LATENCY_LANES ?= 4 6 8 9 10

grant-latency:
	@echo "grant-latency: each beat reaches the output register exactly 10 cycles after its grant, at LANES $(GRANT_LATENCY_LANES)"
	BENCH_SIM="$(BENCH_SIM)" LANES_LIST="$(GRANT_LATENCY_LANES)" tests/grant_latency/run.sh

grant-latency-selftest:
	@echo "grant-latency-selftest: a register stage added to every lane, one removed, and release 3.0 at 9 and 10 lanes, which grant-latency must catch"
	BENCH_SIM="$(BENCH_SIM)" LANES_LIST="$(LANES)" RELEASED_RTL_FILES="$(RELEASE_3_0_RTL_FILES)" tests/grant_latency/selftest.sh

grant-latency-released:
	@echo "grant-latency-released: release 3.0's sources at 9 and 10 lanes, where grant-latency must fail"
	BENCH_SIM="$(BENCH_SIM)" RELEASED_RTL_FILES="$(RELEASE_3_0_RTL_FILES)" CASES=released_sources tests/grant_latency/selftest.sh

# CONFLICT_COUNT over the groups as split at nine and ten lanes, and over whole groups at eight, on
# the bench's conflict frame and the same frame 231 pixels left; the self-test runs release 3.0's
# sources, which count over whole groups and must fail, and a truncating lane
.PHONY: conflict-split conflict-split-selftest conflict-split-released
CONFLICT_SPLIT_LANES ?= 8 9 10

conflict-split:
	@echo "conflict-split: CONFLICT_COUNT over split groups at LANES $(CONFLICT_SPLIT_LANES)"
	BENCH_SIM="$(BENCH_SIM)" LANES_LIST="$(CONFLICT_SPLIT_LANES)" tests/conflict_split/run.sh

conflict-split-selftest:
	@echo "conflict-split-selftest: release 3.0 at 9 and 10 lanes and a truncating lane, which conflict-split must catch"
	BENCH_SIM="$(BENCH_SIM)" RELEASED_RTL_FILES="$(RELEASE_3_0_RTL_FILES)" tests/conflict_split/selftest.sh

conflict-split-released:
	@echo "conflict-split-released: release 3.0's sources at 9 and 10 lanes, where conflict-split must fail"
	BENCH_SIM="$(BENCH_SIM)" RELEASED_RTL_FILES="$(RELEASE_3_0_RTL_FILES)" CASES=released_sources tests/conflict_split/selftest.sh

# The derivative's row write queue testbench at its define, with the runs of its extra bench entry
# in the derivative's sign-off configuration; the self-test plants a lost word of a full queue
.PHONY: l4-queue-bench l4-queue-bench-selftest

l4-queue-bench:
	@echo "l4-queue-bench: row write queues behind held banks at $(L4_DEFINES)"
	BENCH_SIM="$(BENCH_SIM)" DEFINES="$(L4_DEFINES)" tests/l4_bench/run.sh

l4-queue-bench-selftest:
	@echo "l4-queue-bench-selftest: a lost word of a full write queue, which l4-queue-bench must catch"
	BENCH_SIM="$(BENCH_SIM)" tests/l4_bench/selftest.sh

# Saturating counters of the register file, proven on the current RTL and caught wrapping
# in release 1.1's kept copy
.PHONY: counter-proof

counter-proof:
	@echo "counter-proof: STALL_COUNT and CONFLICT_COUNT hold at 0xFFFFFFFF until reset"
	tests/counters/run.sh

# The four mutants that survive the sign-off bench, each planted in a copy of the RTL, must be caught
survivors:
	@echo "survivors: each surviving mutant on a copy of the RTL"
	PNR="$(PNR)" OPENROAD="openroad -no_splash -exit" SCAN_SIM="$(SCAN_SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    BENCH_SIM="$(BENCH_SIM)" CASES="reset_gate discard slot_claim conflict_full" OUT_DIR=build/survivors \
	    tests/selftest/run.sh

# Revision C's power work. The breakdown splits a sign-off run's power by unit and kind, with the
# savings expected from the macro access counts, and writes its tables into the run record.
# POWER_ACCESS= leaves the savings out and POWER_RECORD= the record.
POWER_RUN ?= build/signoff/$(DESIGN)_b1
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_RECORD ?= runs/power_rev_c.rst
BANK_ACTIVITY := build/bank_activity/access.tsv
POWER_ACCESS ?= $(BANK_ACTIVITY)

.PHONY: power-breakdown power-breakdown-selftest bank-activity bank-activity-selftest

power-breakdown: $(POWER_ACCESS)
	@echo "power-breakdown: sign-off power of $(POWER_RUN) by unit and kind"
	python3 scripts/power_breakdown.py $(POWER_RUN) --limits $(POWER_LIMITS) \
	    $(if $(POWER_ACCESS),--access $(POWER_ACCESS)) $(if $(POWER_RECORD),--record $(POWER_RECORD))

power-breakdown-selftest:
	@echo "power-breakdown-selftest: the breakdown on spoiled copies of $(POWER_RUN)"
	POWER_RUN=$(POWER_RUN) POWER_LIMITS=$(POWER_LIMITS) tests/power_breakdown/run.sh

# Cycles in which each SRAM macro is read or written in the bench's workload run, on release 1.2's
# and revision C's sources
bank-activity:
	@echo "bank-activity: SRAM macro accesses in the workload run"
	BENCH_SIM="$(BENCH_SIM)" RELEASE_RTL_FILES="$(FIX_RTL_FILES)" REVC_RTL_FILES="$(REVC_RTL_FILES)" \
	    RECORD=$(POWER_RECORD) tests/bank_activity/run.sh

$(BANK_ACTIVITY):
	$(MAKE) bank-activity

bank-activity-selftest:
	@echo "bank-activity-selftest: the macro monitor on faulty copies of revision C's sources"
	BENCH_SIM="$(BENCH_SIM)" REVC_RTL_FILES="$(REVC_RTL_FILES)" tests/bank_activity/selftest.sh

# Release 1.2: saturating counters, as metal-only fixes A1 of revision A and B1 of revision B
# Each fix starts from its base's routed database, which must be release 1.1's byte for byte.
.PHONY: base-check a1 b1 a1-views b1-views a1-check-views b1-check-views a1-eq b1-eq a1-check-clocks b1-check-clocks \
        a1-check-targets b1-check-targets a1-scan-shift b1-scan-shift a1-port-report b1-port-report a1-lef b1-lef \
        a1-signoff b1-signoff checks-a1 checks-b1

base-check: build/final/views.done $(REVB_DIR)/final/views.done
	@echo "base-check: both bases against release 1.1's checksums (eco/release_1_1.sha256)"
	@grep -v "^#" eco/release_1_1.sha256 | sha256sum -c --strict - || { echo "base-check: a base differs from release 1.1"; exit 1; }
	@touch build/base_check.done

build/base_check.done:
	$(MAKE) base-check

$(eval $(call stamp,a1,flow/config.tcl flow/setup.tcl eco/counters.tcl eco/metal_only.tcl $(ECO_HOOK_FILES),build/stamps/final.sha,))
$(eval $(call stamp,b1,flow/config.tcl flow/setup.tcl eco/counters.tcl eco/metal_only.tcl $(ECO_HOOK_FILES),build/stamps/revb.sha,))
$(eval $(call stamp,a1_views,flow/config.tcl flow/views.tcl,build/stamps/a1.sha,))
$(eval $(call stamp,b1_views,flow/config.tcl flow/views.tcl,build/stamps/b1.sha,))

# Patch a routed base: $(1) fix folder, $(2) base folder, $(3) SDC, $(4) name
define metal_fix
$(1)/final/$(DESIGN).odb: build/stamps/$(4).sha $(2)/final/$(DESIGN).odb build/base_check.done
	@mkdir -p $(1)/logs
	@echo "$(4): patching $(2)'s routed layout, log in $(1)/logs/fix.log"
	@ECO_START=$(2)/final/$(DESIGN).odb SDC_FILE=$(3) NUM_CORES=$(THREADS) BUILD_DIR=$(1) DESIGN_NAME=$(DESIGN) \
	    $(PNR) eco/counters.tcl > $(1)/logs/fix.log 2>&1 || { tail -30 $(1)/logs/fix.log; echo "$(4): failed"; exit 1; }
	@grep "^Fix" $(1)/logs/fix.log | grep -v " uses \\| now on " | tail -12
$(4): $(1)/final/$(DESIGN).odb
endef
$(eval $(call metal_fix,$(A1_DIR),build,$(SDC),a1))
$(eval $(call metal_fix,$(B1_DIR),$(REVB_DIR),constraints/revb/func.sdc,b1))

a1-views: $(A1_DIR)/final/views.done
b1-views: $(B1_DIR)/final/views.done
$(eval $(call handoff_views,$(A1_DIR),constraints,build/stamps/a1_views.sha,build/handoff/a1,a1-views))
$(eval $(call handoff_views,$(B1_DIR),constraints/revb,build/stamps/b1_views.sha,build/handoff/b1,b1-views))

# The fix changes no pin, so each fix's LEF is its base's byte for byte
a1-lef: $(A1_DIR)/final/views.done
	cmp $(A1_DIR)/final/$(DESIGN).lef build/final/$(DESIGN).lef && echo "a1-lef: the LEF is revision A's byte for byte"
b1-lef: $(B1_DIR)/final/views.done
	cmp $(B1_DIR)/final/$(DESIGN).lef $(REVB_DIR)/final/$(DESIGN).lef && echo "b1-lef: the LEF is revision B's byte for byte"

a1-check-views: $(A1_DIR)/final/views.done
	@echo "a1-check-views: LEF pins and the func and shift models of A1's hand-off"
	$(PYTHON_CHECK) scripts/check_views.py --rev a --build $(A1_DIR) --handoff build/handoff/a1 --sdc-dir constraints
b1-check-views: $(B1_DIR)/final/views.done
	@echo "b1-check-views: LEF pins and the func and shift models of B1's hand-off"
	$(PYTHON_CHECK) scripts/check_views.py --rev b --build $(B1_DIR) --handoff build/handoff/b1 --sdc-dir constraints/revb

# Equivalence of each fix's routed netlist with the current RTL
a1-eq: $(A1_DIR)/final/views.done $(FIX_SYNTH_NETLIST)
	$(MAKE) eq RTL_FILES="$(FIX_RTL_FILES)" EQ_NETLIST=$(A1_DIR)/final/$(DESIGN).v EQ_STAGES=$(FIX_SYNTH_DIR)/stages EQ_DIR=$(A1_DIR)/eq
b1-eq: $(B1_DIR)/final/views.done $(FIX_SYNTH_NETLIST)
	$(MAKE) eq RTL_FILES="$(FIX_RTL_FILES)" EQ_NETLIST=$(B1_DIR)/final/$(DESIGN).v EQ_STAGES=$(FIX_SYNTH_DIR)/stages EQ_DIR=$(B1_DIR)/eq

a1-check-clocks: $(A1_DIR)/final/views.done
	@echo "a1-check-clocks: insertion, skew and slew at every corner and mode"
	BUILD_DIR=$(A1_DIR) $(PNR) scripts/clock_report.tcl
b1-check-clocks: $(B1_DIR)/final/views.done
	@echo "b1-check-clocks: insertion, skew and slew at every corner and mode"
	BUILD_DIR=$(B1_DIR) CLOCK_REPORT_SDC_DIR=constraints/revb $(PNR) scripts/clock_report.tcl

a1-check-targets: $(A1_DIR)/final/$(DESIGN).odb
	@echo "a1-check-targets: SLVT share and clock gating"
	BUILD_DIR=$(A1_DIR) $(PNR) scripts/design_targets.tcl
b1-check-targets: $(B1_DIR)/final/$(DESIGN).odb
	@echo "b1-check-targets: SLVT share and clock gating"
	BUILD_DIR=$(B1_DIR) TARGETS_SDC=constraints/revb/func.sdc $(PNR) scripts/design_targets.tcl

a1-scan-shift: $(A1_DIR)/final/views.done
	@echo "a1-scan-shift: shift through all 16 chains of the A1 netlist"
	SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=build/logs/place.log NETLIST=$(A1_DIR)/final/$(DESIGN).v OUT_DIR=$(A1_DIR)/scan tests/scan/run.sh
b1-scan-shift: $(B1_DIR)/final/views.done
	@echo "b1-scan-shift: shift through all 16 chains of the B1 netlist"
	SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=build/logs/place.log NETLIST=$(B1_DIR)/final/$(DESIGN).v OUT_DIR=$(B1_DIR)/scan tests/scan/run.sh

a1-port-report: $(A1_DIR)/final/$(DESIGN).odb
	@for mode in func shift; do \
	    echo "a1-port-report: $$mode mode"; \
	    NUM_CORES=$(THREADS) BUILD_DIR=$(A1_DIR) DESIGN_NAME=$(DESIGN) SDC_FILE=constraints/$$mode.sdc $(PNR) scripts/port_report.tcl \
	        > $(A1_DIR)/logs/ports_$$mode.log 2>&1 || { tail -20 $(A1_DIR)/logs/ports_$$mode.log; exit 1; }; \
	    grep "^Port report" $(A1_DIR)/logs/ports_$$mode.log; \
	done
b1-port-report: $(B1_DIR)/final/$(DESIGN).odb
	@for mode in func shift; do \
	    echo "b1-port-report: $$mode mode"; \
	    NUM_CORES=$(THREADS) BUILD_DIR=$(B1_DIR) DESIGN_NAME=$(DESIGN) SDC_FILE=constraints/revb/$$mode.sdc $(PNR) scripts/port_report.tcl \
	        > $(B1_DIR)/logs/ports_$$mode.log 2>&1 || { tail -20 $(B1_DIR)/logs/ports_$$mode.log; exit 1; }; \
	    grep "^Port report" $(B1_DIR)/logs/ports_$$mode.log; \
	done

# Saturation of both counters on each fix's routed netlist
.PHONY: a1-counter-sim b1-counter-sim
a1-counter-sim: $(A1_DIR)/final/views.done
	$(MAKE) counter-sim NETLIST=$(A1_DIR)/final/$(DESIGN).v COUNTER_SIM_DIR=$(A1_DIR)/counters_sim
b1-counter-sim: $(B1_DIR)/final/views.done
	$(MAKE) counter-sim NETLIST=$(B1_DIR)/final/$(DESIGN).v COUNTER_SIM_DIR=$(B1_DIR)/counters_sim

# Masks that each fix changes, from a by-layer comparison of its GDS with its base's, kept under runs/
# The patch routes on M2 to M4 and may remove a segment on M5 of a net that it routes anew.
FIX_MASKS := V1,M2,V2,M3,V3,M4,V4,M5
FIX_SAME := M1,V5,M6,V6,M7,M8,M9
.PHONY: a1-masks b1-masks
a1-masks: $(A1_DIR)/final/$(DESIGN).odb
	@echo "a1-masks: A1's GDS against revision A's, by layer"
	@set -o pipefail; $(MASK_PYTHON) scripts/mask_diff.py build/final/$(DESIGN).gds $(A1_DIR)/final/$(DESIGN).gds --threads $(THREADS) \
	    --metal-only --allowed $(FIX_MASKS) --expect-same $(FIX_SAME) | tee $(A1_DIR)/final/masks.txt | grep -E "changed masks|PASS|FAIL"
	@{ echo "Generated by make a1-masks from the GDS of revision A and of fix A1 (scripts/mask_diff.py); do not edit."; echo; \
	   cat $(A1_DIR)/final/masks.txt; } > runs/masks_a1.txt
b1-masks: $(B1_DIR)/final/$(DESIGN).odb
	@echo "b1-masks: B1's GDS against revision B's, by layer"
	@set -o pipefail; $(MASK_PYTHON) scripts/mask_diff.py $(REVB_DIR)/final/$(DESIGN).gds $(B1_DIR)/final/$(DESIGN).gds --threads $(THREADS) \
	    --metal-only --allowed $(FIX_MASKS) --expect-same $(FIX_SAME) | tee $(B1_DIR)/final/masks.txt | grep -E "changed masks|PASS|FAIL"
	@{ echo "Generated by make b1-masks from the GDS of revision B and of fix B1 (scripts/mask_diff.py); do not edit."; echo; \
	   cat $(B1_DIR)/final/masks.txt; } > runs/masks_b1.txt

# Slack of the patched paths, into each counter's clock gate and through every net that the fix
# added, at SS and FF on the hand-off SPEF, beside the base's, kept under runs/
.PHONY: a1-fix-paths b1-fix-paths
define fix_paths
$(1)-fix-paths: $(2)/final/views.done $(3)/final/views.done
	@echo "$(1)-fix-paths: the patched paths of $(1) beside its base's"
	@mkdir -p $(2)/logs
	@rm -f $(2)/final/fix_paths.txt
	@for build in $(3) $(2); do for corner in SS FF; do \
	    label=$$$$([ $$$$build = $(2) ] && echo $(4) || echo "base"); \
	    FIX_PATHS_LABEL=$$$$label FIX_PATHS_CORNER=$$$$corner FIX_PATHS_SDC=$(5) BUILD_DIR=$$$$build $(PNR) scripts/fix_paths.tcl \
	        > $(2)/logs/fix_paths_$$$${label}_$$$$corner.log 2>&1 \
	        || { grep "^Fix paths" $(2)/logs/fix_paths_$$$${label}_$$$$corner.log; exit 1; }; \
	    grep "^Fix paths" $(2)/logs/fix_paths_$$$${label}_$$$$corner.log | tee -a $(2)/final/fix_paths.txt; \
	done; done
	@{ echo "Generated by make $(1)-fix-paths from the routed layouts and hand-off SPEF of the base and of fix $(4) (scripts/fix_paths.tcl); do not edit."; \
	   echo; cat $(2)/final/fix_paths.txt; } > runs/fix_paths_$(1).txt
endef
$(eval $(call fix_paths,a1,$(A1_DIR),build,A1,constraints/func.sdc))
$(eval $(call fix_paths,b1,$(B1_DIR),$(REVB_DIR),B1,constraints/revb/func.sdc))

# Sign-off DRC windows that hold each fix's changed wiring, from the last whole sign-off run
.PHONY: a1-drc-windows b1-drc-windows
a1-drc-windows:
	@{ echo "Generated by make a1-drc-windows from fix A1's changed nets and its last sign-off run's DRC windows (scripts/fix_windows.py); do not edit."; \
	   echo; $(MASK_PYTHON) scripts/fix_windows.py $(A1_DIR)/final/changed_nets.txt build/signoff/$(DESIGN)_a1/drc; } > runs/drc_windows_a1.txt.new
	@mv runs/drc_windows_a1.txt.new runs/drc_windows_a1.txt && tail -1 runs/drc_windows_a1.txt
b1-drc-windows:
	@{ echo "Generated by make b1-drc-windows from fix B1's changed nets and its last sign-off run's DRC windows (scripts/fix_windows.py); do not edit."; \
	   echo; $(MASK_PYTHON) scripts/fix_windows.py $(B1_DIR)/final/changed_nets.txt build/signoff/$(DESIGN)_b1/drc; } > runs/drc_windows_b1.txt.new
	@mv runs/drc_windows_b1.txt.new runs/drc_windows_b1.txt && tail -1 runs/drc_windows_b1.txt

checks-a1: a1 a1-views a1-lef a1-masks a1-fix-paths a1-eq a1-check-clocks a1-check-targets a1-scan-shift a1-port-report a1-check-views \
           a1-counter-sim
checks-b1: b1 b1-views b1-lef b1-masks b1-fix-paths b1-eq b1-check-clocks b1-check-targets b1-scan-shift b1-port-report b1-check-views \
           b1-counter-sim

a1-signoff: checks-a1
	signoff run $(A1_CONFIG) $(SIGNOFF_ARGS)
b1-signoff: checks-b1
	signoff run $(B1_CONFIG) $(SIGNOFF_ARGS)

# Revision C
# A full-layer respin of the current sources on fix B1's pins and outline, with revision B's
# constraints, in a build folder of its own. FLOW_REVISION=c selects its settings in the flow
# (flow/config.tcl), so that no other build changes.
REVC_DIR := build/revc
REVC_SYNTH_DIR := $(REVC_DIR)/synth
REVC_SYNTH_NETLIST := $(REVC_SYNTH_DIR)/$(DESIGN).v
REVC_SDC := constraints/revb/func.sdc
REVC_PIN_VIEW := signoff/revc/b1_pins.def
REVC_ENV := FLOW_REVISION=c NUM_CORES=$(THREADS) BUILD_DIR=$(REVC_DIR) DESIGN_NAME=$(DESIGN)
REVC_PNR_ENV := $(REVC_ENV) SDC_FILE=$(REVC_SDC) SYNTH_NETLIST_FILES=$(REVC_SYNTH_NETLIST)

# Fix B1's routed DEF, from which the pin view is made, and its LEF, which revision C's pins must
# equal. The fix writes the DEF with its database.
REVC_PIN_SOURCE ?= $(B1_DIR)/final/$(DESIGN).def
REVC_LEF_REFERENCE ?= $(B1_DIR)/final/$(DESIGN).lef
$(B1_DIR)/final/$(DESIGN).def: $(B1_DIR)/final/$(DESIGN).odb ;

.PHONY: revc revc-synth revc-views revc-lef revc-pin-view revc-check-pin-view revc-check-floorplan revc-check-clocks \
        revc-check-targets revc-scan-shift revc-port-report revc-check-views revc-spare-report revc-lane-paths revc-eq \
        revc-counter-sim revc-early revc-check-slack revc-picture revc-selftest checks-rev-c

# Pin view of fix B1: die, core rows and every pin, kept under signoff/revc
PIN_VIEW_NOTE = Generated by make revc-pin-view from fix B1's routed DEF (scripts/pin_view.py); do not edit.

revc-pin-view: $(REVC_PIN_SOURCE)
	@mkdir -p $(dir $(REVC_PIN_VIEW))
	python3 scripts/pin_view.py $(REVC_PIN_SOURCE) $(REVC_PIN_VIEW) --note "$(PIN_VIEW_NOTE)"

revc-check-pin-view: $(REVC_PIN_SOURCE)
	@mkdir -p $(REVC_DIR)
	@python3 scripts/pin_view.py $(REVC_PIN_SOURCE) $(REVC_DIR)/b1_pins.def --note "$(PIN_VIEW_NOTE)"
	@cmp $(REVC_DIR)/b1_pins.def $(REVC_PIN_VIEW) \
	    && echo "revc-check-pin-view: $(REVC_PIN_VIEW) equals a fresh view of $(REVC_PIN_SOURCE)" \
	    || { echo "revc-check-pin-view: FAIL, $(REVC_PIN_VIEW) differs from a fresh view of $(REVC_PIN_SOURCE)"; exit 1; }

# Synthesis of the current sources with revision B's constraints
REVC_FLOW_COMMON := flow/config.tcl flow/setup.tcl $(REVC_SDC) $(PNR_HOOK_FILES)
$(eval $(call stamp,revc_synth,$(REVC_RTL_FILES) tools/synth.tcl $(REVC_SDC),,LANES=$(LANES)))
$(eval $(call stamp,revc_floorplan,$(REVC_FLOW_COMMON) $(REVC_PIN_VIEW) flow/floorplan.tcl flow/scan.tcl,build/stamps/revc_synth.sha,))
$(eval $(call stamp,revc_pdn,$(REVC_FLOW_COMMON) flow/pdn.tcl,build/stamps/revc_floorplan.sha,))
$(eval $(call stamp,revc_place,$(REVC_FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl,build/stamps/revc_pdn.sha,))
$(eval $(call stamp,revc_cts,$(REVC_FLOW_COMMON) flow/cts.tcl flow/spares.tcl,build/stamps/revc_place.sha,))
$(eval $(call stamp,revc_route,$(REVC_FLOW_COMMON) flow/route.tcl,build/stamps/revc_cts.sha,))
$(eval $(call stamp,revc_final,$(REVC_FLOW_COMMON) flow/finish.tcl,build/stamps/revc_route.sha,))
$(eval $(call stamp,revc_views,$(REVC_FLOW_COMMON) constraints/revb/shift.sdc flow/views.tcl,build/stamps/revc_final.sha,))

revc-synth: $(REVC_SYNTH_NETLIST)
$(REVC_SYNTH_NETLIST): FUNC_SDC := $(REVC_SDC)
$(eval $(call synthesize,$(REVC_SYNTH_DIR),$(REVC_RTL_FILES),build/stamps/revc_synth.sha))

# Layout stage in a build folder of its own: $(1) folder, $(2) stage, $(3) the database that it
# starts from, $(4) script, $(5) environment, $(6) name of the build
define folder_stage
$(1)/$(2)/$(DESIGN).odb: build/stamps/$(6)_$(2).sha $(3)
	@mkdir -p $(1)/$(2) $(1)/logs
	@echo "$(6)-$(2): running, log in $(1)/logs/$(2).log"
	@$(5) $(PNR) flow/$(4).tcl > $(1)/logs/$(2).log 2>&1 || { tail -30 $(1)/logs/$(2).log; echo "$(6)-$(2): failed"; exit 1; }
	@test -s $(1)/$(2)/$(DESIGN).odb || { echo "$(6)-$(2): no database written"; exit 1; }
	@tail -4 $(1)/logs/$(2).log
$(6)-$(2): $(1)/$(2)/$(DESIGN).odb
endef
$(eval $(call folder_stage,$(REVC_DIR),floorplan,$(REVC_SYNTH_NETLIST),floorplan,$(REVC_PNR_ENV),revc))
$(eval $(call folder_stage,$(REVC_DIR),pdn,$(REVC_DIR)/floorplan/$(DESIGN).odb,pdn,$(REVC_PNR_ENV),revc))
$(eval $(call folder_stage,$(REVC_DIR),place,$(REVC_DIR)/pdn/$(DESIGN).odb,place,$(REVC_PNR_ENV),revc))
$(eval $(call folder_stage,$(REVC_DIR),cts,$(REVC_DIR)/place/$(DESIGN).odb,cts,$(REVC_PNR_ENV),revc))
$(eval $(call folder_stage,$(REVC_DIR),route,$(REVC_DIR)/cts/$(DESIGN).odb,route,$(REVC_PNR_ENV),revc))
$(eval $(call folder_stage,$(REVC_DIR),final,$(REVC_DIR)/route/$(DESIGN).odb,finish,$(REVC_PNR_ENV),revc))

revc: $(REVC_DIR)/final/$(DESIGN).odb

# Hand-off views of revision C
revc-views: $(REVC_DIR)/final/views.done
$(eval $(call handoff_views,$(REVC_DIR),constraints/revb,build/stamps/revc_views.sha,build/handoff/rev_c,revc-views))

# The pins and outline of the LEF must be fix B1's byte for byte; the obstructions follow the
# routing and are not compared
revc-lef: $(REVC_DIR)/final/views.done $(REVC_LEF_REFERENCE)
	@echo "revc-lef: the LEF's outline and pins against fix B1's"
	python3 scripts/lef_pins.py $(REVC_LEF_REFERENCE) $(REVC_DIR)/final/$(DESIGN).lef

revc-check-views: $(REVC_DIR)/final/views.done
	@echo "revc-check-views: LEF pins and the func and shift models of revision C's hand-off"
	$(PYTHON_CHECK) scripts/check_views.py --rev b --build $(REVC_DIR) --handoff build/handoff/rev_c --sdc-dir constraints/revb

# Project checks on the revision C layout
revc-check-floorplan: $(REVC_DIR)/place/$(DESIGN).odb
	@echo "revc-check-floorplan: outline, macros, pins, layers and chains"
	FLOW_REVISION=c BUILD_DIR=$(REVC_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl

revc-check-clocks: $(REVC_DIR)/final/views.done
	@echo "revc-check-clocks: insertion, skew and slew at every corner and mode"
	BUILD_DIR=$(REVC_DIR) CLOCK_REPORT_SDC_DIR=constraints/revb $(PNR) scripts/clock_report.tcl

revc-check-targets: $(REVC_DIR)/final/$(DESIGN).odb
	@echo "revc-check-targets: SLVT share and clock gating"
	FLOW_REVISION=c BUILD_DIR=$(REVC_DIR) TARGETS_SDC=$(REVC_SDC) $(PNR) scripts/design_targets.tcl

revc-check-slack: $(REVC_DIR)/final/$(DESIGN).odb
	@echo "revc-check-slack: routed slack and router violations against signoff/pending"
	scripts/check_slack.sh $(REVC_DIR)/logs/route.log signoff/pending $(DESIGN)_revc

revc-scan-shift: $(REVC_DIR)/final/views.done
	@echo "revc-scan-shift: shift through all 16 chains of the revision C netlist"
	FLOW_REVISION=c SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=$(REVC_DIR)/logs/place.log NETLIST=$(REVC_DIR)/final/$(DESIGN).v \
	    OUT_DIR=$(REVC_DIR)/scan tests/scan/run.sh

revc-port-report: $(REVC_DIR)/final/$(DESIGN).odb
	@for mode in func shift; do \
	    echo "revc-port-report: $$mode mode"; \
	    $(REVC_ENV) SDC_FILE=constraints/revb/$$mode.sdc $(PNR) scripts/port_report.tcl > $(REVC_DIR)/logs/ports_$$mode.log 2>&1 \
	        || { tail -20 $(REVC_DIR)/logs/ports_$$mode.log; exit 1; }; \
	    grep "^Port report" $(REVC_DIR)/logs/ports_$$mode.log; \
	done

revc-spare-report: $(REVC_DIR)/final/$(DESIGN).odb
	@echo "revc-spare-report: spare clusters of revision C's routed layout"
	@FLOW_REVISION=c BUILD_DIR=$(REVC_DIR) SPARE_REPORT_SDC=$(REVC_SDC) SPARE_REPORT=$(REVC_DIR)/final/spares.txt \
	    $(PNR) scripts/spare_report.tcl > $(REVC_DIR)/logs/spares.log 2>&1 \
	    || { grep "^Spare report" $(REVC_DIR)/logs/spares.log; tail -5 $(REVC_DIR)/logs/spares.log; exit 1; }
	@grep "^Spare report" $(REVC_DIR)/logs/spares.log
	@{ echo "$(call SPARE_NOTE,revc-spare-report,C)"; echo; cat $(REVC_DIR)/final/spares.txt; } > runs/spares_rev_c.txt

revc-lane-paths: $(REVC_DIR)/final/$(DESIGN).spef
	@echo "revc-lane-paths: lane setup paths of revision C's routed layout at SS"
	@BUILD_DIR=$(REVC_DIR) LANE_PATHS_SDC=$(REVC_SDC) LANE_PATHS_REPORT=$(REVC_DIR)/final/lane_paths.txt \
	    $(PNR) scripts/lane_paths.tcl > $(REVC_DIR)/logs/lane_paths.log 2>&1 \
	    || { grep -E "^(Lane paths|Error)" $(REVC_DIR)/logs/lane_paths.log; exit 1; }
	@grep "^Lane paths" $(REVC_DIR)/logs/lane_paths.log
	@{ echo "$(call LANE_NOTE,revc-lane-paths,C)"; echo; cat $(REVC_DIR)/final/lane_paths.txt; } > runs/lane_paths_rev_c.txt

# Hold buffers of revision C's routed layout by the pins they drive, and its chain links by clock
# branch, timed at FF in shift mode on the hand-off SPEF
.PHONY: revc-hold-buffers
revc-hold-buffers: $(REVC_DIR)/final/$(DESIGN).spef
	@echo "revc-hold-buffers: hold buffers of revision C's routed layout"
	@BUILD_DIR=$(REVC_DIR) HOLD_BUFFERS_SDC=constraints/revb/shift.sdc HOLD_BUFFERS_REPORT=$(REVC_DIR)/final/hold_buffers.txt \
	    $(PNR) scripts/hold_buffers.tcl > $(REVC_DIR)/logs/hold_buffers.log 2>&1 \
	    || { grep -E "^(Hold buffers|Error)" $(REVC_DIR)/logs/hold_buffers.log; exit 1; }
	@grep "^Hold buffers:" $(REVC_DIR)/logs/hold_buffers.log
	@{ echo "$(call HOLD_NOTE,revc-hold-buffers,C)"; echo; cat $(REVC_DIR)/final/hold_buffers.txt; } > runs/hold_buffers_rev_c.txt

# Equivalence of the routed netlist with the current sources, and counter saturation on it
revc-eq: $(REVC_DIR)/final/views.done $(REVC_SYNTH_NETLIST)
	$(MAKE) eq RTL_FILES="$(REVC_RTL_FILES)" EQ_NETLIST=$(REVC_DIR)/final/$(DESIGN).v EQ_STAGES=$(REVC_SYNTH_DIR)/stages \
	    EQ_DIR=$(REVC_DIR)/eq

revc-counter-sim: $(REVC_DIR)/final/views.done
	$(MAKE) counter-sim NETLIST=$(REVC_DIR)/final/$(DESIGN).v COUNTER_SIM_DIR=$(REVC_DIR)/counters_sim

# Sign-off command: constraints and taps on the placed DEF
revc-early: $(REVC_DIR)/place/$(DESIGN).odb
	@echo "revc-early: constraints and taps on the placed DEF"
	signoff run $(REVC_CONFIG) --early $(REVC_DIR)/place/$(DESIGN).def

# Power estimate of a revision C stage at TT, with the workload's activity from a sign-off power run
# (signoff run ... --only power --out build/signoff/revc_power), to judge a power measure before routing
POWER_STAGE ?= cts
POWER_ACTIVITY ?= build/signoff/revc_power/activity/activity.tcl
.PHONY: revc-power-estimate
revc-power-estimate: $(REVC_DIR)/$(POWER_STAGE)/$(DESIGN).odb
	@echo "revc-power-estimate: stage $(POWER_STAGE), activity from $(POWER_ACTIVITY)"
	FLOW_REVISION=c BUILD_DIR=$(REVC_DIR) POWER_STAGE=$(POWER_STAGE) POWER_SDC=$(REVC_SDC) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    openroad -no_splash -exit scripts/power_estimate.tcl

revc-picture: $(REVC_DIR)/final/$(DESIGN).odb
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen BUILD_DIR=$(REVC_DIR) openroad -no_splash -exit flow/image.tcl
	convert $(REVC_DIR)/final/$(DESIGN).png -resize 800x -colors 128 runs/layout_rev_c_routing.png
	$(PICTURE) -rd def_file=$(REVC_DIR)/final/$(DESIGN).def -rd list_file=$(REVC_DIR)/final/$(DESIGN)_picture.txt \
	    -rd title="$(DESIGN), revision C, routed" -rd image=runs/layout_rev_c.png

# The checks that treat revision C's spares, SRAM clock gates and pins apart, each on a faulty copy
# of its build
REVC_SELFTEST_CASES := revc_scan_spare_off_chain revc_floorplan_spare_off_chain revc_spares_off_chain \
                       revc_targets_spare_off_chain revc_targets_macro_clock revc_floorplan_pin_moved revc_lef_pins revc_pin_view

revc-selftest: $(REVC_DIR)/final/views.done
	@echo "revc-selftest: the revision C checks on faulty copies of its build"
	PNR="$(PNR)" OPENROAD="openroad -no_splash -exit" SCAN_SIM="$(SCAN_SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    BENCH_SIM="$(BENCH_SIM)" BUILD_DIR=$(REVC_DIR) OUT_DIR=$(REVC_DIR)/selftest CASES="$(REVC_SELFTEST_CASES)" \
	    tests/selftest/run.sh

# Macro clocks and held inputs on revision C's routed netlist
revc-macro-clocks: $(REVC_DIR)/final/views.done
	$(MAKE) macro-clocks NETLIST=$(REVC_DIR)/final/$(DESIGN).v MACRO_CLOCKS_DIR=$(REVC_DIR)/macro_clocks

checks-rev-c: revc revc-views revc-check-pin-view revc-lef revc-check-floorplan revc-check-clocks revc-check-targets \
              revc-check-slack revc-scan-shift revc-port-report revc-check-views revc-spare-report revc-lane-paths revc-eq \
              revc-counter-sim revc-early revc-selftest revc-hold-buffers

# Revision D
# The 1.5 GHz respin of the current sources on fix B1's pins and outline, with revision D's
# constraints (constraints/revd, made from revision A's by scripts/revd_sdc.tcl), in a build folder of
# its own. FLOW_REVISION=d selects its settings in the flow (flow/config.tcl), so that no other
# build changes.
REVD_DIR := build/revd
REVD_SYNTH_DIR := $(REVD_DIR)/synth
REVD_SYNTH_NETLIST := $(REVD_SYNTH_DIR)/$(DESIGN).v
REVD_SDC := constraints/revd/func.sdc
REVD_PIN_VIEW := signoff/revc/b1_pins.def
REVD_ENV := FLOW_REVISION=d NUM_CORES=$(THREADS) BUILD_DIR=$(REVD_DIR) DESIGN_NAME=$(DESIGN)
REVD_PNR_ENV := $(REVD_ENV) SDC_FILE=$(REVD_SDC) SYNTH_NETLIST_FILES=$(REVD_SYNTH_NETLIST)

# Fix B1's LEF, which revision D's pins must equal, as revision C's do. The pin view is revision C's.
REVD_LEF_REFERENCE ?= $(B1_DIR)/final/$(DESIGN).lef

# Revision D's constraints, made from revision A's
constraints/revd/%.sdc: constraints/%.sdc scripts/revd_sdc.tcl FORCE
	@tclsh scripts/revd_sdc.tcl $< $@

.PHONY: revd revd-synth revd-views revd-lef revd-check-floorplan revd-check-clocks \
        revd-check-targets revd-scan-shift revd-port-report revd-check-views revd-spare-report revd-lane-paths revd-eq \
        revd-counter-sim revd-early revd-check-slack revd-picture revd-selftest revd-timing-record checks-rev-d

# Synthesis of the current sources with revision D's constraints
# The stamps hash the constraint copies, so each copy is made again from revision A's first
build/stamps/revd_synth.sha build/stamps/revd_floorplan.sha build/stamps/revd_pdn.sha build/stamps/revd_place.sha \
build/stamps/revd_cts.sha build/stamps/revd_route.sha build/stamps/revd_final.sha build/stamps/revd_views.sha: \
    constraints/revd/func.sdc constraints/revd/shift.sdc
REVD_FLOW_COMMON := flow/config.tcl flow/setup.tcl $(REVD_SDC) $(PNR_HOOK_FILES)
$(eval $(call stamp,revd_synth,$(REVD_RTL_FILES) tools/synth.tcl $(REVD_SDC),,LANES=$(LANES)))
$(eval $(call stamp,revd_floorplan,$(REVD_FLOW_COMMON) $(REVD_PIN_VIEW) flow/floorplan.tcl flow/scan.tcl,build/stamps/revd_synth.sha,))
$(eval $(call stamp,revd_pdn,$(REVD_FLOW_COMMON) flow/pdn.tcl,build/stamps/revd_floorplan.sha,))
$(eval $(call stamp,revd_place,$(REVD_FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl,build/stamps/revd_pdn.sha,))
$(eval $(call stamp,revd_cts,$(REVD_FLOW_COMMON) flow/cts.tcl flow/spares.tcl,build/stamps/revd_place.sha,))
$(eval $(call stamp,revd_route,$(REVD_FLOW_COMMON) flow/route.tcl,build/stamps/revd_cts.sha,))
$(eval $(call stamp,revd_final,$(REVD_FLOW_COMMON) flow/finish.tcl,build/stamps/revd_route.sha,))
$(eval $(call stamp,revd_views,$(REVD_FLOW_COMMON) constraints/revd/shift.sdc flow/views.tcl,build/stamps/revd_final.sha,))

revd-synth: $(REVD_SYNTH_NETLIST)
$(REVD_SYNTH_NETLIST): FUNC_SDC := $(REVD_SDC)
$(eval $(call synthesize,$(REVD_SYNTH_DIR),$(REVD_RTL_FILES),build/stamps/revd_synth.sha))

$(eval $(call folder_stage,$(REVD_DIR),floorplan,$(REVD_SYNTH_NETLIST),floorplan,$(REVD_PNR_ENV),revd))
$(eval $(call folder_stage,$(REVD_DIR),pdn,$(REVD_DIR)/floorplan/$(DESIGN).odb,pdn,$(REVD_PNR_ENV),revd))
$(eval $(call folder_stage,$(REVD_DIR),place,$(REVD_DIR)/pdn/$(DESIGN).odb,place,$(REVD_PNR_ENV),revd))
$(eval $(call folder_stage,$(REVD_DIR),cts,$(REVD_DIR)/place/$(DESIGN).odb,cts,$(REVD_PNR_ENV),revd))
$(eval $(call folder_stage,$(REVD_DIR),route,$(REVD_DIR)/cts/$(DESIGN).odb,route,$(REVD_PNR_ENV),revd))
$(eval $(call folder_stage,$(REVD_DIR),final,$(REVD_DIR)/route/$(DESIGN).odb,finish,$(REVD_PNR_ENV),revd))

revd: $(REVD_DIR)/final/$(DESIGN).odb

# Hand-off views of revision D
revd-views: $(REVD_DIR)/final/views.done
$(eval $(call handoff_views,$(REVD_DIR),constraints/revd,build/stamps/revd_views.sha,build/handoff/rev_d,revd-views))

# The pins and outline of the LEF must be fix B1's byte for byte; the obstructions follow the
# routing and are not compared
revd-lef: $(REVD_DIR)/final/views.done $(REVD_LEF_REFERENCE)
	@echo "revd-lef: the LEF's outline and pins against fix B1's"
	python3 scripts/lef_pins.py $(REVD_LEF_REFERENCE) $(REVD_DIR)/final/$(DESIGN).lef

revd-check-views: $(REVD_DIR)/final/views.done
	@echo "revd-check-views: LEF pins and the func and shift models of revision D's hand-off"
	$(PYTHON_CHECK) scripts/check_views.py --rev b --build $(REVD_DIR) --handoff build/handoff/rev_d --sdc-dir constraints/revd

# Project checks on the revision D layout
revd-check-floorplan: $(REVD_DIR)/place/$(DESIGN).odb
	@echo "revd-check-floorplan: outline, macros, pins, layers and chains"
	FLOW_REVISION=d BUILD_DIR=$(REVD_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl

revd-check-clocks: $(REVD_DIR)/final/views.done
	@echo "revd-check-clocks: insertion, skew and slew at every corner and mode"
	BUILD_DIR=$(REVD_DIR) CLOCK_REPORT_SDC_DIR=constraints/revd CLOCK_REPORT_SLEW_LIMIT=required $(PNR) scripts/clock_report.tcl

revd-check-targets: $(REVD_DIR)/final/$(DESIGN).odb
	@echo "revd-check-targets: SLVT share and clock gating"
	FLOW_REVISION=d BUILD_DIR=$(REVD_DIR) TARGETS_SDC=$(REVD_SDC) $(PNR) scripts/design_targets.tcl

revd-check-slack: $(REVD_DIR)/final/$(DESIGN).odb
	@echo "revd-check-slack: routed slack and router violations against signoff/pending"
	scripts/check_slack.sh $(REVD_DIR)/logs/route.log signoff/pending $(DESIGN)_revd

revd-scan-shift: $(REVD_DIR)/final/views.done
	@echo "revd-scan-shift: shift through all 16 chains of the revision D netlist"
	FLOW_REVISION=d SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=$(REVD_DIR)/logs/place.log NETLIST=$(REVD_DIR)/final/$(DESIGN).v \
	    OUT_DIR=$(REVD_DIR)/scan tests/scan/run.sh

revd-port-report: $(REVD_DIR)/final/$(DESIGN).odb
	@for mode in func shift; do \
	    echo "revd-port-report: $$mode mode"; \
	    $(REVD_ENV) SDC_FILE=constraints/revd/$$mode.sdc $(PNR) scripts/port_report.tcl > $(REVD_DIR)/logs/ports_$$mode.log 2>&1 \
	        || { tail -20 $(REVD_DIR)/logs/ports_$$mode.log; exit 1; }; \
	    grep "^Port report" $(REVD_DIR)/logs/ports_$$mode.log; \
	done

revd-spare-report: $(REVD_DIR)/final/$(DESIGN).odb
	@echo "revd-spare-report: spare clusters of revision D's routed layout"
	@FLOW_REVISION=d BUILD_DIR=$(REVD_DIR) SPARE_REPORT_SDC=$(REVD_SDC) SPARE_REPORT=$(REVD_DIR)/final/spares.txt \
	    $(PNR) scripts/spare_report.tcl > $(REVD_DIR)/logs/spares.log 2>&1 \
	    || { grep "^Spare report" $(REVD_DIR)/logs/spares.log; tail -5 $(REVD_DIR)/logs/spares.log; exit 1; }
	@grep "^Spare report" $(REVD_DIR)/logs/spares.log
	@{ echo "$(call SPARE_NOTE,revd-spare-report,D)"; echo; cat $(REVD_DIR)/final/spares.txt; } > runs/spares_rev_d.txt

revd-lane-paths: $(REVD_DIR)/final/$(DESIGN).spef
	@echo "revd-lane-paths: lane setup paths of revision D's routed layout at SS"
	@BUILD_DIR=$(REVD_DIR) LANE_PATHS_SDC=$(REVD_SDC) LANE_PATHS_REPORT=$(REVD_DIR)/final/lane_paths.txt \
	    $(PNR) scripts/lane_paths.tcl > $(REVD_DIR)/logs/lane_paths.log 2>&1 \
	    || { grep -E "^(Lane paths|Error)" $(REVD_DIR)/logs/lane_paths.log; exit 1; }
	@grep "^Lane paths" $(REVD_DIR)/logs/lane_paths.log
	@{ echo "$(call LANE_NOTE,revd-lane-paths,D)"; echo; cat $(REVD_DIR)/final/lane_paths.txt; } > runs/lane_paths_rev_d.txt

# Hold buffers of revision D's routed layout by the pins they drive, and its chain links by clock
# branch, timed at FF in shift mode on the hand-off SPEF
.PHONY: revd-hold-buffers
revd-hold-buffers: $(REVD_DIR)/final/$(DESIGN).spef
	@echo "revd-hold-buffers: hold buffers of revision D's routed layout"
	@BUILD_DIR=$(REVD_DIR) HOLD_BUFFERS_SDC=constraints/revd/shift.sdc HOLD_BUFFERS_REPORT=$(REVD_DIR)/final/hold_buffers.txt \
	    $(PNR) scripts/hold_buffers.tcl > $(REVD_DIR)/logs/hold_buffers.log 2>&1 \
	    || { grep -E "^(Hold buffers|Error)" $(REVD_DIR)/logs/hold_buffers.log; exit 1; }
	@grep "^Hold buffers:" $(REVD_DIR)/logs/hold_buffers.log
	@{ echo "$(call HOLD_NOTE,revd-hold-buffers,D)"; echo; cat $(REVD_DIR)/final/hold_buffers.txt; } > runs/hold_buffers_rev_d.txt

# Equivalence of the routed netlist with the current sources, and counter saturation on it
revd-eq: $(REVD_DIR)/final/views.done $(REVD_SYNTH_NETLIST)
	$(MAKE) eq RTL_FILES="$(REVD_RTL_FILES)" EQ_NETLIST=$(REVD_DIR)/final/$(DESIGN).v EQ_STAGES=$(REVD_SYNTH_DIR)/stages \
	    EQ_DIR=$(REVD_DIR)/eq

revd-counter-sim: $(REVD_DIR)/final/views.done
	$(MAKE) counter-sim NETLIST=$(REVD_DIR)/final/$(DESIGN).v COUNTER_SIM_DIR=$(REVD_DIR)/counters_sim

# Sign-off command: constraints and taps on the placed DEF
revd-early: $(REVD_DIR)/place/$(DESIGN).odb
	@echo "revd-early: constraints and taps on the placed DEF"
	signoff run $(REVD_CONFIG) --early $(REVD_DIR)/place/$(DESIGN).def

# Power estimate of a revision D stage at TT, with the workload's activity from a sign-off power run
# (signoff run ... --only power --out build/signoff/revd_power), to judge a power measure before routing
POWER_STAGE ?= cts
POWER_ACTIVITY ?= build/signoff/revd_power/activity/activity.tcl
.PHONY: revd-power-estimate
revd-power-estimate: $(REVD_DIR)/$(POWER_STAGE)/$(DESIGN).odb
	@echo "revd-power-estimate: stage $(POWER_STAGE), activity from $(POWER_ACTIVITY)"
	FLOW_REVISION=d BUILD_DIR=$(REVD_DIR) POWER_STAGE=$(POWER_STAGE) POWER_SDC=$(REVD_SDC) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    openroad -no_splash -exit scripts/power_estimate.tcl

revd-picture: $(REVD_DIR)/final/$(DESIGN).odb
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen BUILD_DIR=$(REVD_DIR) openroad -no_splash -exit flow/image.tcl
	convert $(REVD_DIR)/final/$(DESIGN).png -resize 800x -colors 128 runs/layout_rev_d_routing.png
	$(PICTURE) -rd def_file=$(REVD_DIR)/final/$(DESIGN).def -rd list_file=$(REVD_DIR)/final/$(DESIGN)_picture.txt \
	    -rd title="$(DESIGN), revision D, routed" -rd image=runs/layout_rev_d.png

# The checks that treat revision D's spares, SRAM clock gates and pins apart, each on a faulty copy
# of its build
REVD_SELFTEST_CASES := revc_scan_spare_off_chain revc_floorplan_spare_off_chain revc_spares_off_chain \
                       revc_targets_spare_off_chain revc_targets_macro_clock revc_floorplan_pin_moved revc_lef_pins \
                       revd_clocks_slew revd_clocks_no_limit revd_sdc_new_budget releases_check

revd-selftest: $(REVD_DIR)/final/views.done
	@echo "revd-selftest: the revision D checks on faulty copies of its build"
	PNR="$(PNR)" OPENROAD="openroad -no_splash -exit" SCAN_SIM="$(SCAN_SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    BENCH_SIM="$(BENCH_SIM)" FLOW_REVISION=d RESPIN_SDC_DIR=$(CURDIR)/constraints/revd BUILD_DIR=$(REVD_DIR) OUT_DIR=$(REVD_DIR)/selftest CASES="$(REVD_SELFTEST_CASES)" \
	    tests/selftest/run.sh

# Macro clocks and held inputs on revision D's routed netlist
revd-macro-clocks: $(REVD_DIR)/final/views.done
	$(MAKE) macro-clocks NETLIST=$(REVD_DIR)/final/$(DESIGN).v MACRO_CLOCKS_DIR=$(REVD_DIR)/macro_clocks

checks-rev-d: revd revd-views revc-check-pin-view revd-lef revd-check-floorplan revd-check-clocks revd-check-targets \
              revd-check-slack revd-scan-shift revd-port-report revd-check-views revd-spare-report revd-lane-paths revd-eq \
              revd-counter-sim revd-early revd-selftest revd-timing-record revd-hold-buffers revd-hold-cause

# Timing record: the failing endpoints of a routed layout at revision D's constraints, by unit and
# path class, setup at SS and hold at FF in both modes. It runs in openroad, whose timer is the one
# that sign-off uses: the layout tool's timer gave full adders' arcs up to 28 ps more delay and
# failed a path that sign-off passes by 30.9 ps. revc-timing-record times revision C's
# routed layout, before any change for revision D; revd-timing-record times revision D's.
.PHONY: revc-timing-record
revc-timing-record: $(REVC_DIR)/final/views.done constraints/revd/func.sdc constraints/revd/shift.sdc
	@echo "revc-timing-record: revision C's routed layout at revision D's constraints"
	@BUILD_DIR=$(REVC_DIR) RECORD_SDC_DIR=constraints/revd RECORD_REPORT=$(REVC_DIR)/final/timing_record_revd.txt \
	    openroad -no_splash -exit scripts/timing_record.tcl > $(REVC_DIR)/logs/timing_record_revd.log 2>&1 \
	    || { grep -E "^(Timing record|Error)" $(REVC_DIR)/logs/timing_record_revd.log; exit 1; }
	@grep "^Timing record" $(REVC_DIR)/logs/timing_record_revd.log
	@{ echo "Generated by make revc-timing-record (scripts/timing_record.tcl); do not edit."; echo; \
	   cat $(REVC_DIR)/final/timing_record_revd.txt; } > runs/timing_rev_c_at_revd.txt

# The record's cause rule on a planted hold failure (40 ps more hold uncertainty in a copy of revision
# D's func constraints): the worst path must read short path, and a copy of the record whose rule
# adds the common path pessimism must read otherwise
.PHONY: revd-hold-cause
revd-hold-cause: $(REVD_DIR)/final/views.done constraints/revd/func.sdc constraints/revd/shift.sdc
	@echo "revd-hold-cause: the timing record's cause rule on a planted hold failure of revision D's layout"
	@BUILD_DIR=$(REVD_DIR) SDC_DIR=constraints/revd OUT_DIR=$(REVD_DIR)/hold_cause tests/hold_cause/run.sh

revd-timing-record: $(REVD_DIR)/final/views.done constraints/revd/func.sdc constraints/revd/shift.sdc
	@echo "revd-timing-record: revision D's routed layout at its constraints"
	@BUILD_DIR=$(REVD_DIR) RECORD_SDC_DIR=constraints/revd RECORD_REPORT=$(REVD_DIR)/final/timing_record.txt \
	    openroad -no_splash -exit scripts/timing_record.tcl > $(REVD_DIR)/logs/timing_record.log 2>&1 \
	    || { grep -E "^(Timing record|Error)" $(REVD_DIR)/logs/timing_record.log; exit 1; }
	@grep "^Timing record" $(REVD_DIR)/logs/timing_record.log
	@{ echo "Generated by make revd-timing-record (scripts/timing_record.tcl); do not edit."; echo; \
	   cat $(REVD_DIR)/final/timing_record.txt; } > runs/timing_rev_d.txt

# Revisions C and D rebuilt from their kept sources must equal releases 2.0 and 3.0 byte for byte:
# synthesized and routed netlists and routed DEFs against runs/releases_c_d.sha256
RELEASE_SUMS ?= runs/releases_c_d.sha256
.PHONY: releases-check
releases-check: $(REVC_DIR)/final/views.done $(REVD_DIR)/final/views.done
	@echo "releases-check: revisions C and D against the checksums of their signed-off layouts"
	@grep -v "^#" $(RELEASE_SUMS) | sha256sum -c --strict - \
	    || { echo "releases-check: FAIL, a rebuilt revision differs from its signed-off layout"; exit 1; }

include mk/l4.mk
include mk/rules.mk
