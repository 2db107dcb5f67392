module wde_data_buffer
  import wde_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // frame reads
  input  logic                       buffer_read_valid,
  input  logic [LINE_W-1:0]          buffer_read_line,
  output logic [255:0]               buffer_read_data,

  // line writes and merges from the realigner
  input  logic                       push_valid,
  input  logic [LINE_W-1:0]          push_line,
  input  logic [255:0]               push_data,
  input  logic                       push_merge,
  input  logic [4:0]                 push_first_lane,
  input  logic [4:0]                 push_last_lane,
  input  logic [SLOT_W-1:0]          push_slot,
  input  logic [FRAME_COUNTER_W-1:0] push_frame,
  output logic                       queue_room,
  input  logic [SLOTS-1:0]           write_guard,
  output logic                       queue_full,

  // bytes written into the buffer
  output logic                       landed_valid,
  output logic [SLOT_W-1:0]          landed_slot,
  output logic [FRAME_COUNTER_W-1:0] landed_frame,
  output logic [5:0]                 landed_bytes,

  // writes of the slot still queued
  output logic [SLOTS-1:0]           slot_pending
);

  // A write that loses its bank to a frame read slips a cycle, and the queue gets that cycle back only in a gap of
  // the completion port. From 24 slots up the port runs nearly full, so the queue is deeper there.
  localparam int DEPTH = SLOTS >= 24 ? 8 : 4;
  localparam int PTR_W = $clog2(DEPTH);

  // address stages, then bank register, SRAM, data register and output register
  localparam int READ_STAGES = BUFFER_READ_LATENCY - 4;

  // write queue
  logic [DEPTH-1:0]           entry_valid;
  logic [DEPTH-1:0]           entry_issued;
  logic [DEPTH-1:0]           entry_done;
  logic [LINE_W-1:0]          entry_line [DEPTH];
  logic [255:0]               entry_data [DEPTH];
  logic [DEPTH-1:0]           entry_merge;
  logic [4:0]                 entry_first [DEPTH];
  logic [4:0]                 entry_last [DEPTH];
  logic [SLOT_W-1:0]          entry_slot [DEPTH];
  logic [FRAME_COUNTER_W-1:0] entry_frame [DEPTH];
  logic [PTR_W-1:0]           head;
  logic [PTR_W-1:0]           issue;
  logic [PTR_W-1:0]           tail;
  logic [PTR_W:0]             count;
  logic [DEPTH-1:0]           entry_clk;

  // frame read addresses
  logic [READ_STAGES-1:0]     read_valid;
  logic [LINE_W-1:0]          read_line [READ_STAGES];

  // merge pipeline: read, SRAM access, merge, and a write held off by a frame read
  logic                       merge_read_valid;
  logic                       merge_access_valid;
  logic [LINE_W-1:0]          merge_access_line;
  logic [PTR_W-1:0]           merge_read_entry;
  logic [PTR_W-1:0]           merge_access_entry;
  logic [31:0]                merge_access_lanes;
  logic                       merge_valid;
  logic [7:0]                 merge_row;
  logic [7:0]                 held_row;
  logic [BANKS-1:0]           merge_bank;
  logic [PTR_W-1:0]           merge_entry;
  logic [DEPTH-1:0]           merge_entry_select;
  logic [31:0]                merge_lanes;
  logic                       held_valid;
  logic [BANKS-1:0]           held_bank;
  logic [PTR_W-1:0]           held_entry;
  logic [255:0]               merge_old;
  logic [255:0]               merge_new;
  logic [255:0]               merged;

  // bank registers
  logic [BANKS-1:0]           bank_enable;
  logic [BANKS-1:0]           bank_write;
  logic [BANKS-1:0]           bank_reading;
  logic [7:0]                 bank_addr [BANKS];
  logic [255:0]               write_data;
  logic                       write_clk;
  logic [127:0]               ram_lo_data [BANKS];
  logic [127:0]               ram_hi_data [BANKS];
  logic [BANKS-1:0]           frame_select_access;
  logic [BANKS-1:0]           frame_select_wait;
  logic [BANKS-1:0]           frame_select_data;
  logic                       out_clk;
  logic [255:0]               read_data;

  // schedule
  logic                       candidate_valid;
  logic [LINE_W-1:0]          candidate_line;
  logic [2:0]                 candidate_bank;
  logic                       candidate_merge;
  logic [BANKS-1:0]           frame_next;
  logic [BANKS-1:0]           frame_later;
  logic [BANKS-1:0]           merge_access_bank;
  logic                       merge_write_go;
  logic                       held_write_go;
  logic [BANKS-1:0]           write_bank;
  logic                       merge_clear;
  logic                       go_whole;
  logic                       go_merge;
  logic                       write_go;
  logic                       retire;
  logic [PTR_W-1:0]           landed_entry;

  function automatic logic [PTR_W-1:0] following(input logic [PTR_W-1:0] pointer);
    following = (pointer == PTR_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // a write waits while a frame of its slot that has given its lines back early may still read them
  assign candidate_valid = entry_valid[issue] & !entry_issued[issue] & !write_guard[entry_slot[issue]];
  assign candidate_line = entry_line[issue];
  assign candidate_bank = candidate_line[2:0];
  assign candidate_merge = entry_merge[issue];

  // frame reads in the next bank cycle and the one after
  always_comb begin
    frame_next = '0;
    frame_later = '0;
    merge_access_bank = '0;
    frame_next[read_line[READ_STAGES-1][2:0]] = read_valid[READ_STAGES-1];
    frame_later[read_line[READ_STAGES-2][2:0]] = read_valid[READ_STAGES-2];
    merge_access_bank[merge_access_line[2:0]] = merge_access_valid;
  end

  // merge writes, each in the first cycle that no frame read takes its bank
  assign merge_write_go = merge_valid & ((merge_bank & frame_next) == '0);
  assign held_write_go = held_valid & ((held_bank & frame_next) == '0);
  assign write_bank = (merge_write_go ? merge_bank : '0) | (held_write_go ? held_bank : '0);

  // a merge is issued only when the write data register is sure to be free for it: no merge read in the last
  // cycle, none held, and the merges in flight writing on time
  // the merge issued two cycles ago writes after this read, so it must not be of the same line
  assign merge_clear = !merge_read_valid & !held_valid
                     & !(merge_access_valid & ((merge_access_bank & frame_later) != '0))
                     & !(merge_valid & !merge_write_go)
                     & !(merge_access_valid & (merge_access_line == candidate_line));

  assign go_whole = candidate_valid & !candidate_merge & !merge_valid & !held_valid & !frame_next[candidate_bank];
  assign go_merge = candidate_valid & candidate_merge & merge_clear & !frame_next[candidate_bank] & !write_bank[candidate_bank];
  assign write_go = go_whole | merge_write_go | held_write_go;

  assign retire = entry_valid[head] & (entry_done[head] | (go_whole & (issue == head))
                | (merge_write_go & (merge_entry == head)) | (held_write_go & (held_entry == head)));

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_issued <= '0;
      entry_done <= '0;
      head <= '0;
      issue <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_valid && (tail == PTR_W'(i))) begin
          entry_valid[i] <= 1'b1;
          entry_issued[i] <= 1'b0;
          entry_done[i] <= 1'b0;
        end else begin
          if (retire && (head == PTR_W'(i))) begin
            entry_valid[i] <= 1'b0;
          end
          if ((go_whole || go_merge) && (issue == PTR_W'(i))) begin
            entry_issued[i] <= 1'b1;
          end
          if ((go_whole && (issue == PTR_W'(i))) || (merge_write_go && (merge_entry == PTR_W'(i)))
              || (held_write_go && (held_entry == PTR_W'(i)))) begin
            entry_done[i] <= 1'b1;
          end
        end
      end
      if (push_valid) begin
        tail <= following(tail);
      end
      if (go_whole || go_merge) begin
        issue <= following(issue);
      end
      if (retire) begin
        head <= following(head);
      end
      count <= count + (PTR_W + 1)'(push_valid) - (PTR_W + 1)'(retire);
    end
  end

  assign queue_room = count <= (PTR_W + 1)'(DEPTH - 2);
  assign queue_full = count == (PTR_W + 1)'(DEPTH);

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [LINE_W-1:0]          line;
    logic [255:0]               data;
    logic                       merge;
    logic [4:0]                 first_lane;
    logic [4:0]                 last_lane;
    logic [SLOT_W-1:0]          slot;
    logic [FRAME_COUNTER_W-1:0] frame;

    wde_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && (tail == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      line <= push_line;
      data <= push_data;
      merge <= push_merge;
      first_lane <= push_first_lane;
      last_lane <= push_last_lane;
      slot <= push_slot;
      frame <= push_frame;
    end

    assign entry_line[i] = line;
    assign entry_data[i] = data;
    assign entry_merge[i] = merge;
    assign entry_first[i] = first_lane;
    assign entry_last[i] = last_lane;
    assign entry_slot[i] = slot;
    assign entry_frame[i] = frame;
  end

  always_comb begin
    slot_pending = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        slot_pending[entry_slot[i]] = 1'b1;
      end
    end
  end

  // frame read addresses, delayed to give the read its fixed latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], buffer_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_line[0] <= buffer_read_line;
    for (int i = 1; i < READ_STAGES; i++) begin
      read_line[i] <= read_line[i-1];
    end
  end

  // merge pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_read_valid <= 1'b0;
      merge_access_valid <= 1'b0;
      merge_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      merge_read_valid <= go_merge;
      merge_access_valid <= merge_read_valid;
      merge_valid <= merge_access_valid;
      held_valid <= (merge_valid & !merge_write_go) | (held_valid & !held_write_go);
    end
  end

  // a merge's line stays in its queue entry until the merge retires
  assign merge_access_line = entry_line[merge_access_entry];
  assign merge_row = entry_line[merge_entry][LINE_W-1:3];
  assign held_row = entry_line[held_entry][LINE_W-1:3];
  assign held_bank = BANKS'(1) << entry_line[held_entry][2:0];

  always_ff @(posedge clk) begin
    merge_read_entry <= issue;
    merge_access_entry <= merge_read_entry;
    merge_bank <= BANKS'(1) << merge_access_line[2:0];
    merge_entry <= merge_access_entry;
    merge_entry_select <= DEPTH'(1) << merge_access_entry;
    merge_lanes <= merge_access_lanes;
    if (merge_valid && !merge_write_go) begin
      held_entry <= merge_entry;
    end
  end

  // lanes that the merge takes from its part, decoded a cycle ahead
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merge_access_lanes[lane] = (5'(lane) >= entry_first[merge_access_entry])
                               && (5'(lane) <= entry_last[merge_access_entry]);
    end
  end

  // old line of the merge, then the new bytes over it
  always_comb begin
    merge_old = '0;
    merge_new = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (merge_bank[b]) begin
        merge_old = merge_old | {ram_hi_data[b], ram_lo_data[b]};
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (merge_entry_select[i]) begin
        merge_new = merge_new | entry_data[i];
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (merge_lanes[lane]) begin
        merged[8*lane +: 8] = merge_new[8*lane +: 8];
      end else begin
        merged[8*lane +: 8] = merge_old[8*lane +: 8];
      end
    end
  end

  // write data broadcast, where a merged line stays while its write is held off
  wde_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (merge_valid | go_whole),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (merge_valid) begin
      write_data <= merged;
    end else begin
      write_data <= entry_data[issue];
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         use_frame;
    logic         use_merge_write;
    logic         use_whole;
    logic         use_merge_read;
    logic         read_clk;
    logic [127:0] ram_lo_out;
    logic [127:0] ram_hi_out;
    logic [127:0] lo_data;
    logic [127:0] hi_data;

    assign use_frame = frame_next[b];
    assign use_merge_write = write_bank[b];
    assign use_whole = go_whole && (candidate_bank == 3'(b));
    assign use_merge_read = go_merge && (candidate_bank == 3'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_reading[b] <= 1'b0;
        frame_select_access[b] <= 1'b0;
        frame_select_wait[b] <= 1'b0;
        frame_select_data[b] <= 1'b0;
      end else begin
        bank_enable[b] <= use_frame | use_merge_write | use_whole | use_merge_read;
        bank_write[b] <= !use_frame & (use_merge_write | use_whole);
        bank_reading[b] <= bank_enable[b] & !bank_write[b];
        frame_select_access[b] <= use_frame;
        frame_select_wait[b] <= frame_select_access[b];
        frame_select_data[b] <= frame_select_wait[b];
      end
    end

    always_ff @(posedge clk) begin
      if (use_frame) begin
        bank_addr[b] <= read_line[READ_STAGES-1][LINE_W-1:3];
      end else if (use_merge_write) begin
        bank_addr[b] <= held_valid ? held_row : merge_row;
      end else begin
        bank_addr[b] <= candidate_line[LINE_W-1:3];
      end
    end

    wde_sram_256x128 u_ram_lo (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (write_data[127:0]),
      .rdata  (ram_lo_out)
    );

    wde_sram_256x128 u_ram_hi (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (write_data[255:128]),
      .rdata  (ram_hi_out)
    );

    // the data register loads only after a read of its bank
    wde_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (bank_reading[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      lo_data <= ram_lo_out;
      hi_data <= ram_hi_out;
    end

    assign ram_lo_data[b] = lo_data;
    assign ram_hi_data[b] = hi_data;
  end

  // read mux to the frame builder, into the output register near the middle
  always_comb begin
    read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (frame_select_data[b]) begin
        read_data = read_data | {ram_hi_data[b], ram_lo_data[b]};
      end
    end
  end

  wde_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (frame_select_data != '0),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    buffer_read_data <= read_data;
  end

  // landed bytes, in the cycle in which the write reaches the SRAM
  always_comb begin
    if (held_write_go) begin
      landed_entry = held_entry;
    end else if (merge_write_go) begin
      landed_entry = merge_entry;
    end else begin
      landed_entry = issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    landed_slot <= entry_slot[landed_entry];
    landed_frame <= entry_frame[landed_entry];
    landed_bytes <= 6'(entry_last[landed_entry]) - 6'(entry_first[landed_entry]) + 6'd1;
  end

  // the invariants hold from the unit's first reset on, not in a random power-up state
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // queue invariants
  a_no_overflow: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(push_valid && queue_full));
  a_one_write: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen)
    $onehot0({go_whole, merge_write_go, held_write_go}));
  a_no_merge_behind_hold: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(held_valid && merge_valid));

endmodule
