module hempstead_wde
  import wde_pkg::*;
(
  // main clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // context record in
  input  logic         host_ctx_valid,
  output logic         host_ctx_ready,
  input  logic [9:0]   host_ctx_xid,
  input  logic [127:0] host_ctx_record,

  // host read request out
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [63:0]  host_rd_addr,
  output logic [9:0]   host_rd_len,
  output logic [7:0]   host_rd_tag,

  // completion in
  input  logic         host_cpl_valid,
  output logic         host_cpl_ready,
  input  logic [7:0]   host_cpl_tag,
  input  logic [255:0] host_cpl_data,
  input  logic         host_cpl_last,
  input  logic         host_cpl_error,

  // transfer-ready in
  input  logic         port_xrdy_valid,
  output logic         port_xrdy_ready,
  input  logic [9:0]   port_xrdy_xid,
  input  logic [15:0]  port_xrdy_rx_id,
  input  logic [31:0]  port_xrdy_offset,
  input  logic [31:0]  port_xrdy_length,

  // frame stream out
  output logic         port_frame_valid,
  input  logic         port_frame_ready,
  output logic [255:0] port_frame_data,
  output logic         port_frame_sof,
  output logic         port_frame_eof,
  output logic [4:0]   port_frame_bytes,
  output logic [1:0]   port_frame_port,

  // credit in
  input  logic [3:0]   port_credit_return,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // resets, each synchronized in its own domain
  logic clk_rst_n;
  logic reg_clk_rst_n;

  wde_reset_sync #(.STAGES(2)) u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_rst_n)
  );

  // two stages suffice at 250 MHz and let reg_ack and reg_irq fall a cycle sooner
  wde_reset_sync #(.STAGES(2)) u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_clk_rst_n)
  );

  // the third stage of the clk reset is one register per unit, so that no single net spans the block in one cycle
  logic reg_if_rst_n;
  logic regs_rst_n;
  logic intake_rst_n;
  logic queue_rst_n;
  logic check_rst_n;
  logic slot_rst_n;
  logic pick_rst_n;
  logic build_rst_n;
  logic walker_rst_n;
  logic tag_rst_n;
  logic realign_rst_n;
  logic buffer_rst_n;

  always_ff @(posedge clk) begin
    reg_if_rst_n <= clk_rst_n;
    regs_rst_n <= clk_rst_n;
    intake_rst_n <= clk_rst_n;
    queue_rst_n <= clk_rst_n;
    check_rst_n <= clk_rst_n;
    slot_rst_n <= clk_rst_n;
    pick_rst_n <= clk_rst_n;
    build_rst_n <= clk_rst_n;
    walker_rst_n <= clk_rst_n;
    tag_rst_n <= clk_rst_n;
    realign_rst_n <= clk_rst_n;
    buffer_rst_n <= clk_rst_n;
  end

  // unit clock gates
  logic regs_clk;
  logic check_clk;
  logic build_clk;
  logic regs_clock_request;
  logic check_clock_request;
  logic build_clock_request;

  wde_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_clock_request),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  wde_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_clock_request),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  wde_clock_gate u_build_gate (
    .clk         (clk),
    .enable      (build_clock_request),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // register port
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [23:0] access_wdata;
  logic        access_done;
  logic [31:0] read_data;
  logic        log_not_empty;

  wde_reg_if u_reg_if (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_clk_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata[23:0]),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .clk          (clk),
    .rst_n        (reg_if_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .read_data    (read_data),
    .log_not_empty(log_not_empty)
  );

  // registers
  logic                  check_log_valid;
  logic [3:0]            check_log_code;
  logic [XID_W-1:0]      check_log_id;
  logic [31:0]           check_log_offset;
  logic                  unknown_tag_valid;
  logic [TAG_W-1:0]      unknown_tag;
  logic                  frame_sent;
  logic                  read_issued;
  logic                  sgl_read_issued;
  logic                  cpl_error_seen;
  logic                  sweep_done;
  logic [SLOT_W:0]       slots_in_use;
  logic [3:0]            port_abort;
  logic [3:0][23:0]      port_s_id;
  logic [3:0]            credit_load_valid;
  logic [15:0]           credit_load_value;
  logic [3:0][15:0]      credit;
  logic [3:0]            credit_loaded;

  wde_regs u_regs (
    .clk               (regs_clk),
    .rst_n             (regs_rst_n),
    .clock_request     (regs_clock_request),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .read_data         (read_data),
    .check_log_valid   (check_log_valid),
    .check_log_code    (check_log_code),
    .check_log_id      (check_log_id),
    .check_log_offset  (check_log_offset),
    .unknown_tag_valid (unknown_tag_valid),
    .unknown_tag       (unknown_tag),
    .log_not_empty     (log_not_empty),
    .frame_sent        (frame_sent),
    .read_issued       (read_issued),
    .sgl_read_issued   (sgl_read_issued),
    .cpl_error_seen    (cpl_error_seen),
    .sweep_done        (sweep_done),
    .slots_in_use      (slots_in_use),
    .port_abort        (port_abort),
    .port_s_id         (port_s_id),
    .credit_load_valid (credit_load_valid),
    .credit_load_value (credit_load_value),
    .credit            (credit),
    .credit_loaded     (credit_loaded)
  );

  // context records
  logic             ctx_valid;
  logic             ctx_first;
  logic [XID_W-1:0] ctx_xid;
  logic [127:0]     ctx_record;
  logic             ctx_take;

  wde_ctx_intake u_ctx_intake (
    .clk             (clk),
    .rst_n           (intake_rst_n),
    .sweep_done      (sweep_done),
    .host_ctx_valid  (host_ctx_valid),
    .host_ctx_ready  (host_ctx_ready),
    .host_ctx_xid    (host_ctx_xid),
    .host_ctx_record (host_ctx_record),
    .ctx_valid       (ctx_valid),
    .ctx_first       (ctx_first),
    .ctx_xid         (ctx_xid),
    .ctx_record      (ctx_record),
    .ctx_take        (ctx_take)
  );

  // transfer-ready queue
  logic             head_valid;
  logic [XID_W-1:0] head_xid;
  logic [15:0]      head_rx_id;
  logic [31:0]      head_offset;
  logic [31:0]      head_length;
  logic             head_take;

  wde_xrdy_queue u_xrdy_queue (
    .clk              (clk),
    .rst_n            (queue_rst_n),
    .sweep_done       (sweep_done),
    .port_xrdy_valid  (port_xrdy_valid),
    .port_xrdy_ready  (port_xrdy_ready),
    .port_xrdy_xid    (port_xrdy_xid),
    .port_xrdy_rx_id  (port_xrdy_rx_id),
    .port_xrdy_offset (port_xrdy_offset),
    .port_xrdy_length (port_xrdy_length),
    .head_valid       (head_valid),
    .head_xid         (head_xid),
    .head_rx_id       (head_rx_id),
    .head_offset      (head_offset),
    .head_length      (head_length),
    .head_take        (head_take)
  );

  // context engine and burst start
  logic              walkback_valid;
  logic              walkback_ready;
  logic [XID_W-1:0]  walkback_xid;
  logic [12:0]       walkback_index;
  logic [23:0]       walkback_offset;
  logic              end_valid;
  logic [XID_W-1:0]  end_xid;
  logic              end_close;
  logic              end_aborted;
  logic              end_by_port;
  logic              end_take;
  logic              abort_valid;
  logic [XID_W-1:0]  abort_xid;
  logic              abort_by_port;
  logic              abort_take;
  logic              free_valid;
  logic [SLOT_W-1:0] free_slot;
  logic              burst_valid;
  logic [SLOT_W-1:0] burst_slot;
  logic [XID_W-1:0]  burst_xid;
  logic [15:0]       burst_rx_id;
  logic [23:0]       burst_d_id;
  logic [1:0]        burst_port;
  logic [23:0]       burst_offset;
  logic [23:0]       burst_length;
  logic [59:0]       burst_sgl_ptr;
  logic [12:0]       burst_walk_index;
  logic [23:0]       burst_walk_offset;
  logic              burst_ends_exchange;

  wde_burst_check u_burst_check (
    .clk                 (check_clk),
    .rst_n               (check_rst_n),
    .clock_request       (check_clock_request),
    .sweep_done          (sweep_done),
    .xrdy_valid          (head_valid),
    .xrdy_xid            (head_xid),
    .xrdy_rx_id          (head_rx_id),
    .xrdy_offset         (head_offset),
    .xrdy_length         (head_length),
    .xrdy_take           (head_take),
    .ctx_valid           (ctx_valid),
    .ctx_first           (ctx_first),
    .ctx_xid             (ctx_xid),
    .ctx_record          (ctx_record),
    .ctx_take            (ctx_take),
    .walkback_valid      (walkback_valid),
    .walkback_xid        (walkback_xid),
    .walkback_index      (walkback_index),
    .walkback_offset     (walkback_offset),
    .walkback_ready      (walkback_ready),
    .end_valid           (end_valid),
    .end_xid             (end_xid),
    .end_close           (end_close),
    .end_aborted         (end_aborted),
    .end_by_port         (end_by_port),
    .end_take            (end_take),
    .abort_valid         (abort_valid),
    .abort_xid           (abort_xid),
    .abort_by_port       (abort_by_port),
    .abort_take          (abort_take),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .port_abort          (port_abort),
    .burst_valid         (burst_valid),
    .burst_slot          (burst_slot),
    .burst_xid           (burst_xid),
    .burst_rx_id         (burst_rx_id),
    .burst_d_id          (burst_d_id),
    .burst_port          (burst_port),
    .burst_offset        (burst_offset),
    .burst_length        (burst_length),
    .burst_sgl_ptr       (burst_sgl_ptr),
    .burst_walk_index    (burst_walk_index),
    .burst_walk_offset   (burst_walk_offset),
    .burst_ends_exchange (burst_ends_exchange),
    .log_valid           (check_log_valid),
    .log_code            (check_log_code),
    .log_id              (check_log_id),
    .log_offset          (check_log_offset)
  );

  // slot table
  logic              walker_release_valid;
  logic [SLOT_W-1:0] walker_release_slot;
  logic              walker_abort_valid;
  logic [SLOT_W-1:0] walker_abort_slot;
  logic [XID_W-1:0]  walker_abort_xid;
  logic              walker_kill_valid;
  logic [SLOT_W-1:0] walker_kill_slot;
  logic              frame_start_valid;
  logic [SLOT_W-1:0] frame_start_slot;
  logic              frame_end_valid;
  logic [SLOT_W-1:0] frame_end_slot;
  logic [SLOTS-1:0]  frame_busy;

  wde_slot_table u_slot_table (
    .clk                  (clk),
    .rst_n                (slot_rst_n),
    .scan_en              (scan_en),
    .burst_valid          (burst_valid),
    .burst_slot           (burst_slot),
    .burst_xid            (burst_xid),
    .burst_port           (burst_port),
    .walker_release_valid (walker_release_valid),
    .walker_release_slot  (walker_release_slot),
    .walker_abort_valid   (walker_abort_valid),
    .walker_abort_slot    (walker_abort_slot),
    .frame_start_valid    (frame_start_valid),
    .frame_start_slot     (frame_start_slot),
    .walker_kill_valid    (walker_kill_valid),
    .walker_kill_slot     (walker_kill_slot),
    .frame_end_valid      (frame_end_valid),
    .frame_end_slot       (frame_end_slot),
    .port_abort           (port_abort),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .abort_valid          (abort_valid),
    .abort_xid            (abort_xid),
    .abort_by_port        (abort_by_port),
    .abort_take           (abort_take),
    .frame_busy           (frame_busy),
    .slots_in_use         (slots_in_use)
  );

  // frame picker
  logic [SLOTS-1:0]      eligible;
  logic [SLOTS-1:0][1:0] slot_port;
  logic                  pick_ready;
  logic                  pick_valid;
  logic [SLOT_W-1:0]     pick_slot;
  logic [SLOTS-1:0]      pick_onehot;

  wde_frame_pick u_frame_pick (
    .clk                (clk),
    .rst_n              (pick_rst_n),
    .eligible           (eligible),
    .slot_port          (slot_port),
    .pick_ready         (pick_ready),
    .pick_valid         (pick_valid),
    .pick_slot          (pick_slot),
    .pick_onehot        (pick_onehot),
    .port_credit_return (port_credit_return),
    .credit_load_valid  (credit_load_valid),
    .credit_load_value  (credit_load_value),
    .credit             (credit),
    .credit_loaded      (credit_loaded)
  );

  // frame builder
  logic [XID_W-1:0]           frame_start_xid;
  logic [15:0]                frame_start_rx_id;
  logic [23:0]                frame_start_d_id;
  logic [1:0]                 frame_start_port;
  logic [23:0]                frame_start_offset;
  logic [23:0]                frame_start_length;
  logic                       frame_start_ends_exchange;
  logic [7:0]                 frame_start_line;
  logic                       frame_start_early;
  logic                       frame_start_error;
  logic                       frame_start_killed;
  logic [SLOTS-1:0]           frame_last_picked;
  logic [SLOTS-1:0]           write_guard;
  logic                       landed_valid;
  logic [SLOT_W-1:0]          landed_slot;
  logic [FRAME_COUNTER_W-1:0] landed_frame;
  logic [5:0]                 landed_bytes;
  logic                       data_error_valid;
  logic [SLOT_W-1:0]          data_error_slot;
  logic [SLOTS-1:0]           data_reads_pending;
  logic                       buffer_read_valid;
  logic [LINE_W-1:0]          buffer_read_line;
  logic [255:0]               buffer_read_data;
  logic                       window_release_valid;
  logic [SLOT_W-1:0]          window_release_slot;
  logic [6:0]                 window_release_lines;
  logic                       frame_abort_valid;
  logic [SLOT_W-1:0]          frame_abort_slot;

  wde_frame_build u_frame_build (
    .clk                       (build_clk),
    .rst_n                     (build_rst_n),
    .scan_en                   (scan_en),
    .clock_request             (build_clock_request),
    .frame_start_valid         (frame_start_valid),
    .frame_start_slot          (frame_start_slot),
    .frame_start_xid           (frame_start_xid),
    .frame_start_rx_id         (frame_start_rx_id),
    .frame_start_d_id          (frame_start_d_id),
    .frame_start_port          (frame_start_port),
    .frame_start_offset        (frame_start_offset),
    .frame_start_length        (frame_start_length),
    .frame_start_ends_exchange (frame_start_ends_exchange),
    .frame_start_line          (frame_start_line),
    .frame_start_early         (frame_start_early),
    .frame_start_error         (frame_start_error),
    .frame_start_killed        (frame_start_killed),
    .landed_valid              (landed_valid),
    .landed_slot               (landed_slot),
    .landed_frame              (landed_frame),
    .landed_bytes              (landed_bytes),
    .data_error_valid          (data_error_valid),
    .data_error_slot           (data_error_slot),
    .data_reads_pending        (data_reads_pending),
    .frame_busy                (frame_busy),
    .frame_last_picked         (frame_last_picked),
    .port_abort                (port_abort),
    .port_s_id                 (port_s_id),
    .frame_sent                (frame_sent),
    .eligible                  (eligible),
    .slot_port                 (slot_port),
    .pick_ready                (pick_ready),
    .pick_valid                (pick_valid),
    .pick_slot                 (pick_slot),
    .pick_onehot               (pick_onehot),
    .buffer_read_valid         (buffer_read_valid),
    .buffer_read_line          (buffer_read_line),
    .buffer_read_data          (buffer_read_data),
    .window_release_valid      (window_release_valid),
    .window_release_slot       (window_release_slot),
    .window_release_lines      (window_release_lines),
    .write_guard               (write_guard),
    .frame_abort_valid         (frame_abort_valid),
    .frame_abort_slot          (frame_abort_slot),
    .end_valid                 (end_valid),
    .end_xid                   (end_xid),
    .end_close                 (end_close),
    .end_aborted               (end_aborted),
    .end_by_port               (end_by_port),
    .end_take                  (end_take),
    .frame_end_valid           (frame_end_valid),
    .frame_end_slot            (frame_end_slot),
    .port_frame_valid          (port_frame_valid),
    .port_frame_ready          (port_frame_ready),
    .port_frame_data           (port_frame_data),
    .port_frame_sof            (port_frame_sof),
    .port_frame_eof            (port_frame_eof),
    .port_frame_bytes          (port_frame_bytes),
    .port_frame_port           (port_frame_port)
  );

  // host half
  localparam int RECORD_W = 51;

  logic                       tag_avail;
  logic [TAG_W-1:0]           tag_next;
  logic [READ_QUEUE-1:0]      queued_valid;
  logic [TAG_W-1:0]           queued_tag [READ_QUEUE];
  logic                       tag_take;
  logic                       tag_write_valid;
  logic                       tag_write_ready;
  logic [TAG_W-1:0]           tag_write_tag;
  logic [RECORD_W-1:0]        tag_write_record;
  logic                       lookup_valid;
  logic [TAG_W-1:0]           lookup_tag;
  logic                       tag_write_blocked;
  logic                       record_valid;
  logic [RECORD_W-1:0]        record_data;
  logic                       record_known;
  logic                       free_tag_valid;
  logic [TAG_W-1:0]           free_tag;
  logic                       push_valid;
  logic [LINE_W-1:0]          push_line;
  logic [255:0]               push_data;
  logic                       push_merge;
  logic [4:0]                 push_first_lane;
  logic [4:0]                 push_last_lane;
  logic [SLOT_W-1:0]          push_slot;
  logic [FRAME_COUNTER_W-1:0] push_frame;
  logic                       queue_room;
  logic                       queue_full;
  logic                       desc_write_lo;
  logic                       desc_write_hi;
  logic [SLOT_W-1:0]          desc_write_slot;
  logic [4:0]                 desc_write_index;
  logic [175:0]               desc_write_data;
  logic                       cpl_end_valid;
  logic [SLOT_W-1:0]          cpl_end_slot;
  logic                       cpl_end_sgl;
  logic                       cpl_end_error;
  logic [4:0]                 cpl_end_entries;
  logic                       draining;
  logic                       flight_end_valid;
  logic [SLOT_W-1:0]          flight_end_slot;
  logic [9:0]                 flight_end_bytes;
  logic [SLOTS-1:0]           buffer_slot_pending;

  wde_walker #(.RECORD_W(RECORD_W)) u_walker (
    .clk                       (clk),
    .rst_n                     (walker_rst_n),
    .scan_en                   (scan_en),
    .burst_valid               (burst_valid),
    .burst_slot                (burst_slot),
    .burst_xid                 (burst_xid),
    .burst_rx_id               (burst_rx_id),
    .burst_d_id                (burst_d_id),
    .burst_port                (burst_port),
    .burst_offset              (burst_offset),
    .burst_length              (burst_length),
    .burst_sgl_ptr             (burst_sgl_ptr),
    .burst_walk_index          (burst_walk_index),
    .burst_walk_offset         (burst_walk_offset),
    .burst_ends_exchange       (burst_ends_exchange),
    .frame_busy                (frame_busy),
    .frame_last_picked         (frame_last_picked),
    .window_release_valid      (window_release_valid),
    .window_release_slot       (window_release_slot),
    .window_release_lines      (window_release_lines),
    .frame_abort_valid         (frame_abort_valid),
    .frame_abort_slot          (frame_abort_slot),
    .walker_kill_valid         (walker_kill_valid),
    .walker_kill_slot          (walker_kill_slot),
    .walker_release_valid      (walker_release_valid),
    .walker_release_slot       (walker_release_slot),
    .walkback_valid            (walkback_valid),
    .walkback_ready            (walkback_ready),
    .walkback_xid              (walkback_xid),
    .walkback_index            (walkback_index),
    .walkback_offset           (walkback_offset),
    .frame_start_valid         (frame_start_valid),
    .frame_start_slot          (frame_start_slot),
    .frame_start_xid           (frame_start_xid),
    .frame_start_rx_id         (frame_start_rx_id),
    .frame_start_d_id          (frame_start_d_id),
    .frame_start_port          (frame_start_port),
    .frame_start_offset        (frame_start_offset),
    .frame_start_length        (frame_start_length),
    .frame_start_ends_exchange (frame_start_ends_exchange),
    .frame_start_line          (frame_start_line),
    .frame_start_early         (frame_start_early),
    .frame_start_error         (frame_start_error),
    .frame_start_killed        (frame_start_killed),
    .data_error_valid          (data_error_valid),
    .data_error_slot           (data_error_slot),
    .data_reads_pending        (data_reads_pending),
    .walker_abort_valid        (walker_abort_valid),
    .walker_abort_slot         (walker_abort_slot),
    .walker_abort_xid          (walker_abort_xid),
    .read_issued               (read_issued),
    .sgl_read_issued           (sgl_read_issued),
    .host_rd_valid             (host_rd_valid),
    .host_rd_ready             (host_rd_ready),
    .host_rd_addr              (host_rd_addr),
    .host_rd_len               (host_rd_len),
    .host_rd_tag               (host_rd_tag),
    .queued_valid              (queued_valid),
    .queued_tag                (queued_tag),
    .tag_avail                 (tag_avail),
    .tag_next                  (tag_next),
    .tag_take                  (tag_take),
    .tag_write_valid           (tag_write_valid),
    .tag_write_ready           (tag_write_ready),
    .tag_write_tag             (tag_write_tag),
    .tag_write_record          (tag_write_record),
    .desc_write_lo             (desc_write_lo),
    .desc_write_hi             (desc_write_hi),
    .desc_write_slot           (desc_write_slot),
    .desc_write_index          (desc_write_index),
    .desc_write_data           (desc_write_data),
    .cpl_end_valid             (cpl_end_valid),
    .cpl_end_slot              (cpl_end_slot),
    .cpl_end_sgl               (cpl_end_sgl),
    .cpl_end_error             (cpl_end_error),
    .cpl_end_entries           (cpl_end_entries),
    .draining                  (draining),
    .flight_end_valid          (flight_end_valid),
    .flight_end_slot           (flight_end_slot),
    .flight_end_bytes          (flight_end_bytes),
    .buffer_slot_pending       (buffer_slot_pending)
  );

  wde_tag_table #(.RECORD_W(RECORD_W)) u_tag_table (
    .clk              (clk),
    .rst_n            (tag_rst_n),
    .scan_en          (scan_en),
    .tag_avail        (tag_avail),
    .tag_next         (tag_next),
    .tag_take         (tag_take),
    .tag_write_valid  (tag_write_valid),
    .tag_write_ready  (tag_write_ready),
    .tag_write_tag    (tag_write_tag),
    .tag_write_record (tag_write_record),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .tag_write_blocked (tag_write_blocked),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_known     (record_known),
    .free_valid       (free_tag_valid),
    .free_tag         (free_tag),
    .host_rd_valid    (host_rd_valid),
    .host_rd_tag      (host_rd_tag),
    .queued_valid     (queued_valid),
    .queued_tag       (queued_tag)
  );

  wde_cpl_realign #(.RECORD_W(RECORD_W)) u_cpl_realign (
    .clk               (clk),
    .rst_n             (realign_rst_n),
    .scan_en           (scan_en),
    .host_cpl_valid    (host_cpl_valid),
    .host_cpl_ready    (host_cpl_ready),
    .host_cpl_tag      (host_cpl_tag),
    .host_cpl_data     (host_cpl_data),
    .host_cpl_last     (host_cpl_last),
    .host_cpl_error    (host_cpl_error),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .tag_write_blocked (tag_write_blocked),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_known      (record_known),
    .free_valid        (free_tag_valid),
    .free_tag          (free_tag),
    .push_valid        (push_valid),
    .push_line         (push_line),
    .push_data         (push_data),
    .push_merge        (push_merge),
    .push_first_lane   (push_first_lane),
    .push_last_lane    (push_last_lane),
    .push_slot         (push_slot),
    .push_frame        (push_frame),
    .queue_room        (queue_room),
    .queue_full        (queue_full),
    .desc_write_lo     (desc_write_lo),
    .desc_write_hi     (desc_write_hi),
    .desc_write_slot   (desc_write_slot),
    .desc_write_index  (desc_write_index),
    .desc_write_data   (desc_write_data),
    .cpl_end_valid     (cpl_end_valid),
    .cpl_end_slot      (cpl_end_slot),
    .cpl_end_sgl       (cpl_end_sgl),
    .cpl_end_error     (cpl_end_error),
    .cpl_end_entries   (cpl_end_entries),
    .draining          (draining),
    .flight_end_valid  (flight_end_valid),
    .flight_end_slot   (flight_end_slot),
    .flight_end_bytes  (flight_end_bytes),
    .unknown_tag_valid (unknown_tag_valid),
    .unknown_tag       (unknown_tag),
    .cpl_error_seen    (cpl_error_seen)
  );

  wde_data_buffer u_data_buffer (
    .clk               (clk),
    .rst_n             (buffer_rst_n),
    .scan_en           (scan_en),
    .buffer_read_valid (buffer_read_valid),
    .buffer_read_line  (buffer_read_line),
    .buffer_read_data  (buffer_read_data),
    .push_valid        (push_valid),
    .push_line         (push_line),
    .push_data         (push_data),
    .push_merge        (push_merge),
    .push_first_lane   (push_first_lane),
    .push_last_lane    (push_last_lane),
    .push_slot         (push_slot),
    .push_frame        (push_frame),
    .queue_room        (queue_room),
    .write_guard       (write_guard),
    .queue_full        (queue_full),
    .landed_valid      (landed_valid),
    .landed_slot       (landed_slot),
    .landed_frame      (landed_frame),
    .landed_bytes      (landed_bytes),
    .slot_pending      (buffer_slot_pending)
  );

endmodule
