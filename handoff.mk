# Hand-off views, built from the final layout into $(FLOW)/handoff. Each timing view is written in a session of its
# own with one corner loaded.
HANDOFF := $(FLOW)/handoff
HANDOFF_LOGS := $(FLOW)/handoff_logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
FINAL := $(FLOW)/final/$(DESIGN)
PIN_ORDER := doc/pin_order.csv
PIN_ORDER_DEF ?= $(FINAL).def

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.odb .def .gds .lef .v _physical.v .spef) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) $(HANDOFF_MODES:%=$(HANDOFF)/$(DESIGN).%.sdc) \
	$(addprefix $(HANDOFF)/aged/,aged.tcl sram_views.tcl $(SRAMS:%=%.lib) README.txt) \
	$(HANDOFF)/clock_wires.rpt $(HANDOFF)/pin_order.csv

.PHONY: handoff pin-order check-pin-order test-pin-order
handoff: $(HANDOFF_VIEWS) check-pin-order
	@du -sh $(HANDOFF)

# the final DEF is written with the final database
$(FINAL).def: $(call odb,final) ;

# a layout session of scripts/handoff: its environment, script and log name
define handoff_session
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@$(1) $(LAYOUT) scripts/handoff/$(2).tcl > $(HANDOFF_LOGS)/$(3).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1; }
	@grep "^$(2):" $(HANDOFF_LOGS)/$(3).log
endef

# copies of the final layout
$(addprefix $(HANDOFF)/$(DESIGN),.odb .def .gds): $(HANDOFF)/%: $(FLOW)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef: $(call odb,final) $(FINAL).def scripts/handoff/abstract.tcl scripts/handoff/check_lef.py flow/settings.tcl
	$(call handoff_session,,abstract,abstract)
	@python3 scripts/handoff/check_lef.py $@ $(FINAL).def || { rm -f $@; exit 1; }

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v &: $(call odb,final) scripts/handoff/netlists.tcl flow/settings.tcl
	$(call handoff_session,,netlists,netlists)

$(HANDOFF)/$(DESIGN).spef: $(call odb,final) scripts/handoff/spef.tcl flow/settings.tcl
	$(call handoff_session,,spef,spef)

$(HANDOFF)/$(DESIGN)_%.lib: $(call odb,final) $(HANDOFF)/$(DESIGN).spef scripts/handoff/timing_model.tcl flow/settings.tcl \
		$(SDC_FILES) $(SRAM_VIEWS)
	$(call handoff_session,HANDOFF_CORNER=$*,timing_model,timing_model_$*)

$(HANDOFF)/$(DESIGN).%.sdc: $(call odb,final) $(HANDOFF)/$(DESIGN).spef scripts/handoff/sdc.tcl flow/settings.tcl \
		$(SDC_FILES) $(SRAM_VIEWS)
	$(call handoff_session,HANDOFF_MODE=$*,sdc,sdc_$*)

# the aged set-up as every timing run read it
$(HANDOFF)/aged/%.tcl: scripts/aged/%.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/aged/%.lib: $(AGED)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/aged/README.txt: scripts/handoff/aged_readme.py scripts/aged/aged.tcl $(SRAMS:%=$(HANDOFF)/aged/%.lib)
	@python3 scripts/handoff/aged_readme.py scripts/aged/aged.tcl $@ $(SRAMS:%=$(HANDOFF)/aged/%.lib)

# The own clock-wire check writes the report. Its exit 1 (non-leaf wire below M6) still gives a whole report,
# which is handed off as it stands; the verdict belongs to make checks.
$(HANDOFF)/clock_wires.rpt: $(FINAL).def scripts/checks/clock_wires.tcl scripts/checks/clock_network.tcl flow/settings.tcl $(SRAM_VIEWS)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@CHECK_DEF=$(FINAL).def CHECK_DIR=$(HANDOFF) $(LAYOUT) scripts/checks/clock_wires.tcl > $(HANDOFF_LOGS)/clock_wires.log 2>&1; \
		status=$$?; grep "^clock_wires" $(HANDOFF_LOGS)/clock_wires.log || tail -5 $(HANDOFF_LOGS)/clock_wires.log; \
		if [ $$status -gt 1 ] || ! grep -q "^clock_wires: [0-9]* clock nets" $(HANDOFF_LOGS)/clock_wires.log; then rm -f $@; exit 1; fi

# Pin order along each edge. doc/pin_order.csv is what the neighbours build to; make pin-order rewrites it from
# the final layout, and check-pin-order fails on any difference between the two.
$(HANDOFF)/pin_order.csv: $(FINAL).def scripts/handoff/pin_order.py
	@mkdir -p $(@D)
	@python3 scripts/handoff/pin_order.py $(FINAL).def --write $@

pin-order: $(FINAL).def
	python3 scripts/handoff/pin_order.py $(FINAL).def --write $(PIN_ORDER)

check-pin-order: $(PIN_ORDER_DEF)
	@python3 scripts/handoff/pin_order.py $(PIN_ORDER_DEF) --check $(PIN_ORDER)

# the check must fail on a copy of the layout with two pins exchanged, and name both
PIN_ORDER_TEST := $(FLOW)/pin_order_test
test-pin-order: $(FINAL).def
	@mkdir -p $(PIN_ORDER_TEST)
	@python3 tests/cases/swap_pins.py $(FINAL).def $(PIN_ORDER_TEST)/swapped.def 'host_cpl_data[0]' 'host_cpl_data[1]'
	@python3 scripts/handoff/pin_order.py $(FINAL).def --write $(PIN_ORDER_TEST)/pin_order.csv
	@python3 scripts/handoff/pin_order.py $(PIN_ORDER_TEST)/swapped.def --check $(PIN_ORDER_TEST)/pin_order.csv \
		> $(PIN_ORDER_TEST)/check.log; status=$$?; cat $(PIN_ORDER_TEST)/check.log; rm -f $(PIN_ORDER_TEST)/swapped.def; \
		test $$status -eq 1 && grep -q "FAIL, 2 lines" $(PIN_ORDER_TEST)/check.log \
		&& grep -q "layout north,[0-9]*,host_cpl_data\[0\]" $(PIN_ORDER_TEST)/check.log \
		&& grep -q "layout north,[0-9]*,host_cpl_data\[1\]" $(PIN_ORDER_TEST)/check.log \
		&& echo "test-pin-order: PASS, the check failed on the exchanged pins" \
		|| { echo "test-pin-order: FAIL, the check did not fail as it must"; exit 1; }
