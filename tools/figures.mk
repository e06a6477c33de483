SIM ?= poppy
PNR ?= laypnr
FIGURE_THREADS ?= 2
FIGURES := build/figures
FIGURE_CASES := tests/cases/figures
SDC ?= constraints/replay_compressor.sdc

FIGURE_SIM = $(SIM) sim --seed 1 --threads $(FIGURE_THREADS)
FIGURE_PNR = $(PNR) -threads $(FIGURE_THREADS) -no_init -no_splash -exit

KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(addprefix -v ,models/fakeram7_256x256.v models/fakeram_256x128.v models/fakeregfile_64x64.v)
DESIGN_JSON ?= design.json
FIGURE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# A file of the list by its name, wherever the list keeps it
figure_file = $(filter %/$(1),$(FIGURE_RTL))

.PHONY: figures figure-wake figure-power figure-trunk \
        test-figures test-figure-wake test-figure-wake-root-enable test-figure-power test-figure-trunk

# Each figure-* target exits non-zero on a miss, and each test-figure-* target
# shows its measurement failing on a bad input.
figures: figure-wake figure-power figure-trunk
test-figures: test-figure-wake test-figure-wake-root-enable test-figure-power test-figure-trunk

# WAKE LATENCY
# RTL with the kit's clock gate model
WAKE_SIM = $(FIGURE_SIM) -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) tb/wake_tb.sv --top wake_tb

figure-wake:
	@mkdir -p $(FIGURES)/wake
	$(WAKE_SIM) $(FIGURE_RTL) > $(FIGURES)/wake/wake.log 2>&1; \
	    status=$$?; grep -v '^wake [0-9]' $(FIGURES)/wake/wake.log | tail -6; \
	    [ $$status -eq 0 ] && grep -q '^WAKE PASS' $(FIGURES)/wake/wake.log

# A five-flop synchronizer on the FIFO pointers must fail, at 7 cycles today.
test-figure-wake:
	@mkdir -p $(FIGURES)/wake
	@if $(WAKE_SIM) $(filter-out $(call figure_file,sync_flop.v),$(FIGURE_RTL)) $(FIGURE_CASES)/wake_slow_sync/sync_flop.v \
	    > $(FIGURES)/wake/slow_sync.log 2>&1; then \
	    echo "the slow synchronizer passed the wake check"; exit 1; fi
	@grep '^wake max' $(FIGURES)/wake/slow_sync.log
	@awk '/^wake max/ { found = 1; over = $$3 > 6 } END { exit !(found && over) }' $(FIGURES)/wake/slow_sync.log
	@echo "wake check: the slow synchronizer fails"

# The rate region's root enable term held at 1, which no port shows, must
# keep the core gates open and fail the check.
test-figure-wake-root-enable:
	@mkdir -p $(FIGURES)/wake
	sed 's/root_enable       <= |(condition | condition_delayed);/root_enable       <= |(condition | condition_delayed | 5'"'"'b10000);/' \
	    $(call figure_file,core_clocking.v) > $(FIGURES)/wake/core_clocking.v
	@if cmp -s $(call figure_file,core_clocking.v) $(FIGURES)/wake/core_clocking.v; then echo "the root enable term was not found"; exit 1; fi
	@if $(WAKE_SIM) $(filter-out $(call figure_file,core_clocking.v),$(FIGURE_RTL)) $(FIGURES)/wake/core_clocking.v \
	    > $(FIGURES)/wake/root_enable.log 2>&1; then \
	    echo "the root enable held at 1 passed the wake check"; exit 1; fi
	@grep -m 1 -i 'still open' $(FIGURES)/wake/root_enable.log
	@echo "wake check: the root enable held at 1 fails"

# REDO TIMING
# The model places a reset between two of the redo's pieces from the times
# that a probe bound into the testbench prints, at each grade on its own
# cases and from three clock phases. Only figures are printed; the model's
# constants are compared with them by hand.
REDO_SIM = $(SIM) sim --threads $(FIGURE_THREADS) -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) \
           tb/replay_compressor_tb.sv scripts/redo_probe.sv --top replay_compressor_tb
REDO_RUN := +test=backpressure+reset_redo+reset_between_pieces

.PHONY: figure-redo-timing
figure-redo-timing:
	@mkdir -p $(FIGURES)/redo
	@for grade in 1.176:tests/cases 1.0526:tests/cases_950; do \
	    period=$${grade%%:*}; cases=$${grade#*:}; \
	    for seed in 1 2 3; do \
	        log=$(FIGURES)/redo/$$period-$$seed.log; \
	        $(REDO_SIM) --seed $$seed -D 'CASES_DIR="'$$cases'"' $(FIGURE_RTL) $(REDO_RUN) +period_ns=$$period > $$log 2>&1; \
	        if [ $$? -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then echo "redo run failed: $$log"; exit 1; fi; \
	    done; \
	done
	python3 scripts/redo_timing.py $(FIGURES)/redo/*.log

# IDLE-TO-LOAD POWER
# The workload runs on the netlist three times: once to find the windows,
# then once for each window with activity written from its start, ending the
# run with the window.
POWER_NETLIST ?= build/replay_compressor/1_synth.v
POWER_SPEF ?=
POWER_SCOPE := replay_compressor_tb.dut
POWER_EXTRA ?=
POWER_DIR ?= $(FIGURES)/power
POWER_BENCH ?= tb/replay_compressor_tb.sv
POWER_ARGS ?=

# The kit's models are RVT only; the other flavours get renamed copies.
$(FIGURES)/cells/.made: $(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	for file in $(KIT_CELLS)/asap7sc7p5t_*.v; do \
	    for flavour in L SL; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e "s/_udp_def_/_udp_def_$${flavour}_/g" \
	            -e "s/\baltos_/altos_$${flavour}_/g" $$file > $(@D)/$$(basename $$file .v)_$$flavour.v; \
	    done; \
	done
	touch $@

# The two window runs go side by side, one thread each.
POWER_SIM = $(SIM) sim --seed 1 --threads 1 -nospecify $(addprefix -v ,$(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)) \
    $(addprefix -v ,$(wildcard $(FIGURES)/cells/*.v)) $(MACRO_MODELS) $(POWER_DIR)/netlist.v \
    $(POWER_BENCH) tb/power_windows.sv $(POWER_EXTRA) --top replay_compressor_tb +test=workload $(POWER_ARGS)

# Windows, activity and power of each window; the verdict follows apart.
# The netlist is copied first, so that a new one from synthesis cannot slip
# in between the runs and the analysis.
define power_steps
	@mkdir -p $(POWER_DIR)
	cp $(POWER_NETLIST) $(POWER_DIR)/netlist.v
	$(POWER_SIM) > $(POWER_DIR)/windows.log 2>&1 || { grep -v '^ *$$' $(POWER_DIR)/windows.log | tail -20; exit 1; }
	python3 scripts/power_ratio.py windows $(POWER_DIR)/windows.log > $(POWER_DIR)/windows.txt
	pids=""; \
	for window in sustained idle; do \
	    set -- $$(grep "^$$window " $(POWER_DIR)/windows.txt); \
	    $(POWER_SIM) --activity $(POWER_DIR)/$$window.saif --activity-scope $(POWER_SCOPE) --activity-from $$2 \
	        +power_until=$$3 > $(POWER_DIR)/$${window}_run.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || echo "a window run failed: see $(POWER_DIR)/*_run.log"; exit $$status
	for window in sustained idle; do \
	    end=$$(grep "^$$window " $(POWER_DIR)/windows.txt | cut -d' ' -f3); \
	    grep -q "^WINDOW end $$end$$" $(POWER_DIR)/$${window}_run.log \
	        || { echo "the $$window run did not end at $$end ps"; exit 1; }; \
	    python3 scripts/saif_pins.py $(POWER_DIR)/netlist.v $(POWER_DIR)/$$window.saif \
	        $(POWER_DIR)/$${window}_pins.saif $(subst .,/,$(POWER_SCOPE)) || exit 1; \
	    WINDOW=$$window NETLIST=$(POWER_DIR)/netlist.v SPEF=$(POWER_SPEF) SDC=$(SDC) SAIF=$(POWER_DIR)/$${window}_pins.saif \
	        SAIF_SCOPE=$(subst .,/,$(POWER_SCOPE)) $(FIGURE_PNR) scripts/power_window.tcl \
	        > $(POWER_DIR)/$${window}_power.log 2>&1 || { tail -20 $(POWER_DIR)/$${window}_power.log; exit 1; }; \
	done
endef

POWER_RATIO = python3 scripts/power_ratio.py ratio $(POWER_DIR)/windows.txt \
    $(POWER_DIR)/sustained_power.log $(POWER_DIR)/idle_power.log \
    $(POWER_DIR)/sustained_pins.saif $(POWER_DIR)/idle_pins.saif > $(POWER_DIR)/ratio.rpt

figure-power: $(FIGURES)/cells/.made
	$(power_steps)
	$(POWER_RATIO); status=$$?; cat $(POWER_DIR)/ratio.rpt; exit $$status

# Clock gates held open through their test enable must fail the ratio.
test-figure-power: POWER_DIR = $(FIGURES)/power_gates_open
test-figure-power: POWER_EXTRA = $(FIGURE_CASES)/power_gates_open/gates_open.sv
test-figure-power: $(FIGURES)/cells/.made
	$(power_steps)
	@if $(POWER_RATIO); then cat $(POWER_DIR)/ratio.rpt; echo "open clock gates passed the power check"; exit 1; fi
	@grep '^idle to load' $(POWER_DIR)/ratio.rpt
	@grep -q '^POWER FAIL' $(POWER_DIR)/ratio.rpt
	@echo "power check: open clock gates fail"

# CLOCK TRUNK
TRUNK_ODB ?= build/replay_compressor/4_cts_trial.odb
TRUNK_DEF ?=
TRUNK_SPEF ?=
TRUNK_FAST_SPEF ?= $(if $(TRUNK_SPEF),$(patsubst %SS.spef,%FF.spef,$(TRUNK_SPEF)))

figure-trunk:
	@mkdir -p $(FIGURES)/trunk
	@status=0; for corner in SS FF; do \
	    spef=$$( [ $$corner = SS ] && echo "$(TRUNK_SPEF)" || echo "$(TRUNK_FAST_SPEF)" ); \
	    CORNER=$$corner ODB=$(if $(TRUNK_DEF),,$(TRUNK_ODB)) DEF=$(TRUNK_DEF) SPEF=$$spef SDC=$(SDC) \
	        $(FIGURE_PNR) scripts/trunk_report.tcl > $(FIGURES)/trunk/trunk_$$corner.log 2>&1 || status=1; \
	    grep -q '^TRUNK PASS' $(FIGURES)/trunk/trunk_$$corner.log || status=1; \
	done; \
	{ cat $(FIGURES)/trunk/trunk_SS.log $(FIGURES)/trunk/trunk_FF.log; \
	  echo "both corners"; [ $$status -eq 0 ] && echo "TRUNK PASS" || echo "TRUNK FAIL"; } > $(FIGURES)/trunk/trunk.log; \
	for corner in SS FF; do sed -n '/^clk_core trunk/,$$p' $(FIGURES)/trunk/trunk_$$corner.log; echo; done; \
	exit $$status

# Region flops 300 um from their gate with no buffer must miss insertion and skew.
test-figure-trunk:
	@mkdir -p $(FIGURES)/trunk
	@if DEF=$(FIGURE_CASES)/trunk_unbuffered/trunk_unbuffered.def \
	    SDC=$(FIGURE_CASES)/trunk_unbuffered/trunk_unbuffered.sdc \
	    $(FIGURE_PNR) scripts/trunk_report.tcl > $(FIGURES)/trunk/unbuffered.log 2>&1; then \
	    echo "the unbuffered trunk passed the trunk check"; exit 1; fi
	@grep '^MISS' $(FIGURES)/trunk/unbuffered.log
	@grep -q '^MISS rate insertion' $(FIGURES)/trunk/unbuffered.log
	@echo "trunk check: the unbuffered region fails"
