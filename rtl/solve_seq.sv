// -----------------------------------------------------------------------------
// solve_seq.sv
// Solve engine program grid, contexts and instruction fetch
// -----------------------------------------------------------------------------
module solve_seq #(
  parameter int N_LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Jobs
  input  logic                     job_valid,
  output logic                     job_ready,
  output logic                     load,
  output logic [1:0]               load_context,

  // Lane instructions, registered, in their issue cycle
  output logic [N_LANES-1:0]       lane_valid,
  output logic [N_LANES-1:0][1:0]  lane_context,
  output solve_program_pkg::lane_op_t [N_LANES-1:0] lane_op,

  // Inverse square root instruction
  output logic                     isqrt_valid,
  output logic [1:0]               isqrt_context,
  output logic                     isqrt_thread,
  output logic [1:0]               isqrt_column,

  // Record
  output logic                     record_valid,
  output logic [1:0]               record_context
);

  import solve_program_pkg::*;

  localparam int GRID         = 48;
  localparam int AGES         = 3;
  localparam int RECORD_PHASE = (N_LANES == 2) ? RECORD_PHASE_2 : RECORD_PHASE_3;
  localparam int RECORD_AGE   = (N_LANES == 2) ? RECORD_AGE_2 : RECORD_AGE_3;

  if (N_LANES < 2 || N_LANES > 3) begin : g_lanes_unsupported
    $fatal(1, "solve_seq: the program exists for 2 or 3 lanes only");
  end

  // ---------------------------------------------------------------------------
  // Grid and ages
  // ---------------------------------------------------------------------------
  // Age k holds the RB whose program cycle is phase + 48 k.
  logic [5:0]      phase;
  logic [AGES-1:0] age_valid;
  logic [1:0]      age_context [AGES];
  logic [1:0]      last_context;

  logic            busy;
  logic            window;
  logic            accept;
  logic [1:0]      new_context;
  logic            record_hit;
  logic [AGES-1:0] valid_after_record;

  assign busy        = |age_valid;
  assign window      = phase == 6'(GRID - 1);
  assign job_ready   = rst_n && (!busy || window);
  assign accept      = job_valid && job_ready;
  assign new_context = (last_context == 2'd2) ? 2'd0 : last_context + 2'd1;
  assign load         = accept;
  assign load_context = new_context;

  assign record_hit = phase == 6'(RECORD_PHASE) && age_valid[RECORD_AGE];

  always_comb begin
    valid_after_record = age_valid;
    if (record_hit) begin
      valid_after_record[RECORD_AGE] = 1'b0;
    end
  end

  // Next grid state
  logic [5:0]      next_phase;
  logic [AGES-1:0] next_valid;
  logic [1:0]      next_context [AGES];

  always_comb begin
    next_phase   = phase;
    next_valid   = age_valid;
    next_context = age_context;
    if (!busy) begin
      next_phase = '0;
      next_valid = {2'b00, accept};
      next_context[0] = new_context;
    end else if (window) begin
      next_phase = '0;
      next_valid = {valid_after_record[1:0], accept};
      next_context[2] = age_context[1];
      next_context[1] = age_context[0];
      next_context[0] = new_context;
    end else begin
      next_phase = phase + 6'd1;
      next_valid = valid_after_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= '0;
      age_valid    <= '0;
      last_context <= 2'd2;
    end else begin
      if (busy || accept) begin
        phase <= next_phase;
      end
      age_valid <= next_valid;
      if (accept) begin
        last_context <= new_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    age_context <= next_context;
  end

  // ---------------------------------------------------------------------------
  // Instruction fetch
  // ---------------------------------------------------------------------------
  // The row for the next cycle is read and resolved to a context here, so the
  // register file sees its read addresses straight from flops.
  lane_op_t  fetch_lane  [N_LANES];
  isqrt_op_t fetch_isqrt;

  // Age 3 does not exist, and reads as an empty age of context 0
  logic [3:0] age_live;
  logic [1:0] age_owner [4];

  always_comb begin
    age_live     = {1'b0, next_valid};
    age_owner[0] = next_context[0];
    age_owner[1] = next_context[1];
    age_owner[2] = next_context[2];
    age_owner[3] = 2'd0;
  end

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (N_LANES == 2) begin
        fetch_lane[lane] = lane_program_2(2'(lane), next_phase);
      end else begin
        fetch_lane[lane] = lane_program_3(2'(lane), next_phase);
      end
    end
    if (N_LANES == 2) begin
      fetch_isqrt = isqrt_program_2(next_phase);
    end else begin
      fetch_isqrt = isqrt_program_3(next_phase);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      isqrt_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_valid[lane] <= fetch_lane[lane].valid && age_live[fetch_lane[lane].age];
      end
      isqrt_valid <= fetch_isqrt.valid && age_live[fetch_isqrt.age];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_op[lane]      <= fetch_lane[lane];
      lane_context[lane] <= age_owner[fetch_lane[lane].age];
    end
    isqrt_thread  <= fetch_isqrt.thread;
    isqrt_column  <= fetch_isqrt.column;
    isqrt_context <= age_owner[fetch_isqrt.age];
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (record_hit) begin
      record_context <= age_context[RECORD_AGE];
    end
  end

endmodule
