// -----------------------------------------------------------------------------
// pt_latency_tb.sv
// Pass-through latency of a gate netlist
// -----------------------------------------------------------------------------
`timescale 1ns / 100fs

module pt_latency_tb;

  localparam real CORE_PERIOD = 1.017;
  localparam int  CYCLES      = 1000;
  localparam int  RESET_END   = 100;
  localparam int  LATENCY     = 2;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic core_clk;
  logic cfg_clk;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CORE_PERIOD / 2);
    forever begin
      cfg_clk = 1'b1;
      #(CORE_PERIOD);
      cfg_clk = 1'b0;
      #(CORE_PERIOD);
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic [147:0] pt_in      = '0;
  logic [147:0] pt_out;
  logic [15:0]  scan_out;

  lielupe_ce dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .dmrs_valid    (1'b0),
    .dmrs_ready    (),
    .dmrs_sos      (1'b0),
    .dmrs_data     (128'b0),
    .pt_in         (pt_in),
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
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Random data every cycle
  // ---------------------------------------------------------------------------
  // sent[step] is the word on pt_in at rising edge number step. The check runs
  // in and out of the core reset, which the pipeline must ignore.
  logic [147:0] sent [CYCLES + 1];
  int           checked  = 0;
  int           misses   = 0;
  int           early    = 0;
  int           late     = 0;

  function automatic logic [147:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    sent[1] = random_word();
    pt_in   = sent[1];

    for (int step = 1; step <= CYCLES; step++) begin
      @(negedge core_clk);

      if (step == RESET_END) begin
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
      end

      if (step > LATENCY - 1) begin
        checked++;
        if (pt_out !== sent[step - LATENCY + 1]) begin
          misses++;
          if (pt_out === sent[step]) begin
            early++;
          end else if (step > LATENCY && pt_out === sent[step - LATENCY]) begin
            late++;
          end
          if (misses <= 5) begin
            $display("pt_latency: edge %0d pt_out %h, expected %h", step, pt_out, sent[step - LATENCY + 1]);
          end
        end
      end

      if (step < CYCLES) begin
        sent[step + 1] = random_word();
        pt_in          = sent[step + 1];
      end
    end

    $display("pt_latency: %0d cycles checked, %0d misses (%0d at one cycle, %0d at three)",
             checked, misses, early, late);
    if (misses == 0 && checked == CYCLES - LATENCY + 1) begin
      $display("pt_latency: pt_out follows pt_in by exactly %0d core_clk cycles", LATENCY);
      $display("RESULT pass");
    end else begin
      $display("RESULT fail");
      $error("pt_latency: pt_out does not follow pt_in by %0d cycles", LATENCY);
    end
    $finish;
  end

endmodule
