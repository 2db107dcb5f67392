EQUIVALENCE := $(BUILD)/eqcheck
EQUIVALENCE_THREADS := 4
EQUIVALENCE_STAGES := cts final
EQUIVALENCE_CLOCKS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
.PHONY: test-gate-copies
EQUIVALENCE_CHECKS := $(EQUIVALENCE)/synth.pass $(EQUIVALENCE_STAGES:%=$(EQUIVALENCE)/%.pass)

# Scan is held off in the proof, so the chains themselves are not compared.
SCAN_ENABLE := scan_en
SCAN_OUTPUTS := scan_out
SCAN_DATA_PINS := SDFH*/SI

.PRECIOUS: $(EQUIVALENCE)/%/compare.v $(EQUIVALENCE)/%/$(DESIGN).v

# reference, and the synthesis again with its inner stages as hints
$(EQUIVALENCE)/reference/inputs.md5: $(SRAM_VIEWS) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SRAM_VIEWS) tools/synth.tcl tools/eqcheck_synth.tcl tools/equivalence.mk,$(RTL_FILES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_LIBS))

$(EQUIVALENCE)/reference/ref.v: $(EQUIVALENCE)/reference/inputs.md5
	@echo "== equivalence reference"
	@rm -rf $(@D)/stages
	@DESIGN=$(DESIGN) THREADS=$(EQUIVALENCE_THREADS) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=constraints/func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
		SYNTH_DIR=$(@D) SYNTH_NETLIST=$(@D)/$(DESIGN).v EQUIVALENCE_STAGES=$(@D)/stages \
		$(SYNTHESIS_TOOL) tools/eqcheck_synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
		--findings $(@D)/findings.txt --threads $(EQUIVALENCE_THREADS) -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# netlists under test
$(EQUIVALENCE)/synth/$(DESIGN).v: $(NETLIST) $(EQUIVALENCE)/reference/ref.v
	@mkdir -p $(@D)
	@cmp -s $(NETLIST) $(EQUIVALENCE)/reference/$(DESIGN).v || { echo "eqcheck: the hints come from another netlist than $(NETLIST)"; exit 1; }
	@cp $(NETLIST) $@

# netlists of the layout's stages: the clock tree stage, whose gate copies and tree the later stages build on,
# and the final one
define stage_netlist
$(EQUIVALENCE)/$(1)/inputs.md5: $(call odb,$(1)) FORCE
	$$(call stamp,$(call odb,$(1)) flow/write_netlist.tcl flow/settings.tcl)

$(EQUIVALENCE)/$(1)/$(DESIGN).v: $(EQUIVALENCE)/$(1)/inputs.md5
	@NETLIST_STAGE=$(1) NETLIST_FILE=$$@ THREADS=$(EQUIVALENCE_THREADS) \
		$(LAYOUT_TOOL) -no_splash -threads $(EQUIVALENCE_THREADS) -exit flow/write_netlist.tcl > $$(@D)/write.log 2>&1 || { tail -20 $$(@D)/write.log; exit 1; }
endef
$(foreach stage,$(EQUIVALENCE_STAGES),$(eval $(call stage_netlist,$(stage))))

# The scan outputs are off the reference. SI stays open until the chains are stitched, and the checker refuses
# an open pin, so the copy ties it low, which changes nothing while scan_en is held at 0.
# The layout's copies of clock gates are joined to their gates in the copy, once each copy is shown to take its
# gate's clock, enable and test enable through buffers alone; the checker found no proof with them in.
$(EQUIVALENCE)/%/compare.v: $(EQUIVALENCE)/%/$(DESIGN).v tools/compare_copy.py
	@python3 tools/compare_copy.py $< $@ $(addprefix --drop-output ,$(SCAN_OUTPUTS)) $(foreach pin,$(SCAN_DATA_PINS),--tie-open '$(pin)') \
		--merge-gate-copies

# The copy must be refused when a gate copy's enable comes from another net than its gate's.
test-gate-copies: $(EQUIVALENCE)/cts/$(DESIGN).v
	@python3 tests/cases/rewire_gate_copy.py $< $(EQUIVALENCE)/cts/rewired.v
	@if python3 tools/compare_copy.py $(EQUIVALENCE)/cts/rewired.v $(EQUIVALENCE)/cts/rewired_compare.v --merge-gate-copies; \
		then echo "test-gate-copies: FAIL, a rewired gate copy was joined"; exit 1; \
		else echo "test-gate-copies: PASS, the rewired gate copy was refused"; fi

# proofs one at a time, in the real folder, because the checker refuses paths through links
$(EQUIVALENCE)/cts.pass: | $(EQUIVALENCE)/synth.pass
$(EQUIVALENCE)/final.pass: | $(EQUIVALENCE)/cts.pass

$(EQUIVALENCE)/%.pass: $(EQUIVALENCE)/%/compare.v $(EQUIVALENCE)/reference/ref.v tools/eqcheck.yaml tools/equivalence.mk
	@echo "== equivalence of the $* netlist"
	@rm -f $@
	@libraries=$$(for library in $(SYNTH_LIBS); do printf "'%s', " "$$(realpath $$library)"; done); \
	clocks=$$(printf "'%s', " $(EQUIVALENCE_CLOCKS)); \
	sed -e "s|@CANDIDATE@|$*/compare.v|" -e "s|@DESIGN@|$(DESIGN)|g" -e "s|@LIBRARIES@|$${libraries%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
		-e "s|@CONSTANTS@|$(SCAN_ENABLE): 0|" -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@NAME@|$*|g" tools/eqcheck.yaml > $(EQUIVALENCE)/$*.yaml
	@cd "$$(realpath $(EQUIVALENCE))" && { $(EQUIVALENCE_TOOL) --config $*.yaml > $*.out 2>&1 || { tail -5 $*.out; exit 1; }; }
	@grep -o "Verdict: .*" $(EQUIVALENCE)/$*.out > $@
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print("{}: {} in {:.0f} s".format(sys.argv[2], report["verdict"], report["resources"]["wall_s"]))' $(EQUIVALENCE)/$*.json $*
