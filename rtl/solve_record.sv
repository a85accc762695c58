// -----------------------------------------------------------------------------
// solve_record.sv
// Record fields captured from the lanes and inverse square root
// -----------------------------------------------------------------------------
module solve_record #(
  parameter int N_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Output scaling of each context, set when a job is loaded
  input  logic                          load,
  input  logic [1:0]                    load_context,
  input  logic signed [5:0]             load_shift,

  // Lane result stages
  input  logic [N_LANES-1:0]            lane_done,
  input  logic [N_LANES-1:0][1:0]       lane_context,
  input  logic [N_LANES-1:0]            lane_saturated,
  input  logic [N_LANES-1:0]            lane_capture,
  input  logic [N_LANES-1:0][4:0]       lane_field,
  input  logic [N_LANES-1:0][35:0]      lane_value,

  // Inverse square root result stage
  input  logic                          isqrt_done,
  input  logic [1:0]                    isqrt_context,
  input  logic [1:0]                    isqrt_column,
  input  logic [17:0]                   isqrt_value,
  input  logic                          isqrt_saturated,

  // Record out
  input  logic                          record_valid,
  input  logic [1:0]                    record_context,
  output logic [511:0]                  record_data,
  output logic                          saturation
);

  localparam int CONTEXTS   = 3;
  localparam int SOURCES    = N_LANES + 1;
  localparam int FIELD_DIAG = 16;
  localparam int FIELD_OFF  = 20;
  localparam int FIELDS     = 26;

  logic signed [5:0] context_shift [CONTEXTS];
  logic signed [5:0] shift_of      [4];

  // Context 3 does not exist
  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      shift_of[context_index] = context_shift[context_index];
    end
    shift_of[3] = '0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      context_shift[load_context] <= load_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding stage, one per source
  // ---------------------------------------------------------------------------
  // Source N_LANES is the inverse square root.
  logic [SOURCES-1:0]            source_done;
  logic [SOURCES-1:0][1:0]       source_context;
  logic [SOURCES-1:0]            source_saturated;
  logic [SOURCES-1:0]            source_capture;
  logic [SOURCES-1:0][4:0]       source_field;
  logic [SOURCES-1:0][35:0]      source_value;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      source_done[lane]      = lane_done[lane];
      source_context[lane]   = lane_context[lane];
      source_saturated[lane] = lane_saturated[lane];
      source_capture[lane]   = lane_capture[lane];
      source_field[lane]     = lane_field[lane];
      source_value[lane]     = lane_value[lane];
    end
    source_done[N_LANES]      = isqrt_done;
    source_context[N_LANES]   = isqrt_context;
    source_saturated[N_LANES] = isqrt_saturated;
    source_capture[N_LANES]   = isqrt_done;
    source_field[N_LANES]     = 5'(FIELD_DIAG) + 5'(isqrt_column);
    source_value[N_LANES]     = {18'd0, isqrt_value};
  end

  logic [SOURCES-1:0]            stage_done;
  logic [SOURCES-1:0][1:0]       stage_context;
  logic [SOURCES-1:0]            stage_saturated;
  logic [SOURCES-1:0]            stage_capture;
  logic [SOURCES-1:0][4:0]       stage_field;
  logic [SOURCES-1:0][21:0]      stage_value;

  for (genvar source = 0; source < SOURCES; source++) begin : g_round
    logic              narrow;
    logic [10:0]       field_real;
    logic [10:0]       field_imag;
    logic              saturated_real;
    logic              saturated_imag;
    logic signed [5:0] shift;
    logic [21:0]       packed_value;

    assign narrow = source_field[source] >= 5'(FIELD_DIAG);
    assign shift  = shift_of[source_context[source]];

    solve_field_round u_round_real (
      .value     (source_value[source][17:0]),
      .shift     (shift),
      .narrow    (narrow),
      .field     (field_real),
      .saturated (saturated_real)
    );

    solve_field_round u_round_imag (
      .value     (source_value[source][35:18]),
      .shift     (shift),
      .narrow    (narrow),
      .field     (field_imag),
      .saturated (saturated_imag)
    );

    // W fields pack as {imag[9:0], real[9:0]}, G fields as {imag, real}
    always_comb begin
      if (narrow) begin
        packed_value = {2'b00, field_imag[9:0], field_real[9:0]};
      end else begin
        packed_value = {field_imag, field_real};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_done[source] <= 1'b0;
      end else begin
        stage_done[source] <= source_done[source];
      end
    end

    always_ff @(posedge clk) begin
      stage_context[source]   <= source_context[source];
      stage_capture[source]   <= source_capture[source];
      stage_field[source]     <= source_field[source];
      stage_value[source]     <= packed_value;
      stage_saturated[source] <= source_saturated[source]
                              || (source_capture[source] && (saturated_real || saturated_imag));
    end
  end

  // ---------------------------------------------------------------------------
  // Field registers
  // ---------------------------------------------------------------------------
  logic [21:0] field_value [CONTEXTS][FIELDS];

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      logic [SOURCES-1:0] hit;
      logic               enable;
      logic [21:0]        data;
      logic               gated_clk;
      logic [21:0]        value;

      always_comb begin
        data = '0;
        for (int source = 0; source < SOURCES; source++) begin
          hit[source] = stage_done[source] && stage_capture[source]
                     && stage_context[source] == 2'(context_index)
                     && stage_field[source] == 5'(field);
          data = data | ({22{hit[source]}} & stage_value[source]);
        end
        enable = |hit;
      end

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

`ifndef SYNTHESIS
      // Program check
      // It starts at the synchronized reset, since a random start state may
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
          assert ($countones(hit) <= 1)
            else $error("solve_record: two captures of field %0d of context %0d", field,
                        context_index);
        end
      end
`endif

      always_ff @(posedge gated_clk) begin
        value <= data;
      end

      assign field_value[context_index][field] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Saturation of each context
  // ---------------------------------------------------------------------------
  logic context_saturated [CONTEXTS];

  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (load && load_context == 2'(context_index)) begin
        context_saturated[context_index] <= 1'b0;
      end else begin
        for (int source = 0; source < SOURCES; source++) begin
          if (stage_done[source] && stage_saturated[source]
              && stage_context[source] == 2'(context_index)) begin
            context_saturated[context_index] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record out
  // ---------------------------------------------------------------------------
  always_comb begin
    record_data = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (record_context == 2'(context_index)) begin
        for (int field = 0; field < FIELD_DIAG; field++) begin
          record_data[22 * field +: 22] = field_value[context_index][field];
        end
        for (int column = 0; column < 4; column++) begin
          record_data[352 + 10 * column +: 10] = field_value[context_index][FIELD_DIAG + column][9:0];
        end
        for (int off = 0; off < 6; off++) begin
          record_data[392 + 20 * off +: 20] = field_value[context_index][FIELD_OFF + off][19:0];
        end
      end
    end
  end

  logic record_saturated;

  always_comb begin
    record_saturated = 1'b0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (record_context == 2'(context_index)) begin
        record_saturated = context_saturated[context_index];
      end
    end
  end

  assign saturation = record_valid && record_saturated;

endmodule
