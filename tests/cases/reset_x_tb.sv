`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_PERIOD = 689;
  localparam int REG_CLK_PERIOD = 4000;
  localparam int RST_CYCLES = 32;
  localparam int REG_RST_CYCLES = 8;
  localparam int SETTLE_CYCLES = 600;
  localparam longint WATCHDOG_PS = 5_000_000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         host_ctx_valid = 1'b0;
  logic         host_ctx_ready;
  logic [9:0]   host_ctx_xid = 'x;
  logic [127:0] host_ctx_record = 'x;
  logic         host_rd_valid;
  logic         host_rd_ready = 1'b1;
  logic [63:0]  host_rd_addr;
  logic [9:0]   host_rd_len;
  logic [7:0]   host_rd_tag;
  logic         host_cpl_valid = 1'b0;
  logic         host_cpl_ready;
  logic [7:0]   host_cpl_tag = 'x;
  logic [255:0] host_cpl_data = 'x;
  logic         host_cpl_last = 'x;
  logic         host_cpl_error = 'x;
  logic         port_xrdy_valid = 1'b0;
  logic         port_xrdy_ready;
  logic [9:0]   port_xrdy_xid = 'x;
  logic [15:0]  port_xrdy_rx_id = 'x;
  logic [31:0]  port_xrdy_offset = 'x;
  logic [31:0]  port_xrdy_length = 'x;
  logic         port_frame_valid;
  logic         port_frame_ready = 1'b1;
  logic [255:0] port_frame_data;
  logic         port_frame_sof;
  logic         port_frame_eof;
  logic [4:0]   port_frame_bytes;
  logic [1:0]   port_frame_port;
  logic [3:0]   port_credit_return = '0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 'x;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = 'x;
  logic [23:0]  scan_out;

  hempstead_wde dut (.*);

  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // checking windows, opened once each reset has had its effect
  logic clk_checking = 1'b0;
  logic reg_checking = 1'b0;
  int   clk_samples = 0;
  int   reg_samples = 0;
  int   unknowns = 0;
  int   reads = 0;

  // the reset's effect time at the ports; a shorter time can be given to see the check fail
  int   effect_cycles = 4;
  initial void'($value$plusargs("effect_cycles=%d", effect_cycles));

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= 20) begin
      $display("reset_x: %s is unknown at %0t ps", name, $time);
    end
  endtask

  // payload flags are judged only while their valid is high
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_samples++;
      if ($isunknown(host_ctx_ready)) unknown("host_ctx_ready");
      if ($isunknown(host_rd_valid)) unknown("host_rd_valid");
      if ($isunknown(host_cpl_ready)) unknown("host_cpl_ready");
      if ($isunknown(port_xrdy_ready)) unknown("port_xrdy_ready");
      if ($isunknown(port_frame_valid)) unknown("port_frame_valid");
      if (port_frame_valid === 1'b1 && $isunknown({port_frame_sof, port_frame_eof, port_frame_bytes, port_frame_port})) begin
        unknown("port_frame_sof, eof, bytes or port");
      end
      if (host_rd_valid === 1'b1 && $isunknown({host_rd_len, host_rd_tag})) unknown("host_rd_len or tag");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if ($isunknown(reg_irq)) unknown("reg_irq");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
  end

  task automatic register_read(input logic [11:0] address);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_write <= 1'b0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    $display("reset_x: register 0x%03h reads 0x%08h", address, reg_rdata);
    reads++;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    reg_addr <= 'x;
    reg_write <= 'x;
  endtask

  // both resets low from power-up, for their minimum lengths
  initial begin
    fork
      begin
        repeat (effect_cycles) @(posedge clk);
        clk_checking = 1'b1;
      end
      begin
        repeat (effect_cycles) @(posedge reg_clk);
        reg_checking = 1'b1;
      end
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RST_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    // registers that the interface defines after reset, then the rest of the init sweep
    register_read(12'h000);
    register_read(12'h004);
    register_read(12'h008);
    register_read(12'h020);
    register_read(12'h040);
    repeat (SETTLE_CYCLES) @(posedge clk);

    $display("reset_x: rst_n %0d clk cycles, reg_rst_n %0d reg_clk cycles, checked from cycle %0d of each",
             RST_CYCLES, REG_RST_CYCLES, effect_cycles);
    $display("reset_x: %0d clk samples of host_ctx_ready, host_rd_valid, host_cpl_ready, port_xrdy_ready, port_frame_valid",
             clk_samples);
    $display("reset_x: %0d reg_clk samples of reg_ack and reg_irq, %0d register reads", reg_samples, reads);
    if (unknowns != 0 || clk_samples == 0 || reg_samples == 0 || reads != 5) begin
      $error("reset_x: FAIL, %0d unknown samples", unknowns);
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_PS);
    $fatal(1, "reset_x: FAIL, watchdog at %0t ps", $time);
  end

endmodule
