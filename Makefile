DESIGN := replay_compressor
BUILD := build/$(DESIGN)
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

$(BUILD)/4_cts.odb: $(BUILD)/.cts.stamp
	$(PNR_RUN) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; exit 1; }

$(BUILD)/5_route.odb: $(BUILD)/.route.stamp
	$(PNR_RUN) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(BUILD)/.eco.stamp
	$(PNR_RUN) flow/eco.tcl > $(LOGS)/5_eco.log 2>&1 || { tail -20 $(LOGS)/5_eco.log; exit 1; }

# Slew and load are judged in sign-off's timer on sign-off's extraction, and
# the nets that it lists are mended on the routed database
$(BUILD)/5_eco_limits.txt: $(BUILD)/.eco_limits.stamp
	LIMITS_STAGE=5_eco $(VIEW_RUN) flow/limits.tcl > $(LOGS)/5_eco_limits.log 2>&1 || { tail -20 $(LOGS)/5_eco_limits.log; exit 1; }

$(BUILD)/5_limits.odb: $(BUILD)/.limits.stamp
	$(PNR_RUN) flow/limits_eco.tcl > $(LOGS)/5_limits.log 2>&1 || { tail -20 $(LOGS)/5_limits.log; exit 1; }

# The DEF and database are written before any extraction
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/.finish.stamp
	$(PNR_RUN) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || { tail -20 $(LOGS)/6_finish.log; exit 1; }

# The final layout must be within every slew limit in sign-off's timer
$(BUILD)/6_final_limits.txt: $(BUILD)/.final_limits.stamp
	LIMITS_STAGE=6_final $(VIEW_RUN) flow/limits.tcl > $(LOGS)/6_final_limits.log 2>&1 || { tail -20 $(LOGS)/6_final_limits.log; exit 1; }
	@grep -q '^pins over the [0-9]* ps slew limit: 0$$' $(REPORTS)/6_final_limits.rpt \
	    || { cat $(REPORTS)/6_final_limits.rpt; rm -f $@; exit 1; }

$(BUILD)/6_final.gds: $(BUILD)/.gds.stamp
	$(GDS_RUN) flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ \
	    > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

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
POWER_SOURCES ?= signoff/$(DESIGN).power.toml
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

layout-image: doc/images/layout.png
doc/images/layout.png: $(BUILD)/6_final.def flow/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(BUILD)/6_final.def IMAGE=$@ \
	    $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/layout_image.tcl > $(LOGS)/layout_image.log 2>&1 || { tail $(LOGS)/layout_image.log; exit 1; }

ci-flow: $(BUILD)/3_place.def check-floorplan test-floorplan-check

clean-flow:
	rm -rf $(BUILD)

# MODEL
# The cases are committed; this regenerates them from the reference model.
.PHONY: model
model:
	python3 model/generate_cases.py --out tests/cases

# SIGNOFF
# The whole sign-off from a clean build: the layout, the sign-off command,
# then the project's own checks on the final layout and netlist.
SIGNOFF_OUT := build/signoff/$(DESIGN)
OWN_CHECKS := figure-wake figure-scan figure-xcheck figure-trunk figure-power \
              test-figure-wake test-figure-scan test-figure-xcheck test-figure-trunk
OWN_MAKE = $(MAKE) --no-print-directory -f tools/scan.mk \
           TRUNK_DEF=$(BUILD)/6_final.def TRUNK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
           POWER_NETLIST=$(BUILD)/6_final.v POWER_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef \
           SCAN_NETLIST=$(BUILD)/6_final.v

.PHONY: signoff signoff-run own-checks
signoff: layout
	$(MAKE) --no-print-directory signoff-run own-checks

signoff-run:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    if $(OWN_MAKE) $$check > build/own_$$check.log 2>&1; then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	    printf 'own %-22s %s\n' $$check $$result; \
	done; \
	CHECK_ONLY=outline,macros,channels,halos,pins,layers,scan DEF=$(BUILD)/6_final.def \
	    $(VIEW_RUN) scripts/check_floorplan.tcl > build/own_floorplan_final.log 2>&1 || failed="$$failed floorplan"; \
	DEF=$(BUILD)/6_final.def $(VIEW_RUN) scripts/design_figures.tcl > build/own_design_figures.log 2>&1 || failed="$$failed design-figures"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The layout figures must fail on a layout whose cells are all SLVT and whose
# flops do not trace to the root gate.
.PHONY: design-figures test-design-figures
design-figures: $(BUILD)/3_place.def
	DEF=$(BUILD)/3_place.def $(VIEW_RUN) scripts/design_figures.tcl > $(REPORTS)/design_figures.rpt 2>&1; \
	    status=$$?; grep -A20 '^die_um' $(REPORTS)/design_figures.rpt; exit $$status

test-design-figures: $(BUILD)/3_place.def
	@mkdir -p build/figures/design
	tests/cases/figures/figures_slvt_bypass/make_bad.sh $(BUILD)/3_place.def build/figures/design/bad.def
	@if DEF=build/figures/design/bad.def $(VIEW_RUN) scripts/design_figures.tcl > build/figures/design/bad.log 2>&1; then \
	    echo "the bad layout passed the layout figures"; exit 1; fi
	@grep '^FIGURES FAIL' build/figures/design/bad.log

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
# Views of the final layout for chip integration. The layout is named by its
# absolute path, so make takes it as it stands and never reaches the layout's
# stamps, which would rebuild it for another THREADS. Each timing view is
# written in a session of its own, because with several corners loaded the
# fast view gets the slow clock-to-output. The views' SDC has no
# set_driving_cell, which would count the clock port's driver into every arc.
include tools/handoff.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_SPEF_DIR ?=
HANDOFF_FROM := $(CURDIR)/$(BUILD)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .lef .sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README.txt

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_FROM)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).sdc: $(SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/README.txt:
	@mkdir -p $(@D)
	@printf '%s\n' \
	    "$(DESIGN).sdc serves both modes: SIGNOFF_MODE, as a Tcl or environment variable," \
	    "selects func (the default) or shift. The Liberty views of each mode were timed" \
	    "from a copy without set_driving_cell (work/views.sdc)." > $@

$(HANDOFF_DIR)/work/views.sdc: $(SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "set_driving_cell is left in $@"; rm -f $@; exit 1; fi

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_LAYOUT) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=lef $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/lef.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no LEF written"; exit 1; }

# The extraction rules hold one model, so the three corners get the same wires;
# with HANDOFF_SPEF_DIR the sign-off run's SS.spef, TT.spef and FF.spef are
# taken instead
ifeq ($(HANDOFF_SPEF_DIR),)
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_LAYOUT) flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=spef HANDOFF_CORNER=$* HANDOFF_SPEF=$@ $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$*_spef.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$*_spef.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no SPEF written for $*"; exit 1; }
else
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@
endif

define handoff_lib
$(HANDOFF_DIR)/$(DESIGN)_$(1)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/work/views.sdc \
        flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=lib HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< HANDOFF_SDC=$(HANDOFF_DIR)/work/views.sdc \
	    SIGNOFF_MODE=$(1) $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$$*.log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "no Liberty written for $(1) at $$*"; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_lib,$(mode))))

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
CI_BENCH_LANE := bench
CI_FLOW_LANE := test-encoder-count place check-floorplan test-floorplan-check \
                check-power-sources test-power-sources equiv early \
                figure-wake test-figure-wake test-figure-trunk \
                figure-xcheck test-figure-xcheck figure-scan test-figure-scan \
                design-figures test-design-figures
CI_STEPS := $(CI_BENCH_LANE) $(CI_FLOW_LANE)
CI_AFTER_PLACE := check-floorplan check-power-sources test-power-sources equiv early \
                  figure-scan test-figure-scan \
                  design-figures test-design-figures
CI_FIGURE_STEPS := figure-wake test-figure-wake test-figure-trunk \
                   figure-xcheck test-figure-xcheck figure-scan test-figure-scan
CI_MAKE = $(MAKE) --no-print-directory THREADS=$(CI_THREADS)
FIGURE_MAKE = $(MAKE) --no-print-directory -f tools/scan.mk SCAN_NETLIST=$(BUILD)/3_place.v \
              FIGURE_THREADS=$(CI_FIGURE_THREADS)

.PHONY: bench early ci ci-tools

bench:
	signoff run signoff/$(DESIGN).toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml -j $(CI_THREADS) --early $(BUILD)/3_place.def --out build/signoff/ci-early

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
