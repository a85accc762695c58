// -----------------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after reset, gate netlist
// -----------------------------------------------------------------------------
`timescale 1ns / 100fs

module reset_x_tb;

  localparam real CORE_PERIOD  = 1.017;
  localparam int  CORE_RESET   = 8;
  localparam int  CFG_RESET    = 4;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  TAIL_CYCLES  = 300;
  localparam int  WAIT_LIMIT   = 64;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // cfg_clk rises with every second core_clk rising edge.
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
  logic         core_rst_n    = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         dmrs_valid    = 1'b0;
  logic         dmrs_ready;
  logic         dmrs_sos      = 1'b0;
  logic [127:0] dmrs_data     = '0;
  logic [147:0] pt_out;
  logic         eq_req_valid  = 1'b0;
  logic         eq_req_ready;
  logic [10:0]  eq_req_addr   = '0;
  logic         eq_rsp_valid;
  logic [127:0] eq_rsp_data;
  logic         eq_rec_valid;
  logic [8:0]   eq_rec_rb;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

  lielupe_ce dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .dmrs_valid    (dmrs_valid),
    .dmrs_ready    (dmrs_ready),
    .dmrs_sos      (dmrs_sos),
    .dmrs_data     (dmrs_data),
    .pt_in         (148'b0),
    .pt_out        (pt_out),
    .eq_req_valid  (eq_req_valid),
    .eq_req_ready  (eq_req_ready),
    .eq_req_addr   (eq_req_addr),
    .eq_rsp_valid  (eq_rsp_valid),
    .eq_rsp_data   (eq_rsp_data),
    .eq_rec_valid  (eq_rec_valid),
    .eq_rec_rb     (eq_rec_rb),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control output monitor
  // ---------------------------------------------------------------------------
  // Outputs change only after rising edges, so each falling edge of core_clk
  // sees the value that both clocks' next rising edge will use.
  // scan_out is left out: in func mode it shows the last flop of its chain,
  // which may be a data flop without reset, and it is defined only in shift.
  localparam int CONTROLS = 9;

  string names [CONTROLS] = '{
    "dmrs_ready", "eq_req_ready", "eq_rsp_valid", "eq_rec_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"
  };

  logic [CONTROLS-1:0] controls;
  assign controls = {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready,
                     s_axi_awready, eq_rec_valid, eq_rsp_valid, eq_req_ready, dmrs_ready};

  bit monitoring = 1'b0;
  int cycles     = 0;
  int unknown    = 0;
  int first_seen [CONTROLS];

  initial begin
    foreach (first_seen[index]) begin
      first_seen[index] = -1;
    end
  end

  always @(negedge core_clk) begin
    if (monitoring) begin
      cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown++;
          if (first_seen[index] < 0) begin
            first_seen[index] = cycles;
            $display("reset_x: %s is %b at cycle %0d after reset", names[index], controls[index], cycles);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------
  // Each handshake is decided from the ready seen at a falling edge, because it
  // holds through the next rising edge.
  int axi_writes = 0;
  int axi_reads  = 0;
  int eq_reads   = 0;
  int eq_answers = 0;
  int dmrs_beats = 0;
  int timeouts   = 0;

  always @(negedge core_clk) begin
    if (monitoring && eq_rsp_valid === 1'b1) begin
      eq_answers++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done  = 1'b0;
    bit data_done     = 1'b0;
    bit response      = 1'b0;
    bit address_taken;
    bit data_taken;
    bit answer;

    @(negedge cfg_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    for (int wait_cycles = 0; wait_cycles < WAIT_LIMIT && !response; wait_cycles++) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken    = s_axi_wvalid && s_axi_wready === 1'b1;
      answer        = s_axi_bvalid === 1'b1 && address_done && data_done;
      @(negedge cfg_clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done  = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done    = 1'b1;
      end
      response = answer;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    if (response) begin
      axi_writes++;
    end else begin
      timeouts++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit address_done  = 1'b0;
    bit response      = 1'b0;
    bit address_taken;
    bit answer;

    @(negedge cfg_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    for (int wait_cycles = 0; wait_cycles < WAIT_LIMIT && !response; wait_cycles++) begin
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      answer        = s_axi_rvalid === 1'b1 && address_done;
      @(negedge cfg_clk);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        address_done  = 1'b1;
      end
      response = answer;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    if (response) begin
      axi_reads++;
    end else begin
      timeouts++;
    end
  endtask

  task automatic eq_read(input logic [8:0] rb, input logic [1:0] word);
    bit taken = 1'b0;

    @(negedge core_clk);
    eq_req_valid = 1'b1;
    eq_req_addr  = {rb, word};
    for (int wait_cycles = 0; wait_cycles < WAIT_LIMIT && !taken; wait_cycles++) begin
      taken = eq_req_ready === 1'b1;
      @(negedge core_clk);
    end
    eq_req_valid = 1'b0;
    if (taken) begin
      eq_reads++;
    end else begin
      timeouts++;
    end
  endtask

  task automatic dmrs_beat(input logic start, input logic [127:0] data);
    bit taken = 1'b0;

    @(negedge core_clk);
    dmrs_valid = 1'b1;
    dmrs_sos   = start;
    dmrs_data  = data;
    for (int wait_cycles = 0; wait_cycles < WAIT_LIMIT && !taken; wait_cycles++) begin
      taken = dmrs_ready === 1'b1;
      @(negedge core_clk);
    end
    dmrs_valid = 1'b0;
    dmrs_sos   = 1'b0;
    if (taken) begin
      dmrs_beats++;
    end else begin
      timeouts++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // +fault=core or +fault=cfg leaves that reset deasserted, which must fail.
  string fault = "";

  initial begin
    void'($value$plusargs("fault=%s", fault));

    // Both resets at their minimum lengths, from an unknown state
    if (fault == "core") begin
      core_rst_n = 1'b1;
    end
    if (fault == "cfg") begin
      cfg_rst_n = 1'b1;
    end
    fork
      begin
        repeat (CORE_RESET) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    monitoring = 1'b1;

    // Idle inputs
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // A few transfers on every port
    axi_write(12'h00C, 32'h5);
    axi_read(12'h00C);
    axi_read(12'h100);
    axi_read(12'h800);
    eq_read(9'd0, 2'd0);
    eq_read(9'd1, 2'd3);
    eq_read(9'd300, 2'd1);
    dmrs_beat(1'b1, 128'h1234_5678);
    for (int element = 0; element < 12; element++) begin
      dmrs_beat(1'b0, {4{$urandom}});
    end

    // Idle again
    repeat (TAIL_CYCLES) @(negedge core_clk);

    $display("reset_x: %0d cycles after reset, %0d unknown control samples", cycles, unknown);
    $display("reset_x: transfers done, AXI writes %0d of 1, AXI reads %0d of 3, equalizer reads %0d of 3 with %0d responses, DMRS beats %0d of 13",
             axi_writes, axi_reads, eq_reads, eq_answers, dmrs_beats);
    if (unknown == 0 && timeouts == 0 && eq_answers == eq_reads) begin
      $display("RESULT pass");
    end else begin
      $display("RESULT fail");
      $error("reset_x: control outputs unknown or transfers lost after reset");
    end
    $finish;
  end

endmodule
