// -----------------------------------------------------------------------------
// front_harness.sv
// Front end with its tracker SRAMs for the unit check
// -----------------------------------------------------------------------------
module front_harness
  import lielupe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          early_rst_n,

  input  logic          dmrs_valid,
  output logic          dmrs_ready,
  input  logic          dmrs_sos,
  input  logic [127:0]  dmrs_data,

  input  logic          cfg_enable,
  input  logic          cfg_clear,
  input  logic [8:0]    cfg_num_rb,
  input  logic [3:0]    cfg_port_mask,
  input  logic [3:0]    cfg_forget_shift,
  input  logic [15:0]   cfg_diag_load,
  input  logic [3:0]    cfg_shrink_shift,
  input  logic [3:0]    cfg_out_shift,

  output logic          job_valid,
  input  logic          job_ready,
  output logic [8:0]    job_rb,
  output logic [3:0]    job_port_mask,
  output logic [3:0]    job_out_shift,
  output logic [4:0]    job_exponent,
  output logic [71:0]   job_r_diag,
  output logic [215:0]  job_r_off,
  output logic [575:0]  job_h,

  output logic          symbol_done,
  output logic          symbol_abort,
  output logic          orphan_element,
  output logic          saturation
);

  cfg_t       cfg;
  solve_job_t job;

  assign cfg.enable       = cfg_enable;
  assign cfg.clear        = cfg_clear;
  assign cfg.num_rb       = cfg_num_rb;
  assign cfg.port_mask    = cfg_port_mask;
  assign cfg.forget_shift = cfg_forget_shift;
  assign cfg.diag_load    = cfg_diag_load;
  assign cfg.shrink_shift = cfg_shrink_shift;
  assign cfg.out_shift    = cfg_out_shift;

  assign job_rb        = job.rb;
  assign job_port_mask = job.port_mask;
  assign job_out_shift = job.out_shift;
  assign job_exponent  = job.exponent;
  assign job_r_diag    = job.r_diag;
  assign job_r_off     = job.r_off;
  assign job_h         = job.h;

  logic [TRACK_SRAMS-1:0]        track_ce;
  logic [TRACK_SRAMS-1:0]        track_we;
  logic [TRACK_SRAMS-1:0][7:0]   track_addr;
  logic [TRACK_SRAMS-1:0][127:0] track_wdata;
  logic [TRACK_SRAMS-1:0][127:0] track_rdata;

  for (genvar index = 0; index < TRACK_SRAMS; index++) begin : u_track_sram
    sram_256x128 #(
      .GATE_ADDRESS (1'b1)
    ) u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .ce         (track_ce[index]),
      .we         (track_we[index]),
      .write_load (track_ce[index] && track_we[index]),
      .addr       (track_addr[index]),
      .wdata      (track_wdata[index]),
      .rdata      (track_rdata[index])
    );
  end

  front_end u_front_end (
    .clk            (clk),
    .rst_n          (rst_n),
    .early_rst_n    (early_rst_n),
    .scan_en        (1'b0),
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
    .symbol_done    (symbol_done),
    .symbol_abort   (symbol_abort),
    .orphan_element (orphan_element),
    .saturation     (saturation)
  );

endmodule
