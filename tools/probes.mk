PROBE_DIR := build/probes
PROBE_THREADS := 3
PROBE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PROBE_MODELS := models/fakeram7_256x256.v models/fakeram_256x128.v models/fakeregfile_64x64.v tb/clock_gate_model.sv
PROBE_BENCH := tb/replay_compressor_regression_tb.sv tb/replay_compressor_probes.sv

# The probe testbench is built once a grade and plays each run in turn, as
# the sign-off's bench does.
# $(1) grade, $(2) runs, $(3) case folder, $(4) clk_core period in ns
define probe_runs
	@mkdir -p $(PROBE_DIR)/$(1)
	$(SIM) verilate --binary --timing -j $(PROBE_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --top-module replay_compressor_probe_tb --Mdir $(PROBE_DIR)/$(1)/obj -o sim '-DCASES_DIR="$(3)"' \
	    $(PROBE_MODELS) $(PROBE_RTL) $(PROBE_BENCH) > $(PROBE_DIR)/$(1)/build.log 2>&1 \
	    || { tail -20 $(PROBE_DIR)/$(1)/build.log; exit 1; }
	@failed=0; for run in $(2); do \
	    log=$(PROBE_DIR)/$(1)/$$run.log; \
	    $(PROBE_DIR)/$(1)/obj/sim +verilator+seed+1 +test=$$run +period_ns=$(4) +verilator+error+limit+20 > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log; then echo "pass $$run"; \
	    else echo "FAIL $$run"; grep -m 4 '%Error' $$log; failed=$$((failed + 1)); fi; \
	done; echo "probe runs at $(1) MHz: $$failed failed"; [ $$failed -eq 0 ]
endef

