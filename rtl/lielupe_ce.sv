// -----------------------------------------------------------------------------
// lielupe_ce.sv
// Top level of the DMRS channel estimator macro
// -----------------------------------------------------------------------------
module lielupe_ce
  import lielupe_pkg::*;
#(
  parameter int N_LANES = 2
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // DMRS input from the FFT
  input  logic         dmrs_valid,
  output logic         dmrs_ready,
  input  logic         dmrs_sos,
  input  logic [127:0] dmrs_data,

  // Pass-through data-element bus
  input  logic [147:0] pt_in,
  output logic [147:0] pt_out,

  // Equalizer port
  input  logic         eq_req_valid,
  output logic         eq_req_ready,
  input  logic [10:0]  eq_req_addr,
  output logic         eq_rsp_valid,
  output logic [127:0] eq_rsp_data,
  output logic         eq_rec_valid,
  output logic [8:0]   eq_rec_rb,

  // AXI4-Lite configuration port
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Scan, stitched after placement
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_early_rst_n;
  logic core_sync_rst_n;
  logic cfg_early_rst_n;
  logic cfg_sync_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_sync_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .early_rst_n (cfg_early_rst_n),
    .rst_n       (cfg_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------
  cfg_t          cfg;
  status_event_t status_event;

  cfg_regs u_cfg_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_sync_rst_n),
    .cfg_early_rst_n  (cfg_early_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_sync_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg              (cfg),
    .status_event     (status_event)
  );

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------
  logic [TRACK_SRAMS-1:0]             track_ce;
  logic [TRACK_SRAMS-1:0]             track_we;
  logic [TRACK_SRAMS-1:0][7:0]        track_addr;
  logic [TRACK_SRAMS-1:0][127:0]      track_wdata;
  logic [TRACK_SRAMS-1:0][127:0]      track_rdata;

  logic [WEIGHT_SRAMS-1:0]            weight_ce;
  logic [WEIGHT_SRAMS-1:0]            weight_we;
  logic [WEIGHT_SRAMS-1:0][7:0]       weight_addr;
  logic [WEIGHT_SRAMS-1:0][127:0]     weight_wdata;
  logic [WEIGHT_SRAMS-1:0][127:0]     weight_rdata;
  logic [WEIGHT_SRAMS-1:0]            weight_write_load;

  for (genvar index = 0; index < TRACK_SRAMS; index++) begin : u_track_sram
    sram_256x128 #(
      .GATE_ADDRESS (1'b1)
    ) u_sram (
      .clk        (core_clk),
      .rst_n      (core_sync_rst_n),
      .scan_en    (scan_en),
      .ce         (track_ce[index]),
      .we         (track_we[index]),
      .write_load (track_ce[index] && track_we[index]),
      .addr       (track_addr[index]),
      .wdata      (track_wdata[index]),
      .rdata      (track_rdata[index])
    );
  end

  for (genvar index = 0; index < WEIGHT_SRAMS; index++) begin : u_weight_sram
    // The equalizer request drives the weight ce without a register, so the
    // address keeps its load multiplexer.
    sram_256x128 #(
      .GATE_ADDRESS (1'b0)
    ) u_sram (
      .clk        (core_clk),
      .rst_n      (core_sync_rst_n),
      .scan_en    (scan_en),
      .ce         (weight_ce[index]),
      .we         (weight_we[index]),
      .write_load (weight_write_load[index]),
      .addr       (weight_addr[index]),
      .wdata      (weight_wdata[index]),
      .rdata      (weight_rdata[index])
    );
  end

  // ---------------------------------------------------------------------------
  // Front end: DMRS input, LS, covariance and tracker
  // ---------------------------------------------------------------------------
  solve_job_t job;
  logic       job_valid;
  logic       job_ready;

  front_end u_front_end (
    .clk            (core_clk),
    .rst_n          (core_sync_rst_n),
    .early_rst_n    (core_early_rst_n),
    .scan_en        (scan_en),
    .dmrs_valid     (dmrs_valid),
    .dmrs_ready     (dmrs_ready),
    .dmrs_sos       (dmrs_sos),
    .dmrs_data      (dmrs_data),
    .cfg            (cfg),
    .sram_ce        (track_ce),
    .sram_we        (track_we),
    .sram_addr      (track_addr),
    .sram_wdata     (track_wdata),
    .sram_rdata     (track_rdata),
    .job            (job),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .symbol_done    (status_event.symbol_done),
    .symbol_abort   (status_event.symbol_abort),
    .orphan_element (status_event.orphan_element),
    .saturation     (status_event.front_saturation)
  );

  // ---------------------------------------------------------------------------
  // Solve engine
  // ---------------------------------------------------------------------------
  logic         record_valid;
  logic [8:0]   record_rb;
  logic [511:0] record_data;

  solve_engine #(
    .N_LANES (N_LANES)
  ) u_solve_engine (
    .clk               (core_clk),
    .rst_n             (core_sync_rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job               (job),
    .record_valid      (record_valid),
    .record_rb         (record_rb),
    .record_data       (record_data),
    .saturation        (status_event.solve_saturation)
  );

  // ---------------------------------------------------------------------------
  // Weight buffer and equalizer port
  // ---------------------------------------------------------------------------
  weight_buffer u_weight_buffer (
    .clk               (core_clk),
    .rst_n             (core_sync_rst_n),
    .early_rst_n       (core_early_rst_n),
    .scan_en           (scan_en),
    .record_valid      (record_valid),
    .record_rb         (record_rb),
    .record_data       (record_data),
    .eq_req_valid      (eq_req_valid),
    .eq_req_ready      (eq_req_ready),
    .eq_req_addr       (eq_req_addr),
    .eq_rsp_valid      (eq_rsp_valid),
    .eq_rsp_data       (eq_rsp_data),
    .eq_rec_valid      (eq_rec_valid),
    .eq_rec_rb         (eq_rec_rb),
    .sram_ce           (weight_ce),
    .sram_we           (weight_we),
    .sram_addr         (weight_addr),
    .sram_wdata        (weight_wdata),
    .sram_write_load   (weight_write_load),
    .sram_rdata        (weight_rdata),
    .bad_addr          (status_event.bad_eq_addr),
    .record_done       (status_event.record_done)
  );

  // ---------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------
  pass_through u_pass_through (
    .clk      (core_clk),
    .data_in  (pt_in),
    .data_out (pt_out)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs, rewired when the chains are stitched
  // ---------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
