// -----------------------------------------------------------------------------
// solve_lane.sv
// Complex multiply-accumulate lane of the solve engine
// -----------------------------------------------------------------------------
module solve_lane (
  input  logic        clk,
  input  logic        rst_n,

  // Issue, with operands from the register file one cycle later
  input  logic        issue_valid,
  input  logic [1:0]  issue_mode,
  input  logic        issue_conj,
  input  logic        issue_subtract,
  input  logic        issue_scale,
  input  logic        issue_write,
  input  logic [3:0]  issue_dest,
  input  logic        issue_capture,
  input  logic [4:0]  issue_field,
  input  logic [1:0]  issue_context,
  input  logic [35:0] operand_a,
  input  logic [35:0] operand_b,

  // Result stage
  output logic        write,
  output logic [1:0]  write_context,
  output logic [3:0]  write_entry,
  output logic [35:0] write_data,
  output logic        done,
  output logic [1:0]  done_context,
  output logic        done_saturated,
  output logic        capture,
  output logic [4:0]  capture_field
);

  import solve_program_pkg::*;

  localparam logic signed [35:0] HALF_SCALE   = 36'sd1 <<< 10;
  localparam logic signed [35:0] HALF_PRODUCT = 36'sd1 <<< 16;

  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic       conj;
    logic       subtract;
    logic       scale;
    logic       write;
    logic [3:0] dest;
    logic       capture;
    logic [4:0] field;
    logic [1:0] context_id;
  } control_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] mode;
    logic       conj;
    logic       subtract;
    logic       write;
    logic [3:0] dest;
    logic       capture;
    logic [4:0] field;
    logic [1:0] context_id;
  } accumulate_control_t;

  typedef struct packed {
    logic       valid;
    logic       write;
    logic [3:0] dest;
    logic       capture;
    logic [4:0] field;
    logic [1:0] context_id;
  } result_control_t;

  control_t            control_issue;
  control_t            control_multiply;
  control_t            control_round;
  accumulate_control_t control_accumulate;
  result_control_t     control_result;

  assign control_issue = '{
    valid:      issue_valid,
    mode:       issue_mode,
    conj:       issue_conj,
    subtract:   issue_subtract,
    scale:      issue_scale,
    write:      issue_write,
    dest:       issue_dest,
    capture:    issue_capture,
    field:      issue_field,
    context_id: issue_context
  };

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_multiply.valid   <= 1'b0;
      control_round.valid      <= 1'b0;
      control_accumulate.valid <= 1'b0;
      control_result.valid     <= 1'b0;
    end else begin
      control_multiply.valid   <= control_issue.valid;
      control_round.valid      <= control_multiply.valid;
      control_accumulate.valid <= control_round.valid;
      control_result.valid     <= control_accumulate.valid;
    end
  end

  always_ff @(posedge clk) begin
    control_multiply[$bits(control_t)-2:0]   <= control_issue[$bits(control_t)-2:0];
    control_round[$bits(control_t)-2:0]      <= control_multiply[$bits(control_t)-2:0];
    control_accumulate.mode                  <= control_round.mode;
    control_accumulate.conj                  <= control_round.conj;
    control_accumulate.subtract              <= control_round.subtract;
    control_accumulate.write                 <= control_round.write;
    control_accumulate.dest                  <= control_round.dest;
    control_accumulate.capture               <= control_round.capture;
    control_accumulate.field                 <= control_round.field;
    control_accumulate.context_id            <= control_round.context_id;
    control_result.write                     <= control_accumulate.write;
    control_result.dest                      <= control_accumulate.dest;
    control_result.capture                   <= control_accumulate.capture;
    control_result.field                     <= control_accumulate.field;
    control_result.context_id                <= control_accumulate.context_id;
  end

  // ---------------------------------------------------------------------------
  // Multiply, first half: partial products on the split B operand
  // ---------------------------------------------------------------------------
  // A load passes operand A through the multipliers as A x 1.
  logic signed [17:0] a_real;
  logic signed [17:0] a_imag;
  logic        [17:0] b_real;
  logic        [17:0] b_imag;

  assign a_real = operand_a[17:0];
  assign a_imag = operand_a[35:18];
  assign b_real = (control_multiply.mode == MODE_LOAD) ? 18'd1 : operand_b[17:0];
  assign b_imag = (control_multiply.mode == MODE_LOAD) ? 18'd0 : operand_b[35:18];

  logic signed [27:0] low_rr;
  logic signed [27:0] low_ii;
  logic signed [27:0] low_ir;
  logic signed [27:0] low_ri;
  logic signed [26:0] high_rr;
  logic signed [26:0] high_ii;
  logic signed [26:0] high_ir;
  logic signed [26:0] high_ri;

  always_ff @(posedge clk) begin
    low_rr  <= a_real * $signed({1'b0, b_real[8:0]});
    low_ii  <= a_imag * $signed({1'b0, b_imag[8:0]});
    low_ir  <= a_imag * $signed({1'b0, b_real[8:0]});
    low_ri  <= a_real * $signed({1'b0, b_imag[8:0]});
    high_rr <= a_real * $signed(b_real[17:9]);
    high_ii <= a_imag * $signed(b_imag[17:9]);
    high_ir <= a_imag * $signed(b_real[17:9]);
    high_ri <= a_real * $signed(b_imag[17:9]);
  end

  // ---------------------------------------------------------------------------
  // Multiply, second half: sum, round half up, saturate
  // ---------------------------------------------------------------------------
  function automatic logic [18:0] round_product(
    input logic signed [27:0] low,
    input logic signed [26:0] high,
    input logic [1:0]         mode,
    input logic               scale
  );
    logic signed [35:0] sum;
    logic signed [35:0] shifted;
    logic               saturated;
    logic [17:0]        value;

    sum = 36'(low) + (36'(high) <<< 9);
    if (mode == MODE_LOAD) begin
      shifted = sum;
    end else if (scale) begin
      shifted = (sum + HALF_SCALE) >>> 11;
    end else begin
      shifted = (sum + HALF_PRODUCT) >>> 17;
    end
    saturated = (shifted > 36'sd131071) || (shifted < -36'sd131072);
    if (shifted > 36'sd131071) begin
      value = 18'h1ffff;
    end else if (shifted < -36'sd131072) begin
      value = 18'h20000;
    end else begin
      value = shifted[17:0];
    end
    return {saturated, value};
  endfunction

  logic [18:0] rounded_rr;
  logic [18:0] rounded_ii;
  logic [18:0] rounded_ir;
  logic [18:0] rounded_ri;

  assign rounded_rr = round_product(low_rr, high_rr, control_round.mode, control_round.scale);
  assign rounded_ii = round_product(low_ii, high_ii, control_round.mode, control_round.scale);
  assign rounded_ir = round_product(low_ir, high_ir, control_round.mode, control_round.scale);
  assign rounded_ri = round_product(low_ri, high_ri, control_round.mode, control_round.scale);

  logic signed [17:0] product_rr;
  logic signed [17:0] product_ii;
  logic signed [17:0] product_ir;
  logic signed [17:0] product_ri;
  logic               product_saturated;

  always_ff @(posedge clk) begin
    product_rr        <= rounded_rr[17:0];
    product_ii        <= rounded_ii[17:0];
    product_ir        <= rounded_ir[17:0];
    product_ri        <= rounded_ri[17:0];
    product_saturated <= rounded_rr[18] || rounded_ii[18] || rounded_ir[18] || rounded_ri[18];
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------
  // The two products of each part add exactly, and the accumulation saturates once
  function automatic logic [18:0] saturate_sum(input logic signed [19:0] sum);
    if (sum > 20'sd131071) begin
      return {1'b1, 18'h1ffff};
    end else if (sum < -20'sd131072) begin
      return {1'b1, 18'h20000};
    end
    return {1'b0, sum[17:0]};
  endfunction

  logic signed [17:0] result_real;
  logic signed [17:0] result_imag;
  logic               result_saturated;

  logic signed [18:0] complex_real;
  logic signed [18:0] complex_imag;
  logic signed [17:0] base_real;
  logic signed [17:0] base_imag;
  logic [18:0]        sum_real;
  logic [18:0]        sum_imag;

  always_comb begin
    if (control_accumulate.conj) begin
      complex_real = 19'(product_rr) + 19'(product_ii);
      complex_imag = 19'(product_ir) - 19'(product_ri);
    end else begin
      complex_real = 19'(product_rr) - 19'(product_ii);
      complex_imag = 19'(product_ir) + 19'(product_ri);
    end

    case (control_accumulate.mode)
      MODE_MAC: begin
        base_real = result_real;
        base_imag = result_imag;
      end
      MODE_MUL: begin
        base_real = '0;
        base_imag = '0;
      end
      default: begin
        base_real = '0;
        base_imag = '0;
      end
    endcase

    if (control_accumulate.subtract) begin
      sum_real = saturate_sum(20'(base_real) - 20'(complex_real));
      sum_imag = saturate_sum(20'(base_imag) - 20'(complex_imag));
    end else begin
      sum_real = saturate_sum(20'(base_real) + 20'(complex_real));
      sum_imag = saturate_sum(20'(base_imag) + 20'(complex_imag));
    end
  end

  always_ff @(posedge clk) begin
    if (control_accumulate.valid) begin
      result_real      <= sum_real[17:0];
      result_imag      <= sum_imag[17:0];
      result_saturated <= product_saturated || sum_real[18] || sum_imag[18];
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  assign write          = control_result.valid && control_result.write;
  assign write_context  = control_result.context_id;
  assign write_entry    = control_result.dest;
  assign write_data     = {result_imag, result_real};
  assign done           = control_result.valid;
  assign done_context   = control_result.context_id;
  assign done_saturated = result_saturated;
  assign capture        = control_result.valid && control_result.capture;
  assign capture_field  = control_result.field;

endmodule
