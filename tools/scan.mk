include tools/figures.mk
.DEFAULT_GOAL := scan-checks

.PHONY: scan-checks test-scan-checks figure-scan test-figure-scan figure-xcheck test-figure-xcheck

scan-checks: figure-scan figure-xcheck
test-scan-checks: test-figure-scan test-figure-xcheck

# SCAN SHIFT
SCAN_NETLIST ?= build/replay_compressor/6_final.v
SCAN_REPORT ?= build/replay_compressor/reports/scan_chains.rpt
SCAN_DIR ?= $(FIGURES)/scan
SCAN_CHAIN_COUNT := 16

KIT_MODELS := $(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)
FLAVOUR_MODELS := $(foreach flavour,L SL,$(patsubst $(KIT_CELLS)/%.v,$(FIGURES)/cells/%_$(flavour).v,$(KIT_MODELS)))

# The netlist runs from X on the kit's cell models; the layout's tap cells
# take the kit's empty modules.
SCAN_SIM = $(FIGURE_SIM) -nospecify $(addprefix -v ,$(KIT_MODELS) $(KIT_CELLS)/empty.v $(FLAVOUR_MODELS)) \
    $(MACRO_MODELS) tb/scan_shift_tb.sv --top scan_shift_tb

# Chain lengths in chain order, one hexadecimal line each. Every line of the
# report must be a comment or a chain, and every chain must appear once.
define scan_lengths
awk -v chains=$(SCAN_CHAIN_COUNT) ' \
	    /^#/ || NF == 0 { next } \
	    NF == 5 && $$1 ~ /^[0-9]+$$/ && $$1 < chains && $$3 ~ /^[0-9]+$$/ && !($$1 in length_of) { length_of[$$1] = $$3; next } \
	    { print "unparsed line " FNR ": " $$0 > "/dev/stderr"; bad = 1 } \
	    END { \
	        for (chain = 0; chain < chains; chain++) \
	            if (!(chain in length_of)) { print "no chain " chain " in the report" > "/dev/stderr"; bad = 1 } \
	        if (bad) exit 1; \
	        for (chain = 0; chain < chains; chain++) printf "%x\n", length_of[chain] \
	    }' $(1) > $(2)
endef

figure-scan: $(FIGURES)/cells/.made
	@mkdir -p $(SCAN_DIR)
	@$(call scan_lengths,$(SCAN_REPORT),$(SCAN_DIR)/chains.mem)
	$(SCAN_SIM) $(SCAN_NETLIST) +chains=$(SCAN_DIR)/chains.mem > $(SCAN_DIR)/scan.log 2>&1; \
	    status=$$?; grep '^chain\|^scan shift\|^SCAN' $(SCAN_DIR)/scan.log || tail -20 $(SCAN_DIR)/scan.log; \
	    [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

# Swapping the scan inputs of stages 100 and 200 of the clk_cfg chain must
# fail: the chain loses the 100 flops between them, which shift in a ring.
# The bad netlist is made from the real one at run time rather than kept.
# A report with a chain missing must stop the check before it runs.
SCAN_SWAP_CHAIN := 15

test-figure-scan: $(FIGURES)/cells/.made
	@mkdir -p $(SCAN_DIR)
	@if grep -v '^ *$(SCAN_SWAP_CHAIN) ' $(SCAN_REPORT) > $(SCAN_DIR)/chain_missing.rpt && \
	    $(call scan_lengths,$(SCAN_DIR)/chain_missing.rpt,$(SCAN_DIR)/chain_missing.mem); then \
	    echo "a report without chain $(SCAN_SWAP_CHAIN) gave chain lengths"; exit 1; fi
	@$(call scan_lengths,$(SCAN_REPORT),$(SCAN_DIR)/chains.mem)
	python3 $(FIGURE_CASES)/scan_swapped/swap_stages.py $(SCAN_NETLIST) $(SCAN_DIR)/swapped.v \
	    --chain $(SCAN_SWAP_CHAIN) --stages 100 200
	@if $(SCAN_SIM) $(SCAN_DIR)/swapped.v +chains=$(SCAN_DIR)/chains.mem > $(SCAN_DIR)/swapped.log 2>&1; then \
	    echo "the swapped stages passed the scan check"; exit 1; fi
	@grep '^chain *$(SCAN_SWAP_CHAIN) ' $(SCAN_DIR)/swapped.log
	@awk '$$1 == "chain" && $$2 == $(SCAN_SWAP_CHAIN) { found = 1; short = $$6 == $$4 - 100 && /MISMATCH/ } \
	    /^SCAN FAIL/ { failed = 1 } END { exit !(found && short && failed) }' $(SCAN_DIR)/swapped.log
	@echo "scan check: the swapped stages fail"

# FOUR-STATE RESET
XCHECK_SIM = $(FIGURE_SIM) -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) tb/xcheck_tb.sv --top xcheck_tb

figure-xcheck:
	@mkdir -p $(FIGURES)/xcheck
	$(XCHECK_SIM) $(FIGURE_RTL) > $(FIGURES)/xcheck/xcheck.log 2>&1; \
	    status=$$?; grep '^xcheck\|^XCHECK\|ERROR' $(FIGURES)/xcheck/xcheck.log || tail -20 $(FIGURES)/xcheck/xcheck.log; \
	    [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(FIGURES)/xcheck/xcheck.log

# tl_end left out of the transport reset must stay unknown and fail.
test-figure-xcheck:
	@mkdir -p $(FIGURES)/xcheck
	@if $(XCHECK_SIM) $(filter-out $(call figure_file,rate_tl_port.v),$(FIGURE_RTL)) $(FIGURE_CASES)/xcheck_tl_end_unreset/rate_tl_port.v \
	    > $(FIGURES)/xcheck/tl_end_unreset.log 2>&1; then \
	    echo "tl_end without a reset passed the four-state check"; exit 1; fi
	@grep -m 3 'tl control output unknown' $(FIGURES)/xcheck/tl_end_unreset.log
	@grep -q 'tl control output unknown.* end x' $(FIGURES)/xcheck/tl_end_unreset.log
	@grep -q '^XCHECK FAIL' $(FIGURES)/xcheck/tl_end_unreset.log
	@echo "four-state check: tl_end without a reset fails"
