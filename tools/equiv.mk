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

# The final netlist against the RTL, with the hints of its synthesis. Clock
# trees, hold buffers, clock gates of the memories and scan stay in the
# netlist.
FINAL_EQUIV_DIR := $(BUILD)/equiv_final

final-equiv: $(BUILD)/6_final.v $(BUILD)/1_synth.v
	$(call equiv_check,$(FINAL_EQUIV_DIR),$(BUILD)/6_final.v,$(BUILD)/1_synth.stages,$(RTL_FILES),design.json)

# A final netlist with one gate of the scheduler turned from AND to OR must
# fail with points that differ.
FINAL_EQUIV_BAD := $(BUILD)/equiv_bad
FINAL_EQUIV_BAD_NETLIST := $(FINAL_EQUIV_BAD)/6_final_bad.v

.PHONY: final-equiv final-equiv-bad test-final-equiv

$(FINAL_EQUIV_BAD_NETLIST): $(BUILD)/6_final.v
	@mkdir -p $(@D)
	awk '!done && /^ *AND2x2_ASAP7_75t_[RLS]+ .*u_scheduler/ { sub(/AND2x2/, "OR2x2"); done = 1; print > "/dev/stderr" } { print }' \
	    $< > $@
	@cmp -s $< $@ && { echo "no gate was changed"; rm -f $@; exit 1; } || true

final-equiv-bad: $(FINAL_EQUIV_BAD_NETLIST) $(BUILD)/1_synth.v
	$(call equiv_check,$(FINAL_EQUIV_BAD)/run,$(FINAL_EQUIV_BAD_NETLIST),$(BUILD)/1_synth.stages,$(RTL_FILES),design.json)

test-final-equiv: $(FINAL_EQUIV_BAD_NETLIST) $(BUILD)/1_synth.v
	@if $(MAKE) --no-print-directory final-equiv-bad > $(FINAL_EQUIV_BAD)/check.log 2>&1; then \
	    echo "the netlist with a changed gate passed against the RTL"; exit 1; fi
	@grep -h 'Verdict' $(FINAL_EQUIV_BAD)/run/run.log || { tail -5 $(FINAL_EQUIV_BAD)/check.log; exit 1; }
	@grep -h 'points that differ' $(FINAL_EQUIV_BAD)/run/run.log \
	    || { echo "the changed netlist failed without points that differ"; exit 1; }
	@echo "final equivalence: a netlist with one changed gate fails against the RTL"
