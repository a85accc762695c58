// -----------------------------------------------------------------------------
// cov_unit.sv
// Residuals against the LS channel and their covariance
// -----------------------------------------------------------------------------
module cov_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // LS result
  input  logic              ls_valid,
  output logic              ls_taken,
  input  logic [15:0][39:0] ls_sum,
  input  logic [8:0]        ls_rb,
  input  logic [3:0]        ls_port_mask,
  input  logic [3:0]        ls_forget_shift,
  input  logic [15:0]       ls_diag_load,
  input  logic [3:0]        ls_shrink_shift,
  input  logic [3:0]        ls_out_shift,
  input  logic              ls_restart,
  input  logic              ls_saturated,

  // Ring
  output logic              ring_read,
  input  logic [135:0]      ring_data,

  // RB settings and LS sums to the tracker, in the last cycle of the pass
  output logic              pass_end,
  output logic [15:0][39:0] pass_sum,
  output logic [8:0]        pass_rb,
  output logic [3:0]        pass_port_mask,
  output logic [3:0]        pass_forget_shift,
  output logic [15:0]       pass_diag_load,
  output logic [3:0]        pass_shrink_shift,
  output logic [3:0]        pass_out_shift,
  output logic              pass_restart,
  output logic              pass_saturated,

  // Covariance sums, all final in the cycle of sums_final
  output logic              sums_final,
  output logic [15:0][27:0] sums
);

  localparam logic [5:0] LAST_COUNT = 6'd47;

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------
  // A pass reads one element every four cycles, so it takes 48 cycles. The
  // next pass starts in the last cycle of the current one.
  logic       pass_active;
  logic [5:0] pass_count;
  logic       pass_start;

  assign pass_start = ls_valid && (!pass_active || pass_count == LAST_COUNT);
  assign ls_taken   = pass_start;
  assign ring_read  = pass_active && (pass_count[1:0] == 2'd0);
  assign pass_end   = pass_active && (pass_count == LAST_COUNT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_count  <= 6'd0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_count  <= 6'd0;
    end else if (pass_active) begin
      pass_active <= pass_count != LAST_COUNT;
      pass_count  <= pass_count + 6'd1;
    end
  end

  // Pass tags of the later stages: 1 residual, 2 rounding, 3 multiply,
  // 4 accumulate, 5 sums final
  logic [5:1]      stage_active;
  logic [5:1][5:0] stage_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= '0;
    end else begin
      stage_active <= {stage_active[4:1], pass_active};
    end
  end

  always_ff @(posedge clk) begin
    stage_count <= {stage_count[4:1], pass_count};
  end

  // ---------------------------------------------------------------------------
  // Channel register
  // ---------------------------------------------------------------------------
  logic h_clock;

  clock_gate u_h_gate (
    .clk       (clk),
    .enable    (pass_start),
    .scan_en   (scan_en),
    .gated_clk (h_clock)
  );

  logic ls_saturated_q;

  always_ff @(posedge h_clock) begin
    pass_sum          <= ls_sum;
    pass_rb           <= ls_rb;
    pass_port_mask    <= ls_port_mask;
    pass_forget_shift <= ls_forget_shift;
    pass_diag_load    <= ls_diag_load;
    pass_shrink_shift <= ls_shrink_shift;
    pass_out_shift    <= ls_out_shift;
    pass_restart      <= ls_restart;
    ls_saturated_q    <= ls_saturated;
  end

  // ---------------------------------------------------------------------------
  // Residual, times six
  // ---------------------------------------------------------------------------
  // 6e = 6z - S(2g) - w S(2g+1) for the ports in the mask, exact in 22 bits.
  // Index 2a of the arrays below is antenna a's real part, 2a + 1 its imaginary.
  logic [7:0][21:0]    residual;
  logic                residual_group;
  logic                residual_negative;
  logic                mask_first;
  logic                mask_second;

  assign residual_group    = stage_count[1][2];
  assign residual_negative = stage_count[1][3];
  assign mask_first        = pass_port_mask[{residual_group, 1'b0}];
  assign mask_second       = pass_port_mask[{residual_group, 1'b1}];

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      logic signed [21:0] z;
      logic signed [21:0] first;
      logic signed [21:0] second;
      logic [39:0]        sum_first;
      logic [39:0]        sum_second;

      sum_first  = pass_sum[4*(part/2) + 2*residual_group];
      sum_second = pass_sum[4*(part/2) + 2*residual_group + 1];
      z          = 22'(signed'(ring_data[17*part +: 17]));
      first      = mask_first  ? 22'(signed'(sum_first[20*(part%2) +: 20]))  : 22'sd0;
      second     = mask_second ? 22'(signed'(sum_second[20*(part%2) +: 20])) : 22'sd0;
      residual[part] = (z <<< 2) + (z <<< 1) - first + (residual_negative ? second : -second);
    end
  end

  logic [7:0][21:0] residual_q;
  logic             residual_clock;

  clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (stage_active[1] && stage_count[1][1:0] == 2'd0),
    .scan_en   (scan_en),
    .gated_clk (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual_q <= residual;
  end

  // ---------------------------------------------------------------------------
  // Rounding to 12 bits
  // ---------------------------------------------------------------------------
  logic [7:0][11:0] rounded;
  logic [7:0]       rounded_clamped;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      logic signed [13:0] shifted;

      shifted = 14'((signed'(residual_q[part]) + 22'sd128) >>> 8);
      rounded_clamped[part] = (shifted > 14'sd2047) || (shifted < -14'sd2048);
      if (shifted > 14'sd2047) begin
        rounded[part] = 12'h7ff;
      end else if (shifted < -14'sd2048) begin
        rounded[part] = 12'h800;
      end else begin
        rounded[part] = shifted[11:0];
      end
    end
  end

  logic [7:0][11:0] error;
  logic             residual_clamped;

  logic             error_clock;

  clock_gate u_error_gate (
    .clk       (clk),
    .enable    (stage_active[2] && stage_count[2][1:0] == 2'd0),
    .scan_en   (scan_en),
    .gated_clk (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error <= rounded;
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      residual_clamped <= 1'b0;
    end else if (stage_active[2] && stage_count[2][1:0] == 2'd0 && |rounded_clamped) begin
      residual_clamped <= 1'b1;
    end
  end

  assign pass_saturated = ls_saturated_q || residual_clamped;

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------
  // Multiplier j forms sum 2j in phases 0 and 1 and sum 2j + 1 in phases 2
  // and 3. Sums 0 to 3 are the diagonal, and sums 4 + 2i and 5 + 2i are the
  // real and imaginary parts of lower-triangle entry i.
  localparam int ROW    [6] = '{1, 2, 2, 3, 3, 3};
  localparam int COLUMN [6] = '{0, 0, 1, 0, 1, 2};


  logic [7:0][11:0]  operand_a;
  logic [7:0][11:0]  operand_b;
  logic [3:0]        phase;

  // The phase is one-hot in its own register, a cycle ahead of the stage it
  // selects in, so the operand selects are AND-OR gates off a flop.
  always_ff @(posedge clk) begin
    phase <= 4'b0001 << stage_count[2][1:0];
  end

  function automatic logic [11:0] pick(logic [3:0] select, logic [11:0] first, logic [11:0] second,
                                       logic [11:0] third, logic [11:0] fourth);
    return ({12{select[0]}} & first) | ({12{select[1]}} & second) |
           ({12{select[2]}} & third) | ({12{select[3]}} & fourth);
  endfunction

  always_comb begin
    for (int multiplier = 0; multiplier < 2; multiplier++) begin
      operand_a[multiplier] = pick(phase, error[4*multiplier], error[4*multiplier + 1],
                                   error[4*multiplier + 2], error[4*multiplier + 3]);
      operand_b[multiplier] = operand_a[multiplier];
    end

    for (int pair = 0; pair < 6; pair++) begin
      logic [11:0] row_re;
      logic [11:0] row_im;
      logic [11:0] column_re;
      logic [11:0] column_im;

      row_re    = error[2*ROW[pair]];
      row_im    = error[2*ROW[pair] + 1];
      column_re = error[2*COLUMN[pair]];
      column_im = error[2*COLUMN[pair] + 1];
      operand_a[2 + pair] = pick(phase, row_re, row_im, row_im, row_re);
      operand_b[2 + pair] = pick(phase, column_re, column_im, column_re, column_im);
    end
  end

  // Each product is split on the upper and lower six bits of its second
  // operand, and the two halves are added in the accumulate stage.
  logic [7:0][17:0] product_high;
  logic [7:0][17:0] product_low;

  always_ff @(posedge clk) begin
    for (int multiplier = 0; multiplier < 8; multiplier++) begin
      product_high[multiplier] <= 18'(signed'(operand_a[multiplier]) * signed'(operand_b[multiplier][11:6]));
      product_low[multiplier]  <= 18'(signed'(operand_a[multiplier]) * signed'({1'b0, operand_b[multiplier][5:0]}));
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  logic [1:0] accumulate_phase;
  logic       accumulate_first;

  assign accumulate_phase = stage_count[4][1:0];
  assign accumulate_first = stage_count[4][5:2] == 4'd0 && !accumulate_phase[0];

  logic [7:0][27:0] product;

  always_comb begin
    for (int multiplier = 0; multiplier < 8; multiplier++) begin
      product[multiplier] = (28'(signed'(product_high[multiplier])) <<< 6) + 28'(signed'(product_low[multiplier]));
    end
  end

  // Even sums take phases 0 and 1, odd sums phases 2 and 3, each set behind
  // its own clock gate
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic sums_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_active[4] && accumulate_phase[1] == 1'(parity)),
      .scan_en   (scan_en),
      .gated_clk (sums_clock)
    );

    for (genvar multiplier = 0; multiplier < 8; multiplier++) begin : g_sum
      logic signed [27:0] base;
      logic               negate;
      logic [27:0]        sum;

      assign negate  = multiplier >= 2 && parity == 1 && accumulate_phase[0];
      assign base    = accumulate_first ? 28'sd0 : signed'(sum);

      always_ff @(posedge sums_clock) begin
        sum <= negate ? base - signed'(product[multiplier]) : base + signed'(product[multiplier]);
      end

      assign sums[2*multiplier + parity] = sum;
    end
  end

  assign sums_final = stage_active[5] && stage_count[5] == LAST_COUNT;

endmodule
