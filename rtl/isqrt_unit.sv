// -----------------------------------------------------------------------------
// isqrt_unit.sv
// Inverse square root with two interleaved threads
// -----------------------------------------------------------------------------
module isqrt_unit (
  input  logic        clk,
  input  logic        rst_n,

  // Start, with the diagonal entry from the register file one cycle later
  input  logic        start,
  input  logic        start_thread,
  input  logic [1:0]  start_context,
  input  logic [1:0]  start_column,
  input  logic [17:0] read_data,

  // Result, sixteen cycles after start
  output logic        write,
  output logic [1:0]  write_context,
  output logic [1:0]  write_column,
  output logic [17:0] write_data,
  output logic        write_saturated
);

  import solve_program_pkg::*;

  localparam int THREADS = 2;

  // Steps of a thread
  localparam logic [3:0] STEP_NORMALIZE = 4'd1;
  localparam logic [3:0] STEP_SEED      = 4'd2;
  localparam logic [3:0] STEP_OUTPUT    = 4'd15;

  // Multiplier operations
  localparam logic [1:0] OP_SQUARE = 2'd0;
  localparam logic [1:0] OP_FACTOR = 2'd1;
  localparam logic [1:0] OP_UPDATE = 2'd2;

  // ---------------------------------------------------------------------------
  // Thread state
  // ---------------------------------------------------------------------------
  logic        busy      [THREADS];
  logic [3:0]  step      [THREADS];
  logic [1:0]  context_id [THREADS];
  logic [1:0]  column    [THREADS];
  logic [17:0] mantissa  [THREADS];
  logic [3:0]  shift     [THREADS];
  logic [17:0] estimate  [THREADS];
  logic [17:0] partial   [THREADS];
  logic        saturated [THREADS];

  // Shared units find the thread at their step
  logic        normalize_hit [THREADS];
  logic        seed_hit      [THREADS];
  logic        multiply_hit  [THREADS];
  logic        output_hit    [THREADS];

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      normalize_hit[thread] = busy[thread] && step[thread] == STEP_NORMALIZE;
      seed_hit[thread]      = busy[thread] && step[thread] == STEP_SEED;
      multiply_hit[thread]  = busy[thread] && step[thread][0] && step[thread] >= 4'd3
                           && step[thread] <= 4'd13;
      output_hit[thread]    = busy[thread] && step[thread] == STEP_OUTPUT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        busy[thread] <= 1'b0;
      end
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (start && start_thread == 1'(thread)) begin
          busy[thread] <= 1'b1;
        end else if (output_hit[thread]) begin
          busy[thread] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (start && start_thread == 1'(thread)) begin
        step[thread]       <= STEP_NORMALIZE;
        context_id[thread] <= start_context;
        column[thread]     <= start_column;
      end else begin
        step[thread]       <= step[thread] + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Normalize by an even shift into [2^15, 2^17)
  // ---------------------------------------------------------------------------
  logic [3:0]  normal_shift;
  logic [17:0] normal_mantissa;
  logic        nonpositive;

  always_comb begin
    normal_shift = 4'd8;
    for (int pair = 1; pair <= 8; pair++) begin
      if (read_data[2 * pair] || read_data[2 * pair - 1]) begin
        normal_shift = 4'(8 - pair);
      end
    end
    normal_mantissa = read_data << (2 * normal_shift);
    nonpositive     = read_data[17] || read_data == 18'd0;
  end

  // ---------------------------------------------------------------------------
  // Seed
  // ---------------------------------------------------------------------------
  logic [16:10] seed_mantissa;
  logic [5:0]   seed_index;

  always_comb begin
    seed_mantissa = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (seed_hit[thread]) begin
        seed_mantissa = mantissa[thread][16:10];
      end
    end
    if (seed_mantissa[16]) begin
      seed_index = {1'b1, seed_mantissa[15:11]};
    end else begin
      seed_index = {1'b0, seed_mantissa[14:10]};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, first half
  // ---------------------------------------------------------------------------
  // Steps 3 and 9 square the estimate, 5 and 11 form 3 - m t, 7 and 13 update
  // the estimate. The schedule keeps the two threads on opposite parities.
  logic signed [17:0] multiply_a;
  logic        [17:0] multiply_b;
  logic [1:0]         multiply_op;
  logic               multiply_thread;
  logic               multiply_valid;

  always_comb begin
    multiply_a      = '0;
    multiply_b      = '0;
    multiply_op     = OP_SQUARE;
    multiply_thread = 1'b0;
    multiply_valid  = 1'b0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (multiply_hit[thread]) begin
        multiply_valid  = 1'b1;
        multiply_thread = 1'(thread);
        case (step[thread])
          4'd3, 4'd9: begin
            multiply_op = OP_SQUARE;
            multiply_a  = estimate[thread];
            multiply_b  = estimate[thread];
          end
          4'd5, 4'd11: begin
            multiply_op = OP_FACTOR;
            multiply_a  = mantissa[thread];
            multiply_b  = partial[thread];
          end
          default: begin
            multiply_op = OP_UPDATE;
            multiply_a  = estimate[thread];
            multiply_b  = partial[thread];
          end
        endcase
      end
    end
  end

  logic signed [27:0] multiply_low;
  logic signed [26:0] multiply_high;
  logic [1:0]         round_op;
  logic               round_thread;
  logic               round_valid;

  always_ff @(posedge clk) begin
    multiply_low  <= multiply_a * $signed({1'b0, multiply_b[8:0]});
    multiply_high <= multiply_a * $signed(multiply_b[17:9]);
    round_op      <= multiply_op;
    round_thread  <= multiply_thread;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= multiply_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, second half
  // ---------------------------------------------------------------------------
  localparam logic signed [35:0] HALF  = 36'sd1 <<< 15;
  localparam logic signed [35:0] THREE = 36'sd3 <<< 31;

  logic signed [35:0] product;
  logic signed [35:0] product_shifted;
  logic [17:0]        product_value;
  logic               product_saturated;

  always_comb begin
    product = 36'(multiply_low) + (36'(multiply_high) <<< 9);
    if (round_op == OP_FACTOR) begin
      product_shifted = (THREE - product + HALF) >>> 16;
    end else begin
      product_shifted = (product + HALF) >>> 16;
    end
    product_saturated = 1'b0;
    if (product_shifted > 36'sd131071) begin
      product_value     = 18'h1ffff;
      product_saturated = 1'b1;
    end else if (product_shifted < -36'sd131072) begin
      product_value     = 18'h20000;
      product_saturated = 1'b1;
    end else begin
      product_value     = product_shifted[17:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Denormalize, Q2.15 x 2^shift into Q6.11
  // ---------------------------------------------------------------------------
  logic [17:0] output_estimate;
  logic [3:0]  output_shift;
  logic        output_saturated_in;
  logic [1:0]  output_context;
  logic [1:0]  output_column;
  logic [17:0] output_value;
  logic        output_saturated;
  logic        output_nonpositive;
  logic        output_valid;

  always_comb begin
    output_estimate     = '0;
    output_shift        = '0;
    output_saturated_in = 1'b0;
    output_context      = '0;
    output_column       = '0;
    output_valid        = 1'b0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (output_hit[thread]) begin
        output_valid        = 1'b1;
        output_estimate     = estimate[thread];
        output_shift        = shift[thread];
        output_saturated_in = saturated[thread];
        output_context      = context_id[thread];
        output_column       = column[thread];
      end
    end
  end

  logic [21:0]        denormal_left;
  logic signed [18:0] denormal_sum;
  logic [17:0]        denormal_right;
  logic               denormal_overflow;

  // The estimate is positive, so the left shift needs no sign
  always_comb begin
    denormal_left     = 22'(output_estimate) << (output_shift - 4'd4);
    denormal_sum      = 19'($signed(output_estimate)) + (19'sd1 <<< (2'd3 - output_shift[1:0]));
    denormal_right    = 18'(denormal_sum >>> (3'd4 - {1'b0, output_shift[1:0]}));
    denormal_overflow = |denormal_left[21:17];
    if (output_shift >= 4'd4) begin
      if (denormal_overflow) begin
        output_value = 18'h1ffff;
      end else begin
        output_value = denormal_left[17:0];
      end
    end else begin
      output_value = denormal_right;
    end
    output_saturated = output_saturated_in || (output_shift >= 4'd4 && denormal_overflow);
  end

  // ---------------------------------------------------------------------------
  // Thread registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (normalize_hit[thread]) begin
        mantissa[thread]  <= normal_mantissa;
        shift[thread]     <= normal_shift;
        saturated[thread] <= nonpositive;
      end else if (round_valid && round_thread == 1'(thread)) begin
        saturated[thread] <= saturated[thread] || product_saturated;
      end
      if (seed_hit[thread]) begin
        estimate[thread] <= isqrt_seed(seed_index);
      end else if (round_valid && round_thread == 1'(thread) && round_op == OP_UPDATE) begin
        estimate[thread] <= product_value;
      end
      if (round_valid && round_thread == 1'(thread) && round_op != OP_UPDATE) begin
        partial[thread] <= product_value;
      end
    end
  end

  // A nonpositive input gives the largest output, and is flagged at normalize
  logic nonpositive_thread [THREADS];

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (normalize_hit[thread]) begin
        nonpositive_thread[thread] <= nonpositive;
      end
    end
  end

  always_comb begin
    output_nonpositive = 1'b0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (output_hit[thread]) begin
        output_nonpositive = nonpositive_thread[thread];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Program checks
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Checks start at the synchronized reset, since a random start state may
  // hold any value until the reset reaches this unit.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(multiply_hit[0] && multiply_hit[1]))
        else $error("isqrt_unit: both threads use the multiplier in one cycle");
      assert (!(start && busy[start_thread] && !output_hit[start_thread]))
        else $error("isqrt_unit: start on a busy thread");
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_context   <= output_context;
    write_column    <= output_column;
    write_data      <= output_nonpositive ? 18'h1ffff : output_value;
    write_saturated <= output_saturated;
  end

endmodule
