MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11
MODEL_TIMEOUT := 300

# main runs
burst_protocol.deadlock := stuck
burst_protocol.threads := 4
slot_pipeline.deadlock := stuttering
slot_pipeline.threads := 4

# main run of a region of two frames or more (below 24 slots)
sp_two_frame_region.model := slot_pipeline
sp_two_frame_region.set := ONE_FRAME_REGION=false

# runs with an earlier rule restored, each expected to stop on its error
bp_boundary_flag.model := burst_protocol
bp_boundary_flag.set := OLD_BOUNDARY_FLAG=true
bp_boundary_flag.expect := whole-line write lost bytes that another read had landed

bp_flag_in_walker.model := burst_protocol
bp_flag_in_walker.set := OLD_FLAG_IN_WALKER=true
bp_flag_in_walker.expect := whole-line write lost bytes that another read had landed

bp_zero_length.model := burst_protocol
bp_zero_length.set := OLD_ZERO_LENGTH=true
bp_zero_length.expect := work pending implies a rule that moves it

bp_end_at_last_frame.model := burst_protocol
bp_end_at_last_frame.set := OLD_END_AT_LAST_FRAME=true
bp_end_at_last_frame.expect := an exchange is active exactly while a slot holds its burst

bp_no_port_abort.model := burst_protocol
bp_no_port_abort.set := OLD_NO_PORT_ABORT=true
bp_no_port_abort.expect := work pending implies a rule that moves it

bp_release_before_merges.model := burst_protocol
bp_release_before_merges.set := RELEASE_BEFORE_MERGES=true
bp_release_before_merges.expect := merge into a line that another burst owns

bp_release_before_descriptors.model := burst_protocol
bp_release_before_descriptors.set := RELEASE_BEFORE_DESCRIPTORS=true
bp_release_before_descriptors.expect := burst holds its record

sp_boundary_flag.model := slot_pipeline
sp_boundary_flag.set := ONE_FRAME_REGION=false OLD_BOUNDARY_FLAG=true
sp_boundary_flag.expect := whole-line write lost bytes that another read had landed

sp_flag_in_walker.model := slot_pipeline
sp_flag_in_walker.set := ONE_FRAME_REGION=false OLD_FLAG_IN_WALKER=true
sp_flag_in_walker.expect := whole-line write lost bytes that another read had landed

sp_context_rmw.model := slot_pipeline
sp_context_rmw.set := ONE_FRAME_REGION=false OLD_CONTEXT_RMW=true
sp_context_rmw.expect := last frame was discarded

sp_count_at_arrival.model := slot_pipeline
sp_count_at_arrival.set := ONE_FRAME_REGION=false COUNT_AT_ARRIVAL=true
sp_count_at_arrival.expect := frame read with a byte group that its own read did not write

sp_merge_units.model := slot_pipeline
sp_merge_units.set := ONE_FRAME_REGION=false MERGE_UNITS=2 MERGE_DEPTH=2
sp_merge_units.expect := merge write from a stale copy lost bytes

sp_pick_without_mask.model := slot_pipeline
sp_pick_without_mask.set := ONE_FRAME_REGION=false PICK_WITHOUT_MASK=true READ_ERRORS=0
sp_pick_without_mask.expect := frame picked twice

sp_pick_after_abort.model := slot_pipeline
sp_pick_after_abort.set := ONE_FRAME_REGION=false PICK_WITHOUT_MASK=true BB_CREDIT=1
sp_pick_after_abort.expect := frame builder reads a region that no burst owns

sp_release_during_frame.model := slot_pipeline
sp_release_during_frame.set := ONE_FRAME_REGION=false RELEASE_DURING_FRAME=true
sp_release_during_frame.expect := frame builder reads a region that no burst owns

sp_unguarded_writes.model := slot_pipeline
sp_unguarded_writes.set := WRITES_UNGUARDED=true
sp_unguarded_writes.expect := line written before the frame that held it has read it

sp_early_before_last_pick.model := slot_pipeline
sp_early_before_last_pick.set := EARLY_BEFORE_LAST_PICK=true
sp_early_before_last_pick.expect := read error stops a burst that it does not belong to

sp_clear_at_early_start.model := slot_pipeline
sp_clear_at_early_start.set := CLEAR_AT_EARLY_START=true
sp_clear_at_early_start.expect := bytes landed on a counter being cleared

sp_error_to_frame_record.model := slot_pipeline
sp_error_to_frame_record.set := ERROR_TO_FRAME_RECORD=true
sp_error_to_frame_record.expect := read error aborts the frame record of another burst

sp_early_without_reserve.model := slot_pipeline
sp_early_without_reserve.set := EARLY_RESERVE=0
sp_early_without_reserve.expect := walker record given back before its frame start

MODEL_PASS := burst_protocol slot_pipeline
MODEL_PASS_VARIANTS := sp_two_frame_region
MODEL_FAIL := bp_boundary_flag bp_flag_in_walker bp_zero_length bp_end_at_last_frame \
  bp_no_port_abort bp_release_before_merges bp_release_before_descriptors \
  sp_boundary_flag sp_flag_in_walker sp_context_rmw sp_count_at_arrival sp_merge_units \
  sp_pick_without_mask sp_pick_after_abort sp_release_during_frame \
  sp_unguarded_writes sp_early_before_last_pick sp_clear_at_early_start sp_error_to_frame_record \
  sp_early_without_reserve

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_PASS_VARIANTS:%=$(MODEL_BUILD)/%.pass) \
  $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)
	@echo "model: $(words $(MODEL_PASS) $(MODEL_PASS_VARIANTS)) runs without error, $(words $(MODEL_FAIL)) old-rule runs fail as expected"

$(MODEL_BUILD):
	mkdir -p $@

# verifier of a main run
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	rumur --threads $($*.threads) --deadlock-detection $($*.deadlock) --output $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $< -lpthread
	rumur --version > $(MODEL_BUILD)/$*.log
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* >> $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* failed with status $$status, see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 > $@

# copies with constants rewritten, each of which must be found
define model_copy
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1).model).m | $(MODEL_BUILD)
	cp $$< $$@.tmp
	for pair in $($(1).set); do \
	  name=$$$${pair%%=*}; value=$$$${pair#*=}; \
	  sed -i "s/^  $$$$name: [^;]*;/  $$$$name: $$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name: $$$$value;" $$@.tmp || { echo "model: no constant $$$$name in $$<"; exit 1; }; \
	done
	mv $$@.tmp $$@
endef

# verifier of a main run at other constants
define model_pass_variant
$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	rumur --threads $($($(1).model).threads) --deadlock-detection $($($(1).model).deadlock) --output $$@ $$<
endef

# old-rule runs, which must stop on the expected error
define model_variant
$(MODEL_BUILD)/$(1).fail: $(MODEL_BUILD)/$(1).m
	rumur --threads 1 --deadlock-detection $($($(1).model).deadlock) --output $(MODEL_BUILD)/$(1).c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	rumur --version > $(MODEL_BUILD)/$(1).log
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) >> $(MODEL_BUILD)/$(1).log 2>&1; \
	  status=$$$$?; \
	  if [ $$$$status -ne 1 ] || ! grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | grep -qF '$($(1).expect)'; then \
	    echo "model: $(1) did not stop on: $($(1).expect) (status $$$$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1 > $$@
endef

$(foreach run,$(MODEL_PASS_VARIANTS) $(MODEL_FAIL),$(eval $(call model_copy,$(run))))
$(foreach run,$(MODEL_PASS_VARIANTS),$(eval $(call model_pass_variant,$(run))))
$(foreach run,$(MODEL_FAIL),$(eval $(call model_variant,$(run))))
