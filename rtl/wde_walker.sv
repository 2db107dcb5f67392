module wde_walker
  import wde_pkg::*;
#(
  parameter int RECORD_W = 51
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // burst start
  input  logic                       burst_valid,
  input  logic [SLOT_W-1:0]          burst_slot,
  input  logic [XID_W-1:0]           burst_xid,
  input  logic [15:0]                burst_rx_id,
  input  logic [23:0]                burst_d_id,
  input  logic [1:0]                 burst_port,
  input  logic [23:0]                burst_offset,
  input  logic [23:0]                burst_length,
  input  logic [59:0]                burst_sgl_ptr,
  input  logic [12:0]                burst_walk_index,
  input  logic [23:0]                burst_walk_offset,
  input  logic                       burst_ends_exchange,

  // control half
  input  logic [SLOTS-1:0]           frame_busy,
  input  logic [SLOTS-1:0]           frame_last_picked,
  input  logic                       window_release_valid,
  input  logic [SLOT_W-1:0]          window_release_slot,
  input  logic [6:0]                 window_release_lines,
  input  logic                       frame_abort_valid,
  input  logic [SLOT_W-1:0]          frame_abort_slot,
  input  logic                       walker_kill_valid,
  input  logic [SLOT_W-1:0]          walker_kill_slot,
  output logic                       walker_release_valid,
  output logic [SLOT_W-1:0]          walker_release_slot,
  output logic                       walkback_valid,
  input  logic                       walkback_ready,
  output logic [XID_W-1:0]           walkback_xid,
  output logic [12:0]                walkback_index,
  output logic [23:0]                walkback_offset,
  output logic                       frame_start_valid,
  output logic [SLOT_W-1:0]          frame_start_slot,
  output logic [XID_W-1:0]           frame_start_xid,
  output logic [15:0]                frame_start_rx_id,
  output logic [23:0]                frame_start_d_id,
  output logic [1:0]                 frame_start_port,
  output logic [23:0]                frame_start_offset,
  output logic [23:0]                frame_start_length,
  output logic                       frame_start_ends_exchange,
  output logic [7:0]                 frame_start_line,
  output logic                       frame_start_early,
  output logic                       frame_start_error,
  output logic                       frame_start_killed,
  output logic                       data_error_valid,
  output logic [SLOT_W-1:0]          data_error_slot,
  output logic [SLOTS-1:0]           data_reads_pending,
  output logic                       walker_abort_valid,
  output logic [SLOT_W-1:0]          walker_abort_slot,
  output logic [XID_W-1:0]           walker_abort_xid,
  output logic                       read_issued,
  output logic                       sgl_read_issued,

  // host read requests
  output logic                       host_rd_valid,
  input  logic                       host_rd_ready,
  output logic [63:0]                host_rd_addr,
  output logic [9:0]                 host_rd_len,
  output logic [TAG_W-1:0]           host_rd_tag,
  output logic [READ_QUEUE-1:0]      queued_valid,
  output logic [TAG_W-1:0]           queued_tag [READ_QUEUE],

  // tag table
  input  logic                       tag_avail,
  input  logic [TAG_W-1:0]           tag_next,
  output logic                       tag_take,
  output logic                       tag_write_valid,
  input  logic                       tag_write_ready,
  output logic [TAG_W-1:0]           tag_write_tag,
  output logic [RECORD_W-1:0]        tag_write_record,

  // realigner
  input  logic                       desc_write_lo,
  input  logic                       desc_write_hi,
  input  logic [SLOT_W-1:0]          desc_write_slot,
  input  logic [4:0]                 desc_write_index,
  input  logic [175:0]               desc_write_data,
  input  logic                       cpl_end_valid,
  input  logic [SLOT_W-1:0]          cpl_end_slot,
  input  logic                       cpl_end_sgl,
  input  logic                       cpl_end_error,
  input  logic [4:0]                 cpl_end_entries,
  input  logic                       draining,
  input  logic                       flight_end_valid,
  input  logic [SLOT_W-1:0]          flight_end_slot,
  input  logic [9:0]                 flight_end_bytes,

  // data buffer
  input  logic [SLOTS-1:0]           buffer_slot_pending
);

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_FETCH = 2'd1;
  localparam logic [1:0] ST_START = 2'd2;
  localparam logic [1:0] ST_READ = 2'd3;

  // With a region of one frame, a new burst reads into the lines that the last frame of the burst before it gives
  // back, before its own frame start. The walk counters then run on across bursts beside the header.
  localparam bit EARLY = REGION_LINES == FRAME_LINES;

  // From 24 slots up the engine reads the next op's descriptor during the op before, which saves two steps a read.
  localparam bit AHEAD = SLOTS >= 24;

  // From 24 slots up the completion port runs nearly full, so a burst's first SGL read takes four entries and each
  // later one waits until the burst is seen to need a further entry, counted in 32-byte units.
  localparam bit SLIM = SLOTS >= 24;
  localparam int UNIT_SHIFT = SLIM ? 5 : 9;
  localparam int BEYOND_W = SLIM ? 16 : 8;

  // With a region of one frame the completion port runs nearly full, and a host that returns due completions in any
  // order finishes a frame's last read late. Reads therefore wait in a short queue and leave it no faster than the
  // port returns their beats, so that the host holds at most one due read and returns completions in read order.
  localparam bit PACE = READ_PACE;

  // until the frame start a slot's shared field holds the header, after it the walk counters
  localparam int HEADER_RX_ID = 0;
  localparam int HEADER_D_ID = 16;
  localparam int HEADER_PORT = 40;
  localparam int HEADER_ENDS = 42;
  localparam int WALK_BASE = EARLY ? 43 : 0;
  localparam int WALK_OFFSET_LOW = WALK_BASE;
  localparam int WALK_LINE = WALK_BASE + 13;
  localparam int WALK_FREE = WALK_BASE + 21;
  localparam int WALK_FLIGHT = WALK_BASE + 29;
  localparam int SHARED_W = WALK_BASE + 43;

  // tag record fields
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

  // with a region of one frame the window already keeps a slot within 2,048 bytes in flight
  localparam bit CHECK_FLIGHT = REGION_LINES > 64;
  localparam int MAX_READS = 31;

  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_LOAD = 4'd1;
  localparam logic [3:0] S_SGL_LOW = 4'd2;
  localparam logic [3:0] S_SGL_HIGH = 4'd3;
  localparam logic [3:0] S_SGL_ISSUE = 4'd4;
  localparam logic [3:0] S_START = 4'd5;
  localparam logic [3:0] S_SEGMENT = 4'd7;
  localparam logic [3:0] S_CUT = 4'd8;
  localparam logic [3:0] S_LENGTH = 4'd9;
  localparam logic [3:0] S_RECORD = 4'd10;
  localparam logic [3:0] S_ISSUE = 4'd11;
  localparam logic [3:0] S_WAIT = 4'd12;

  function automatic logic [9:0] saturate(input logic [24:0] value);
    saturate = (value[24:10] != '0) ? 10'd1023 : value[9:0];
  endfunction

  function automatic logic [9:0] smaller(input logic [9:0] a, input logic [9:0] b);
    smaller = (a < b) ? a : b;
  endfunction

  function automatic logic [9:0] smallest(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic a_b;
    logic a_c;
    logic b_c;
    a_b = a <= b;
    a_c = a <= c;
    b_c = b <= c;
    if (a_b && a_c) begin
      smallest = a;
    end else if (b_c) begin
      smallest = b;
    end else begin
      smallest = c;
    end
  endfunction

  // slot records, exported per field
  logic [1:0]          slot_state [SLOTS];
  logic [SLOTS-1:0]    slot_sgl_pending;
  logic [SLOTS-1:0]    slot_stop;
  logic [SLOTS-1:0]    slot_kill;
  logic [XID_W-1:0]    slot_xid [SLOTS];
  logic [23:0]         slot_position [SLOTS];
  logic [23:0]         slot_bound [SLOTS];
  logic [SHARED_W-1:0] slot_shared [SLOTS];
  logic [59:0]         slot_sgl_ptr [SLOTS];
  logic [12:0]         slot_index [SLOTS];
  logic [23:0]         slot_walk_offset [SLOTS];
  logic [4:0]          slot_desc_count [SLOTS];
  logic [4:0]          slot_reads [SLOTS];
  logic [4:0]          slot_want [SLOTS];
  logic [SLOTS-1:0]    slot_any;
  logic [SLOTS-1:0]    slot_sgl_started;
  logic [SLOTS-1:0]    slot_early;
  logic [SLOTS-1:0]    slot_launched;
  logic [SLOTS-1:0]    slot_early_error;
  logic [SLOTS-1:0]    slot_early_kill;
  logic [7:0]          slot_first_line [SLOTS];

  // engine
  logic [3:0]          step;
  logic [SLOTS-1:0]    engine_sel;
  logic [SLOT_W-1:0]   engine_slot;
  logic                engine_busy;
  logic                op_done;
  logic                bypass;
  logic [SLOTS-1:0]    eligible;
  logic [SLOTS-1:0]    arbiter_in;
  logic [SLOTS-1:0]    arbiter_upper;
  logic [SLOTS-1:0]    arbiter_onehot;
  logic [SLOT_W-1:0]   arbiter_slot;
  logic [SLOTS-1:0]    round_mask;
  logic [SLOT_W-1:0]   last_pick;
  logic                pick_valid;
  logic [SLOTS-1:0]    pick_sel;
  logic [SLOT_W-1:0]   pick_slot;
  logic                pick_take;
  logic                pick_load;

  // selected slot
  logic [1:0]          sel_state;
  logic                sel_stop;
  logic                sel_kill;
  logic [XID_W-1:0]    sel_xid;
  logic [23:0]         sel_position;
  logic [23:0]         sel_bound;
  logic [SHARED_W-1:0] sel_shared;
  logic [59:0]         sel_sgl_ptr;
  logic [12:0]         sel_index;
  logic [23:0]         sel_walk_offset;
  logic [4:0]          sel_desc_count;
  logic                sel_sgl_pending;
  logic [4:0]          sel_want;
  logic                sel_frame_busy;
  logic                sel_launched;
  logic                sel_early_error;
  logic                sel_early_kill;
  logic [7:0]          sel_first_line;

  // op registers
  logic [12:0]         first_entry;
  logic                address_carry;
  logic [63:0]         address;
  logic [4:0]          entries;
  logic [23:0]         segment_position;
  logic [23:0]         to_end_full;
  logic [9:0]          to_end;
  logic [10+FRAME_COUNTER_W:0] relative;
  logic [7:0]          region_line;
  logic [LINE_W-1:0]   buffer_line;
  logic [9:0]          first_limit;
  logic [9:0]          segment_left;
  logic                segment_done;
  logic [23:0]         walk_next;
  logic [9:0]          length;
  logic                read_last;
  logic                read_exhausts;
  logic                advance_only;
  logic [4:0]          line_advance;
  logic [4:0]          lines_claimed;
  logic                sgl_op;

  // engine combinational values
  logic                do_abort;
  logic                do_release;
  logic                do_start;
  logic                do_sgl;
  logic                do_data;
  logic                halt_now;
  logic                issue_step;
  logic                issue_ready;
  logic                read_room;
  logic                read_load;
  logic [TAG_W-1:0]    read_tag;
  logic [63:0]         read_addr;
  logic [9:0]          read_len;
  logic                read_sgl;
  logic                issue;
  logic                cancel;
  logic [3:0]          desc_read_bank;
  logic                desc_read_blocked;
  logic [63:0]         segment_address;
  logic [23:0]         segment_length;
  logic [9:0]          to_block_end;
  logic [24:0]         segment_rest;
  logic [16:0]         address_low_sum;
  logic [13:0]         entry_low_sum;
  logic [5:0]          block_room;
  logic [5:0]          window_room;
  logic                sgl_ends_block;
  logic [4:0]          entries_next;
  logic [9:0]          lane_sum;
  logic [4:0]          first_lane;
  logic [4:0]          rotate;
  logic [4:0]          lines;
  logic [8:0]          line_sum;
  logic [7:0]          line_wrapped;
  logic                line_close;

  // record updates, decided in the engine and applied a cycle later
  logic                decide_sgl;
  logic                decide_start;
  logic                decide_start_write;
  logic                decide_read;
  logic                decide_advance;
  logic                decide_idle;
  logic                decide_block;
  logic                kill_now;
  logic                loading;
  logic                update_valid;
  logic [SLOT_W-1:0]   update_slot;
  logic [SLOTS-1:0]    update_sel;
  logic                update_sgl;
  logic                update_start_decided;
  logic                update_start;
  logic                update_read;
  logic                update_advance;
  logic                update_idle;
  logic                update_block;
  logic                update_sgl_wait;
  logic                update_list_end;
  logic                update_early_done;
  logic                decide_early_done;
  logic                early_stop;
  logic                early_room;
  logic                list_end;
  logic [24:0]         load_lead;
  logic [25-UNIT_SHIFT:0] load_span;
  logic [BEYOND_W-1:0] load_units;
  logic                load_units_valid;
  logic [SLOT_W-1:0]   load_units_slot;
  logic [BEYOND_W-1:0] load_units_q;
  logic                entry_units_valid;
  logic [SLOT_W-1:0]   entry_units_slot;
  logic [25-UNIT_SHIFT:0] entry_units;
  logic                update_beyond;
  logic [4:0]          block_units;

  // limit for a blocked slot's bytes in flight plus its waiting read, with the returning bytes already gone
  logic [12:0]         flight_limit;

  assign flight_limit = 13'd2079 + 13'(flight_end_bytes);

  // room for the read in the window and under the bytes in flight
  logic [7:0]          room_lines;
  logic                read_fits;
  logic                flight_fits;

  // descriptor store
  logic [3:0]          desc_enable;
  logic [3:0]          desc_write;
  logic [7:0]          desc_addr [4];
  logic [87:0]         desc_even_data;
  logic [87:0]         desc_odd_data;
  logic [63:0]         desc_lo_data [4];
  logic [23:0]         desc_hi_data [4];
  logic [3:0]          desc_select;
  logic [3:0]          desc_reading;
  logic [4:0]          desc_hi_index;
  logic [3:0]          desc_write_bank;
  logic [2:0]          desc_write_row [4];
  logic                desc_data_clk;

  logic                host_rd_sgl;
  logic                host_rd_clk;

  // descriptor read ahead for the picked slot
  logic                ahead_go;
  logic [3:0]          ahead_bank;
  logic [2:0]          ahead_row;
  logic [1:0]          ahead_lane;
  logic                ahead_hit;
  logic                ahead_late;
  logic                slow_read;

  // slot records
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [1:0]          state;
    logic                sgl_pending;
    logic                sgl_wait;
    logic [BEYOND_W-1:0] beyond;
    logic                units_here;
    logic                units_load;
    logic                stop;
    logic                kill;
    logic [XID_W-1:0]    xid;
    logic [23:0]         position;
    logic [23:0]         bound;
    logic [SHARED_W-1:0] shared;
    logic [59:0]         sgl_ptr;
    logic [12:0]         index;
    logic [23:0]         walk_offset;
    logic [4:0]          desc_count;
    logic [4:0]          reads;
    logic [7:0]          first_line;
    logic                launched;
    logic                early_error;
    logic                early_kill;
    logic                early_done;
    logic                early_phase;
    logic                early_ok;

    logic                load;
    logic                mine;
    logic                release_here;
    logic                end_here;
    logic                end_data;
    logic                end_sgl;
    logic                sgl_ok;
    logic                inherited;
    logic                abort_here;
    logic                kill_here;
    logic                stop_set;
    logic                started;
    logic [4:0]          waiting;
    logic                room_enough;
    logic                room_soon;
    logic                flight_here;
    logic                free_enough;
    logic [12:0]         flight_sum;
    logic                kill_set;
    logic                want_abort;
    logic                want_release;
    logic                want_start;
    logic                want_sgl;
    logic                want_data;
    logic [7:0]          free_lines;
    logic [11:0]         in_flight;
    logic                record_clk;
    logic                burst_clk;
    logic                position_clk;
    logic                bound_clk;
    logic                walk_clk;

    assign load = burst_valid && (burst_slot == SLOT_W'(s));
    assign mine = update_valid && (update_slot == SLOT_W'(s));
    assign release_here = window_release_valid && (window_release_slot == SLOT_W'(s));
    assign end_here = cpl_end_valid && (cpl_end_slot == SLOT_W'(s));
    assign end_data = end_here & !cpl_end_sgl;
    assign end_sgl = end_here & cpl_end_sgl;
    assign flight_here = flight_end_valid && (flight_end_slot == SLOT_W'(s));
    assign units_here = entry_units_valid && (entry_units_slot == SLOT_W'(s));
    assign units_load = load_units_valid && (load_units_slot == SLOT_W'(s));
    assign sgl_ok = end_sgl & !cpl_end_error & ((state == ST_START) | (state == ST_READ));
    // an SGL read still out while the record is idle or fetching belongs to the burst that left the record
    assign inherited = sgl_pending & ((state == ST_IDLE) | (state == ST_FETCH));
    assign abort_here = frame_abort_valid && (frame_abort_slot == SLOT_W'(s));
    assign kill_here = walker_kill_valid && (walker_kill_slot == SLOT_W'(s));
    assign started = (state == ST_READ) | (mine & update_start_decided);
    // a burst that has reads out before its frame start is stopped, not killed, and starts its frame record aborted
    assign early_phase = EARLY & launched & (state == ST_START) & !started;
    assign stop_set = (started & (abort_here | (end_here & cpl_end_error)))
                    | (early_phase & (kill_here | (end_here & cpl_end_error)));
    assign kill_set = !started & !early_phase & ((state == ST_FETCH) | (state == ST_START))
                    & (kill_here | (end_sgl & cpl_end_error & !inherited));

    assign free_lines = shared[WALK_FREE +: 8];
    assign in_flight = shared[WALK_FLIGHT +: 12];

    // dynamic fields
    wde_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (!rst_n | load | mine | release_here | end_here | flight_here | room_enough | abort_here | kill_here
                    | units_here | units_load),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        state <= ST_IDLE;
        sgl_pending <= 1'b0;
        sgl_wait <= 1'b0;
        beyond <= '0;
        stop <= 1'b0;
        kill <= 1'b0;
        waiting <= '0;
        desc_count <= '0;
        reads <= '0;
        launched <= 1'b0;
        early_error <= 1'b0;
        early_kill <= 1'b0;
        early_done <= 1'b0;
      end else begin
        if (load) begin
          state <= ST_FETCH;
        end else if (mine && update_idle) begin
          state <= ST_IDLE;
        end else if (mine && update_start_decided) begin
          state <= ST_READ;
        end else if (mine && update_sgl && (state == ST_FETCH)) begin
          state <= ST_START;
        end

        if (mine && update_sgl) begin
          sgl_pending <= 1'b1;
        end else if (end_sgl) begin
          sgl_pending <= 1'b0;
        end

        // after a read that ends its block, the next SGL read waits until the burst is seen to need a further entry
        if (load) begin
          sgl_wait <= 1'b0;
        end else if (mine && update_sgl) begin
          sgl_wait <= SLIM | update_sgl_wait;
        end else if (mine && update_beyond) begin
          sgl_wait <= 1'b0;
        end

        // Burst bytes past the held entries, in units of 512 or 32 bytes. The count starts rounded down and each entry
        // takes its length rounded up, so it never overstates, and a nonzero count shows that a further entry is
        // needed.
        // the span is registered first and lands a cycle after the load, long before any entry of the burst
        if (load) begin
          beyond <= '0;
        end else if (units_load) begin
          beyond <= load_units_q;
        end else if (mine && update_sgl && update_list_end) begin
          beyond <= '0;
        end else if (units_here) begin
          beyond <= (entry_units >= (26 - UNIT_SHIFT)'(beyond)) ? '0 : beyond - entry_units[BEYOND_W-1:0];
        end

        if (load || (mine && update_idle)) begin
          stop <= 1'b0;
          kill <= 1'b0;
        end else begin
          stop <= stop | stop_set;
          kill <= kill | kill_set;
        end

        // a read that did not fit keeps its size in 32-byte units until the room is enough for it
        if (load || (mine && update_start) || room_enough || room_soon) begin
          waiting <= '0;
        end else if (mine && update_block) begin
          waiting <= block_units;
        end

        if (load) begin
          desc_count <= '0;
        end else begin
          desc_count <= desc_count - 5'(mine && update_advance) + (sgl_ok ? cpl_end_entries : 5'd0);
        end

        reads <= reads + 5'(mine && update_read) - 5'(end_data);

        if (load) begin
          launched <= 1'b0;
          early_error <= 1'b0;
          early_kill <= 1'b0;
          early_done <= 1'b0;
        end else if (EARLY) begin
          launched <= launched | (mine & update_read & (state == ST_START));
          early_error <= early_error | (early_phase & end_here & cpl_end_error);
          early_kill <= early_kill | (early_phase & kill_here);
          early_done <= early_done | (mine & update_early_done);
        end
      end

      if (EARLY) begin
        if (load) begin
          shared[42:0] <= {burst_ends_exchange, burst_port, burst_d_id, burst_rx_id};
          shared[WALK_OFFSET_LOW +: 13] <= burst_offset[12:0];
          first_line <= shared[WALK_LINE +: 8];
        end else if (mine && update_start && !launched) begin
          shared[WALK_OFFSET_LOW +: 13] <= position[12:0];
        end
        // without reads before the frame start the ring starts again, since an aborted burst may have left lines
        if (mine && update_start && !launched) begin
          shared[WALK_LINE +: 8] <= '0;
          shared[WALK_FREE +: 8] <= 8'(REGION_LINES);
        end else begin
          if (mine && update_read) begin
            shared[WALK_LINE +: 8] <= line_wrapped;
          end
          shared[WALK_FREE +: 8] <= free_lines + (release_here ? 8'(window_release_lines) : 8'd0)
                                  - ((mine && update_read) ? 8'(lines_claimed) : 8'd0);
        end
      end else if (load) begin
        shared[42:0] <= {burst_ends_exchange, burst_port, burst_d_id, burst_rx_id};
      end else begin
        if (mine && update_start) begin
          shared <= '0;
          shared[WALK_OFFSET_LOW +: 13] <= position[12:0];
          shared[WALK_FREE +: 8] <= 8'(REGION_LINES);
        end else if (state == ST_READ) begin
          if (mine && update_read) begin
            shared[WALK_LINE +: 8] <= line_wrapped;
          end
          shared[WALK_FREE +: 8] <= free_lines + (release_here ? 8'(window_release_lines) : 8'd0)
                                  - ((mine && update_read) ? 8'(lines_claimed) : 8'd0);
          if (CHECK_FLIGHT) begin
            shared[WALK_FLIGHT +: 12] <= in_flight + ((mine && update_read) ? 12'(length) : 12'd0)
                                       - (flight_here ? 12'(flight_end_bytes) : 12'd0);
          end
        end
      end
    end

    // position, bound and walk position, each with its own gate so that no hold select is needed
    wde_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (load | (mine & update_read)),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      position <= load ? burst_offset : position + 24'(length);
    end

    wde_clock_gate u_bound_gate (
      .clk         (clk),
      .enable      (load | (mine & update_start & !EARLY)),
      .test_enable (scan_en),
      .gated_clk   (bound_clk)
    );

    // reads before the frame start need the burst's end, so it is taken at the load
    always_ff @(posedge bound_clk) begin
      if (EARLY) begin
        bound <= burst_offset + burst_length;
      end else begin
        bound <= load ? burst_length : position + bound;
      end
    end

    wde_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (load | (mine & update_advance)),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      index <= load ? burst_walk_index : index + 1'b1;
      walk_offset <= load ? burst_walk_offset : walk_next;
    end

    // fields set once a burst
    wde_clock_gate u_burst_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      xid <= burst_xid;
      sgl_ptr <= burst_sgl_ptr;
    end

    // work that the slot can give the engine
    assign want_abort = kill & !sgl_pending;
    assign want_release = !kill & (state == ST_READ) & stop;
    assign want_start = !kill & (state == ST_START) & !frame_busy[s];
    assign want_sgl = !kill & !sgl_pending & (!sgl_wait | (beyond != '0)) & !units_here
                    & ((state == ST_FETCH) | (((state == ST_START) | (state == ST_READ)) & !stop & (desc_count <= 5'd8)));
    // the size in 32-byte units overstates a read by up to a line and 31 bytes, so the slot comes back
    // when that much less room is free and the engine makes the exact test. Where bytes in flight are not
    // checked, the size is the read's claimed lines plus one, and the slot comes back exactly when the read fits.
    assign free_enough = (free_lines + 8'd1) >= 8'(waiting);
    assign flight_sum = 13'(in_flight) + {3'd0, waiting, 5'd0};
    assign room_enough = (waiting != 5'd0) & free_enough & (!CHECK_FLIGHT | (flight_sum <= 13'd2079));
    // a slot blocked on bytes in flight also wakes in the cycle that they come back
    assign room_soon = CHECK_FLIGHT & flight_here & (waiting != 5'd0) & (state == ST_READ) & free_enough
                     & (flight_sum <= flight_limit);
    // reads before the frame start begin once the frame record has picked its last frame
    assign early_ok = EARLY & (state == ST_START) & frame_last_picked[s] & !early_done;
    assign want_data = !kill & !stop & ((waiting == 5'd0) | (AHEAD & room_enough)) & ((state == ST_READ) | early_ok)
                     & (desc_count != 5'd0)
                     & (reads != 5'(MAX_READS));

    assign slot_state[s] = state;
    assign slot_sgl_started[s] = started | inherited;
    assign slot_sgl_pending[s] = sgl_pending;
    assign slot_stop[s] = stop;
    assign slot_kill[s] = kill;
    assign slot_xid[s] = xid;
    assign slot_position[s] = position;
    assign slot_bound[s] = bound;
    assign slot_shared[s] = shared;
    assign slot_sgl_ptr[s] = sgl_ptr;
    assign slot_index[s] = index;
    assign slot_walk_offset[s] = walk_offset;
    assign slot_desc_count[s] = desc_count;
    assign slot_reads[s] = reads;
    assign slot_want[s] = {want_abort, want_release, want_start, want_sgl, want_data};
    assign slot_any[s] = (state != ST_IDLE) & (want_abort | want_release | want_start | want_sgl | want_data);
    assign slot_early[s] = early_phase;
    assign slot_launched[s] = launched;
    assign slot_early_error[s] = early_error;
    assign slot_early_kill[s] = early_kill;
    assign slot_first_line[s] = first_line;
  end

  // selected slot's fields
  always_comb begin
    sel_state = '0;
    sel_stop = 1'b0;
    sel_kill = 1'b0;
    sel_xid = '0;
    sel_position = '0;
    sel_bound = '0;
    sel_shared = '0;
    sel_sgl_ptr = '0;
    sel_index = '0;
    sel_walk_offset = '0;
    sel_desc_count = '0;
    sel_sgl_pending = 1'b0;
    sel_want = '0;
    sel_frame_busy = 1'b0;
    sel_launched = 1'b0;
    sel_early_error = 1'b0;
    sel_early_kill = 1'b0;
    sel_first_line = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (engine_sel[s]) begin
        sel_state = sel_state | slot_state[s];
        sel_stop = sel_stop | slot_stop[s];
        sel_kill = sel_kill | slot_kill[s];
        sel_xid = sel_xid | slot_xid[s];
        sel_position = sel_position | slot_position[s];
        sel_bound = sel_bound | slot_bound[s];
        sel_shared = sel_shared | slot_shared[s];
        sel_sgl_ptr = sel_sgl_ptr | slot_sgl_ptr[s];
        sel_index = sel_index | slot_index[s];
        sel_walk_offset = sel_walk_offset | slot_walk_offset[s];
        sel_desc_count = sel_desc_count | slot_desc_count[s];
        sel_sgl_pending = sel_sgl_pending | slot_sgl_pending[s];
        sel_want = sel_want | slot_want[s];
        sel_frame_busy = sel_frame_busy | frame_busy[s];
        sel_launched = sel_launched | slot_launched[s];
        sel_early_error = sel_early_error | slot_early_error[s];
        sel_early_kill = sel_early_kill | slot_early_kill[s];
        sel_first_line = sel_first_line | slot_first_line[s];
      end
    end
  end

  // round-robin pick, a cycle ahead of the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= slot_any;
    end
  end

  assign update_sel = update_valid ? SLOTS'(1) << update_slot : '0;
  assign arbiter_in = eligible & ~(pick_valid ? pick_sel : '0) & ~(engine_busy ? engine_sel : '0) & ~update_sel;
  assign arbiter_upper = arbiter_in & round_mask;

  always_comb begin
    if (arbiter_upper != '0) begin
      arbiter_onehot = arbiter_upper & (~arbiter_upper + 1'b1);
    end else begin
      arbiter_onehot = arbiter_in & (~arbiter_in + 1'b1);
    end
    arbiter_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (arbiter_onehot[s]) begin
        arbiter_slot = arbiter_slot | SLOT_W'(s);
      end
    end
  end

  assign pick_load = (arbiter_in != '0) & (!pick_valid | pick_take);

  // slots after the last pick come first
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      round_mask[s] = SLOT_W'(s) > last_pick;
    end
  end

  assign pick_sel = SLOTS'(1) << pick_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      last_pick <= '0;
    end else begin
      if (pick_load) begin
        pick_valid <= 1'b1;
        last_pick <= arbiter_slot;
      end else if (pick_take) begin
        pick_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_slot <= arbiter_slot;
    end
  end

  // op choice, in order of precedence
  assign do_abort = sel_want[4];
  assign do_release = !sel_want[4] & sel_want[3];
  assign do_start = !sel_want[4] & !sel_want[3] & sel_want[2] & !kill_now;
  assign do_sgl = !sel_want[4] & !sel_want[3] & !sel_want[2] & sel_want[1];
  assign do_data = !sel_want[4] & !sel_want[3] & !sel_want[2] & !sel_want[1] & sel_want[0];

  // a kill or SGL error in the cycle of the start choice wins over the start, and from the cycle of
  // frame_start_valid on the record counts as started
  assign kill_now = (walker_kill_valid && (walker_kill_slot == engine_slot))
                  | (cpl_end_valid && cpl_end_sgl && cpl_end_error && (cpl_end_slot == engine_slot));

  // a stop or kill cancels an issue from the cycle after it arrives, which the frame builder allows for
  assign halt_now = sel_stop | sel_kill;

  // a read waits rather than being cut to the window or to the bytes in flight
  assign read_fits = (8'(lines_claimed) <= room_lines) & flight_fits;


  assign issue_step = (step == S_SGL_ISSUE) | ((step == S_ISSUE) & !advance_only & read_fits);
  assign issue_ready = tag_avail & read_room & !draining & !(read_last & (step == S_ISSUE) & walkback_valid);
  assign tag_write_valid = issue_step & issue_ready & tag_write_ready & !halt_now;
  assign tag_write_tag = tag_next;
  assign cancel = issue_step & halt_now;
  assign issue = tag_write_valid;

  assign slow_read = loading & do_data & !early_stop & !ahead_hit & !ahead_late & !desc_read_blocked;

  // descriptor read of a data op, unless the realigner writes that bank in the same cycle
  assign desc_read_bank = 4'b0001 << sel_index[1:0];
  assign desc_read_blocked = (desc_read_bank & desc_write_bank) != 4'b0000;

  // a read before the frame start leaves the burst's last 2,080 bytes or more to after it, so that the walker
  // record is never given back before the frame start
  assign early_room = (sel_bound - sel_position) > 24'd2080;
  assign early_stop = EARLY & do_data & (sel_state == ST_START) & !early_room;

  always_comb begin
    op_done = 1'b0;
    case (step)
      S_LOAD: op_done = loading & ((!do_start & !do_sgl & !do_data) | early_stop);
      S_START: op_done = 1'b1;
      S_SGL_ISSUE: op_done = issue | cancel;
      S_RECORD: op_done = !segment_done & (length == 10'd0);
      S_ISSUE: op_done = advance_only | !read_fits | issue | cancel;
      default: op_done = 1'b0;
    endcase
  end

  assign engine_busy = step != S_IDLE;
  assign pick_take = (!engine_busy | op_done) & pick_valid;
  assign bypass = (!engine_busy | op_done) & !pick_valid & burst_valid & !slot_sgl_pending[burst_slot];

  // a slot picked while its own update is still on the way waits a cycle, so that the choice sees it
  assign loading = (step == S_LOAD) & !(update_valid & (update_slot == engine_slot));

  // record updates
  assign decide_sgl = (step == S_SGL_ISSUE) & issue;
  assign decide_start = loading & do_start;
  assign decide_start_write = step == S_START;
  assign decide_read = (step == S_ISSUE) & !advance_only & issue;
  assign decide_advance = (step == S_ISSUE) & ((advance_only & !halt_now) | (issue & read_exhausts));
  assign decide_idle = (loading & (do_abort | do_release)) | (decide_read & read_last);
  assign decide_block = (step == S_ISSUE) & !advance_only & !read_fits & !halt_now;
  assign decide_early_done = loading & early_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= decide_sgl | decide_start | decide_start_write | decide_read | decide_advance | decide_idle
                    | decide_block | decide_early_done;
    end
  end

  always_ff @(posedge clk) begin
    update_slot <= engine_slot;
    update_sgl <= decide_sgl;
    update_start_decided <= decide_start;
    update_start <= decide_start_write;
    update_read <= decide_read;
    update_advance <= decide_advance;
    update_idle <= decide_idle;
    update_block <= decide_block;
    update_sgl_wait <= sgl_ends_block;
    update_list_end <= list_end;
    update_early_done <= decide_early_done;
    update_beyond <= (step == S_ISSUE) & (sel_desc_count == 5'd1) & !sel_sgl_pending & (walk_next < sel_bound);
    block_units <= CHECK_FLIGHT ? 5'((11'(length) + 11'd31) >> 5) : lines_claimed + 5'd1;
  end

  // the tag leaves the free list a cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_take <= 1'b0;
    end else begin
      tag_take <= issue;
    end
  end

  // engine steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= S_IDLE;
      engine_sel <= '0;
    end else begin
      if (pick_take) begin
        step <= S_LOAD;
        engine_sel <= pick_sel;
      end else if (bypass) begin
        step <= S_SGL_LOW;
        engine_sel <= SLOTS'(1) << burst_slot;
      end else if (op_done || !engine_busy) begin
        step <= S_IDLE;
      end else begin
        case (step)
          S_LOAD: begin
            if (!loading) begin
              step <= S_LOAD;
            end else if (do_start) begin
              step <= S_START;
            end else if (do_sgl) begin
              step <= S_SGL_LOW;
            end else if (do_data && !early_stop && ahead_hit) begin
              step <= S_CUT;
            end else if (do_data && !early_stop && ahead_late) begin
              step <= S_WAIT;
            end else if (do_data && !early_stop && !desc_read_blocked) begin
              step <= S_SEGMENT;
            end
          end
          S_SGL_LOW: step <= S_SGL_HIGH;
          S_SGL_HIGH: step <= S_SGL_ISSUE;
          S_SEGMENT: step <= S_WAIT;
          S_WAIT: step <= S_CUT;
          S_CUT: step <= S_LENGTH;
          S_LENGTH: step <= S_RECORD;
          S_RECORD: step <= S_ISSUE;
          default: step <= step;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      engine_slot <= pick_slot;
    end else if (bypass) begin
      engine_slot <= burst_slot;
    end
  end

  // SGL read: entry address and entry count
  assign entry_low_sum = {1'b0, sel_sgl_ptr[12:0]} + {1'b0, first_entry};
  assign block_room = 6'd32 - 6'(address[8:4]);
  assign window_room = 6'd17 - 6'(sel_desc_count);

  // the read ends its 512-byte block, or reaches the end of the longest list
  assign list_end = (14'(first_entry) + 14'(entries)) > 14'd8191;
  assign sgl_ends_block = (6'(entries) == block_room) | list_end;

  // span of a new burst from the start of its first entry
  assign load_lead = {1'b0, burst_offset} - {1'b0, burst_walk_offset};
  assign load_span = (26 - UNIT_SHIFT)'(({1'b0, load_lead} + 26'(burst_length)) >> UNIT_SHIFT);
  assign load_units = load_lead[24] ? '0 : ((load_span[25-UNIT_SHIFT:BEYOND_W] != '0) ? '1 : load_span[BEYOND_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_units_valid <= 1'b0;
    end else begin
      load_units_valid <= burst_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_units_slot <= burst_slot;
    load_units_q <= load_units;
  end

  // units of the entries that the realigner writes, applied a cycle later
  function automatic logic [24-UNIT_SHIFT:0] units_up(input logic [23:0] bytes);
    return {1'b0, bytes[23:UNIT_SHIFT]} + (25 - UNIT_SHIFT)'(bytes[UNIT_SHIFT-1:0] != '0);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_units_valid <= 1'b0;
    end else begin
      entry_units_valid <= desc_write_lo | desc_write_hi;
    end
  end

  always_ff @(posedge clk) begin
    entry_units_slot <= desc_write_slot;
    entry_units <= (desc_write_lo ? (26 - UNIT_SHIFT)'(units_up(desc_write_data[87:64])) : '0)
                 + (desc_write_hi ? (26 - UNIT_SHIFT)'(units_up(desc_write_data[175:152])) : '0);
  end

  always_comb begin
    entries_next = (SLIM && (sel_state == ST_FETCH)) ? 5'd4 : 5'd16;
    if (block_room < 6'(entries_next)) begin
      entries_next = block_room[4:0];
    end
    if (window_room < 6'(entries_next)) begin
      entries_next = window_room[4:0];
    end
  end

  // data read: segment, cuts and length
  always_comb begin
    segment_address = '0;
    segment_length = '0;
    for (int k = 0; k < 4; k++) begin
      if (desc_select[k]) begin
        segment_address = segment_address | desc_lo_data[k];
        segment_length = segment_length | desc_hi_data[k];
      end
    end
  end

  assign segment_rest = {1'b0, segment_length} - {1'b0, segment_position};
  assign address_low_sum = {1'b0, segment_address[15:0]} + {1'b0, segment_position[15:0]};
  assign to_block_end = 10'd512 - {1'b0, address[8:0]};

  assign lane_sum = {5'd0, relative[4:0]} + length - 10'd1;
  assign first_lane = relative[4:0];
  assign rotate = relative[4:0] - address[4:0];
  assign lines = lane_sum[9:5] + 5'd1;
  assign line_sum = {1'b0, region_line} + {4'd0, line_advance};
  assign line_close = (lane_sum[4:0] == 5'd31) | (EARLY & (length == to_end));

  // the bytes left are saturated after their register, since the slot select and the subtraction fill the load step
  assign to_end = saturate({1'b0, to_end_full});
  assign line_wrapped = (line_sum >= 9'(REGION_LINES)) ? 8'(line_sum - 9'(REGION_LINES)) : line_sum[7:0];

  always_ff @(posedge clk) begin
    case (step)
      S_LOAD: begin
        first_entry <= sel_index + 13'(sel_desc_count);
        segment_position <= sel_position - sel_walk_offset;
        to_end_full <= sel_bound - sel_position;
        relative <= sel_position[10+FRAME_COUNTER_W:0] - sel_shared[WALK_OFFSET_LOW +: 11 + FRAME_COUNTER_W];
        region_line <= sel_shared[WALK_LINE +: 8];
      end
      S_SGL_LOW: begin
        address[16:4] <= entry_low_sum[12:0];
        address_carry <= entry_low_sum[13];
      end
      S_SGL_HIGH: begin
        address[63:17] <= sel_sgl_ptr[59:13] + 47'(address_carry);
        entries <= entries_next;
      end
      S_SEGMENT: begin
        if (!AHEAD) begin
          first_limit <= smaller(to_end, saturate(25'd2048 - 25'(relative[10:0])));
          buffer_line <= LINE_W'(engine_slot) * LINE_W'(REGION_LINES) + LINE_W'(region_line);
        end
      end
      S_CUT: begin
        if (AHEAD) begin
          first_limit <= smaller(to_end, saturate(25'd2048 - 25'(relative[10:0])));
          buffer_line <= LINE_W'(engine_slot) * LINE_W'(REGION_LINES) + LINE_W'(region_line);
        end
        segment_left <= segment_rest[24] ? 10'd0 : saturate(segment_rest);
        segment_done <= segment_rest[24] | (segment_rest == '0);
        address[15:0] <= address_low_sum[15:0];
        address_carry <= address_low_sum[16];
        walk_next <= sel_walk_offset + segment_length;
      end
      S_LENGTH: begin
        length <= smallest(segment_left, to_block_end, first_limit);
        address[63:16] <= segment_address[63:16] + 48'(segment_position[23:16]) + 48'(address_carry);
      end
      S_RECORD: begin
        read_last <= length == to_end;
        read_exhausts <= length == segment_left;
        advance_only <= segment_done;
        // with reads before the frame start, the next burst starts on a fresh line
        line_advance <= lane_sum[9:5] + 5'(line_close);
        lines_claimed <= lines - 5'(first_lane != 5'd0);
      end
      default: begin
      end
    endcase
    if (step == S_SGL_HIGH) begin
      read_last <= 1'b0;
    end
    if (bypass) begin
      first_entry <= burst_walk_index;
    end
  end

  // bytes in flight, checked only where the window allows more than 2,048
  if (CHECK_FLIGHT) begin : g_flight
    logic [11:0] flight;

    always_ff @(posedge clk) begin
      if (step == S_RECORD) begin
        flight <= sel_shared[WALK_FLIGHT +: 12];
      end
    end

    assign flight_fits = 13'(flight) + 13'(length) <= 13'd2048;
  end else begin : g_no_flight
    assign flight_fits = 1'b1;
  end

  // room of the slot
  always_ff @(posedge clk) begin
    if (step == S_RECORD) begin
      room_lines <= sel_shared[WALK_FREE +: 8];
    end
  end

  // Read ahead. The picked slot's descriptor is read while the op before no longer needs the data register, from
  // the wait step of a data op on. It serves the picked op when the slot and index still match and nothing has
  // written the slot's descriptors or record since. Data that lands by the step after the load saves the segment
  // and wait steps, data a cycle later the segment step.
  if (AHEAD) begin : g_ahead
    logic [4:0]        pick_index;
    logic              ahead_issued;
    logic              ahead_access;
    logic              ahead_landing;
    logic              ahead_valid;
    logic [SLOT_W-1:0] ahead_slot;
    logic [4:0]        ahead_index;
    logic              ahead_stale;
    logic              ahead_step;
    logic              ahead_match;

    always_comb begin
      pick_index = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (pick_sel[s]) begin
          pick_index = pick_index | slot_index[s][4:0];
        end
      end
    end

    assign ahead_bank = 4'b0001 << pick_index[1:0];
    assign ahead_row = pick_index[4:2];
    assign ahead_lane = ahead_index[1:0];
    assign ahead_step = (step == S_WAIT) | (step == S_CUT) | (step == S_LENGTH) | (step == S_RECORD) | (step == S_ISSUE)
                      | (step == S_SGL_LOW) | (step == S_SGL_HIGH) | (step == S_SGL_ISSUE) | (step == S_START);
    assign ahead_go = ahead_step & pick_valid & ((ahead_bank & desc_write_bank) == 4'b0000)
                    & !((ahead_issued | ahead_access | ahead_landing | ahead_valid) & (ahead_slot == pick_slot));
    assign ahead_stale = ((desc_write_lo | desc_write_hi) & (desc_write_slot == ahead_slot))
                       | (update_valid & (update_slot == ahead_slot)) | (burst_valid & (burst_slot == ahead_slot));
    assign ahead_match = !ahead_stale & (ahead_slot == engine_slot) & (ahead_index == sel_index[4:0]);
    assign ahead_hit = (ahead_access | ahead_landing | ahead_valid) & ahead_match;
    assign ahead_late = ahead_issued & ahead_match;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead_issued <= 1'b0;
        ahead_access <= 1'b0;
        ahead_landing <= 1'b0;
        ahead_valid <= 1'b0;
      end else begin
        ahead_issued <= ahead_go;
        ahead_access <= ahead_issued & !ahead_stale;
        ahead_landing <= ahead_access & !ahead_stale;
        // another descriptor read replaces the data
        if (ahead_go || slow_read || ahead_stale) begin
          ahead_valid <= 1'b0;
        end else if (ahead_landing) begin
          ahead_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ahead_go) begin
        ahead_slot <= pick_slot;
        ahead_index <= pick_index;
      end
    end
  end else begin : g_no_ahead
    assign ahead_go = 1'b0;
    assign ahead_bank = '0;
    assign ahead_row = '0;
    assign ahead_lane = '0;
    assign ahead_hit = 1'b0;
    assign ahead_late = 1'b0;
  end

  // tag record, from the op registers in the issue step
  assign sgl_op = step == S_SGL_ISSUE;

  always_comb begin
    tag_write_record = '0;
    tag_write_record[REC_SLOT +: SLOT_W] = engine_slot;
    if (sgl_op) begin
      tag_write_record[0] = 1'b1;
      tag_write_record[REC_INDEX +: 5] = first_entry[4:0];
      tag_write_record[REC_ENTRIES +: 5] = entries;
      tag_write_record[REC_HALF] = address[4];
    end else begin
      tag_write_record[REC_LINE +: LINE_W] = buffer_line;
      tag_write_record[REC_FIRST +: 5] = first_lane;
      tag_write_record[REC_ROTATE +: 5] = rotate;
      tag_write_record[REC_LAST +: 5] = lane_sum[4:0];
      tag_write_record[REC_LINES +: 5] = lines;
      tag_write_record[REC_LENGTH +: 10] = length;
      tag_write_record[REC_FRAME +: FRAME_COUNTER_W] = relative[11 +: FRAME_COUNTER_W];
      tag_write_record[REC_SHARED] = (lane_sum[4:0] != 5'd31) & !read_last;
      tag_write_record[REC_AHEAD] = rotate > first_lane;
    end
  end

  // pulses and held outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_release_valid <= 1'b0;
      walker_abort_valid <= 1'b0;
      frame_start_valid <= 1'b0;
      data_error_valid <= 1'b0;
      walkback_valid <= 1'b0;
      host_rd_valid <= 1'b0;
      read_issued <= 1'b0;
      sgl_read_issued <= 1'b0;
      data_reads_pending <= '0;
    end else begin
      walker_release_valid <= decide_idle;
      walker_abort_valid <= loading & do_abort;
      frame_start_valid <= decide_start;
      data_error_valid <= cpl_end_valid & cpl_end_error & (!cpl_end_sgl | slot_sgl_started[cpl_end_slot])
                        & !slot_early[cpl_end_slot];
      if (decide_read && read_last) begin
        walkback_valid <= 1'b1;
      end else if (walkback_ready) begin
        walkback_valid <= 1'b0;
      end
      if (read_load) begin
        host_rd_valid <= 1'b1;
      end else if (host_rd_ready) begin
        host_rd_valid <= 1'b0;
      end
      read_issued <= host_rd_valid & host_rd_ready;
      sgl_read_issued <= host_rd_valid & host_rd_ready & host_rd_sgl;
      for (int s = 0; s < SLOTS; s++) begin
        data_reads_pending[s] <= (slot_reads[s] != 5'd0) | buffer_slot_pending[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_idle) begin
      walker_release_slot <= engine_slot;
      walker_abort_slot <= engine_slot;
      walker_abort_xid <= sel_xid;
    end
    if (decide_read && read_last) begin
      walkback_xid <= sel_xid;
      walkback_index <= read_exhausts ? sel_index + 1'b1 : sel_index;
      walkback_offset <= read_exhausts ? walk_next : sel_walk_offset;
    end
    if (cpl_end_valid) begin
      data_error_slot <= cpl_end_slot;
    end
  end

  // frame start fields come from the slot record while the engine holds the slot
  assign frame_start_slot = engine_slot;
  assign frame_start_xid = sel_xid;
  assign frame_start_rx_id = sel_shared[HEADER_RX_ID +: 16];
  assign frame_start_d_id = sel_shared[HEADER_D_ID +: 24];
  assign frame_start_port = sel_shared[HEADER_PORT +: 2];
  assign frame_start_ends_exchange = sel_shared[HEADER_ENDS];
  // bytes read before the frame start, at most a region, so twelve bits of the walk offset place the burst's start
  logic [11:0] early_bytes;
  logic [23:0] early_origin;

  assign early_bytes = sel_position[11:0] - sel_shared[WALK_OFFSET_LOW +: 12];
  assign early_origin = sel_position - 24'(early_bytes);
  assign frame_start_offset = EARLY ? early_origin : sel_position;
  assign frame_start_length = EARLY ? sel_bound - early_origin : sel_bound;
  assign frame_start_line = (EARLY && sel_launched) ? sel_first_line : 8'd0;
  assign frame_start_early = EARLY & sel_launched;
  assign frame_start_error = EARLY & sel_early_error;
  assign frame_start_killed = EARLY & sel_early_kill;

  // paced read queue
  if (PACE) begin : g_pace
    localparam int PTR_W = $clog2(READ_QUEUE);

    typedef struct packed {
      logic [SLOT_W-1:0] slot;
      logic [TAG_W-1:0]  tag;
      logic [63:0]       addr;
      logic [9:0]        len;
      logic              sgl;
      logic [4:0]        beats;
    } queued_t;

    queued_t          entry [READ_QUEUE];
    queued_t          incoming;
    logic [PTR_W-1:0] head;
    logic [PTR_W-1:0] tail;
    logic [PTR_W:0]   count;
    logic [4:0]       debt;
    logic [4:0]       low_bits;
    logic [9:0]       length_bytes;
    logic             rush;

    // beats of the completion, from the lanes below the address and the length
    assign low_bits = sgl_op ? {address[4], 4'd0} : address[4:0];
    assign length_bytes = sgl_op ? {1'b0, entries, 4'd0} : length;
    assign incoming = '{
      slot:  engine_slot,
      tag:   tag_next,
      addr:  sgl_op ? {address[63:4], 4'd0} : address,
      len:   length_bytes,
      sgl:   sgl_op,
      beats: 5'((10'(low_bits) + length_bytes + 10'd31) >> 5)
    };

    // Reads that a stopped or killed burst had already requested leave without spacing, so that an abort is not
    // followed by reads for longer than without the queue.
    always_comb begin
      rush = 1'b0;
      for (int i = 0; i < READ_QUEUE; i++) begin
        logic [SLOT_W-1:0] waiting;
        waiting = entry[PTR_W'(head + PTR_W'(i))].slot;
        if ((PTR_W + 1)'(i) < count) begin
          rush = rush | slot_stop[waiting] | slot_kill[waiting];
        end
      end
    end

    // the request register loads only when empty, so host_rd_ready reaches no more than host_rd_valid
    assign read_room = count != (PTR_W + 1)'(READ_QUEUE);
    assign read_load = (count != '0) & ((debt == '0) | rush) & !host_rd_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
        debt <= '0;
      end else begin
        if (issue) begin
          tail <= tail + 1'b1;
        end
        if (read_load) begin
          head <= head + 1'b1;
        end
        count <= count + (PTR_W + 1)'(issue) - (PTR_W + 1)'(read_load);
        // the next read leaves once the port has had a cycle for each beat of this one
        debt <= read_load ? entry[head].beats - 5'd1 : debt - 5'(debt != '0);
      end
    end

    for (genvar i = 0; i < READ_QUEUE; i++) begin : g_entry
      logic    entry_clk;
      queued_t held;

      wde_clock_gate u_gate (
        .clk         (clk),
        .enable      (issue && tail == PTR_W'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held <= incoming;
      end

      assign entry[i] = held;
    end

    // queued tags, which the tag table must not count as outstanding
    for (genvar i = 0; i < READ_QUEUE; i++) begin : g_queued
      assign queued_valid[i] = (PTR_W + 1)'(PTR_W'(PTR_W'(i) - head)) < count;
      assign queued_tag[i] = entry[i].tag;
    end

    assign read_tag = entry[head].tag;
    assign read_addr = entry[head].addr;
    assign read_len = entry[head].len;
    assign read_sgl = entry[head].sgl;
  end else begin : g_no_pace
    assign queued_valid = '0;
    assign queued_tag = '{default: '0};
    assign read_room = !host_rd_valid;
    assign read_load = issue;
    assign read_tag = tag_next;
    assign read_addr = '0;
    assign read_len = '0;
    assign read_sgl = 1'b0;
  end

  // host read request register
  wde_clock_gate u_host_rd_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (host_rd_clk)
  );

  always_ff @(posedge host_rd_clk) begin
    host_rd_tag <= read_tag;
    if (PACE) begin
      host_rd_addr <= read_addr;
      host_rd_len <= read_len;
      host_rd_sgl <= read_sgl;
    end else if (step == S_SGL_ISSUE) begin
      host_rd_addr <= {address[63:4], 4'd0};
      host_rd_len <= {1'b0, entries, 4'd0};
      host_rd_sgl <= 1'b1;
    end else begin
      host_rd_addr <= address;
      host_rd_len <= length;
      host_rd_sgl <= 1'b0;
    end
  end

  // descriptor store: four banks by index[1:0], row {slot, index[4:2]}
  assign desc_hi_index = desc_write_index + 5'd1;

  always_comb begin
    desc_write_bank = '0;
    for (int k = 0; k < 4; k++) begin
      desc_write_row[k] = desc_hi_index[4:2];
      if (desc_write_lo && (desc_write_index[1:0] == 2'(k))) begin
        desc_write_bank[k] = 1'b1;
        desc_write_row[k] = desc_write_index[4:2];
      end
      if (desc_write_hi && (desc_hi_index[1:0] == 2'(k))) begin
        desc_write_bank[k] = 1'b1;
      end
    end
  end

  // entries in lanes 0 to 15 have the parity of desc_write_index, so even and odd banks each take one entry
  wde_clock_gate u_desc_data_gate (
    .clk         (clk),
    .enable      (desc_write_lo | desc_write_hi),
    .test_enable (scan_en),
    .gated_clk   (desc_data_clk)
  );

  always_ff @(posedge desc_data_clk) begin
    if (desc_write_index[0]) begin
      desc_even_data <= desc_write_data[175:88];
      desc_odd_data <= desc_write_data[87:0];
    end else begin
      desc_even_data <= desc_write_data[87:0];
      desc_odd_data <= desc_write_data[175:88];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_desc
    logic        read_here;
    logic        read_clk;
    logic [63:0] ram_lo_out;
    logic [63:0] ram_hi_out;
    logic [87:0] bank_data;
    logic [63:0] lo_data;
    logic [23:0] hi_data;

    assign read_here = slow_read & desc_read_bank[k];
    assign bank_data = k[0] ? desc_odd_data : desc_even_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_enable[k] <= 1'b0;
        desc_write[k] <= 1'b0;
        desc_reading[k] <= 1'b0;
        desc_select[k] <= 1'b0;
      end else begin
        desc_enable[k] <= desc_write_bank[k] | read_here | (ahead_go & ahead_bank[k]);
        desc_write[k] <= desc_write_bank[k];
        desc_reading[k] <= desc_enable[k] & !desc_write[k];
        if (read_here) begin
          desc_select[k] <= 1'b1;
        end else if (step == S_LOAD) begin
          desc_select[k] <= (ahead_hit | ahead_late) & (ahead_lane == 2'(k));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (desc_write_bank[k]) begin
        desc_addr[k] <= {5'(desc_write_slot), desc_write_row[k]};
      end else if (ahead_go) begin
        desc_addr[k] <= {5'(pick_slot), ahead_row};
      end else begin
        desc_addr[k] <= {5'(engine_slot), sel_index[4:2]};
      end
    end

    wde_sram_256x64 u_ram_lo (
      .clk    (clk),
      .enable (desc_enable[k]),
      .write  (desc_write[k]),
      .addr   (desc_addr[k]),
      .wdata  (bank_data[63:0]),
      .rdata  (ram_lo_out)
    );

    wde_sram_256x64 u_ram_hi (
      .clk    (clk),
      .enable (desc_enable[k]),
      .write  (desc_write[k]),
      .addr   (desc_addr[k]),
      .wdata  ({40'd0, bank_data[87:64]}),
      .rdata  (ram_hi_out)
    );

    wde_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (desc_reading[k]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      lo_data <= ram_lo_out;
      hi_data <= ram_hi_out[23:0];
    end

    assign desc_lo_data[k] = lo_data;
    assign desc_hi_data[k] = hi_data;
  end

  // the invariants hold from the unit's first reset on, not in a random power-up state
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  a_one_op: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(pick_take && bypass));
  a_tag_ready: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(tag_take && !tag_avail));

endmodule
