// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Random pattern shifted through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chain_plan::*;

  localparam real SCAN_PERIOD = 10.0;
  localparam int  CYCLES      = 2 * LONGEST + 8;

  // ---------------------------------------------------------------------------
  // Scan clocks
  // ---------------------------------------------------------------------------
  // Both clocks run at the scan period with their rising edges together.
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  always #(SCAN_PERIOD / 2) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2) cfg_clk  = ~cfg_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [147:0] pt_out;

  lielupe_ce dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .dmrs_valid    (1'b0),
    .dmrs_ready    (),
    .dmrs_sos      (1'b0),
    .dmrs_data     (128'b0),
    .pt_in         (148'b0),
    .pt_out        (pt_out),
    .eq_req_valid  (1'b0),
    .eq_req_ready  (),
    .eq_req_addr   (11'b0),
    .eq_rsp_valid  (),
    .eq_rsp_data   (),
    .eq_rec_valid  (),
    .eq_rec_rb     (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'b0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // pattern[chain][step] is on scan_in at rising edge number step. After edge
  // step, scan_out shows the bit of edge step - LENGTH + 1, inverted when the
  // chain inverts. Before that it must still be unknown, since every flop
  // starts unknown, so a shorter chain shows up as an early known bit.
  bit pattern [CHAINS][CYCLES + 1];
  int misses  [CHAINS];
  int early   [CHAINS];
  int checked [CHAINS];

  initial begin
    int failed;
    int first;
    bit good;

    failed = 0;
    foreach (pattern[chain, step]) begin
      pattern[chain][step] = 1'($urandom);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end

    for (int step = 1; step <= CYCLES; step++) begin
      @(negedge core_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        first = step - LENGTH[chain] + 1;
        if (first >= 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][first] ^ INVERT[chain])) begin
            misses[chain]++;
          end
        end else if (!$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
      end

      if (step < CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern[chain][step + 1];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      good = misses[chain] == 0 && early[chain] == 0 && checked[chain] == CYCLES - LENGTH[chain] + 1;
      $display("scan_shift: chain %2d  length %4d  inverts %0d  %4d bits checked, %0d wrong, %0d known early  %s",
               chain, LENGTH[chain], INVERT[chain], checked[chain], misses[chain], early[chain],
               good ? "pass" : "FAIL");
      failed += good ? 0 : 1;
    end

    $display("scan_shift: %0d chains passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) begin
      $display("RESULT pass");
    end else begin
      $display("RESULT fail");
      $error("scan_shift: %0d chains do not shift as traced", failed);
    end
    $finish;
  end

endmodule
