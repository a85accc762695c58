// -----------------------------------------------------------------------------
// front_x_check.sv
// Four-state check of front-end outputs after reset
// -----------------------------------------------------------------------------
module front_x_check;

  localparam int SYMBOLS  = 3;
  localparam int NUM_RB   = 2;
  localparam int ELEMENTS = 12 * NUM_RB;

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         early_rst_n = 1'b0;
  logic         dmrs_valid  = 1'b0;
  logic         dmrs_sos    = 1'b0;
  logic [127:0] dmrs_data   = '0;
  logic         dmrs_ready;
  logic         job_valid;
  logic [8:0]   job_rb;
  logic [3:0]   job_port_mask;
  logic [3:0]   job_out_shift;
  logic [4:0]   job_exponent;
  logic [71:0]  job_r_diag;
  logic [215:0] job_r_off;
  logic [575:0] job_h;
  logic         symbol_done;
  logic         symbol_abort;
  logic         orphan_element;
  logic         saturation;
  int           jobs = 0;

  front_harness u_harness (
    .clk              (clk),
    .rst_n            (rst_n),
    .early_rst_n      (early_rst_n),
    .dmrs_valid       (dmrs_valid),
    .dmrs_ready       (dmrs_ready),
    .dmrs_sos         (dmrs_sos),
    .dmrs_data        (dmrs_data),
    .cfg_enable       (1'b1),
    .cfg_clear        (1'b0),
    .cfg_num_rb       (9'(NUM_RB)),
    .cfg_port_mask    (4'hf),
    .cfg_forget_shift (4'd3),
    .cfg_diag_load    (16'h0040),
    .cfg_shrink_shift (4'd4),
    .cfg_out_shift    (4'd0),
    .job_valid        (job_valid),
    .job_ready        (1'b1),
    .job_rb           (job_rb),
    .job_port_mask    (job_port_mask),
    .job_out_shift    (job_out_shift),
    .job_exponent     (job_exponent),
    .job_r_diag       (job_r_diag),
    .job_r_off        (job_r_off),
    .job_h            (job_h),
    .symbol_done      (symbol_done),
    .symbol_abort     (symbol_abort),
    .orphan_element   (orphan_element),
    .saturation       (saturation)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reset, then symbols that blend with the stored covariance
  // ---------------------------------------------------------------------------
  initial begin
    repeat (10) @(posedge clk);
    early_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int beat = 0; beat < SYMBOLS * (ELEMENTS + 1); beat++) begin
      dmrs_valid <= 1'b1;
      dmrs_sos   <= (beat % (ELEMENTS + 1)) == 0;
      dmrs_data  <= {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      while (!dmrs_ready) begin
        @(posedge clk);
      end
    end
    dmrs_valid <= 1'b0;

    repeat (300) @(posedge clk);
    if (jobs != SYMBOLS * NUM_RB) begin
      $error("jobs %0d, expected %0d", jobs, SYMBOLS * NUM_RB);
    end
    $display("front_x_check: %0d jobs", jobs);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({dmrs_ready, job_valid, symbol_done, symbol_abort, orphan_element, saturation})) begin
        $error("unknown control output");
      end
      if (job_valid && $isunknown({job_rb, job_port_mask, job_out_shift, job_exponent,
                                   job_r_diag, job_r_off, job_h})) begin
        $error("unknown field in the job of RB %0d", job_rb);
      end
      if (job_valid) begin
        jobs++;
      end
    end
  end

endmodule
