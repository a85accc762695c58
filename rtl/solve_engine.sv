// -----------------------------------------------------------------------------
// solve_engine.sv
// Cholesky, inverse factor and whitened channel per RB
// -----------------------------------------------------------------------------
module solve_engine
  import lielupe_pkg::*;
  import solve_program_pkg::*;
#(
  parameter int N_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Jobs from the tracker
  input  logic         job_valid,
  output logic         job_ready,
  input  solve_job_t   job,

  // Records to the weight buffer
  output logic         record_valid,
  output logic [8:0]   record_rb,
  output logic [511:0] record_data,
  output logic         saturation
);

  localparam int CONTEXTS = 3;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic                     load;
  logic [1:0]               load_context;
  logic [N_LANES-1:0]       issue_valid;
  logic [N_LANES-1:0][1:0]  issue_context;
  lane_op_t [N_LANES-1:0]   issue_op;
  logic                     isqrt_valid;
  logic [1:0]               isqrt_context;
  logic                     isqrt_thread;
  logic [1:0]               isqrt_column;
  logic [1:0]               record_context;

  solve_seq #(
    .N_LANES (N_LANES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .load           (load),
    .load_context   (load_context),
    .lane_valid     (issue_valid),
    .lane_context   (issue_context),
    .lane_op        (issue_op),
    .isqrt_valid    (isqrt_valid),
    .isqrt_context  (isqrt_context),
    .isqrt_thread   (isqrt_thread),
    .isqrt_column   (isqrt_column),
    .record_valid   (record_valid),
    .record_context (record_context)
  );

  // ---------------------------------------------------------------------------
  // Job load
  // ---------------------------------------------------------------------------
  // Channel entries of ports outside the mask load as zero, so their G is zero.
  logic [31:0][35:0] load_data;
  logic [8:0]        context_rb [CONTEXTS];

  always_comb begin
    load_data = '0;
    for (int column = 0; column < 4; column++) begin
      load_data[column] = {18'd0, job.r_diag[column]};
    end
    for (int off = 0; off < 6; off++) begin
      load_data[4 + off] = job.r_off[off];
    end
    for (int index = 0; index < 16; index++) begin
      if (job.port_mask[index % 4]) begin
        load_data[16 + index] = job.h[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      context_rb[load_context] <= job.rb;
    end
  end

  // Record scaling 2^(out_shift - exponent / 2 - 5)
  logic signed [5:0] load_shift;

  assign load_shift = $signed({2'b00, job.out_shift}) - $signed({2'b00, job.exponent[4:1]})
                    - 6'sd5;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  logic [N_LANES-1:0][1:0][1:0]  read_context;
  logic [N_LANES-1:0][1:0][4:0]  read_entry;
  logic [N_LANES-1:0][1:0][35:0] read_data;
  logic [N_LANES-1:0]            lane_write;
  logic [N_LANES-1:0][1:0]       lane_write_context;
  logic [N_LANES-1:0][3:0]       lane_write_entry;
  logic [N_LANES-1:0][35:0]      lane_write_data;
  logic [17:0]                   isqrt_read_data;
  logic                          isqrt_write;
  logic [1:0]                    isqrt_write_context;
  logic [1:0]                    isqrt_write_column;
  logic [17:0]                   isqrt_write_data;
  logic                          isqrt_saturated;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      read_context[lane][0] = issue_context[lane];
      read_context[lane][1] = issue_context[lane];
      read_entry[lane][0]   = issue_op[lane].src_a;
      read_entry[lane][1]   = issue_op[lane].src_b;
    end
  end

  solve_regfile #(
    .N_LANES (N_LANES)
  ) u_regfile (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lane_read_context   (read_context),
    .lane_read_entry     (read_entry),
    .lane_read_data      (read_data),
    .lane_write          (lane_write),
    .lane_write_context  (lane_write_context),
    .lane_write_entry    (lane_write_entry),
    .lane_write_data     (lane_write_data),
    .isqrt_read_context  (isqrt_context),
    .isqrt_read_column   (isqrt_column),
    .isqrt_read_data     (isqrt_read_data),
    .isqrt_write         (isqrt_write),
    .isqrt_write_context (isqrt_write_context),
    .isqrt_write_column  (isqrt_write_column),
    .isqrt_write_data    (isqrt_write_data),
    .load                (load),
    .load_context        (load_context),
    .load_data           (load_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [N_LANES-1:0]       lane_done;
  logic [N_LANES-1:0][1:0]  lane_done_context;
  logic [N_LANES-1:0]       lane_saturated;
  logic [N_LANES-1:0]       lane_capture;
  logic [N_LANES-1:0][4:0]  lane_field;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    solve_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .issue_valid    (issue_valid[lane]),
      .issue_mode     (issue_op[lane].mode),
      .issue_conj     (issue_op[lane].conj),
      .issue_subtract (issue_op[lane].subtract),
      .issue_scale    (issue_op[lane].scale),
      .issue_write    (issue_op[lane].write),
      .issue_dest     (issue_op[lane].dest[3:0]),
      .issue_capture  (issue_op[lane].capture),
      .issue_field    (issue_op[lane].field),
      .issue_context  (issue_context[lane]),
      .operand_a      (read_data[lane][0]),
      .operand_b      (read_data[lane][1]),
      .write          (lane_write[lane]),
      .write_context  (lane_write_context[lane]),
      .write_entry    (lane_write_entry[lane]),
      .write_data     (lane_write_data[lane]),
      .done           (lane_done[lane]),
      .done_context   (lane_done_context[lane]),
      .done_saturated (lane_saturated[lane]),
      .capture        (lane_capture[lane]),
      .capture_field  (lane_field[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Inverse square root
  // ---------------------------------------------------------------------------
  isqrt_unit u_isqrt (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (isqrt_valid),
    .start_thread    (isqrt_thread),
    .start_context   (isqrt_context),
    .start_column    (isqrt_column),
    .read_data       (isqrt_read_data),
    .write           (isqrt_write),
    .write_context   (isqrt_write_context),
    .write_column    (isqrt_write_column),
    .write_data      (isqrt_write_data),
    .write_saturated (isqrt_saturated)
  );

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------
  solve_record #(
    .N_LANES (N_LANES)
  ) u_record (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load            (load),
    .load_context    (load_context),
    .load_shift      (load_shift),
    .lane_done       (lane_done),
    .lane_context    (lane_done_context),
    .lane_saturated  (lane_saturated),
    .lane_capture    (lane_capture),
    .lane_field      (lane_field),
    .lane_value      (lane_write_data),
    .isqrt_done      (isqrt_write),
    .isqrt_context   (isqrt_write_context),
    .isqrt_column    (isqrt_write_column),
    .isqrt_value     (isqrt_write_data),
    .isqrt_saturated (isqrt_saturated),
    .record_valid    (record_valid),
    .record_context  (record_context),
    .record_data     (record_data),
    .saturation      (saturation)
  );

  always_comb begin
    record_rb = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (record_context == 2'(context_index)) begin
        record_rb = context_rb[context_index];
      end
    end
  end

endmodule
