DESIGN := replay_compressor

# OUTLINES
# One RTL, two layouts: release 3.0's landscape outline and the portrait
# derivative (plan, Portrait derivative). OUTLINE picks the layout that the
# stages, checks and views work on; each has its own description in
# flow/outline_NAME.tcl, its own pin list and feed points, and its own build
# folder, named as its sign-off levels are.
OUTLINES := landscape portrait
OUTLINE ?= landscape
LAYOUT_NAME_landscape := $(DESIGN)
LAYOUT_NAME_portrait := $(DESIGN)_portrait
PIN_TABLE_landscape := flow/pins.tcl
PIN_TABLE_portrait := flow/pins_portrait.tcl
LAYOUT_NAME := $(LAYOUT_NAME_$(OUTLINE))
ifeq ($(LAYOUT_NAME),)
$(error OUTLINE is one of $(OUTLINES), not $(OUTLINE))
endif
export FLOW_OUTLINE := $(OUTLINE)
BUILD := build/$(LAYOUT_NAME)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

include tools/tools.mk

.PHONY: all synth floorplan place place_global cts_trial check-floorplan test-floorplan-check \
        cts route eco limits finish final-limits gds layout image layout-image ci-flow clean-flow FORCE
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

# SPEED GRADES
# Release 3.0 has one layout, built against the 950 MHz constraints and signed
# off at both grades. The constraints take clk_core's period from
# CLK_CORE_PERIOD_PS. Every layout stage is given the layout's period in its
# own environment; the checks and views take the period of GRADE.
GRADES := 950 850
PERIOD_PS_950 := 1052.6
PERIOD_PS_850 := 1176
LAYOUT_CORE_PERIOD_PS := $(PERIOD_PS_950)
LAYOUT_ENV = CLK_CORE_PERIOD_PS=$(LAYOUT_CORE_PERIOD_PS)
GRADE ?= 950
ifeq ($(PERIOD_PS_$(GRADE)),)
$(error GRADE is one of $(GRADES), not $(GRADE))
endif
export CLK_CORE_PERIOD_PS := $(PERIOD_PS_$(GRADE))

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
	@{ echo "$(TOOL_VERSIONS) $(THREADS) $(LAYOUT_CORE_PERIOD_PS) $(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETTINGS := flow/settings.tcl flow/outline_$(OUTLINE).tcl tools/tools.mk

$(BUILD)/.synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl $(SETTINGS),$(RTL_FILES))
$(BUILD)/.floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc flow/floorplan.tcl $(PIN_TABLE) flow/pdn.tcl flow/scan_swap.tcl $(SETTINGS))
$(BUILD)/.place_global.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(BUILD)/1_synth.sdc flow/place.tcl $(SETTINGS))
$(BUILD)/.place.stamp: $(BUILD)/3_place_global.odb FORCE
	$(call stamp,$(BUILD)/3_place_global.odb $(BUILD)/1_synth.sdc flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SETTINGS))
$(BUILD)/.cts_trial.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(BUILD)/1_synth.sdc flow/cts_trial.tcl $(SETTINGS))
$(BUILD)/.cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(BUILD)/1_synth.sdc flow/cts.tcl flow/common.tcl tools/layout_hooks.tcl $(SETTINGS))
$(BUILD)/.route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(BUILD)/1_synth.sdc flow/route.tcl flow/common.tcl tools/layout_hooks.tcl $(SETTINGS))
$(BUILD)/.eco.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.odb $(BUILD)/1_synth.sdc flow/eco.tcl flow/common.tcl tools/layout_hooks.tcl $(SETTINGS))
$(BUILD)/.eco_limits.stamp: $(BUILD)/5_eco.odb FORCE
	$(call stamp,$(BUILD)/5_eco.def $(BUILD)/1_synth.sdc flow/limits.tcl $(SETTINGS))
$(BUILD)/.limits.stamp: $(BUILD)/5_eco_limits.txt FORCE
	$(call stamp,$(BUILD)/5_eco.odb $(BUILD)/5_eco_limits.txt $(BUILD)/1_synth.sdc flow/limits_eco.tcl flow/common.tcl tools/layout_hooks.tcl $(SETTINGS))
$(BUILD)/.finish.stamp: $(BUILD)/5_limits.odb FORCE
	$(call stamp,$(BUILD)/5_limits.odb $(BUILD)/1_synth.sdc flow/finish.tcl flow/common.tcl tools/layout_hooks.tcl $(SETTINGS))
$(BUILD)/.final_limits.stamp: $(BUILD)/6_final.def FORCE
	$(call stamp,$(BUILD)/6_final.def $(BUILD)/1_synth.sdc flow/limits.tcl $(SETTINGS))
$(BUILD)/.gds.stamp: $(BUILD)/6_final.def FORCE
	$(call stamp,$(BUILD)/6_final.def flow/gds.py $(SETTINGS))

# STAGES
$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc &: $(BUILD)/.synth.stamp
	cp $(SDC) $(BUILD)/1_synth.sdc
	$(LAYOUT_ENV) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) SDC_READ_DIR=$(SDC_READ_DIR) \
	    $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/.floorplan.stamp
	$(LAYOUT_ENV) $(PNR_RUN) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(BUILD)/3_place_global.odb $(BUILD)/3_place_global.def &: $(BUILD)/.place_global.stamp
	$(LAYOUT_ENV) PLACE_STEP=global $(PNR_RUN) flow/place.tcl > $(LOGS)/3_place_global.log 2>&1 || { tail -20 $(LOGS)/3_place_global.log; exit 1; }

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/.place.stamp
	$(LAYOUT_ENV) PLACE_STEP=detail $(PNR_RUN) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }

$(BUILD)/4_cts_trial.odb: $(BUILD)/.cts_trial.stamp
	$(LAYOUT_ENV) $(PNR_RUN) flow/cts_trial.tcl > $(LOGS)/4_cts_trial.log 2>&1 || { tail -20 $(LOGS)/4_cts_trial.log; exit 1; }

$(BUILD)/4_cts.odb: $(BUILD)/.cts.stamp
	$(LAYOUT_ENV) $(PNR_RUN) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; exit 1; }

$(BUILD)/5_route.odb: $(BUILD)/.route.stamp
	$(LAYOUT_ENV) $(PNR_RUN) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(BUILD)/.eco.stamp
	$(LAYOUT_ENV) $(PNR_RUN) flow/eco.tcl > $(LOGS)/5_eco.log 2>&1 || { tail -20 $(LOGS)/5_eco.log; exit 1; }

# Slew and load are judged in sign-off's timer on sign-off's extraction, and
# the nets that it lists are mended on the routed database
$(BUILD)/5_eco_limits.txt: $(BUILD)/.eco_limits.stamp
	$(LAYOUT_ENV) LIMITS_STAGE=5_eco $(VIEW_RUN) flow/limits.tcl > $(LOGS)/5_eco_limits.log 2>&1 || { tail -20 $(LOGS)/5_eco_limits.log; exit 1; }

$(BUILD)/5_limits.odb: $(BUILD)/.limits.stamp
	$(LAYOUT_ENV) $(PNR_RUN) flow/limits_eco.tcl > $(LOGS)/5_limits.log 2>&1 || { tail -20 $(LOGS)/5_limits.log; exit 1; }

# The DEF and database are written before any extraction
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/.finish.stamp
	$(LAYOUT_ENV) $(PNR_RUN) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || { tail -20 $(LOGS)/6_finish.log; exit 1; }

# The final layout must be within every slew limit in sign-off's timer
$(BUILD)/6_final_limits.txt: $(BUILD)/.final_limits.stamp
	$(LAYOUT_ENV) LIMITS_STAGE=6_final $(VIEW_RUN) flow/limits.tcl > $(LOGS)/6_final_limits.log 2>&1 || { tail -20 $(LOGS)/6_final_limits.log; exit 1; }
	@grep -q '^pins over the [0-9]* ps slew limit: 0$$' $(REPORTS)/6_final_limits.rpt \
	    || { cat $(REPORTS)/6_final_limits.rpt; rm -f $@; exit 1; }

$(BUILD)/6_final.gds: $(BUILD)/.gds.stamp
	$(GDS_RUN) flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ \
	    > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

# The merge must pass a layout of library cells and fail one that names a
# cell with no layout
GDS_CASES := tests/cases/gds_missing_cell

.PHONY: test-gds-check
test-gds-check:
	@mkdir -p build/tests/gds
	$(GDS_RUN) flow/gds.py -rd def_file=$(GDS_CASES)/good.def -rd gds_file=build/tests/gds/good.gds \
	    > build/tests/gds/good.log 2>&1 || { cat build/tests/gds/good.log; echo "the good layout failed the merge"; exit 1; }
	@if $(GDS_RUN) flow/gds.py -rd def_file=$(GDS_CASES)/missing_cell.def -rd gds_file=build/tests/gds/missing_cell.gds \
	    > build/tests/gds/missing_cell.log 2>&1; then \
	    echo "the layout with a cell missing from the merge passed"; exit 1; fi
	@grep '^cells without layout: NO_LAYOUT_CELL_X1' build/tests/gds/missing_cell.log
	@echo "GDS merge check: the library cells pass, a cell without layout fails"

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place_global: $(BUILD)/3_place_global.odb
place: $(BUILD)/3_place.odb
cts_trial: $(BUILD)/4_cts_trial.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
limits: $(BUILD)/5_limits.odb
finish: $(BUILD)/6_final.def
final-limits: $(BUILD)/6_final_limits.txt
gds: $(BUILD)/6_final.gds
layout: gds final-limits layout-image

# FEED POINTS
# The floorplan's grid script lists the feed points on its own M9 straps; the
# sign-off configuration includes a committed copy of that list, which
# check-power-sources holds to the grid after every floorplan.
GRID_SOURCES := $(BUILD)/power_sources.toml
POWER_SOURCES ?= signoff/$(LAYOUT_NAME).power.toml
POWER_SOURCES_HEADER := \# Generated by make power-sources from the feed points that flow/pdn.tcl lists at the floorplan; change the grid, not this file.

.PHONY: power-sources check-power-sources test-power-sources
power-sources: $(BUILD)/2_floorplan.odb
	@test -s $(GRID_SOURCES) || { echo "the floorplan wrote no feed points to $(GRID_SOURCES)"; exit 1; }
	{ echo "$(POWER_SOURCES_HEADER)"; cat $(GRID_SOURCES); } > $(POWER_SOURCES)

check-power-sources: $(BUILD)/2_floorplan.odb
	@test -s $(GRID_SOURCES) || { echo "the floorplan wrote no feed points to $(GRID_SOURCES)"; exit 1; }
	@test -s $(POWER_SOURCES) || { echo "no committed feed points in $(POWER_SOURCES)"; exit 1; }
	@{ echo "$(POWER_SOURCES_HEADER)"; cat $(GRID_SOURCES); } > $(BUILD)/power_sources.expected
	@diff -u $(POWER_SOURCES) $(BUILD)/power_sources.expected \
	    || { echo "$(POWER_SOURCES) differs from the grid's feed points; run make power-sources"; exit 1; }
	@echo "feed points: $(POWER_SOURCES) holds the grid's $$(grep -c '\"M9\"' $(GRID_SOURCES)) points"

# The check must fail on a list that has lost one point of the grid's
test-power-sources: $(BUILD)/2_floorplan.odb
	@mkdir -p build/tests
	awk '/"M9"/ && !dropped { dropped = 1; next } { print }' $(POWER_SOURCES) > build/tests/power_sources_stale.toml
	@if $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=build/tests/power_sources_stale.toml \
	    > build/tests/power_sources_stale.log 2>&1; then \
	    echo "the stale feed points passed the check"; exit 1; fi
	@grep "differs from the grid's feed points" build/tests/power_sources_stale.log
	@echo "feed-point check: the committed list passes only if it is the grid's"

# PIN TABLE
# The landscape floorplan places every pin where release 1.1 had it: that
# table is generated from the release's final DEF. The portrait table is
# generated from the landscape one, each edge's pins in the same order over a
# span of the portrait edge. check-pins holds a layout to its outline's
# table; a layout with one pin moved must fail.
PIN_TABLE := $(PIN_TABLE_$(OUTLINE))
PIN_REFERENCE := $(PIN_TABLE_landscape)
PIN_SPANS_portrait := --die 190.890 267.246 --span west:117.180:150.684 --span south:95.004:95.964 \
                      --span north:40.044:132.000

.PHONY: check-pins test-check-pins pins-portrait check-pin-order test-pin-order
pins-portrait:
	python3 scripts/pin_table.py turn $(PIN_REFERENCE) $(PIN_SPANS_portrait) > $(PIN_TABLE_portrait).new
	mv $(PIN_TABLE_portrait).new $(PIN_TABLE_portrait)

# Every pin of the portrait table stands on its landscape edge, in the
# landscape order along it; a table with two pins of one edge swapped must
# fail.
check-pin-order:
	python3 scripts/pin_table.py order $(PIN_REFERENCE) $(PIN_TABLE_portrait)

test-pin-order:
	@mkdir -p build/tests/pin_order
	awk '/pin_name \{tl_data\[0\]\}/ { a = NR } /pin_name \{tl_data\[1\]\}/ { b = NR } { line[NR] = $$0 } \
	    END { split(line[a], x, "-location "); split(line[b], y, "-location "); \
	          line[a] = x[1] "-location " y[2]; line[b] = y[1] "-location " x[2]; \
	          for (i = 1; i <= NR; i++) print line[i] }' $(PIN_TABLE_portrait) > build/tests/pin_order/swapped.tcl
	@if cmp -s $(PIN_TABLE_portrait) build/tests/pin_order/swapped.tcl; then echo "no pins were swapped in the copy"; exit 1; fi
	@if python3 scripts/pin_table.py order $(PIN_REFERENCE) build/tests/pin_order/swapped.tcl \
	    > build/tests/pin_order/swapped.log 2>&1; then cat build/tests/pin_order/swapped.log; \
	    echo "a pin list with two pins swapped passed the order check"; exit 1; fi
	@grep -m 1 '^MISS order east' build/tests/pin_order/swapped.log
	@echo "pin order check: a list with two pins of one edge swapped fails"
check-pins: $(BUILD)/6_final.def
	python3 scripts/pin_table.py check $(BUILD)/6_final.def $(PIN_TABLE)

test-check-pins: $(BUILD)/6_final.def
	@mkdir -p build/tests/$(OUTLINE)/pins
	awk '/^PINS/ { pins = 1 } /USE SIGNAL/ { signal = 1 } pins && signal && !moved && match($$0, /\( [0-9]+ [0-9]+ \) N ;/) { x = substr($$0, RSTART + 2); sub(/ .*/, "", x); $$0 = substr($$0, 1, RSTART + 1) (x + 48) substr($$0, RSTART + 2 + length(x)); moved = 1 } { print }' \
	    $(BUILD)/6_final.def > build/tests/$(OUTLINE)/pins/moved.def
	@if cmp -s $(BUILD)/6_final.def build/tests/$(OUTLINE)/pins/moved.def; then echo "no pin was moved in the copy"; exit 1; fi
	@if python3 scripts/pin_table.py check build/tests/$(OUTLINE)/pins/moved.def $(PIN_TABLE) > build/tests/$(OUTLINE)/pins/moved.log 2>&1; then \
	    echo "a layout with a moved pin passed the pin check"; exit 1; fi
	@grep -m 1 '^MISS' build/tests/$(OUTLINE)/pins/moved.log
	@echo "pin check: a layout with one pin moved fails"

# HOLD CELLS
# The cells that the hold repair on the global routes and the ECO stage add,
# by the class of end each serves: ports, scan inputs or functional paths.
# The stage databases are written out as DEF for the count.
HOLD_WORK := $(BUILD)/hold_cells

.PHONY: hold-cells
hold-cells: $(BUILD)/5_eco.def
	@mkdir -p $(HOLD_WORK)
	for stage in 4_cts 5_route; do \
	    STAGE_ODB=$(BUILD)/$$stage.odb STAGE_DEF=$(HOLD_WORK)/$$stage.def $(PNR_RUN) scripts/stage_def.tcl \
	        > $(HOLD_WORK)/$$stage.log 2>&1 || { tail -5 $(HOLD_WORK)/$$stage.log; exit 1; }; \
	done
	python3 scripts/hold_cells.py $(HOLD_WORK)/4_cts.def $(HOLD_WORK)/5_route.def --label "global route repair" \
	    > $(REPORTS)/hold_cells.rpt
	python3 scripts/hold_cells.py $(HOLD_WORK)/5_route.def $(BUILD)/5_eco.def --label "ECO stage" \
	    >> $(REPORTS)/hold_cells.rpt
	@cat $(REPORTS)/hold_cells.rpt
	@test $$(grep -c '^HOLD CELLS DONE' $(REPORTS)/hold_cells.rpt) -eq 2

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

# The README picture of the final layout; LAYOUT_IMAGE_DEF names another DEF
LAYOUT_IMAGE_DEF ?= $(BUILD)/6_final.def
LAYOUT_IMAGE_LIMIT := 153600

LAYOUT_IMAGE_landscape := doc/images/layout.png
LAYOUT_IMAGE_portrait := doc/images/layout_portrait.png
LAYOUT_IMAGE := $(LAYOUT_IMAGE_$(OUTLINE))

layout-image: $(LAYOUT_IMAGE)
$(LAYOUT_IMAGE): $(LAYOUT_IMAGE_DEF) flow/layout_image.py flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	$(LAYOUT_IMAGE_RUN) flow/layout_image.py -rd def_file=$(LAYOUT_IMAGE_DEF) -rd image_file=$@ \
	    > $(LOGS)/layout_image.log 2>&1 || { tail $(LOGS)/layout_image.log; exit 1; }
	@tail -1 $(LOGS)/layout_image.log
	@size=$$(stat -c %s $@); [ $$size -le $(LAYOUT_IMAGE_LIMIT) ] || { echo "$@ is $$size bytes, over $(LAYOUT_IMAGE_LIMIT)"; exit 1; }

ci-flow: $(BUILD)/3_place.def check-floorplan test-floorplan-check

clean-flow:
	rm -rf $(BUILD)

# MODEL
# The cases are committed; this regenerates them from the reference model,
# for clk_core at 850 MHz (1176 ps) and at 950 MHz (1052.6 ps).
.PHONY: model model-950 test-model-period
model:
	python3 model/generate_cases.py --out tests/cases

model-950:
	python3 model/generate_cases.py --core-period-ps 1052.6 --out tests/cases_950

# The model at 1176 ps must give the committed 850 MHz cases byte for byte:
# every file of every case folder, and no case or file more. It must fail with
# MODEL_PERIOD_PS=1052.6, and against a copy of the cases (MODEL_CASES) with
# one line changed.
MODEL_PERIOD_PS ?= 1176
MODEL_CASES ?= tests/cases
MODEL_PERIOD_OUT := build/model_period
test-model-period:
	@rm -rf $(MODEL_PERIOD_OUT); mkdir -p $(MODEL_PERIOD_OUT)
	python3 model/generate_cases.py --core-period-ps $(MODEL_PERIOD_PS) --out $(MODEL_PERIOD_OUT)/cases \
	    > $(MODEL_PERIOD_OUT)/generate.log
	@cases=0; files=0; bad=0; \
	names=$$( (for folder in $(MODEL_CASES)/*/; do [ -f $$folder/params.mem ] && basename $$folder; done; \
	           ls $(MODEL_PERIOD_OUT)/cases) | sort -u); \
	for name in $$names; do \
	    cases=$$((cases + 1)); \
	    for file in $$( (ls $(MODEL_CASES)/$$name; ls $(MODEL_PERIOD_OUT)/cases/$$name) 2>/dev/null | sort -u); do \
	        files=$$((files + 1)); \
	        if ! cmp -s $(MODEL_CASES)/$$name/$$file $(MODEL_PERIOD_OUT)/cases/$$name/$$file; then \
	            bad=$$((bad + 1)); echo "differs: $$name/$$file"; \
	        fi; \
	    done; \
	done; \
	echo "model at $(MODEL_PERIOD_PS) ps: $$cases cases, $$files files, $$bad differ"; \
	[ $$cases -gt 0 ] && [ $$bad -eq 0 ]

# SIGNOFF
# The whole sign-off from a clean build, for each outline in turn: the
# layout, the sign-off command on it at each grade, then the project's own
# checks on the final layout and netlist. Both grades read the same
# extraction, so the figures take the parasitics of the 950 MHz run.
# make signoff-outline OUTLINE=NAME does one outline alone, so that two
# clones of one commit can sign the outlines off side by side.
SIGNOFF_CONFIG_950 := signoff/$(LAYOUT_NAME)_950.toml
SIGNOFF_CONFIG_850 := signoff/$(LAYOUT_NAME).toml
SIGNOFF_OUT_950 := build/signoff/$(LAYOUT_NAME)_950
SIGNOFF_OUT_850 := build/signoff/$(LAYOUT_NAME)
SIGNOFF_OUT := $(SIGNOFF_OUT_950)
OWN_LAYOUT := $(BUILD)
OWN_LOGS := build/own/$(OUTLINE)
OWN_CHECKS := figure-wake figure-scan figure-xcheck figure-trunk \
              test-figure-wake test-figure-wake-root-enable test-figure-scan test-figure-xcheck \
              test-figure-trunk
OWN_MAKE = $(MAKE) --no-print-directory -f tools/scan.mk DESIGN_JSON=design.json FIGURES=build/figures/$(OUTLINE) \
           TRUNK_DEF=$(OWN_LAYOUT)/6_final.def TRUNK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
           POWER_NETLIST=$(OWN_LAYOUT)/6_final.v POWER_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef \
           SCAN_NETLIST=$(OWN_LAYOUT)/6_final.v SCAN_REPORT=$(OWN_LAYOUT)/reports/scan_chains.rpt

# The workload's power at each grade: the 950 MHz bench reads its own cases
# and runs at that period, as the sign-off's bench does.
POWER_ARGS_950 := -D CASES_DIR=\"tests/cases_950\" +period_ns=1.0526
POWER_ARGS_850 :=
POWER_MAKE = CLK_CORE_PERIOD_PS=$(PERIOD_PS_$(1)) $(OWN_MAKE) FIGURES=build/figures/$(OUTLINE)/$(1) POWER_ARGS='$(POWER_ARGS_$(1))'

.PHONY: signoff signoff-outline signoff-run own-checks $(addprefix figure-power-,$(GRADES))
signoff:
	@status=0; \
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory signoff-outline OUTLINE=$$outline || status=1; done; \
	exit $$status

signoff-outline: layout
	@status=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-run GRADE=$$grade || status=1; done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG_$(GRADE)) -j $(THREADS) --record

# The portrait's pins keep the landscape's edges and order
PIN_ORDER_TESTS_portrait := check-pin-order test-pin-order

$(addprefix figure-power-,$(GRADES)): figure-power-%:
	$(call POWER_MAKE,$*) figure-power

own-checks:
	@mkdir -p $(OWN_LOGS); failed=""; for check in $(OWN_CHECKS); do \
	    if $(OWN_MAKE) $$check > $(OWN_LOGS)/$$check.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	    printf 'own %-28s %s\n' $$check $$result; \
	done; \
	if CHECK_ONLY=outline,macros,channels,halos,pins,layers,scan DEF=$(OWN_LAYOUT)/6_final.def \
	    $(VIEW_RUN) scripts/check_floorplan.tcl > $(OWN_LOGS)/floorplan_final.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed floorplan"; fi; \
	printf 'own %-28s %s\n' floorplan $$result; \
	if DEF=$(OWN_LAYOUT)/6_final.def $(VIEW_RUN) scripts/design_figures.tcl > $(OWN_LOGS)/design_figures.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed design-figures"; fi; \
	printf 'own %-28s %s\n' design-figures $$result; \
	if grep -q '^pins over the [0-9]* ps slew limit: 0$$' $(OWN_LAYOUT)/reports/6_final_limits.rpt; then result=PASS; else result=FAIL; failed="$$failed slew"; fi; \
	printf 'own %-28s %s\n' slew $$result; \
	if $(MAKE) --no-print-directory check-pins > $(OWN_LOGS)/check-pins.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed check-pins"; fi; \
	printf 'own %-28s %s\n' check-pins $$result; \
	if $(MAKE) --no-print-directory test-check-pins > $(OWN_LOGS)/test-check-pins.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed test-check-pins"; fi; \
	printf 'own %-28s %s\n' test-check-pins $$result; \
	for test in $(PIN_ORDER_TESTS_$(OUTLINE)); do \
	    if $(MAKE) --no-print-directory $$test > $(OWN_LOGS)/$$test.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed $$test"; fi; \
	    printf 'own %-28s %s\n' $$test $$result; \
	done; \
	for test in $(SPARES_TESTS); do \
	    if $(MAKE) --no-print-directory $$test > $(OWN_LOGS)/$$test.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed $$test"; fi; \
	    printf 'own %-28s %s\n' $$test $$result; \
	done; \
	if $(MAKE) --no-print-directory final-equiv > $(OWN_LOGS)/final-equiv.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed final-equiv"; fi; \
	printf 'own %-28s %s\n' final-equiv $$result; \
	for grade in $(GRADES); do \
	    if $(MAKE) --no-print-directory figure-power-$$grade > $(OWN_LOGS)/figure-power-$$grade.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed figure-power-$$grade"; fi; \
	    printf 'own %-28s %s\n' figure-power-$$grade $$result; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The layout figures must fail on a layout whose cells are all SLVT and whose
# flops do not trace to the root gate.
.PHONY: design-figures test-design-figures
design-figures: $(BUILD)/3_place.def
	DEF=$(BUILD)/3_place.def $(VIEW_RUN) scripts/design_figures.tcl > $(REPORTS)/design_figures.rpt 2>&1; \
	    status=$$?; sed -n '/^die_um/,/^FIGURES/p' $(REPORTS)/design_figures.rpt; exit $$status

test-design-figures: $(BUILD)/3_place.def
	@mkdir -p build/figures/design
	tests/cases/figures/figures_slvt_bypass/make_bad.sh $(BUILD)/3_place.def build/figures/design/bad.def
	@if DEF=build/figures/design/bad.def $(VIEW_RUN) scripts/design_figures.tcl > build/figures/design/bad.log 2>&1; then \
	    echo "the bad layout passed the layout figures"; exit 1; fi
	@grep '^FIGURES FAIL' build/figures/design/bad.log

# SPARE CELLS
# The spare checks of the layout figures must fail on a layout with untied
# spare inputs, one with spare outputs that drive a net, one with spares
# missing from their clusters and one with a tie cell that holds all of its
# cluster's inputs. Each bad copy is written from the final layout, and every
# line of the case's misses file must appear in the log.
SPARES_DEF ?= $(OWN_LAYOUT)/6_final.def
SPARES_USED ?=
SPARES_WORK ?= build/figures/$(OUTLINE)/spares
SPARES_TESTS := test-spares-untied test-spares-driving test-spares-missing test-spares-fanout \
                test-spares-used test-spares-listed

.PHONY: check-spares $(SPARES_TESTS)
$(filter-out test-spares-used test-spares-listed,$(SPARES_TESTS)): test-spares-%:
	@test -f $(SPARES_DEF) || { echo "no layout $(SPARES_DEF)"; exit 1; }
	@mkdir -p $(SPARES_WORK)/$*
	tests/cases/figures/spares_$*/make_bad.sh $(SPARES_DEF) $(SPARES_WORK)/$*/bad.def
	@if DEF=$(SPARES_WORK)/$*/bad.def $(VIEW_RUN) scripts/design_figures.tcl > $(SPARES_WORK)/$*/bad.log 2>&1; then \
	    echo "the layout with spares $* passed the layout figures"; exit 1; fi
	@grep '^MISS spare' $(SPARES_WORK)/$*/bad.log
	@while IFS= read -r pattern; do \
	    grep -q -e "$$pattern" $(SPARES_WORK)/$*/bad.log || { echo "no line matches $$pattern"; exit 1; }; \
	done < tests/cases/figures/spares_$*/misses
	@grep -q '^FIGURES FAIL: .*spare_$*' $(SPARES_WORK)/$*/bad.log

# Two spares marked as used by an ECO, one with its input off the tie net and
# one driving a net, must pass the spare checks and be counted as used
test-spares-used:
	@test -f $(SPARES_DEF) || { echo "no layout $(SPARES_DEF)"; exit 1; }
	@mkdir -p $(SPARES_WORK)/used
	tests/cases/figures/spares_used/make_used.sh $(SPARES_DEF) $(SPARES_WORK)/used/used.def
	-DEF=$(SPARES_WORK)/used/used.def $(VIEW_RUN) scripts/design_figures.tcl > $(SPARES_WORK)/used/used.log 2>&1
	@if grep '^MISS spare' $(SPARES_WORK)/used/used.log; then echo "used spares failed the spare checks"; exit 1; fi
	@grep -q '^spare_cells_used  *2 ' $(SPARES_WORK)/used/used.log || { echo "the two used spares were not counted"; exit 1; }
	@echo "spare check: two used spares pass and are counted"

# A list of used spares that names a cell which is not a spare must fail
test-spares-listed:
	@test -f $(SPARES_DEF) || { echo "no layout $(SPARES_DEF)"; exit 1; }
	@mkdir -p $(SPARES_WORK)/listed
	printf 'spare_registers_00_nand2_0\nspare_registers_09_nand2_0\n' > $(SPARES_WORK)/listed/used.txt
	@if DEF=$(SPARES_DEF) SPARES_USED=$(SPARES_WORK)/listed/used.txt $(VIEW_RUN) scripts/design_figures.tcl \
	    > $(SPARES_WORK)/listed/bad.log 2>&1; then echo "a list naming no spare passed the layout figures"; exit 1; fi
	@grep '^MISS spare missing spare_registers_09_nand2_0: listed as used' $(SPARES_WORK)/listed/bad.log
	@grep -q '^spare_cells_used  *1 ' $(SPARES_WORK)/listed/bad.log || { echo "the listed spare was not counted"; exit 1; }

# Only the spare lines are judged, so that the spares can be checked on a
# layout that misses another figure.
check-spares:
	@test -f $(SPARES_DEF) || { echo "no layout $(SPARES_DEF)"; exit 1; }
	@mkdir -p $(SPARES_WORK)
	@DEF=$(SPARES_DEF) SPARES_USED=$(SPARES_USED) $(VIEW_RUN) scripts/design_figures.tcl > $(SPARES_WORK)/layout.log 2>&1 || true
	@sed -n '/^spare_cells/,/^FIGURES/p' $(SPARES_WORK)/layout.log
	@grep -q '^FIGURES \(PASS\|FAIL\)' $(SPARES_WORK)/layout.log || { echo "the layout figures gave no verdict"; exit 1; }
	@if grep -q '^MISS spare' $(SPARES_WORK)/layout.log || grep -q '^FIGURES FAIL: .*spare_' $(SPARES_WORK)/layout.log; then \
	    echo "SPARES FAIL"; exit 1; fi
	@echo "SPARES PASS"

# ENCODER COUNT
# The RTL builds encoders only for ENCODER_COUNT = 2. Every reader must take 2
# and refuse 1 with the RTL's message. Verilator runs with -Wno-fatal, as the
# testbench build does, under which an elaboration $fatal is only a warning.
ELAB_DIR := build/tests/encoder_count
ELAB_READERS := synthesis slang verilator simulator
ELAB_MODELS := models/fakeram7_256x256.v models/fakeram_256x128.v models/fakeregfile_64x64.v \
               tests/fixtures/clock_gate_cell.v
ELAB_REFUSAL := ENCODER_COUNT is 1, but the RTL builds only 2 encoders

elaborate_synthesis = $(call SYNTH_ELAB,ENCODER_COUNT=$(1))
elaborate_slang = yosys -p 'read_slang --top $(DESIGN) -G ENCODER_COUNT=$(1) $(RTL_FILES) $(ELAB_MODELS)'
elaborate_verilator = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module $(DESIGN) \
                      -GENCODER_COUNT=$(1) $(RTL_FILES) $(ELAB_MODELS)
elaborate_simulator = $(call SIM_ELAB,ENCODER_COUNT=$(1),$(ELAB_MODELS))

.PHONY: test-encoder-count
test-encoder-count:
	@mkdir -p $(ELAB_DIR)
	@failed=""; \
	$(foreach reader,$(ELAB_READERS), \
	    if ! $(call elaborate_$(reader),2) > $(ELAB_DIR)/$(reader)_2.log 2>&1; then \
	        echo "$(reader): ENCODER_COUNT=2 did not elaborate"; tail -5 $(ELAB_DIR)/$(reader)_2.log; \
	        failed="$$failed $(reader)"; \
	    fi; \
	    if $(call elaborate_$(reader),1) > $(ELAB_DIR)/$(reader)_1.log 2>&1; then \
	        echo "$(reader): ENCODER_COUNT=1 elaborated"; failed="$$failed $(reader)"; \
	    elif grep -q -F "$(ELAB_REFUSAL)" $(ELAB_DIR)/$(reader)_1.log; then \
	        grep -m 1 -F "$(ELAB_REFUSAL)" $(ELAB_DIR)/$(reader)_1.log | sed 's/^/$(reader): /'; \
	    else \
	        echo "$(reader): ENCODER_COUNT=1 stopped without the RTL's message"; tail -5 $(ELAB_DIR)/$(reader)_1.log; \
	        failed="$$failed $(reader)"; \
	    fi;) \
	if [ -n "$$failed" ]; then echo "encoder count check failed:$$failed"; exit 1; fi; \
	echo "encoder count check: 2 elaborates and 1 is refused in every reader"

FORCE:

# HAND-OFF
# Views and figures of one final layout for chip integration. The GDS,
# netlist and DEF come from the folder of HANDOFF_LAYOUT, and the parasitics
# from the sign-off run on that layout. The layout is named by its absolute
# path, so make takes it as it stands and never reaches the layout's stamps,
# which would rebuild it for another THREADS.
HANDOFF_LAYOUT ?= $(CURDIR)/$(BUILD)/6_final.odb
include tools/handoff.mk

HANDOFF_DIR_landscape := build/handoff/$(GRADE)
HANDOFF_DIR_portrait := build/handoff/portrait_$(GRADE)
HANDOFF_DIR ?= $(HANDOFF_DIR_$(OUTLINE))
HANDOFF_FROM := $(patsubst %/,%,$(dir $(HANDOFF_LAYOUT)))
HANDOFF_SPEF_DIR ?= $(CURDIR)/$(SIGNOFF_OUT)/parasitics
HANDOFF_SIGNOFF_REPORT ?= $(abspath $(SIGNOFF_OUT_$(GRADE))/report.json)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
STANDALONE_SDC ?= scripts/standalone_sdc.tcl

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .lef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
# The locked wake bench runs at 850 MHz only; at 950 MHz the sign-off's bench
# figure stands for it.
HANDOFF_JUDGED_950 := views trunk power scan design_figures
HANDOFF_JUDGED_850 := views trunk power wake scan design_figures
HANDOFF_JUDGED := $(HANDOFF_JUDGED_$(GRADE))
HANDOFF_REPORTS := $(foreach report,$(HANDOFF_JUDGED) signoff,$(HANDOFF_DIR)/reports/$(report).rpt)
HANDOFF_ENV = HANDOFF_LAYOUT=$(HANDOFF_LAYOUT)

.PHONY: handoff handoff-outline handoff-grade handoff-views handoff-reports test-handoff-check handoff-excerpts
handoff:
	$(foreach outline,$(OUTLINES),$(MAKE) --no-print-directory handoff-outline OUTLINE=$(outline) &&) true

handoff-outline:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory handoff-grade GRADE=$(grade) &&) true

handoff-grade: handoff-views handoff-reports $(HANDOFF_DIR)/SHA256SUMS
	@failed=""; for report in $(HANDOFF_REPORTS); do \
	    verdict=$$(grep -E '^[A-Z]+ (PASS|FAIL|OPEN|PARTIAL)' $$report | tail -1); \
	    printf '%-44s %s\n' $$report "$$verdict"; \
	    case " $(HANDOFF_JUDGED) " in *" $$(basename $$report .rpt) "*) \
	        case "$$verdict" in *PASS) ;; *) failed="$$failed $$(basename $$report .rpt)" ;; esac ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off misses:$$failed"; exit 1; fi

handoff-views: $(HANDOFF_VIEWS)
handoff-reports: $(HANDOFF_REPORTS)

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS

# Inputs that the hand-off reads and never builds
$(HANDOFF_FROM)/6_final.%:
	@echo "no final layout file $@: HANDOFF_LAYOUT names the final database, beside its DEF, netlist and GDS"; exit 1

$(HANDOFF_SPEF_DIR)/%.spef:
	@echo "no sign-off parasitics $@: run the sign-off on this layout, or set HANDOFF_SPEF_DIR"; exit 1

$(STANDALONE_SDC):
	@echo "$@ is missing. It writes the stand-alone SDC of each mode, from which the SDC and Liberty views are made."; exit 1

# VIEWS
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FROM)/6_final.gds
	@mkdir -p $(@D)
	install -m 644 $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_FROM)/6_final.v
	@mkdir -p $(@D)
	install -m 644 $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	install -m 644 $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_LAYOUT) flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=lef HANDOFF_LEF=$@ $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/logs/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/lef.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no LEF written"; exit 1; }

# The Liberty views are timed without the ports' driving cells, which the
# model would count into every arc. A set_driving_cell command is dropped
# with its continued lines, and one that is left inside another command
# stops the rule.
DROP_DRIVING_CELLS = awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }'

# CLOCK ARRIVALS
# The stand-alone SDCs carry the clock arrivals of the layout handed off,
# late at SS and early at FF, measured in the timer on the netlist and
# parasitics of the sign-off run on that layout.
TIMER ?= sta
HANDOFF_SIGNOFF_DIR = $(abspath $(HANDOFF_SPEF_DIR)/..)
HANDOFF_ARRIVALS := $(HANDOFF_WORK)/arrivals.txt

$(HANDOFF_WORK)/arrival_%.rpt: $(HANDOFF_SPEF_DIR)/%.spef scripts/reference_arrival.tcl $(SDC)
	@mkdir -p $(@D)
	CORNER=$* NETLIST=$(HANDOFF_SIGNOFF_DIR)/layout/final.v SPEF=$< \
	    SEQUENTIAL_LIB=$(HANDOFF_SIGNOFF_DIR)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    $(TIMER) -exit scripts/reference_arrival.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	awk '$$1 ~ /^clk_/ && NF == 10 && $$3 == "$*"' $@.log > $@
	@test $$(wc -l < $@) -eq 4 || { tail -8 $@.log; rm -f $@; echo "no arrival of every clock at $*"; exit 1; }

$(HANDOFF_ARRIVALS): $(HANDOFF_WORK)/arrival_SS.rpt $(HANDOFF_WORK)/arrival_FF.rpt
	awk 'FNR == NR { late[$$1] = $$9; next } { print $$1, "-max", late[$$1], "-min", $$8 }' $^ > $@
	@cat $@

define handoff_mode
$(HANDOFF_DIR)/$(DESIGN)_$(1).sdc: $(STANDALONE_SDC) $(SDC) $(HANDOFF_ARRIVALS)
	@mkdir -p $$(@D)
	tclsh $(STANDALONE_SDC) $(1) $$@.new $(HANDOFF_ARRIVALS) || { rm -f $$@.new; exit 1; }
	@test -s $$@.new || { echo "no SDC written for $(1)"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(HANDOFF_WORK)/$(1)_views.sdc: $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc
	@mkdir -p $$(@D)
	$$(DROP_DRIVING_CELLS) $$< > $$@
	@if grep -n set_driving_cell $$@; then echo "set_driving_cell is left in $$@"; rm -f $$@; exit 1; fi

$(HANDOFF_DIR)/$(DESIGN)_$(1)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_WORK)/$(1)_views.sdc $(HANDOFF_LAYOUT) \
        flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=lib HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< \
	    HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_views.sdc HANDOFF_LIB=$$@ \
	    $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/logs/$(1)_$$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/$(1)_$$*.log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "no Liberty written for $(1) at $$*"; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# The views check must fail a hand-off whose abstract lacks the M3
# obstruction and covers the M4 pins, whose FF view in func is the SS one,
# whose netlist names a build folder and whose func SDC sources a file.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

test-handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_FROM)/6_final.def $(HANDOFF_SIGNOFF_REPORT) scripts/check_views.tcl
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/$$view; done
	rm $(HANDOFF_BAD)/$(DESIGN).lef $(HANDOFF_BAD)/$(DESIGN).v $(HANDOFF_BAD)/$(DESIGN)_func.sdc $(HANDOFF_BAD)/$(DESIGN)_func_FF.lib
	awk '/^  SIZE/ { width = $$2; height = $$4 } /^  OBS/ { obs = 1 } obs && /LAYER/ { layer = $$2 } \
	    obs && layer == "M3" { next } { print } obs && /LAYER M4 ;/ { print "      RECT 0 0 " width " " height " ;" }' \
	    $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_BAD)/$(DESIGN).lef
	{ echo "// from /work/layout/6_final.v"; cat $(HANDOFF_DIR)/$(DESIGN).v; } > $(HANDOFF_BAD)/$(DESIGN).v
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/$(DESIGN)_func.sdc; } > $(HANDOFF_BAD)/$(DESIGN)_func.sdc
	sed 's/$(DESIGN)_func_SS/$(DESIGN)_func_FF/' $(HANDOFF_DIR)/$(DESIGN)_func_SS.lib > $(HANDOFF_BAD)/$(DESIGN)_func_FF.lib
	@if tclsh scripts/check_views.tcl -dir $(HANDOFF_BAD) -design $(DESIGN) -layout $(HANDOFF_FROM) \
	    -report $(HANDOFF_SIGNOFF_REPORT) > $(HANDOFF_BAD)/check.log 2>&1; then \
	    cat $(HANDOFF_BAD)/check.log; echo "the bad hand-off passed the views check"; exit 1; fi
	@grep '^MISS' $(HANDOFF_BAD)/check.log
	@for item in lef/obstruction/M3 lef/obstruction/M4 lib/func_FF/corner lib/func/corners sdc/func paths; do \
	    grep -q "^MISS $$item " $(HANDOFF_BAD)/check.log || { echo "the views check missed $$item"; exit 1; }; \
	done
	@grep -q '^VIEWS FAIL$$' $(HANDOFF_BAD)/check.log
	@echo "views check: the bad hand-off fails"

# REPORTS
# The views check, the project's own figures on the final layout with the
# sign-off parasitics, and a summary of the sign-off run. A figure that
# misses still leaves its report; one that gives no verdict leaves none.
$(HANDOFF_DIR)/reports/views.rpt: $(HANDOFF_VIEWS) $(HANDOFF_FROM)/6_final.def $(HANDOFF_SIGNOFF_REPORT) scripts/check_views.tcl
	@mkdir -p $(@D)
	-tclsh scripts/check_views.tcl -dir $(HANDOFF_DIR) -design $(DESIGN) -layout $(HANDOFF_FROM) \
	    -report $(HANDOFF_SIGNOFF_REPORT) -corners "$(HANDOFF_CORNERS)" -modes "$(HANDOFF_MODES)" > $@.new 2>&1
	@grep -q '^VIEWS \(PASS\|FAIL\)$$' $@.new || { cat $@.new; rm -f $@.new; echo "the views check gave no verdict"; exit 1; }
	@mv $@.new $@; grep '^MISS' $@ || true

HANDOFF_DESIGN ?= design.json
HANDOFF_BENCH ?= tb/replay_compressor_tb.sv
HANDOFF_SPARES_USED ?=
HANDOFF_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HANDOFF_DESIGN)"))["files"]))')
HANDOFF_FIGURES = $(MAKE) --no-print-directory -f tools/scan.mk FIGURES=$(HANDOFF_WORK)/figures DESIGN_JSON=$(HANDOFF_DESIGN) \
    POWER_BENCH=$(HANDOFF_BENCH) POWER_ARGS='$(POWER_ARGS_$(GRADE))' \
    TRUNK_DEF=$(HANDOFF_FROM)/6_final.def TRUNK_SPEF=$(HANDOFF_DIR)/$(DESIGN)_SS.spef \
    POWER_NETLIST=$(HANDOFF_FROM)/6_final.v POWER_SPEF=$(HANDOFF_DIR)/$(DESIGN)_TT.spef \
    SCAN_NETLIST=$(HANDOFF_FROM)/6_final.v SCAN_REPORT=$(HANDOFF_FROM)/reports/scan_chains.rpt

# $(call handoff_figure,target,log to read,lines to keep,verdict word)
define handoff_figure
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	rm -f $(2)
	-$(HANDOFF_FIGURES) $(1) > $(HANDOFF_WORK)/logs/$(1).log 2>&1
	@test -f $(2) || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; echo "$(1) wrote no $(2)"; exit 1; }
	$(3) $(2) > $@.new
	@grep -q '^$(4) \(PASS\|FAIL\)$$' $@.new || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; rm -f $@.new; echo "$(1) gave no verdict"; exit 1; }
	@mv $@.new $@
endef

$(HANDOFF_DIR)/reports/trunk.rpt: $(HANDOFF_FROM)/6_final.def $(HANDOFF_DIR)/$(DESIGN)_SS.spef scripts/trunk_report.tcl $(SDC)
	$(call handoff_figure,figure-trunk,$(HANDOFF_WORK)/figures/trunk/trunk.log,awk '/^clk_core trunk/ { keep = 1 } keep',TRUNK)

$(HANDOFF_DIR)/reports/power.rpt: $(HANDOFF_FROM)/6_final.v $(HANDOFF_DIR)/$(DESIGN)_TT.spef $(HANDOFF_BENCH) \
        tb/power_windows.sv scripts/power_ratio.py scripts/power_window.tcl scripts/saif_pins.py $(SDC)
	$(call handoff_figure,figure-power,$(HANDOFF_WORK)/figures/power/ratio.rpt,cat,POWER)

$(HANDOFF_DIR)/reports/wake.rpt: $(HANDOFF_RTL_FILES) tb/wake_tb.sv
	$(call handoff_figure,figure-wake,$(HANDOFF_WORK)/figures/wake/wake.log,awk '/^(wake|WAKE)/ && !/^wake [0-9]/',WAKE)

$(HANDOFF_DIR)/reports/scan.rpt: $(HANDOFF_FROM)/6_final.v $(HANDOFF_FROM)/reports/scan_chains.rpt tb/scan_shift_tb.sv
	$(call handoff_figure,figure-scan,$(HANDOFF_WORK)/figures/scan/scan.log,awk '/^(chain|scan shift|SCAN)/',SCAN)

$(HANDOFF_DIR)/reports/design_figures.rpt: $(HANDOFF_FROM)/6_final.def scripts/design_figures.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	-DEF=$(HANDOFF_FROM)/6_final.def SPARES_USED=$(HANDOFF_SPARES_USED) $(VIEW_RUN) scripts/design_figures.tcl \
	    > $(HANDOFF_WORK)/logs/design_figures.log 2>&1
	sed -n '/^die_um/,/^FIGURES/p' $(HANDOFF_WORK)/logs/design_figures.log > $@.new
	@grep -q '^FIGURES \(PASS\|FAIL\)' $@.new || { tail -20 $(HANDOFF_WORK)/logs/design_figures.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(HANDOFF_DIR)/reports/signoff.rpt: $(HANDOFF_SIGNOFF_REPORT) scripts/signoff_summary.tcl
	@mkdir -p $(@D)
	tclsh scripts/signoff_summary.tcl $< > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(HANDOFF_SIGNOFF_REPORT):
	@echo "no sign-off report $@: run the sign-off on this layout, or set HANDOFF_SPEF_DIR"; exit 1

# RUN EXCERPTS
# After the final run, make handoff-excerpts RUN=r5 GRADE=950 writes
# runs/r5_handoff_950.rst from that grade's hand-off reports (with
# OUTLINE=portrait, runs/r5_handoff_portrait_950.rst), to be committed with
# the run's record.
# Absolute folders are cut from the lines.
HANDOFF_EXCERPTS := views:Views trunk:Clock_trunk power:Idle-to-load_cell_power wake:Wake_latency \
                    scan:Scan_chains design_figures:Layout_figures signoff:Sign-off

HANDOFF_EXCERPT_landscape = $(GRADE)
HANDOFF_EXCERPT_portrait = portrait_$(GRADE)

handoff-excerpts: $(HANDOFF_REPORTS)
	@test -n "$(RUN)" || { echo "name the run: make handoff-excerpts RUN=r5"; exit 1; }
	@{ title="Run $(RUN): hand-off reports of the $(OUTLINE) layout at $(GRADE) MHz"; echo "$$title"; echo "$$title" | sed 's/./=/g'; echo; \
	    echo "Generated by make handoff-excerpts RUN=$(RUN) GRADE=$(GRADE) OUTLINE=$(OUTLINE) from the reports of make handoff."; \
	    for entry in $(filter $(addsuffix :%,$(HANDOFF_JUDGED) signoff),$(HANDOFF_EXCERPTS)); do \
	        report=$(HANDOFF_DIR)/reports/$${entry%%:*}.rpt; title=$$(echo $${entry#*:} | tr _ ' '); \
	        case $${entry%%:*} in \
	            views) keep='^(MISS|note|VIEWS)' ;; \
	            signoff) keep='^(failed|figure|SIGNOFF)' ;; \
	            *) keep='.' ;; \
	        esac; \
	        printf '\n%s\n%s\n\n::\n\n' "$$title" "$$(echo "$$title" | sed 's/./-/g')"; \
	        grep -E "$$keep" $$report | sed -E -e 's#(^|[[:space:]("])/[^[:space:]]*/#\1#g' -e 's/^/    /'; \
	    done; } > runs/$(RUN)_handoff_$(HANDOFF_EXCERPT_$(OUTLINE)).rst
	@echo "wrote runs/$(RUN)_handoff_$(HANDOFF_EXCERPT_$(OUTLINE)).rst"

# CONTINUOUS INTEGRATION
# Every step runs even after another has failed, so that one run shows all
# that is broken. Steps that read the placed design are skipped, and counted
# as failed, once placement has failed.
include tools/equiv.mk tools/ci.mk

CI_LOGS := build/ci/logs
CI_THREADS := 4
CI_FIGURE_THREADS := 2

# The bench step needs only the sources and sets the length of a run, so it
# runs beside the flow lane. Every tool in a lane is given CI_THREADS threads
# (the simulations CI_FIGURE_THREADS), so that a run repeats exactly on any
# machine. The mutant check in a sign-off run of its own was no faster,
# because the bench and coverage checks already run beside it within one run.
CI_BENCH_LANE := bench bench-950 test-model-period bench-probes bench-probes-950
CI_FLOW_LANE := test-encoder-count test-gds-check place check-floorplan test-floorplan-check \
                check-power-sources test-power-sources equiv early \
                check-pin-order test-pin-order place-portrait check-floorplan-portrait \
                check-power-sources-portrait early-portrait \
                figure-wake test-figure-wake test-figure-wake-root-enable test-figure-trunk \
                figure-xcheck test-figure-xcheck figure-scan test-figure-scan \
                design-figures test-design-figures $(SPARES_TESTS)
CI_STEPS := $(CI_BENCH_LANE) $(CI_FLOW_LANE)
CI_AFTER_PLACE := check-floorplan check-power-sources test-power-sources equiv early \
                  figure-scan test-figure-scan \
                  design-figures test-design-figures $(SPARES_TESTS)
CI_FIGURE_STEPS := figure-wake test-figure-wake test-figure-wake-root-enable test-figure-trunk \
                   figure-xcheck test-figure-xcheck figure-scan test-figure-scan
CI_MAKE = $(MAKE) --no-print-directory THREADS=$(CI_THREADS) SPARES_DEF=$(BUILD)/3_place.def
FIGURE_MAKE = $(MAKE) --no-print-directory -f tools/scan.mk SCAN_NETLIST=$(BUILD)/3_place.v \
              FIGURE_THREADS=$(CI_FIGURE_THREADS)

.PHONY: bench bench-950 early ci ci-tools

bench:
	signoff run signoff/$(DESIGN).toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# The 950 MHz grade's bench runs its own cases at its period
bench-950:
	signoff run $(SIGNOFF_CONFIG_950) -j $(CI_THREADS) --only lock,design,bench --out build/signoff/ci-bench-950

# REGRESSION TESTBENCH
# The sign-off's testbench is the locked one, which plays the locked cases.
# The regression testbench extends it with release 3.2's stream events, the
# per-case pixel clock and the send bound, and a probe wrapper adds the checks
# that need internal signals (the configuration links, the input FIFO's
# pointers and the clock gates after a reset). It plays the sign-off's runs
# with release 3.2's cases added, at 850 MHz on tests/cases and at 950 MHz on
# tests/cases_950, one run at a time.
include tools/probes.mk

REGRESSION_RUNS := workload basic+scan_later_row many_regions+scan_three_rows \
                   narrow_grant+pix_stop_after_last backpressure+reset_redo+reset_between_pieces \
                   pending_idle+irq_frame grant_change+both_halves_burst \
                   late_abandon+late_row_redo+cfg_reset_in_transfer unfit_list+starved_tile+row_wipe \
                   reset_core+reset_pix reset_tl+reset_cfg+cfg_reset_after_pix_reset \
                   reset_random+reset_core_pix_stopped

.PHONY: bench-probes bench-probes-950
bench-probes:
	$(call probe_runs,850,$(REGRESSION_RUNS),tests/cases,1.176)

bench-probes-950:
	$(call probe_runs,950,$(REGRESSION_RUNS),tests/cases_950,1.0526)

# The placed design is judged against the constraints it is built for
early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG_950) -j $(CI_THREADS) --early $(BUILD)/3_place.def --out build/signoff/ci-early-$(OUTLINE)

# The portrait layout through placement, with the same checks as the
# landscape's
CI_PORTRAIT_STEPS := place check-floorplan check-power-sources early
.PHONY: $(addsuffix -portrait,$(CI_PORTRAIT_STEPS))
$(addsuffix -portrait,$(CI_PORTRAIT_STEPS)): %-portrait:
	$(MAKE) --no-print-directory $* OUTLINE=portrait

ci-tools:
	@echo signoff $(TOOL_COMMANDS) verilator yosys python3

# Lines are printed as steps end, the lanes mixed; the ends of the failed
# logs follow once both lanes are done, in step order.
ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.result; begin=$$(date +%s); \
	printf 'ci %-22s %s\n' load "$$(cut -d' ' -f1-3 /proc/loadavg)"; \
	run_step() { \
	    start=$$(date +%s); \
	    case " $(CI_AFTER_PLACE) " in *" $$1 "*) if ! grep -qx PASS $(CI_LOGS)/place.result 2>/dev/null; then \
	        printf 'ci %-22s SKIP  placement failed\n' $$1; echo 'skipped: placement failed' > $(CI_LOGS)/$$1.log; \
	        echo SKIP > $(CI_LOGS)/$$1.result; return; fi ;; esac; \
	    case " $(CI_FIGURE_STEPS) " in *" $$1 "*) run="$(FIGURE_MAKE)" ;; *) run="$(CI_MAKE)" ;; esac; \
	    if $$run $$1 > $(CI_LOGS)/$$1.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    echo $$result > $(CI_LOGS)/$$1.result; \
	    printf 'ci %-22s %s %5d s\n' $$1 $$result $$(($$(date +%s) - start)); \
	}; \
	run_lane() { for step in "$$@"; do run_step $$step; done; }; \
	run_lane $(CI_BENCH_LANE) & bench_lane=$$!; \
	run_lane $(CI_FLOW_LANE); wait $$bench_lane; \
	failed=""; for step in $(CI_STEPS); do \
	    case "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" in \
	    PASS) ;; \
	    FAIL) failed="$$failed $$step"; echo "ci $$step failed, end of $(CI_LOGS)/$$step.log:"; \
	        tail -25 $(CI_LOGS)/$$step.log | sed 's/^/    /' ;; \
	    SKIP) failed="$$failed $$step" ;; \
	    *) failed="$$failed $$step"; echo "ci $$step gave no result" ;; \
	    esac; \
	done; \
	printf 'ci %-22s %s\n' load "$$(cut -d' ' -f1-3 /proc/loadavg)"; \
	[ -z "$$failed" ] && result=PASS || result=FAIL; \
	printf 'ci %-22s %s %5d s\n' total $$result $$(($$(date +%s) - begin)); \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi
