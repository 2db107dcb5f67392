module wde_slot_table
  import wde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // burst start from the checker
  input  logic              burst_valid,
  input  logic [SLOT_W-1:0] burst_slot,
  input  logic [XID_W-1:0]  burst_xid,
  input  logic [1:0]        burst_port,

  // walker
  input  logic              walker_release_valid,
  input  logic [SLOT_W-1:0] walker_release_slot,
  input  logic              walker_abort_valid,
  input  logic [SLOT_W-1:0] walker_abort_slot,
  input  logic              frame_start_valid,
  input  logic [SLOT_W-1:0] frame_start_slot,
  output logic              walker_kill_valid,
  output logic [SLOT_W-1:0] walker_kill_slot,

  // frame record released by the frame builder
  input  logic              frame_end_valid,
  input  logic [SLOT_W-1:0] frame_end_slot,

  input  logic [3:0]        port_abort,

  // free walker record for the checker
  output logic              free_valid,
  output logic [SLOT_W-1:0] free_slot,

  // walker aborts to the context engine, held until taken
  output logic              abort_valid,
  output logic [XID_W-1:0]  abort_xid,
  output logic              abort_by_port,
  input  logic              abort_take,

  output logic [SLOTS-1:0]  frame_busy,
  output logic [SLOT_W:0]   slots_in_use
);

  localparam int GROUPS = (SLOTS + 3) / 4;

  logic [SLOTS-1:0] burst_hit;
  logic [SLOTS-1:0] release_hit;
  logic [SLOTS-1:0] abort_hit;
  logic [SLOTS-1:0] start_hit;
  logic [SLOTS-1:0] end_hit;

  logic [SLOTS-1:0] walker_busy;
  logic [SLOTS-1:0] started;
  logic [SLOTS-1:0] kill_sent;
  logic [SLOTS-1:0] kill_hit;
  logic [SLOTS-1:0] abort_pending;
  logic [SLOTS-1:0] abort_taken;

  logic [XID_W-1:0] walker_xid [SLOTS];
  logic [1:0]       walker_port [SLOTS];

  logic [SLOT_W-1:0] abort_slot;

  // slot decode
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      burst_hit[s] = burst_valid && burst_slot == SLOT_W'(s);
      release_hit[s] = walker_release_valid && walker_release_slot == SLOT_W'(s);
      abort_hit[s] = walker_abort_valid && walker_abort_slot == SLOT_W'(s);
      start_hit[s] = frame_start_valid && frame_start_slot == SLOT_W'(s);
      end_hit[s] = frame_end_valid && frame_end_slot == SLOT_W'(s);
      abort_taken[s] = abort_take && abort_slot == SLOT_W'(s);
    end
  end

  // busy flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_busy <= '0;
      frame_busy <= '0;
      started <= '0;
      kill_sent <= '0;
      abort_pending <= '0;
    end else begin
      walker_busy <= (walker_busy & ~release_hit) | burst_hit;
      frame_busy <= (frame_busy & ~end_hit) | start_hit;
      started <= (started & ~burst_hit) | start_hit;
      kill_sent <= (kill_sent & ~burst_hit) | kill_hit;
      abort_pending <= (abort_pending & ~abort_taken) | abort_hit;
    end
  end

  // walker record fields, one clock gate per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic             slot_clk;
    logic [XID_W-1:0] xid;
    logic [1:0]       port;

    wde_clock_gate u_gate (
      .clk         (clk),
      .enable      (burst_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      xid <= burst_xid;
      port <= burst_port;
    end

    assign walker_xid[s] = xid;
    assign walker_port[s] = port;
  end

  // free walker record, slots with a free frame record first
  // The choice takes two registered steps from the busy flags, so free_slot leaves out bursts up to three cycles
  // old. The context engine waits three cycles after a burst before it starts an operation that needs a slot, and
  // takes four cycles or more for one, so the slot it gets is free.
  logic [SLOTS-1:0]  walker_free;
  logic [SLOTS-1:0]  both_free;
  logic              walker_free_found;
  logic              both_free_found;
  logic [SLOT_W-1:0] walker_free_index;
  logic [SLOT_W-1:0] both_free_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_free <= '0;
      both_free <= '0;
    end else begin
      walker_free <= ~walker_busy & ~abort_pending;
      both_free <= ~walker_busy & ~abort_pending & ~frame_busy;
    end
  end

  wde_pick_lowest #(.WIDTH(SLOTS), .INDEX_W(SLOT_W)) u_walker_free (
    .request (walker_free),
    .found   (walker_free_found),
    .onehot  (),
    .index   (walker_free_index)
  );

  wde_pick_lowest #(.WIDTH(SLOTS), .INDEX_W(SLOT_W)) u_both_free (
    .request (both_free),
    .found   (both_free_found),
    .onehot  (),
    .index   (both_free_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      free_valid <= walker_free_found;
      free_slot <= both_free_found ? both_free_index : walker_free_index;
    end
  end

  // walker kill for bursts of an aborted port that have not taken their frame record
  // The abort bits are registered here, and the request is registered before the choice. The choice leaves out a
  // slot that started or was released by then, so a kill still reaches the walker no later than the cycle after the
  // burst's frame start.
  logic [3:0]        port_abort_q;
  logic [SLOTS-1:0]  kill_request;
  logic [SLOTS-1:0]  kill_candidate;
  logic [SLOTS-1:0]  kill_onehot;
  logic              kill_found;
  logic [SLOT_W-1:0] kill_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_abort_q <= '0;
      kill_request <= '0;
    end else begin
      port_abort_q <= port_abort;
      for (int s = 0; s < SLOTS; s++) begin
        kill_request[s] <= walker_busy[s] && !started[s] && !kill_sent[s] && port_abort_q[walker_port[s]]
                           && !kill_hit[s];
      end
    end
  end

  assign kill_candidate = kill_request & walker_busy & ~started;

  wde_pick_lowest #(.WIDTH(SLOTS), .INDEX_W(SLOT_W)) u_kill (
    .request (kill_candidate),
    .found   (kill_found),
    .onehot  (kill_onehot),
    .index   (kill_index)
  );

  assign kill_hit = kill_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_kill_valid <= 1'b0;
      walker_kill_slot <= '0;
    end else begin
      walker_kill_valid <= kill_found;
      walker_kill_slot <= kill_index;
    end
  end

  // walker abort presented to the engine, held until taken
  // Aborts are rare, so the next one is chosen into a register first and presented the cycle after, while none
  // is presented, and the take reaches only the pending bits.
  logic [SLOTS-1:0]  abort_onehot;
  logic              abort_found;
  logic              abort_chosen;
  logic [SLOTS-1:0]  abort_choice;
  logic [XID_W-1:0]  abort_xid_next;
  logic              abort_by_port_next;
  logic [SLOT_W-1:0] abort_slot_next;

  wde_pick_lowest #(.WIDTH(SLOTS), .INDEX_W(SLOT_W)) u_abort (
    .request (abort_pending),
    .found   (abort_found),
    .onehot  (abort_onehot),
    .index   ()
  );

  always_comb begin
    abort_xid_next = '0;
    abort_by_port_next = 1'b0;
    abort_slot_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (abort_choice[s]) begin
        abort_xid_next = abort_xid_next | walker_xid[s];
        abort_by_port_next = abort_by_port_next | kill_sent[s];
        abort_slot_next = abort_slot_next | SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_chosen <= 1'b0;
      abort_choice <= '0;
      abort_valid <= 1'b0;
      abort_slot <= '0;
      abort_xid <= '0;
      abort_by_port <= 1'b0;
    end else if (abort_take) begin
      abort_chosen <= 1'b0;
      abort_valid <= 1'b0;
    end else if (!abort_chosen) begin
      abort_chosen <= abort_found;
      abort_choice <= abort_onehot;
    end else if (!abort_valid) begin
      abort_valid <= 1'b1;
      abort_slot <= abort_slot_next;
      abort_xid <= abort_xid_next;
      abort_by_port <= abort_by_port_next;
    end
  end

  // slots in use, counted in a registered tree of adders, since the register port reads it at leisure
  localparam int PAIRS = (GROUPS + 1) / 2;

  logic [8*PAIRS-1:0] in_use;
  logic [2:0]         group_count [2*PAIRS];
  logic [3:0]         pair_count [PAIRS];
  logic [SLOT_W:0]    total_sum;

  assign in_use = (8 * PAIRS)'(walker_busy | frame_busy);

  always_comb begin
    total_sum = '0;
    for (int p = 0; p < PAIRS; p++) begin
      total_sum = total_sum + (SLOT_W + 1)'(pair_count[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 2 * PAIRS; g++) begin
        group_count[g] <= '0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        pair_count[p] <= '0;
      end
      slots_in_use <= '0;
    end else begin
      for (int g = 0; g < 2 * PAIRS; g++) begin
        group_count[g] <= 3'(in_use[4*g]) + 3'(in_use[4*g+1]) + 3'(in_use[4*g+2]) + 3'(in_use[4*g+3]);
      end
      for (int p = 0; p < PAIRS; p++) begin
        pair_count[p] <= 4'(group_count[2*p]) + 4'(group_count[2*p+1]);
      end
      slots_in_use <= total_sum;
    end
  end

endmodule
