`timescale 1ps/1ps

module scan_shift_tb;

  // CHAINS, LENGTH and INVERT, as traced from the netlist
  `include "chains.svh"

  localparam int PERIOD = 5000;
  localparam int EXTRA = 64;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  hempstead_wde dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always begin
    #(PERIOD / 2);
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  int longest = 0;
  int cycles;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches = 0;

  initial begin
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    cycles = longest + EXTRA;

    // a new random bit into every chain each cycle; scan_out after edge c shows the bit of edge c - LENGTH + 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        pattern[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 20) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    $display("scan_shift: %0d chains, lengths up to %0d, %0d cycles of a random pattern", CHAINS, longest, cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, inverted %0d, %0d bits compared", chain, LENGTH[chain], INVERT[chain], compared[chain]);
      if (compared[chain] < EXTRA) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("scan_shift: FAIL, %0d mismatches", mismatches);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

  initial begin
    #(longint'(PERIOD) * 3000);
    $fatal(1, "scan_shift: FAIL, watchdog at %0t ps", $time);
  end

endmodule
