`verilator_config
// the package serves both halves, so a unit linted alone leaves some of its values unused
lint_off -rule UNUSEDPARAM -file "*/wde_pkg.sv"
// unused outputs of the lowest-set-bit picker (index or one-hot) are left open where only the other is needed
lint_off -rule PINCONNECTEMPTY -file "*/wde_frame_pick.sv"
lint_off -rule PINCONNECTEMPTY -file "*/wde_slot_table.sv"
// a queue entry uses 90 of the 128 bits of its SRAM word
lint_off -rule UNUSEDSIGNAL -file "*/wde_xrdy_queue.sv" -match "*ram_rdata*"
// SRAM words are wider than the fields stored in them: tag records use 51 of 64 bits, descriptor lengths 24 of 64
lint_off -rule UNUSEDSIGNAL -file "*/wde_tag_table.sv" -match "*ram_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*/wde_walker.sv" -match "*ram_hi_out*"
// a region of 64 or 128 lines needs six or seven bits of the frame start line
lint_off -rule UNUSEDSIGNAL -file "*/wde_frame_build.sv" -match "*frame_start_line*"
// at SLOTS = 32 a slot counts with one counter and ignores the frame number of a landing
lint_off -rule UNUSEDSIGNAL -file "*/wde_frame_build.sv" -match "*land_frame*"
// bits 1:0 of the register byte address are ignored
lint_off -rule UNUSEDSIGNAL -file "*/wde_reg_if.sv" -match "*reg_addr*"
// no register uses write data bits 31:24
lint_off -rule UNUSEDSIGNAL -file "*/hempstead_wde.sv" -match "*reg_wdata*"
// scan chains are stitched in the layout flow, after which scan_in drives them
lint_off -rule UNUSEDSIGNAL -file "*/hempstead_wde.sv" -match "*scan_in*"
// the slot table keeps its own copy of the walker record's exchange for aborts
lint_off -rule UNUSEDSIGNAL -file "*/hempstead_wde.sv" -match "*walker_abort_xid*"
// the walker queues host reads only where a region holds one frame
lint_off -rule UNUSEDSIGNAL -file "*/wde_tag_table.sv" -match "*queued_*"
