EQUIV ?= eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL ?= 1800
EQUIV_NETLIST := $(BUILD)/3_place.v

# Libraries in the order of the flow: cells first, macros last
EQUIV_LIBS = $(shell $(SYNTH) -e 'source flow/settings.tcl' 'puts [join [concat $$cell_libs $$macro_libs]]' 2>/dev/null)
EQUIV_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

.PHONY: equiv

# The placement stage writes the netlist beside its database
$(EQUIV_NETLIST): $(BUILD)/3_place.odb

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the physical folder with its inputs in in/. Scan
# outputs are taken off both designs and scan_en is held low.
equiv: $(EQUIV_NETLIST) $(BUILD)/1_synth.v
	@test -n "$(EQUIV_LIBS)" || { echo "no libraries from flow/settings.tcl"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	    $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(BUILD)/1_synth.stages $(EQUIV_DIR)/in/stages
	cd -P $(EQUIV_DIR) && python3 $(CURDIR)/tools/equiv_job.py --design $(CURDIR)/design.json \
	    --netlist $(CURDIR)/$(EQUIV_NETLIST) --netlist-copy in/3_place.v --remove-port scan_out \
	    --reference in/ref.v --findings in/ref.findings --hints in/stages --constant scan_en=0 \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --wall $(EQUIV_WALL) --threads $(THREADS) --job job.yaml
	cd -P $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log || tail -20 run.log; exit $$status
