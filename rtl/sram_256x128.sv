// -----------------------------------------------------------------------------
// sram_256x128.sv
// Registered wrapper around one 256x128 SRAM macro
// -----------------------------------------------------------------------------
module sram_256x128 #(
  parameter bit GATE_ADDRESS = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic         write_load,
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
  logic         macro_clk;
  logic         write_clk;
  logic         read_clk;

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  // An address gate needs an enable that settles early, so a wrapper whose ce
  // comes straight from a port keeps the load multiplexer instead.
  if (GATE_ADDRESS) begin : g_address_gate
    logic address_clk;

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (ce),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      addr_q <= addr;
    end
  end else begin : g_address_load
    always_ff @(posedge clk) begin
      if (ce) begin
        addr_q <= addr;
      end
    end
  end

  // write_load covers every cycle with ce and we, and may load in more; the
  // macro reads wdata_q only in a write.
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  // The macro samples ce_q, so its clock opens on ce_q and it sees the same
  // accesses as on a free clock.
  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (ce_q),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // The macro output is undefined after a cycle without a read. read_q has no
  // reset so that a read issued just before a reset still lands.
  always_ff @(posedge clk) begin
    read_q <= ce_q && !we_q;
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Write data cover
  // ---------------------------------------------------------------------------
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
      assert (!(ce && we) || write_load)
        else $error("sram_256x128: a write without write_load");
    end
  end
`endif

endmodule
