EQUIV ?= eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL ?= 1800
EQUIV_NETLIST := $(BUILD)/3_place.v

# Libraries in the order of the flow: cells first, macros last
EQUIV_LIBS = $(shell $(SYNTH) -e 'source flow/settings.tcl' 'puts [join [concat $$cell_libs $$macro_libs]]' 2>/dev/null)
EQUIV_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

.PHONY: equiv eco-equiv

# The placement stage writes the netlist beside its database
$(EQUIV_NETLIST): $(BUILD)/3_place.odb

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the physical folder with its inputs in in/. Scan
# outputs are taken off both designs and scan_en is held low.
# $(call equiv_check,folder,netlist,stages,RTL files,design description)
define equiv_check
	@test -n "$(EQUIV_LIBS)" || { echo "no libraries from flow/settings.tcl"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_MACROS)) \
	    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v \
	    $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(3) $(1)/in/stages
	cd -P $(1) && python3 $(CURDIR)/tools/equiv_job.py --design $(CURDIR)/$(5) \
	    --netlist $(CURDIR)/$(2) --netlist-copy in/$(notdir $(2)) --remove-port scan_out \
	    --reference in/ref.v --findings in/ref.findings --hints in/stages --constant scan_en=0 \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --wall $(EQUIV_WALL) --threads $(THREADS) --job job.yaml
	cd -P $(1) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log || tail -20 run.log; exit $$status
endef

equiv: $(EQUIV_NETLIST) $(BUILD)/1_synth.v
	$(call equiv_check,$(EQUIV_DIR),$(EQUIV_NETLIST),$(BUILD)/1_synth.stages,$(RTL_FILES),design.json)

# The ECO's final netlist against the patched RTL, with the hints of its own
# synthesis. Clock trees, hold buffers and scan stay in the netlist.
ECO_EQUIV_DIR := $(ECO)/equiv

eco-equiv: $(ECO)/6_final.v $(ECO)/1_synth.v
	$(call equiv_check,$(ECO_EQUIV_DIR),$(ECO)/6_final.v,$(ECO)/1_synth.stages,$(ECO_RTL_FILES),$(ECO_DESIGN))

# The release netlist lacks the change, so against the patched RTL it must
# fail with points that differ. The checker gives exit 2 there, since its
# runs show the registers apart but no port shows it.
ECO_EQUIV_BAD_DIR := $(ECO)/equiv_release

.PHONY: eco-equiv-release test-eco-equiv

eco-equiv-release: $(ECO)/1_synth.v
	$(call equiv_check,$(ECO_EQUIV_BAD_DIR),$(patsubst $(CURDIR)/%,%,$(ECO_FROM))/6_final.v,$(ECO)/1_synth.stages,$(ECO_RTL_FILES),$(ECO_DESIGN))

test-eco-equiv: $(ECO)/1_synth.v
	@if $(MAKE) --no-print-directory eco-equiv-release > $(ECO_LOGS)/equiv_release.log 2>&1; then \
	    echo "the release netlist passed against the patched RTL"; exit 1; fi
	@grep -h 'Verdict' $(ECO_EQUIV_BAD_DIR)/run.log || { tail -5 $(ECO_LOGS)/equiv_release.log; exit 1; }
	@grep -h 'points that differ' $(ECO_EQUIV_BAD_DIR)/run.log \
	    || { echo "the release netlist failed without points that differ"; exit 1; }
	@echo "ECO equivalence: the release netlist fails against the patched RTL"
