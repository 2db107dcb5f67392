`timescale 1ns/1ps

module hempstead_wde_tb;
  import wde_ref_pkg::*;

  localparam int SLOTS = wde_pkg::SLOTS;
  localparam int RTL_DRAIN_CYCLES = wde_pkg::DRAIN_CYCLES;

  // outputs of a clk reset take effect through the reset synchronizer
  localparam int RESET_SLACK = 8;
  localparam int REG_SLACK = 3;
  localparam int REG_TIMEOUT = 1000;

  // Ready frames may start no further apart than the sustained frame interval allows at this SLOTS value, so at
  // 32 slots a full frame must move at one beat a cycle.
  localparam real LONG_FRAME_CYCLES = 1996.8 / SLOTS + 3.6;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // north edge
  logic         host_ctx_valid = 1'b0;
  logic         host_ctx_ready;
  logic [9:0]   host_ctx_xid = '0;
  logic [127:0] host_ctx_record = '0;
  logic         host_rd_valid;
  logic         host_rd_ready = 1'b0;
  logic [63:0]  host_rd_addr;
  logic [9:0]   host_rd_len;
  logic [7:0]   host_rd_tag;
  logic         host_cpl_valid = 1'b0;
  logic         host_cpl_ready;
  logic [7:0]   host_cpl_tag = '0;
  logic [255:0] host_cpl_data = '0;
  logic         host_cpl_last = 1'b0;
  logic         host_cpl_error = 1'b0;

  // south edge
  logic         port_xrdy_valid = 1'b0;
  logic         port_xrdy_ready;
  logic [9:0]   port_xrdy_xid = '0;
  logic [15:0]  port_xrdy_rx_id = '0;
  logic [31:0]  port_xrdy_offset = '0;
  logic [31:0]  port_xrdy_length = '0;
  logic         port_frame_valid;
  logic         port_frame_ready = 1'b0;
  logic [255:0] port_frame_data;
  logic         port_frame_sof;
  logic         port_frame_eof;
  logic [4:0]   port_frame_bytes;
  logic [1:0]   port_frame_port;
  logic [3:0]   port_credit_return = '0;

  // west edge
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  // scan, held off
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  hempstead_wde dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .host_ctx_valid     (host_ctx_valid),
    .host_ctx_ready     (host_ctx_ready),
    .host_ctx_xid       (host_ctx_xid),
    .host_ctx_record    (host_ctx_record),
    .host_rd_valid      (host_rd_valid),
    .host_rd_ready      (host_rd_ready),
    .host_rd_addr       (host_rd_addr),
    .host_rd_len        (host_rd_len),
    .host_rd_tag        (host_rd_tag),
    .host_cpl_valid     (host_cpl_valid),
    .host_cpl_ready     (host_cpl_ready),
    .host_cpl_tag       (host_cpl_tag),
    .host_cpl_data      (host_cpl_data),
    .host_cpl_last      (host_cpl_last),
    .host_cpl_error     (host_cpl_error),
    .port_xrdy_valid    (port_xrdy_valid),
    .port_xrdy_ready    (port_xrdy_ready),
    .port_xrdy_xid      (port_xrdy_xid),
    .port_xrdy_rx_id    (port_xrdy_rx_id),
    .port_xrdy_offset   (port_xrdy_offset),
    .port_xrdy_length   (port_xrdy_length),
    .port_frame_valid   (port_frame_valid),
    .port_frame_ready   (port_frame_ready),
    .port_frame_data    (port_frame_data),
    .port_frame_sof     (port_frame_sof),
    .port_frame_eof     (port_frame_eof),
    .port_frame_bytes   (port_frame_bytes),
    .port_frame_port    (port_frame_port),
    .port_credit_return (port_credit_return),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run settings
  string test = "workload";
  string test_parts[$];
  longint unsigned seed = 1;
  real period_ns = 0.689;
  longint unsigned cycle_limit = 400000;
  wde_model_c model;
  rng_c rng;

  // clk domain state
  longint unsigned cycle = 0;
  longint unsigned reg_cycle = 0;
  bit clk_in_reset = 1'b1;
  bit reg_in_reset = 1'b1;
  bit outputs_judged = 1'b0;
  longint unsigned clk_reset_fall = 0;
  longint unsigned clk_reset_rise = 0;
  int clk_reset_request = 0;
  int clk_reset_left = 0;
  int clk_resets = 0;

  // clock generation
  initial begin
    int period_ps;
    int high_ps;
    int phase_ps;
    realtime high_ns;
    realtime low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    high_ns = high_ps / 1000.0;
    low_ns = (period_ps - high_ps) / 1000.0;
    phase_ps = int'((seed * 64'd2654435761) % 64'd4000);
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #(phase_ps * 1ps);
        forever begin
          #2.0 reg_clk = 1'b1;
          #2.0 reg_clk = 1'b0;
        end
      end
    join_none
  end

  // clk domain agents

  typedef struct {
    longint unsigned due;
    int xid;
    bit [127:0] record;
  } ctx_item_t;

  typedef struct {
    longint unsigned due;
    int xid;
    bit [15:0] rx_id;
    bit [31:0] offset;
    bit [31:0] length;
  } xrdy_item_t;

  ctx_item_t ctx_queue[$];
  ctx_item_t ctx_later[$];
  xrdy_item_t xrdy_queue[$];
  xrdy_item_t xrdy_later[$];
  int xrdy_accepted = 0;
  longint unsigned last_xrdy_cycle = 0;
  int last_xrdy_code = 0;
  int xrdy_gap_pct = 0;

  // host model settings
  int host_latency = 300;
  int host_jitter = 0;
  bit host_in_order = 1'b0;
  int cpl_gap_pct = 0;
  int rd_stall_pct = 0;
  bit host_hold = 1'b0;
  bit rd_hold = 1'b0;
  bit sgl_fence = 1'b0;
  int fenced_reads = 0;

  class host_rule_c;
    int kind = 0;
    int xid = 0;
    int gen = 0;
    longint unsigned rel = 0;
    int sgl_nth = 0;
    int latency = -1;
    int error_beat = -1;
    bit once = 1;
    bit used = 0;
    bit block_after = 0;
    read_c hit_read = null;
  endclass

  host_rule_c host_rules[$];
  read_c host_pending[$];
  read_c host_current = null;
  read_c read_blocker = null;
  read_c stray_after = null;
  read_c stray_read = null;
  int stray_delay = 1;
  int host_beat = 0;
  bit host_beat_shown = 1'b0;
  int host_reads_out_of_order = 0;
  int host_completions = 0;
  longint unsigned first_read_cycle = 0;
  int stale_beats_in_reset = 0;
  int stale_beats_after_reset = 0;
  int reset_window_beats = 0;
  bit reset_window_eof = 1'b0;

  // port model settings
  int frame_stall_pct = 0;
  bit frame_hold = 1'b0;
  burst_c hold_last_of = null;
  bit credit_auto[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int credit_delay_low = 20;
  int credit_delay_high = 200;
  longint unsigned credit_due[4][$];
  int credit_pulses[4] = '{0, 0, 0, 0};

  // workload target: the next transfer-ready of an exchange follows the end of its burst
  bit target_on = 1'b0;
  bit target_stop = 1'b0;
  bit target_only[int];
  int target_burst = 8192;
  int target_spread = 16;

  // protocol checks of the outputs
  logic         rd_valid_q = 1'b0;
  logic         rd_ready_q = 1'b0;
  logic [81:0]  rd_payload_q = '0;
  logic         frame_valid_q = 1'b0;
  logic         frame_ready_q = 1'b0;
  logic [265:0] frame_payload_q = '0;

  function automatic bit in_reset_window();
    return clk_in_reset || (clk_resets > 0 && cycle < clk_reset_fall + RESET_SLACK && cycle >= clk_reset_fall);
  endfunction

  function automatic bit [255:0] completion_beat(read_c r, int beat);
    bit [255:0] d;
    longint unsigned line = (r.addr & ~64'd31) + 32 * beat;
    for (int n = 0; n < 32; n++) begin
      longint unsigned a = line + n;
      if (a >= r.addr && a < r.addr + r.len && !r.injected) d[8 * n +: 8] = model.mem.read_byte(a);
      else d[8 * n +: 8] = rng.below(256);
    end
    return d;
  endfunction

  function automatic void apply_rules(read_c r);
    int latency = host_latency + (host_jitter > 0 ? rng.below(host_jitter + 1) : 0);
    foreach (host_rules[i]) begin
      host_rule_c h = host_rules[i];
      bit hit = 0;
      if (h.once && h.used) continue;
      if (r.ex == null || r.ex.xid != h.xid || r.ex.gen != h.gen) continue;
      if (h.kind == READ_SGL && r.kind == READ_SGL && r.b != null && r.b.sgl_reads == h.sgl_nth) hit = 1;
      if (h.kind == READ_DATA && r.kind == READ_DATA && h.rel >= r.rel && h.rel < r.rel + r.len) hit = 1;
      if (hit) begin
        h.used = 1;
        h.hit_read = r;
        if (h.block_after) read_blocker = r;
        if (h.latency >= 0) latency = h.latency;
        if (h.error_beat >= 0) r.error_beat = h.error_beat < r.beats ? h.error_beat : r.beats - 1;
      end
    end
    r.due_cycle = cycle + latency;
  endfunction

  function automatic read_c pick_completion();
    int chosen = -1;
    int ready_count = 0;
    if (host_hold) return null;
    foreach (host_pending[i]) begin
      if (host_pending[i].due_cycle <= cycle) begin
        ready_count++;
        if (host_in_order) begin
          if (chosen < 0 || host_pending[i].due_cycle < host_pending[chosen].due_cycle) chosen = i;
        end else if (rng.below(ready_count) == 0) begin
          chosen = i;
        end
      end
    end
    if (chosen < 0) return null;
    begin
      read_c r = host_pending[chosen];
      foreach (host_pending[i]) begin
        if (i < chosen && host_pending[i].number < r.number && !host_pending[i].stale && !r.stale) begin
          host_reads_out_of_order++;
          break;
        end
      end
      host_pending.delete(chosen);
      return r;
    end
  endfunction

  function automatic void present_beat();
    host_cpl_valid <= 1'b1;
    host_cpl_tag <= host_current.tag;
    host_cpl_data <= completion_beat(host_current, host_beat);
    host_cpl_last <= (host_beat == host_current.beats - 1);
    host_cpl_error <= (host_current.error_beat >= 0 && host_beat >= host_current.error_beat);
    host_beat_shown = 1'b1;
  endfunction

  // a one-beat completion on a tag, due at the given cycle, ahead of every other completion
  function automatic read_c stray_completion(int tag, longint unsigned due);
    read_c r = new();
    r.addr = 64'h0;
    r.len = 32;
    r.tag = tag;
    r.beats = 1;
    r.injected = 1;
    r.due_cycle = due;
    host_pending.push_front(r);
    model.expect_log(CODE_UNKNOWN_TAG, tag, 0, STREAM_COMPLETION);
    return r;
  endfunction

  // the agents of the clk domain run in one block, so that their order within a cycle is fixed
  always @(posedge clk) begin
    cycle <= cycle + 1;
    now_cycle = cycle + 1;

    // handshakes of the cycle that ends here
    if (host_ctx_valid && host_ctx_ready && !clk_in_reset) begin
      model.on_record(ctx_queue[0].xid, ctx_queue[0].record);
      void'(ctx_queue.pop_front());
    end
    if (port_xrdy_valid && port_xrdy_ready && !clk_in_reset) begin
      last_xrdy_code = model.on_xrdy(xrdy_queue[0].xid, xrdy_queue[0].rx_id, xrdy_queue[0].offset, xrdy_queue[0].length);
      void'(xrdy_queue.pop_front());
      last_xrdy_cycle = now_cycle;
      xrdy_accepted++;
    end
    if (outputs_judged && host_rd_valid && host_rd_ready) begin
      read_c r;
      if (clk_in_reset || (clk_resets > 0 && now_cycle < clk_reset_rise + DRAIN_CYCLES)) begin
        if (!in_reset_window()) fail($sformatf("host read at 0x%0h during the drain after rst_n", host_rd_addr));
        r = new();
        r.addr = host_rd_addr;
        r.len = host_rd_len == 0 ? 1024 : host_rd_len;
        r.tag = host_rd_tag;
        r.beats = int'(((r.addr % 32) + r.len + 31) / 32);
        r.stale = 1;
        r.due_cycle = now_cycle + host_latency;
      end else begin
        r = model.on_read(host_rd_addr, host_rd_len == 0 ? 1024 : host_rd_len, host_rd_tag);
        model.read_started(r);
        apply_rules(r);
        // a host whose list ends at a mapped page end fails a read of the list past what may be read
        if (sgl_fence && r.kind == READ_SGL && r.ex != null && r.addr + r.len > r.ex.sgl_ptr + 16 * (r.ex.readable_last + 1)) begin
          r.error_beat = 0;
          fenced_reads++;
        end
        if (first_read_cycle == 0) first_read_cycle = now_cycle;
      end
      host_pending.push_back(r);
    end
    if (host_cpl_valid && host_cpl_ready && host_current != null) begin
      if (host_current.stale && clk_in_reset) stale_beats_in_reset++;
      if (host_current.stale && !clk_in_reset) stale_beats_after_reset++;
      if (host_current.injected && host_beat == 0) begin
        host_current.first_beat_cycle = now_cycle;
        if (model.tags.exists(host_current.tag)) model.guard($sformatf("stray completion on tag %0d, which is outstanding", host_current.tag));
      end
      model.on_cpl_beat(host_current, host_beat, host_cpl_error, host_cpl_last);
      host_beat_shown = 1'b0;
      if (host_cpl_last) begin
        host_completions++;
        if (stray_after != null && host_current == stray_after) begin
          stray_read = stray_completion(host_current.tag, now_cycle + stray_delay - 2);
          stray_after = null;
        end
        host_current = null;
      end else begin
        host_beat++;
      end
    end
    if (port_frame_valid && port_frame_sof && !(frame_valid_q && !frame_ready_q)) model.offer_cycle = now_cycle;
    if (outputs_judged && port_frame_valid && port_frame_ready) begin
      if (in_reset_window()) begin
        if (clk_in_reset && now_cycle >= clk_reset_fall + RESET_SLACK) fail("frame beat during rst_n");
        reset_window_beats++;
        if (port_frame_eof) reset_window_eof = 1'b1;
      end else begin
        model.on_frame_beat(port_frame_sof, port_frame_eof, port_frame_bytes, port_frame_port, port_frame_data);
        if (port_frame_eof && credit_auto[port_frame_port]) begin
          credit_due[port_frame_port].push_back(now_cycle + rng.range(credit_delay_low, credit_delay_high));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (port_credit_return[p]) begin
        model.on_credit_return(p);
        credit_pulses[p]++;
      end
    end

    // valid must hold with its payload until the beat moves
    if (outputs_judged && !clk_in_reset && !in_reset_window()) begin
      if (rd_valid_q && !rd_ready_q && (!host_rd_valid || rd_payload_q != {host_rd_addr, host_rd_len, host_rd_tag})) begin
        fail("host read request changed or withdrawn before its handshake");
      end
      if (frame_valid_q && !frame_ready_q && (!port_frame_valid ||
          frame_payload_q != {port_frame_data, port_frame_sof, port_frame_eof, port_frame_bytes, port_frame_port})) begin
        fail("frame beat changed or withdrawn before its handshake");
      end
    end
    rd_valid_q <= host_rd_valid;
    rd_ready_q <= host_rd_ready;
    rd_payload_q <= {host_rd_addr, host_rd_len, host_rd_tag};
    frame_valid_q <= port_frame_valid;
    frame_ready_q <= port_frame_ready;
    frame_payload_q <= {port_frame_data, port_frame_sof, port_frame_eof, port_frame_bytes, port_frame_port};

    // ports that must be idle in and after a clk reset
    if (outputs_judged && clk_resets > 0 && now_cycle >= clk_reset_fall + RESET_SLACK) begin
      if (clk_in_reset) begin
        if (host_cpl_ready) fail("host_cpl_ready high during rst_n");
        if (port_frame_valid) fail("port_frame_valid high during rst_n");
        if (host_rd_valid) fail("host_rd_valid high during rst_n");
      end
      if (clk_in_reset || now_cycle < clk_reset_rise + SWEEP_CYCLES) begin
        if (host_ctx_ready) fail($sformatf("host_ctx_ready high %0d cycles after rst_n rose, within the reset or init sweep",
                                            now_cycle - clk_reset_rise));
        if (port_xrdy_ready) fail($sformatf("port_xrdy_ready high %0d cycles after rst_n rose, within the reset or init sweep",
                                             now_cycle - clk_reset_rise));
      end
      if (!clk_in_reset && now_cycle < clk_reset_rise + DRAIN_CYCLES && host_rd_valid) begin
        fail($sformatf("host_rd_valid high %0d cycles after rst_n rose, within the drain", now_cycle - clk_reset_rise));
      end
    end

    // clk reset
    if (clk_reset_request > 0) begin
      rst_n <= 1'b0;
      clk_in_reset = 1'b1;
      clk_reset_fall = now_cycle;
      clk_reset_left = clk_reset_request;
      clk_reset_request = 0;
      clk_resets++;
      model.clk_reset();
      model.cut_frame();
      ctx_queue.delete();
      xrdy_queue.delete();
      xrdy_later.delete();
      ctx_later.delete();
      host_ctx_valid <= 1'b0;
      port_xrdy_valid <= 1'b0;
    end else if (clk_reset_left > 0) begin
      clk_reset_left--;
      if (clk_reset_left == 0) begin
        rst_n <= 1'b1;
        clk_in_reset = 1'b0;
        clk_reset_rise = now_cycle + 1;
        outputs_judged = 1'b1;
      end
    end

    // drive the next cycle
    if (!clk_in_reset) begin
      while (ctx_later.size() > 0 && ctx_later[0].due <= now_cycle) begin
        ctx_queue.push_back(ctx_later.pop_front());
      end
      while (xrdy_later.size() > 0 && xrdy_later[0].due <= now_cycle) begin
        xrdy_queue.push_back(xrdy_later.pop_front());
      end
      if (ctx_queue.size() > 0) begin
        host_ctx_valid <= 1'b1;
        host_ctx_xid <= ctx_queue[0].xid;
        host_ctx_record <= ctx_queue[0].record;
      end else begin
        host_ctx_valid <= 1'b0;
      end
      if (xrdy_queue.size() > 0 && !(port_xrdy_valid == 1'b0 && rng.percent(xrdy_gap_pct))) begin
        port_xrdy_valid <= 1'b1;
        port_xrdy_xid <= xrdy_queue[0].xid;
        port_xrdy_rx_id <= xrdy_queue[0].rx_id;
        port_xrdy_offset <= xrdy_queue[0].offset;
        port_xrdy_length <= xrdy_queue[0].length;
      end else begin
        port_xrdy_valid <= 1'b0;
      end
    end

    if (read_blocker != null && read_blocker.last_beat_cycle != 0) read_blocker = null;
    host_rd_ready <= !rng.percent(rd_stall_pct) && read_blocker == null && !rd_hold;
    if (host_current == null) begin
      host_current = pick_completion();
      host_beat = 0;
    end
    if (host_current != null && !host_beat_shown) begin
      if (!(host_beat > 0 && rng.percent(cpl_gap_pct))) present_beat();
      else host_cpl_valid <= 1'b0;
    end else if (host_current == null) begin
      host_cpl_valid <= 1'b0;
      host_cpl_last <= 1'b0;
      host_cpl_error <= 1'b0;
    end

    // A chosen burst's last frame is held from its header on. The stream is held in the cycle after the eof of the
    // frame before it, because the header may be offered in the next cycle.
    if (hold_last_of != null && !model.in_frame && hold_last_of.next_frame >= hold_last_of.frames - 1) begin
      frame_hold = 1'b1;
      hold_last_of = null;
    end
    port_frame_ready <= !frame_hold && !rng.percent(frame_stall_pct);
    for (int p = 0; p < 4; p++) begin
      if (credit_due[p].size() > 0 && credit_due[p][0] <= now_cycle) begin
        void'(credit_due[p].pop_front());
        port_credit_return[p] <= 1'b1;
      end else begin
        port_credit_return[p] <= 1'b0;
      end
    end

    target_step();
  end

  // workload target: schedules the next burst of an exchange whose burst ended
  function automatic void target_step();
    while (model.finished.size() > 0) begin
      burst_c b = model.finished.pop_front();
      exchange_c e = b.ex;
      xrdy_item_t x;
      if (!target_on || target_stop || b.aborted || model.ex[e.xid] != e) continue;
      if (target_only.size() > 0 && !target_only.exists(e.xid)) continue;
      if (e.expected >= e.data_len) continue;
      x.due = now_cycle + BURST_END_WINDOW + 1 + rng.below(target_spread);
      x.xid = e.xid;
      x.rx_id = rng.below(65535);
      x.offset = e.expected;
      x.length = (e.data_len - e.expected) < target_burst ? (e.data_len - e.expected) : target_burst;
      xrdy_later.push_back(x);
    end
  endfunction

  // completion beats held at the host port, and whether the frame stream was held for the first 32 cycles
  int cpl_hold_run = 0;
  int cpl_hold_frames_low = 0;
  int cpl_holds = 0;
  int cpl_hold_longest = 0;
  int cpl_holds_frames_low = 0;
  longint unsigned cpl_hold_cycles = 0;

  always @(posedge clk) begin
    if (!clk_in_reset && host_cpl_valid && !host_cpl_ready) begin
      if (cpl_hold_frames_low == cpl_hold_run && !port_frame_ready) cpl_hold_frames_low++;
      cpl_hold_run++;
      cpl_hold_cycles++;
    end else if (cpl_hold_run > 0) begin
      cpl_holds++;
      if (cpl_hold_run > cpl_hold_longest) cpl_hold_longest = cpl_hold_run;
      if (cpl_hold_frames_low >= 32) cpl_holds_frames_low++;
      cpl_hold_run = 0;
      cpl_hold_frames_low = 0;
    end
  end

  // register port

  longint unsigned reg_ack_cycle = 0;
  longint unsigned reg_reset_fall = 0;
  longint unsigned reg_reset_rise = 0;
  longint unsigned reg_quiet_since = 0;
  bit reg_busy = 1'b0;
  bit reg_quiet = 1'b0;

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // reg_ack and reg_irq around resets, and no acknowledge without an access
  always @(posedge reg_clk) begin
    if (outputs_judged && reg_in_reset && reg_cycle > reg_reset_fall + REG_SLACK) begin
      if (reg_ack) fail("reg_ack high during reg_rst_n");
      if (reg_irq) fail("reg_irq high during reg_rst_n");
    end
    if (outputs_judged && reg_quiet && reg_cycle > reg_quiet_since + REG_SLACK && reg_ack) fail("reg_ack high with no access in flight");
  end

  // One four-phase access, with done low when a reset of the register port cut it. The register port inputs
  // change on the falling edge of reg_clk. A nonblocking write made by a task right after a rising edge was seen
  // by the register flops at that same edge in some builds of the simulator and not in others.
  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;
    wait (!reg_busy);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_addr <= addr;
    reg_write <= write;
    reg_wdata <= wdata;
    @(posedge reg_clk);
    if (reg_in_reset) begin
      reg_busy = 1'b0;
      reg_quiet = 1'b1;
      reg_quiet_since = reg_cycle;
      return;
    end
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_quiet = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_in_reset) begin
        @(negedge reg_clk);
        reg_req <= 1'b0;
        reg_busy = 1'b0;
        reg_quiet = 1'b1;
        reg_quiet_since = reg_cycle;
        return;
      end
      if (reg_ack) break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("register %s of 0x%03h: no reg_ack after %0d reg_clk cycles", write ? "write" : "read", addr, waited));
        @(negedge reg_clk);
        reg_req <= 1'b0;
        reg_busy = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_ack_cycle = cycle;
    @(negedge reg_clk);
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_in_reset) break;
      if (!reg_ack) break;
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("register access of 0x%03h: reg_ack stays high after reg_req fell", addr));
        break;
      end
    end
    done = 1'b1;
    reg_busy = 1'b0;
    reg_quiet = 1'b1;
    reg_quiet_since = reg_cycle;
  endtask

  task automatic reg_write_word(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit done;
    int port = (addr - REG_BB_CREDIT) >> 2;
    bit credit_write = addr >= REG_BB_CREDIT && addr < REG_BB_CREDIT + 16;
    if (credit_write) model.credit_write_begin(port);
    reg_access(1'b1, addr, data, unused, done);
    if (credit_write) model.credit_write_end(port, data[15:0]);
    if (!done) return;
    if (addr == REG_CONTROL) model.on_control(data[3:0]);
    if (addr >= REG_S_ID && addr < REG_S_ID + 16) model.s_id[(addr - REG_S_ID) >> 2] = data[23:0];
  endtask

  task automatic reg_read_word(input bit [11:0] addr, output bit [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] want, input string name);
    bit [31:0] got;
    reg_read_word(addr, got);
    if ((got & mask) != (want & mask)) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                                      name, addr, got, want, mask));
  endtask

  // resets

  task automatic clk_reset(input int cycles);
    clk_reset_request = cycles;
    @(posedge clk);
    wait (!clk_in_reset);
    @(posedge clk);
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    reg_in_reset = 1'b1;
    reg_reset_fall = reg_cycle;
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (cycles) @(posedge reg_clk);
    reg_reset_rise = reg_cycle + 1;
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge reg_clk);
    reg_in_reset = 1'b0;
  endtask

  // helpers for tests

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit host_idle();
    return host_pending.size() == 0 && host_current == null && model.tags.size() == 0;
  endfunction

  function automatic bit engine_idle();
    return model.live.size() == 0 && host_idle() && !model.in_frame && ctx_queue.size() == 0 && ctx_later.size() == 0 &&
           xrdy_queue.size() == 0 && xrdy_later.size() == 0 && !host_ctx_valid && !port_xrdy_valid;
  endfunction

  // waits until every predicted burst is done and the host has nothing in flight
  task automatic wait_quiet(input string what, input int limit = 200000);
    int quiet = 0;
    int waited = 0;
    while (quiet < 48) begin
      @(posedge clk);
      quiet = engine_idle() ? quiet + 1 : 0;
      if (++waited > limit) begin
        fail($sformatf("%s: engine not idle after %0d cycles (%0d bursts live, %0d reads out, %0d completions queued)",
                       what, limit, model.live.size(), model.tags.size(), host_pending.size()));
        foreach (model.live[i]) begin
          burst_c b = model.live[i];
          $display("  live burst: exchange %0d offset 0x%0h length %0d frames %0d/%0d reads out %0d aborted %0d next read 0x%0h",
                   b.xid, b.offset, b.length, b.next_frame, b.frames, b.reads_outstanding, b.aborted, b.next_read_rel);
        end
        return;
      end
    end
  endtask

  task automatic wait_until(input string what, ref bit flag, input int limit);
    int waited = 0;
    while (!flag) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: not reached after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_sweep();
    int waited = 0;
    while (!host_ctx_ready || !port_xrdy_ready) begin
      @(posedge clk);
      if (++waited > 4 * SWEEP_CYCLES + 64) begin
        fail("host_ctx_ready and port_xrdy_ready not high after the init sweep");
        return;
      end
    end
  endtask

  task automatic wait_drain();
    while (cycle < clk_reset_rise + DRAIN_CYCLES + 2) @(posedge clk);
  endtask

  task automatic push_record(input int xid, input bit [127:0] record);
    ctx_item_t c;
    c.due = 0;
    c.xid = xid;
    c.record = record;
    ctx_queue.push_back(c);
  endtask

  task automatic push_xrdy(input int xid, input bit [15:0] rx_id, input bit [31:0] offset, input bit [31:0] length);
    xrdy_item_t x;
    x.due = 0;
    x.xid = xid;
    x.rx_id = rx_id;
    x.offset = offset;
    x.length = length;
    xrdy_queue.push_back(x);
  endtask

  task automatic wait_ctx_sent(input int limit = 20000);
    int waited = 0;
    while (ctx_queue.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("context record not accepted after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_xrdy_sent(input int limit = 20000);
    int waited = 0;
    while (xrdy_queue.size() > 0 || xrdy_later.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("transfer-ready not accepted after %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic bit [127:0] make_record(longint unsigned sgl_ptr, int unsigned data_len, int unsigned first_units,
                                             int unsigned max_units, bit [23:0] d_id, bit [1:0] port);
    bit [127:0] r = '0;
    r[127:68] = sgl_ptr[63:4];
    r[67:44] = data_len[23:0];
    r[43:36] = first_units[7:0];
    r[35:28] = max_units[7:0];
    r[27:4] = d_id;
    r[3:2] = port;
    r[1:0] = rng.below(4);
    return r;
  endfunction

  // segment layouts of an SGL
  localparam int SEG_ALIGNED = 0;
  localparam int SEG_UNALIGNED = 1;
  localparam int SEG_LARGE = 2;
  localparam int SEG_SHORT = 3;
  localparam int SEG_BLOCKS = 4;
  localparam int SEG_LONG = 5;
  localparam int SEG_ONE_BLOCK = 6;

  // writes an SGL covering data_len into host memory and returns its pointer
  function automatic longint unsigned build_sgl(int gen, int xid, int unsigned data_len, int style, int first_entry = 0,
                                                int zero_every = 0);
    longint unsigned ptr = sgl_window(gen, xid) + 16 * first_entry;
    longint unsigned at = data_window(gen, xid) + 64'd4096 * rng.below(16);
    longint unsigned covered = 0;
    int n = 0;
    while (covered < data_len) begin
      longint unsigned len;
      case (style)
        SEG_LARGE: len = 32 * rng.range(64, 512);
        SEG_ALIGNED: len = 32 * rng.range(1, 160);
        SEG_SHORT: len = 32 * rng.range(4, 24);
        SEG_BLOCKS: len = 512 * rng.range(1, 8);
        SEG_LONG: len = 32 * rng.range(128, 2048);
        SEG_ONE_BLOCK: len = 512;
        default: begin
          case (rng.below(6))
            0: len = rng.range(1, 31);
            1: len = rng.range(32, 100);
            default: len = rng.range(100, 1500);
          endcase
        end
      endcase
      if (covered + len > data_len && rng.percent(50)) len = data_len - covered;
      if (style == SEG_UNALIGNED) at += rng.range(1, 700);
      else if (style == SEG_BLOCKS || style == SEG_ONE_BLOCK) at += 512 * rng.range(1, 8);
      else at += 32 * rng.range(1, 40);
      if (zero_every > 0 && n > 0 && n % zero_every == 0) begin
        model.mem.write_entry(ptr + 16 * n, at, 0, rng.next64());
        n++;
      end
      model.mem.write_entry(ptr + 16 * n, at, len, rng.next64());
      at += len;
      covered += len;
      n++;
    end
    return ptr;
  endfunction

  // writes an SGL from a list of (host address, length) pairs
  function automatic longint unsigned write_sgl(longint unsigned ptr, longint unsigned addrs[$], int unsigned lens[$]);
    foreach (addrs[i]) model.mem.write_entry(ptr + 16 * i, addrs[i], lens[i], rng.next64());
    return ptr;
  endfunction

  function automatic host_rule_c add_rule(int kind, int gen, int xid, longint unsigned rel, int sgl_nth, int latency, int error_beat);
    host_rule_c h = new();
    h.kind = kind;
    h.gen = gen;
    h.xid = xid;
    h.rel = rel;
    h.sgl_nth = sgl_nth;
    h.latency = latency;
    h.error_beat = error_beat;
    h.once = 1;
    host_rules.push_back(h);
    return h;
  endfunction

  // reads every log entry and matches it against the model
  task automatic check_log(input string name);
    bit [31:0] count_word;
    bit [31:0] head;
    bit [31:0] offset;
    int n;
    int expected = model.expected_log.size();
    string why;
    reg_read_word(REG_LOG_COUNT, count_word);
    n = count_word[4:0];
    if (n > LOG_DEPTH) fail($sformatf("%s: LOG_COUNT %0d above the log depth", name, n));
    for (int i = 0; i < n; i++) begin
      reg_read_word(REG_LOG_HEAD, head);
      reg_read_word(REG_LOG_OFFSET, offset);
      reg_write_word(REG_LOG_POP, 32'h0);
      if (!model.match_log(head[31:28], head[9:0], offset, why)) begin
        fail($sformatf("%s: log entry %0d is code %0d id 0x%0h offset 0x%0h, unexpected (%s)", name, i, head[31:28], head[9:0],
                       offset, why));
      end
    end
    if (count_word[31]) begin
      if (n != LOG_DEPTH) fail($sformatf("%s: overflow bit set with %0d entries", name, n));
      if (expected <= LOG_DEPTH) fail($sformatf("%s: overflow bit set, only %0d violations expected", name, expected));
      model.expected_log.delete();
      reg_write_word(REG_LOG_COUNT, 32'h0);
    end else if (model.expected_log.size() != 0) begin
      fail($sformatf("%s: %0d expected violations missing from the log, first code %0d id 0x%0h", name,
                     model.expected_log.size(), model.expected_log[0].code, model.expected_log[0].id));
      model.expected_log.delete();
    end
    expect_reg(REG_LOG_COUNT, 32'h8000_001F, 32'h0, {name, " log empty after popping"});
  endtask

  task automatic check_counters(input string name);
    while (credit_due[0].size() + credit_due[1].size() + credit_due[2].size() + credit_due[3].size() > 0) @(posedge clk);
    wait_cycles(4);
    expect_reg(REG_FRAMES, 32'hFFFF_FFFF, model.frames_count, {name, " FRAMES"});
    expect_reg(REG_READS, 32'hFFFF_FFFF, model.reads_count, {name, " READS"});
    expect_reg(REG_SGL_READS, 32'hFFFF_FFFF, model.sgl_reads_count, {name, " SGL_READS"});
    expect_reg(REG_CPL_ERRORS, 32'hFFFF_FFFF, model.cpl_errors_count, {name, " CPL_ERRORS"});
    expect_reg(REG_STATUS, 32'h0000_3F01, 32'h0000_0001, {name, " STATUS with no slot in use"});
    for (int p = 0; p < 4; p++) begin
      if (model.credit_tracked[p]) begin
        expect_reg(REG_BB_CREDIT + 4 * p, 32'h8000_FFFF, {model.credit_loaded[p], 15'h0, 16'(model.credit[p])},
                   $sformatf("%s BB_CREDIT[%0d]", name, p));
      end
    end
  endtask

  // the run's opening: both resets, the init sweep, identities and credits
  task automatic start_run(input int credits = 1000);
    clk_reset_request = 40;
    @(posedge clk);
    fork
      reg_reset(10);
    join_none

    // a test that follows another in the run finds both resets ended, so wait for them to begin first
    wait (clk_in_reset);
    wait (reg_in_reset);
    wait (!clk_in_reset);
    wait (!reg_in_reset);
    wait_sweep();
    for (int p = 0; p < 4; p++) reg_write_word(REG_S_ID + 4 * p, 32'h00_0100 * (p + 1) + rng.below(256) + 32'h01_0000 * rng.below(256));
    if (credits >= 0) begin
      for (int p = 0; p < 4; p++) reg_write_word(REG_BB_CREDIT + 4 * p, credits);
    end
  endtask

  // model self-check

  // hand-worked cases run against the model before each run
  task automatic model_self_check();
    wde_model_c m = new();
    exchange_c e;
    burst_c b;
    read_c r;
    bit [255:0] h;
    bit [7:0] want[24];
    int fails_before = fail_count;
    longint unsigned ptr = sgl_window(3, 5);
    longint unsigned x0 = data_window(3, 5) + 64'h1000;
    longint unsigned y0 = data_window(3, 5) + 64'h8000 - 8;
    longint unsigned z0 = data_window(3, 5) + 64'h20000;
    int code;
    string why;

    // SGL of case 1: segment end at 1,000, next segment 8 bytes below a 512-byte boundary, a zero-length entry
    m.mem.write_entry(ptr, x0, 1000, 40'hFF_FFFF_FFFF);
    m.mem.write_entry(ptr + 16, y0, 2000, 40'h0);
    m.mem.write_entry(ptr + 32, z0, 0, 40'h0);
    m.mem.write_entry(ptr + 48, z0 + 64, 5000, 40'h0);
    m.on_record(5, {ptr[63:4], 24'd8000, 8'd8, 8'd4, 24'h123456, 2'd2, 2'b11});
    e = m.ex[5];
    b = e.cur;
    if (e == null || b == null) begin
      fail("model self-check: record with a first burst made no burst");
      return;
    end
    if (e.entry_at(999) != 0 || e.entry_at(1000) != 1 || e.entry_at(3000) != 3 || e.host_address(1008) != y0 + 8)
      fail("model self-check: SGL walk");
    if (b.offset != 0 || b.length != 4096 || b.frames != 2 || b.rx_id != 16'hFFFF || e.expected != 4096)
      fail("model self-check: first burst of min(8 x 512, 8000) bytes");

    // header of the burst's last frame, byte by byte
    m.s_id[2] = 24'hABCDEF;
    b.seq_id = 8'h5A;
    h = m.header(b, 1);
    want = '{8'h01, 8'h12, 8'h34, 8'h56, 8'h00, 8'hAB, 8'hCD, 8'hEF, 8'h08, 8'h09, 8'h00, 8'h08,
             8'h5A, 8'h00, 8'h00, 8'h01, 8'h00, 8'h05, 8'hFF, 8'hFF, 8'h00, 8'h00, 8'h08, 8'h00};
    for (int i = 0; i < 24; i++) begin
      if (h[8 * i +: 8] != want[i]) fail($sformatf("model self-check: header byte %0d is 0x%02h, worked 0x%02h", i, h[8 * i +: 8], want[i]));
    end
    if (h[255:192] != 0) fail("model self-check: header bytes 24 to 31");

    // the read sequence worked by hand, which must raise no mismatch
    r = m.on_read(ptr, 64, 1);
    for (int beat = 0; beat < 2; beat++) m.on_cpl_beat(r, beat, 0, beat == 1);
    r = m.on_read(x0, 512, 2);
    r = m.on_read(x0 + 512, 488, 3);
    r = m.on_read(y0, 8, 4);
    r = m.on_read(y0 + 8, 512, 5);
    r = m.on_read(y0 + 520, 512, 6);
    r = m.on_read(y0 + 1032, 16, 7);
    if (fail_count != fails_before) fail("model self-check: hand-worked read sequence of case 1 rejected");
    fails_before = fail_count;

    // a read that runs past the 512-byte block must be caught
    fail_quiet = 1;
    r = m.on_read(y0 + 1048, 520, 8);
    fail_quiet = 0;
    if (fail_count == fails_before) fail("model self-check: a read across a 512-byte block was not caught");
    fail_count = fails_before;

    // a list 352 bytes into a block whose last needed entry is 4 may be read to entry 9, and no further
    begin
      longint unsigned list = sgl_window(3, 9) + 64'h1000 + 352;
      for (int i = 0; i < 5; i++) m.mem.write_entry(list + 16 * i, data_window(3, 9) + 64'h1000 * i, 100, 40'h0);
      m.on_record(9, {list[63:4], 24'd500, 8'd1, 8'd0, 24'h090909, 2'd1, 2'b00});
      if (m.ex[9].last_entry != 4 || m.ex[9].readable_last != 9) fail($sformatf("model self-check: readable list to entry %0d, worked 9",
                                                                               m.ex[9].readable_last));
      r = m.on_read(list, 160, 9);
      if (fail_count != fails_before) fail("model self-check: an SGL read of entries 0 to 9 rejected");
      fails_before = fail_count;
      fail_quiet = 1;
      r = m.on_read(list + 160, 16, 10);
      fail_quiet = 0;
      if (fail_count == fails_before) fail("model self-check: an SGL read of entry 10 was not caught");
      fail_count = fails_before;
    end

    // the check order on an exchange that is active
    code = m.on_xrdy(5, 16'h1, 4096, 0);
    if (code != CODE_ACTIVE) fail($sformatf("model self-check: transfer-ready on an active exchange gives code %0d", code));
    code = m.on_xrdy(6, 16'h1, 0, 0);
    if (code != CODE_NOT_OPEN) fail($sformatf("model self-check: transfer-ready on a closed exchange gives code %0d", code));
    if (!m.match_log(CODE_ACTIVE, 5, 4096, why) || !m.match_log(CODE_NOT_OPEN, 6, 0, why)) fail("model self-check: log order");
    if (fail_count == 0) passed("model_self_check");
  endtask

  // throughput

  task automatic test_workload(input bit unaligned);
    int exchanges = 2 * SLOTS;
    int window = 24 * SLOTS;
    int burst_kb = 16;
    int bursts_each = 4;
    int warm = SLOTS;
    int xids[$];
    longint unsigned t0;
    longint unsigned t1;
    real interval;
    real loop_sum = 0.0;
    int loop_samples = 0;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("burst_kb=%d", burst_kb));
    void'($value$plusargs("bursts=%d", bursts_each));
    host_latency = 2000;
    host_jitter = 0;
    host_in_order = 0;
    start_run(4000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    credit_delay_low = 20;
    credit_delay_high = 200;
    target_burst = burst_kb * 1024;
    target_on = 1;

    for (int i = 0; i < exchanges; i++) begin
      int xid = (i * 37 + 11) % 1024;
      // first bursts of random size spread the burst ends of the slots over the window
      int unsigned first_units = (i < SLOTS) ? rng.range(8, burst_kb * 2) : burst_kb * 2;
      int unsigned len = first_units * 512 + (bursts_each - 1) * burst_kb * 1024 - (unaligned ? rng.range(1, 3000) : 0);
      longint unsigned ptr = build_sgl(0, xid, len, unaligned ? SEG_UNALIGNED : SEG_LARGE, rng.below(8));
      xids.push_back(xid);
      push_record(xid, make_record(ptr, len, i < SLOTS ? first_units : 0, burst_kb * 2, rng.below(1 << 24), i % 4));
    end
    wait_ctx_sent(60000);
    for (int i = SLOTS; i < exchanges; i++) push_xrdy(xids[i], rng.below(65536), 0, burst_kb * 1024);

    // run until the window has passed, then let the bursts in flight finish
    while (model.sof_cycles.size() < warm + window + 1) begin
      @(posedge clk);
      if (cycle > cycle_limit - 20000) begin
        fail($sformatf("workload: only %0d frames after %0d cycles", model.sof_cycles.size(), cycle));
        break;
      end
    end
    target_stop = 1;
    wait_quiet("workload end", 100000);
    if (model.sof_cycles.size() < warm + window + 1) return;

    t0 = model.sof_cycles[warm];
    t1 = model.sof_cycles[warm + window];
    interval = real'(t1 - t0) / window;
    foreach (model.all_bursts[i]) begin
      burst_c b = model.all_bursts[i];
      for (int k = 0; k + 1 < b.sof_cycle.size(); k++) begin
        if (b.sof_cycle[k] >= t0 && b.sof_cycle[k + 1] <= t1 && b.frame_bytes(k) == FRAME_BYTES && b.frame_bytes(k + 1) == FRAME_BYTES) begin
          loop_sum += real'(b.sof_cycle[k + 1] - b.sof_cycle[k]);
          loop_samples++;
        end
      end
    end
    $display("workload: %0d frames, %0d payload bytes checked, %0d bursts, %0d completions, %0d returned out of order",
             model.frames_checked, model.payload_bytes, model.all_bursts.size(), host_completions, host_reads_out_of_order);
    $display("workload: window frames %0d to %0d, cycles %0d to %0d", warm, warm + window, t0, t1);
    if (!unaligned) begin
      $display("FIGURE slots %0d", SLOTS);
      $display("FIGURE frame_interval_cycles %0.2f", interval);
      if (interval > 1996.8 / SLOTS + 3.6)
        fail($sformatf("workload: frame interval %0.2f cycles, over the bound of %0.2f", interval, 1996.8 / SLOTS + 3.6));
      if (loop_samples > 0) begin
        $display("workload: %0d slot cycles sampled, mean %0.1f cycles, against %0.1f for SLOTS frames at the measured interval",
                 loop_samples, loop_sum / loop_samples, interval * SLOTS);
        $display("FIGURE loop_overhead_cycles %0.1f", loop_sum / loop_samples - real'(host_latency));
      end else begin
        fail("workload: no two consecutive full frames of one burst inside the window");
      end
    end else begin
      $display("FIGURE unaligned_frame_interval_cycles %0.2f", interval);
    end
    if (host_reads_out_of_order == 0) fail("workload: no completion returned out of order");
    if (model.all_bursts.size() <= exchanges) fail("workload: no slot took a second burst inside the run");
    check_log(unaligned ? "unaligned" : "workload");
    check_counters(unaligned ? "unaligned" : "workload");
    if (fail_count == 0) passed(unaligned ? "unaligned_workload_frames" : "workload_frames");
  endtask

  // 64 KB bursts on every slot, with credit back 20 to 40 cycles after each frame. The host returns completions in
  // the order of the reads unless +random_order=1. With blocks set, every segment is one whole 512-byte block, so
  // the walker needs an SGL entry for every 512 bytes and a new SGL block every 32 entries.
  task automatic test_long_bursts(input bit blocks);
    string name = blocks ? "block_segments" : "long_bursts";
    int exchanges = 2 * SLOTS;
    int window = 24 * SLOTS;
    int warm = SLOTS;
    int burst_units = 128;
    int bursts_each = 4;
    int random_order = 0;
    int short_cycles = 0;
    int xids[$];
    longint unsigned t0;
    longint unsigned t1;
    real interval;
    real bound = 1996.8 / SLOTS + 3.6;
    int out_of_order;
    int bursts;
    real loop_sum = 0.0;
    int loop_samples = 0;
    int bursts_before;
    int out_of_order_before;
    int completions_before;
    int frames_before;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("random_order=%d", random_order));
    host_latency = 2000;
    host_jitter = 0;
    host_in_order = random_order == 0;
    start_run(16'hFFFF);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    credit_delay_low = 20;
    credit_delay_high = 40;

    // counts of a test before this one in the run
    bursts_before = model.all_bursts.size();
    out_of_order_before = host_reads_out_of_order;
    completions_before = host_completions;
    frames_before = model.frames_checked;

    target_burst = burst_units * 512;
    target_spread = 1;
    target_on = 1;

    // first bursts of 4 to 64 KB spread the burst ends, as in the workload
    for (int i = 0; i < exchanges; i++) begin
      int xid = (i * 37 + 11) % 1024;
      int unsigned first_units = (i < SLOTS) ? rng.range(8, burst_units) : burst_units;
      int unsigned len = first_units * 512 + (bursts_each - 1) * target_burst;
      longint unsigned ptr = build_sgl(0, xid, len, blocks ? SEG_ONE_BLOCK : SEG_LONG, rng.below(8));
      xids.push_back(xid);
      push_record(xid, make_record(ptr, len, i < SLOTS ? first_units : 0, burst_units, rng.below(1 << 24), i % 4));
    end
    wait_ctx_sent(60000);
    for (int i = SLOTS; i < exchanges; i++) push_xrdy(xids[i], rng.below(65536), 0, target_burst);

    // fewer live bursts than slots inside the window would leave a slot idle
    while (model.sof_cycles.size() < warm + window + 1) begin
      @(posedge clk);
      if (model.sof_cycles.size() > warm && model.live.size() < SLOTS) short_cycles++;
      if (cycle > cycle_limit - 20000) begin
        fail($sformatf("%s: only %0d frames after %0d cycles", name, model.sof_cycles.size(), cycle));
        break;
      end
    end
    target_stop = 1;
    wait_quiet({name, " end"}, 300000);
    if (model.sof_cycles.size() < warm + window + 1) return;
    out_of_order = host_reads_out_of_order - out_of_order_before;
    bursts = model.all_bursts.size() - bursts_before;

    t0 = model.sof_cycles[warm];
    t1 = model.sof_cycles[warm + window];
    interval = real'(t1 - t0) / window;
    foreach (model.all_bursts[i]) begin
      burst_c b = model.all_bursts[i];
      for (int k = 0; k + 1 < b.sof_cycle.size(); k++) begin
        if (b.sof_cycle[k] >= t0 && b.sof_cycle[k + 1] <= t1 && b.frame_bytes(k) == FRAME_BYTES && b.frame_bytes(k + 1) == FRAME_BYTES) begin
          loop_sum += real'(b.sof_cycle[k + 1] - b.sof_cycle[k]);
          loop_samples++;
        end
      end
    end
    $display("%s: %0d frames checked, %0d bursts, %0d completions, %0d returned out of order", name,
             model.frames_checked - frames_before, bursts, host_completions - completions_before, out_of_order);
    $display("%s: window frames %0d to %0d, cycles %0d to %0d, completions %s", name, warm, warm + window, t0, t1,
             host_in_order ? "in read order" : "in random order");
    if (loop_samples > 0) begin
      $display("%s: %0d slot cycles sampled, mean %0.1f cycles, %0.1f over the host latency", name, loop_samples,
               loop_sum / loop_samples, loop_sum / loop_samples - real'(host_latency));
    end
    $display("FIGURE %s %0.2f", blocks ? "block_segment_frame_interval_cycles" : "long_burst_frame_interval_cycles", interval);
    if (interval > bound) fail($sformatf("%s: frame interval %0.2f cycles, over the bound of %0.2f", name, interval, bound));
    if (short_cycles > 0) fail($sformatf("%s: fewer than %0d bursts live in %0d cycles of the window", name, SLOTS, short_cycles));
    if (host_in_order && out_of_order != 0) fail($sformatf("%s: %0d completions out of read order", name, out_of_order));
    if (!host_in_order && out_of_order == 0) fail($sformatf("%s: no completion returned out of order", name));
    if (bursts <= exchanges) fail($sformatf("%s: no slot took a second burst inside the run", name));
    check_log(name);
    check_counters(name);
    if (fail_count == 0) passed(blocks ? "block_segment_frames" : "long_burst_frames");
  endtask

  // transfer-ready to read latency

  task automatic test_latency();
    int xids[4] = '{5, 300, 600, 1000};
    int worst = 0;
    host_latency = 300;
    start_run(1000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    for (int i = 0; i < 4; i++) begin
      longint unsigned ptr = build_sgl(0, xids[i], 16384, SEG_ALIGNED);
      push_record(xids[i], make_record(ptr, 16384, 0, 0, rng.below(1 << 24), i));
    end
    wait_ctx_sent();
    wait_drain();
    for (int sample = 0; sample < 8; sample++) begin
      int i = sample % 4;
      int n;
      longint unsigned offset = (sample / 4) * 4096;
      int waited = 0;
      wait_quiet("latency sample");
      wait_cycles(20);
      first_read_cycle = 0;
      push_xrdy(xids[i], 16'h100 + sample, offset, 4096);
      while (first_read_cycle == 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (first_read_cycle == 0) begin
        fail($sformatf("latency: no host read after the transfer-ready of exchange %0d", xids[i]));
        continue;
      end
      n = int'(first_read_cycle - last_xrdy_cycle);
      $display("latency: exchange %0d offset %0d, transfer-ready at cycle %0d, first read at cycle %0d: %0d cycles",
               xids[i], offset, last_xrdy_cycle, first_read_cycle, n);
      if (n > worst) worst = n;
    end
    wait_quiet("latency end");
    $display("FIGURE xrdy_to_read_cycles %0d", worst);
    check_log("latency");
    check_counters("latency");
    if (fail_count == 0) passed("latency_bursts");
  endtask

  // pick rate on the shortest frames

  task automatic test_short_frames();
    int first_sof;
    longint unsigned t0;
    longint unsigned t1;
    int widest = 0;
    host_latency = 200;
    start_run(255);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    frame_hold = 1;
    for (int i = 0; i < SLOTS; i++) begin
      int xid = 100 + 7 * i;
      int unsigned len = (i % 5 == 4) ? rng.range(1, 31) : 32;
      longint unsigned ptr = build_sgl(0, xid, len, SEG_ALIGNED);
      push_record(xid, make_record(ptr, len, 1, 0, rng.below(1 << 24), i % 4));
    end
    wait_ctx_sent();
    wait_drain();
    while (!host_idle() || model.reads_count < 2 * SLOTS) @(posedge clk);
    wait_cycles(200);
    first_sof = model.sof_cycles.size();
    if (first_sof != 0) fail("short frames: a frame left while port_frame_ready was low");
    frame_hold = 0;
    wait_quiet("short frames");
    if (model.sof_cycles.size() != SLOTS) begin
      fail($sformatf("short frames: %0d frames, expected %0d", model.sof_cycles.size(), SLOTS));
      return;
    end
    t0 = model.sof_cycles[0];
    t1 = model.sof_cycles[SLOTS - 1];
    for (int i = 1; i < SLOTS; i++) begin
      if (model.sof_cycles[i] - model.sof_cycles[i - 1] > widest) widest = model.sof_cycles[i] - model.sof_cycles[i - 1];
    end
    $display("short frames: %0d frames from cycle %0d to %0d, widest gap %0d cycles", SLOTS, t0, t1, widest);
    $display("FIGURE short_frame_interval_cycles %0.2f", real'(t1 - t0) / (SLOTS - 1));
    check_log("short frames");
    check_counters("short frames");
    if (fail_count == 0) passed("short_frames");
  endtask

  // violations and the log

  task automatic expect_irq(input bit want, input string name);
    repeat (8) @(posedge reg_clk);
    if (reg_irq !== want) fail($sformatf("%s: reg_irq is %0b, expected %0b", name, reg_irq, want));
  endtask

  task automatic wait_log_count(input int n, input string name);
    bit [31:0] word = '0;
    int tries = 0;
    while (word[4:0] < n && tries < 200) begin
      reg_read_word(REG_LOG_COUNT, word);
      tries++;
    end
    if (word[4:0] < n) fail($sformatf("%s: log holds %0d entries, expected %0d", name, word[4:0], n));
  endtask

  task automatic test_violations();
    int a = 17;
    int b = 300;
    int c = 520;
    int d = 777;
    bit [31:0] word;
    longint unsigned ptr;
    start_run(1000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    host_latency = 300;
    rd_stall_pct = 10;
    frame_stall_pct = 10;
    cpl_gap_pct = 10;

    ptr = build_sgl(0, b, 8192, SEG_ALIGNED);
    push_record(b, make_record(ptr, 8192, 4, 8, 24'h0B0B0B, 1));
    ptr = build_sgl(0, c, 10000, SEG_UNALIGNED);
    push_record(c, make_record(ptr, 10000, 0, 4, 24'h0C0C0C, 2));
    ptr = build_sgl(0, d, 5000, SEG_ALIGNED);
    push_record(d, make_record(ptr, 5000, 0, 0, 24'h0D0D0D, 3));
    wait_ctx_sent();
    wait_drain();

    // exchange b stays active while its SGL read is held
    void'(add_rule(READ_SGL, 0, b, 0, 1, 3000, -1));
    wait_cycles(400);

    // each pair shows the first failing rule winning over a later one
    push_xrdy(a, 16'h1, 0, 100);
    push_xrdy(a, 16'h2, 0, 0);
    push_xrdy(b, 16'h3, 2048, 2048);
    push_xrdy(b, 16'h4, 0, 0);
    push_xrdy(c, 16'h5, 100, 0);
    push_xrdy(c, 16'h6, 100, 4096);
    push_xrdy(c, 16'h7, 0, 4096);
    push_xrdy(c, 16'h8, 0, 20000);
    push_xrdy(d, 16'h9, 0, 5001);
    push_xrdy(d, 16'hA, 0, 32'hFFFF_FFFF);
    push_xrdy(c, 16'hB, 0, 2048);
    wait_xrdy_sent();
    wait_cycles(50);
    ptr = build_sgl(1, b, 4096, SEG_ALIGNED);
    push_record(b, make_record(ptr, 4096, 1, 0, 24'h0B0B0B, 1));
    wait_ctx_sent();
    wait_log_count(11, "codes 1 to 6 and 8");
    expect_irq(1, "reg_irq with entries in the log");
    check_log("codes 1 to 6 and 8");
    expect_irq(0, "reg_irq with the log empty");
    if (fail_count == 0) begin
      passed("violation_code_1_not_open");
      passed("violation_code_2_active");
      passed("violation_code_3_offset");
      passed("violation_code_4_max_burst");
      passed("violation_code_5_data_length");
      passed("violation_code_6_zero_length");
      passed("violation_code_8_record_for_active_exchange");
      passed("violation_order_1_2_6_3_4_5");
      passed("reg_irq_follows_log");
    end

    // the port abort bit, as it is when the check is made
    wait_quiet("violations first bursts");
    reg_write_word(REG_CONTROL, 32'h8);
    push_xrdy(d, 16'hC, 0, 100);
    push_xrdy(d, 16'hD, 0, 0);
    push_xrdy(d, 16'hE, 9, 100);
    push_xrdy(a, 16'hF, 0, 0);
    wait_xrdy_sent();
    wait_log_count(4, "code 7");
    check_log("code 7");
    reg_write_word(REG_CONTROL, 32'h0);
    push_xrdy(d, 16'h10, 0, 5000);
    wait_quiet("exchange d to its data length");
    wait_cycles(20);
    push_xrdy(d, 16'h11, 5000, 1);
    push_xrdy(b, 16'h12, 2048, 4097);
    wait_xrdy_sent();
    wait_cycles(20);
    push_xrdy(b, 16'h13, 2048, 4096);
    wait_quiet("exchange b second burst");
    wait_cycles(20);
    push_xrdy(b, 16'h14, 6144, 2048);
    wait_quiet("exchange b last burst");
    wait_log_count(2, "closed after the data length");
    check_log("closed after the data length");
    if (fail_count == 0) begin
      passed("violation_code_7_port_abort");
      passed("violation_order_7_before_6_and_3");
      passed("exchange_closed_at_data_length");
      passed("maximum_burst_boundary");
    end

    // twenty violations into sixteen entries
    for (int i = 0; i < 20; i++) push_xrdy(400 + i, i, 0, 64);
    wait_xrdy_sent();
    wait_log_count(16, "overflow");
    wait_cycles(300);
    reg_read_word(REG_LOG_COUNT, word);
    if (word[4:0] != 16 || !word[31]) fail($sformatf("overflow: LOG_COUNT 0x%08h, expected 16 entries and the overflow bit", word));
    reg_write_word(REG_LOG_COUNT, 32'h0);
    reg_read_word(REG_LOG_COUNT, word);
    if (word[4:0] != 16 || word[31]) fail($sformatf("overflow: LOG_COUNT 0x%08h after the write, expected 16 entries and no overflow", word));
    word[31] = 1'b1;
    check_overflowed_log("overflow");
    if (fail_count == 0) passed("log_overflow_and_clear");

    // a pop on an empty log does nothing
    reg_write_word(REG_LOG_POP, 32'h0);
    expect_reg(REG_LOG_COUNT, 32'h8000_001F, 32'h0, "pop of an empty log");
    push_xrdy(a, 16'h20, 0, 1);
    wait_xrdy_sent();
    wait_log_count(1, "entry after a pop of an empty log");
    check_log("entry after a pop of an empty log");
    if (fail_count == 0) passed("log_pop_when_empty");

    // pops that meet a run of new violations
    push_xrdy(a, 16'h30, 0, 1);
    wait_xrdy_sent();
    wait_log_count(1, "pop against violations");
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          wait_cycles(round * 9);
          reg_write_word(REG_LOG_POP, 32'h0);
          void'(model.expected_log.pop_front());
        end
        begin
          for (int i = 0; i < 4; i++) push_xrdy(440 + 4 * round + i, 16'h40 + i, 4 * round + i, 1);
          wait_xrdy_sent();
        end
      join
      wait_cycles(100);
    end
    wait_log_count(13, "pop against violations");
    expect_reg(REG_LOG_COUNT, 32'h8000_001F, 32'd13, "pop against violations");
    check_log("pop against violations");
    check_counters("violations");
    if (fail_count == 0) passed("log_pop_with_new_violations");
  endtask

  // after an overflow the logged entries are the oldest ones
  task automatic check_overflowed_log(input string name);
    bit [31:0] head;
    bit [31:0] offset;
    string why;
    for (int i = 0; i < LOG_DEPTH; i++) begin
      reg_read_word(REG_LOG_HEAD, head);
      reg_read_word(REG_LOG_OFFSET, offset);
      reg_write_word(REG_LOG_POP, 32'h0);
      if (!model.match_log(head[31:28], head[9:0], offset, why))
        fail($sformatf("%s: log entry %0d is code %0d id 0x%0h, unexpected (%s)", name, i, head[31:28], head[9:0], why));
    end
    model.expected_log.delete();
    expect_reg(REG_LOG_COUNT, 32'h8000_001F, 32'h0, {name, " empty"});
  endtask

  // completion errors and unknown tags

  task automatic inject_completion(input int tag, input int beats);
    read_c r = new();
    r.addr = 64'h0;
    r.len = beats * 32;
    r.tag = tag;
    r.beats = beats;
    r.injected = 1;
    r.due_cycle = cycle;
    host_pending.push_front(r);
    model.expect_log(CODE_UNKNOWN_TAG, tag, 0, STREAM_COMPLETION);
  endtask

  task automatic test_errors();
    int e1 = 40;
    int e2 = 41;
    int e3 = 42;
    int e4 = 43;
    int e5 = 44;
    int e6 = 45;
    int reads_before;
    bit [31:0] word;
    longint unsigned ptr;
    start_run(1000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    host_latency = 300;
    host_jitter = 300;
    cpl_gap_pct = 20;
    rd_stall_pct = 10;
    frame_stall_pct = 10;
    xrdy_gap_pct = 30;

    ptr = build_sgl(0, e1, 16384, SEG_ALIGNED);
    push_record(e1, make_record(ptr, 16384, 0, 0, 24'h010101, 0));
    ptr = build_sgl(0, e2, 4096, SEG_ALIGNED);
    push_record(e2, make_record(ptr, 4096, 4, 0, 24'h020202, 1));
    ptr = build_sgl(0, e3, 6000, SEG_UNALIGNED);
    push_record(e3, make_record(ptr, 6000, 0, 0, 24'h030303, 2));
    ptr = build_sgl(0, e4, 3000, SEG_ALIGNED);
    push_record(e4, make_record(ptr, 3000, 0, 0, 24'h040404, 3));

    // an error in a middle beat of frame 2, on the SGL read, and on the last beat of frame 0
    void'(add_rule(READ_DATA, 0, e1, 4096 + 600, 0, 900, 1));
    void'(add_rule(READ_SGL, 0, e2, 0, 1, -1, 0));
    void'(add_rule(READ_DATA, 0, e4, 100, 0, -1, 99));
    wait_ctx_sent();
    wait_drain();
    push_xrdy(e1, 16'hE1, 0, 8192);
    push_xrdy(e3, 16'hE3, 0, 6000);
    push_xrdy(e4, 16'hE4, 0, 3000);
    wait_quiet("completion errors");
    wait_cycles(100);
    foreach (model.all_bursts[i]) begin
      burst_c b = model.all_bursts[i];
      if (b.xid == e1 && (!b.aborted || b.next_frame > 2)) fail($sformatf("completion error: exchange %0d aborted %0d with %0d frames sent", e1, b.aborted, b.next_frame));
      if (b.xid == e2 && (!b.aborted || b.next_frame != 0)) fail($sformatf("completion error on the SGL read: %0d frames sent", b.next_frame));
      if (b.xid == e3 && (b.aborted || !b.done)) fail("completion error: a burst of another exchange was disturbed");
    end
    wait_log_count(3, "completion errors");
    check_log("completion errors");
    expect_reg(REG_CPL_ERRORS, 32'hFFFF_FFFF, 3, "CPL_ERRORS after three errors");
    expect_reg(REG_STATUS, 32'h0000_3F00, 32'h0, "completion errors release their slots");
    if (fail_count == 0) begin
      passed("completion_error_data_read_aborts_burst");
      passed("completion_error_sgl_read_aborts_burst");
      passed("completion_error_releases_slot");
      passed("violation_code_9_completion_error");
    end

    // the exchanges are closed, and a new record opens them again
    push_xrdy(e1, 16'hE5, 8192, 1024);
    push_xrdy(e2, 16'hE6, 0, 1024);
    wait_xrdy_sent();
    wait_log_count(2, "closed after a completion error");
    check_log("closed after a completion error");
    ptr = build_sgl(1, e1, 3000, SEG_UNALIGNED);
    push_record(e1, make_record(ptr, 3000, 2, 0, 24'h111111, 0));
    ptr = build_sgl(1, e2, 4096, SEG_ALIGNED);
    push_record(e2, make_record(ptr, 4096, 0, 0, 24'h222222, 1));
    wait_ctx_sent();
    push_xrdy(e2, 16'hE7, 0, 4096);
    wait_quiet("exchanges reopened");
    if (fail_count == 0) passed("exchange_usable_after_completion_error");

    // a zero-length transfer-ready and a first burst of data length 0 hold no slot
    ptr = build_sgl(0, e5, 4096, SEG_ALIGNED);
    push_record(e5, make_record(ptr, 4096, 0, 0, 24'h050505, 2));
    ptr = build_sgl(0, e6, 512, SEG_ALIGNED);
    push_record(e6, make_record(ptr, 0, 4, 0, 24'h060606, 3));
    wait_ctx_sent();
    reads_before = model.reads_count;
    push_xrdy(e5, 16'hE8, 0, 0);
    wait_xrdy_sent();
    wait_log_count(1, "zero length");
    wait_cycles(500);
    expect_reg(REG_STATUS, 32'h0000_3F00, 32'h0, "zero-length transfer-ready and empty first burst hold no slot");
    if (model.reads_count != reads_before) fail("a zero-length burst issued host reads");
    push_xrdy(e6, 16'hE9, 0, 1);
    push_xrdy(e5, 16'hEA, 0, 4096);
    wait_quiet("after zero length");
    wait_log_count(2, "zero length");
    check_log("zero length");
    if (fail_count == 0) passed("zero_length_holds_no_slot");

    // completions whose tag is not outstanding
    inject_completion(8'h33, 2);
    wait_quiet("unknown tag 0x33");
    inject_completion(8'hC8, 1);
    wait_quiet("unknown tag 0xC8");
    wait_log_count(2, "unknown tags");
    check_log("unknown tags");
    if (fail_count == 0) passed("violation_code_10_unknown_tag");
    push_xrdy(e5, 16'hEB, 4096, 0);
    wait_xrdy_sent();
    wait_log_count(1, "after unknown tags");
    check_log("after unknown tags");

    // unknown tags alone at every entry of the log, while the last check violation is still on offer
    for (int group = 0; group < 2; group++) begin
      for (int i = 0; i < LOG_DEPTH / 2; i++) begin
        inject_completion(8'h50 + LOG_DEPTH / 2 * group + i, 1);
        while (host_pending.size() > 0 || host_current != null) @(posedge clk);
      end
      wait_quiet("unknown tags over the log");
      wait_log_count(LOG_DEPTH / 2, "unknown tags over the log");
      check_log("unknown tags over the log");
    end
    if (fail_count == 0) passed("unknown_tag_at_every_log_entry");
    check_counters("errors");

    error_against_pick();
    abort_again_in_slot();
  endtask

  // P5 and P6: the error of a burst's last read against the pick of its complete first frame

  task automatic error_against_pick();
    int frames_sent = 0;
    int frames_held = 0;
    int cases = 0;
    longint unsigned ptr;
    cpl_gap_pct = 0;
    rd_stall_pct = 0;
    frame_stall_pct = 0;
    xrdy_gap_pct = 0;
    host_jitter = 0;
    host_latency = 40;

    // every other slot is held by a burst of port 3, which has no credit
    reg_write_word(REG_BB_CREDIT + 12, 32'h0);
    credit_auto[3] = 0;
    for (int i = 0; i < SLOTS - 1; i++) begin
      ptr = build_sgl(0, 800 + i, 8192, SEG_ALIGNED);
      push_record(800 + i, make_record(ptr, 8192, 16, 0, 24'h3F0000 + i, 3));
    end
    wait_ctx_sent(40000);
    begin
      int quiet = 0;
      int waited = 0;
      while (quiet < 300 && waited < 40000) begin
        @(posedge clk);
        waited++;
        quiet = host_idle() ? quiet + 1 : 0;
      end
    end
    expect_reg(REG_STATUS, 32'h0000_3F00, (SLOTS - 1) << 8, "every slot but one held by port 3");

    // the first frame's last read lands at offset d from the error on the second frame's read
    for (int held = 0; held < 2; held++) begin
      for (int d = -8; d <= (held ? 32 : 16); d += (d < 16 ? 1 : 2)) begin
        int t = 500 + cases;
        int n = 700 + cases;
        int waited = 0;
        longint unsigned base = data_window(0, t);
        longint unsigned addrs[$];
        int unsigned lens[$];
        host_rule_c last_part;
        host_rule_c failing;
        burst_c victim;
        burst_c next;
        string name;
        if (d == 0) continue;
        cases++;
        name = $sformatf("error against pick, d %0d", d);
        if (held) name = {name, ", port_frame_ready held"};

        // two frames of 2,048 and 32 bytes; the next burst of the port waits for the slot
        addrs = '{base + 64'h1000, base + 64'h3000, base + 64'h5000};
        lens = '{2016, 32, 32};
        ptr = write_sgl(sgl_window(0, t), addrs, lens);
        last_part = add_rule(READ_DATA, 0, t, 2016, 0, 1000000, -1);
        failing = add_rule(READ_DATA, 0, t, 2048, 0, 1000000, 0);
        push_record(n, make_record(build_sgl(0, n, 8192, SEG_ALIGNED), 8192, 0, 0, 24'h4E0000 + cases, 1));
        push_record(t, make_record(ptr, 2080, 5, 0, 24'h540000 + cases, 1));
        wait_ctx_sent();
        while ((model.ex[t].cur == null || !model.ex[t].cur.first_read_seen) && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        victim = model.ex[t].cur;
        push_xrdy(n, 16'h4E00 + cases, 0, 8192);
        wait_xrdy_sent();
        next = model.ex[n].cur;
        waited = 0;
        while (!(last_part.hit_read != null && failing.hit_read != null && victim.reads_outstanding == 2 &&
                 next.first_read_seen && next.reads_outstanding == 0) && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 20000) begin
          fail($sformatf("bench: %s, the two reads and the next burst's SGL read not in place", name));
          return;
        end
        if (next.data_reads != 0) fail($sformatf("%s: the next burst read data before the slot was released", name));

        frame_hold = held;
        last_part.hit_read.due_cycle = cycle + 4;
        failing.hit_read.due_cycle = longint'(cycle) + 4 + longint'(d);
        waited = 0;
        while (!victim.done && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (held) begin
          wait_cycles(600);
          frame_hold = 0;
        end
        waited = 0;
        while (!next.done && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (!victim.done || !victim.aborted || !next.done) begin
          fail($sformatf("%s: aborted burst done %0d, next burst done %0d", name, victim.done, next.done));
          $display("  victim aborted %0d reads out %0d frames %0d; last part landed %0d due %0d; error landed %0d due %0d; next reads out %0d data reads %0d frames %0d; now %0d",
                   victim.aborted, victim.reads_outstanding, victim.next_frame, last_part.hit_read.first_beat_cycle, last_part.hit_read.due_cycle,
                   failing.hit_read.first_beat_cycle, failing.hit_read.due_cycle, next.reads_outstanding, next.data_reads, next.next_frame, cycle);
          return;
        end
        if (victim.next_frame > 0) begin
          frames_sent++;
          if (victim.offer_cycle[0] < failing.hit_read.first_beat_cycle && held) frames_held++;
        end
        $display("%s: first frame's last part at %0d, error at %0d, first frame %s", name, last_part.hit_read.first_beat_cycle,
                 failing.hit_read.first_beat_cycle, victim.next_frame > 0 ? $sformatf("offered at %0d", victim.offer_cycle[0]) : "not sent");
        wait_cycles(20);
        check_log(name);
      end
    end
    $display("error against pick: first frame sent in %0d of %0d cases, %0d of them held across the error", frames_sent, cases, frames_held);
    if (frames_sent == 0 || frames_sent == cases) fail("bench: the error sweep did not cross the pick of the first frame");
    if (frames_held == 0) fail("bench: no first frame was held by port_frame_ready across the error");

    // M6: the error on the second part of a shared line lands just after the first part, with the next burst waiting
    for (int d = -2; d <= 8; d++) begin
      int t = 560 + d + 2;
      int n = 660 + d + 2;
      int waited = 0;
      longint unsigned base = data_window(0, t);
      longint unsigned next_base = data_window(0, n);
      longint unsigned addrs[$];
      int unsigned lens[$];
      host_rule_c first_part;
      host_rule_c failing;
      burst_c victim;
      burst_c next;
      string name = $sformatf("error after a shared line's first part, d %0d", d);
      if (d == 0) continue;
      addrs = '{base + 64'h1000, base + 64'h3010};
      lens = '{16, 48};
      ptr = write_sgl(sgl_window(0, t), addrs, lens);
      first_part = add_rule(READ_DATA, 0, t, 0, 0, 1000000, -1);
      failing = add_rule(READ_DATA, 0, t, 16, 0, 1000000, 0);

      // the next burst's frames each lack 16 bytes for 900 cycles, so a stray merge count would send them early
      addrs = '{next_base + 64'h1_0000, next_base + 64'h2_0000, next_base + 64'h3_0000, next_base + 64'h4_0000};
      lens = '{2032, 16, 2032, 16};
      push_record(n, make_record(write_sgl(sgl_window(0, n), addrs, lens), 4096, 0, 0, 24'h4D0000 + d + 2, 1));
      void'(add_rule(READ_DATA, 0, n, 2032, 0, 900, -1));
      void'(add_rule(READ_DATA, 0, n, 4080, 0, 900, -1));
      push_record(t, make_record(ptr, 64, 1, 0, 24'h4C0000 + d + 2, 1));
      wait_ctx_sent();
      while ((model.ex[t].cur == null || !model.ex[t].cur.first_read_seen) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      victim = model.ex[t].cur;
      push_xrdy(n, 16'h4D00 + d + 2, 0, 4096);
      wait_xrdy_sent();
      next = model.ex[n].cur;
      waited = 0;
      while (!(first_part.hit_read != null && failing.hit_read != null && next.first_read_seen && next.reads_outstanding == 0) &&
             waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 20000) begin
        fail($sformatf("bench: %s, the two parts and the next burst's SGL read not in place", name));
        return;
      end
      first_part.hit_read.due_cycle = cycle + 4;
      failing.hit_read.due_cycle = longint'(cycle) + 4 + longint'(d);
      waited = 0;
      while (!(victim.done && next.done) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (!victim.done || !victim.aborted || !next.done || victim.next_frame != 0) begin
        fail($sformatf("%s: aborted burst done %0d with %0d frames, next burst done %0d", name, victim.done, victim.next_frame, next.done));
        return;
      end
      $display("%s: first part at %0d, error at %0d, next burst's first data read at %0d", name, first_part.hit_read.first_beat_cycle,
               failing.hit_read.first_beat_cycle, next.first_data_cycle);
      wait_cycles(20);
      check_log(name);
    end

    reg_write_word(REG_BB_CREDIT + 12, 32'd100);
    credit_auto[3] = 1;
    wait_quiet("error against pick", 100000);
    check_log("error against pick");
    check_counters("error against pick");
    if (fail_count == 0) begin
      passed("P5_error_against_frame_eligibility");
      passed("P6_aborted_burst_held_frame_next_burst_waiting");
      passed("M6_error_after_shared_part_next_burst_waiting");
    end
  endtask

  // A second completion error in a slot whose earlier burst was aborted, landing around the issue of one of the
  // burst's reads while the next burst waits for the slot. Every slot is held by a burst of port 3 until an error
  // on its held read frees it, so in each round one slot is the only free one and takes every burst of the round.
  task automatic abort_again_in_slot();
    int holders[$];
    host_rule_c holds[$];
    int cases = 0;
    int waited;
    int quiet;
    longint unsigned ptr;
    cpl_gap_pct = 0;
    rd_stall_pct = 0;
    frame_stall_pct = 0;
    xrdy_gap_pct = 0;
    host_jitter = 0;
    host_latency = 40;

    // Every slot is held by a burst of port 3 with one read held, which fails when its round starts. The bursts are
    // longer than a buffer region, so without credit they never issue their last read and keep the slot. Their
    // segments are whole 512-byte blocks. A read of 32 bytes or less that waits for room in a full window passes the
    // walker's rough room test and is retried every few cycles, and such retries would move the third read of each
    // case below by whole walker ops.
    reg_write_word(REG_BB_CREDIT + 12, 32'h0);
    credit_auto[3] = 0;
    for (int i = 0; i < SLOTS; i++) begin
      int xid = 100 + i;
      ptr = build_sgl(2, xid, 8192, SEG_BLOCKS);
      holds.push_back(add_rule(READ_DATA, 2, xid, 512, 0, 1000000, 0));
      push_record(xid, make_record(ptr, 8192, 16, 0, 24'h5A0000 + i, 3));
      holders.push_back(xid);
    end
    wait_ctx_sent(40000);
    quiet = 0;
    waited = 0;
    while (quiet < 300 && waited < 40000) begin
      @(posedge clk);
      waited++;
      quiet = (host_current == null && host_pending.size() == SLOTS && model.tags.size() == SLOTS) ? quiet + 1 : 0;
      foreach (holds[i]) if (holds[i].hit_read == null) quiet = 0;
    end
    if (quiet < 300) begin
      fail("second abort in a slot: the bursts of port 3 did not reach their held reads");
      return;
    end
    expect_reg(REG_STATUS, 32'h0000_3F00, SLOTS << 8, "every slot held by port 3");

    for (int round = 0; round < SLOTS; round++) begin
      int offset;
      int order[9] = '{0, 1, 2, 3, -1, -2, -3, -4, -5};
      int aim;
      int tries;
      bit issued;
      int lag;
      int unsigned choice;
      int delays[$];
      bit landed[int];
      burst_c holder = model.ex[holders[round]].cur;
      landed.delete();

      // the first abort in the round's slot
      holds[round].hit_read.due_cycle = cycle;
      waited = 0;
      while (!holder.done && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!holder.done || !holder.aborted) fail($sformatf("second abort, round %0d: the holding burst was not aborted", round));

      // The first case, with the error long after the burst's third read, measures the delay from the release of the
      // second SGL read to the third read's request. Later cases aim the error at landings not yet seen, first 0 to 3
      // cycles after that request until each has occurred, then 1 to 5 cycles before it with two tries for each delay
      // seen. The descent stops at a landing whose every try cancelled the read, because an earlier error cancels it
      // as well. The first case's delay differs from the later ones', and other walker traffic can move it, so a case
      // aims with one of the delays seen so far, chosen by a local generator rather than in turn so that the choice
      // cannot keep step with a delay that alternates. The bench's own generator is not used here, because its draws
      // would then depend on the order of processes within a cycle.
      offset = 80;
      aim = 0;
      tries = 0;
      issued = 0;
      lag = 0;
      choice = 32'h1234_5678 + 32'(round);
      delays.delete();
      for (int attempt = 0; attempt < 40; attempt++) begin
        int gen = 2 + cases / 180;
        int v = 140 + cases % 180;
        int n = 320 + cases % 180;
        int d = 0;
        longint unsigned release_at;
        longint unsigned base = data_window(gen, v);
        longint unsigned reads_end = 0;
        longint unsigned addrs[$];
        int unsigned lens[$];
        host_rule_c first_sgl;
        host_rule_c second_sgl;
        host_rule_c failing;
        host_rule_c kept;
        host_rule_c third;
        host_rule_c parts[$];
        burst_c victim;
        burst_c next;
        string name;
        string where;
        cases++;
        name = $sformatf("second abort, round %0d, error %0d cycles after the second SGL read", round, offset);

        // three 32-byte entries, the list 32 bytes before the end of a 512-byte block, so the third needs a second SGL read
        addrs = '{base + 64'h1000, base + 64'h2000, base + 64'h3000};
        lens = '{32, 32, 32};
        ptr = write_sgl(sgl_window(gen, v) + 480, addrs, lens);
        first_sgl = add_rule(READ_SGL, gen, v, 0, 1, -1, -1);
        second_sgl = add_rule(READ_SGL, gen, v, 0, 2, 1000000, -1);
        failing = add_rule(READ_DATA, gen, v, 0, 0, 1000000, 0);
        kept = add_rule(READ_DATA, gen, v, 32, 0, -1, -1);
        third = add_rule(READ_DATA, gen, v, 64, 0, 120, -1);
        push_record(n, make_record(build_sgl(gen, n, 2048, SEG_ALIGNED), 2048, 0, 0, 24'h5C0000 + cases, 2));
        push_record(v, make_record(ptr, 96, 1, 0, 24'h5B0000 + cases, 1));
        wait_ctx_sent();
        victim = model.ex[v].cur;
        waited = 0;
        while (!victim.first_read_seen && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        push_xrdy(n, 16'h5C00 + cases, 0, 2048);
        wait_xrdy_sent();
        next = model.ex[n].cur;

        // the first data read and the second SGL read held, everything else back
        quiet = 0;
        waited = 0;
        while (quiet < 20 && waited < 20000) begin
          @(posedge clk);
          waited++;
          quiet = (failing.hit_read != null && second_sgl.hit_read != null && kept.hit_read != null &&
                   kept.hit_read.last_beat_cycle != 0 && victim.reads_outstanding == 2 && host_current == null &&
                   !next.first_read_seen && third.hit_read == null) ? quiet + 1 : 0;
        end
        if (quiet < 20) begin
          fail($sformatf("bench: %s, the held reads not in place", name));
          $display("  first data read %0d, second SGL read %0d, second data read %0d landed %0d, third read %0d, reads out %0d, next burst started %0d",
                   failing.hit_read != null, second_sgl.hit_read != null, kept.hit_read != null,
                   kept.hit_read != null && kept.hit_read.last_beat_cycle != 0, third.hit_read != null, victim.reads_outstanding,
                   next.first_read_seen);
          return;
        end

        // the second SGL read lets the third data read go, and the first data read fails after it
        release_at = cycle + 4;
        second_sgl.hit_read.due_cycle = release_at;
        failing.hit_read.due_cycle = release_at + offset;
        waited = 0;
        while (!(victim.done && next.done) && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (!victim.done || !victim.aborted || !next.done || next.aborted) begin
          fail($sformatf("%s: aborted burst done %0d, next burst done %0d", name, victim.done, next.done));
          return;
        end
        if (victim.next_frame != 0) fail($sformatf("%s: the aborted burst sent %0d frames", name, victim.next_frame));

        // the next burst's data reads wait for every read of the aborted burst
        parts = '{first_sgl, second_sgl, failing, kept, third};
        foreach (parts[i]) begin
          if (parts[i].hit_read != null && parts[i].hit_read.last_beat_cycle > reads_end) reads_end = parts[i].hit_read.last_beat_cycle;
        end
        if (next.first_data_cycle <= reads_end) begin
          fail($sformatf("%s: the next burst read data at cycle %0d, before the aborted burst's last completion at %0d",
                         name, next.first_data_cycle, reads_end));
        end

        if (third.hit_read == null) begin
          where = "third read not issued";
        end else begin
          d = int'(longint'(failing.hit_read.first_beat_cycle) - longint'(third.hit_read.issue_cycle));
          landed[d] = 1;
          where = $sformatf("error %0d cycles after the third read", d);
        end
        $display("%s: %s, next burst's first data read %0d cycles after the last completion", name, where,
                 longint'(next.first_data_cycle) - longint'(reads_end));
        wait_cycles(20);
        check_log(name);

        if (third.hit_read != null) begin
          int delay = int'(third.hit_read.issue_cycle - release_at);
          bit known = 0;
          foreach (delays[i]) if (delays[i] == delay) known = 1;
          if (!known) delays.push_back(delay);
          lag = int'(failing.hit_read.first_beat_cycle - failing.hit_read.due_cycle);
        end else if (attempt == 0) begin
          fail($sformatf("bench: %s, the third read was not issued", name));
          break;
        end

        // the next landing to aim at
        if (attempt > 0 && third.hit_read != null) issued = 1;
        while (aim < 9 && (landed.exists(order[aim]) || (order[aim] < 0 && tries >= 2 * delays.size()))) begin
          aim = (landed.exists(order[aim]) || issued) ? aim + 1 : 9;
          tries = 0;
          issued = 0;
        end
        if (aim == 9) break;
        choice = choice * 32'd1664525 + 32'd1013904223;
        offset = delays[(choice >> 16) % delays.size()] + order[aim] - lag;
        if (offset < 1) offset = 1;
        tries++;
      end
      for (int d = 0; d <= 3; d++) begin
        if (!landed.exists(d)) fail($sformatf("bench: second abort, round %0d, no error landed %0d cycles after the read", round, d));
      end

      // a new burst of port 3 holds the slot again
      if (round < SLOTS - 1) begin
        int xid = 116 + round;
        ptr = build_sgl(2, xid, 8192, SEG_BLOCKS);
        push_record(xid, make_record(ptr, 8192, 16, 0, 24'h5D0000 + round, 3));
        wait_ctx_sent();
        quiet = 0;
        waited = 0;
        while (quiet < 100 && waited < 20000) begin
          @(posedge clk);
          waited++;
          quiet = (model.ex[xid].cur.first_read_seen && model.ex[xid].cur.reads_outstanding == 0 && host_current == null &&
                   model.tags.size() == SLOTS - 1 - round) ? quiet + 1 : 0;
        end
        if (quiet < 100) fail($sformatf("second abort, round %0d: the new burst of port 3 did not take the slot", round));
      end
    end

    reg_write_word(REG_BB_CREDIT + 12, 32'd100);
    credit_auto[3] = 1;
    wait_quiet("second abort in a slot", 100000);
    check_log("second abort in a slot");
    check_counters("second abort in a slot");
    if (fail_count == 0) passed("second_abort_in_slot_around_read_issue");
  endtask

  // credits

  task automatic test_credits();
    int p0 = 60;
    int p1 = 61;
    int p2 = 62;
    int p3 = 63;
    bit [31:0] word;
    longint unsigned ptr;
    longint unsigned window_start;
    longint unsigned window_end;
    int pulses_in_window;
    int pulses_after_ack;
    host_latency = 200;
    host_jitter = 100;
    rd_stall_pct = 5;
    frame_stall_pct = 20;
    start_run(-1);

    // returns before the first BB_CREDIT write are ignored
    for (int p = 0; p < 4; p++) repeat (5) credit_due[p].push_back(cycle);
    wait_cycles(40);
    for (int p = 0; p < 4; p++) expect_reg(REG_BB_CREDIT + 4 * p, 32'h8000_FFFF, 32'h0, $sformatf("BB_CREDIT[%0d] before login", p));
    reg_write_word(REG_BB_CREDIT + 0, 32'h0);
    reg_write_word(REG_BB_CREDIT + 4, 32'hABCD_0032);
    reg_write_word(REG_BB_CREDIT + 8, 32'h3);
    reg_write_word(REG_BB_CREDIT + 12, 32'h32);
    expect_reg(REG_BB_CREDIT + 0, 32'h8000_FFFF, 32'h8000_0000, "BB_CREDIT[0] loaded with 0");
    expect_reg(REG_BB_CREDIT + 4, 32'h8000_FFFF, 32'h8000_0032, "BB_CREDIT[1] loads bits 15:0");
    if (fail_count == 0) passed("credit_ignored_before_login");
    credit_auto[1] = 1;
    credit_auto[3] = 1;

    ptr = build_sgl(0, p0, 8192, SEG_ALIGNED);
    push_record(p0, make_record(ptr, 8192, 8, 0, 24'hA00000, 0));
    ptr = build_sgl(0, p1, 16384, SEG_UNALIGNED);
    push_record(p1, make_record(ptr, 16384, 32, 0, 24'hA10000, 1));
    ptr = build_sgl(0, p2, 12288, SEG_ALIGNED);
    push_record(p2, make_record(ptr, 12288, 24, 0, 24'hA20000, 2));
    ptr = build_sgl(0, p3, 8192, SEG_ALIGNED);
    push_record(p3, make_record(ptr, 8192, 16, 0, 24'hA30000, 3));
    wait_ctx_sent();
    wait_drain();

    // ports 1 and 3 go on while port 0 has no credit and port 2 three
    while (model.ex[p1].cur == null || !model.ex[p1].cur.done || !model.ex[p3].cur.done) begin
      @(posedge clk);
      if (cycle > cycle_limit - 20000) break;
    end
    wait_cycles(3000);
    if (model.port_frames[0] != 0) fail($sformatf("port 0 at zero credit sent %0d frames", model.port_frames[0]));
    if (model.port_frames[2] != 3) fail($sformatf("port 2 with three credits sent %0d frames", model.port_frames[2]));
    if (!model.ex[p1].cur.done || !model.ex[p3].cur.done) fail("ports 1 and 3 did not go on while ports 0 and 2 had no credit");
    expect_reg(REG_BB_CREDIT + 0, 32'h8000_FFFF, 32'h8000_0000, "BB_CREDIT[0] at zero");
    expect_reg(REG_BB_CREDIT + 8, 32'h8000_FFFF, 32'h8000_0000, "BB_CREDIT[2] used up");
    if (fail_count == 0) passed("port_at_zero_credit_others_go_on");

    // one return, one frame
    for (int i = 1; i <= 2; i++) begin
      credit_due[0].push_back(cycle);
      wait_cycles(2500);
      if (model.port_frames[0] != i) fail($sformatf("port 0 sent %0d frames after %0d returns", model.port_frames[0], i));
    end
    if (fail_count == 0) passed("credit_return_releases_one_frame");
    repeat (4) credit_due[0].push_back(cycle);
    repeat (6) credit_due[2].push_back(cycle);
    wait_quiet("credits drained");
    check_counters("credits after starvation");

    // a BB_CREDIT write against a return in every cycle
    credit_auto[3] = 0;
    wait_cycles(400);
    model.credit_tracked[3] = 0;
    for (int i = 0; i < 600; i++) credit_due[3].push_back(cycle + i);
    wait_cycles(100);
    window_start = cycle;
    pulses_in_window = credit_pulses[3];
    reg_write_word(REG_BB_CREDIT + 12, 32'h1234);
    window_end = cycle;
    pulses_after_ack = credit_pulses[3];
    while (credit_due[3].size() > 0) @(posedge clk);
    wait_cycles(4);
    pulses_in_window = credit_pulses[3] - pulses_in_window;
    pulses_after_ack = credit_pulses[3] - pulses_after_ack;
    reg_read_word(REG_BB_CREDIT + 12, word);
    if (word[15:0] < 16'h1234 + pulses_after_ack || word[15:0] > 16'h1234 + pulses_in_window || !word[31]) begin
      fail($sformatf("BB_CREDIT[3] reads 0x%08h after a write of 0x1234 against %0d returns (%0d after the acknowledge)",
                     word, pulses_in_window, pulses_after_ack));
    end
    $display("credits: write of 0x1234 against returns reads 0x%04h, %0d returns after the acknowledge, %0d from the request",
             word[15:0], pulses_after_ack, pulses_in_window);
    model.credit[3] = word[15:0];
    model.credit_loaded[3] = 1;
    model.credit_tracked[3] = 1;
    if (fail_count == 0) passed("credit_write_against_returns");

    // counter width
    reg_write_word(REG_BB_CREDIT + 4, 32'hFFFF);
    expect_reg(REG_BB_CREDIT + 4, 32'h8000_FFFF, 32'h8000_FFFF, "BB_CREDIT[1] full scale");
    reg_write_word(REG_BB_CREDIT + 4, 32'h40);
    check_counters("credits");
    check_log("credits");
    if (fail_count == 0) passed("credit_counters_exact");

    // P4, each frame picked once while credit is left
    wait_quiet("before single picks");
    credit_auto[2] = 0;
    frame_stall_pct = 0;
    rd_stall_pct = 0;
    host_jitter = 0;
    host_latency = 60;
    for (int k = 0; k < 12; k++) begin
      int xid = 70 + k;
      int unsigned lengths[6] = '{32, 2048, 100, 4096, 64, 2080};
      int unsigned length = lengths[k % 6];
      int unsigned loaded = 2 + k % 3;
      int frames_before = model.port_frames[2];
      int frames = (length + FRAME_BYTES - 1) / FRAME_BYTES;
      reg_write_word(REG_BB_CREDIT + 8, loaded);
      host_in_order = k % 2;
      ptr = build_sgl(0, xid, length, k < 6 ? SEG_ALIGNED : SEG_UNALIGNED);
      push_record(xid, make_record(ptr, length, 8, 0, 24'hA40000 + k, 2));

      // a burst of port 1 keeps the frame builder busy in every other case
      if (k % 2 == 1) begin
        ptr = build_sgl(0, 90 + k, 4096, SEG_ALIGNED);
        push_record(90 + k, make_record(ptr, 4096, 8, 0, 24'hA50000 + k, 1));
      end
      wait_ctx_sent();
      wait_quiet($sformatf("single picks, case %0d", k));
      if (model.port_frames[2] - frames_before != frames) fail($sformatf("single picks, case %0d: %0d frames of %0d bytes on port 2, expected %0d",
                                                                         k, model.port_frames[2] - frames_before, length, frames));
      expect_reg(REG_BB_CREDIT + 8, 32'h8000_FFFF, {1'b1, 15'h0, 16'(loaded - frames)}, $sformatf("single picks, case %0d, BB_CREDIT[2]", k));
      expect_reg(REG_FRAMES, 32'hFFFF_FFFF, model.frames_count, $sformatf("single picks, case %0d, FRAMES", k));
    end
    host_in_order = 0;
    check_counters("single picks");
    check_log("single picks");
    if (fail_count == 0) passed("P4_frame_picked_once_with_credit_left");
  endtask

  // port abort

  task automatic test_port_abort();
    int failed_port[$];
    int other[$];
    int q = 900;
    int f = 901;
    int flood = 1023;
    int accepted_before;
    int reads_before;
    int in_queue;
    longint unsigned ptr;
    longint unsigned abort_at;
    host_rule_c late_sgl;
    host_latency = 300;
    host_jitter = 200;
    start_run(-1);
    reg_write_word(REG_BB_CREDIT, 32'h0);
    for (int p = 1; p < 4; p++) begin
      reg_write_word(REG_BB_CREDIT + 4 * p, 32'd500);
      credit_auto[p] = 1;
    end

    // every slot takes a first burst of port 0, which has no credit
    for (int i = 0; i < SLOTS; i++) begin
      int xid = 2 * i + 1;
      ptr = build_sgl(0, xid, 8192, SEG_ALIGNED);
      push_record(xid, make_record(ptr, 8192, 16, 0, 24'hF00000 + xid, 0));
      failed_port.push_back(xid);
    end

    // M7: the first burst's SGL read is still out when its port is aborted
    late_sgl = add_rule(READ_SGL, 0, failed_port[0], 0, 1, 1000000, -1);
    for (int i = 0; i < 16; i++) begin
      int xid = 600 + i;
      ptr = build_sgl(0, xid, 6144, i % 2 ? SEG_UNALIGNED : SEG_ALIGNED);
      push_record(xid, make_record(ptr, 6144, 0, 0, 24'hE00000 + xid, 1 + i % 3));
      other.push_back(xid);
    end
    ptr = build_sgl(0, q, 4096, SEG_ALIGNED);
    push_record(q, make_record(ptr, 4096, 0, 0, 24'hD00000, 0));
    wait_ctx_sent(40000);
    wait_drain();
    begin
      int waited = 0;
      int still = 0;
      while (still < 500 && waited < 40000) begin
        bit loaded;
        @(posedge clk);
        waited++;
        loaded = host_current == null && late_sgl.hit_read != null && host_pending.size() == 1 && model.tags.size() == 1;
        foreach (failed_port[i]) begin
          burst_c b = model.ex[failed_port[i]].cur;
          if (b == null || !b.first_read_seen) loaded = 0;
        end
        still = (loaded && model.reads_count == reads_before) ? still + 1 : 0;
        reads_before = model.reads_count;
      end
      if (still < 500) fail("port abort: the first bursts of port 0 did not load");
    end
    expect_reg(REG_STATUS, 32'h0000_3F00, SLOTS << 8, "every slot held by port 0");

    // bursts of the other ports and a flood of transfer-readies wait behind the full slots
    reads_before = model.reads_count;
    accepted_before = xrdy_accepted;
    foreach (other[i]) push_xrdy(other[i], 16'h600 + i, 0, 6144);
    for (int i = 0; i < 270; i++) push_xrdy(flood, i, i, 16);
    for (int i = 0; i < 2; i++) begin
      ptr = build_sgl(0, 620 + i, 1024, SEG_ALIGNED);
      push_record(620 + i, make_record(ptr, 1024, 2, 0, 24'hE10000 + i, 2 + i));
    end
    wait_cycles(800);
    if (ctx_queue.size() == 0) fail("two records with first bursts accepted while every slot was held");
    in_queue = xrdy_accepted - accepted_before;
    $display("port abort: %0d transfer-readies accepted behind full slots, port_xrdy_ready %0b", in_queue, port_xrdy_ready);
    if (in_queue < 256 || in_queue > 260 || port_xrdy_ready) fail($sformatf("transfer-ready queue: %0d accepted and ready %0b with every slot busy",
                                                                             in_queue, port_xrdy_ready));
    if (model.reads_count != reads_before) fail("host reads issued with every slot held");
    if (model.port_frames[0] != 0) fail("frames sent on port 0 without credit");
    if (fail_count == 0) passed("xrdy_queue_full_drops_ready");
    if (fail_count == 0) passed("first_burst_waits_for_a_slot");

    // the abort bit frees every slot but the one whose SGL read is out, and that read lands while the others walk
    reg_write_word(REG_CONTROL, 32'h1);
    abort_at = cycle;
    late_sgl.hit_read.due_cycle = cycle + 700;
    wait_quiet("port abort", 150000);
    begin
      int started = 0;
      int walking = 0;
      foreach (model.all_bursts[i]) begin
        burst_c b = model.all_bursts[i];
        if (b.first_read_cycle < abort_at) continue;
        if (b.first_read_cycle < late_sgl.hit_read.first_beat_cycle) started++;
        if (b.first_read_cycle < late_sgl.hit_read.first_beat_cycle && b.end_cycle > late_sgl.hit_read.first_beat_cycle) walking++;
      end
      $display("port abort: SGL read of the aborted burst lands %0d cycles after the abort, %0d bursts started before it, %0d still running",
               late_sgl.hit_read.first_beat_cycle - abort_at, started, walking);
      if (started < SLOTS - 1 || walking == 0) fail("bench: the late SGL completion did not meet bursts in every other slot");
    end
    if (model.port_frames[0] != 0) fail("frames sent on port 0 after its abort");
    other.push_back(620);
    other.push_back(621);
    foreach (other[i]) begin
      burst_c b = model.ex[other[i]].cur;
      if (b == null || !b.done || b.aborted) fail($sformatf("port abort: burst of exchange %0d on port %0d did not finish", other[i], b == null ? -1 : b.port));
    end
    check_log("port abort");
    if (fail_count == 0) begin
      passed("case4_port_abort_with_every_slot_held");
      passed("M7_sgl_completion_after_port_abort");
      passed("violation_code_11_port_abort");
      passed("other_ports_go_on_after_abort");
    end

    // code 7 and no first burst while the bit is set
    reads_before = model.reads_count;
    ptr = build_sgl(0, f, 1024, SEG_ALIGNED);
    push_record(f, make_record(ptr, 1024, 2, 0, 24'hC00000, 0));
    push_xrdy(q, 16'h700, 0, 1024);
    wait_ctx_sent();
    wait_xrdy_sent();
    wait_cycles(1000);
    if (model.reads_count != reads_before) fail("port abort: a first burst of the aborted port issued reads");
    expect_reg(REG_STATUS, 32'h0000_3F00, 32'h0, "no slot in use with the abort bit set");
    wait_log_count(1, "code 7 with the abort bit set");
    check_log("code 7 with the abort bit set");

    // aborted exchanges stay closed after the bit is cleared
    reg_write_word(REG_CONTROL, 32'h0);
    push_xrdy(failed_port[0], 16'h701, 2048, 16);
    push_xrdy(f, 16'h702, 0, 1024);
    wait_xrdy_sent();
    ptr = build_sgl(1, failed_port[1], 512, SEG_ALIGNED);
    push_record(failed_port[1], make_record(ptr, 512, 1, 0, 24'hB00000, 0));
    wait_ctx_sent();
    wait_cycles(2000);
    if (model.port_frames[0] != 0) fail("port 0 sent frames with zero credit");
    reg_write_word(REG_BB_CREDIT, 32'd10);
    wait_quiet("after clearing the abort bit");
    wait_log_count(1, "aborted exchange stays closed");
    check_log("aborted exchange stays closed");
    check_counters("port abort");
    if (fail_count == 0) begin
      passed("first_burst_not_started_while_aborted");
      passed("abort_cleared_restores_operation");
    end

    kill_with_mixed_ports();
  endtask

  // Every slot holds a burst of port 3, which has no credit, and a second burst of port 1 or 2 waiting behind it
  // when port 1 is aborted. The ports follow one bit of the order in which the bursts pass, a different bit in
  // each round.
  task automatic kill_with_mixed_ports();
    int holder_port = 3;
    int aborted_port = 1;
    int kept_port = 2;
    longint unsigned ptr;
    host_latency = 300;
    host_jitter = 0;
    for (int round = 0; round < 4; round++) begin
      int holders[$];
      int xids[$];
      int waited = 0;
      int loaded = 0;
      reg_write_word(REG_BB_CREDIT + 4 * holder_port, 32'h0);
      credit_auto[holder_port] = 0;
      for (int i = 0; i < SLOTS; i++) begin
        int xid = 720 + 2 * SLOTS * round + i;
        ptr = build_sgl(0, xid, 1024, SEG_ALIGNED);
        push_record(xid, make_record(ptr, 1024, 2, 0, 24'hA10000 + xid, holder_port));
        holders.push_back(xid);
      end
      wait_ctx_sent();
      while (loaded < 100 && waited < 20000) begin
        @(posedge clk);
        waited++;
        loaded = host_idle() ? loaded + 1 : 0;
        foreach (holders[i]) begin
          burst_c b = model.ex[holders[i]].cur;
          if (b == null || !b.first_read_seen) loaded = 0;
        end
      end
      if (loaded < 100) fail($sformatf("mixed ports, round %0d: the bursts of port 3 did not finish their reads", round));
      loaded = 0;
      waited = 0;

      for (int i = 0; i < SLOTS; i++) begin
        int xid = 720 + 2 * SLOTS * round + SLOTS + i;
        int port = ((i >> round) & 1) ? aborted_port : kept_port;
        ptr = build_sgl(0, xid, 1024, SEG_ALIGNED);
        push_record(xid, make_record(ptr, 1024, 2, 0, 24'hA20000 + xid, port));
        xids.push_back(xid);
      end
      wait_ctx_sent();
      while (!loaded && waited < 5000) begin
        @(posedge clk);
        waited++;
        loaded = 1;
        foreach (xids[i]) begin
          burst_c b = model.ex[xids[i]].cur;
          if (b == null || !b.first_read_seen) loaded = 0;
        end
      end
      if (!loaded) begin
        fail($sformatf("mixed ports, round %0d: the second bursts did not all issue their SGL reads", round));
        return;
      end

      reg_write_word(REG_CONTROL, 32'h1 << aborted_port);
      wait_cycles(1000);
      credit_auto[holder_port] = 1;
      reg_write_word(REG_BB_CREDIT + 4 * holder_port, 32'd500);
      wait_quiet("mixed ports abort", 40000);
      foreach (holders[i]) begin
        burst_c b = model.ex[holders[i]].cur;
        if (!b.done || b.aborted) fail($sformatf("mixed ports, round %0d: burst of exchange %0d on port 3 was not sent whole", round, b.xid));
      end
      foreach (xids[i]) begin
        burst_c b = model.ex[xids[i]].cur;
        if (b.port == kept_port && (!b.done || b.aborted))
          fail($sformatf("mixed ports, round %0d: burst of exchange %0d on port %0d was not sent whole", round, b.xid, b.port));
        if (b.port == aborted_port && !b.aborted)
          fail($sformatf("mixed ports, round %0d: burst of exchange %0d on the aborted port went on", round, b.xid));
      end
      check_log("mixed ports abort");
      reg_write_word(REG_CONTROL, 32'h0);
    end
    check_counters("mixed ports abort");
    if (fail_count == 0) passed("abort_of_one_port_spares_the_bursts_of_another");
  endtask

  // SGL walk, shared lines, context writes

  task automatic test_sgl();
    int l = 77;
    int t = 88;
    int a = 600;
    int b = 601;
    int v = 120;
    int sgl_total = 0;
    longint unsigned ptr;
    longint unsigned x;
    longint unsigned y;
    longint unsigned z;
    longint unsigned w;
    longint unsigned addrs[$];
    int unsigned lens[$];
    host_rule_c near[$];
    host_rule_c r1;
    host_rule_c r2;
    host_rule_c m1_first;
    host_rule_c m1_middle;
    host_rule_c m1_last;
    burst_c burst_b;
    host_latency = 500;
    host_jitter = 300;
    cpl_gap_pct = 10;
    rd_stall_pct = 5;
    frame_stall_pct = 5;
    start_run(2000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;

    // a long list read over several bursts from the written-back walk position
    ptr = build_sgl(0, l, 65536, SEG_SHORT, 5, 7);
    push_record(l, make_record(ptr, 65536, 0, 16, 24'h4C4C4C, 1));

    // case 1, a buffer line in three parts and segments shorter than a line
    x = data_window(0, t) + 64'h1_0000;
    y = data_window(0, t) + 64'h2_0000 - 8;
    z = data_window(0, t) + 64'h3_0000 + 3;
    w = data_window(0, t) + 64'h4_0000 + 13;
    addrs = '{x, y, z, z + 100, z + 201, z + 509, w};
    lens = '{1000, 2000, 5, 1, 17, 3, 3000};
    ptr = write_sgl(sgl_window(0, t), addrs, lens);
    near.push_back(add_rule(READ_DATA, 0, t, 1008, 0, 100, -1));
    near.push_back(add_rule(READ_DATA, 0, t, 1000, 0, 400, -1));
    near.push_back(add_rule(READ_DATA, 0, t, 992, 0, 700, -1));
    m1_last = add_rule(READ_DATA, 0, t, 3026, 0, 150, -1);
    m1_middle = add_rule(READ_DATA, 0, t, 3023, 0, 250, -1);
    m1_first = add_rule(READ_DATA, 0, t, 3006, 0, 50, -1);
    void'(add_rule(READ_DATA, 0, t, 3005, 0, 350, -1));
    void'(add_rule(READ_DATA, 0, t, 3000, 0, 450, -1));
    void'(add_rule(READ_DATA, 0, t, 2990, 0, 650, -1));
    push_record(t, make_record(ptr, 6026, 12, 0, 24'h545454, 2));
    wait_ctx_sent();
    wait_drain();
    target_only[l] = 1;
    target_burst = 8192;
    target_on = 1;
    push_xrdy(l, 16'h4C00, 0, 8192);
    wait_quiet("long SGL and shared lines", 150000);
    target_on = 0;
    foreach (model.all_bursts[i]) begin
      burst_c bb = model.all_bursts[i];
      if (bb.xid != l) continue;
      sgl_total += bb.sgl_reads;
      begin
        string reads = "";
        foreach (bb.sgl_first[k]) reads = {reads, $sformatf(" %0d+%0d", bb.sgl_first[k], bb.sgl_entries[k])};
        $display("sgl: burst at offset %0d needs entries %0d to %0d, SGL reads (entry+count):%s", bb.offset,
                 bb.walk_expected, bb.last_entry, reads);
      end
    end
    $display("sgl: exchange %0d of %0d entries took %0d SGL reads in %0d bursts", l, model.ex[l].seg.size(), sgl_total, model.ex[l].bursts);
    if (model.ex[l].bursts != 8 || model.ex[l].open) fail("long SGL: exchange did not run to its data length");
    if (fail_count == 0) passed("R3_walk_position_written_back");
    if (near[0].hit_read == null || near[1].hit_read == null || near[2].hit_read == null ||
        !(near[0].hit_read.first_beat_cycle < near[1].hit_read.first_beat_cycle &&
          near[1].hit_read.first_beat_cycle < near[2].hit_read.first_beat_cycle)) begin
      fail("bench: the three parts of the shared line did not land last part first");
    end else if (near[0].hit_read.rel != 1008 || near[1].hit_read.rel != 1000 || near[2].hit_read.rel != 512) begin
      fail("bench: the reads of the shared line are not the ones of case 1");
    end

    // the line at offset 3008 lands first part, last part, middle part
    if (m1_first.hit_read == null || m1_middle.hit_read == null || m1_last.hit_read == null) begin
      fail("bench: the reads of the line at offset 3008 were not seen");
    end else if (m1_first.hit_read.rel != 3006 || m1_middle.hit_read.rel != 3023 || m1_last.hit_read.rel != 3026) begin
      fail("bench: the reads of the line at offset 3008 are not the three of its parts");
    end else if (!(m1_first.hit_read.first_beat_cycle < m1_last.hit_read.first_beat_cycle &&
                   m1_last.hit_read.first_beat_cycle < m1_middle.hit_read.first_beat_cycle)) begin
      fail("bench: the parts of the line at offset 3008 did not land first, last, middle");
    end
    if (fail_count == 0) begin
      passed("M1_three_parts_first_last_middle");
      passed("case1_three_part_line");
      passed("R8_second_part_first");
      passed("short_segments");
    end

    // case 2, burst b takes the walker record of burst a between its last two parts
    reg_write_word(REG_BB_CREDIT + 12, 32'h0);
    credit_auto[3] = 0;
    for (int i = 0; i < SLOTS - 1; i++) begin
      int xid = 200 + i;
      ptr = build_sgl(0, xid, 8192, SEG_ALIGNED);
      push_record(xid, make_record(ptr, 8192, 16, 0, 24'h333300 + i, 3));
    end
    x = data_window(0, a) + 64'h1_0000;
    y = data_window(0, a) + 64'h2_0000;
    addrs = '{x, y};
    lens = '{3048, 200};
    ptr = write_sgl(sgl_window(0, a), addrs, lens);
    r1 = add_rule(READ_DATA, 0, a, 2560, 0, 60, -1);
    r1.block_after = 1;
    r2 = add_rule(READ_DATA, 0, a, 3048, 0, 1500, -1);
    push_record(a, make_record(ptr, 3248, 8, 0, 24'hAAAAAA, 0));
    ptr = build_sgl(0, b, 2048, SEG_ALIGNED);
    push_record(b, make_record(ptr, 2048, 0, 0, 24'hBBBBBB, 0));
    wait_ctx_sent(40000);
    push_xrdy(b, 16'hBB00, 0, 2048);
    begin
      int waited = 0;
      while ((model.ex[b].cur == null || !model.ex[b].cur.done) && waited < 60000) begin
        @(posedge clk);
        waited++;
      end
    end
    burst_b = model.ex[b].cur;
    if (burst_b == null || !burst_b.done) fail("case 2: burst b did not finish");
    else if (r1.hit_read == null || r2.hit_read == null) fail("bench: case 2 reads not seen");
    else begin
      $display("case 2: R1 landed at %0d, R2 issued at %0d, b's first read at %0d, R2 landed at %0d", r1.hit_read.last_beat_cycle,
               r2.hit_read.issue_cycle, burst_b.first_read_cycle, r2.hit_read.first_beat_cycle);
      if (!(r1.hit_read.last_beat_cycle < r2.hit_read.issue_cycle && r2.hit_read.issue_cycle <= burst_b.first_read_cycle &&
            burst_b.first_read_cycle < r2.hit_read.first_beat_cycle)) fail("bench: case 2 order of R1, b and R2 not arranged");
      if (r1.hit_read.rel != 2560 || r1.hit_read.len != 488 || r2.hit_read.rel != 3048) fail($sformatf("bench: case 2 reads are not R1 and R2 (offset %0d length %0d, offset %0d length %0d)",
                                                                                                   r1.hit_read.rel, r1.hit_read.len, r2.hit_read.rel, r2.hit_read.len));
      if (r2.hit_read.len != 200) $display("case 2: the read holding the second part of the shared line has %0d bytes, not 200 (see the cut-point check)", r2.hit_read.len);
    end
    reg_write_word(REG_BB_CREDIT + 12, 32'd200);
    credit_auto[3] = 1;
    wait_quiet("case 2 fillers", 150000);
    if (fail_count == 0) passed("case2_walker_record_taken_between_parts");

    // a record for an active exchange, then a reused xid with a new list
    ptr = build_sgl(0, v, 12288, SEG_UNALIGNED);
    void'(add_rule(READ_SGL, 0, v, 0, 1, 2500, -1));
    push_record(v, make_record(ptr, 12288, 4, 8, 24'h565656, 1));
    wait_ctx_sent();
    wait_cycles(600);
    ptr = build_sgl(1, v, 8192, SEG_ALIGNED);
    push_record(v, make_record(ptr, 8192, 4, 8, 24'h575757, 1));
    wait_ctx_sent();
    wait_quiet("record against an active burst");
    wait_cycles(20);
    push_xrdy(v, 16'h5600, 2048, 4096);
    wait_quiet("second burst on the old list");
    wait_cycles(20);
    push_record(v, make_record(ptr, 8192, 4, 8, 24'h575757, 1));
    wait_ctx_sent();
    wait_quiet("first burst on the new list");
    wait_cycles(20);
    push_xrdy(v, 16'h5601, 2048, 4096);
    wait_quiet("second burst on the new list");
    if (model.ex[v].gen != 1 || model.ex[v].bursts != 2) fail("xid reuse: the new record did not take effect");
    wait_log_count(1, "record for an active exchange");
    check_log("record for an active exchange");
    check_counters("sgl");
    if (fail_count == 0) begin
      passed("R9_record_for_active_exchange_discarded");
      passed("R9_xid_reuse_with_new_sgl");
    end

    // P2 and P3: three parts of one line landing in consecutive completions, in every order
    cpl_gap_pct = 0;
    rd_stall_pct = 0;
    frame_stall_pct = 0;
    host_jitter = 0;
    host_latency = 40;
    host_in_order = 1;
    for (int k = 0; k < 12; k++) begin
      int xid = 640 + k;
      int gap = 1 + k / 6;
      int orders[6][3] = '{'{0, 1, 2}, '{1, 0, 2}, '{0, 2, 1}, '{2, 0, 1}, '{1, 2, 0}, '{2, 1, 0}};
      longint unsigned base = data_window(0, xid);
      int shift = (k % 2) ? 5 : 0;
      int waited = 0;
      host_rule_c part[3];
      burst_c b;
      string name = $sformatf("line of three parts landing in order %0d %0d %0d, gap %0d", orders[k % 6][0], orders[k % 6][1],
                              orders[k % 6][2], gap);
      addrs = '{base + 64'h1000 + shift, base + 64'h2000 + 12 + shift, base + 64'h3000 + 21 + shift};
      lens = '{12, 9, 43};
      ptr = write_sgl(sgl_window(0, xid), addrs, lens);
      part[0] = add_rule(READ_DATA, 0, xid, 0, 0, 1000000, -1);
      part[1] = add_rule(READ_DATA, 0, xid, 12, 0, 1000000, -1);
      part[2] = add_rule(READ_DATA, 0, xid, 21, 0, 1000000, -1);
      push_record(xid, make_record(ptr, 64, 1, 0, 24'h500000 + k, 2));
      wait_ctx_sent();
      while (!(part[0].hit_read != null && part[1].hit_read != null && part[2].hit_read != null) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 5000) begin
        fail($sformatf("bench: %s, the three reads not issued", name));
        return;
      end
      for (int j = 0; j < 3; j++) part[orders[k % 6][j]].hit_read.due_cycle = cycle + 4 + gap * j;
      b = model.ex[xid].cur;
      wait_quiet(name);
      if (!b.done || b.next_frame != 1) fail($sformatf("%s: burst done %0d with %0d frames", name, b.done, b.next_frame));
      for (int j = 0; j < 2; j++) begin
        read_c early = part[orders[k % 6][j]].hit_read;
        read_c late = part[orders[k % 6][j + 1]].hit_read;
        if (late.first_beat_cycle <= early.last_beat_cycle) fail($sformatf("bench: %s, parts landed out of the arranged order", name));
      end
      $display("%s: parts landed at %0d, %0d and %0d", name, part[0].hit_read.first_beat_cycle, part[1].hit_read.first_beat_cycle,
               part[2].hit_read.first_beat_cycle);
    end
    host_in_order = 0;
    check_counters("parts of one line");
    if (fail_count == 0) passed("P2_P3_parts_of_one_line_back_to_back");

    walk_positions_back_to_back();
  endtask

  // Every burst is one beat read after a one-beat SGL read, and the SGL completions are held and then returned
  // together, so that the last reads of many bursts are issued a few cycles apart. The next burst of each exchange
  // must start its SGL read at the walk position that its previous burst left.
  task automatic walk_positions_back_to_back();
    int xids[$];
    int waited = 0;
    longint unsigned addrs[$];
    int unsigned lens[$];
    longint unsigned ptr;
    host_latency = 40;
    host_jitter = 0;
    host_in_order = 0;
    cpl_gap_pct = 0;
    rd_stall_pct = 0;
    frame_stall_pct = 0;
    for (int i = 0; i < SLOTS; i++) begin
      int xid = 680 + i;
      longint unsigned base = data_window(0, xid) + 64'h6000 + 64 * i;
      addrs = '{base, base + 64'h800, base + 64'h1000};
      lens = '{32, 32, 32};
      // the list sits 32 bytes before the end of a 512-byte block, so that an SGL read is one beat
      ptr = write_sgl(sgl_window(0, xid) + 480, addrs, lens);
      push_record(xid, make_record(ptr, 96, 0, 0, 24'h680000 + i, i % 4));
      xids.push_back(xid);
    end
    wait_ctx_sent();

    for (int round = 0; round < 3; round++) begin
      host_hold = 1;
      foreach (xids[i]) push_xrdy(xids[i], 16'h6800 + 16 * round + i, 32 * round, 32);
      wait_xrdy_sent();
      waited = 0;
      while (host_pending.size() < SLOTS && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (host_pending.size() < SLOTS) fail($sformatf("walk positions: %0d of %0d SGL reads issued in round %0d", host_pending.size(), SLOTS, round));
      host_hold = 0;
      wait_quiet($sformatf("walk positions, round %0d", round));
      foreach (xids[i]) begin
        burst_c b = model.ex[xids[i]].cur;
        if (b == null || !b.done || b.aborted || b.offset != 32 * round)
          fail($sformatf("walk positions: burst of exchange %0d in round %0d not sent", xids[i], round));
      end
    end
    check_log("walk positions");
    check_counters("walk positions");
    if (fail_count == 0) passed("walk_position_of_back_to_back_last_reads");
  endtask

  // SGL reads against the block of the last needed entry

  // a transfer-ready or record due at a set cycle, kept in order of due cycles
  task automatic xrdy_at(input longint unsigned due, input int xid, input bit [15:0] rx_id, input bit [31:0] offset,
                         input bit [31:0] length);
    xrdy_item_t x;
    int at = xrdy_later.size();
    x.due = due;
    x.xid = xid;
    x.rx_id = rx_id;
    x.offset = offset;
    x.length = length;
    while (at > 0 && xrdy_later[at - 1].due > due) at--;
    xrdy_later.insert(at, x);
  endtask

  task automatic record_at(input longint unsigned due, input int xid, input bit [127:0] record);
    ctx_item_t c;
    int at = ctx_later.size();
    c.due = due;
    c.xid = xid;
    c.record = record;
    while (at > 0 && ctx_later[at - 1].due > due) at--;
    ctx_later.insert(at, c);
  endtask

  task automatic test_sgl_block();
    int xids[$];
    longint unsigned cuts[int][$];
    longint unsigned base;
    longint unsigned ptr;
    longint unsigned addrs[$];
    int unsigned lens[$];
    host_latency = 200;
    host_jitter = 100;
    start_run(1000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    sgl_fence = 1;

    // five entries from 352 bytes into a block, so that entries 0 to 9 share it, in two bursts
    base = data_window(0, 10);
    addrs = '{base + 64'h1_0000, base + 64'h2_0000 + 3, base + 64'h3_0000 + 64'h40, base + 64'h4_0000 + 17, base + 64'h5_0000};
    lens = '{688, 2, 5813, 13, 3484};
    ptr = write_sgl(sgl_window(0, 10) + 64'h1000 + 352, addrs, lens);
    push_record(10, make_record(ptr, 10000, 0, 0, 24'h0A0A0A, 1));
    xids.push_back(10);
    cuts[10] = '{0, 5024, 10000};

    // lists of 1 to 24 entries at any entry of a block, in one to three bursts
    for (int k = 0; k < 24; k++) begin
      int xid = 20 + k;
      int n = rng.range(1, 24);
      int bursts = rng.range(1, 3);
      longint unsigned total = 0;
      addrs.delete();
      lens.delete();
      for (int i = 0; i < n; i++) begin
        int unsigned len = rng.percent(30) ? rng.range(1, 48) : rng.range(48, 2500);
        addrs.push_back(data_window(0, xid) + 64'h1_0000 * (i + 1) + rng.below(512));
        lens.push_back(len);
        total += len;
      end
      ptr = write_sgl(sgl_window(0, xid) + 64'h1000 + 16 * rng.below(32), addrs, lens);
      push_record(xid, make_record(ptr, total, 0, 0, 24'h200000 + k, k % 4));
      xids.push_back(xid);
      cuts[xid].push_back(0);
      for (int j = 1; j < bursts; j++) begin
        longint unsigned cut = cuts[xid][j - 1] + rng.range(1, (total - cuts[xid][j - 1]) / 2 + 1);
        if (cut < total) cuts[xid].push_back(cut);
      end
      cuts[xid].push_back(total);
    end
    wait_ctx_sent();
    for (int step = 0; step < 3; step++) begin
      foreach (xids[i]) begin
        int xid = xids[i];
        if (cuts[xid].size() > step + 1) push_xrdy(xid, 16'h1000 + 16 * step + i, cuts[xid][step], cuts[xid][step + 1] - cuts[xid][step]);
      end
      wait_quiet($sformatf("SGL block, bursts %0d", step), 40000);
      if (!engine_idle()) return;
      wait_cycles(20);
    end
    check_log("SGL block");

    // 8,192 entries, most of zero length, so that the second burst walks the list's last block
    host_latency = 30;
    host_jitter = 0;
    for (int v = 0; v < 2; v++) begin
      int xid = 60 + v;
      longint unsigned list = sgl_window(0, xid) + 64'h1000 + (v ? 352 : 0);
      longint unsigned total = 0;
      longint unsigned first_length = 0;
      burst_c last_burst;
      base = data_window(0, xid) + 64'h1_0000;
      for (int i = 0; i < 8192; i++) begin
        int unsigned len = (i < 4 || i >= 8180) ? rng.range(20, 100) : 0;
        model.mem.write_entry(list + 16 * i, base + 64'h200 * i, len, rng.next64());
        total += len;
        if (i <= 8181) first_length = total;
      end
      push_record(xid, make_record(list, total, 0, 0, 24'h600000 + v, v));
      wait_ctx_sent();
      push_xrdy(xid, 16'h6000 + v, 0, first_length);
      wait_quiet($sformatf("8,192 entries, first burst, list %0d bytes into a block", v ? 352 : 0), 150000);
      if (!engine_idle()) return;
      wait_cycles(20);
      push_xrdy(xid, 16'h6010 + v, first_length, total - first_length);
      wait_quiet($sformatf("8,192 entries, last burst, list %0d bytes into a block", v ? 352 : 0), 40000);
      if (!engine_idle()) return;
      wait_cycles(20);
      last_burst = model.ex[xid].cur;
      begin
        string reads = "";
        foreach (last_burst.sgl_first[k]) reads = {reads, $sformatf(" %0d+%0d", last_burst.sgl_first[k], last_burst.sgl_entries[k])};
        $display("SGL block: exchange %0d, last burst needs entries %0d to %0d of %0d, may read to %0d, SGL reads (entry+count):%s",
                 xid, last_burst.walk_expected, last_burst.last_entry, model.ex[xid].seg.size(), model.ex[xid].readable_last, reads);
      end
      if (last_burst.offset != first_length || !last_burst.done || last_burst.aborted)
        fail($sformatf("8,192 entries: the last burst of exchange %0d was not sent whole", xid));
    end
    $display("SGL block: %0d SGL reads answered with an error for reaching past the readable list", fenced_reads);
    check_log("SGL block, 8,192 entries");
    check_counters("SGL block");
    if (fail_count == 0) passed("sgl_reads_within_block_of_last_needed_entry");
  endtask

  // an SGL completion that lands after its burst gave up the slot

  localparam int LATE_ERROR_AFTER_END = 0;
  localparam int LATE_DATA_AFTER_END = 1;
  localparam int LATE_ERROR_BEFORE_END = 2;

  task automatic test_late_sgl();
    string kinds[3] = '{"error after the burst's end", "good data after the burst's end", "error before the burst's end"};
    int delays[3] = '{1000, 300, 40};
    int cases = 0;
    int arranged = 0;
    longint unsigned ptr;
    host_latency = 40;
    start_run(1000);
    for (int p = 0; p < 3; p++) credit_auto[p] = 1;

    // every other slot is held by a burst of port 3, which has no credit
    reg_write_word(REG_BB_CREDIT + 12, 32'h0);
    credit_auto[3] = 0;
    for (int i = 0; i < SLOTS - 1; i++) begin
      ptr = build_sgl(0, 800 + i, 8192, SEG_ALIGNED);
      push_record(800 + i, make_record(ptr, 8192, 16, 0, 24'h3F0000 + i, 3));
    end
    wait_ctx_sent(40000);
    begin
      int quiet = 0;
      int waited = 0;
      while (quiet < 300 && waited < 40000) begin
        @(posedge clk);
        waited++;
        quiet = host_idle() ? quiet + 1 : 0;
      end
    end
    expect_reg(REG_STATUS, 32'h0000_3F00, (SLOTS - 1) << 8, "every slot but one held by port 3");

    for (int layout = 0; layout < 2; layout++) begin
    for (int kind = 0; kind < 3; kind++) begin
      foreach (delays[j]) begin
        int v = 300 + 2 * cases;
        int n = v + 1;
        int waited = 0;
        longint unsigned total = 0;
        longint unsigned base = data_window(0, v) + 64'h1000;
        longint unsigned addrs[$];
        int unsigned lens[$];
        longint unsigned held_at;
        longint unsigned length = 0;
        host_rule_c held;
        host_rule_c last_data = null;
        burst_c victim;
        burst_c next;
        string name = $sformatf("late SGL, %s, %s, %0d cycles", layout ? "list at a block start" : "list 48 bytes before a block end",
                                kinds[kind], delays[j]);

        // Entries of 32 to 64 bytes. From 48 bytes before a block end a 64-byte burst needs the first two, and the
        // further read starts a new block. From a block start a burst needs the first nine, and the further read,
        // issued as the walker's descriptors run low, stays in the block.
        while (total < 3000) begin
          int unsigned len = lens.size() == 0 ? rng.range(32, 63) : rng.range(32, 64);
          if (total + len > 3000) len = 3000 - total;
          addrs.push_back(base + 64'h100 * lens.size());
          lens.push_back(len);
          total += len;
          if (lens.size() == (layout ? 9 : 2)) length = layout ? total : 64;
        end
        ptr = write_sgl(sgl_window(0, v) + 64'h1000 - (layout ? 0 : 48), addrs, lens);
        held = add_rule(READ_SGL, 0, v, 0, 2, 1000000, kind == LATE_DATA_AFTER_END ? -1 : 0);
        if (kind == LATE_ERROR_BEFORE_END) last_data = add_rule(READ_DATA, 0, v, length - 1, 0, 1000000, -1);
        push_record(v, make_record(ptr, 3000, 0, 0, 24'h6A0000 + cases, 1));
        push_record(n, make_record(build_sgl(0, n, 2048, SEG_ALIGNED), 2048, 0, 0, 24'h6B0000 + cases, 1));
        wait_ctx_sent();
        push_xrdy(v, 16'h3000 + cases, 0, length);
        wait_xrdy_sent();
        victim = model.ex[v].cur;
        while (!victim.first_read_seen && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        push_xrdy(n, 16'h3100 + cases, 0, 2048);
        wait_xrdy_sent();
        next = model.ex[n].cur;

        // the further SGL read is held while the burst ends, or while its last data read is held too
        waited = 0;
        while (waited < 20000 && !(kind == LATE_ERROR_BEFORE_END ?
               (last_data.hit_read != null && victim.next_read_rel == length && victim.reads_outstanding == (held.hit_read != null) + 1 &&
                host_current == null) : victim.done)) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 20000) begin
          fail($sformatf("bench: %s, exchange %0d's burst did not reach its end or its last data", name, v));
          return;
        end
        cases++;
        if (held.hit_read == null) begin
          $display("%s: exchange %0d issued no SGL read past the entries its burst needs, so none was held", name, v);
        end else begin
          arranged++;
          wait_cycles(delays[j]);
          held.hit_read.due_cycle = cycle;
          waited = 0;
          while (held.hit_read.last_beat_cycle == 0 && waited < 1000) begin
            @(posedge clk);
            waited++;
          end
          held_at = held.hit_read.last_beat_cycle;
          $display("%s: exchange %0d's SGL read of entries %0d to %0d issued at %0d, its burst's first data read at %0d, landed at %0d",
                   name, v, (held.hit_read.addr - model.ex[v].sgl_ptr) / 16, (held.hit_read.addr + held.hit_read.len - model.ex[v].sgl_ptr) / 16 - 1,
                   held.hit_read.issue_cycle, victim.first_data_cycle, held_at);
        end
        if (last_data != null) begin
          wait_cycles(100);
          last_data.hit_read.due_cycle = cycle;
        end

        // the next burst in the slot goes on, and the error is charged to its own exchange
        waited = 0;
        while (!(next.done && victim.done) && waited < 8000) begin
          @(posedge clk);
          waited++;
        end
        if (!next.done || next.aborted || next.next_frame != next.frames)
          fail($sformatf("%s: exchange %0d's burst in the same slot was not sent (done %0d, aborted %0d, %0d of %0d frames)", name, n,
                         next.done, next.aborted, next.next_frame, next.frames));
        if (kind == LATE_ERROR_BEFORE_END && held.hit_read != null && !victim.aborted)
          fail($sformatf("%s: exchange %0d's burst was not aborted by the error on its SGL read", name, v));
        if (kind != LATE_ERROR_BEFORE_END && (!victim.done || victim.aborted))
          fail($sformatf("%s: exchange %0d's burst was not sent whole", name, v));
        wait_cycles(20);
        check_log(name);
      end
    end
    end
    $display("late SGL: %0d of %0d cases held an SGL read past the burst's end or its last data", arranged, cases);

    reg_write_word(REG_BB_CREDIT + 12, 32'd100);
    credit_auto[3] = 1;
    wait_quiet("late SGL", 20000);
    check_log("late SGL");
    check_counters("late SGL");
    if (arranged == 0) $display("late SGL: no SGL read was out after its burst's last data read, so only the next bursts were checked");
    if (fail_count == 0 && arranged > 0) passed("late_sgl_completion_charged_to_its_own_burst");
    if (fail_count == 0) passed("next_burst_in_slot_after_sgl_read");
  endtask

  // burst ends close together, each followed by its exchange's next transfer-ready or record

  task automatic test_end_row();
    int gaps_xrdy[$];
    int gaps_record[$];
    longint unsigned ptr;
    host_latency = 60;
    start_run(-1);
    for (int round = 0; round < 4; round++) begin
      int xids[$];
      int unsigned first_len[int];
      int unsigned second_len[int];
      burst_c first[int];
      bit by_xrdy[int];
      bit scheduled[int];
      int ended = 0;
      int quiet = 0;
      int waited = 0;

      // SLOTS one-beat bursts on four ports, every port at zero credit
      for (int p = 0; p < 4; p++) reg_write_word(REG_BB_CREDIT + 4 * p, 32'h0);
      for (int i = 0; i < SLOTS; i++) begin
        int xid = 400 + SLOTS * round + i;
        first_len[xid] = rng.range(1, 32);
        second_len[xid] = rng.range(1, 64);
        ptr = build_sgl(0, xid, first_len[xid] + second_len[xid], SEG_UNALIGNED);
        push_record(xid, make_record(ptr, first_len[xid] + second_len[xid], 0, 0, 24'h400000 + xid, i % 4));
        by_xrdy[xid] = ((i + 5 * round) % SLOTS) < 12;
        xids.push_back(xid);
      end
      wait_ctx_sent();
      foreach (xids[i]) push_xrdy(xids[i], 16'h4000 + xids[i], 0, first_len[xids[i]]);
      wait_xrdy_sent();
      foreach (xids[i]) first[xids[i]] = model.ex[xids[i]].cur;
      while (quiet < 100 && waited < 20000) begin
        @(posedge clk);
        waited++;
        quiet = host_idle() ? quiet + 1 : 0;
        foreach (xids[i]) if (!first[xids[i]].first_read_seen || first[xids[i]].next_read_rel != first_len[xids[i]]) quiet = 0;
      end
      if (quiet < 100) begin
        fail($sformatf("bench: end row, round %0d, the bursts did not read their data", round));
        return;
      end
      expect_reg(REG_STATUS, 32'h0000_3F00, SLOTS << 8, $sformatf("end row, round %0d, every slot waits for credit", round));

      // credit on every port at once, exactly enough for the round's two frames of each exchange
      for (int i = 0; i < SLOTS; i++) begin
        credit_due[i % 4].push_back(cycle);
        credit_due[i % 4].push_back(cycle);
      end

      // the next transfer-ready or record of each exchange, 17 to 17 + 2 x SLOTS cycles after its burst's last beat
      waited = 0;
      while (ended < SLOTS && waited < 5000) begin
        @(posedge clk);
        waited++;
        foreach (xids[i]) begin
          int xid = xids[i];
          longint unsigned due;
          if (scheduled.exists(xid) || !first[xid].done) continue;
          scheduled[xid] = 1;
          ended++;
          due = first[xid].end_cycle + 15 + rng.range(1, 2 * SLOTS + 1);
          if (by_xrdy[xid]) begin
            xrdy_at(due, xid, 16'h4100 + xid, first_len[xid], second_len[xid]);
          end else begin
            int unsigned len = rng.range(1, 32);
            ptr = build_sgl(1, xid, len, SEG_UNALIGNED);
            record_at(due, xid, make_record(ptr, len, 1, 0, 24'h410000 + xid, i % 4));
          end
        end
      end
      if (ended < SLOTS) fail($sformatf("end row, round %0d: %0d of %0d first bursts ended", round, ended, SLOTS));

      // each of them must pass and be sent
      waited = 0;
      while (waited < 5000) begin
        bit all_sent = 1;
        @(posedge clk);
        waited++;
        foreach (xids[i]) begin
          burst_c b = model.ex[xids[i]].cur;
          if (b == first[xids[i]] || !b.done) all_sent = 0;
        end
        if (all_sent && ctx_later.size() == 0 && xrdy_later.size() == 0) break;
      end
      foreach (xids[i]) begin
        int xid = xids[i];
        burst_c b = model.ex[xid].cur;
        int gap = int'(b.create_cycle - first[xid].end_cycle);
        if (b == first[xid]) begin
          fail($sformatf("end row, round %0d: exchange %0d took no %s after its burst", round, xid, by_xrdy[xid] ? "transfer-ready" : "record"));
        end else if (by_xrdy[xid]) begin
          gaps_xrdy.push_back(gap);
          if (!b.done) fail($sformatf("end row, round %0d: transfer-ready of exchange %0d at offset %0d, accepted %0d cycles after the last beat of its burst, was not sent",
                                      round, xid, b.offset, gap));
        end else begin
          gaps_record.push_back(gap);
          if (!b.done) fail($sformatf("end row, round %0d: record for exchange %0d, accepted %0d cycles after the last beat of its burst, did not send its first burst",
                                      round, xid, gap));
        end
      end
      check_log($sformatf("end row, round %0d", round));
    end
    gaps_xrdy.sort();
    gaps_record.sort();
    if (gaps_xrdy.size() > 0 && gaps_record.size() > 0)
      $display("end row: %0d transfer-readies accepted %0d to %0d cycles and %0d records %0d to %0d cycles after their burst's last beat",
               gaps_xrdy.size(), gaps_xrdy[0], gaps_xrdy[$], gaps_record.size(), gaps_record[0], gaps_record[$]);
    wait_quiet("end row", 20000);
    check_counters("end row");
    if (fail_count == 0) passed("burst_ends_in_a_row_then_next_burst");
  endtask

  // frame rate on full frames

  task automatic test_long_frames();
    int widest = 0;
    int widest_at = 0;
    longint unsigned t0;
    longint unsigned t1;
    host_latency = 200;
    start_run(255);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    frame_hold = 1;
    for (int i = 0; i < SLOTS; i++) begin
      int xid = 100 + 7 * i;
      longint unsigned ptr = build_sgl(0, xid, FRAME_BYTES, SEG_ALIGNED);
      push_record(xid, make_record(ptr, FRAME_BYTES, 4, 0, rng.below(1 << 24), i % 4));
    end
    wait_ctx_sent();
    wait_drain();
    begin
      int quiet = 0;
      int waited = 0;
      while (quiet < 200 && waited < 40000) begin
        @(posedge clk);
        waited++;
        quiet = (host_idle() && model.live.size() == SLOTS) ? quiet + 1 : 0;
        foreach (model.live[i]) if (!model.live[i].first_read_seen || model.live[i].next_read_rel != FRAME_BYTES) quiet = 0;
      end
      if (quiet < 200) fail("bench: long frames, the frames' data did not land");
    end
    if (model.sof_cycles.size() != 0) fail("long frames: a frame left while port_frame_ready was low");
    frame_hold = 0;
    wait_quiet("long frames");
    if (model.sof_cycles.size() != SLOTS) begin
      fail($sformatf("long frames: %0d frames, expected %0d", model.sof_cycles.size(), SLOTS));
      return;
    end
    t0 = model.sof_cycles[0];
    t1 = model.sof_cycles[SLOTS - 1];
    for (int i = 1; i < SLOTS; i++) begin
      if (model.sof_cycles[i] - model.sof_cycles[i - 1] > widest) begin
        widest = model.sof_cycles[i] - model.sof_cycles[i - 1];
        widest_at = i;
      end
    end
    $display("long frames: %0d frames from cycle %0d to %0d, widest gap %0d cycles before frame %0d", SLOTS, t0, t1, widest, widest_at);
    $display("FIGURE long_frame_interval_cycles %0.2f", real'(t1 - t0) / (SLOTS - 1));
    if (widest > LONG_FRAME_CYCLES) fail($sformatf("long frames: frames %0d and %0d start %0d cycles apart, more than %0.2f",
                                                   widest_at - 1, widest_at, widest, LONG_FRAME_CYCLES));
    check_log("long frames");
    check_counters("long frames");
    if (fail_count == 0) passed("long_frames_one_beat_a_cycle");
  endtask

  // completions on tags that are not outstanding

  task automatic test_stray_cpl();
    bit landed[int];
    longint unsigned ptr;
    host_latency = 40;
    start_run(1000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    wait_drain();

    // a one-frame burst of three reads, and a stray beat on the tag of the last to land, 1 to 6 cycles after it
    for (int k = 0; k < 24; k++) begin
      int xid = 200 + k;
      int last = rng.below(3);
      int waited = 0;
      int landing;
      longint unsigned base = data_window(0, xid) + 64'h1000;
      longint unsigned addrs[$];
      int unsigned lens[$];
      longint unsigned rel = 0;
      host_rule_c part[3];
      burst_c b;
      string name;
      addrs = '{base + rng.below(64), base + 64'h1000 + rng.below(64), base + 64'h2000 + rng.below(64)};
      lens = '{rng.range(1, 400), rng.range(1, 400), rng.range(1, 400)};
      ptr = write_sgl(sgl_window(0, xid), addrs, lens);
      for (int j = 0; j < 3; j++) begin
        part[j] = add_rule(READ_DATA, 0, xid, rel, 0, 1000000, -1);
        rel += lens[j];
      end
      push_record(xid, make_record(ptr, rel, 4, 0, 24'h700000 + k, k % 4));
      wait_ctx_sent();
      while (!(part[0].hit_read != null && part[1].hit_read != null && part[2].hit_read != null) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 5000) begin
        fail($sformatf("bench: stray completion %0d, the three reads not issued", k));
        return;
      end
      b = model.ex[xid].cur;
      stray_read = null;
      stray_delay = 1 + k % 6;
      stray_after = part[last].hit_read;
      for (int j = 0; j < 3; j++) part[j].hit_read.due_cycle = cycle + (j == last ? 30 : 4 + 4 * j);
      waited = 0;
      while (!(stray_read != null && stray_read.first_beat_cycle != 0) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (stray_read == null || stray_read.first_beat_cycle == 0) begin
        fail($sformatf("bench: stray completion %0d not accepted", k));
        return;
      end
      landing = int'(stray_read.first_beat_cycle - part[last].hit_read.last_beat_cycle);
      landed[landing] = 1;
      name = $sformatf("stray completion on tag %0d, %0d cycles after the last beat of its read", stray_read.tag, landing);
      waited = 0;
      while (!b.done && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (!b.done) fail($sformatf("%s: exchange %0d's frame was not sent", name, xid));
      $display("%s: exchange %0d's frame %s", name, xid, b.done ? "sent" : "not sent");
      wait_cycles(20);
      check_log(name);
    end
    for (int d = 1; d <= 3; d++) if (!landed.exists(d)) fail($sformatf("bench: no stray completion landed %0d cycles after its read's last beat", d));

    // a stray beat on the tag of a read that waits for host_rd_ready
    for (int k = 0; k < 12; k++) begin
      int xid = 240 + k;
      int unsigned len = rng.range(100, 4000);
      int waited = 0;
      int tag;
      read_c stray;
      burst_c b;
      string name;
      wait_quiet("before a stray completion on a waiting read", 20000);
      ptr = build_sgl(0, xid, len, SEG_UNALIGNED);
      rd_hold = 1;
      push_record(xid, make_record(ptr, len, 8, 0, 24'h710000 + k, k % 4));
      wait_ctx_sent();
      while (!(host_rd_valid && rd_valid_q) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!host_rd_valid) begin
        fail($sformatf("bench: stray completion on a waiting read %0d, no read presented", k));
        rd_hold = 0;
        return;
      end
      tag = host_rd_tag;
      name = $sformatf("stray completion on tag %0d while its read waits, host_rd_ready %0d cycles later", tag, 3 * (k % 4));
      stray = stray_completion(tag, cycle);
      waited = 0;
      while (stray.first_beat_cycle == 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(3 * (k % 4));
      rd_hold = 0;
      b = model.ex[xid].cur;
      waited = 0;
      while (!b.done && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!b.done || b.aborted || b.next_frame != b.frames) fail($sformatf("%s: exchange %0d's burst not sent whole (%0d of %0d frames)", name, xid, b.next_frame, b.frames));
      wait_quiet(name, 20000);
      check_log(name);
      if (fail_count != 0) return;
    end
    check_counters("stray completions");
    if (fail_count == 0) passed("violation_code_10_stray_completion");
  endtask

  // registers

  // an access whose request rises in the first reg_clk cycle after reg_rst_n rises
  task automatic reg_reset_then_access(input int cycles, input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                       output bit [31:0] rdata);
    int waited = 0;
    @(posedge reg_clk);
    reg_in_reset = 1'b1;
    reg_reset_fall = reg_cycle;
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (cycles - 1) @(posedge reg_clk);

    // the cut access has let go of the port by now
    wait (!reg_busy);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_addr <= addr;
    reg_write <= write;
    reg_wdata <= wdata;
    @(posedge reg_clk);
    reg_reset_rise = reg_cycle + 1;
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_req <= 1'b1;
    @(posedge reg_clk);
    reg_in_reset = 1'b0;
    reg_quiet = 1'b0;
    while (!reg_ack && waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!reg_ack) fail($sformatf("access to 0x%03h in the first cycle after reg_rst_n: no reg_ack", addr));
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    reg_busy = 1'b0;
    reg_quiet = 1'b1;
    reg_quiet_since = reg_cycle;
  endtask

  task automatic check_reset_values(input string name);
    bit [11:0] unmapped[7] = '{12'h00C, 12'h030, 12'h03C, 12'h060, 12'h100, 12'h7FC, 12'hFFC};
    wait_sweep();
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {name, " ID"});
    expect_reg(REG_CONTROL, 32'h0000_000F, 32'h0, {name, " CONTROL"});
    expect_reg(REG_STATUS, 32'h0001_3F01, 32'h1, {name, " STATUS"});
    for (int p = 0; p < 4; p++) begin
      expect_reg(REG_S_ID + 4 * p, 32'h00FF_FFFF, 32'h0, $sformatf("%s S_ID[%0d]", name, p));
      expect_reg(REG_BB_CREDIT + 4 * p, 32'h8000_FFFF, 32'h0, $sformatf("%s BB_CREDIT[%0d]", name, p));
    end
    expect_reg(REG_LOG_COUNT, 32'h8000_001F, 32'h0, {name, " LOG_COUNT"});
    expect_reg(REG_LOG_HEAD, 32'hF000_03FF, 32'h0, {name, " LOG_HEAD"});
    expect_reg(REG_LOG_OFFSET, 32'hFFFF_FFFF, 32'h0, {name, " LOG_OFFSET"});
    expect_reg(REG_FRAMES, 32'hFFFF_FFFF, 32'h0, {name, " FRAMES"});
    expect_reg(REG_READS, 32'hFFFF_FFFF, 32'h0, {name, " READS"});
    expect_reg(REG_SGL_READS, 32'hFFFF_FFFF, 32'h0, {name, " SGL_READS"});
    expect_reg(REG_CPL_ERRORS, 32'hFFFF_FFFF, 32'h0, {name, " CPL_ERRORS"});
    foreach (unmapped[i]) expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("%s unmapped 0x%03h", name, unmapped[i]));
    if (reg_irq) fail({name, ": reg_irq high with the log empty"});
  endtask

  task automatic test_registers();
    bit [31:0] word;
    bit [31:0] value;
    bit done;
    int length = 0;
    bit [11:0] unmapped[4] = '{12'h00C, 12'h030, 12'h060, 12'hFFC};
    clk_reset_request = 40;
    @(posedge clk);
    fork
      reg_reset(10);
    join_none
    wait (!clk_in_reset);
    wait (!reg_in_reset);
    wait_sweep();
    check_reset_values("after reset");
    if (fail_count == 0) passed("register_reset_values");

    // every writable register, with the bits around its fields
    reg_write_word(REG_CONTROL, 32'hFFFF_FFF5);
    expect_reg(REG_CONTROL, 32'h0000_000F, 32'h5, "CONTROL");
    reg_write_word(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h0000_000F, 32'h0, "CONTROL cleared");
    for (int p = 0; p < 4; p++) begin
      value = rng.next64();
      reg_write_word(REG_S_ID + 4 * p, value);
      expect_reg(REG_S_ID + 4 * p, 32'h00FF_FFFF, value, $sformatf("S_ID[%0d]", p));
      value = rng.next64();
      reg_write_word(REG_BB_CREDIT + 4 * p, value);
      expect_reg(REG_BB_CREDIT + 4 * p, 32'h8000_FFFF, {16'h8000, value[15:0]}, $sformatf("BB_CREDIT[%0d]", p));
    end
    reg_write_word(REG_LOG_COUNT, 32'hFFFF_FFFF);
    expect_reg(REG_LOG_COUNT, 32'h8000_001F, 32'h0, "LOG_COUNT write with an empty log");
    if (fail_count == 0) passed("register_read_write");

    // address bits 1:0 are ignored
    reg_write_word(REG_S_ID + 3, 32'h00A5_5A01);
    model.s_id[0] = 24'hA55A01;
    expect_reg(REG_S_ID + 1, 32'h00FF_FFFF, 32'h00A5_5A01, "S_ID[0] at a byte address");
    if (fail_count == 0) passed("register_address_low_bits_ignored");

    // read-only registers and unmapped addresses keep their contents
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_FRAMES, 32'h1234);
    reg_write_word(REG_READS, 32'h1234);
    reg_write_word(REG_LOG_HEAD, 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_reg(REG_STATUS, 32'h0001_3F01, 32'h1, "STATUS after a write");
    expect_reg(REG_FRAMES, 32'hFFFF_FFFF, 32'h0, "FRAMES after a write");
    expect_reg(REG_READS, 32'hFFFF_FFFF, 32'h0, "READS after a write");
    expect_reg(REG_LOG_HEAD, 32'hF000_03FF, 32'h0, "LOG_HEAD after a write");
    foreach (unmapped[i]) expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%03h after a write", unmapped[i]));
    expect_reg(REG_CONTROL, 32'h0000_000F, 32'h0, "CONTROL after writes elsewhere");
    for (int p = 0; p < 4; p++) expect_reg(REG_S_ID + 4 * p, 32'h00FF_FFFF, model.s_id[p], $sformatf("S_ID[%0d] after writes elsewhere", p));
    if (fail_count == 0) begin
      passed("register_read_only");
      passed("register_unmapped");
    end

    // entries for the pops below
    for (int i = 0; i < 15; i++) push_xrdy(1000 + i, i, 16 * i, 1);
    wait_xrdy_sent();
    wait_log_count(15, "entries for the reset sweep");
    expect_irq(1, "reg_irq with 15 entries");

    // length of one access, in reg_clk cycles from its start to the fall of reg_ack
    begin
      longint unsigned start = reg_cycle;
      reg_write_word(REG_S_ID + 8, 32'h0012_3456);
      length = int'(reg_cycle - start);
      $display("registers: a write takes %0d reg_clk cycles", length);
    end

    // reg_rst_n starting in each cycle of a write and of a pop
    for (int op = 0; op < 2; op++) begin
      for (int d = 0; d <= length + 2; d++) begin
        bit [31:0] old = model.s_id[2];
        bit [31:0] fresh = rng.next64() & 32'h00FF_FFFF;
        int entries_before = model.expected_log.size();
        bit [31:0] got;
        done = 0;
        fork
          begin
            bit [31:0] unused;
            reg_access(1'b1, op == 0 ? REG_S_ID + 8 : REG_LOG_POP, fresh, unused, done);
          end
          begin
            repeat (d) @(posedge reg_clk);
            reg_reset_then_access(REG_RESET_MIN, 1'b0, op == 0 ? REG_S_ID + 8 : REG_LOG_COUNT, 32'h0, got);
          end
        join
        if (op == 0) begin
          got &= 32'h00FF_FFFF;
          if (got != old && got != fresh) fail($sformatf("reg_rst_n at cycle %0d of a write: S_ID[2] is 0x%06h, neither 0x%06h nor 0x%06h",
                                                         d, got, old, fresh));
          if (done && got != fresh) fail($sformatf("reg_rst_n at cycle %0d: acknowledged write to S_ID[2] lost", d));
          model.s_id[2] = got;
        end else begin
          if (got[4:0] != entries_before && got[4:0] != entries_before - 1) fail($sformatf("reg_rst_n at cycle %0d of a pop: LOG_COUNT %0d, expected %0d or %0d",
                                                                          d, got[4:0], entries_before, entries_before - 1));
          if (done && got[4:0] != entries_before - 1) fail($sformatf("reg_rst_n at cycle %0d: acknowledged pop not done", d));
          if (got[4:0] == entries_before - 1) void'(model.expected_log.pop_front());
          if (model.expected_log.size() > 0) begin
            reg_read_word(REG_LOG_HEAD, word);
            if (word[31:28] != model.expected_log[0].code || word[9:0] != model.expected_log[0].id)
              fail($sformatf("reg_rst_n at cycle %0d of a pop: LOG_HEAD 0x%08h, expected exchange %0d", d, word, model.expected_log[0].id));
          end
        end
        expect_reg(REG_S_ID, 32'h00FF_FFFF, model.s_id[0], "S_ID[0] across reg_rst_n");
        expect_irq(model.expected_log.size() != 0, "reg_irq after reg_rst_n");
        if (model.expected_log.size() < 2) begin
          for (int i = 0; i < 8; i++) push_xrdy(1000 + i, i, 16 * i, 1);
          wait_xrdy_sent();
          wait_log_count(model.expected_log.size(), "refill");
        end
      end
    end
    if (fail_count == 0) begin
      passed("R6_reg_reset_in_every_cycle_of_an_access");
      passed("access_in_first_cycle_after_reg_reset");
      passed("reg_irq_low_in_reg_reset");
    end
    check_log("registers");
    check_counters("registers");
  endtask

  // clk reset

  // a read whose request rises in the first reg_clk cycle after rst_n rises
  task automatic access_after_clk_reset(input bit [11:0] addr, output bit [31:0] rdata);
    int waited = 0;
    wait (clk_in_reset);
    wait (!reg_busy);
    reg_busy = 1'b1;
    reg_quiet = 1'b0;
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_addr <= addr;
    reg_write <= 1'b0;
    wait (rst_n === 1'b1);
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_req <= 1'b1;
    @(posedge reg_clk);
    while (!reg_ack && waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!reg_ack) fail($sformatf("access to 0x%03h in the first cycle after rst_n: no reg_ack", addr));
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    reg_busy = 1'b0;
    reg_quiet = 1'b1;
    reg_quiet_since = reg_cycle;
  endtask

  // traffic on every port with host reads and credit returns in flight
  task automatic start_traffic(input int count, input int base_xid, input int gen);
    for (int i = 0; i < count; i++) begin
      int xid = base_xid + 53 * i;
      longint unsigned ptr = build_sgl(gen, xid, 16384, i % 2 ? SEG_UNALIGNED : SEG_ALIGNED);
      push_record(xid, make_record(ptr, 16384, 8, 0, rng.below(1 << 24), i % 4));
    end
    target_burst = 4096;
    target_on = 1;
  endtask

  task automatic wait_mid_frame(input int frames);
    int waited = 0;
    while (!(model.frames_count >= frames && model.in_frame && model.frame_beat >= 2 && model.frame_left >= 32 * (RESET_SLACK + 8) &&
             model.tags.size() > 0) && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 60000) fail("bench: no frame in progress with reads outstanding to reset into");
  endtask

  // checks that every completion of a read from before rst_n was taken within the drain
  task automatic check_stale_drained(input string name);
    int left = 0;
    wait_drain();
    foreach (host_pending[i]) if (host_pending[i].stale) left++;
    if (host_current != null && host_current.stale) left++;
    if (left != 0) fail($sformatf("%s: %0d completions of reads from before rst_n not accepted within the drain", name, left));
  endtask

  // rst_n starting at a chosen clk cycle relative to a write of S_ID[1]
  task automatic reset_against_write(input int offset, input string name);
    bit [31:0] fresh = rng.next64() & 32'h00FF_FFFF;
    bit [31:0] got;
    bit done = 0;
    longint unsigned ack_at;
    longint unsigned fall;
    longint unsigned rise;
    fork
      begin
        bit [31:0] unused;
        if (offset < 0) wait_cycles(-offset);
        reg_access(1'b1, REG_S_ID + 4, fresh, unused, done);
        ack_at = reg_ack_cycle;
      end
      begin
        if (offset >= 0) begin
          wait (reg_req);
          @(posedge clk);
          wait_cycles(offset);
        end
        clk_reset(CLK_RESET_MIN);
      end
    join
    fall = clk_reset_fall;
    rise = clk_reset_rise;
    reg_read_word(REG_S_ID + 4, got);
    got &= 32'h00FF_FFFF;
    if (!done) fail($sformatf("%s: write not acknowledged", name));
    else if (ack_at + 1 >= fall && ack_at < fall + 24) begin
      if (got != 0 && got != fresh) fail($sformatf("%s: S_ID[1] is 0x%06h, expected 0 or 0x%06h", name, got, fresh));
    end else if (ack_at < fall) begin
      if (got != 0) fail($sformatf("%s: write acknowledged before rst_n, S_ID[1] is 0x%06h after it", name, got));
    end else if (ack_at < rise) begin
      fail($sformatf("%s: write acknowledged %0d cycles into rst_n", name, ack_at - fall));
    end else if (got != fresh) begin
      fail($sformatf("%s: write acknowledged after rst_n, S_ID[1] is 0x%06h, expected 0x%06h", name, got, fresh));
    end
    model.s_id[1] = got;
  endtask

  task automatic test_reset();
    bit [31:0] word;
    int outstanding;
    int length;
    host_latency = 1500;
    host_jitter = 500;
    cpl_gap_pct = 10;
    rd_stall_pct = 10;
    frame_stall_pct = 10;
    credit_delay_low = 100;
    credit_delay_high = 600;
    start_run(1000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    start_traffic(12, 10, 0);
    wait_ctx_sent();
    wait_drain();

    // rst_n of minimum length in the middle of a frame, reads and returns in flight
    wait_mid_frame(6);
    outstanding = model.tags.size();
    for (int i = 0; i < 10; i++) credit_due[0].push_back(cycle + 5 + 20 * i);
    fork
      begin
        bit done;
        wait_cycles(8);
        reg_access(1'b0, REG_BB_CREDIT, 32'h0, word, done);
        if (reg_ack_cycle < clk_reset_rise) fail($sformatf("access during rst_n acknowledged at %0d, rst_n rose at %0d", reg_ack_cycle, clk_reset_rise));
        if (word[31] || word[15:0] != 0) fail($sformatf("BB_CREDIT[0] reads 0x%08h after rst_n with returns arriving", word));
      end
      clk_reset(CLK_RESET_MIN);
    join
    target_on = 0;
    $display("reset: rst_n at cycle %0d with %0d reads outstanding, a frame in progress, %0d frame beats and %0d completion beats accepted in rst_n",
             clk_reset_fall, outstanding, reset_window_beats, stale_beats_in_reset);
    if (reset_window_eof) fail("the frame in progress at rst_n ended with eof");
    check_reset_values("after rst_n");
    wait_sweep();
    for (int p = 1; p < 4; p++) reg_write_word(REG_BB_CREDIT + 4 * p, 32'd100);
    reg_write_word(REG_S_ID, 32'h00_0A0A);

    // a burst opened in the drain waits for its end, then for the credit of port 0
    begin
      longint unsigned ptr = build_sgl(1, 5, 1024, SEG_ALIGNED);
      push_record(5, make_record(ptr, 1024, 2, 0, 24'h050505, 0));
    end
    wait_ctx_sent();
    check_stale_drained("rst_n in mid-traffic");
    $display("reset: %0d completion beats of reads from before rst_n accepted after it", stale_beats_after_reset);
    if (stale_beats_after_reset == 0) fail("bench: no completion of a read from before rst_n arrived after it");
    if (fail_count == 0) begin
      passed("R7_completions_during_and_after_reset_discarded");
      passed("R7_no_host_read_in_drain");
      passed("frame_cut_by_reset_without_eof");
      passed("access_pending_in_reset_done_after");
    end
    while (!host_idle() || model.reads_count == 0) @(posedge clk);
    repeat (3) credit_due[0].push_back(cycle);
    wait_cycles(2000);
    if (model.port_frames[0] != 0) fail("a frame left on port 0 before BB_CREDIT was written after rst_n");
    expect_reg(REG_BB_CREDIT, 32'h8000_FFFF, 32'h0, "BB_CREDIT[0] after returns, before the write");
    reg_write_word(REG_BB_CREDIT, 32'd3);
    wait_quiet("after rst_n");
    if (model.port_frames[0] != 1) fail("the burst of port 0 did not go after BB_CREDIT was written");
    check_log("after rst_n");
    check_counters("after rst_n");
    if (fail_count == 0) passed("case5_returns_ignored_until_bb_credit_written");

    // an access in the first reg_clk cycle after a quiet rst_n
    fork
      clk_reset(CLK_RESET_MIN);
      access_after_clk_reset(REG_ID, word);
    join
    if (word != ID_VALUE) fail($sformatf("ID reads 0x%08h in the first cycle after rst_n", word));
    check_reset_values("after a quiet rst_n");
    if (fail_count == 0) passed("access_in_first_cycle_after_clk_reset");

    // rst_n starting in each clk cycle of a register write
    begin
      longint unsigned start = cycle;
      reg_write_word(REG_S_ID + 4, 32'h0012_3456);
      length = int'(cycle - start);
      $display("reset: a register write takes %0d clk cycles", length);
    end
    reset_against_write(-24, "rst_n before a write");
    reset_against_write(-6, "rst_n as a write starts");
    for (int d = 0; d <= length + 4; d++) reset_against_write(d, $sformatf("rst_n at cycle %0d of a write", d));
    if (fail_count == 0) passed("R6_clk_reset_in_every_cycle_of_an_access");

    // both resets of minimum length together against a write, then an access in the first cycle
    begin
      bit [31:0] fresh = 32'h0077_7777;
      fork
        begin
          bit [31:0] unused;
          bit done;
          reg_access(1'b1, REG_S_ID + 12, fresh, unused, done);
        end
        begin
          wait (reg_req);
          wait_cycles(3);
          fork
            clk_reset(CLK_RESET_MIN);
            reg_reset_then_access(REG_RESET_MIN, 1'b0, REG_ID, 32'h0, word);
          join
        end
      join
      if (word != ID_VALUE) fail($sformatf("ID reads 0x%08h in the first cycle after both resets", word));
      model.s_id[3] = 0;
      check_reset_values("after both resets");
    end
    if (fail_count == 0) passed("resets_together_at_minimum_length");

    // the engine runs again after the last reset
    wait_sweep();
    for (int p = 0; p < 4; p++) reg_write_word(REG_BB_CREDIT + 4 * p, 32'd100);
    for (int p = 0; p < 4; p++) reg_write_word(REG_S_ID + 4 * p, 32'h00_0B00 + p);
    host_latency = 300;
    host_jitter = 100;
    start_traffic(4, 20, 2);
    target_on = 0;
    wait_ctx_sent();
    wait_drain();
    wait_quiet("traffic after the resets");
    check_log("traffic after the resets");
    check_counters("traffic after the resets");
    if (fail_count == 0) passed("traffic_after_resets");
  endtask

  // resets from a random start state

  task automatic test_reset_random();
    bit [31:0] word;
    int skew;
    host_latency = 600;
    host_jitter = 600;
    cpl_gap_pct = 20;
    rd_stall_pct = 20;
    frame_stall_pct = 20;
    credit_delay_low = 10;
    credit_delay_high = 300;

    // both resets of minimum length from the power-up state
    clk_reset_request = CLK_RESET_MIN;
    @(posedge clk);
    fork
      reg_reset(REG_RESET_MIN);
    join_none
    wait (!clk_in_reset);
    wait (!reg_in_reset);
    wait_sweep();
    check_reset_values("from a random start");
    if (fail_count == 0) passed("resets_at_minimum_length_from_random_state");
    for (int p = 0; p < 4; p++) begin
      reg_write_word(REG_S_ID + 4 * p, rng.next64());
      reg_write_word(REG_BB_CREDIT + 4 * p, 32'd200);
      credit_auto[p] = 1;
    end
    start_traffic(8, 30, 0);
    wait_ctx_sent();
    wait_drain();

    // rst_n alone at a random point of the traffic
    wait_cycles(rng.range(500, 3000));
    clk_reset(CLK_RESET_MIN);
    target_on = 0;
    check_reset_values("after rst_n in traffic");
    check_stale_drained("rst_n at a random point");
    if (fail_count == 0) passed("clk_reset_alone_at_random_point");

    // reg_rst_n alone during traffic, against a read of the log count
    for (int p = 0; p < 4; p++) begin
      reg_write_word(REG_S_ID + 4 * p, rng.next64());
      reg_write_word(REG_BB_CREDIT + 4 * p, 32'd200);
    end
    start_traffic(6, 40, 1);
    target_on = 0;
    wait_ctx_sent();
    wait_drain();
    wait_cycles(rng.range(200, 1500));
    skew = rng.range(0, 12);
    fork
      begin
        bit [31:0] unused;
        bit done;
        reg_access(1'b1, REG_S_ID + 8, 32'h00AB_CDEF, unused, done);
      end
      begin
        repeat (skew) @(posedge reg_clk);
        reg_reset_then_access(REG_RESET_MIN, 1'b0, REG_ID, 32'h0, word);
      end
    join
    if (word != ID_VALUE) fail($sformatf("ID reads 0x%08h after reg_rst_n", word));
    reg_read_word(REG_S_ID + 8, word);
    if (word[23:0] != 24'hABCDEF && word[23:0] != model.s_id[2]) fail($sformatf("S_ID[2] is 0x%06h after reg_rst_n cut its write", word[23:0]));
    model.s_id[2] = word[23:0];
    wait_quiet("traffic across reg_rst_n", 100000);
    check_log("reg_rst_n in traffic");
    check_counters("reg_rst_n in traffic");
    if (fail_count == 0) passed("reg_reset_alone_in_traffic");

    // both together at a random offset within an access
    skew = rng.range(0, 40);
    fork
      begin
        bit [31:0] unused;
        bit done;
        reg_access(1'b1, REG_S_ID + 12, 32'h0012_3412, unused, done);
      end
      begin
        wait (reg_req);
        wait_cycles(skew);
        fork
          clk_reset(CLK_RESET_MIN);
          reg_reset_then_access(REG_RESET_MIN, 1'b0, REG_ID, 32'h0, word);
        join
      end
    join
    if (word != ID_VALUE) fail($sformatf("ID reads 0x%08h after both resets", word));
    model.s_id[3] = 0;
    check_reset_values("after both resets");
    if (fail_count == 0) passed("resets_together_at_random_offset");
  endtask


  // run control

  initial begin
    model = new();
    rng = new(1);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    rng = new(seed);
    test_name = test;
    $display("run: test=%s seed=%0d clk %0.3f ns, reg_clk 4.0 ns, SLOTS %0d", test, seed, period_ns, SLOTS);
    model_self_check();
    if (RTL_DRAIN_CYCLES != DRAIN_CYCLES) fail($sformatf("the package drain of %0d cycles differs from the specified %0d", RTL_DRAIN_CYCLES, DRAIN_CYCLES));

    // a run may name several tests, separated by commas, which run one after the other from a reset each
    begin
      string part = "";
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          if (part.len() != 0) test_parts.push_back(part);
          part = "";
        end else begin
          part = {part, string'(test[i])};
        end
      end
    end
    if (test_parts.size() == 0) fail("no test named");
    cycle_limit = cycle_limit * (test_parts.size() > 0 ? test_parts.size() : 1);
    foreach (test_parts[i]) begin
      test_name = test_parts[i];
      if (i > 0) bench_defaults();
      run_part(test_parts[i]);
    end
    finish_run();
  end

  // settings and records of the test before, back to their start values
  // slot changes with data reads before the frame start

  // Every slot but one is held by an 8 KB first burst of port 3, which has no credit. Those bursts cannot issue
  // their last read, so their walker records stay busy and every burst below takes the one free slot in turn.
  task automatic hold_other_slots(input int base_xid);
    reg_write_word(REG_BB_CREDIT + 12, 32'h0);
    credit_auto[3] = 0;
    for (int i = 0; i < SLOTS - 1; i++) begin
      longint unsigned ptr = build_sgl(0, base_xid + i, 8192, SEG_ALIGNED);
      push_record(base_xid + i, make_record(ptr, 8192, 16, 0, 24'h3F0000 + i, 3));
    end
    wait_ctx_sent(40000);
    begin
      int quiet = 0;
      int waited = 0;
      while (quiet < 300 && waited < 40000) begin
        @(posedge clk);
        waited++;
        quiet = host_idle() ? quiet + 1 : 0;
      end
    end
    expect_reg(REG_STATUS, 32'h0000_3F00, (SLOTS - 1) << 8, "every slot but one held by port 3");
  endtask

  task automatic release_held_slots(input string name);
    reg_write_word(REG_BB_CREDIT + 12, 32'd100);
    credit_auto[3] = 1;
    wait_quiet(name, 100000);
    check_log(name);
    check_counters(name);
  endtask

  // An exchange of data length length_bytes on a list of segments of segment_bytes each (0 for random aligned
  // segments), opened without a first burst.
  task automatic open_exchange(input int xid, input int port, input int length_bytes, input int segment_bytes);
    longint unsigned ptr;
    if (segment_bytes == 0) begin
      ptr = build_sgl(0, xid, length_bytes, SEG_ALIGNED);
    end else begin
      longint unsigned addrs[$];
      int unsigned lens[$];
      longint unsigned at = data_window(0, xid) + 64'h1000;
      for (int covered = 0; covered < length_bytes; covered += segment_bytes) begin
        addrs.push_back(at);
        lens.push_back(segment_bytes);
        at += segment_bytes + 32 * rng.range(1, 8);
      end
      ptr = write_sgl(sgl_window(0, xid), addrs, lens);
    end
    push_record(xid, make_record(ptr, length_bytes, 0, 0, 24'h5B0000 + xid, port));
    wait_ctx_sent();
  endtask

  // Burst a, the first burst of a new exchange xa, takes the free slot, and burst b of the open exchange xb waits
  // for it. The stream is held once a has sent every frame but its last. ok is low when either burst was not made.
  task automatic early_pair(input string name, input int xa, input int port_a, input int units_a, input int xb,
                            input int offset_b, input int length_b, output burst_c a, output burst_c b, output bit ok);
    int waited = 0;
    longint unsigned ptr = build_sgl(0, xa, units_a * 512 + 16384, SEG_ALIGNED);
    ok = 1'b0;
    a = null;
    b = null;
    push_record(xa, make_record(ptr, units_a * 512 + 16384, units_a, 0, 24'h5A0000 + xa, port_a));
    wait_ctx_sent();
    a = model.ex[xa].cur;
    if (a == null) begin
      fail($sformatf("bench: %s, exchange %0d made no first burst", name, xa));
      return;
    end
    hold_last_of = a;
    while (!a.first_read_seen && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    push_xrdy(xb, 16'hB000 + xb, offset_b, length_b);
    wait_xrdy_sent();
    b = model.ex[xb].cur;
    if (b == null || b == a || b.offset != offset_b || b.done) begin
      fail($sformatf("bench: %s, the transfer-ready of exchange %0d made no burst", name, xb));
      hold_last_of = null;
      return;
    end
    ok = 1'b1;
  endtask

  // early_pair, then b's data reads start while a's last frame has yet to leave. ok is low when b issued no data
  // read before a ended.
  task automatic early_start(input string name, input int xa, input int port_a, input int units_a, input int xb,
                             input int offset_b, input int length_b, output burst_c a, output burst_c b, output bit ok);
    int waited = 0;
    early_pair(name, xa, port_a, units_a, xb, offset_b, length_b, a, b, ok);
    if (!ok) return;
    ok = 1'b0;

    // the set-up: a data read of b while a's last frame has not left
    while (b.first_data_cycle == 0 && !a.done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (b.first_data_cycle == 0 || a.done) begin
      fail($sformatf("%s: set-up not reached, burst b of exchange %0d issued no data read before burst a of exchange %0d ended (a done %0d at %0d, %0d of %0d frames, b's first data read at %0d)",
                     name, xb, xa, a.done, a.end_cycle, a.next_frame, a.frames, b.first_data_cycle));
      hold_last_of = null;
      frame_hold = 0;
      return;
    end
    ok = 1'b1;
  endtask

  // waits for both bursts and judges them: a whole or aborted as told, b whole (code_b 0) or aborted with code_b
  task automatic early_finish(input string name, input burst_c a, input burst_c b, input bit a_aborted, input int code_b,
                              output bit slot_back);
    int waited = 0;
    bit [31:0] status;
    slot_back = 1'b0;
    while (!(a.done && b.done) && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (!a.done || !b.done) begin
      fail($sformatf("%s: burst a of exchange %0d done %0d (%0d of %0d frames, %0d reads out), burst b of exchange %0d done %0d (aborted %0d, %0d reads out) after %0d cycles",
                     name, a.xid, a.done, a.next_frame, a.frames, a.reads_outstanding, b.xid, b.done, b.aborted,
                     b.reads_outstanding, waited));
      return;
    end
    if (a_aborted) begin
      if (!a.aborted) fail($sformatf("%s: burst a of exchange %0d was not aborted", name, a.xid));
    end else if (a.aborted || a.next_frame != a.frames) begin
      fail($sformatf("%s: burst a of exchange %0d aborted %0d with %0d of %0d frames", name, a.xid, a.aborted, a.next_frame, a.frames));
    end
    if (code_b == 0) begin
      if (b.aborted || b.next_frame != b.frames) fail($sformatf("%s: burst b of exchange %0d aborted %0d with %0d of %0d frames",
                                                                 name, b.xid, b.aborted, b.next_frame, b.frames));
    end else if (!b.aborted || b.abort_code != code_b || b.next_frame != 0) begin
      fail($sformatf("%s: burst b of exchange %0d aborted %0d with code %0d and %0d frames, expected code %0d and none",
                     name, b.xid, b.aborted, b.abort_code, b.next_frame, code_b));
    end

    // an aborted exchange must refuse its next transfer-ready (code 1), and the other takes its next burst
    wait_cycles(80);
    if (a.ex.expected < a.ex.data_len) push_xrdy(a.xid, 16'hC000 + a.xid, a.ex.expected, 1024);
    if (b.ex.expected < b.ex.data_len) push_xrdy(b.xid, 16'hC000 + b.xid, b.ex.expected, 1024);
    wait_xrdy_sent();
    waited = 0;
    while (waited < 20000 && !(model.ex[a.xid].cur.done && model.ex[b.xid].cur.done)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      reg_read_word(REG_STATUS, status);
      fail($sformatf("%s: the next burst of exchange %0d or %0d did not end, STATUS shows %0d slots in use", name, a.xid, b.xid,
                     status[13:8]));
    end
    wait_cycles(80);
    check_log(name);
    reg_read_word(REG_STATUS, status);
    slot_back = status[13:8] == SLOTS - 1;
    if (!slot_back) fail($sformatf("%s: %0d slots in use after both bursts ended, %0d expected", name, status[13:8], SLOTS - 1));
  endtask

  // The error of an early read: on burst b's first data read while a's last frame is held, on its read at offset
  // 512 on a middle beat, and swept across the send of a's last frame from the release of the stream. Then on b's
  // second SGL read while its data reads are out.
  task automatic test_early_error();
    int cases = 0;
    int before_end = 0;
    int after_end = 0;
    int previous = -1;
    int sizes[11] = '{4, 2, 12, 3, 8, 5, 2, 12, 3, 8, 5};
    burst_c a;
    burst_c b;
    bit ok;
    start_run(1000);
    for (int p = 0; p < 3; p++) credit_auto[p] = 1;
    credit_delay_low = 20;
    credit_delay_high = 60;
    host_latency = 300;
    hold_other_slots(800);

    // six cases held, five coarse delays over bursts a of one to three frames, then 2-cycle steps over a one-frame a
    for (int k = 0; k < 42; k++) begin
      int xa = 100 + k;
      int units_a = k < 11 ? sizes[k] : 4;
      int xb = previous;
      int offset_b = previous < 0 ? 0 : int'(model.ex[previous].expected);
      int length_b = k % 2 ? 8192 : 4096;
      bit held = k < 6;
      int delay = k < 11 ? (k - 6) * 8 - 8 : 40 + 2 * (k - 11);
      int first_rel;
      host_rule_c target;
      longint unsigned opened;
      string name = held ? $sformatf("early error %0d, stream held", k) : $sformatf("early error %0d, due %0d cycles after the release", k, delay);
      if (xb < 0) begin
        xb = 400;
        offset_b = 0;
        open_exchange(xb, 2, length_b, 0);
      end
      first_rel = offset_b + ((held && k % 3 == 2) ? 512 : 0);
      target = add_rule(READ_DATA, 0, xb, first_rel, 0, 1000000, (held && k % 3 == 2) ? 1 : 0);
      early_start(name, xa, k % 3, units_a, xb, offset_b, length_b, a, b, ok);
      if (!ok) return;
      previous = xa;

      // the error lands while a's last frame is held, or at a set delay from the release
      if (held) begin
        int waited = 0;
        while ((target.hit_read == null || target.hit_read.first_beat_cycle == 0) && waited < 2000) begin
          @(posedge clk);
          waited++;
          if (target.hit_read != null && target.hit_read.due_cycle > cycle + 2) target.hit_read.due_cycle = cycle + 2;
        end
        wait_cycles(200);
        frame_hold = 0;
      end else begin
        wait_cycles(100);
        opened = cycle;
        frame_hold = 0;
        if (target.hit_read != null) target.hit_read.due_cycle = (longint'(opened) + delay > longint'(cycle)) ? opened + delay : cycle + 1;
      end
      if (target.hit_read == null) begin
        fail($sformatf("%s: set-up not reached, burst b issued no read at offset 0x%0h before burst a ended", name, first_rel));
        return;
      end
      early_finish(name, a, b, 0, CODE_CPL_ERROR, ok);
      if (!ok) return;
      if (target.hit_read.issue_cycle >= a.end_cycle) fail($sformatf("%s: set-up not reached, the failing read was issued at %0d, after burst a ended at %0d",
                                                                    name, target.hit_read.issue_cycle, a.end_cycle));
      if (target.hit_read.first_beat_cycle < a.end_cycle) before_end++;
      else after_end++;
      if (held && target.hit_read.first_beat_cycle >= a.end_cycle) fail($sformatf("%s: set-up not reached, the error landed at %0d, after burst a ended at %0d",
                                                                                 name, target.hit_read.first_beat_cycle, a.end_cycle));
      $display("%s: a exchange %0d of %0d frames, b exchange %0d; b's first data read at %0d, failing read issued at %0d, error at %0d, a ended at %0d",
               name, a.xid, a.frames, b.xid, b.first_data_cycle, target.hit_read.issue_cycle, target.hit_read.first_beat_cycle, a.end_cycle);
      cases++;
    end
    $display("early error: %0d cases, error before burst a ended in %0d, after in %0d", cases, before_end, after_end);
    if (after_end == 0) fail("bench: the swept error never landed after burst a ended");

    // the error on b's second SGL read while its data reads are out
    for (int k = 0; k < 4; k++) begin
      int sgl_sizes[4] = '{4, 2, 12, 3};
      int xa = 200 + k;
      int xb = 420 + k;
      int length_b = k % 2 ? 8192 : 4096;
      host_rule_c failing;
      host_rule_c first_data;
      int waited = 0;
      bit data_out;
      string name = $sformatf("early error on the second SGL read %0d", k);
      open_exchange(xb, (k + 1) % 3, length_b, k < 2 ? 256 : 128);
      failing = add_rule(READ_SGL, 0, xb, 0, 2, 1000000, 0);
      first_data = add_rule(READ_DATA, 0, xb, 0, 0, -1, -1);
      early_start(name, xa, k % 3, sgl_sizes[k], xb, 0, length_b, a, b, ok);
      if (!ok) return;
      while ((failing.hit_read == null || first_data.hit_read == null) && !a.done && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (failing.hit_read == null || first_data.hit_read == null || a.done) begin
        fail($sformatf("%s: set-up not reached, burst b issued %0d SGL reads and %0d data reads before burst a ended", name,
                       b.sgl_reads, b.data_reads));
        frame_hold = 0;
        return;
      end
      failing.hit_read.due_cycle = cycle + 2;
      while (failing.hit_read.first_beat_cycle == 0 && waited < 8000) begin
        @(posedge clk);
        waited++;
      end
      data_out = b.data_outstanding > 0;
      wait_cycles(200);
      frame_hold = 0;
      early_finish(name, a, b, 0, CODE_CPL_ERROR, ok);
      if (!ok) return;
      if (!data_out || failing.hit_read.first_beat_cycle == 0 || failing.hit_read.first_beat_cycle >= a.end_cycle)
        fail($sformatf("%s: set-up not reached, SGL read issued at %0d, b's first data read at %0d, error at %0d with data out %0d, a ended at %0d",
                       name, failing.hit_read.issue_cycle, b.first_data_cycle, failing.hit_read.first_beat_cycle, data_out, a.end_cycle));
      $display("%s: b exchange %0d, first data read at %0d, SGL read issued at %0d, error at %0d with data reads out, a ended at %0d",
               name, b.xid, b.first_data_cycle, failing.hit_read.issue_cycle, failing.hit_read.first_beat_cycle, a.end_cycle);
    end

    release_held_slots("early error");
    if (fail_count == 0) passed("early_read_error_aborts_next_burst_only");
  endtask

  // The port abort bit while early reads are out: the bit of b's port alone, the bit of a port that both bursts
  // use, and the bit of a's port alone, each cleared after both bursts have ended, and last the bit of b's port
  // cleared again while a's last frame is still held.
  task automatic test_early_port_abort();
    burst_c a;
    burst_c b;
    bit ok;
    int sizes[6] = '{4, 2, 12, 3, 8, 4};
    string kinds[4] = '{"b's port", "the port of both", "a's port", "b's port, cleared while a is held"};
    start_run(1000);
    for (int p = 0; p < 3; p++) credit_auto[p] = 1;
    credit_delay_low = 20;
    credit_delay_high = 60;
    host_latency = 40;
    hold_other_slots(800);

    for (int k = 0; k < 12; k++) begin
      int kind = k < 9 ? k % 3 : 3;
      int xa = 100 + k;
      int xb = 400 + k;
      int port_a = k % 3;
      int port_b = kind == 1 ? port_a : (port_a + 1) % 3;
      int abort_port = kind == 2 ? port_a : port_b;
      int length_b = k < 6 ? 4096 : 8192;
      longint unsigned abort_done_cycle;
      longint unsigned clear_done_cycle = 0;
      string name = $sformatf("early port abort %0d, %s", k, kinds[kind]);
      open_exchange(xb, port_b, length_b, 0);
      early_start(name, xa, port_a, sizes[k % 6], xb, 0, length_b, a, b, ok);
      if (!ok) return;
      wait_cycles(rng.range(0, 40));
      if (a.done || b.data_outstanding == 0) fail($sformatf("%s: set-up not reached, burst a done %0d, burst b with %0d bytes of data reads out when the abort bit is written",
                                                            name, a.done, b.data_outstanding));
      reg_write_word(REG_CONTROL, 32'h1 << abort_port);
      abort_done_cycle = cycle;
      if (kind == 3) begin
        reg_write_word(REG_CONTROL, 32'h0);
        clear_done_cycle = cycle;
      end
      wait_cycles(300);
      frame_hold = 0;
      early_finish(name, a, b, kind == 1 || kind == 2, kind == 2 ? 0 : CODE_PORT_ABORTED, ok);
      if (kind != 3) reg_write_word(REG_CONTROL, 32'h0);
      $display("%s: a exchange %0d port %0d of %0d frames, b exchange %0d port %0d; b's first data read at %0d, bit %0d set by %0d%s, a ended at %0d, b %0d frames",
               name, a.xid, port_a, a.frames, b.xid, port_b, b.first_data_cycle, abort_port, abort_done_cycle,
               clear_done_cycle == 0 ? "" : $sformatf(" and cleared by %0d", clear_done_cycle), a.end_cycle, b.next_frame);
      if (!ok) begin
        fail($sformatf("%s: the slot did not come back, so the remaining cases cannot run", name));
        return;
      end
    end

    release_held_slots("early port abort");
    if (fail_count == 0) passed("early_read_port_abort");
  endtask

  // header of burst a's last frame offered at the stream, which shows that the frame has been picked
  function automatic bit last_header_offered(burst_c a);
    bit [15:0] ox_id = {port_frame_data[135:128], port_frame_data[143:136]};
    bit [15:0] seq_cnt = {port_frame_data[119:112], port_frame_data[127:120]};
    return port_frame_valid && port_frame_sof && ox_id == 16'(a.xid) && seq_cnt == 16'(a.frames - 1);
  endfunction

  // Where burst b's data reads may start against the last frame of burst a, the burst before it in the slot. First
  // a's last data read is held until well after b's SGL entries are back, and then fails or lands. Then b is no
  // longer than the 2,080-byte reserve while a's last frame is picked and held, so b may read only after a ends.
  task automatic test_early_order();
    burst_c a;
    burst_c b;
    bit ok;
    int held_sizes[8] = '{3, 6, 2, 5, 1, 7, 4, 3};
    int sizes_a[6] = '{4, 8, 12, 6, 3, 2};
    int lengths_b[3] = '{2048, 1024, 2080};
    start_run(1000);
    for (int p = 0; p < 3; p++) credit_auto[p] = 1;
    credit_delay_low = 20;
    credit_delay_high = 60;
    host_latency = 300;
    hold_other_slots(800);

    // Burst a's last data read held past b's entries. Where a's last frame is shorter than 2,048 bytes, part of the
    // region stays free, so b has room to read into as soon as it may.
    for (int k = 0; k < 8; k++) begin
      int xa = 100 + k;
      int xb = 400 + k;
      int units_a = held_sizes[k];
      int length_b = k % 2 ? 8192 : 4096;
      bit error = k % 4 < 2;
      int error_beat = k % 2 ? 16 : 0;
      host_rule_c held;
      read_c last;
      longint unsigned back_cycle;
      longint unsigned release_cycle;
      int waited = 0;
      string name = $sformatf("early order %0d, a's last data read held, then %s", k,
                              error ? (k % 2 ? "an error on its last beat" : "an error on its first beat") : "good data");
      open_exchange(xb, (k + 1) % 3, length_b, 0);
      held = add_rule(READ_DATA, 0, xa, units_a * 512 - 1, 0, 1000000, error ? error_beat : -1);
      early_pair(name, xa, k % 3, units_a, xb, 0, length_b, a, b, ok);
      if (!ok) return;

      // the set-up: b's first entries back while a's last data read is out
      while (!(held.hit_read != null && b.delivered.exists(b.ex.entry_at(b.offset))) && !a.done && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      last = held.hit_read;
      if (last == null || !b.delivered.exists(b.ex.entry_at(b.offset)) || a.done || last.first_beat_cycle != 0 ||
          last.rel + last.len != a.offset + a.length || b.first_read_cycle <= last.issue_cycle) begin
        fail($sformatf("%s: set-up not reached, a's last data read %s, b's first SGL read at %0d and its entries %0s back, a done %0d",
                       name, last == null ? "not issued" : $sformatf("issued at %0d for offset 0x%0h length %0d", last.issue_cycle, last.rel, last.len),
                       b.first_read_cycle, b.delivered.exists(b.ex.entry_at(b.offset)) ? "" : "not", a.done));
        frame_hold = 0;
        hold_last_of = null;
        return;
      end
      back_cycle = cycle;
      wait_cycles(500);
      if (last.first_beat_cycle != 0) fail($sformatf("%s: set-up not reached, a's held read landed at %0d", name, last.first_beat_cycle));
      last.due_cycle = cycle + 1;
      release_cycle = cycle;
      waited = 0;
      while (last.last_beat_cycle == 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(300);
      frame_hold = 0;
      hold_last_of = null;
      early_finish(name, a, b, error, 0, ok);
      if (error && a.abort_code != CODE_CPL_ERROR) fail($sformatf("%s: burst a aborted with code %0d, expected %0d", name, a.abort_code, CODE_CPL_ERROR));
      if (b.first_data_cycle == 0 || last.last_beat_cycle == 0 || b.first_data_cycle <= last.last_beat_cycle)
        fail($sformatf("%s: b's first data read at %0d, not after the last beat of a's last data read at %0d", name,
                       b.first_data_cycle, last.last_beat_cycle));
      if (error && b.first_data_cycle <= a.end_cycle)
        fail($sformatf("%s: b's first data read at %0d, not after aborted burst a ended at %0d", name, b.first_data_cycle, a.end_cycle));
      $display("%s: a exchange %0d of %0d frames, b exchange %0d; b's entries back by %0d, a's last read issued at %0d, released at %0d, landed %0d to %0d in %0d beats (error beat %0d); b's first data read at %0d, a ended at %0d",
               name, a.xid, a.frames, b.xid, back_cycle, last.issue_cycle, release_cycle, last.first_beat_cycle, last.last_beat_cycle,
               last.beats, last.error_beat, b.first_data_cycle, a.end_cycle);
      if (!ok) return;
    end

    // b no longer than the reserve, a's last frame picked and held
    for (int k = 0; k < 6; k++) begin
      int xa = 200 + k;
      int xb = 420 + k;
      int length_b = lengths_b[k % 3];
      host_rule_c last_rule;
      longint unsigned offered_cycle = 0;
      int waited = 0;
      string name = $sformatf("early order %0d, b of %0d bytes", 8 + k, length_b);
      open_exchange(xb, (k + 1) % 3, length_b + 1024, 0);
      last_rule = add_rule(READ_DATA, 0, xa, sizes_a[k] * 512 - 1, 0, -1, -1);
      early_pair(name, xa, k % 3, sizes_a[k], xb, 0, length_b, a, b, ok);
      if (!ok) return;

      // the set-up: a's last header offered and held while b's entries are back
      while (!(offered_cycle != 0 && b.delivered.exists(b.ex.entry_at(b.offset))) && !a.done && waited < 20000) begin
        @(posedge clk);
        waited++;
        if (offered_cycle == 0 && last_header_offered(a)) offered_cycle = cycle;
      end
      if (offered_cycle == 0 || !b.delivered.exists(b.ex.entry_at(b.offset)) || a.done || last_rule.hit_read == null ||
          b.first_read_cycle <= last_rule.hit_read.issue_cycle) begin
        fail($sformatf("%s: set-up not reached, a's last header offered at %0d, b's first SGL read at %0d and its entries %0s back, a done %0d",
                       name, offered_cycle, b.first_read_cycle, b.delivered.exists(b.ex.entry_at(b.offset)) ? "" : "not", a.done));
        frame_hold = 0;
        hold_last_of = null;
        return;
      end
      wait_cycles(600);
      if (a.done) fail($sformatf("%s: set-up not reached, a ended at %0d while its last frame was held", name, a.end_cycle));
      frame_hold = 0;

      // b must start only after a's last beat, and end within 5,000 cycles of it
      waited = 0;
      while (!a.done && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      waited = 0;
      while (a.done && !b.done && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!a.done || !b.done) begin
        fail($sformatf("%s: burst b of exchange %0d did not end within 5,000 cycles of a's end (a done %0d at %0d, b's first data read at %0d, %0d of %0d frames, %0d reads out)",
                       name, b.xid, a.done, a.end_cycle, b.first_data_cycle, b.next_frame, b.frames, b.reads_outstanding));
        return;
      end
      early_finish(name, a, b, 0, 0, ok);
      if (b.first_data_cycle <= a.end_cycle) fail($sformatf("%s: b's first data read at %0d, before a ended at %0d", name, b.first_data_cycle, a.end_cycle));
      $display("%s: a exchange %0d of %0d frames, b exchange %0d; a's last header offered at %0d with b's entries back, a ended at %0d, b's first data read at %0d, b ended at %0d",
               name, a.xid, a.frames, b.xid, offered_cycle, a.end_cycle, b.first_data_cycle, b.end_cycle);
      if (!ok) return;
    end

    release_held_slots("early order");
    if (fail_count == 0) passed("early_reads_wait_for_last_pick_and_reserve");
  endtask

  // Bursts in every slot with a short host latency and the stream held for long stretches, so that completions
  // meet lines that a frame has given back but not yet read. Every byte is checked, and the run must see the
  // host port held while the stream was.
  task automatic test_write_guard();
    int exchanges = 2 * SLOTS;
    int frames_wanted = 12 * SLOTS;
    int stretches = 0;
    bit stretching = 1'b1;
    start_run(4000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    credit_delay_low = 20;
    credit_delay_high = 60;
    host_latency = 30;
    host_jitter = 40;
    target_burst = 8192;
    target_on = 1;
    cpl_holds = 0;
    cpl_hold_longest = 0;
    cpl_holds_frames_low = 0;
    cpl_hold_cycles = 0;

    for (int i = 0; i < exchanges; i++) begin
      int xid = (i * 41 + 7) % 1024;
      int unsigned len = 4 * 8192 + (i % 3) * 1024;
      longint unsigned ptr = build_sgl(0, xid, len, i % 2 ? SEG_ALIGNED : SEG_SHORT, rng.below(8));
      push_record(xid, make_record(ptr, len, i < SLOTS ? rng.range(4, 16) : 0, 16, rng.below(1 << 24), i % 4));
    end
    wait_ctx_sent(60000);
    for (int i = SLOTS; i < exchanges; i++) push_xrdy((i * 41 + 7) % 1024, rng.below(65536), 0, 8192);

    // the stream is held for 300 to 1,200 cycles at a time, with 100 to 400 cycles open between
    fork
      while (stretching) begin
        frame_hold = 1;
        wait_cycles(rng.range(300, 1200));
        frame_hold = 0;
        stretches++;
        wait_cycles(rng.range(100, 400));
      end
    join_none
    while (model.sof_cycles.size() < frames_wanted && cycle < cycle_limit - 40000) @(posedge clk);
    target_stop = 1;
    stretching = 0;
    wait_cycles(1300);
    frame_hold = 0;
    wait_quiet("write guard", 100000);
    $display("write guard: %0d frames, %0d payload bytes checked, %0d bursts, %0d completions, %0d stream holds",
             model.frames_checked, model.payload_bytes, model.all_bursts.size(), host_completions, stretches);
    $display("write guard: host_cpl_ready low under a valid beat in %0d stretches (%0d cycles, longest %0d), %0d of them with the stream held for their first 32 cycles",
             cpl_holds, cpl_hold_cycles, cpl_hold_longest, cpl_holds_frames_low);
    if (model.sof_cycles.size() < frames_wanted) fail($sformatf("write guard: only %0d frames", model.sof_cycles.size()));
    if (cpl_holds_frames_low == 0) fail("write guard: set-up not reached, no completion was held through 32 cycles of a stream hold");
    check_log("write guard");
    check_counters("write guard");
    if (fail_count == 0) passed("write_guard_completions_held");
  endtask

  // Three bursts of port 0 and one of port 1 read together, so that the walker's read queue stays full. The first
  // data read of the burst of port 1 fails on its last beat. An 8 KB burst still has reads to request then, a 2 KB
  // burst may have requested its last, and the interface chapter bounds the reads that follow the error for each.
  localparam int QUEUED_ABORT_CYCLES = 16;
  localparam int PACED_ABORT_CYCLES = 80;

  task automatic test_abort_queue();
    int queued_cases = 0;
    int latest_held = -1;
    int latest_ended = -1;
    start_run(1000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    host_latency = 300;
    wait_drain();

    for (int k = 0; k < 48; k++) begin
      int base = 300 + 8 * k;
      int target = base + 3;
      bit held = k % 2 == 0;
      int bound = held ? QUEUED_ABORT_CYCLES : PACED_ABORT_CYCLES;
      int after = 0;
      int latest = -1;
      int waited = 0;
      bit seen[read_c];
      burst_c b;
      string name = $sformatf("abort in the read queue %0d, %0s", k, held ? "reads left to request" : "2 KB burst");
      wait_quiet(name, 40000);

      for (int i = 0; i < 4; i++) begin
        longint unsigned ptr = build_sgl(0, base + i, 8192, SEG_ALIGNED);
        push_record(base + i, make_record(ptr, 8192, (i == 3 && !held) ? 4 : 16, 0, 24'h6A0000 + base + i, i == 3 ? 2'd1 : 2'd0));
      end
      void'(add_rule(READ_DATA, 0, target, 0, 0, held ? k / 2 : 120 + 8 * (k / 2), 15));
      wait_ctx_sent();
      b = model.ex[target].cur;
      if (b == null) begin
        fail($sformatf("bench: %s, exchange %0d made no first burst", name, target));
        return;
      end
      while (!b.aborted && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!b.aborted) begin
        fail($sformatf("%s: set-up not reached, exchange %0d's burst was not aborted", name, target));
        return;
      end

      // reads of the burst handed over from the error beat on, which the host model keeps for 300 cycles
      for (int t = 0; t < 200; t++) begin
        @(posedge clk);
        foreach (model.tags[tag]) begin
          read_c r = model.tags[tag];
          if (r.b == b && r.issue_cycle >= b.abort_cycle && !seen.exists(r)) begin
            seen[r] = 1;
            after++;
            if (int'(r.issue_cycle - b.abort_cycle) > latest) latest = int'(r.issue_cycle - b.abort_cycle);
          end
        end
      end
      $display("%s: exchange %0d's error beat at %0d, %0d of its reads after it, the latest %0d cycles after", name, target,
               b.abort_cycle, after, latest);
      if (latest > bound) fail($sformatf("%s: exchange %0d's read issued %0d cycles after its error beat, more than %0d", name,
                                         target, latest, bound));
      if (held && after > 0) queued_cases++;
      if (held && latest > latest_held) latest_held = latest;
      if (!held && latest > latest_ended) latest_ended = latest;
      wait_quiet(name, 40000);
      check_log(name);
      if (fail_count != 0) return;
    end
    $display("abort in the read queue: reads left to request, latest %0d cycles after the error beat in %0d cases with a read after it; 2 KB bursts, latest %0d cycles",
             latest_held, queued_cases, latest_ended);
    if (queued_cases < 12) fail($sformatf("abort in the read queue: set-up not reached, only %0d of 24 bursts with reads left had a read after the error beat", queued_cases));
    check_counters("abort in the read queue");
    if (fail_count == 0) passed("abort_leaves_read_queue");
  endtask

  // A stray beat on each of the lowest free tags while host_rd_ready is low, with a burst's first data read waiting
  // at the request port. From 26 to 32 slots the burst's later data reads hold the lowest free tags in the walker's
  // read queue, and the interface chapter counts none of them as outstanding.
  task automatic test_stray_queued();
    start_run(1000);
    for (int p = 0; p < 4; p++) credit_auto[p] = 1;
    host_latency = 40;
    wait_drain();

    for (int k = 0; k < 8; k++) begin
      int xid = 700 + k;
      int waited = 0;
      int strays = 0;
      read_c sent[$];
      longint unsigned ptr;
      burst_c b;
      string name = $sformatf("stray completions while reads wait %0d", k);
      wait_quiet(name, 20000);
      ptr = build_sgl(0, xid, 2048, SEG_ALIGNED);
      push_record(xid, make_record(ptr, 2048, 4, 0, 24'h720000 + k, k % 4));
      wait_ctx_sent();
      b = model.ex[xid].cur;
      while (!(b != null && b.first_read_seen) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      rd_hold = 1;

      // the first data read waits at the port, and the walker has had 80 cycles for the others
      waited = 0;
      while (!(host_rd_valid && b.sgl_reads > 0 && host_rd_addr[63:40] != SGL_AREA[63:40]) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000) begin
        fail($sformatf("bench: %s, no data read presented", name));
        rd_hold = 0;
        return;
      end
      wait_cycles(80);
      for (int tag = 0; tag < 256 && strays < 6; tag++) begin
        if (model.tags.exists(tag) || tag == host_rd_tag) continue;
        sent.push_back(stray_completion(tag, cycle));
        strays++;
        waited = 0;
        while (sent[sent.size() - 1].first_beat_cycle == 0 && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
      end
      rd_hold = 0;
      waited = 0;
      while (!b.done && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      $display("%s: strays on tags %0d to %0d, exchange %0d's burst %0s", name, sent[0].tag, sent[sent.size() - 1].tag, xid,
               b.done && !b.aborted && b.next_frame == b.frames ? "sent whole" : "not sent whole");
      if (!b.done || b.aborted || b.next_frame != b.frames) fail($sformatf("%s: exchange %0d's burst not sent whole (%0d of %0d frames)",
                                                                           name, xid, b.next_frame, b.frames));
      wait_quiet(name, 20000);
      check_log(name);
      if (fail_count != 0) return;
    end
    check_counters("stray completions while reads wait");
    if (fail_count == 0) passed("violation_code_10_stray_on_queued_tag");
  endtask

  task automatic bench_defaults();
    ctx_queue.delete();
    ctx_later.delete();
    xrdy_queue.delete();
    xrdy_later.delete();
    xrdy_gap_pct = 0;
    host_latency = 300;
    host_jitter = 0;
    host_in_order = 1'b0;
    cpl_gap_pct = 0;
    rd_stall_pct = 0;
    host_hold = 1'b0;
    rd_hold = 1'b0;
    sgl_fence = 1'b0;
    fenced_reads = 0;
    host_rules.delete();
    read_blocker = null;
    stray_after = null;
    stray_read = null;
    stray_delay = 1;
    first_read_cycle = 0;
    frame_stall_pct = 0;
    frame_hold = 1'b0;
    hold_last_of = null;
    credit_delay_low = 20;
    credit_delay_high = 200;
    for (int p = 0; p < 4; p++) begin
      credit_auto[p] = 1'b0;
      credit_due[p].delete();
    end
    target_on = 1'b0;
    target_stop = 1'b0;
    target_only.delete();
    target_burst = 8192;
    target_spread = 16;
    model.sof_cycles.delete();
    model.finished.delete();
  endtask

  // Each test waits in a process of its own, so that the simulator builds it as a function of its own and
  // compiles the tests apart.
  int part_now = -1;
  string part_names[$] = '{"workload", "unaligned", "latency", "short_frames", "violations", "errors", "credits", "abort", "sgl", "registers", "reset", "reset_random", "sgl_block", "late_sgl", "end_row", "long_frames", "stray_cpl", "long_bursts", "block_segments", "early_error",
                            "early_port_abort", "write_guard", "early_order", "abort_queue", "stray_queued"};

  task automatic run_part(input string part);
    int found[$] = part_names.find_first_index(name) with (name == part);
    if (found.size() == 0) begin
      fail($sformatf("unknown test %s", part));
      return;
    end
    part_now = found[0];
    wait (part_now == -1);
  endtask

  initial forever begin wait (part_now == 0); test_workload(0); part_now = -1; end
  initial forever begin wait (part_now == 1); test_workload(1); part_now = -1; end
  initial forever begin wait (part_now == 2); test_latency(); part_now = -1; end
  initial forever begin wait (part_now == 3); test_short_frames(); part_now = -1; end
  initial forever begin wait (part_now == 4); test_violations(); part_now = -1; end
  initial forever begin wait (part_now == 5); test_errors(); part_now = -1; end
  initial forever begin wait (part_now == 6); test_credits(); part_now = -1; end
  initial forever begin wait (part_now == 7); test_port_abort(); part_now = -1; end
  initial forever begin wait (part_now == 8); test_sgl(); part_now = -1; end
  initial forever begin wait (part_now == 9); test_registers(); part_now = -1; end
  initial forever begin wait (part_now == 10); test_reset(); part_now = -1; end
  initial forever begin wait (part_now == 11); test_reset_random(); part_now = -1; end
  initial forever begin wait (part_now == 12); test_sgl_block(); part_now = -1; end
  initial forever begin wait (part_now == 13); test_late_sgl(); part_now = -1; end
  initial forever begin wait (part_now == 14); test_end_row(); part_now = -1; end
  initial forever begin wait (part_now == 15); test_long_frames(); part_now = -1; end
  initial forever begin wait (part_now == 16); test_stray_cpl(); part_now = -1; end
  initial forever begin wait (part_now == 17); test_long_bursts(0); part_now = -1; end
  initial forever begin wait (part_now == 18); test_long_bursts(1); part_now = -1; end
  initial forever begin wait (part_now == 19); test_early_error(); part_now = -1; end
  initial forever begin wait (part_now == 20); test_early_port_abort(); part_now = -1; end
  initial forever begin wait (part_now == 21); test_write_guard(); part_now = -1; end
  initial forever begin wait (part_now == 22); test_early_order(); part_now = -1; end
  initial forever begin wait (part_now == 23); test_abort_queue(); part_now = -1; end
  initial forever begin wait (part_now == 24); test_stray_queued(); part_now = -1; end

  task automatic finish_run();
    if (model.extra_cuts != 0) fail($sformatf("%0d data reads end before the first cut point (segment end, host 512-byte boundary, frame boundary, burst end); first: %s",
                                             model.extra_cuts, model.extra_cut_example));
    if (model.guard_faults != 0) fail($sformatf("%0d bench stimulus faults", model.guard_faults));
    if (fail_count == 0 && model.expected_log.size() != 0) fail("expected violations left unchecked");
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches, first at %s", fail_count, first_failure);
    end
    $finish;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: %0d cycles in test %s; %0d mismatches, first at %s", cycle, test, fail_count, first_failure);
      $finish;
    end
    if (fail_count > 200) begin
      $display("BENCH FAIL too many mismatches, first at %s", first_failure);
      $finish;
    end
  end

endmodule
