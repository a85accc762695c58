// -----------------------------------------------------------------------------
// solve_field_round.sv
// Scales, rounds and saturates one record field
// -----------------------------------------------------------------------------
module solve_field_round (
  input  logic signed [17:0] value,
  input  logic signed [5:0]  shift,
  input  logic               narrow,
  output logic        [10:0] field,
  output logic               saturated
);

  logic signed [27:0] left;
  logic        [4:0]  down;
  logic signed [27:0] right;
  logic signed [27:0] scaled;
  logic signed [27:0] high;
  logic signed [27:0] low;

  // A right shift is capped at 20, where every 18-bit value already rounds to 0
  always_comb begin
    left = 28'(value) <<< shift[3:0];
    if (shift < -6'sd20) begin
      down = 5'd20;
    end else begin
      down = 5'(-shift);
    end
    right = (28'(value) + (28'sd1 <<< (down - 5'd1))) >>> down;
    if (shift >= 6'sd0) begin
      scaled = left;
    end else begin
      scaled = right;
    end

    if (narrow) begin
      high = 28'sd511;
      low  = -28'sd512;
    end else begin
      high = 28'sd1023;
      low  = -28'sd1024;
    end

    saturated = 1'b0;
    if (scaled > high) begin
      field     = 11'(high);
      saturated = 1'b1;
    end else if (scaled < low) begin
      field     = 11'(low);
      saturated = 1'b1;
    end else begin
      field     = scaled[10:0];
    end
  end

endmodule
