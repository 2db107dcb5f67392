module wde_tag_table
  import wde_pkg::*;
#(
  parameter int RECORD_W = 51
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // allocation
  output logic              tag_avail,
  output logic [TAG_W-1:0]  tag_next,
  input  logic              tag_take,

  // record write
  input  logic              tag_write_valid,
  output logic              tag_write_ready,
  input  logic [TAG_W-1:0]  tag_write_tag,
  input  logic [RECORD_W-1:0] tag_write_record,

  // record read at a completion's first beat
  input  logic              lookup_valid,
  input  logic [TAG_W-1:0]  lookup_tag,
  output logic              tag_write_blocked,
  output logic              record_valid,
  output logic [RECORD_W-1:0] record_data,
  output logic              record_known,

  // end of a completion
  input  logic              free_valid,
  input  logic [TAG_W-1:0]  free_tag,

  // reads waiting for their handshake
  input  logic              host_rd_valid,
  input  logic [TAG_W-1:0]  host_rd_tag,
  input  logic [READ_QUEUE-1:0] queued_valid,
  input  logic [TAG_W-1:0]  queued_tag [READ_QUEUE]
);

  localparam int GROUPS = TAGS / 16;

  logic [TAGS-1:0]    free;
  logic [GROUPS-1:0]  group_free;
  logic               group_valid;
  logic [3:0]         group;
  logic [15:0]        group_bits;
  logic               found;
  logic [3:0]         found_index;
  logic               load_next;
  logic               write_pending;
  logic [TAG_W-1:0]   write_tag;
  logic               write_go;

  logic               ram_enable;
  logic               ram_write;
  logic [7:0]         ram_addr;
  logic [RECORD_W-1:0] ram_wdata;
  logic [63:0]        ram_rdata;
  logic               read_pending;
  logic               read_wait;
  logic               known;
  logic               queued_hit;
  logic               known_wait;
  logic               free_known;
  logic               free_go;
  logic               write_clk;
  logic               read_clk;

  // two registered steps find a group with a free tag, then the first free tag in it
  // the group summary is a cycle old, so a search can find its group empty and try again
  // the candidate leaves the free list when it is chosen, so that no search can choose it twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_free <= '0;
      group_valid <= 1'b0;
      group <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_free[g] <= |free[16*g +: 16];
      end
      group_valid <= |group_free;
      group <= '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_free[g]) begin
          group <= 4'(g);
        end
      end
    end
  end

  assign group_bits = free[16*group +: 16];

  always_comb begin
    found = |group_bits;
    found_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (group_bits[i]) begin
        found_index = 4'(i);
      end
    end
  end

  assign load_next = group_valid & found & (!tag_avail | tag_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      tag_avail <= 1'b0;
      tag_next <= '0;
    end else begin
      if (tag_take) begin
        tag_avail <= 1'b0;
      end
      if (load_next) begin
        tag_avail <= 1'b1;
        tag_next <= {group, found_index};
        free[{group, found_index}] <= 1'b0;
      end
      if (free_go) begin
        free[free_tag] <= 1'b1;
      end
    end
  end

  // a record waits in the write register while a completion's first beat reads, and ready then falls for a
  // cycle where another first beat could follow, so the write goes before the new tag can be looked up
  assign tag_write_ready = !write_pending;
  assign write_go = write_pending & !lookup_valid;
  assign tag_write_blocked = write_pending & lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (write_pending & !write_go) | tag_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write_valid && !write_pending) begin
      write_tag <= tag_write_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_pending <= 1'b0;
      read_wait <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      ram_enable <= lookup_valid | write_go;
      ram_write <= write_go;
      read_pending <= lookup_valid;
      read_wait <= read_pending;
      record_valid <= read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      ram_addr <= write_tag;
    end else begin
      ram_addr <= lookup_tag;
    end
  end

  wde_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tag_write_valid & !write_pending),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_wdata <= tag_write_record;
  end

  wde_sram_256x64 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  ({(64 - RECORD_W)'(0), ram_wdata}),
    .rdata  (ram_rdata)
  );

  // A completion's tag returns two cycles after its last beat is taken, only if its first beat found the tag
  // outstanding. That judgement is known_wait for a one-beat completion and record_known for a longer one.
  assign free_known = read_wait ? known_wait : record_known;
  assign free_go = free_valid & free_known;

  // the reads still in the walker's queue
  if (READ_PACE) begin : g_queued
    always_comb begin
      queued_hit = 1'b0;
      for (int i = 0; i < READ_QUEUE; i++) begin
        queued_hit = queued_hit | (queued_valid[i] & (queued_tag[i] == ram_addr));
      end
    end
  end else begin : g_no_queue
    assign queued_hit = 1'b0;
  end

  // the reserved candidate, the reads waiting for their handshake and the tag returning in this cycle are not
  // outstanding
  assign known = !free[ram_addr]
               & !(tag_avail & (tag_next == ram_addr))
               & !(host_rd_valid & (host_rd_tag == ram_addr))
               & !queued_hit
               & !(free_go & (free_tag == ram_addr));

  always_ff @(posedge clk) begin
    known_wait <= known;
  end

  wde_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_wait),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    record_data <= ram_rdata[RECORD_W-1:0];
    record_known <= known_wait;
  end

  // the invariants hold from the unit's first reset on, not in a random power-up state
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  a_one_access: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(lookup_valid && write_go));
  a_write_free: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(tag_write_valid && write_pending));
  a_free_taken: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(free_go && free[free_tag]));
  a_take_avail: assert property (@(posedge clk) disable iff ((rst_n !== 1'b1) || !reset_seen) !(tag_take && !tag_avail));

endmodule
