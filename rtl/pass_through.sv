// -----------------------------------------------------------------------------
// pass_through.sv
// Two-stage register pipeline for the data-element bus
// -----------------------------------------------------------------------------
module pass_through (
  input  logic         clk,
  input  logic [147:0] data_in,
  output logic [147:0] data_out
);

  logic [147:0] stage1;

  // Fixed two-cycle latency, so neither stage has a reset or an enable
  always_ff @(posedge clk) begin
    stage1   <= data_in;
    data_out <= stage1;
  end

endmodule
