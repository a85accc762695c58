// -----------------------------------------------------------------------------
// reset_sync.sv
// Three-stage reset synchronizer with an early output
// -----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic early_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The first stage samples the raw reset as data, because no scan flop of the
  // kit has an asynchronous reset. Ready outputs take the second stage, which
  // leads the domain reset (third stage) by one cycle and is already resolved.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign early_rst_n = stage2;
  assign rst_n       = stage3;

endmodule
