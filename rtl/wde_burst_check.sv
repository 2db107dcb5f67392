module wde_burst_check
  import wde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              clock_request,
  output logic              sweep_done,

  // transfer-ready at the queue head, held until taken
  input  logic              xrdy_valid,
  input  logic [XID_W-1:0]  xrdy_xid,
  input  logic [15:0]       xrdy_rx_id,
  input  logic [31:0]       xrdy_offset,
  input  logic [31:0]       xrdy_length,
  output logic              xrdy_take,

  // context record from the intake, held until taken
  input  logic              ctx_valid,
  input  logic              ctx_first,
  input  logic [XID_W-1:0]  ctx_xid,
  input  logic [127:0]      ctx_record,
  output logic              ctx_take,

  // walk position write-back
  input  logic              walkback_valid,
  input  logic [XID_W-1:0]  walkback_xid,
  input  logic [12:0]       walkback_index,
  input  logic [23:0]       walkback_offset,
  output logic              walkback_ready,

  // burst end from the frame builder
  input  logic              end_valid,
  input  logic [XID_W-1:0]  end_xid,
  input  logic              end_close,
  input  logic              end_aborted,
  input  logic              end_by_port,
  output logic              end_take,

  // walker abort from the slot table
  input  logic              abort_valid,
  input  logic [XID_W-1:0]  abort_xid,
  input  logic              abort_by_port,
  output logic              abort_take,

  // free walker record
  input  logic              free_valid,
  input  logic [SLOT_W-1:0] free_slot,

  input  logic [3:0]        port_abort,

  // burst start
  output logic              burst_valid,
  output logic [SLOT_W-1:0] burst_slot,
  output logic [XID_W-1:0]  burst_xid,
  output logic [15:0]       burst_rx_id,
  output logic [23:0]       burst_d_id,
  output logic [1:0]        burst_port,
  output logic [23:0]       burst_offset,
  output logic [23:0]       burst_length,
  output logic [59:0]       burst_sgl_ptr,
  output logic [12:0]       burst_walk_index,
  output logic [23:0]       burst_walk_offset,
  output logic              burst_ends_exchange,

  // violation report
  output logic              log_valid,
  output logic [3:0]        log_code,
  output logic [XID_W-1:0]  log_id,
  output logic [31:0]       log_offset
);

  typedef enum logic [2:0] {
    OP_XRDY,
    OP_CTX,
    OP_WALK,
    OP_END,
    OP_ABORT
  } op_t;

  // context store, four banks by xid[9:8]
  // a record is written straight from the intake's register, which holds it until the edge after the write
  logic [7:0]   sram_addr;
  logic [3:0]   record_enable;
  logic [3:0]   state_enable;
  logic         sram_write;
  logic [63:0]  state_wdata;
  logic [127:0] record_rdata [4];
  logic [63:0]  state_rdata [4];
  logic [117:0] record_q;
  logic [63:0]  state_q;
  logic         record_capture;
  logic         state_capture;

  for (genvar k = 0; k < 4; k++) begin : g_ctx
    wde_sram_256x128 u_record (
      .clk    (clk),
      .enable (record_enable[k]),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (ctx_record),
      .rdata  (record_rdata[k])
    );

    wde_sram_256x64 u_state (
      .clk    (clk),
      .enable (state_enable[k]),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (state_wdata),
      .rdata  (state_rdata[k])
    );
  end

  // init sweep
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // operation stages
  logic       stage1;
  logic       stage2;
  logic       stage3;
  logic       stage4;
  op_t        op;
  logic [XID_W-1:0] op_xid;
  logic [1:0] op_bank;
  logic       op_close;
  logic       op_aborted;
  logic       op_by_port;
  logic       idle;
  logic       proceed;

  assign idle = sweep_done && !stage1 && !stage2 && !stage3 && !stage4;

  // burst end, registered here because the frame builder lies at the other end of the band
  // The copy drops with the take and the frame builder's request a cycle later, so a request is never seen twice.
  // The end is taken in the cycle after its grant, so the next end is held by the time the engine is idle again
  // and a row of ends is served back to back, ahead of every record and transfer-ready.
  logic             end_held;
  logic [XID_W-1:0] end_held_xid;
  logic             end_held_close;
  logic             end_held_aborted;
  logic             end_held_by_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_held <= 1'b0;
    end else begin
      end_held <= end_valid && !end_take;
    end
  end

  always_ff @(posedge clk) begin
    end_held_xid <= end_xid;
    end_held_close <= end_close;
    end_held_aborted <= end_aborted;
    end_held_by_port <= end_by_port;
  end

  // write-backs first, then walker aborts and burst ends, then records and transfer-readies in turn
  logic slot_ok;
  logic ctx_ok;
  logic xrdy_ok;
  logic ctx_turn;
  logic grant;
  op_t  grant_op;
  logic [XID_W-1:0] grant_xid;

  // the slot table's free slot leaves out the bursts of the last three cycles
  logic [1:0] burst_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_recent <= '0;
    end else begin
      burst_recent <= {burst_recent[0], burst_valid};
    end
  end

  assign slot_ok = free_valid && !burst_valid && burst_recent == '0;
  assign ctx_ok = ctx_valid && (!ctx_first || slot_ok);
  assign xrdy_ok = xrdy_valid && slot_ok;

  always_comb begin
    grant = idle;
    grant_op = OP_XRDY;
    grant_xid = xrdy_xid;
    if (walkback_valid) begin
      grant_op = OP_WALK;
      grant_xid = walkback_xid;
    end else if (abort_valid) begin
      grant_op = OP_ABORT;
      grant_xid = abort_xid;
    end else if (end_held) begin
      grant_op = OP_END;
      grant_xid = end_held_xid;
    end else if (ctx_ok && (ctx_turn || !xrdy_ok)) begin
      grant_op = OP_CTX;
      grant_xid = ctx_xid;
    end else if (!xrdy_ok) begin
      grant = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      ctx_turn <= 1'b0;
    end else begin
      stage1 <= grant;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3 || (stage4 && !proceed);
      if (grant && grant_op == OP_CTX) begin
        ctx_turn <= 1'b0;
      end else if (grant && grant_op == OP_XRDY) begin
        ctx_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      op <= grant_op;
      op_xid <= grant_xid;
      op_bank <= grant_xid[9:8];
      op_close <= end_held_close;
      op_aborted <= end_held_aborted;
      op_by_port <= end_held_by_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_take <= 1'b0;
    end else begin
      end_take <= grant && grant_op == OP_END;
    end
  end

  // read returns, one capture register for the four banks, with the bank chosen from a register
  assign state_capture = stage2;
  assign record_capture = stage2 && op == OP_XRDY;

  always_ff @(posedge clk) begin
    if (record_capture) begin
      record_q <= {record_rdata[op_bank][127:44], record_rdata[op_bank][35:2]};
    end
    if (state_capture) begin
      state_q <= state_rdata[op_bank];
    end
  end

  // operands that need no context
  logic [32:0] xrdy_end;
  logic        length_zero;
  logic [23:0] data_length;
  logic [16:0] first_bytes;
  logic        first_ends;
  logic [23:0] first_length;

  assign data_length = ctx_record[67:44];
  assign first_bytes = {ctx_record[43:36], 9'd0};

  always_ff @(posedge clk) begin
    if (stage1) begin
      xrdy_end <= 33'(xrdy_offset) + 33'(xrdy_length);
      length_zero <= xrdy_length == '0;
      first_ends <= 24'(first_bytes) >= data_length;
    end
    if (stage2) begin
      first_length <= first_ends ? data_length : 24'(first_bytes);
    end
  end

  // a <= b over 40 bits, as eight 5-bit compares joined by a tree, which maps to far fewer levels than one chain
  function automatic logic at_most(input logic [39:0] a, input logic [39:0] b);
    logic [7:0] less;
    logic [7:0] equal;
    for (int c = 0; c < 8; c++) begin
      less[c] = a[5*c +: 5] < b[5*c +: 5];
      equal[c] = a[5*c +: 5] == b[5*c +: 5];
    end
    for (int width = 1; width < 8; width = width * 2) begin
      for (int c = 0; c + width < 8; c = c + 2 * width) begin
        less[c] = less[c+width] || (equal[c+width] && less[c]);
        equal[c] = equal[c+width] && equal[c];
      end
    end
    return less[0] || equal[0];
  endfunction

  // checks against the context
  logic [63:0]  state;
  logic [117:0] stored;
  logic [59:0]  record_sgl_ptr;
  logic [23:0]  record_length;
  logic [7:0]   record_max_burst;
  logic [23:0]  record_d_id;
  logic [1:0]   record_port;
  logic         is_open;
  logic         is_active;
  logic         port_aborted;
  logic         offset_ok;
  logic         length_ok;
  logic         end_ok;
  logic         ends_exchange;

  assign state = state_q;
  assign stored = record_q;
  assign record_sgl_ptr = stored[117:58];
  assign record_length = stored[57:34];
  assign record_max_burst = stored[33:26];
  assign record_d_id = stored[25:2];
  assign record_port = stored[1:0];

  always_ff @(posedge clk) begin
    if (stage3) begin
      is_open <= state[61];
      is_active <= state[62];
      port_aborted <= op == OP_XRDY ? port_abort[record_port] : port_abort[ctx_record[3:2]];
      offset_ok <= xrdy_offset == {8'd0, state[23:0]};
      length_ok <= record_max_burst == '0 || at_most(40'(xrdy_length), 40'({record_max_burst, 9'd0}));
      end_ok <= at_most(40'(xrdy_end), 40'(record_length));
      ends_exchange <= xrdy_end == {9'd0, record_length};
    end
  end

  // decision
  logic [3:0]  xrdy_code;
  logic        xrdy_pass;
  logic        first_go;
  logic        make_burst;
  logic        write_state;
  logic        write_record;
  logic [63:0] new_state;
  logic        report;
  logic [3:0]  report_code;

  always_comb begin
    if (!is_open) begin
      xrdy_code = 4'd1;
    end else if (is_active) begin
      xrdy_code = 4'd2;
    end else if (port_aborted) begin
      xrdy_code = 4'd7;
    end else if (length_zero) begin
      xrdy_code = 4'd6;
    end else if (!offset_ok) begin
      xrdy_code = 4'd3;
    end else if (!length_ok) begin
      xrdy_code = 4'd4;
    end else if (!end_ok) begin
      xrdy_code = 4'd5;
    end else begin
      xrdy_code = 4'd0;
    end
  end

  assign xrdy_pass = xrdy_code == 4'd0;
  assign first_go = ctx_first && !port_aborted;

  always_comb begin
    make_burst = 1'b0;
    write_state = 1'b0;
    write_record = 1'b0;
    report = 1'b0;
    report_code = 4'd0;
    new_state = state;
    case (op)
      OP_XRDY: begin
        make_burst = xrdy_pass;
        write_state = xrdy_pass;
        report = !xrdy_pass;
        report_code = xrdy_code;
        new_state[23:0] = xrdy_end[23:0];
        new_state[62] = 1'b1;
      end
      OP_CTX: begin
        make_burst = !is_active && first_go;
        write_state = !is_active;
        write_record = !is_active;
        report = is_active;
        report_code = 4'd8;
        new_state = '0;
        new_state[23:0] = first_go ? first_length : 24'd0;
        new_state[61] = 1'b1;
        new_state[62] = first_go;
      end
      OP_WALK: begin
        write_state = is_active;
        new_state[36:24] = walkback_index;
        new_state[60:37] = walkback_offset;
      end
      OP_END: begin
        write_state = 1'b1;
        report = op_aborted;
        report_code = op_by_port ? 4'd11 : 4'd9;
        new_state[61] = is_open && !op_close;
        new_state[62] = 1'b0;
      end
      default: begin
        write_state = 1'b1;
        report = 1'b1;
        report_code = abort_by_port ? 4'd11 : 4'd9;
        new_state[61] = 1'b0;
        new_state[62] = 1'b0;
      end
    endcase
  end

  // a burst needs a free walker record, which the choice above already made sure of
  assign proceed = !make_burst || free_valid;

  logic finish;

  assign finish = stage4 && proceed;
  assign xrdy_take = finish && op == OP_XRDY;
  assign ctx_take = finish && op == OP_CTX;
  assign walkback_ready = finish && op == OP_WALK;
  assign abort_take = finish && op == OP_ABORT;

  // store inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_enable <= '0;
      state_enable <= '0;
      sram_write <= 1'b0;
    end else if (!sweep_done) begin
      record_enable <= '0;
      state_enable <= 4'hf;
      sram_write <= 1'b1;
    end else if (grant) begin
      record_enable <= grant_op == OP_XRDY ? 4'(1) << grant_xid[9:8] : 4'd0;
      state_enable <= 4'(1) << grant_xid[9:8];
      sram_write <= 1'b0;
    end else if (finish) begin
      record_enable <= write_record ? 4'(1) << op_bank : 4'd0;
      state_enable <= write_state ? 4'(1) << op_bank : 4'd0;
      sram_write <= 1'b1;
    end else begin
      record_enable <= '0;
      state_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sweep_done) begin
      sram_addr <= sweep_row;
      state_wdata <= '0;
    end else if (grant) begin
      sram_addr <= grant_xid[7:0];
    end else if (finish) begin
      state_wdata <= new_state;
    end
  end

  // burst start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else begin
      burst_valid <= finish && make_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (finish && make_burst) begin
      burst_slot <= free_slot;
      burst_xid <= op_xid;
      if (op == OP_XRDY) begin
        burst_rx_id <= xrdy_rx_id;
        burst_d_id <= record_d_id;
        burst_port <= record_port;
        burst_offset <= xrdy_offset[23:0];
        burst_length <= xrdy_length[23:0];
        burst_sgl_ptr <= record_sgl_ptr;
        burst_walk_index <= state[36:24];
        burst_walk_offset <= state[60:37];
        burst_ends_exchange <= ends_exchange;
      end else begin
        burst_rx_id <= 16'hffff;
        burst_d_id <= ctx_record[27:4];
        burst_port <= ctx_record[3:2];
        burst_offset <= '0;
        burst_length <= first_length;
        burst_sgl_ptr <= ctx_record[127:68];
        burst_walk_index <= '0;
        burst_walk_offset <= '0;
        burst_ends_exchange <= first_ends;
      end
    end
  end

  // violation report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= finish && report;
    end
  end

  always_ff @(posedge clk) begin
    if (finish && report) begin
      log_code <= report_code;
      log_id <= op_xid;
      log_offset <= op == OP_XRDY ? xrdy_offset : 32'd0;
    end
  end

  assign clock_request = !rst_n || !sweep_done || stage1 || stage2 || stage3 || stage4 || xrdy_valid || ctx_valid
                         || walkback_valid || end_valid || end_held || abort_valid || burst_valid || |burst_recent
                         || log_valid || |record_enable || |state_enable;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stage4 && !proceed)) else $error("burst waits for a walker record at the decision");
    end
  end

endmodule
