// -----------------------------------------------------------------------------
// ls_unit.sv
// Descrambling, OCC despreading and LS sums per RB
// -----------------------------------------------------------------------------
module ls_unit (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Element stream
  input  logic                element_valid,
  input  logic [127:0]        element_data,
  input  logic [3:0]          element_index,
  input  logic [8:0]          element_rb,
  input  logic                abort,
  input  logic [1:0]          pair_bits,

  // Symbol settings
  input  logic [3:0]          symbol_port_mask,
  input  logic [3:0]          symbol_forget_shift,
  input  logic [15:0]         symbol_diag_load,
  input  logic [3:0]          symbol_shrink_shift,
  input  logic [3:0]          symbol_out_shift,
  input  logic                symbol_restart,

  // Descrambled elements to the ring
  output logic                write_valid,
  output logic                write_last,
  output logic [135:0]        write_data,

  // LS result, one RB
  output logic                result_valid,
  input  logic                result_taken,
  output logic [15:0][39:0]   result_sum,
  output logic [8:0]          result_rb,
  output logic [3:0]          result_port_mask,
  output logic [3:0]          result_forget_shift,
  output logic [15:0]         result_diag_load,
  output logic [3:0]          result_shrink_shift,
  output logic [3:0]          result_out_shift,
  output logic                result_restart,
  output logic                result_saturated
);

  // ---------------------------------------------------------------------------
  // Descrambling
  // ---------------------------------------------------------------------------
  // z = y (s_re - j s_im) with s = 1 - 2c, the pilot's conjugate without its
  // 1/sqrt(2). Only y = -1 - j reaches 2^16, in z_re for pair bits 11 and in
  // z_im for 01, and that value saturates to 2^16 - 1.
  logic [7:0][16:0]    descrambled;
  logic [7:0]          descramble_clamped;

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      logic signed [16:0] y_re;
      logic signed [16:0] y_im;
      logic signed [16:0] sum_re;
      logic signed [16:0] sum_im;

      // Seventeen bits wrap only in the clamped case
      y_re   = 17'(signed'(element_data[32*antenna +: 16]));
      y_im   = 17'(signed'(element_data[32*antenna + 16 +: 16]));
      sum_re = (pair_bits[0] ? -y_re : y_re) + (pair_bits[1] ? -y_im : y_im);
      sum_im = (pair_bits[0] ? -y_im : y_im) - (pair_bits[1] ? -y_re : y_re);

      descramble_clamped[2*antenna]     = y_re == -17'sd32768 && y_im == -17'sd32768 && pair_bits == 2'b11;
      descramble_clamped[2*antenna + 1] = y_re == -17'sd32768 && y_im == -17'sd32768 && pair_bits == 2'b01;
      descrambled[2*antenna]     = descramble_clamped[2*antenna]     ? 17'h0ffff : sum_re;
      descrambled[2*antenna + 1] = descramble_clamped[2*antenna + 1] ? 17'h0ffff : sum_im;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic             input_valid;
  logic [3:0]       input_index;
  logic [8:0]       input_rb;
  logic [7:0][16:0] input_z;
  logic             input_clamped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= element_valid;
    end
  end

  logic input_clock;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (element_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_index   <= element_index;
    input_rb      <= element_rb;
    input_z       <= descrambled;
    input_clamped <= |descramble_clamped;
  end

  // A start-of-symbol beat drops an element of an unfinished RB. The last
  // element completes its RB and still goes on.
  logic keep;
  logic last;

  assign last        = input_index == 4'd11;
  assign keep        = input_valid && (!abort || last);
  assign write_valid = keep;
  assign write_last  = last;
  assign write_data  = input_z;

  // ---------------------------------------------------------------------------
  // LS sums
  // ---------------------------------------------------------------------------
  // sum[4a + 2g] adds z of group g, sum[4a + 2g + 1] adds it with the OCC sign.
  // The first element of each group restarts its sums, so an abort needs no
  // clear of its own.
  logic signed [19:0] sum_re      [16];
  logic signed [19:0] sum_im      [16];
  logic signed [19:0] sum_re_next [16];
  logic signed [19:0] sum_im_next [16];
  logic               group;
  logic               occ_negative;
  logic               group_first;

  assign group        = input_index[0];
  assign occ_negative = input_index[1];
  assign group_first  = input_index[3:1] == 3'd0;

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int port = 0; port < 4; port++) begin
        logic signed [19:0] z_re;
        logic signed [19:0] z_im;
        logic signed [19:0] base_re;
        logic signed [19:0] base_im;
        logic               negate;

        z_re    = 20'(signed'(input_z[2*antenna]));
        z_im    = 20'(signed'(input_z[2*antenna + 1]));
        negate  = port[0] && occ_negative;
        base_re = group_first ? 20'sd0 : sum_re[4*antenna + port];
        base_im = group_first ? 20'sd0 : sum_im[4*antenna + port];
        sum_re_next[4*antenna + port] = negate ? base_re - z_re : base_re + z_re;
        sum_im_next[4*antenna + port] = negate ? base_im - z_im : base_im + z_im;
      end
    end
  end

  // Sums 4a + 2g and 4a + 2g + 1 belong to group g and share its clock gate
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic             group_clock;
    logic [7:0][39:0] group_sum;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (keep && (group == 1'(g))),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int slot = 0; slot < 8; slot++) begin
        group_sum[slot] <= {sum_im_next[4*(slot/2) + 2*g + slot%2], sum_re_next[4*(slot/2) + 2*g + slot%2]};
      end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      assign sum_re[4*(slot/2) + 2*g + slot%2] = group_sum[slot][19:0];
      assign sum_im[4*(slot/2) + 2*g + slot%2] = group_sum[slot][39:20];
    end
  end

  logic rb_clamped;

  always_ff @(posedge clk) begin
    if (keep) begin
      rb_clamped <= (input_index != 4'd0 && rb_clamped) || input_clamped;
    end
  end

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------
  // Group 0 ends at element 10, so its sums are final in the register. Group 1
  // ends with the element now in the input register.
  logic result_load;
  logic result_clock;

  assign result_load = keep && last;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    for (int index = 0; index < 16; index++) begin
      if (index[1]) begin
        result_sum[index] <= {sum_im_next[index], sum_re_next[index]};
      end else begin
        result_sum[index] <= {sum_im[index], sum_re[index]};
      end
    end
    result_rb           <= input_rb;
    result_port_mask    <= symbol_port_mask;
    result_forget_shift <= symbol_forget_shift;
    result_diag_load    <= symbol_diag_load;
    result_shrink_shift <= symbol_shrink_shift;
    result_out_shift    <= symbol_out_shift;
    result_restart      <= symbol_restart;
    result_saturated    <= rb_clamped || input_clamped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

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

  // The throttle keeps the next RB from completing before this one is taken
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(result_load && result_valid && !result_taken))
        else $error("LS result overwritten before the covariance unit took it");
    end
  end
`endif

endmodule
