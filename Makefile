# Descan resampler build

LANES ?= 6
THREADS ?= 8
# Extra arguments of the whole sign-off runs, such as --record
SIGNOFF_ARGS ?=
DESIGN := descan_resampler
CONFIG := signoff/$(DESIGN).toml
SDC := constraints/func.sdc

include tools/tools.mk

.PHONY: all ci test bench coverage lanes reset-x scan-shift selftest model stages floorplan pdn place cts route final views \
        picture check-floorplan check-clocks scan-shift check-targets check-slack early eq-final signoff clean FORCE
.DELETE_ON_ERROR:

all: final views picture

# Content stamps. A stage reruns when the content of its inputs changes, not
# their dates, so a build folder kept from an earlier checkout is reused.
define stamp
build/stamps/$(1).sha: $(3) FORCE
	@mkdir -p build/stamps
	@{ echo "$(4)"; cat $(2) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

FLOW_COMMON := flow/config.tcl flow/setup.tcl $(SDC)
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SDC),,LANES=$(LANES)))
$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl,build/stamps/synth.sha,))
$(eval $(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl,build/stamps/floorplan.sha,))
$(eval $(call stamp,place,$(FLOW_COMMON) flow/place.tcl flow/scan.tcl,build/stamps/pdn.sha,))
$(eval $(call stamp,cts,$(FLOW_COMMON) flow/cts.tcl,build/stamps/place.sha,))
$(eval $(call stamp,route,$(FLOW_COMMON) flow/route.tcl,build/stamps/cts.sha,))
$(eval $(call stamp,final,$(FLOW_COMMON) flow/finish.tcl,build/stamps/route.sha,))
$(eval $(call stamp,views,$(FLOW_COMMON) flow/views.tcl,build/stamps/final.sha,))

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

# Hand-off views: the abstract first, then each corner's timing view in a session of its own
views: build/final/views.done
build/final/views.done: build/stamps/views.sha build/final/$(DESIGN).odb
	@mkdir -p build/logs
	@for view in abstract ss tt ff; do \
	    echo "views: $$view"; \
	    VIEW=$$view $(PNR_ENV) $(PNR) flow/views.tcl > build/logs/views_$$view.log 2>&1 || { tail -20 build/logs/views_$$view.log; exit 1; }; \
	done
	@touch $@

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

# Sign-off bench, design rules and lock
bench:
	@echo "bench: lock, design and bench checks"
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Project tests outside the sign-off bench
lanes:
	@echo "lanes: bench at LANES 4, 6 and 10"
	BENCH_SIM="$(BENCH_SIM)" tests/lanes/run.sh

scan-shift: build/final/$(DESIGN).odb
	@echo "scan-shift: shift through all 16 chains of the routed netlist"
	SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=build/logs/place.log tests/scan/run.sh

# Each project check on a copy of the build with one deliberate fault, which it must catch
selftest: build/final/views.done
	@echo "selftest: every project check on a faulty copy of the build"
	PNR="$(PNR)" OPENROAD="openroad -no_splash -exit" SCAN_SIM="$(SCAN_SIM)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	    BENCH_SIM="$(BENCH_SIM)" tests/selftest/run.sh

reset-x:
	@echo "reset-x: four-state reset simulation"
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/reset_x/run.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model/protocol all

# The test command of CI
test: bench final views check-floorplan check-targets check-clocks check-slack scan-shift selftest early eq-final reset-x lanes

# Full sign-off of revision A
signoff: final views check-floorplan check-clocks check-targets check-slack scan-shift selftest early eq-final lanes reset-x
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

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

.PHONY: revb revb-views revb-eq revb-check-clocks revb-check-targets revb-scan-shift revb-picture revb-signoff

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
$(REVB_DIR)/final/views.done: build/stamps/revb_views.sha $(REVB_DIR)/final/$(DESIGN).odb
	@mkdir -p $(REVB_DIR)/logs
	@for view in abstract ss tt ff; do \
	    echo "revb-views: $$view"; \
	    VIEW=$$view SDC_FILE=constraints/revb/func.sdc $(REVB_ENV) $(PNR) flow/views.tcl > $(REVB_DIR)/logs/views_$$view.log 2>&1 \
	        || { tail -20 $(REVB_DIR)/logs/views_$$view.log; exit 1; }; \
	done
	@touch $@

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

revb-scan-shift: $(REVB_DIR)/final/$(DESIGN).odb
	@echo "revb-scan-shift: shift through all 16 chains of the revision B netlist"
	SCAN_SIM="$(SCAN_SIM)" STITCH_LOG=build/logs/place.log NETLIST=$(REVB_DIR)/final/$(DESIGN).v OUT_DIR=$(REVB_DIR)/scan tests/scan/run.sh

revb-picture: $(REVB_DIR)/final/$(DESIGN).odb
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen BUILD_DIR=$(REVB_DIR) openroad -no_splash -exit flow/image.tcl
	convert $(REVB_DIR)/final/$(DESIGN).png -resize 800x -colors 128 runs/layout_rev_b_routing.png
	$(PICTURE) -rd def_file=$(REVB_DIR)/final/$(DESIGN).def -rd list_file=$(REVB_DIR)/final/$(DESIGN)_picture.txt \
	    -rd title="$(DESIGN), revision B (output stream on the north edge), routed" -rd image=runs/layout_rev_b.png

# Full sign-off of revision B
revb-signoff: revb revb-views revb-eq revb-check-clocks revb-check-targets revb-scan-shift
	signoff run $(REVB_CONFIG) $(SIGNOFF_ARGS)
