module wde_frame_build
  import wde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   clock_request,

  // frame record start from the walker
  input  logic                   frame_start_valid,
  input  logic [SLOT_W-1:0]      frame_start_slot,
  input  logic [XID_W-1:0]       frame_start_xid,
  input  logic [15:0]            frame_start_rx_id,
  input  logic [23:0]            frame_start_d_id,
  input  logic [1:0]             frame_start_port,
  input  logic [23:0]            frame_start_offset,
  input  logic [23:0]            frame_start_length,
  input  logic                   frame_start_ends_exchange,
  input  logic [7:0]             frame_start_line,
  input  logic                   frame_start_early,
  input  logic                   frame_start_error,
  input  logic                   frame_start_killed,
  output logic [SLOTS-1:0]       frame_last_picked,

  // data landed in the buffer, errors, reads outstanding
  input  logic                   landed_valid,
  input  logic [SLOT_W-1:0]      landed_slot,
  input  logic [FRAME_COUNTER_W-1:0] landed_frame,
  input  logic [5:0]             landed_bytes,
  input  logic                   data_error_valid,
  input  logic [SLOT_W-1:0]      data_error_slot,
  input  logic [SLOTS-1:0]       data_reads_pending,
  input  logic [SLOTS-1:0]       frame_busy,

  // registers
  input  logic [3:0]             port_abort,
  input  logic [3:0][23:0]       port_s_id,
  output logic                   frame_sent,

  // picker
  output logic [SLOTS-1:0]       eligible,
  output logic [SLOTS-1:0][1:0]  slot_port,
  output logic                   pick_ready,
  input  logic                   pick_valid,
  input  logic [SLOT_W-1:0]      pick_slot,
  input  logic [SLOTS-1:0]       pick_onehot,

  // data buffer
  output logic                   buffer_read_valid,
  output logic [LINE_W-1:0]      buffer_read_line,
  input  logic [255:0]           buffer_read_data,

  // walker
  output logic                   window_release_valid,
  output logic [SLOT_W-1:0]      window_release_slot,
  output logic [6:0]             window_release_lines,
  output logic [SLOTS-1:0]       write_guard,
  output logic                   frame_abort_valid,
  output logic [SLOT_W-1:0]      frame_abort_slot,

  // burst end to the context engine, held until taken
  output logic                   end_valid,
  output logic [XID_W-1:0]       end_xid,
  output logic                   end_close,
  output logic                   end_aborted,
  output logic                   end_by_port,
  input  logic                   end_take,
  output logic                   frame_end_valid,
  output logic [SLOT_W-1:0]      frame_end_slot,

  // frame stream
  output logic                   port_frame_valid,
  input  logic                   port_frame_ready,
  output logic [255:0]           port_frame_data,
  output logic                   port_frame_sof,
  output logic                   port_frame_eof,
  output logic [4:0]             port_frame_bytes,
  output logic [1:0]             port_frame_port
);

  localparam int REGION_W = $clog2(REGION_LINES);
  localparam int SEQ_W = 13;
  localparam int COUNT_W = 12;
  localparam int LATENCY = BUFFER_READ_LATENCY;
  localparam int SETTLE = 4;

  // with a region of one frame, a burst may have read before its frame start, into lines after the frame before
  localparam bit EARLY = REGION_LINES == FRAME_LINES;

  // Data beats wait in the read register and a queue of DATA_ENTRIES lines, and each holds a credit from its read
  // until it is pushed to the output stage. A credit comes back LATENCY + 2 cycles after its read, so LATENCY + 2
  // credits carry a long frame at one beat a cycle. Six credits carry three beats in four (a long frame in about 87
  // cycles), which the frame interval bound allows below 24 slots, so the queue is sized by SLOTS to save flops.
  localparam int DATA_ENTRIES = SLOTS >= 24 ? LATENCY + 1 : 5;
  localparam int DATA_COUNT_W = $clog2(DATA_ENTRIES + 1);
  localparam int CREDITS = DATA_ENTRIES + 1;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  // headers of issued frames wait in a queue of compact records and are made at the output
  localparam int HEADER_ENTRIES = 4;
  localparam int HEADER_COUNT_W = $clog2(HEADER_ENTRIES + 1);

  // the bytes of a slot span at most one region, and a frame's counter is cleared when it is picked, so a slot needs
  // one counter for each frame that a region can touch, rounded up to a power of two
  localparam int COUNTERS = 1 << $clog2((REGION_LINES + FRAME_LINES - 1) / FRAME_LINES);

  function automatic logic [LINE_W-1:0] region_base(input logic [SLOT_W-1:0] slot);
    return LINE_W'(slot) * LINE_W'(REGION_LINES);
  endfunction

  // slot decode
  logic [SLOTS-1:0] start_hit;
  logic [SLOTS-1:0] advance_hit;
  logic [SLOTS-1:0] error_hit;
  logic [SLOTS-1:0] eof_hit;
  logic [SLOTS-1:0] end_hit;

  logic              advance;
  logic [SLOT_W-1:0] fp_slot;
  logic              eof_left;
  logic [SLOT_W-1:0] eof_slot;
  logic [SLOT_W-1:0] end_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      start_hit[s] = frame_start_valid && frame_start_slot == SLOT_W'(s);
      advance_hit[s] = advance && fp_slot == SLOT_W'(s);
      error_hit[s] = data_error_valid && data_error_slot == SLOT_W'(s);
      eof_hit[s] = eof_left && eof_slot == SLOT_W'(s);
      end_hit[s] = end_take && end_slot == SLOT_W'(s);
    end
  end

  // frame records
  logic [XID_W-1:0]    record_xid [SLOTS];
  logic [15:0]         record_rx_id [SLOTS];
  logic [23:0]         record_d_id [SLOTS];
  logic [1:0]          record_port [SLOTS];
  logic                record_ends [SLOTS];
  logic [23:0]         record_offset [SLOTS];
  logic [23:0]         record_remaining [SLOTS];
  logic [SEQ_W-1:0]    record_seq [SLOTS];
  logic [REGION_W-1:0] record_line [SLOTS];

  logic [23:0]         next_offset;
  logic [23:0]         next_remaining;
  logic [SEQ_W-1:0]    next_seq;
  logic [REGION_W-1:0] next_line;

  for (genvar s = 0; s < SLOTS; s++) begin : g_record
    logic                start_clk;
    logic                progress_clk;
    logic [XID_W-1:0]    xid;
    logic [15:0]         rx_id;
    logic [23:0]         d_id;
    logic [1:0]          port;
    logic                ends;
    logic [23:0]         offset;
    logic [23:0]         remaining;
    logic [SEQ_W-1:0]    seq;

    wde_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    wde_clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (start_hit[s] || advance_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (progress_clk)
    );

    always_ff @(posedge start_clk) begin
      xid <= frame_start_xid;
      rx_id <= frame_start_rx_id;
      d_id <= frame_start_d_id;
      port <= frame_start_port;
      ends <= frame_start_ends_exchange;
    end

    always_ff @(posedge progress_clk) begin
      if (start_hit[s]) begin
        offset <= frame_start_offset;
        remaining <= frame_start_length;
        seq <= '0;
      end else begin
        offset <= next_offset;
        remaining <= next_remaining;
        seq <= next_seq;
      end
    end

    // a region of two frames or more starts each burst on line 0
    if (REGION_LINES > FRAME_LINES || EARLY) begin : g_line
      logic [REGION_W-1:0] line;

      always_ff @(posedge progress_clk) begin
        if (start_hit[s]) begin
          line <= EARLY ? frame_start_line[REGION_W-1:0] : '0;
        end else begin
          line <= next_line;
        end
      end

      assign record_line[s] = line;
    end else begin : g_no_line
      assign record_line[s] = '0;
    end

    assign record_xid[s] = xid;
    assign record_rx_id[s] = rx_id;
    assign record_d_id[s] = d_id;
    assign record_port[s] = port;
    assign record_ends[s] = ends;
    assign record_offset[s] = offset;
    assign record_remaining[s] = remaining;
    assign record_seq[s] = seq;
    assign slot_port[s] = port;
  end

  // landed byte counts
  logic                       land_valid;
  logic [SLOT_W-1:0]          land_slot;
  logic [FRAME_COUNTER_W-1:0] land_frame;
  logic [5:0]                 land_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= landed_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_slot <= landed_slot;
    land_frame <= landed_frame;
    land_bytes <= landed_bytes;
  end

  logic [COUNT_W-1:0]         byte_count [SLOTS][COUNTERS];
  logic [SEQ_W-1:0]           advance_counter;

  // the counter of a picked frame is cleared a cycle after its slot advances, and the slot is not eligible meanwhile
  logic                       clear_valid;
  logic [SLOT_W-1:0]          clear_slot;
  logic [SEQ_W-1:0]           clear_counter;
  logic [SLOTS-1:0]           clear_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    clear_slot <= fp_slot;
    clear_counter <= advance_counter;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      clear_hit[s] = clear_valid && clear_slot == SLOT_W'(s);
    end
  end

  // a new burst clears its counters a cycle after its frame start, which comes from across the macro tier
  logic [SLOTS-1:0] start_clear;

  // bytes that landed before the frame start stay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_clear <= '0;
    end else begin
      start_clear <= start_hit & ~{SLOTS{EARLY & frame_start_early}};
    end
  end

  // A landing adds at most 32, so only the low six bits need an adder and the upper bits take the carry from an
  // increment made ahead.
  function automatic logic [COUNT_W-1:0] add_landed(input logic [COUNT_W-1:0] count, input logic [5:0] bytes);
    logic [6:0]         low;
    logic [COUNT_W-7:0] high_next;
    low = {1'b0, count[5:0]} + {1'b0, bytes};
    high_next = count[COUNT_W-1:6] + (COUNT_W - 6)'(1);
    return {low[6] ? high_next : count[COUNT_W-1:6], low[5:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int f = 0; f < COUNTERS; f++) begin
          byte_count[s][f] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int f = 0; f < COUNTERS; f++) begin
          if (start_clear[s]) begin
            byte_count[s][f] <= '0;
          end else if (clear_hit[s] && int'(clear_counter) % COUNTERS == f) begin
            byte_count[s][f] <= '0;
          end else if (land_valid && land_slot == SLOT_W'(s) && int'(land_frame) % COUNTERS == f) begin
            byte_count[s][f] <= add_landed(byte_count[s][f], land_bytes);
          end
        end
      end
    end
  end

  // abort bits and S_ID, registered here because the register block sits at the far end of the band
  // Both matter only while a frame record is busy, and the unit clock runs then, so the copies are current.
  logic [3:0]       port_abort_q;
  logic [3:0][23:0] port_s_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_abort_q <= '0;
      port_s_id_q <= '0;
    end else begin
      port_abort_q <= port_abort;
      port_s_id_q <= port_s_id;
    end
  end

  // slot flags
  logic [SLOTS-1:0] in_flight;
  logic [SLOTS-1:0] aborted;
  logic [SLOTS-1:0] by_port;
  logic [SLOTS-1:0] notify;
  logic [SLOTS-1:0] settled;
  logic [SLOTS-1:0] end_pending;
  logic [2:0]       outstanding [SLOTS];
  logic [SLOTS-1:0] port_hit;
  logic [SLOTS-1:0] abort_now;
  logic [SLOTS-1:0] notify_onehot;
  logic [SLOTS-1:0] settle_hit;
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] pick_hit;

  assign pick_hit = pick_valid ? pick_onehot : '0;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      port_hit[s] = port_abort_q[record_port[s]];
      abort_now[s] = frame_busy[s] && !aborted[s] && (port_hit[s] || error_hit[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      aborted <= '0;
      by_port <= '0;
      notify <= '0;
      settled <= '0;
      end_pending <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        outstanding[s] <= '0;
      end
    end else begin
      in_flight <= (in_flight & ~advance_hit) | pick_hit;
      end_pending <= (end_pending & ~end_hit) | done;
      for (int s = 0; s < SLOTS; s++) begin
        if (start_hit[s]) begin
          aborted[s] <= EARLY & (frame_start_error | frame_start_killed);
          by_port[s] <= EARLY & frame_start_killed;
          notify[s] <= EARLY & (frame_start_error | frame_start_killed);
          settled[s] <= 1'b0;
        end else begin
          if (abort_now[s]) begin
            aborted[s] <= 1'b1;
            by_port[s] <= port_hit[s];
          end
          notify[s] <= (notify[s] && !notify_onehot[s]) || abort_now[s];
          settled[s] <= settled[s] || settle_hit[s];
        end
        if (pick_hit[s] && !eof_hit[s]) begin
          outstanding[s] <= outstanding[s] + 3'd1;
        end else if (eof_hit[s] && !pick_hit[s]) begin
          outstanding[s] <= outstanding[s] - 3'd1;
        end
      end
    end
  end

  // eligibility
  logic [SLOTS-1:0] eligible_next;
  logic [SLOTS-1:0] last_frame;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [COUNT_W-1:0] target;
      logic [COUNT_W-1:0] current;
      last_frame[s] = record_remaining[s][23:11] == '0 || record_remaining[s] == 24'd2048;
      target = last_frame[s] ? record_remaining[s][COUNT_W-1:0] : COUNT_W'(2048);
      current = byte_count[s][int'(record_seq[s]) % COUNTERS];
      eligible_next[s] = frame_busy[s] && !aborted[s] && !in_flight[s] && !clear_hit[s] && !start_clear[s]
                         && !end_pending[s] && record_remaining[s] != '0 && current == target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

  // picked frame, fields of its slot
  logic                fp_valid;
  logic [LINE_W-1:0]   fp_base;
  logic [1:0]          fp_port;
  logic [23:0]         fp_offset;
  logic [23:0]         fp_remaining;
  logic [SEQ_W-1:0]    fp_seq;
  logic [REGION_W-1:0] fp_line;
  logic [1:0]          pick_port;
  logic [23:0]         pick_offset;
  logic [23:0]         pick_remaining;
  logic [SEQ_W-1:0]    pick_seq;
  logic [REGION_W-1:0] pick_line;

  always_comb begin
    pick_port = '0;
    pick_offset = '0;
    pick_remaining = '0;
    pick_seq = '0;
    pick_line = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pick_onehot[s]) begin
        pick_port = pick_port | record_port[s];
        pick_offset = pick_offset | record_offset[s];
        pick_remaining = pick_remaining | record_remaining[s];
        pick_seq = pick_seq | record_seq[s];
        pick_line = pick_line | record_line[s];
      end
    end
  end

  logic fd_valid;
  logic fd_take;

  assign advance = fp_valid && (!fd_valid || fd_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_valid <= 1'b0;
    end else begin
      fp_valid <= pick_valid || (fp_valid && !advance);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      fp_slot <= pick_slot;
      fp_base <= region_base(pick_slot);
      fp_port <= pick_port;
      fp_offset <= pick_offset;
      fp_remaining <= pick_remaining;
      fp_seq <= pick_seq;
      fp_line <= pick_line;
    end
  end

  // progress of the slot after this frame
  logic                fp_last;
  logic [6:0]          fp_beats;
  logic [REGION_W:0]   line_sum;

  assign fp_last = fp_remaining[23:11] == '0 || fp_remaining == 24'd2048;
  assign fp_beats = fp_last ? (fp_remaining[11:5] + 7'(|fp_remaining[4:0])) : 7'd64;
  assign advance_counter = fp_seq;
  assign next_offset = fp_offset + 24'd2048;
  assign next_remaining = fp_last ? 24'd0 : fp_remaining - 24'd2048;
  assign next_seq = fp_seq + SEQ_W'(1);
  assign line_sum = (REGION_W + 1)'(fp_line) + (REGION_W + 1)'(FRAME_LINES);
  assign next_line = line_sum >= (REGION_W + 1)'(REGION_LINES) ? REGION_W'(line_sum - (REGION_W + 1)'(REGION_LINES))
                                                                 : REGION_W'(line_sum);

  // frame ready to issue
  logic [SLOT_W-1:0]   fd_slot;
  logic [1:0]          fd_port;
  logic [LINE_W-1:0]   fd_base;
  logic [REGION_W-1:0] fd_line;
  logic [6:0]          fd_beats;
  logic [4:0]          fd_last_bytes;
  logic                fd_burst_last;
  logic [SEQ_W-1:0]    fd_seq;
  logic [23:0]         fd_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_valid <= 1'b0;
    end else begin
      fd_valid <= advance || (fd_valid && !fd_take);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fd_slot <= fp_slot;
      fd_port <= fp_port;
      fd_base <= fp_base;
      fd_line <= fp_line;
      fd_beats <= fp_beats;
      fd_last_bytes <= fp_last ? fp_remaining[4:0] : 5'd0;
      fd_burst_last <= fp_last;
      fd_seq <= fp_seq;
      fd_offset <= fp_offset;
    end
  end

  // room for one more pick once the next edge has moved the frames on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_ready <= 1'b0;
    end else begin
      pick_ready <= !((pick_valid || (fp_valid && !advance)) && (advance || (fd_valid && !fd_take)));
    end
  end

  // frame issue: the header record goes to the header queue and the data reads follow one a cycle
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [1:0]        port;
    logic [SEQ_W-1:0]  seq;
    logic [23:0]       offset;
    logic              last;
    logic [6:0]        beats;
    logic [4:0]        last_bytes;
  } header_t;

  logic                header_room;
  logic [CREDIT_W-1:0] credits;
  logic                credit_back;
  logic                cur_active;
  logic [SLOT_W-1:0]   cur_slot;
  logic [LINE_W-1:0]   cur_base;
  logic [REGION_W-1:0] cur_line;
  logic [6:0]          cur_left;
  logic                issue_data;

  assign fd_take = fd_valid && !cur_active && header_room;

  // a data beat pushed to the output stage at this edge gives its credit to a read at the same edge, since the
  // push is chosen from registers alone
  assign issue_data = cur_active && (credits != '0 || credit_back);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(issue_data) + CREDIT_W'(credit_back);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
    end else if (fd_take) begin
      cur_active <= 1'b1;
    end else if (issue_data && cur_left == 7'd1) begin
      cur_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fd_take) begin
      cur_slot <= fd_slot;
      cur_base <= fd_base;
      cur_line <= fd_line;
      cur_left <= fd_beats;
    end else if (issue_data) begin
      cur_line <= cur_line == REGION_W'(REGION_LINES - 1) ? '0 : cur_line + REGION_W'(1);
      cur_left <= cur_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read_valid <= 1'b0;
    end else begin
      buffer_read_valid <= issue_data;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_data) begin
      buffer_read_line <= cur_base + LINE_W'(cur_line);
    end
  end

  // header queue, a shift queue whose oldest entry is always entry 0
  header_t                   header_queue [HEADER_ENTRIES];
  header_t                   header_new;
  logic [SLOT_W-1:0]         head_next_slot;
  logic [1:0]                head_next_port;
  logic [HEADER_COUNT_W-1:0] header_count;
  logic [HEADER_COUNT_W-1:0] header_count_next;
  logic                      head_settled;
  logic                      fetch_load;
  logic                      fetched_valid;
  logic                      header_load;
  logic                      header_valid;
  logic                      take_header;

  assign header_load = !header_valid && fetched_valid;
  assign fetch_load = (!fetched_valid || header_load) && header_count != '0 && head_settled;
  assign header_count_next = header_count + HEADER_COUNT_W'(fd_take) - HEADER_COUNT_W'(fetch_load);
  assign header_new = '{
    slot:       fd_slot,
    port:       fd_port,
    seq:        fd_seq,
    offset:     fd_offset,
    last:       fd_burst_last,
    beats:      fd_beats,
    last_bytes: fd_last_bytes
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
      header_room <= 1'b0;
    end else begin
      header_count <= header_count_next;
      header_room <= header_count_next != HEADER_COUNT_W'(HEADER_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADER_ENTRIES; i++) begin
      if (fetch_load) begin
        if (fd_take && header_count == HEADER_COUNT_W'(i + 1)) begin
          header_queue[i] <= header_new;
        end else if (i + 1 < HEADER_ENTRIES) begin
          header_queue[i] <= header_queue[i+1 < HEADER_ENTRIES ? i + 1 : i];
        end
      end else if (fd_take && header_count == HEADER_COUNT_W'(i)) begin
        header_queue[i] <= header_new;
      end
    end
  end

  // Lookups for the oldest header. Its slot's fields and its port's S_ID are fetched in two registered steps that
  // start in the cycle in which it becomes the oldest: the decoded slot and port, then the fields, in a register
  // that can lie near the records and the S_ID copies. The header moves on once both steps are done, so each step
  // crosses the band once and a header is still ready every two cycles.
  logic [SLOTS-1:0] head_select;
  logic [3:0]       head_port;
  logic [23:0]      select_d_id;
  logic [XID_W-1:0] select_xid;
  logic [15:0]      select_rx_id;
  logic [23:0]      select_s_id;
  logic [23:0]      head_d_id;
  logic [XID_W-1:0] head_xid;
  logic [15:0]      head_rx_id;
  logic [23:0]      head_s_id;

  // the slot and port of the oldest header after this edge
  always_comb begin
    if (fetch_load && !(fd_take && header_count == HEADER_COUNT_W'(1))) begin
      head_next_slot = header_queue[1].slot;
      head_next_port = header_queue[1].port;
    end else if (!fetch_load && !(fd_take && header_count == '0)) begin
      head_next_slot = header_queue[0].slot;
      head_next_port = header_queue[0].port;
    end else begin
      head_next_slot = fd_slot;
      head_next_port = fd_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_settled <= 1'b0;
    end else begin
      head_settled <= !fetch_load && !(fd_take && header_count == '0);
    end
  end

  always_ff @(posedge clk) begin
    head_select <= SLOTS'(1) << head_next_slot;
    head_port <= 4'(1) << head_next_port;
  end

  always_comb begin
    select_d_id = '0;
    select_xid = '0;
    select_rx_id = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_select[s]) begin
        select_d_id = select_d_id | record_d_id[s];
        select_xid = select_xid | record_xid[s];
        select_rx_id = select_rx_id | record_rx_id[s];
      end
    end
    select_s_id = '0;
    for (int p = 0; p < 4; p++) begin
      if (head_port[p]) begin
        select_s_id = select_s_id | port_s_id_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_d_id <= select_d_id;
    head_xid <= select_xid;
    head_rx_id <= select_rx_id;
    head_s_id <= select_s_id;
  end

  // fetched header
  header_t          fetched;
  logic [23:0]      fetched_d_id;
  logic [XID_W-1:0] fetched_xid;
  logic [15:0]      fetched_rx_id;
  logic [23:0]      fetched_s_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      fetched_valid <= fetch_load || (fetched_valid && !header_load);
      header_valid <= header_load || (header_valid && !take_header);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetched <= header_queue[0];
      fetched_d_id <= head_d_id;
      fetched_xid <= head_xid;
      fetched_rx_id <= head_rx_id;
      fetched_s_id <= head_s_id;
    end
  end

  // next header
  header_t          header;
  logic [23:0]      header_d_id;
  logic [XID_W-1:0] header_xid;
  logic [15:0]      header_rx_id;
  logic [23:0]      header_s_id;

  always_ff @(posedge clk) begin
    if (header_load) begin
      header <= fetched;
      header_d_id <= fetched_d_id;
      header_xid <= fetched_xid;
      header_rx_id <= fetched_rx_id;
      header_s_id <= fetched_s_id;
    end
  end

  // header beat, the FC header in bytes 0 to 23 with every field most significant byte first
  logic [15:0]  seq_count;
  logic [15:0]  ox_id;
  logic [255:0] header_beat;

  assign seq_count = 16'(header.seq);
  assign ox_id = 16'(header_xid);

  always_comb begin
    header_beat = '0;
    header_beat[7:0] = 8'h01;
    header_beat[15:8] = header_d_id[23:16];
    header_beat[23:16] = header_d_id[15:8];
    header_beat[31:24] = header_d_id[7:0];
    header_beat[47:40] = header_s_id[23:16];
    header_beat[55:48] = header_s_id[15:8];
    header_beat[63:56] = header_s_id[7:0];
    header_beat[71:64] = 8'h08;
    header_beat[79:72] = header.last ? 8'h09 : 8'h00;
    header_beat[95:88] = 8'h08;
    header_beat[103:96] = 8'(header.slot);
    header_beat[119:112] = seq_count[15:8];
    header_beat[127:120] = seq_count[7:0];
    header_beat[135:128] = ox_id[15:8];
    header_beat[143:136] = ox_id[7:0];
    header_beat[151:144] = header_rx_id[15:8];
    header_beat[159:152] = header_rx_id[7:0];
    header_beat[175:168] = header.offset[23:16];
    header_beat[183:176] = header.offset[15:8];
    header_beat[191:184] = header.offset[7:0];
  end

  // data beats, due LATENCY cycles after their read
  logic [LATENCY:1] data_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_due <= '0;
    end else begin
      data_due <= {data_due[LATENCY-1:1], buffer_read_valid};
    end
  end

  // the buffer's read data is registered before any logic, because it comes from across the band
  logic         read_clk;
  logic [255:0] read_data;

  wde_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (data_due[LATENCY]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= buffer_read_data;
  end

  // Output stage. Beats are chosen from registers and pushed into the output register and its skid entry while the
  // skid entry is empty, so port_frame_ready reaches only the output register and two valid flags.
  typedef struct packed {
    logic [255:0]      data;
    logic              sof;
    logic              eof;
    logic [4:0]        bytes;
    logic [1:0]        port;
    logic [SLOT_W-1:0] slot;
  } beat_t;

  logic                    out_valid;
  logic                    skid_valid;
  logic                    push;
  logic                    chose_header;
  logic                    chose_entry;
  logic                    chose_read;
  logic                    push_header;
  logic                    push_data;
  logic                    pop_entry;
  logic                    read_taken;
  logic                    commit;
  logic                    read_full;
  logic                    in_frame;
  logic [6:0]              frame_left;
  logic                    frame_last_beat;
  logic [4:0]              frame_last_bytes;
  logic [1:0]              frame_port;
  logic [SLOT_W-1:0]       frame_slot;
  logic [DATA_ENTRIES-1:0] data_write;
  logic [DATA_ENTRIES-1:0] data_read;
  logic [DATA_COUNT_W-1:0] data_count;
  logic [DATA_COUNT_W-1:0] data_count_next;
  logic                    data_any;
  logic                    data_full;

  // data queue
  // The free entry at the write pointer follows the read register in every cycle, and the pointer moves only when
  // a newer beat replaces the one in the read register.
  logic [255:0] data_entry [DATA_ENTRIES];
  logic [255:0] data_head;

  for (genvar i = 0; i < DATA_ENTRIES; i++) begin : g_data
    logic         entry_clk;
    logic [255:0] entry;

    wde_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_full && !data_full && data_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= read_data;
    end

    assign data_entry[i] = entry;
  end

  always_comb begin
    data_head = '0;
    for (int i = 0; i < DATA_ENTRIES; i++) begin
      if (data_read[i]) begin
        data_head = data_head | data_entry[i];
      end
    end
  end

  // next beat: the header once its first data beat is at most a cycle away, then the frame's data in order
  beat_t next_beat;

  assign chose_header = !in_frame && header_valid && (data_any || read_full || data_due[LATENCY]);
  assign chose_entry = in_frame && data_any;
  assign chose_read = in_frame && !data_any && read_full;
  assign push = !skid_valid && (chose_header || chose_entry || chose_read);
  assign push_header = !skid_valid && chose_header;
  assign push_data = !skid_valid && (chose_entry || chose_read);
  assign pop_entry = !skid_valid && chose_entry;
  assign read_taken = !skid_valid && chose_read;
  assign commit = data_due[LATENCY] && read_full && !read_taken;
  assign take_header = push_header;
  assign data_count_next = data_count + DATA_COUNT_W'(commit) - DATA_COUNT_W'(pop_entry);
  assign credit_back = push_data;

  always_comb begin
    next_beat.data = ({256{chose_header}} & header_beat) | ({256{chose_entry}} & data_head)
                     | ({256{chose_read}} & read_data);
    next_beat.sof = chose_header;
    next_beat.eof = !chose_header && frame_last_beat;
    if (chose_header) begin
      next_beat.bytes = 5'd24;
    end else if (frame_last_beat) begin
      next_beat.bytes = frame_last_bytes;
    end else begin
      next_beat.bytes = 5'd0;
    end
    next_beat.port = chose_header ? header.port : frame_port;
    next_beat.slot = chose_header ? header.slot : frame_slot;
  end

  // frame at the output, read register and data queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      read_full <= 1'b0;
      data_write <= DATA_ENTRIES'(1);
      data_read <= DATA_ENTRIES'(1);
      data_count <= '0;
      data_any <= 1'b0;
      data_full <= 1'b0;
    end else begin
      if (push_header) begin
        in_frame <= 1'b1;
      end else if (push_data && frame_last_beat) begin
        in_frame <= 1'b0;
      end
      read_full <= data_due[LATENCY] || (read_full && !read_taken);
      if (commit) begin
        data_write <= {data_write[DATA_ENTRIES-2:0], data_write[DATA_ENTRIES-1]};
      end
      if (pop_entry) begin
        data_read <= {data_read[DATA_ENTRIES-2:0], data_read[DATA_ENTRIES-1]};
      end
      data_count <= data_count_next;
      data_any <= data_count_next != '0;
      data_full <= data_count_next == DATA_COUNT_W'(DATA_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (!in_frame) begin
      frame_left <= header.beats;
      frame_last_beat <= header.beats == 7'd1;
      frame_last_bytes <= header.last_bytes;
      frame_port <= header.port;
      frame_slot <= header.slot;
    end else if (push_data) begin
      frame_left <= frame_left - 7'd1;
      frame_last_beat <= frame_left == 7'd2;
    end
  end

  // output register and skid entry
  beat_t out_beat;
  beat_t skid_beat;
  logic  out_load;

  assign out_load = !out_valid || port_frame_ready;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat.data <= skid_valid ? skid_beat.data : next_beat.data;
    end
  end

  // the beat's control fields are reset so that no output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_beat.sof <= 1'b0;
      out_beat.eof <= 1'b0;
      out_beat.bytes <= '0;
      out_beat.port <= '0;
      out_beat.slot <= '0;
    end else begin
      skid_valid <= (skid_valid || push) && !out_load;
      if (out_load) begin
        out_valid <= skid_valid || push;
        out_beat.sof <= skid_valid ? skid_beat.sof : next_beat.sof;
        out_beat.eof <= skid_valid ? skid_beat.eof : next_beat.eof;
        out_beat.bytes <= skid_valid ? skid_beat.bytes : next_beat.bytes;
        out_beat.port <= skid_valid ? skid_beat.port : next_beat.port;
        out_beat.slot <= skid_valid ? skid_beat.slot : next_beat.slot;
      end
    end
  end

  assign port_frame_valid = out_valid;
  assign port_frame_data = out_beat.data;
  assign port_frame_sof = out_beat.sof;
  assign port_frame_eof = out_beat.eof;
  assign port_frame_bytes = out_beat.bytes;
  assign port_frame_port = out_beat.port;

  // beats that left, back into frame counts and slot ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eof_left <= 1'b0;
    end else begin
      eof_left <= out_valid && port_frame_ready && out_beat.eof;
    end
  end

  always_ff @(posedge clk) begin
    eof_slot <= out_beat.slot;
  end

  assign frame_sent = eof_left;

  // Window release as the reads issue, every 16 lines and at the end of a frame. Frame reads go ahead of every
  // buffer write, so a line is read before a completion for its new data can reach it.
  logic [4:0] release_count;
  logic [4:0] release_next;

  assign release_next = release_count + 5'd1;

  // With a region of one frame the release runs 32 lines ahead of the reads instead, and the data buffer holds
  // every write to the slot from the frame's first read until its last beat has left.
  if (EARLY) begin : g_lead_release
    localparam int LEAD_LINES = 32;

    logic [6:0]       released;
    logic [6:0]       frame_lines;
    logic [6:0]       head_lines;
    logic [6:0]       rest_lines;
    logic [SLOTS-1:0] guard;

    assign head_lines = (fd_beats > 7'(LEAD_LINES)) ? 7'(LEAD_LINES) : fd_beats;
    assign rest_lines = frame_lines - released;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_count <= '0;
        released <= '0;
        frame_lines <= '0;
        window_release_valid <= 1'b0;
        guard <= '0;
      end else begin
        window_release_valid <= 1'b0;
        guard <= (guard & ~eof_hit) | (fd_take ? SLOTS'(1) << fd_slot : '0);
        if (fd_take) begin
          release_count <= '0;
          released <= head_lines;
          frame_lines <= fd_beats;
          window_release_valid <= head_lines != '0;
        end else if (issue_data) begin
          if (release_next == 5'd16 || cur_left == 7'd1) begin
            release_count <= '0;
            released <= (rest_lines > 7'd16) ? released + 7'd16 : frame_lines;
            window_release_valid <= rest_lines != '0;
          end else begin
            release_count <= release_next;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fd_take) begin
        window_release_slot <= fd_slot;
        window_release_lines <= head_lines;
      end else if (issue_data) begin
        window_release_slot <= cur_slot;
        window_release_lines <= (rest_lines > 7'd16) ? 7'd16 : rest_lines;
      end
    end

    assign write_guard = guard;
  end else begin : g_read_release
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_count <= '0;
        window_release_valid <= 1'b0;
      end else begin
        window_release_valid <= 1'b0;
        if (issue_data) begin
          if (release_next == 5'd16 || cur_left == 7'd1) begin
            release_count <= '0;
            window_release_valid <= 1'b1;
          end else begin
            release_count <= release_next;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue_data) begin
        window_release_slot <= cur_slot;
        window_release_lines <= 7'(release_next);
      end
    end

    assign write_guard = '0;
  end

  // abort notice to the walker, then a settling time before reads outstanding is trusted
  logic              notify_found;
  logic [SLOT_W-1:0] notify_index;
  logic              settle_valid [SETTLE];
  logic [SLOT_W-1:0] settle_slot [SETTLE];

  wde_pick_lowest #(.WIDTH(SLOTS), .INDEX_W(SLOT_W)) u_notify (
    .request (notify),
    .found   (notify_found),
    .onehot  (notify_onehot),
    .index   (notify_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_abort_valid <= 1'b0;
      frame_abort_slot <= '0;
      for (int i = 0; i < SETTLE; i++) begin
        settle_valid[i] <= 1'b0;
        settle_slot[i] <= '0;
      end
    end else begin
      frame_abort_valid <= notify_found;
      frame_abort_slot <= notify_index;
      settle_valid[0] <= notify_found;
      settle_slot[0] <= notify_index;
      for (int i = 1; i < SETTLE; i++) begin
        settle_valid[i] <= settle_valid[i-1];
        settle_slot[i] <= settle_slot[i-1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      settle_hit[s] = settle_valid[SETTLE-1] && settle_slot[SETTLE-1] == SLOT_W'(s);
    end
  end

  // burst end after the last frame, or after an abort once its reads are back
  // Reads out after the last frame's pick belong to the next burst, so a burst that ended well does not wait for
  // them where the next burst may read early.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (EARLY) begin
        done[s] = frame_busy[s] && !end_pending[s] && !in_flight[s] && !pick_hit[s] && outstanding[s] == '0
                  && (aborted[s] ? settled[s] && !data_reads_pending[s] : record_remaining[s] == '0);
      end else begin
        done[s] = frame_busy[s] && !end_pending[s] && !in_flight[s] && !pick_hit[s] && outstanding[s] == '0
                  && !data_reads_pending[s] && (aborted[s] ? settled[s] : record_remaining[s] == '0);
      end
    end
  end

  // frame records whose last frame has been picked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last_picked <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        frame_last_picked[s] <= EARLY && frame_busy[s] && record_remaining[s] == '0;
      end
    end
  end

  // The request is chosen only while none is presented, so the take from the context engine reaches nothing but
  // the pending bits. The next end is presented two cycles after a take, while the engine still works on the end
  // that it took.
  logic [SLOTS-1:0]  end_onehot;
  logic              end_found;
  logic [SLOT_W-1:0] end_index;
  logic [XID_W-1:0]  end_xid_next;
  logic              end_close_next;
  logic              end_aborted_next;
  logic              end_by_port_next;

  wde_pick_lowest #(.WIDTH(SLOTS), .INDEX_W(SLOT_W)) u_end (
    .request (end_pending),
    .found   (end_found),
    .onehot  (end_onehot),
    .index   (end_index)
  );

  always_comb begin
    end_xid_next = '0;
    end_close_next = 1'b0;
    end_aborted_next = 1'b0;
    end_by_port_next = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (end_onehot[s]) begin
        end_xid_next = end_xid_next | record_xid[s];
        end_close_next = end_close_next | record_ends[s] | aborted[s];
        end_aborted_next = end_aborted_next | aborted[s];
        end_by_port_next = end_by_port_next | by_port[s];
      end
    end
  end

  // The frame record is given back as soon as its end is presented, since the request holds all that the context
  // engine needs. Its slot stays out of eligibility until the end is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_slot <= '0;
      end_xid <= '0;
      end_close <= 1'b0;
      end_aborted <= 1'b0;
      end_by_port <= 1'b0;
      frame_end_valid <= 1'b0;
    end else begin
      frame_end_valid <= !end_take && !end_valid && end_found;
      if (end_take) begin
        end_valid <= 1'b0;
      end else if (!end_valid) begin
        end_valid <= end_found;
        end_slot <= end_index;
        end_xid <= end_xid_next;
        end_close <= end_close_next;
        end_aborted <= end_aborted_next;
        end_by_port <= end_by_port_next;
      end
    end
  end

  assign frame_end_slot = end_slot;

  // unit clock
  logic settle_busy;

  always_comb begin
    settle_busy = 1'b0;
    for (int i = 0; i < SETTLE; i++) begin
      settle_busy = settle_busy || settle_valid[i];
    end
  end

  assign clock_request = !rst_n || |frame_busy || frame_start_valid || landed_valid || land_valid || pick_valid
                         || |eligible || clear_valid || |start_clear || fp_valid || fd_valid || cur_active
                         || buffer_read_valid || |data_due || read_full || data_any || header_count != '0
                         || fetched_valid || header_valid || in_frame || out_valid || skid_valid
                         || eof_left || window_release_valid || frame_abort_valid || |notify || settle_busy
                         || end_valid || frame_end_valid;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_valid && fp_valid && !advance)) else $error("pick arrived while the picked frame waits");
      assert (!(clear_valid && land_valid && land_slot == clear_slot
                && int'(land_frame) % COUNTERS == int'(clear_counter) % COUNTERS))
        else $error("bytes landed on a counter being cleared");
      assert (!(data_due[LATENCY] && read_full && data_full)) else $error("data beat due with the data queue full");
      assert (!(fd_take && header_count == HEADER_COUNT_W'(HEADER_ENTRIES))) else $error("header queue overflow");
      for (int s = 0; s < SLOTS; s++) begin
        assert (!(pick_hit[s] && outstanding[s] == 3'd7)) else $error("outstanding frame count overflow");
      end
    end
  end

endmodule
