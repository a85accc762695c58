// -----------------------------------------------------------------------------
// tracker.sv
// Per-RB covariance tracking, regularization and job hand-off
// -----------------------------------------------------------------------------
module tracker
  import lielupe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // RB settings and LS sums from the covariance unit
  input  logic                               pass_end,
  input  logic [15:0][39:0]                  pass_sum,
  input  logic [8:0]                         pass_rb,
  input  logic [3:0]                         pass_port_mask,
  input  logic [3:0]                         pass_forget_shift,
  input  logic [15:0]                        pass_diag_load,
  input  logic [3:0]                         pass_shrink_shift,
  input  logic [3:0]                         pass_out_shift,
  input  logic                               pass_restart,
  input  logic                               pass_saturated,

  // Covariance sums
  input  logic                               sums_final,
  input  logic [15:0][27:0]                  sums,

  // Tracker SRAMs
  output logic [TRACK_SRAMS-1:0]             sram_ce,
  output logic [TRACK_SRAMS-1:0]             sram_we,
  output logic [TRACK_SRAMS-1:0][7:0]        sram_addr,
  output logic [TRACK_SRAMS-1:0][127:0]      sram_wdata,
  input  logic [TRACK_SRAMS-1:0][127:0]      sram_rdata,

  // Solve engine
  output solve_job_t                         job,
  output logic                               job_valid,
  input  logic                               job_ready,

  output logic                               saturation
);

  // ---------------------------------------------------------------------------
  // Steps after the end of a covariance pass
  // ---------------------------------------------------------------------------
  // Values go through four lanes, four at a time, in the order of quarters
  // q = 0 to 3: values 0 2 4 6, 8 10 12 14, 1 3 5 7, 9 11 13 15. Lane l of
  // quarter q takes value q[1] + 2 (4 q[0] + l), which is entry 4 q[0] + l of
  // SRAM word q[1]. The even sums are final two cycles before the odd ones.
  localparam logic [3:0] STEP_READ_SECOND = 4'd1;
  localparam logic [3:0] STEP_BLEND       = 4'd2;
  localparam logic [3:0] STEP_EXPONENT    = 4'd7;
  localparam logic [3:0] STEP_ROUND       = 4'd8;
  localparam logic [3:0] STEP_WRITE_FIRST = 4'd10;
  localparam logic [3:0] STEP_LAST        = 4'd12;

  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (pass_end) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (busy) begin
      busy <= step != STEP_LAST;
      step <= step + 4'd1;
    end
  end

  function automatic int value_of(int quarter, int lane);
    return (quarter / 2) + 2 * (4 * (quarter % 2) + lane);
  endfunction

  // ---------------------------------------------------------------------------
  // RB register
  // ---------------------------------------------------------------------------
  logic              rb_clock;
  logic [8:0]        rb;
  logic [3:0]        port_mask;
  logic [3:0]        forget_shift;
  logic [15:0]       diag_load;
  logic [3:0]        shrink_shift;
  logic [3:0]        out_shift;
  logic              restart;
  logic              rb_saturated;
  logic [15:0][35:0] channel;

  clock_gate u_rb_gate (
    .clk       (clk),
    .enable    (pass_end),
    .scan_en   (scan_en),
    .gated_clk (rb_clock)
  );

  // H = S / 4, rounded half up, and zero for a port outside the mask
  always_ff @(posedge rb_clock) begin
    for (int index = 0; index < 16; index++) begin
      logic signed [17:0] channel_re;
      logic signed [17:0] channel_im;

      channel_re = 18'((21'(signed'(pass_sum[index][19:0])) + 21'sd2) >>> 2);
      channel_im = 18'((21'(signed'(pass_sum[index][39:20])) + 21'sd2) >>> 2);
      if (pass_port_mask[index % 4]) begin
        channel[index] <= {channel_im, channel_re};
      end else begin
        channel[index] <= '0;
      end
    end
    rb           <= pass_rb;
    port_mask    <= pass_port_mask;
    forget_shift <= pass_forget_shift;
    diag_load    <= pass_diag_load;
    shrink_shift <= pass_shrink_shift;
    out_shift    <= pass_out_shift;
    restart      <= pass_restart;
    rb_saturated <= pass_saturated;
  end

  // ---------------------------------------------------------------------------
  // SRAM access
  // ---------------------------------------------------------------------------
  // Word w = 2 rb + j lies in SRAM w[9:8] at address w[7:0]. Word 0 holds the
  // even values and the exponent, word 1 the odd values. The old value is read
  // in the last cycle of the pass and the next, and the write-back ends 12
  // cycles after the pass. Passes are at least 48 cycles apart, so a read
  // always follows the write-back of any earlier pass over the same RB.
  logic [8:0]   access_rb;
  logic         read_first;
  logic         read_second;
  logic         write_first;
  logic         write_second;
  logic [4:0]   exponent;
  logic [14:0]  mantissa [16];
  logic [127:0] word_first;
  logic [127:0] word_second;

  assign read_first   = pass_end && !pass_restart;
  assign read_second  = busy && step == STEP_READ_SECOND && !restart;
  assign write_first  = busy && step == STEP_WRITE_FIRST;
  assign write_second = busy && step == STEP_LAST;
  assign access_rb    = pass_end ? pass_rb : rb;

  always_comb begin
    word_first  = '0;
    word_second = '0;
    for (int index = 0; index < 8; index++) begin
      word_first[15*index +: 15]  = mantissa[2*index];
      word_second[15*index +: 15] = mantissa[2*index + 1];
    end
    word_first[124:120] = exponent;
  end

  always_comb begin
    for (int index = 0; index < TRACK_SRAMS; index++) begin
      sram_ce[index]    = (access_rb[8:7] == 2'(index)) &&
                          (read_first || read_second || write_first || write_second);
      sram_we[index]    = write_first || write_second;
      sram_addr[index]  = {access_rb[6:0], read_second || write_second};
      sram_wdata[index] = write_first ? word_first : word_second;
    end
  end

  logic [127:0] old_word;

  always_comb begin
    case (rb[8:7])
      2'd1:    old_word = sram_rdata[1];
      2'd2:    old_word = sram_rdata[2];
      default: old_word = sram_rdata[0];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Blend
  // ---------------------------------------------------------------------------
  // With R = m 2^E the old value and C the new sum, each value becomes
  // U = 2R + floor((C - R) / 2^(k-1)), or U = 2C for a restart or k = 0.
  // The first stage reads C straight from the accumulators while it is final,
  // and takes R as zero for a restart, whose SRAM words are not read.
  logic       blend_first;
  logic       blend_second;
  logic       first_upper;
  logic [1:0] second_quarter;
  logic       direct;
  logic [4:0] old_exponent;
  logic [4:0] blend_exponent;

  assign blend_first    = busy && step >= STEP_BLEND && step < STEP_BLEND + 4'd4;
  assign blend_second   = busy && step >= STEP_BLEND + 4'd1 && step < STEP_BLEND + 4'd5;
  assign first_upper    = 1'(step - STEP_BLEND);
  assign second_quarter = 2'(step - STEP_BLEND - 4'd1);
  assign direct         = restart || forget_shift == 4'd0;
  assign blend_exponent = step == STEP_BLEND ? old_word[124:120] : old_exponent;

  always_ff @(posedge clk) begin
    if (busy && step == STEP_BLEND) begin
      old_exponent <= old_word[124:120];
    end
  end

  logic [3:0][27:0] lane_sum;
  logic [3:0][29:0] lane_old;
  logic [3:0][30:0] lane_difference;
  logic             lane_clock;

  // One-hot quarter of the first stage, registered a cycle ahead
  logic [3:0] first_select;

  always_ff @(posedge clk) begin
    first_select <= (busy && step >= STEP_BLEND - 4'd1 && step < STEP_BLEND + 4'd3) ?
                    4'b0001 << 2'(step - STEP_BLEND + 4'd1) : 4'b0000;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sum[lane] = ({28{first_select[0]}} & sums[value_of(0, lane)]) |
                       ({28{first_select[1]}} & sums[value_of(1, lane)]) |
                       ({28{first_select[2]}} & sums[value_of(2, lane)]) |
                       ({28{first_select[3]}} & sums[value_of(3, lane)]);
    end
  end

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (blend_first),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [29:0] old_value;
      logic [14:0]        old_mantissa;

      old_mantissa          = old_word[15*(4*int'(first_upper) + lane) +: 15];
      old_value             = restart ? 30'sd0 : 30'(signed'(old_mantissa)) <<< blend_exponent[3:0];
      lane_old[lane]        <= old_value;
      lane_difference[lane] <= 31'(signed'(lane_sum[lane])) - 31'(old_value);
    end
  end

  // With R = 0 for a restart, 2R + 2(C - R) gives U = 2C for both direct cases
  logic [3:0][31:0] blended;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [31:0] difference;
      logic signed [31:0] term;

      difference = 32'(signed'(lane_difference[lane]));
      term       = direct ? difference <<< 1 : difference >>> (forget_shift - 4'd1);
      blended[lane] = (32'(signed'(lane_old[lane])) <<< 1) + term;
    end
  end

  // Bit b of the span mask is set when some value's bits b and b + 1 differ
  logic [30:15] span;
  logic [30:15] blended_span;

  always_comb begin
    blended_span = '0;
    for (int lane = 0; lane < 4; lane++) begin
      blended_span = blended_span | (blended[lane][30:15] ^ blended[lane][31:16]);
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_BLEND) begin
      span <= '0;
    end else if (blend_second) begin
      span <= span | blended_span;
    end
  end

  logic [31:0] twice [16];

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_twice
    logic quarter_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (blend_second && second_quarter == 2'(quarter)),
      .scan_en   (scan_en),
      .gated_clk (quarter_clock)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [31:0] stored;

      always_ff @(posedge quarter_clock) begin
        stored <= blended[lane];
      end

      assign twice[value_of(quarter, lane)] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared exponent and rounding
  // ---------------------------------------------------------------------------
  // E is the smallest even shift that brings every U into 16 bits, and the
  // mantissa is U / 2^(E+1) rounded half up, with 2^14 held at 2^14 - 1.
  logic [4:0] new_exponent;
  logic       round_active;
  logic [1:0] round_quarter;

  always_comb begin
    new_exponent = 5'd16;
    for (int candidate = 14; candidate >= 0; candidate -= 2) begin
      if ((span >> candidate) == '0) begin
        new_exponent = 5'(candidate);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_EXPONENT) begin
      exponent <= new_exponent;
    end
  end

  assign round_active  = busy && step >= STEP_ROUND && step < STEP_ROUND + 4'd4;
  assign round_quarter = 2'(step - STEP_ROUND);

  logic [3:0][14:0] rounded;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [31:0] value;
      logic signed [15:0] fitted;
      logic signed [16:0] halved;

      case (round_quarter)
        2'd0:    value = twice[value_of(0, lane)];
        2'd1:    value = twice[value_of(1, lane)];
        2'd2:    value = twice[value_of(2, lane)];
        default: value = twice[value_of(3, lane)];
      endcase
      fitted        = 16'(value >>> exponent);
      halved        = (17'(fitted) + 17'sd1) >>> 1;
      rounded[lane] = (halved == 17'sd16384) ? 15'h3fff : halved[14:0];
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_mantissa
    logic quarter_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (round_active && round_quarter == 2'(quarter)),
      .scan_en   (scan_en),
      .gated_clk (quarter_clock)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [14:0] stored;

      always_ff @(posedge quarter_clock) begin
        stored <= rounded[lane];
      end

      assign mantissa[value_of(quarter, lane)] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Regularization
  // ---------------------------------------------------------------------------
  // Diagonal loading adds DIAG_LOAD / 2^E, rounded half up. Shrinkage scales
  // off-diagonal mantissas by 1 - 2^-s, rounded, and s = 0 leaves them alone.
  logic [16:0]      load_rounded;
  logic [16:0]      load_rounded_q;
  logic [17:0]      shrink_half;
  logic [3:0][17:0] loaded_diag;
  logic [5:0][35:0] shrunk_off;

  always_comb begin
    if (exponent == 5'd0) begin
      load_rounded = {1'b0, diag_load};
    end else begin
      load_rounded = ({1'b0, diag_load} + (17'd1 << (exponent - 5'd1))) >> exponent;
    end
  end

  // Both are set up while the lanes round, off the path into the job register
  always_ff @(posedge clk) begin
    if (round_active) begin
      load_rounded_q <= load_rounded;
      shrink_half    <= shrink_shift == 4'd0 ? 18'd0 : 18'd1 << (shrink_shift - 4'd1);
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      loaded_diag[index] = 18'(signed'(mantissa[index])) + 18'(load_rounded_q);
    end

    for (int pair = 0; pair < 6; pair++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [17:0] value;
        logic signed [17:0] reduction;

        value     = 18'(signed'(mantissa[4 + 2*pair + part]));
        reduction = (value + signed'(shrink_half)) >>> shrink_shift;
        if (shrink_shift == 4'd0) begin
          shrunk_off[pair][18*part +: 18] = value;
        end else begin
          shrunk_off[pair][18*part +: 18] = value - reduction;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job register
  // ---------------------------------------------------------------------------
  // The finished RB waits in the mantissa and RB registers while the solve
  // engine holds the last job, and must be taken before the next pass ends.
  logic job_pending;
  logic job_load;
  logic job_clock;
  logic job_done;

  assign job_done = busy && step == STEP_LAST;
  assign job_load = (job_pending || job_done) && (!job_valid || job_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_pending <= 1'b0;
      job_valid   <= 1'b0;
      saturation  <= 1'b0;
    end else begin
      job_pending <= (job_pending || job_done) && !job_load;
      if (job_load) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
      saturation <= job_load && rb_saturated;
    end
  end

  clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_load),
    .scan_en   (scan_en),
    .gated_clk (job_clock)
  );

  always_ff @(posedge job_clock) begin
    job.rb        <= rb;
    job.port_mask <= port_mask;
    job.out_shift <= out_shift;
    job.exponent  <= exponent;
    job.r_diag    <= loaded_diag;
    job.r_off     <= shrunk_off;
    job.h         <= channel;
  end

  // ---------------------------------------------------------------------------
  // Checks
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
      assert (!(pass_end && busy))
        else $error("covariance pass ended while the tracker was busy");
      assert (sums_final == (busy && step == STEP_BLEND + 4'd2))
        else $error("covariance sums out of step with the tracker");
      assert (!(blend_first && !direct && blend_exponent > 5'd14))
        else $error("stored exponent above 14");
      assert (!(pass_end && job_pending))
        else $error("job not taken before the next pass ended");
    end
  end
`endif

endmodule
