// -----------------------------------------------------------------------------
// axi_reset_tb.sv
// AXI4-Lite port of the block across a cfg_rst_n reset
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module axi_reset_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // cfg_clk is core_clk divided by two, rising with every second core_clk edge.
  localparam real HIGH_NS  = 0.508;
  localparam real LOW_NS   = 0.509;
  localparam real DRIVE_NS = 0.2;

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    forever begin
      #(LOW_NS);
      cfg_clk  = !cfg_clk;
      core_clk = 1'b1;
      #(HIGH_NS);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Master side
  // ---------------------------------------------------------------------------
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         awvalid    = 1'b0;
  logic [11:0]  awaddr     = '0;
  logic         wvalid     = 1'b0;
  logic [31:0]  wdata      = '0;
  logic [3:0]   wstrb      = '0;
  logic         bready     = 1'b0;
  logic         arvalid    = 1'b0;
  logic [11:0]  araddr     = '0;
  logic         rready     = 1'b0;

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------
  logic         block_awready;
  logic         block_wready;
  logic         block_bvalid;
  logic [1:0]   block_bresp;
  logic         block_arready;
  logic         block_rvalid;
  logic [31:0]  block_rdata;
  logic [1:0]   block_rresp;
  logic         dmrs_ready;
  logic [147:0] pt_out;
  logic         eq_req_ready;
  logic         eq_rsp_valid;
  logic [127:0] eq_rsp_data;
  logic         eq_rec_valid;
  logic [8:0]   eq_rec_rb;
  logic [15:0]  scan_out;

  lielupe_ce dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .dmrs_valid    (1'b0),
    .dmrs_ready    (dmrs_ready),
    .dmrs_sos      (1'b0),
    .dmrs_data     (128'd0),
    .pt_in         (148'd0),
    .pt_out        (pt_out),
    .eq_req_valid  (1'b0),
    .eq_req_ready  (eq_req_ready),
    .eq_req_addr   (11'd0),
    .eq_rsp_valid  (eq_rsp_valid),
    .eq_rsp_data   (eq_rsp_data),
    .eq_rec_valid  (eq_rec_valid),
    .eq_rec_rb     (eq_rec_rb),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (block_awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (block_wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (block_bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (block_bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (block_arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (block_rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (block_rdata),
    .s_axi_rresp   (block_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stand-in slave
  // ---------------------------------------------------------------------------
  logic         stand_in_awready;
  logic         stand_in_wready;
  logic         stand_in_bvalid;
  logic [1:0]   stand_in_bresp;
  logic         stand_in_arready;
  logic         stand_in_rvalid;
  logic [31:0]  stand_in_rdata;
  logic [1:0]   stand_in_rresp;

  axi_reset_stand_in stand_in (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awvalid (awvalid),
    .awready (stand_in_awready),
    .wvalid  (wvalid),
    .wready  (stand_in_wready),
    .bvalid  (stand_in_bvalid),
    .bready  (bready),
    .bresp   (stand_in_bresp),
    .arvalid (arvalid),
    .arready (stand_in_arready),
    .rvalid  (stand_in_rvalid),
    .rready  (rready),
    .rdata   (stand_in_rdata),
    .rresp   (stand_in_rresp)
  );

  // ---------------------------------------------------------------------------
  // Port under test
  // ---------------------------------------------------------------------------
  bit use_stand_in;

  initial begin
    use_stand_in = $test$plusargs("stand_in");
  end

  logic         awready;
  logic         wready;
  logic         bvalid;
  logic [1:0]   bresp;
  logic         arready;
  logic         rvalid;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  assign awready = use_stand_in ? stand_in_awready : block_awready;
  assign wready  = use_stand_in ? stand_in_wready  : block_wready;
  assign bvalid  = use_stand_in ? stand_in_bvalid  : block_bvalid;
  assign bresp   = use_stand_in ? stand_in_bresp   : block_bresp;
  assign arready = use_stand_in ? stand_in_arready : block_arready;
  assign rvalid  = use_stand_in ? stand_in_rvalid  : block_rvalid;
  assign rdata   = use_stand_in ? stand_in_rdata   : block_rdata;
  assign rresp   = use_stand_in ? stand_in_rresp   : block_rresp;

  // The stream case breaks AXI on purpose, so the monitor takes the master's
  // valids in reset as its premise and opens the handshake rule at E+3.
  logic late_master = 1'b0;

  axi_reset_monitor monitor (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n),
    .late_master (late_master),
    .awvalid     (awvalid),
    .awready     (awready),
    .wvalid      (wvalid),
    .wready      (wready),
    .bvalid      (bvalid),
    .bready      (bready),
    .arvalid     (arvalid),
    .arready     (arready),
    .rvalid      (rvalid),
    .rready      (rready)
  );

  // ---------------------------------------------------------------------------
  // Master tasks
  // ---------------------------------------------------------------------------
  // Inputs change DRIVE_NS after a cfg_clk edge, so a handshake seen at that
  // point completes at the next edge.
  localparam logic [11:0] ADDRESS_NUM_RB = 12'h004;
  localparam int          TIMEOUT        = 32;

  int failures = 0;

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge cfg_clk);
      #(DRIVE_NS);
    end
  endtask

  task automatic fail(input string message);
    $display("FAIL axi_reset_tb: %s", message);
    failures++;
  endtask

  // A response is taken when the ready is high, and left pending otherwise.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    int waited;

    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = 4'hF;
    aw_done = 1'b0;
    w_done  = 1'b0;
    waited  = 0;
    while (!(aw_done && w_done)) begin
      if (waited == TIMEOUT) begin
        fail($sformatf("write of 0x%03h not accepted in %0d cycles", address, TIMEOUT));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
      aw_done = aw_done || awready;
      w_done  = w_done || wready;
      cycles(1);
      awvalid = awvalid && !aw_done;
      wvalid  = wvalid && !w_done;
      waited++;
    end

    waited = 0;
    while (!bvalid) begin
      if (waited == TIMEOUT) begin
        fail($sformatf("no write response to 0x%03h in %0d cycles", address, TIMEOUT));
        return;
      end
      cycles(1);
      waited++;
    end
    if (bready) begin
      if (bresp !== 2'b00) begin
        fail($sformatf("write of 0x%03h answered %b", address, bresp));
      end
      cycles(1);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    arvalid = 1'b1;
    araddr  = address;
    waited  = 0;
    while (!arready) begin
      if (waited == TIMEOUT) begin
        fail($sformatf("read of 0x%03h not accepted in %0d cycles", address, TIMEOUT));
        arvalid = 1'b0;
        data    = 'x;
        return;
      end
      cycles(1);
      waited++;
    end
    cycles(1);
    arvalid = 1'b0;

    waited = 0;
    while (!rvalid) begin
      if (waited == TIMEOUT) begin
        fail($sformatf("no read response from 0x%03h in %0d cycles", address, TIMEOUT));
        data = 'x;
        return;
      end
      cycles(1);
      waited++;
    end
    data = rdata;
    if (rready) begin
      if (rresp !== 2'b00) begin
        fail($sformatf("read of 0x%03h answered %b", address, rresp));
      end
      cycles(1);
    end
  endtask

  task automatic expect_num_rb(input logic [31:0] expected, input string when);
    logic [31:0] value;

    axi_read(ADDRESS_NUM_RB, value);
    if (!use_stand_in && value !== expected) begin
      fail($sformatf("NUM_RB reads %0d %s, expected %0d", value, when, expected));
    end
  endtask

  // cfg_rst_n falls now, so the next edge is E, and it is sampled low at
  // exactly the given number of edges.
  task automatic port_reset(input int low_edges);
    cfg_rst_n = 1'b0;
    cycles(low_edges);
    cfg_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  localparam int RESET_EDGES = 4;

  string case_name;

  // Required practice: nothing in flight at the falling edge, the master held
  // idle with the port, cfg_rst_n low for 4 cycles, and a new access in the
  // first cycle after the reset ends.
  task automatic case_clean();
    bready = 1'b1;
    rready = 1'b1;
    axi_write(ADDRESS_NUM_RB, 32'd100);
    expect_num_rb(32'd100, "before the reset");
    cycles(2);

    port_reset(RESET_EDGES);
    cycles(1);
    expect_num_rb(32'd273, "after the reset");
    axi_write(ADDRESS_NUM_RB, 32'd200);
    expect_num_rb(32'd200, "after a write that follows the reset");
  endtask

  // A write response and a read response are pending at the falling edge,
  // both presented at the edge before E and not taken. The master is reset
  // with the port and holds every valid and ready low until it reads in the
  // first cycle after the reset, with bready and rready high from then on.
  task automatic case_pending();
    logic [31:0] value;

    bready = 1'b0;
    rready = 1'b0;
    axi_write(ADDRESS_NUM_RB, 32'd100);
    axi_read(ADDRESS_NUM_RB, value);
    cycles(1);
    if (!bvalid || !rvalid) begin
      fail("the write and read responses are not both pending before the reset");
    end

    port_reset(RESET_EDGES);
    cycles(1);
    bready = 1'b1;
    rready = 1'b1;
    expect_num_rb(32'd273, "in the first access after the reset");
    axi_write(ADDRESS_NUM_RB, 32'd200);
    expect_num_rb(32'd200, "after a write that follows the reset");
  endtask

  // A master whose own reset lands three cycles after the port's keeps
  // awvalid, wvalid and arvalid high across the falling edge, with bready and
  // rready high. Three resets cover the three phases of the port's
  // three-cycle write and read turns.
  // +hold_edges=4 keeps the valids up to edge E+3, which only a slave that
  // takes a transfer in reset can turn into a handshake.
  task automatic case_stream();
    int hold_edges;

    if (!$value$plusargs("hold_edges=%d", hold_edges)) begin
      hold_edges = 3;
    end
    if (hold_edges < 1 || hold_edges > RESET_EDGES) begin
      $fatal(1, "axi_reset_tb: +hold_edges=%0d is not 1 to %0d", hold_edges, RESET_EDGES);
    end

    bready = 1'b1;
    rready = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      awaddr  = ADDRESS_NUM_RB;
      wdata   = 32'd100;
      wstrb   = 4'hF;
      araddr  = ADDRESS_NUM_RB;
      awvalid = 1'b1;
      wvalid  = 1'b1;
      arvalid = 1'b1;
      cycles(9 + phase);

      cfg_rst_n = 1'b0;
      cycles(hold_edges);
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
      cycles(RESET_EDGES - hold_edges);
      cfg_rst_n = 1'b1;
      cycles(6);
    end
    expect_num_rb(32'd273, "after the last reset");
  endtask

  // ---------------------------------------------------------------------------
  // Case premises
  // ---------------------------------------------------------------------------
  // Each case fails unless the monitor saw the resets, reset lengths and
  // pending responses that the case is about.
  task automatic expect_resets(input int count);
    if (monitor.reset_count() != count) begin
      fail($sformatf("%0d resets seen, expected %0d", monitor.reset_count(), count));
      return;
    end
    for (int index = 0; index < count; index++) begin
      if (monitor.reset_length(index) != RESET_EDGES) begin
        fail($sformatf("reset %0d has R at E+%0d, expected E+%0d", index + 1,
                       monitor.reset_length(index), RESET_EDGES));
      end
    end
  endtask

  task automatic expect_pending(input bit write, input bit read);
    if (monitor.write_pending_at_fall(0) != write) begin
      fail($sformatf("write response pending at the falling edge is %0d, expected %0d",
                     monitor.write_pending_at_fall(0), write));
    end
    if (monitor.read_pending_at_fall(0) != read) begin
      fail($sformatf("read response pending at the falling edge is %0d, expected %0d",
                     monitor.read_pending_at_fall(0), read));
    end
  endtask

  // The late master must complete handshakes at both E+1 and E+2 over the
  // three phases, or the rule for them was not exercised.
  task automatic expect_early_handshakes();
    bit [1:0] edges;

    edges = 2'b00;
    for (int index = 0; index < monitor.reset_count(); index++) begin
      edges |= monitor.early_handshake_edges(index);
    end
    if (edges != 2'b11) begin
      fail($sformatf("late master handshakes seen at E+1 %0d and at E+2 %0d, expected both",
                     edges[0], edges[1]));
    end
  endtask

  task automatic check_premise();
    case (case_name)
      "clean": begin
        expect_resets(1);
        expect_pending(1'b0, 1'b0);
      end
      "pending": begin
        expect_resets(1);
        expect_pending(1'b1, 1'b1);
      end
      "stream": begin
        expect_resets(3);
        expect_early_handshakes();
      end
      default: begin
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin : sequencer
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "axi_reset_tb: no +case= given");
    end
    late_master = case_name == "stream";
    if (use_stand_in) begin
      $display("axi_reset_tb: case %s on the stand-in slave", case_name);
    end else begin
      $display("axi_reset_tb: case %s on the block", case_name);
    end

    // Power-on reset of both domains
    cycles(8);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    cycles(6);

    case (case_name)
      "clean":   case_clean();
      "pending": case_pending();
      "stream":  case_stream();
      default:   $fatal(1, "axi_reset_tb: unknown case %s", case_name);
    endcase
    cycles(4);

    check_premise();
    failures += monitor.report();
    if (failures != 0) begin
      $fatal(1, "axi_reset_tb: case %s FAILED with %0d failures", case_name, failures);
    end
    $display("axi_reset_tb: case %s PASSED", case_name);
    $finish;
  end

endmodule
