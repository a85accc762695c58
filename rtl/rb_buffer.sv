// -----------------------------------------------------------------------------
// rb_buffer.sv
// Sixteen-entry ring of descrambled elements
// -----------------------------------------------------------------------------
module rb_buffer #(
  parameter int ENTRIES = 16,
  parameter int WIDTH   = 136
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Write side
  input  logic             write_valid,
  input  logic             write_last,
  input  logic [WIDTH-1:0] write_data,
  input  logic             abort,

  // Read side, data one cycle after the request
  input  logic             read,
  output logic [WIDTH-1:0] read_data,

  // Entries in use in the next cycle
  output logic [4:0]       occupancy_next
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // The extra pointer bit tells a full ring from an empty one. rb_start marks
  // element 0 of the RB being written, where an abort returns the write pointer.
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] rb_start;
  logic [POINTER_BITS:0] write_pointer_next;
  logic [POINTER_BITS:0] read_pointer_next;

  always_comb begin
    if (write_valid) begin
      write_pointer_next = write_pointer + 1'b1;
    end else if (abort) begin
      write_pointer_next = rb_start;
    end else begin
      write_pointer_next = write_pointer;
    end
  end

  assign read_pointer_next = read ? read_pointer + 1'b1 : read_pointer;
  assign occupancy_next    = 5'(write_pointer_next - read_pointer_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      rb_start      <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      if (write_valid && write_last) begin
        rb_start <= write_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] entry [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clock) begin
      data <= write_data;
    end

    assign entry[index] = data;
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------
  logic read_clock;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= entry[read_pointer[POINTER_BITS-1:0]];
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
      assert (5'(write_pointer - read_pointer) <= 5'(ENTRIES))
        else $error("RB buffer overflow");
      assert (!(read && write_pointer == read_pointer))
        else $error("RB buffer read while empty");
    end
  end
`endif

endmodule
