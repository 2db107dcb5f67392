module wde_cpl_realign
  import wde_pkg::*;
#(
  parameter int RECORD_W = 51
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // completions
  input  logic                       host_cpl_valid,
  output logic                       host_cpl_ready,
  input  logic [TAG_W-1:0]           host_cpl_tag,
  input  logic [255:0]               host_cpl_data,
  input  logic                       host_cpl_last,
  input  logic                       host_cpl_error,

  // tag table
  output logic                       lookup_valid,
  output logic [TAG_W-1:0]           lookup_tag,
  input  logic                       tag_write_blocked,
  input  logic                       record_valid,
  input  logic [RECORD_W-1:0]        record_data,
  input  logic                       record_known,
  output logic                       free_valid,
  output logic [TAG_W-1:0]           free_tag,

  // line writes and merges
  output logic                       push_valid,
  output logic [LINE_W-1:0]          push_line,
  output logic [255:0]               push_data,
  output logic                       push_merge,
  output logic [4:0]                 push_first_lane,
  output logic [4:0]                 push_last_lane,
  output logic [SLOT_W-1:0]          push_slot,
  output logic [FRAME_COUNTER_W-1:0] push_frame,
  input  logic                       queue_room,
  input  logic                       queue_full,

  // descriptor store
  output logic                       desc_write_lo,
  output logic                       desc_write_hi,
  output logic [SLOT_W-1:0]          desc_write_slot,
  output logic [4:0]                 desc_write_index,
  output logic [175:0]               desc_write_data,

  // completion ends
  output logic                       cpl_end_valid,
  output logic [SLOT_W-1:0]          cpl_end_slot,
  output logic                       cpl_end_sgl,
  output logic                       cpl_end_error,
  output logic [4:0]                 cpl_end_entries,
  output logic                       draining,

  // bytes of a data read leave the in-flight count at its last beat
  output logic                       flight_end_valid,
  output logic [SLOT_W-1:0]          flight_end_slot,
  output logic [9:0]                 flight_end_bytes,

  // reports
  output logic                       unknown_tag_valid,
  output logic [TAG_W-1:0]           unknown_tag,
  output logic                       cpl_error_seen
);

  // tag record fields, as the walker writes them
  localparam int REC_SGL = 0;
  localparam int REC_SLOT = 1;
  localparam int REC_LINE = 6;
  localparam int REC_FIRST = 17;
  localparam int REC_ROTATE = 22;
  localparam int REC_LAST = 27;
  localparam int REC_LINES = 32;
  localparam int REC_LENGTH = 37;
  localparam int REC_FRAME = 47;
  localparam int REC_SHARED = 49;
  localparam int REC_AHEAD = 50;
  localparam int REC_INDEX = 6;
  localparam int REC_ENTRIES = 11;
  localparam int REC_HALF = 16;
  localparam int REC_W = RECORD_W;

  localparam int DRAIN_W = $clog2(DRAIN_CYCLES + 1);

  // handshake state
  logic                       ready;
  logic                       expect_first;
  logic [DRAIN_W-1:0]         drain_count;
  logic                       accepted;
  logic                       ready_next;
  logic                       expect_first_next;

  // input register
  logic                       in_valid;
  logic                       in_first;
  logic                       in_last;
  logic                       in_error;
  logic                       in_drain;
  logic [TAG_W-1:0]           in_tag;
  logic [255:0]               in_data;
  logic                       in_clk;

  // middle register, while the tag record is read
  logic                       mid_valid;
  logic                       mid_first;
  logic                       mid_last;
  logic                       mid_error;
  logic                       mid_drain;
  logic [TAG_W-1:0]           mid_tag;
  logic [255:0]               mid_data;
  logic                       mid_load;
  logic                       mid_clk;

  // processing register
  logic                       beat_valid;
  logic                       beat_first;
  logic                       beat_last;
  logic                       beat_error;
  logic                       beat_drain;
  logic [TAG_W-1:0]           beat_tag;
  logic [255:0]               beat_data;
  logic                       beat_load;
  logic                       beat_go;
  logic                       beat_clk;

  // records that arrived before their first beat was processed
  logic [1:0]                 held_count;
  logic [1:0]                 held_slot;
  logic [REC_W:0]             held_record [3];
  logic [REC_W:0]             record;
  logic                       held_push;
  logic                       held_pop;
  logic [1:0]                 held_count_next;
  logic                       rotate_kept;
  logic                       rotate_held;
  logic [4:0]                 rotate;

  // in-flight return
  logic                       last_taken;
  logic                       last_accepted;
  logic [1:0]                 lasts_waiting;
  logic                       tail_valid;
  logic                       tail_data;
  logic [SLOT_W-1:0]          tail_slot;
  logic [9:0]                 tail_bytes;
  logic                       record_data_read;
  logic                       return_now;
  logic                       return_from_record;

  // state of the completion in progress
  logic                       cpl_sgl;
  logic [SLOT_W-1:0]          cpl_slot;
  logic                       cpl_known;
  logic                       cpl_drain;
  logic                       cpl_discard;
  logic                       cpl_error;
  logic [LINE_W-1:0]          cpl_line;
  logic [LINE_W-1:0]          cpl_base;
  logic [LINE_W-1:0]          cpl_limit;
  logic                       cpl_first_pending;
  logic [4:0]                 cpl_lines;
  logic [4:0]                 cpl_first_lane;
  logic [4:0]                 cpl_rotate;
  logic [4:0]                 cpl_last_lane;
  logic                       cpl_shared;
  logic [FRAME_COUNTER_W-1:0] cpl_frame;
  logic [4:0]                 cpl_index;
  logic [4:0]                 cpl_entries_left;
  logic [4:0]                 cpl_entries;
  logic                       flush;
  logic [255:0]               carry_data;
  logic                       carry_clk;

  // parameters for the beat being processed
  logic                       p_sgl;
  logic [SLOT_W-1:0]          p_slot;
  logic                       p_known;
  logic                       p_drain;
  logic                       p_discard;
  logic                       p_error;
  logic                       p_first_pending;
  logic [4:0]                 p_lines;
  logic [4:0]                 p_first_lane;
  logic [4:0]                 p_rotate;
  logic [4:0]                 p_last_lane;
  logic                       p_shared;
  logic                       p_ahead;
  logic [FRAME_COUNTER_W-1:0] p_frame;
  logic [4:0]                 p_index;
  logic [4:0]                 p_entries_left;
  logic [4:0]                 p_entries;
  logic [LINE_W-1:0]          p_line;
  logic [LINE_W-1:0]          region_base;

  logic                       flush_go;
  logic                       data_go;
  logic                       sgl_go;
  logic                       emit;
  logic [4:0]                 lines_after;
  logic                       flush_needed;
  logic                       flush_next;
  logic [255:0]               rotated;
  logic [255:0]               line_data;
  logic [31:0]                carry_lanes;
  logic                       entry_lo;
  logic                       entry_hi;
  logic                       end_now;

  // accept
  assign accepted = host_cpl_valid & ready;
  assign host_cpl_ready = ready;
  assign lookup_valid = host_cpl_valid & ready & expect_first;
  assign lookup_tag = host_cpl_tag;
  assign draining = drain_count != '0;

  // a beat is taken only when the queue can hold the lines of every beat already in the pipeline, so that a
  // registered ready never drops a beat
  // ready also falls for a cycle when a first beat holds off a tag record write and another first beat could
  // follow, so that the write goes before the next lookup
  assign flush_next = (data_go & flush_needed) | (flush & !flush_go);
  assign ready_next = queue_room & !flush_next & !(tag_write_blocked & expect_first_next);
  assign expect_first_next = accepted ? host_cpl_last : expect_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      expect_first <= 1'b1;
      drain_count <= DRAIN_W'(DRAIN_CYCLES);
    end else begin
      ready <= ready_next;
      expect_first <= expect_first_next;
      if (draining) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accepted | (in_valid & !mid_load);
    end
  end

  wde_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_first <= expect_first;
    in_last <= host_cpl_last;
    in_error <= host_cpl_error;
    in_drain <= draining;
    in_tag <= host_cpl_tag;
    in_data <= host_cpl_data;
  end

  // pipeline moves
  assign beat_go = beat_valid & !flush & !queue_full;
  assign beat_load = mid_valid & (!beat_valid | beat_go);
  assign mid_load = in_valid & (!mid_valid | beat_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      mid_valid <= mid_load | (mid_valid & !beat_load);
      beat_valid <= beat_load | (beat_valid & !beat_go);
    end
  end

  // middle register
  wde_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (mid_load),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_first <= in_first;
    mid_last <= in_last;
    mid_error <= in_error;
    mid_drain <= in_drain;
    mid_tag <= in_tag;
    mid_data <= in_data;
  end

  wde_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= mid_first;
    beat_last <= mid_last;
    beat_error <= mid_error;
    beat_drain <= mid_drain;
    beat_tag <= mid_tag;
    beat_data <= mid_data;
  end

  // record of the first beat: held, or straight from the tag table
  assign record = (held_count != 2'd0) ? held_record[0] : {record_known, record_data[REC_W-1:0]};
  assign held_pop = beat_go & beat_first & (held_count != 2'd0);
  assign held_push = record_valid & !(beat_go & beat_first & (held_count == 2'd0));

  assign held_count_next = held_count + 2'(held_push) - 2'(held_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
    end else begin
      held_count <= held_count_next;
    end
  end

  // the rotation fans out to every lane, so its source is chosen a cycle ahead: the completion state for a
  // later beat, else the oldest held record, else the record that arrives with the beat
  always_ff @(posedge clk) begin
    if (beat_load) begin
      rotate_kept <= !mid_first;
      rotate_held <= mid_first & (held_count_next != 2'd0);
    end else begin
      rotate_kept <= !beat_first;
      rotate_held <= beat_first & (held_count_next != 2'd0);
    end
  end

  always_comb begin
    if (rotate_kept) begin
      rotate = cpl_rotate;
    end else if (rotate_held) begin
      rotate = held_record[0][REC_ROTATE +: 5];
    end else begin
      rotate = record_data[REC_ROTATE +: 5];
    end
  end

  // the three beat registers can hold three first beats, so up to three records wait, oldest first
  assign held_slot = held_count - 2'(held_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (held_push && (held_slot == 2'(i))) begin
        held_record[i] <= {record_known, record_data[REC_W-1:0]};
      end else if (held_pop && (i < 2)) begin
        held_record[i] <= held_record[i+1];
      end
    end
  end

  // parameters: from the record at a first beat, else from the completion state
  assign region_base = LINE_W'(record[REC_SLOT +: SLOT_W]) * LINE_W'(REGION_LINES);

  always_comb begin
    if (beat_first) begin
      p_sgl = record[REC_SGL];
      p_slot = record[REC_SLOT +: SLOT_W];
      p_known = record[REC_W];
      p_drain = beat_drain;
      p_discard = beat_drain | !record[REC_W] | beat_error;
      p_error = beat_error;
      p_first_pending = 1'b1;
      p_lines = record[REC_LINES +: 5];
      p_first_lane = record[REC_FIRST +: 5];
      p_rotate = rotate;
      p_last_lane = record[REC_LAST +: 5];
      p_shared = record[REC_SHARED];
      p_ahead = record[REC_AHEAD];
      p_frame = record[REC_FRAME +: FRAME_COUNTER_W];
      p_index = record[REC_INDEX +: 5] - 5'(record[REC_HALF]);
      p_entries_left = record[REC_ENTRIES +: 5];
      p_entries = record[REC_ENTRIES +: 5];
      p_line = record[REC_LINE +: LINE_W];
    end else begin
      p_sgl = cpl_sgl;
      p_slot = cpl_slot;
      p_known = cpl_known;
      p_drain = cpl_drain;
      p_discard = cpl_discard | beat_error;
      p_error = cpl_error | beat_error;
      p_first_pending = cpl_first_pending;
      p_lines = cpl_lines;
      p_first_lane = cpl_first_lane;
      p_rotate = rotate;
      p_last_lane = cpl_last_lane;
      p_shared = cpl_shared;
      p_ahead = 1'b0;
      p_frame = cpl_frame;
      p_index = cpl_index;
      p_entries_left = cpl_entries_left;
      p_entries = cpl_entries;
      p_line = (cpl_line == cpl_limit) ? cpl_base : cpl_line;
    end
  end

  assign flush_go = flush & !queue_full;
  assign data_go = beat_go & !p_sgl & !p_discard;
  assign sgl_go = beat_go & p_sgl & !p_discard;

  // rotate host lanes into buffer lanes
  always_comb begin
    rotated = beat_data;
    if (p_rotate[0]) begin
      rotated = {rotated[247:0], rotated[255:248]};
    end
    if (p_rotate[1]) begin
      rotated = {rotated[239:0], rotated[255:240]};
    end
    if (p_rotate[2]) begin
      rotated = {rotated[223:0], rotated[255:224]};
    end
    if (p_rotate[3]) begin
      rotated = {rotated[191:0], rotated[255:192]};
    end
    if (p_rotate[4]) begin
      rotated = {rotated[127:0], rotated[255:128]};
    end
  end

  // lanes below the rotation come from the previous beat
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      carry_lanes[lane] = 5'(lane) < p_rotate;
      if (carry_lanes[lane]) begin
        line_data[8*lane +: 8] = carry_data[8*lane +: 8];
      end else begin
        line_data[8*lane +: 8] = rotated[8*lane +: 8];
      end
    end
  end

  // the first beat of a completion whose data starts lower in the buffer line than on the host completes no
  // line, because its bytes belong to the line that the second beat completes
  assign emit = (p_lines != 5'd0) & !(beat_first & p_ahead);
  assign lines_after = p_lines - 5'(emit);
  assign flush_needed = beat_last & (lines_after != 5'd0);

  // line writes
  always_comb begin
    if (flush) begin
      push_valid = flush_go;
      push_data = carry_data;
      push_line = (cpl_line == cpl_limit) ? cpl_base : cpl_line;
      push_first_lane = cpl_first_pending ? cpl_first_lane : 5'd0;
      push_last_lane = cpl_last_lane;
      push_merge = (cpl_first_pending & (cpl_first_lane != 5'd0)) | cpl_shared;
      push_slot = cpl_slot;
      push_frame = cpl_frame;
    end else begin
      push_valid = data_go & emit;
      push_data = line_data;
      push_line = p_line;
      push_first_lane = p_first_pending ? p_first_lane : 5'd0;
      push_last_lane = (p_lines == 5'd1) ? p_last_lane : 5'd31;
      push_merge = (p_first_pending & (p_first_lane != 5'd0)) | ((p_lines == 5'd1) & p_shared);
      push_slot = p_slot;
      push_frame = p_frame;
    end
  end

  // descriptor writes, two entries a beat
  assign entry_lo = !(beat_first & record[REC_HALF]) & (p_entries_left != 5'd0);
  assign entry_hi = p_entries_left > 5'(entry_lo);
  assign desc_write_lo = sgl_go & entry_lo;
  assign desc_write_hi = sgl_go & entry_hi;
  assign desc_write_slot = p_slot;
  assign desc_write_index = p_index;
  assign desc_write_data = {beat_data[215:128], beat_data[87:0]};

  // completion state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= (data_go & flush_needed) | (flush & !flush_go);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_go) begin
      cpl_sgl <= p_sgl;
      cpl_slot <= p_slot;
      cpl_known <= p_known;
      cpl_drain <= p_drain;
      cpl_discard <= p_discard;
      cpl_error <= p_error;
      cpl_first_lane <= p_first_lane;
      cpl_rotate <= p_rotate;
      cpl_last_lane <= p_last_lane;
      cpl_shared <= p_shared;
      cpl_frame <= p_frame;
      cpl_entries <= p_entries;
      if (beat_first) begin
        cpl_base <= region_base;
        cpl_limit <= region_base + LINE_W'(REGION_LINES);
      end
      if (emit) begin
        cpl_line <= p_line + 1'b1;
      end else begin
        cpl_line <= p_line;
      end
      cpl_first_pending <= p_first_pending & !emit;
      cpl_lines <= lines_after;
      cpl_index <= p_index + 5'd2;
      cpl_entries_left <= p_entries_left - 5'(entry_lo) - 5'(entry_hi);
    end else if (flush_go) begin
      cpl_lines <= 5'd0;
    end
  end

  // rotated beat kept for the next line
  wde_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (data_go),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_data <= rotated;
  end

  // The in-flight bytes of a read come back as soon as its last beat is taken rather than after the beat
  // pipeline. A record arrives a fixed time after its first beat, so for a short completion it may come
  // after the last beat, and the last beats taken ahead of their records are counted.
  assign last_taken = accepted & host_cpl_last;
  assign record_data_read = record_known & !record_data[REC_SGL];
  assign return_from_record = record_valid & ((lasts_waiting != 2'd0) | last_taken);
  assign return_now = return_from_record | (tail_valid & last_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lasts_waiting <= 2'd0;
      tail_valid <= 1'b0;
      flight_end_valid <= 1'b0;
    end else begin
      lasts_waiting <= lasts_waiting + {1'b0, last_taken & !tail_valid & !return_from_record}
                     - {1'b0, return_from_record & !last_taken};
      if (record_valid && !return_from_record) begin
        tail_valid <= 1'b1;
      end else if (last_taken) begin
        tail_valid <= 1'b0;
      end
      flight_end_valid <= return_from_record ? record_data_read : (return_now & tail_data);
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      tail_data <= record_data_read;
      tail_slot <= record_data[REC_SLOT +: SLOT_W];
      tail_bytes <= record_data[REC_LENGTH +: 10];
    end
    if (return_from_record) begin
      flight_end_slot <= record_data[REC_SLOT +: SLOT_W];
      flight_end_bytes <= record_data[REC_LENGTH +: 10];
    end else begin
      flight_end_slot <= tail_slot;
      flight_end_bytes <= tail_bytes;
    end
  end

  // ends, frees and reports
  assign end_now = beat_go & beat_last & !p_drain & p_known & !(data_go & flush_needed);

  // the tag returns two cycles after the last beat is taken, when the tag table has judged the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_end_valid <= 1'b0;
      last_accepted <= 1'b0;
      free_valid <= 1'b0;
      unknown_tag_valid <= 1'b0;
      cpl_error_seen <= 1'b0;
    end else begin
      cpl_end_valid <= end_now | flush_go;
      last_accepted <= last_taken;
      free_valid <= last_accepted;
      unknown_tag_valid <= beat_go & beat_first & !beat_drain & !record[REC_W];
      cpl_error_seen <= beat_go & beat_last & !p_drain & p_error;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_go) begin
      cpl_end_slot <= cpl_slot;
      cpl_end_sgl <= 1'b0;
      cpl_end_error <= 1'b0;
      cpl_end_entries <= cpl_entries;
    end else begin
      cpl_end_slot <= p_slot;
      cpl_end_sgl <= p_sgl;
      cpl_end_error <= p_error;
      cpl_end_entries <= p_entries;
    end
    free_tag <= in_tag;
    unknown_tag <= beat_tag;
  end

  // the invariants hold from the unit's first reset on, not in a random power-up state
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // pipeline invariants
  a_input_free: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(accepted && in_valid && !mid_load));
  a_record_present: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen)
    !(beat_go && beat_first && (held_count == 2'd0) && !record_valid));
  a_rotate_source: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen)
    !beat_valid || ((rotate_kept == !beat_first) && (!beat_first || (rotate_held == (held_count != 2'd0)))));
  a_tail_order: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen)
    !(tail_valid && ((lasts_waiting != 2'd0) || record_valid)));
  a_lasts_room: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen)
    !((lasts_waiting == 2'd3) && last_taken && !return_from_record));
  a_record_room: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(held_push && (held_count == 2'd3) && !held_pop));

endmodule
