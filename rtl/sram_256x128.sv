// -----------------------------------------------------------------------------
// sram_256x128.sv
// Registered wrapper around one 256x128 SRAM macro
// -----------------------------------------------------------------------------
module sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_q;
  logic [127:0] macro_rdata;

  // Input registers beside the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (ce && we) begin
      wdata_q <= wdata;
    end
  end

  // Macro
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // Read data register; the macro output is undefined after a cycle without a read.
  // read_q has no reset so that a read issued just before a reset still lands.
  always_ff @(posedge clk) begin
    read_q <= ce_q && !we_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
