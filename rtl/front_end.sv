// -----------------------------------------------------------------------------
// front_end.sv
// DMRS input, LS, covariance and tracker chain
// -----------------------------------------------------------------------------
module front_end
  import lielupe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          early_rst_n,
  input  logic                          scan_en,

  // DMRS port
  input  logic                          dmrs_valid,
  output logic                          dmrs_ready,
  input  logic                          dmrs_sos,
  input  logic [127:0]                  dmrs_data,

  // Configuration levels
  input  cfg_t                          cfg,

  // Tracker SRAMs
  output logic [TRACK_SRAMS-1:0]        sram_ce,
  output logic [TRACK_SRAMS-1:0]        sram_we,
  output logic [TRACK_SRAMS-1:0][7:0]   sram_addr,
  output logic [TRACK_SRAMS-1:0][127:0] sram_wdata,
  input  logic [TRACK_SRAMS-1:0][127:0] sram_rdata,

  // Solve engine
  output solve_job_t                    job,
  output logic                          job_valid,
  input  logic                          job_ready,

  // Status events
  output logic                          symbol_done,
  output logic                          symbol_abort,
  output logic                          orphan_element,
  output logic                          saturation
);

  // ---------------------------------------------------------------------------
  // DMRS input and Gold sequence
  // ---------------------------------------------------------------------------
  logic         element_valid;
  logic [127:0] element_data;
  logic [3:0]   element_index;
  logic [8:0]   element_rb;
  logic         abort;
  logic [3:0]   symbol_port_mask;
  logic [3:0]   symbol_forget_shift;
  logic [15:0]  symbol_diag_load;
  logic [3:0]   symbol_shrink_shift;
  logic [3:0]   symbol_out_shift;
  logic         symbol_restart;
  logic         gold_seed;
  logic [30:0]  gold_c_init;
  logic         gold_next_pair;
  logic         gold_advance;
  logic [1:0]   pair_bits;
  logic [4:0]   occupancy_next;

  dmrs_in u_dmrs_in (
    .clk                 (clk),
    .rst_n               (rst_n),
    .early_rst_n         (early_rst_n),
    .scan_en             (scan_en),
    .dmrs_valid          (dmrs_valid),
    .dmrs_ready          (dmrs_ready),
    .dmrs_sos            (dmrs_sos),
    .dmrs_data           (dmrs_data),
    .cfg                 (cfg),
    .buffered_next       (occupancy_next),
    .element_valid       (element_valid),
    .element_data        (element_data),
    .element_index       (element_index),
    .element_rb          (element_rb),
    .abort               (abort),
    .symbol_port_mask    (symbol_port_mask),
    .symbol_forget_shift (symbol_forget_shift),
    .symbol_diag_load    (symbol_diag_load),
    .symbol_shrink_shift (symbol_shrink_shift),
    .symbol_out_shift    (symbol_out_shift),
    .symbol_restart      (symbol_restart),
    .gold_seed           (gold_seed),
    .gold_c_init         (gold_c_init),
    .gold_next_pair      (gold_next_pair),
    .gold_advance        (gold_advance),
    .symbol_done         (symbol_done),
    .symbol_abort        (symbol_abort),
    .orphan_element      (orphan_element)
  );

  gold_seq u_gold_seq (
    .clk       (clk),
    .seed      (gold_seed),
    .c_init    (gold_c_init),
    .next_pair (gold_next_pair),
    .advance   (gold_advance),
    .pair_bits (pair_bits)
  );

  // ---------------------------------------------------------------------------
  // LS unit and RB buffer
  // ---------------------------------------------------------------------------
  logic              write_valid;
  logic              write_last;
  logic [135:0]      write_data;
  logic              ls_valid;
  logic              ls_taken;
  logic [15:0][39:0] ls_sum;
  logic [8:0]        ls_rb;
  logic [3:0]        ls_port_mask;
  logic [3:0]        ls_forget_shift;
  logic [15:0]       ls_diag_load;
  logic [3:0]        ls_shrink_shift;
  logic [3:0]        ls_out_shift;
  logic              ls_restart;
  logic              ls_saturated;
  logic              ring_read;
  logic [135:0]      ring_data;

  ls_unit u_ls_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .element_valid       (element_valid),
    .element_data        (element_data),
    .element_index       (element_index),
    .element_rb          (element_rb),
    .abort               (abort),
    .pair_bits           (pair_bits),
    .symbol_port_mask    (symbol_port_mask),
    .symbol_forget_shift (symbol_forget_shift),
    .symbol_diag_load    (symbol_diag_load),
    .symbol_shrink_shift (symbol_shrink_shift),
    .symbol_out_shift    (symbol_out_shift),
    .symbol_restart      (symbol_restart),
    .write_valid         (write_valid),
    .write_last          (write_last),
    .write_data          (write_data),
    .result_valid        (ls_valid),
    .result_taken        (ls_taken),
    .result_sum          (ls_sum),
    .result_rb           (ls_rb),
    .result_port_mask    (ls_port_mask),
    .result_forget_shift (ls_forget_shift),
    .result_diag_load    (ls_diag_load),
    .result_shrink_shift (ls_shrink_shift),
    .result_out_shift    (ls_out_shift),
    .result_restart      (ls_restart),
    .result_saturated    (ls_saturated)
  );

  rb_buffer u_rb_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_last     (write_last),
    .write_data     (write_data),
    .abort          (abort),
    .read           (ring_read),
    .read_data      (ring_data),
    .occupancy_next (occupancy_next)
  );

  // ---------------------------------------------------------------------------
  // Covariance unit
  // ---------------------------------------------------------------------------
  logic              pass_end;
  logic [15:0][39:0] pass_sum;
  logic [8:0]        pass_rb;
  logic [3:0]        pass_port_mask;
  logic [3:0]        pass_forget_shift;
  logic [15:0]       pass_diag_load;
  logic [3:0]        pass_shrink_shift;
  logic [3:0]        pass_out_shift;
  logic              pass_restart;
  logic              pass_saturated;
  logic              sums_final;
  logic [15:0][27:0] sums;

  cov_unit u_cov_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ls_valid          (ls_valid),
    .ls_taken          (ls_taken),
    .ls_sum            (ls_sum),
    .ls_rb             (ls_rb),
    .ls_port_mask      (ls_port_mask),
    .ls_forget_shift   (ls_forget_shift),
    .ls_diag_load      (ls_diag_load),
    .ls_shrink_shift   (ls_shrink_shift),
    .ls_out_shift      (ls_out_shift),
    .ls_restart        (ls_restart),
    .ls_saturated      (ls_saturated),
    .ring_read         (ring_read),
    .ring_data         (ring_data),
    .pass_end          (pass_end),
    .pass_sum          (pass_sum),
    .pass_rb           (pass_rb),
    .pass_port_mask    (pass_port_mask),
    .pass_forget_shift (pass_forget_shift),
    .pass_diag_load    (pass_diag_load),
    .pass_shrink_shift (pass_shrink_shift),
    .pass_out_shift    (pass_out_shift),
    .pass_restart      (pass_restart),
    .pass_saturated    (pass_saturated),
    .sums_final        (sums_final),
    .sums              (sums)
  );

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------
  tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_end          (pass_end),
    .pass_sum          (pass_sum),
    .pass_rb           (pass_rb),
    .pass_port_mask    (pass_port_mask),
    .pass_forget_shift (pass_forget_shift),
    .pass_diag_load    (pass_diag_load),
    .pass_shrink_shift (pass_shrink_shift),
    .pass_out_shift    (pass_out_shift),
    .pass_restart      (pass_restart),
    .pass_saturated    (pass_saturated),
    .sums_final        (sums_final),
    .sums              (sums),
    .sram_ce           (sram_ce),
    .sram_we           (sram_we),
    .sram_addr         (sram_addr),
    .sram_wdata        (sram_wdata),
    .sram_rdata        (sram_rdata),
    .job               (job),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .saturation        (saturation)
  );

endmodule
