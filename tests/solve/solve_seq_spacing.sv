// -----------------------------------------------------------------------------
// solve_seq_spacing.sv
// Job spacing and context order of the solve sequencer
// -----------------------------------------------------------------------------
module solve_seq_spacing #(
  parameter int N_LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic job_valid
);

  import solve_program_pkg::*;

  localparam int GRID   = 48;
  localparam int RECORD = (N_LANES == 2) ? GRID * RECORD_AGE_2 + RECORD_PHASE_2
                                         : GRID * RECORD_AGE_3 + RECORD_PHASE_3;

  // The fault builds claim one cycle less of idle restart, or another first
  // context, than the sequencer gives, and the proof must fail on each.
`ifdef SPACING_FAULT
  localparam int RESTART = RECORD + 3;
`else
  localparam int RESTART = RECORD + 2;
`endif

`ifdef CONTEXT_FAULT
  localparam logic [1:0] FIRST_CONTEXT = 2'd1;
`else
  localparam logic [1:0] FIRST_CONTEXT = 2'd0;
`endif

  logic                    job_ready;
  logic                    load;
  logic [1:0]              load_context;
  logic [N_LANES-1:0]      lane_valid;
  logic [N_LANES-1:0][1:0] lane_context;
  lane_op_t [N_LANES-1:0]  lane_op;
  logic                    isqrt_valid;
  logic [1:0]              isqrt_context;
  logic                    isqrt_thread;
  logic [1:0]              isqrt_column;
  logic                    record_valid;
  logic [1:0]              record_context;

  solve_seq #(
    .N_LANES (N_LANES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .load           (load),
    .load_context   (load_context),
    .lane_valid     (lane_valid),
    .lane_context   (lane_context),
    .lane_op        (lane_op),
    .isqrt_valid    (isqrt_valid),
    .isqrt_context  (isqrt_context),
    .isqrt_thread   (isqrt_thread),
    .isqrt_column   (isqrt_column),
    .record_valid   (record_valid),
    .record_context (record_context)
  );

  // ---------------------------------------------------------------------------
  // Reset in the first cycle
  // ---------------------------------------------------------------------------
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Cycles since the last acceptance
  // ---------------------------------------------------------------------------
  logic       accepted;
  logic [7:0] since;
  logic [1:0] expected_context;

  always @(posedge clk) begin
    if (!rst_n) begin
      accepted         <= 1'b0;
      since            <= '0;
      expected_context <= FIRST_CONTEXT;
    end else if (load) begin
      accepted         <= 1'b1;
      since            <= 8'd1;
      expected_context <= (load_context == 2'd2) ? 2'd0 : load_context + 2'd1;
    end else if (since != 8'hff) begin
      since <= since + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  // A job follows the previous one by 48 k cycles while that RB is in flight,
  // or starts at RESTART cycles or later.
  always @* begin
    if (started && rst_n && load && accepted) begin
      assert ((since % GRID == 0 && since - 1 <= RECORD) || since >= RESTART);
    end
    if (started && rst_n && load) begin
      assert (load_context == expected_context);
    end
  end

endmodule
