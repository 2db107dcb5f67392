# Own checks that run in the simulator: the four-state reset run, and the scan shift through every chain of a
# netlist. Each fails on a miss and whenever its log lacks the testbench's PASS line.
CHECKS ?= $(BUILD)/checks
SIMULATE = $(SIMULATOR_TOOL) sim --threads 2 --build-threads 2 --seed 1
SRAM_MODELS := $(wildcard tb/models/*.sv)
CELL_MODELS := $(CHECKS)/cells.v

.PHONY: check-reset-x check-reset-x-netlist check-scan check-scan-trace check-scan-shift

# the kit's cell models under the LVT and SLVT names, for netlists
$(CELL_MODELS): scripts/checks/cell_models.py scripts/checks/kit_cells.py
	@mkdir -p $(@D)
	@python3 -B scripts/checks/cell_models.py $@

# control outputs known after both resets of minimum length from an unknown start
define reset_x
	@mkdir -p $(CHECKS)
	@$(SIMULATE) --top reset_x_tb $(1) tests/cases/reset_x_tb.sv $(RESET_X_ARGS) > $(CHECKS)/$(2).log 2>&1; status=$$?; \
	grep "^reset_x: [0-9rP]\|unknown\|FAIL" $(CHECKS)/$(2).log; \
	test $$status -eq 0 && grep -q "^reset_x: PASS" $(CHECKS)/$(2).log
endef

check-reset-x:
	$(call reset_x,$(RTL_FILES) $(SRAM_MODELS) tests/cases/clock_gate_cell.sv,reset_x)

# the same run on a netlist, where the cell models are more pessimistic about unknowns than the RTL
RESET_X_NETLIST ?= $(FLOW)/stitch/$(DESIGN).v

check-reset-x-netlist: $(CELL_MODELS) $(RESET_X_NETLIST)
	$(call reset_x,-nospecify -f $(CELL_MODELS).f $(SRAM_MODELS) $(RESET_X_NETLIST),reset_x_netlist)

# Scan: the chains are traced from the netlist, then a random pattern is shifted through all of them and
# compared with the traced lengths and inversions. SCAN_NETLIST may name any stage's netlist after stitching.
SCAN_NETLIST ?= $(FLOW)/stitch/$(DESIGN).v
SCAN_CHAINS ?= 24
SCAN_DIR ?= $(CHECKS)/scan

define scan_trace
	@mkdir -p $(SCAN_DIR)
	@python3 -B scripts/checks/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(addprefix --macro-model ,$(SRAM_MODELS)) \
		--report $(SCAN_DIR)/chains.rpt --table $(SCAN_DIR)/chains.svh
endef

define scan_shift
	@$(SIMULATE) --top scan_shift_tb -nospecify +incdir+$(SCAN_DIR) -f $(CELL_MODELS).f $(SRAM_MODELS) \
		$(SCAN_NETLIST) tests/cases/scan_shift_tb.sv > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep "^scan_shift: [0-9P]\|mismatch\|FAIL" $(SCAN_DIR)/shift.log | grep -v "bits compared"; \
	test $$status -eq 0 && grep -q "^scan_shift: PASS" $(SCAN_DIR)/shift.log
endef

check-scan: $(CELL_MODELS) $(SCAN_NETLIST)
	$(scan_trace)
	$(scan_shift)

check-scan-trace: $(SCAN_NETLIST)
	$(scan_trace)

# runs against the table of the last trace in SCAN_DIR, so that a changed netlist meets a known table
check-scan-shift: $(CELL_MODELS) $(SCAN_NETLIST)
	$(scan_shift)
