module wde_frame_pick
  import wde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // frame builder
  input  logic [SLOTS-1:0]      eligible,
  input  logic [SLOTS-1:0][1:0] slot_port,
  input  logic                  pick_ready,
  output logic                  pick_valid,
  output logic [SLOT_W-1:0]     pick_slot,
  output logic [SLOTS-1:0]      pick_onehot,

  // credit returns from the port mux
  input  logic [3:0]            port_credit_return,

  // BB_CREDIT writes and reads
  input  logic [3:0]            credit_load_valid,
  input  logic [15:0]           credit_load_value,
  output logic [3:0][15:0]      credit,
  output logic [3:0]            credit_loaded
);

  localparam int GROUP = 8;
  localparam int GROUPS = (SLOTS + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;

  logic [3:0] return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_q <= '0;
    end else begin
      return_q <= port_credit_return;
    end
  end

  // the two steps alternate so that every pick sees the count left by the one before
  logic second_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_step <= 1'b0;
    end else begin
      second_step <= !second_step;
    end
  end

  // first step, candidates
  logic [3:0]        credit_ok;
  logic [PADDED-1:0] candidate;
  logic [3:0]        take;

  // the slot just picked is not yet out of eligible, so it is left out here (pick_onehot is zero between picks)
  always_comb begin
    candidate = '0;
    for (int s = 0; s < SLOTS; s++) begin
      candidate[s] = eligible[s] && credit_ok[slot_port[s]] && !pick_onehot[s];
    end
  end

  // From 24 slots up the oldest eligible frame goes first, which keeps the slots' loops from bunching behind a
  // host that returns completions out of order. older[i][j] is set while slot i has been eligible longer than
  // slot j, and slots that become eligible together are ordered by index.
  if (SLOTS >= 24) begin : g_oldest
    logic [SLOTS-1:0]            eligible_q;
    logic [SLOTS-1:0]            rise;
    logic [SLOTS-1:0][SLOTS-1:0] older;
    logic [SLOTS-1:0]            oldest;
    logic [SLOTS-1:0]            winner;
    logic [1:0]                  winner_port;
    logic [SLOT_W-1:0]           winner_slot;
    logic                        picking;

    assign rise = eligible & ~eligible_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eligible_q <= '0;
        older <= '0;
      end else begin
        eligible_q <= eligible;
        for (int i = 0; i < SLOTS; i++) begin
          for (int j = 0; j < SLOTS; j++) begin
            if (rise[i] && rise[j]) begin
              older[i][j] <= i < j;
            end else if (rise[j]) begin
              older[i][j] <= eligible_q[i];
            end else if (rise[i]) begin
              older[i][j] <= 1'b0;
            end
          end
        end
      end
    end

    for (genvar i = 0; i < SLOTS; i++) begin : g_beaten
      logic [SLOTS-1:0] older_candidate;

      // a slot that becomes eligible in this cycle is younger than every other, before the matrix has it
      for (genvar k = 0; k < SLOTS; k++) begin : g_pair
        assign older_candidate[k] = candidate[k] && (rise[i] ? (!rise[k] || k < i) : (!rise[k] && older[k][i]));
      end

      assign oldest[i] = candidate[i] && older_candidate == '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        winner <= '0;
      end else if (!second_step) begin
        winner <= oldest;
      end
    end

    always_comb begin
      winner_port = '0;
      winner_slot = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (winner[s]) begin
          winner_port = winner_port | slot_port[s];
          winner_slot = winner_slot | SLOT_W'(s);
        end
      end
    end

    assign picking = second_step && (winner != '0) && pick_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_valid <= 1'b0;
        pick_slot <= '0;
        pick_onehot <= '0;
      end else begin
        pick_valid <= picking;
        pick_onehot <= picking ? winner : '0;
        if (picking) begin
          pick_slot <= winner_slot;
        end
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_take
      assign take[p] = picking && winner_port == 2'(p);
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($onehot0(winner)) else $error("more than one oldest frame");
      end
    end
  end else begin : g_round_robin
    // the lowest candidate of each group, with its slot and port
    // the slots above the round-robin pointer are kept as a mask, made when the pointer moves
    logic [PADDED-1:0]      above;
    logic [PADDED-1:0][1:0] padded_port;

    always_comb begin
      padded_port = '0;
      for (int s = 0; s < SLOTS; s++) begin
        padded_port[s] = slot_port[s];
      end
    end

    logic [PADDED-1:0] high_lowest;
    logic [PADDED-1:0] all_lowest;
    logic [GROUPS-1:0] high_any;
    logic [GROUPS-1:0] all_any;
    logic [2:0]        high_index [GROUPS];
    logic [2:0]        all_index [GROUPS];
    logic [1:0]        high_port [GROUPS];
    logic [1:0]        all_port [GROUPS];
    logic [PADDED-1:0] high_lowest_q;
    logic [PADDED-1:0] all_lowest_q;
    logic [GROUPS-1:0] high_any_q;
    logic [GROUPS-1:0] all_any_q;
    logic [2:0]        high_index_q [GROUPS];
    logic [2:0]        all_index_q [GROUPS];
    logic [1:0]        high_port_q [GROUPS];
    logic [1:0]        all_port_q [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wde_pick_lowest #(.WIDTH(GROUP), .INDEX_W(3)) u_high (
        .request (candidate[g*GROUP +: GROUP] & above[g*GROUP +: GROUP]),
        .found   (high_any[g]),
        .onehot  (high_lowest[g*GROUP +: GROUP]),
        .index   (high_index[g])
      );

      wde_pick_lowest #(.WIDTH(GROUP), .INDEX_W(3)) u_all (
        .request (candidate[g*GROUP +: GROUP]),
        .found   (all_any[g]),
        .onehot  (all_lowest[g*GROUP +: GROUP]),
        .index   (all_index[g])
      );

      always_comb begin
        high_port[g] = '0;
        all_port[g] = '0;
        for (int i = 0; i < GROUP; i++) begin
          if (high_lowest[g*GROUP+i]) begin
            high_port[g] = high_port[g] | padded_port[g*GROUP+i];
          end
          if (all_lowest[g*GROUP+i]) begin
            all_port[g] = all_port[g] | padded_port[g*GROUP+i];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        high_lowest_q <= '0;
        all_lowest_q <= '0;
        high_any_q <= '0;
        all_any_q <= '0;
      end else if (!second_step) begin
        high_lowest_q <= high_lowest;
        all_lowest_q <= all_lowest;
        high_any_q <= high_any;
        all_any_q <= all_any;
      end
    end

    always_ff @(posedge clk) begin
      if (!second_step) begin
        high_index_q <= high_index;
        all_index_q <= all_index;
        high_port_q <= high_port;
        all_port_q <= all_port;
      end
    end

    // second step, the first group above the pointer or else from slot 0
    logic              use_high;
    logic [GROUPS-1:0] group_request;
    logic [GROUPS-1:0] group_onehot;
    logic              group_found;
    logic [PADDED-1:0] winner;
    logic [1:0]        winner_port;
    logic [SLOT_W-1:0] winner_slot;
    logic              picking;

    assign use_high = |high_any_q;
    assign group_request = use_high ? high_any_q : all_any_q;

    wde_pick_lowest #(.WIDTH(GROUPS)) u_group (
      .request (group_request),
      .found   (group_found),
      .onehot  (group_onehot),
      .index   ()
    );

    always_comb begin
      winner_port = '0;
      winner_slot = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < GROUP; i++) begin
          winner[g*GROUP+i] = group_onehot[g] && (use_high ? high_lowest_q[g*GROUP+i] : all_lowest_q[g*GROUP+i]);
        end
        if (group_onehot[g]) begin
          winner_port = winner_port | (use_high ? high_port_q[g] : all_port_q[g]);
          winner_slot = winner_slot | SLOT_W'({g, use_high ? high_index_q[g] : all_index_q[g]});
        end
      end
    end

    assign picking = second_step && group_found && pick_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_valid <= 1'b0;
        pick_slot <= '0;
        pick_onehot <= '0;
        above <= '0;
      end else begin
        pick_valid <= picking;
        pick_onehot <= picking ? winner[SLOTS-1:0] : '0;
        if (picking) begin
          pick_slot <= winner_slot;
          for (int s = 0; s < PADDED; s++) begin
            above[s] <= s < SLOTS && (SLOT_W + 1)'(s) > (SLOT_W + 1)'(winner_slot);
          end
        end
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_take
      assign take[p] = picking && winner_port == 2'(p);
    end
  end

  // credit counters
  // The counts one up and one down, and whether they are zero, are made from the registers, so the pick only
  // chooses among them. The first step reads a registered flag instead of the count.
  logic [3:0][15:0] credit_up;
  logic [3:0][15:0] credit_down;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_up[p] = credit[p] + 16'd1;
      credit_down[p] = credit[p] - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_ok <= '0;
      credit_loaded <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (credit_load_valid[p]) begin
          credit[p] <= credit_load_value;
          credit_ok[p] <= credit_load_value != '0;
          credit_loaded[p] <= 1'b1;
        end else if (credit_loaded[p] && return_q[p] && !take[p]) begin
          credit[p] <= credit_up[p];
          credit_ok[p] <= credit[p] != 16'hffff;
        end else if (take[p] && !return_q[p]) begin
          credit[p] <= credit_down[p];
          credit_ok[p] <= credit[p] != 16'd1;
        end
      end
    end
  end

endmodule
