DESIGN := hempstead_wde
THREADS ?= 8

BUILD := build
FLOW ?= $(BUILD)/flow
AGED := $(BUILD)/aged
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)

export THREADS
export FLOW_BUILD := $(FLOW)
export AGED_BUILD := $(AGED)

include tools/tools.mk

# the RTL as the design description lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) scripts/aged/aged.tcl
# the layout is built in functional mode, so the shift constraints are no input of its stages
FLOW_SDC_FILES := $(filter-out constraints/shift.sdc,$(SDC_FILES))
SRAMS := fakeram_256x128 fakeram_256x64
SRAM_VIEWS := $(SRAMS:%=$(AGED)/%.lib)

# synthesis libraries: SS, LVT and SLVT, with the SRAM views last
CELL_KINDS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(CELL_KINDS)))) $(SRAM_VIEWS)
SYNTH_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAMS:%=$(KIT)/lef/%.lef)

# DFFHQx4 has no scan twin, and the scan, clock gate and SLVT flop cells come only from the RTL or the scan swap
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* *DFF*_SL DHL*_SL DLL*_SL

NETLIST := $(FLOW)/synth/$(DESIGN).v
odb = $(FLOW)/$(1)/$(DESIGN).odb

.PHONY: power-report all synth floorplan scan pins pdn place stitch cts grt route eco final gds flow early check-floorplan check-route check-floorplan-final picture model bench equivalence clean versions FORCE ci ci-function ci-flow ci-check-floorplan ci-early ci-equivalence ci-test-gate-copies ci-check-pin-order ci-test-pin-order ci-check-placement-legal ci-test-placement-legal trial-slots
all: flow
FORCE:

# Content stamps. A stamp is rewritten only when the md5 of its files or its words change, so a stage reruns
# only when its inputs' content does, whatever their dates. The build folder's own name is left out, so a copied
# build stays current.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) | sed 's| $(FLOW)/| FLOW/|'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage script, keep its log, and show the log's end on failure
define run_stage
	@echo "== $(1)"
	@$(2) > $(FLOW)/$(1)/log.txt 2>&1 || { tail -30 $(FLOW)/$(1)/log.txt; exit 1; }
endef

# aged set-up
.PRECIOUS: $(AGED)/%.lib.md5
$(AGED)/%.lib.md5: $(KIT)/lib/NLDM/%.lib scripts/aged/sram_views.tcl FORCE
	$(call stamp,$(KIT)/lib/NLDM/$*.lib scripts/aged/sram_views.tcl)

$(AGED)/%.lib: $(AGED)/%.lib.md5
	tclsh scripts/aged/sram_views.tcl $(KIT)/lib/NLDM/$*.lib $@

# synthesis
synth: $(NETLIST)

$(FLOW)/synth/inputs.md5: $(SRAM_VIEWS) FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC_FILES) $(SRAM_VIEWS) flow/synth_report.tcl flow/settings.tcl,$(RTL_FILES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_LIBS))

$(NETLIST): $(FLOW)/synth/inputs.md5
	$(call run_stage,synth,DESIGN=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=constraints/func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
		SYNTH_DIR=$(FLOW)/synth SYNTH_NETLIST=$@ $(SYNTHESIZE))
	@$(LAYOUT) flow/synth_report.tcl > $(FLOW)/synth/summary.log 2>&1 || { tail -20 $(FLOW)/synth/summary.log; exit 1; }
	@cat $(FLOW)/synth/summary.txt

# layout stages, each from the database of the one before
floorplan: $(call odb,floorplan)
scan: $(call odb,scan)
pins: $(call odb,pins)
pdn: $(call odb,pdn)
place: $(FLOW)/place/timing_SS.rpt $(FLOW)/place/timing_FF.rpt
cts: $(FLOW)/cts/timing_SS.rpt $(FLOW)/cts/timing_FF.rpt
stitch: $(FLOW)/stitch/timing_SS.rpt $(FLOW)/stitch/timing_FF.rpt
grt: $(call odb,grt)
route: $(FLOW)/route/timing_SS.rpt $(FLOW)/route/timing_FF.rpt
eco: $(call odb,eco)
final: $(FLOW)/final/timing_SS.rpt $(FLOW)/final/timing_FF.rpt $(FLOW)/final/$(DESIGN).gds
gds: $(FLOW)/final/$(DESIGN).gds
flow: final

$(FLOW)/floorplan/inputs.md5: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/macros.tcl flow/settings.tcl $(SRAM_VIEWS))
$(FLOW)/scan/inputs.md5: $(call odb,floorplan) FORCE
	$(call stamp,$(call odb,floorplan) flow/scan_swap.tcl flow/settings.tcl)
$(FLOW)/pins/inputs.md5: $(call odb,scan) FORCE
	$(call stamp,$(call odb,scan) flow/pins.tcl flow/settings.tcl)
$(FLOW)/pdn/inputs.md5: $(call odb,pins) FORCE
	$(call stamp,$(call odb,pins) flow/pdn.tcl flow/settings.tcl)
$(FLOW)/place/inputs.md5: $(call odb,pdn) FORCE
	$(call stamp,$(call odb,pdn) flow/place.tcl flow/settings.tcl $(FLOW_SDC_FILES) $(SRAM_VIEWS))
$(FLOW)/cts/inputs.md5: $(call odb,place) FORCE
	$(call stamp,$(call odb,place) $(LAYOUT_HOOK) flow/cts.tcl flow/clock_gates.tcl flow/clock_top.tcl flow/clock_balance.tcl flow/settings.tcl $(FLOW_SDC_FILES) $(SRAM_VIEWS))
$(FLOW)/stitch/inputs.md5: $(call odb,cts) FORCE
	$(call stamp,$(call odb,cts) $(LAYOUT_HOOK) flow/stitch.tcl flow/scan_enable.tcl flow/settings.tcl $(FLOW_SDC_FILES) $(SRAM_VIEWS))
$(FLOW)/grt/inputs.md5: $(call odb,stitch) FORCE
	$(call stamp,$(call odb,stitch) $(LAYOUT_HOOK) flow/grt.tcl flow/clock_report.tcl flow/settings.tcl $(FLOW_SDC_FILES) $(SRAM_VIEWS))
$(FLOW)/route/inputs.md5: $(call odb,grt) FORCE
	$(call stamp,$(call odb,grt) $(LAYOUT_HOOK) flow/route.tcl flow/settings.tcl $(FLOW_SDC_FILES) $(SRAM_VIEWS))
$(FLOW)/eco/inputs.md5: $(call odb,route) FORCE
	$(call stamp,$(call odb,route) $(LAYOUT_HOOK) flow/eco.tcl flow/eco_hold.tcl flow/eco_hold_ff.tcl flow/eco_spef.tcl flow/eco_spef_slew.tcl flow/eco_clock.tcl flow/settings.tcl $(FLOW_SDC_FILES) $(SRAM_VIEWS))
$(FLOW)/final/inputs.md5: $(call odb,eco) FORCE
	$(call stamp,$(call odb,eco) flow/final.tcl flow/settings.tcl)
$(FLOW)/%/reports.md5: $(FLOW)/%/$(DESIGN).odb FORCE
	$(call stamp,$< flow/report_timing.tcl flow/settings.tcl $(FLOW_SDC_FILES) $(SRAM_VIEWS))

$(call odb,floorplan): $(FLOW)/floorplan/inputs.md5
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)
	@grep "^macros:\|^floorplan:" $(FLOW)/floorplan/log.txt

$(call odb,scan): $(FLOW)/scan/inputs.md5
	$(call run_stage,scan,$(LAYOUT) flow/scan_swap.tcl)
	@grep "^scan:" $(FLOW)/scan/log.txt

$(call odb,pins): $(FLOW)/pins/inputs.md5
	$(call run_stage,pins,$(LAYOUT) flow/pins.tcl)

$(call odb,pdn): $(FLOW)/pdn/inputs.md5
	$(call run_stage,pdn,$(LAYOUT) flow/pdn.tcl)

$(call odb,place): $(FLOW)/place/inputs.md5
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)
	@cat $(FLOW)/place/summary.txt

$(call odb,stitch): $(FLOW)/stitch/inputs.md5
	$(call run_stage,stitch,$(LAYOUT) flow/stitch.tcl)
	@grep "^stitch: [0-9]" $(FLOW)/stitch/log.txt

$(call odb,cts): $(FLOW)/cts/inputs.md5
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)
	@grep "CTS-0901" $(FLOW)/cts/log.txt

$(call odb,grt): $(FLOW)/grt/inputs.md5
	$(call run_stage,grt,$(LAYOUT) flow/grt.tcl)
	@grep "^worst slack\|^tns\|GRT-9012\|GRT-9014\|^grt: clock slew" $(FLOW)/grt/log.txt || true

$(call odb,route): $(FLOW)/route/inputs.md5
	$(call run_stage,route,$(LAYOUT) flow/route.tcl)
	@grep "^route:" $(FLOW)/route/log.txt

$(call odb,eco): $(FLOW)/eco/inputs.md5
	$(call run_stage,eco,$(LAYOUT) flow/eco.tcl)
	@grep "^eco:" $(FLOW)/eco/log.txt
	@$(LAYOUT) flow/eco_hold.tcl > $(FLOW)/eco/hold_log.txt 2>&1 || { tail -30 $(FLOW)/eco/hold_log.txt; exit 1; }
	@grep "^eco:" $(FLOW)/eco/hold_log.txt
	@$(LAYOUT) flow/eco_hold_ff.tcl > $(FLOW)/eco/hold_ff_log.txt 2>&1 || { tail -30 $(FLOW)/eco/hold_ff_log.txt; exit 1; }
	@grep "^eco:" $(FLOW)/eco/hold_ff_log.txt
	@rm -f $(FLOW)/eco/slew_over.txt; for round in 1 2 3 4; do \
		$(OPENROAD) flow/eco_spef.tcl > $(FLOW)/eco/spef_$$round.log 2>&1 || { tail -30 $(FLOW)/eco/spef_$$round.log; exit 1; }; \
		$(LAYOUT) flow/eco_spef_slew.tcl > $(FLOW)/eco/spef_slew_$$round.log 2>&1 || { tail -30 $(FLOW)/eco/spef_slew_$$round.log; exit 1; }; \
		grep "^eco:" $(FLOW)/eco/spef_slew_$$round.log; \
		if grep -q "^eco: slew .* 0 pins over" $(FLOW)/eco/spef_slew_$$round.log; then break; fi; \
	done
	@$(LAYOUT) flow/eco_clock.tcl > $(FLOW)/eco/clock_log.txt 2>&1 || { tail -30 $(FLOW)/eco/clock_log.txt; exit 1; }
	@grep "^eco:" $(FLOW)/eco/clock_log.txt

$(call odb,final): $(FLOW)/final/inputs.md5
	$(call run_stage,final,$(LAYOUT) flow/final.tcl)

# the GDS merge, by KLayout, with the cells' own layouts; the SRAMs have none and stay as their LEF abstracts
KIT_GDS := $(foreach vt,L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FLOW)/final/$(DESIGN).gds: $(call odb,final) scripts/gds_merge.py
	@$(PYTHON) scripts/gds_merge.py $(KIT)/KLayout/asap7.lyt $(FLOW)/final/$(DESIGN).def $@ \
		$(addprefix --lef ,$(SYNTH_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fakeram_.*' > $(FLOW)/final/gds.log 2>&1 \
		|| { tail -20 $(FLOW)/final/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW)/final/gds.log

# setup at SS and hold at FF for each stage that is timed
$(FLOW)/%/timing_SS.rpt $(FLOW)/%/timing_FF.rpt: $(FLOW)/%/reports.md5
	@REPORT_STAGE=$* REPORT_CORNER=SS $(LAYOUT) flow/report_timing.tcl > $(FLOW)/$*/timing_SS.log 2>&1 || { tail -20 $(FLOW)/$*/timing_SS.log; exit 1; }
	@REPORT_STAGE=$* REPORT_CORNER=FF $(LAYOUT) flow/report_timing.tcl > $(FLOW)/$*/timing_FF.log 2>&1 || { tail -20 $(FLOW)/$*/timing_FF.log; exit 1; }
	@head -4 $(FLOW)/$*/timing_SS.rpt; head -4 $(FLOW)/$*/timing_FF.rpt

# the layout tool's power of a stage at TT, for judging a layout before sign-off
POWER_STAGE ?= grt
power-report: $(call odb,$(POWER_STAGE))
	@POWER_STAGE=$(POWER_STAGE) $(LAYOUT) flow/power_report.tcl > $(FLOW)/$(POWER_STAGE)/power.log 2>&1 \
		|| { tail -20 $(FLOW)/$(POWER_STAGE)/power.log; exit 1; }
	@grep -A9 "^Group" $(FLOW)/$(POWER_STAGE)/power.log

# checks and pictures
early: place
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/place/$(DESIGN).def

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl
# router violations, opens and negative slack of the final layout, unless signoff/pending lists them
check-route: final
	python3 scripts/check_route.py $(FLOW)/eco/summary.txt $(FLOW)/final/timing_SS.rpt $(FLOW)/final/timing_FF.rpt signoff/pending

check-floorplan-final: final
	CHECK_DEF=$(FLOW)/final/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl

picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/place/$(DESIGN).def PICTURE_PNG=$(FLOW)/$(DESIGN).png \
		$(OPENROAD) scripts/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }
	@echo "picture: $(FLOW)/$(DESIGN).png"

picture-routed: final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/final/$(DESIGN).def PICTURE_PNG=$(FLOW)/$(DESIGN)_routed.png \
		$(OPENROAD) scripts/picture.tcl > $(FLOW)/picture_routed.log 2>&1 || { tail -20 $(FLOW)/picture_routed.log; exit 1; }
	@echo "picture: $(FLOW)/$(DESIGN)_routed.png"

# own checks: what the sign-off command does not measure, on the final layout and netlist
CHECK_STAGE ?= final
CHECK_LAYOUT = $(FLOW)/$(CHECK_STAGE)/$(DESIGN)
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift
RESET_X_NETLIST := $(CHECK_LAYOUT).v
SCAN_NETLIST := $(CHECK_LAYOUT).v
include tools/checks.mk

# the final netlist is written with the final database
$(FLOW)/final/$(DESIGN).v: $(call odb,final) ;
OWN_CHECKS := clock_slew clock_skew clock_wires slvt_share reset_x reset_x_netlist scan floorplan placement_legal

.PHONY: checks check-clock-slew check-clock-skew check-clock-wires check-slvt check-placement-legal test-placement-legal \
	signoff
check-clock-slew check-clock-skew check-clock-wires check-slvt: THREADS = 2

# The clock checks read the layout's wires as sign-off's extractor gives them, which OpenROAD's extractor writes
# (flow/eco_spef.tcl); the layout tool's own extraction reads long clock nets faster than sign-off does.
define corner_mode_check
	@mkdir -p $(CHECKS)
	@SPEF_DEF=$(CHECK_LAYOUT).def SPEF_OUT=$(CHECKS)/$(1).spef $(OPENROAD) flow/eco_spef.tcl > $(CHECKS)/$(1).spef.log 2>&1 \
		|| { tail -5 $(CHECKS)/$(1).spef.log; exit 2; }
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
		log=$(CHECKS)/$(1).$$mode.$$corner.log; \
		CHECK_DB=$(CHECK_LAYOUT).odb CHECK_SPEF=$(CHECKS)/$(1).spef CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DIR=$(CHECKS) \
			$(LAYOUT) scripts/checks/$(1).tcl > $$log 2>&1 || status=1; \
		grep "^$(1)" $$log || { tail -5 $$log; status=1; }; \
	done; done; rm -f $(CHECKS)/$(1).spef; exit $$status
endef

check-clock-slew: $(call odb,$(CHECK_STAGE))
	$(call corner_mode_check,clock_slew)
check-clock-skew: $(call odb,$(CHECK_STAGE))
	$(call corner_mode_check,clock_skew)
check-clock-wires: $(call odb,$(CHECK_STAGE))
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_LAYOUT).def CHECK_DIR=$(CHECKS) $(LAYOUT) scripts/checks/clock_wires.tcl > $(CHECKS)/clock_wires.log 2>&1; \
		status=$$?; grep "^clock_wires" $(CHECKS)/clock_wires.log || tail -5 $(CHECKS)/clock_wires.log; exit $$status
check-slvt: $(call odb,$(CHECK_STAGE))
	@mkdir -p $(CHECKS)
	@CHECK_DB=$(CHECK_LAYOUT).odb $(LAYOUT) scripts/checks/slvt_share.tcl > $(CHECKS)/slvt_share.log 2>&1; \
		status=$$?; grep "^slvt_share" $(CHECKS)/slvt_share.log || tail -5 $(CHECKS)/slvt_share.log; exit $$status

# stands in for sign-off's legality check, which stops on the placement region (see signoff/pending)
check-placement-legal: $(call odb,$(CHECK_STAGE))
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(CHECK_LAYOUT).def $(OPENROAD) scripts/checks/placement_legal.tcl > $(CHECKS)/placement_legal.log 2>&1; \
		status=$$?; grep "^placement_legal" $(CHECKS)/placement_legal.log || tail -5 $(CHECKS)/placement_legal.log; exit $$status

# The legality check must fail on a copy of the final DEF with one walker flop moved into the macro tier at the
# core's west edge, where the layout has no row.
LEGAL_TEST := $(CHECKS)/legal_test
LEGAL_TEST_CELL := u_walker.address\[0\]$$_DFFE_PP_
test-placement-legal: $(call odb,$(CHECK_STAGE))
	@mkdir -p $(LEGAL_TEST)
	@python3 tests/cases/move_cell.py $(CHECK_LAYOUT).def $(LEGAL_TEST)/moved.def '$(LEGAL_TEST_CELL)' 2160 59940
	@CHECK_DEF=$(LEGAL_TEST)/moved.def $(OPENROAD) scripts/checks/placement_legal.tcl > $(LEGAL_TEST)/moved.log 2>&1; \
		status=$$?; rm -f $(LEGAL_TEST)/moved.def; grep "^placement_legal" $(LEGAL_TEST)/moved.log; \
		test $$status -eq 1 && grep -qF 'placement_legal: $(LEGAL_TEST_CELL) lies where the layout has no row' $(LEGAL_TEST)/moved.log \
		&& echo "test-placement-legal: PASS, the check failed on the moved flop" \
		|| { echo "test-placement-legal: FAIL, the check did not fail as it must"; exit 1; }

# Each own check runs; a miss that signoff/pending lists under the check's name is open, any other fails.
checks:
	@failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
		target=$$(echo check-$$check | sed -e 's/_share//' -e 's/_/-/g'); \
		echo "== check: $$check"; \
		if $(MAKE) --no-print-directory $$target; then echo "check $$check: pass"; \
		elif grep -q "^$$check " signoff/pending; then echo "check $$check: open (listed)"; open=$$((open+1)); \
		else echo "check $$check: FAIL"; failed=$$((failed+1)); fi; \
	done; \
	echo "own checks: $$failed failed, $$open open"; test $$failed -eq 0

# the whole sign-off of the final layout, then the own checks
SIGNOFF_THREADS ?= 4
# The own checks run after a failing verdict too; the target fails if either failed.
signoff: final
	@signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/full; verdict=$$?; \
	$(MAKE) --no-print-directory checks; checks=$$?; \
	echo "make signoff: sign-off exit status $$verdict, own checks exit status $$checks"; \
	test $$verdict -eq 0 -a $$checks -eq 0

# equivalence of the synthesized, clock tree and final netlists with the RTL
include tools/equivalence.mk

# the stages after the tree build on a proven netlist
$(call odb,stitch): | $(EQUIVALENCE)/cts.pass

equivalence: $(EQUIVALENCE_CHECKS)

versions:
	@$(TOOL_VERSIONS)

include model/model.mk
include handoff.mk

bench:
	@echo "bench: the testbench is not in the Makefile yet"

clean:
	rm -rf $(FLOW) $(AGED)

# trial synthesis at another SLOTS value, for sizing: make trial-slots SLOTS_TRIAL=16
SLOTS_TRIAL ?= 32
TRIAL := $(BUILD)/trial/slots$(SLOTS_TRIAL)
trial-slots:
	@mkdir -p $(TRIAL)/rtl
	sed 's/localparam int SLOTS = [0-9]*;/localparam int SLOTS = $(SLOTS_TRIAL);/' rtl/wde_pkg.sv > $(TRIAL)/rtl/wde_pkg.sv
	$(MAKE) synth FLOW=$(TRIAL) RTL_FILES="$(TRIAL)/rtl/wde_pkg.sv $(filter-out rtl/wde_pkg.sv,$(RTL_FILES))"

# The long-frame run, the sustained workload, the long-burst run in both completion orders and the block-segment
# run at another SLOTS value, outside sign-off: make bench-slots SLOTS_TRIAL=32. Every run is made, and the target
# then fails on any failing run. A figure run fails unless its figure is printed and within 1,996.8 / SLOTS + 3.6.
# The workload run also fails unless its loop overhead is within SLOTS times that bound less the 2,000-cycle
# latency, which at 32 slots is the 80 cycles of sending and last completion plus 32 for a + b.
# The early_error, early_port_abort, write_guard, early_order, abort_queue and stray_queued runs follow where a slot's
# region holds exactly one frame (64 lines, SLOTS 26 to 32), because a new burst reads before its frame start and
# reads wait in the walker's read queue only there. Elsewhere they are skipped with a line that says so.
BENCH_TRIAL := $(BUILD)/bench/slots$(SLOTS_TRIAL)
BENCH_FILES = tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tests/cases/clock_gate_cell.sv \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_EARLY = $(filter 64,$(shell echo $$(( 2048 / $(SLOTS_TRIAL) / 16 * 16 ))))
BENCH_EARLY_RUNS := early_error early_port_abort write_guard early_order abort_queue stray_queued
BENCH_TRIAL_RUNS = long_frames workload long_bursts long_bursts_random block_segments $(if $(BENCH_EARLY),$(BENCH_EARLY_RUNS))

# one run: log name and plusargs; a failed run leaves NAME.fail
define bench_trial
	@$(SIMULATE) --top hempstead_wde_tb $(BENCH_TRIAL)/wde_pkg.sv $(filter-out rtl/wde_pkg.sv,$(RTL_FILES)) $(BENCH_FILES) \
		$(2) +seed=1 > $(BENCH_TRIAL)/$(1).log 2>&1; status=$$?; \
	grep "^FIGURE\|^BENCH" $(BENCH_TRIAL)/$(1).log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(BENCH_TRIAL)/$(1).log || touch $(BENCH_TRIAL)/$(1).fail
endef

# a run's figure against the frame interval bound: log name and figure
define bench_bound
	@awk -v slots=$(SLOTS_TRIAL) -v name=$(2) '$$1 == "FIGURE" && $$2 == name { value = $$3 + 0; found = 1 } \
		END { bound = 1996.8 / slots + 3.6; if (!found) { printf "bench-slots: %s missing\n", name; exit 1 } \
			printf "bench-slots: SLOTS %d, %s %.2f against %.2f\n", slots, name, value, bound; \
			exit !(value <= bound + 1e-9) }' $(BENCH_TRIAL)/$(1).log || touch $(BENCH_TRIAL)/$(1).fail
endef

.PHONY: bench-slots
bench-slots:
	@mkdir -p $(BENCH_TRIAL)
	@rm -f $(addprefix $(BENCH_TRIAL)/,$(addsuffix .fail,$(BENCH_TRIAL_RUNS)))
	sed 's/localparam int SLOTS = [0-9]*;/localparam int SLOTS = $(SLOTS_TRIAL);/' rtl/wde_pkg.sv > $(BENCH_TRIAL)/wde_pkg.sv
	$(call bench_trial,long_frames,+test=long_frames)
	$(call bench_trial,workload,+test=workload)
	@awk -v slots=$(SLOTS_TRIAL) '$$1 == "FIGURE" { figure[$$2] = $$3 + 0 } \
		END { bound = 1996.8 / slots + 3.6; budget = slots * bound - 2000; \
			if (!("frame_interval_cycles" in figure) || !("loop_overhead_cycles" in figure)) { print "bench-slots: figures missing"; exit 1 } \
			interval = figure["frame_interval_cycles"]; overhead = figure["loop_overhead_cycles"]; \
			printf "bench-slots: SLOTS %d, frame interval %.2f against %.2f, loop overhead %.1f against %.1f\n", slots, interval, bound, overhead, budget; \
			exit !(interval <= bound + 1e-9 && overhead <= budget + 1e-9) }' $(BENCH_TRIAL)/workload.log || touch $(BENCH_TRIAL)/workload.fail
	$(call bench_trial,long_bursts,+test=long_bursts)
	$(call bench_bound,long_bursts,long_burst_frame_interval_cycles)
	$(call bench_trial,long_bursts_random,+test=long_bursts +random_order=1)
	$(call bench_bound,long_bursts_random,long_burst_frame_interval_cycles)
	$(call bench_trial,block_segments,+test=block_segments)
	$(call bench_bound,block_segments,block_segment_frame_interval_cycles)
	$(if $(BENCH_EARLY),$(call bench_trial,early_error,+test=early_error))
	$(if $(BENCH_EARLY),$(call bench_trial,early_port_abort,+test=early_port_abort))
	$(if $(BENCH_EARLY),$(call bench_trial,write_guard,+test=write_guard))
	$(if $(BENCH_EARLY),$(call bench_trial,early_order,+test=early_order))
	$(if $(BENCH_EARLY),$(call bench_trial,abort_queue,+test=abort_queue))
	$(if $(BENCH_EARLY),$(call bench_trial,stray_queued,+test=stray_queued))
	$(if $(BENCH_EARLY),,@echo "bench-slots: SLOTS $(SLOTS_TRIAL), $(BENCH_EARLY_RUNS) skipped, a slot's region holds more than one frame")
	@failed=""; for run in $(BENCH_TRIAL_RUNS); do \
		if test -e $(BENCH_TRIAL)/$$run.fail || ! test -s $(BENCH_TRIAL)/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if test -n "$$failed"; then echo "bench-slots: SLOTS $(SLOTS_TRIAL), failed:$$failed"; exit 1; fi; \
	echo "bench-slots: SLOTS $(SLOTS_TRIAL), every run passed"

# The slot loop of the sustained workload, outside sign-off. make loop-trace SLOTS_TRIAL=32 runs the workload with
# tests/cases/frame_loop_trace.sv as a second top and splits each slot's loop into its parts with
# model/frame_loop_trace.py; LOOP_ARGS passes plusargs to the workload (for example +burst_kb=64). make loop-model
# runs the cycle model of model/frame_loop.py. Both stop with an error on a run or trace that they cannot read.
LOOP_TRACE := $(BUILD)/loop/slots$(SLOTS_TRIAL)
LOOP_ARGS ?=
.PHONY: loop-trace loop-model
loop-trace:
	@mkdir -p $(LOOP_TRACE)
	sed 's/localparam int SLOTS = [0-9]*;/localparam int SLOTS = $(SLOTS_TRIAL);/' rtl/wde_pkg.sv > $(LOOP_TRACE)/wde_pkg.sv
	@$(SIMULATE) --top hempstead_wde_tb --top frame_loop_trace $(LOOP_TRACE)/wde_pkg.sv \
		$(filter-out rtl/wde_pkg.sv,$(RTL_FILES)) $(BENCH_FILES) tests/cases/frame_loop_trace.sv \
		+test=workload +seed=1 $(LOOP_ARGS) > $(LOOP_TRACE)/workload.log 2>&1 || \
		{ echo "loop-trace: the simulation stopped with an error, see $(LOOP_TRACE)/workload.log"; exit 1; }
	@grep "^FIGURE\|^BENCH" $(LOOP_TRACE)/workload.log
	python3 model/frame_loop_trace.py $(LOOP_TRACE)/workload.log

loop-model:
	python3 model/frame_loop.py

# Continuous integration: the function checks with mutants and coverage, the flow at full size to the GDS, the
# route check, the early sign-off on the placed layout, the floorplan check, the equivalence of the clock tree and
# final netlists, the gate copies' join, the pin order and the placement legality, each of the last three with its
# test on a bad input. Each step is run and counted. The function checks (4 cores) run beside the flow (THREADS, 8); the steps after the flow share its
# stamps and run one at a time.
CI_BESIDE := function
CI_STEPS := flow check-route check-floorplan early equivalence test-gate-copies check-pin-order test-pin-order \
	check-placement-legal test-placement-legal
CI_LOGS := $(BUILD)/ci
CI_FUNCTION_THREADS ?= 4

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@for step in $(CI_BESIDE); do \
		( $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.rc ) & \
	done; \
	for step in $(CI_STEPS); do \
		$(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.rc; \
	done; \
	wait
	@passed=0; failed=0; \
	for step in $(CI_BESIDE) $(CI_STEPS); do \
		echo "== ci: $$step"; tail -15 $(CI_LOGS)/$$step.log; \
		if [ "$$(cat $(CI_LOGS)/$$step.rc 2>/dev/null)" = 0 ]; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_THREADS) --out $(BUILD)/signoff/function
ci-flow: flow
ci-check-route: check-route
ci-check-floorplan: check-floorplan
ci-early: early
ci-equivalence: equivalence
ci-test-gate-copies: test-gate-copies
ci-check-pin-order: check-pin-order
ci-test-pin-order: test-pin-order
ci-check-placement-legal: check-placement-legal
ci-test-placement-legal: test-placement-legal
