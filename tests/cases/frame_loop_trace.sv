// Trace of a slot's frame loop, a second top beside hempstead_wde_tb, for make loop-trace.
// It prints one line for each event that the loop analysis (model/frame_loop_trace.py) reads:
//   RD  cycle tag slot sgl bytes   host read handshake, with the slot and kind from the walker's tag record
//   CS  cycle tag                  first beat of a completion accepted
//   CE  cycle tag                  last beat of a completion accepted
//   WR  cycle slot lines           window release to the walker
//   FS  cycle slot                 frame record start (a new burst in the slot)
//   EL  cycle mask                 the frame builder's eligible slots, when they change
//   PK  cycle slot                 pick
//   SOF cycle xid                  header beat on the frame stream
//   EOF cycle                      last beat of a frame
//   LAT latency                    the host model's read latency, once
// Cycles are the testbench's clk count. Only handshakes after the testbench judges outputs are traced.
module frame_loop_trace;
  import wde_pkg::*;

  localparam int REC_SLOT = 1;

  int tag_slot [TAGS];
  bit tag_sgl [TAGS];
  bit tag_open [TAGS];
  logic [SLOTS-1:0] eligible_q = '0;
  bit latency_shown = 1'b0;

  initial begin
    for (int t = 0; t < TAGS; t++) begin
      tag_slot[t] = -1;
      tag_sgl[t] = 1'b0;
      tag_open[t] = 1'b0;
    end
  end

  always @(posedge hempstead_wde_tb.clk) begin
    longint unsigned now;
    now = hempstead_wde_tb.cycle + 1;
    if (hempstead_wde_tb.dut.u_walker.tag_write_valid) begin
      tag_slot[hempstead_wde_tb.dut.u_walker.tag_write_tag] = int'(hempstead_wde_tb.dut.u_walker.tag_write_record[REC_SLOT +: SLOT_W]);
      tag_sgl[hempstead_wde_tb.dut.u_walker.tag_write_tag] = hempstead_wde_tb.dut.u_walker.tag_write_record[0];
    end
    if (hempstead_wde_tb.outputs_judged) begin
      if (!latency_shown) begin
        $display("TRACE LAT %0d", hempstead_wde_tb.host_latency);
        latency_shown = 1'b1;
      end
      if (hempstead_wde_tb.host_rd_valid && hempstead_wde_tb.host_rd_ready) begin
        $display("TRACE RD %0d %0d %0d %0d %0d", now, hempstead_wde_tb.host_rd_tag, tag_slot[hempstead_wde_tb.host_rd_tag],
                 tag_sgl[hempstead_wde_tb.host_rd_tag], hempstead_wde_tb.host_rd_len == 0 ? 1024 : int'(hempstead_wde_tb.host_rd_len));
      end
      if (hempstead_wde_tb.host_cpl_valid && hempstead_wde_tb.host_cpl_ready) begin
        if (!tag_open[hempstead_wde_tb.host_cpl_tag]) $display("TRACE CS %0d %0d", now, hempstead_wde_tb.host_cpl_tag);
        tag_open[hempstead_wde_tb.host_cpl_tag] = !hempstead_wde_tb.host_cpl_last;
        if (hempstead_wde_tb.host_cpl_last) $display("TRACE CE %0d %0d", now, hempstead_wde_tb.host_cpl_tag);
      end
      if (hempstead_wde_tb.dut.u_frame_build.window_release_valid)
        $display("TRACE WR %0d %0d %0d", now, hempstead_wde_tb.dut.u_frame_build.window_release_slot,
                 hempstead_wde_tb.dut.u_frame_build.window_release_lines);
      if (hempstead_wde_tb.dut.u_walker.frame_start_valid)
        $display("TRACE FS %0d %0d", now, hempstead_wde_tb.dut.u_walker.frame_start_slot);
      if (hempstead_wde_tb.dut.u_frame_build.eligible != eligible_q)
        $display("TRACE EL %0d %0h", now, hempstead_wde_tb.dut.u_frame_build.eligible);
      if (hempstead_wde_tb.dut.u_frame_pick.pick_valid)
        $display("TRACE PK %0d %0d", now, hempstead_wde_tb.dut.u_frame_pick.pick_slot);
      if (hempstead_wde_tb.port_frame_valid && hempstead_wde_tb.port_frame_ready && hempstead_wde_tb.port_frame_sof)
        $display("TRACE SOF %0d %0d", now, {hempstead_wde_tb.port_frame_data[135:128], hempstead_wde_tb.port_frame_data[143:136]});
      if (hempstead_wde_tb.port_frame_valid && hempstead_wde_tb.port_frame_ready && hempstead_wde_tb.port_frame_eof)
        $display("TRACE EOF %0d", now);
    end
    eligible_q = hempstead_wde_tb.dut.u_frame_build.eligible;
  end
endmodule
