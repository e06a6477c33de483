DESIGN := replay_compressor
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

include tools/tools.mk

.PHONY: all synth floorplan place place_global cts_trial check-floorplan test-floorplan-check \
        image ci-flow clean-flow FORCE
all: ci-flow

# SOURCES
# The file list comes from design.json once it exists; the memory models are
# simulation views and never synthesized.
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
endif
SDC ?= constraints/replay_compressor.sdc
SDC_READ_DIR ?= /opt/signoff

export FLOW_DIR := $(CURDIR)/flow
export RESULTS_DIR := $(CURDIR)/$(BUILD)
export REPORTS_DIR := $(CURDIR)/$(REPORTS)
export DESIGN_TOP := $(DESIGN)
export THREADS

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes: each stamp holds
# a digest of them and is rewritten only when the digest differs.
define stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ echo "$(TOOL_VERSIONS) $(THREADS) $(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETTINGS := flow/settings.tcl tools/tools.mk

$(BUILD)/.synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl $(SETTINGS),$(RTL_FILES))
$(BUILD)/.floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(SETTINGS))
$(BUILD)/.place_global.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(BUILD)/1_synth.sdc flow/place.tcl $(SETTINGS))
$(BUILD)/.place.stamp: $(BUILD)/3_place_global.odb FORCE
	$(call stamp,$(BUILD)/3_place_global.odb $(BUILD)/1_synth.sdc flow/place.tcl flow/scan_stitch.tcl $(SETTINGS))
$(BUILD)/.cts_trial.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(BUILD)/1_synth.sdc flow/cts_trial.tcl $(SETTINGS))

# STAGES
$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc &: $(BUILD)/.synth.stamp
	cp $(SDC) $(BUILD)/1_synth.sdc
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) SDC_READ_DIR=$(SDC_READ_DIR) \
	    $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/.floorplan.stamp
	$(PNR_RUN) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(BUILD)/3_place_global.odb $(BUILD)/3_place_global.def &: $(BUILD)/.place_global.stamp
	PLACE_STEP=global $(PNR_RUN) flow/place.tcl > $(LOGS)/3_place_global.log 2>&1 || { tail -20 $(LOGS)/3_place_global.log; exit 1; }

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/.place.stamp
	PLACE_STEP=detail $(PNR_RUN) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }

$(BUILD)/4_cts_trial.odb: $(BUILD)/.cts_trial.stamp
	$(PNR_RUN) flow/cts_trial.tcl > $(LOGS)/4_cts_trial.log 2>&1 || { tail -20 $(LOGS)/4_cts_trial.log; exit 1; }

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_place_global.odb
place: $(BUILD)/3_place.odb
cts_trial: $(BUILD)/4_cts_trial.odb

# CHECKS
# Utilization is judged on the floorplan, the rest on the placed design
check-floorplan: $(BUILD)/3_place.def
	CHECK_ONLY=utilization DEF=$(BUILD)/2_floorplan.def \
	    $(VIEW_RUN) scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.rpt 2>&1; \
	    status=$$?; \
	CHECK_ONLY=outline,macros,channels,halos,pins,layers,scan DEF=$(BUILD)/3_place.def \
	    $(VIEW_RUN) scripts/check_floorplan.tcl >> $(REPORTS)/check_floorplan.rpt 2>&1 || status=1; \
	grep "^ok\|^MISS\|CHECK" $(REPORTS)/check_floorplan.rpt; exit $$status

# The check must pass the reduced placement and fail the same one with a
# macro turned to R180.
test-floorplan-check:
	@mkdir -p build/tests
	CHECK_ONLY=macros,pins DEF=tests/fixtures/floorplan_good.def \
	    $(VIEW_RUN) scripts/check_floorplan.tcl > build/tests/floorplan_good.log 2>&1 \
	    || { cat build/tests/floorplan_good.log; echo "the good placement failed"; exit 1; }
	@if CHECK_ONLY=macros,pins DEF=tests/fixtures/floorplan_rotated_macro.def \
	    $(VIEW_RUN) scripts/check_floorplan.tcl > build/tests/floorplan_rotated.log 2>&1; then \
	    echo "the rotated macro passed the check"; exit 1; fi
	@grep "^MISS macros" build/tests/floorplan_rotated.log
	@grep -q "^MISS macros.*orientation" build/tests/floorplan_rotated.log
	@echo "floorplan check: good placement passes, rotated macro fails"

image: doc/images/placed.png
doc/images/placed.png: $(BUILD)/3_place.def flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(BUILD)/3_place.def IMAGE=$@ \
	    $(VIEWER) -no_init -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail $(LOGS)/image.log; exit 1; }

ci-flow: $(BUILD)/3_place.def check-floorplan test-floorplan-check

clean-flow:
	rm -rf $(BUILD)

# BENCH

# MODEL

# SIGNOFF

FORCE:
