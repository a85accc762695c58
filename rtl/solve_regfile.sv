// -----------------------------------------------------------------------------
// solve_regfile.sv
// Solve engine register file, three contexts of 32 entries
// -----------------------------------------------------------------------------
module solve_regfile #(
  parameter int N_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Lane read ports, two per lane
  input  logic [N_LANES-1:0][1:0][1:0]  lane_read_context,
  input  logic [N_LANES-1:0][1:0][4:0]  lane_read_entry,
  output logic [N_LANES-1:0][1:0][35:0] lane_read_data,

  // Lane write ports
  input  logic [N_LANES-1:0]            lane_write,
  input  logic [N_LANES-1:0][1:0]       lane_write_context,
  input  logic [N_LANES-1:0][3:0]       lane_write_entry,
  input  logic [N_LANES-1:0][35:0]      lane_write_data,

  // Inverse square root ports, diagonal entries only
  input  logic [1:0]                    isqrt_read_context,
  input  logic [1:0]                    isqrt_read_column,
  output logic [17:0]                   isqrt_read_data,
  input  logic                          isqrt_write,
  input  logic [1:0]                    isqrt_write_context,
  input  logic [1:0]                    isqrt_write_column,
  input  logic [17:0]                   isqrt_write_data,

  // Load port, one whole context
  input  logic                          load,
  input  logic [1:0]                    load_context,
  input  logic [31:0][35:0]             load_data
);

  import solve_program_pkg::*;

  localparam int CONTEXTS     = 3;
  localparam int ENTRIES      = 32;
  localparam int LANE_ENTRIES = 16;
  localparam int WEIGHT_FIRST = 10;

  // A lane decodes only the entries that the program has it write.
  localparam logic [2:0][LANE_ENTRIES-1:0] WRITE_MASK = (N_LANES == 2) ? 48'(LANE_WRITE_MASK_2)
                                                                       : 48'(LANE_WRITE_MASK_3);

  logic [35:0] entry [CONTEXTS][ENTRIES];

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Program checks
  // ---------------------------------------------------------------------------
  // They start at the synchronized reset, since a random start state may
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

  // Lane writes inside the write masks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        assert (!lane_write[lane] || WRITE_MASK[lane][lane_write_entry[lane]])
          else $error("solve_regfile: lane %0d writes entry %0d outside its mask", lane,
                      lane_write_entry[lane]);
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The weight entries (10 to 15) are written only by the lanes; the channel
  // entries (16 to 31) only by the load port.
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    for (genvar entry_index = 0; entry_index < ENTRIES; entry_index++) begin : g_entry
      logic               enable;
      logic [35:0]        data;
      logic [N_LANES-1:0] lane_hit;
      logic               isqrt_hit;
      logic               load_hit;
      logic               gated_clk;
      logic [35:0]        value;

      // Lane write selects
      for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_write
        localparam bit WRITTEN = entry_index < LANE_ENTRIES
                              && WRITE_MASK[lane][entry_index % LANE_ENTRIES];

        if (WRITTEN) begin : g_select
          assign lane_hit[lane] = lane_write[lane]
                               && (lane_write_context[lane] == 2'(context_index))
                               && (lane_write_entry[lane] == 4'(entry_index));
        end else begin : g_unused
          assign lane_hit[lane] = 1'b0;
        end
      end

      // Other write selects
      always_comb begin
        isqrt_hit = (entry_index < 4)
                 && isqrt_write
                 && (isqrt_write_context == 2'(context_index))
                 && (5'(isqrt_write_column) == 5'(entry_index));
        load_hit  = (entry_index < WEIGHT_FIRST || entry_index >= LANE_ENTRIES)
                 && load
                 && (load_context == 2'(context_index));
        enable    = |lane_hit || isqrt_hit || load_hit;
      end

      // Write data
      always_comb begin
        data = '0;
        for (int lane = 0; lane < N_LANES; lane++) begin
          data = data | ({36{lane_hit[lane]}} & lane_write_data[lane]);
        end
        data = data | ({36{isqrt_hit}} & {18'd0, isqrt_write_data});
        data = data | ({36{load_hit}} & load_data[entry_index]);
      end

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

`ifndef SYNTHESIS
      // One write per entry
      always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
          assert ($countones({lane_hit, isqrt_hit, load_hit}) <= 1)
            else $error("solve_regfile: two writes to entry %0d of context %0d", entry_index,
                        context_index);
        end
      end
`endif

      always_ff @(posedge gated_clk) begin
        value <= data;
      end

      assign entry[context_index][entry_index] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane read ports
  // ---------------------------------------------------------------------------
  // Port 0 (operand A) reaches only entries 0 to 15, which hold every A operand
  // of the program; port 1 (operand B) reaches all 32.
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_read
    for (genvar port = 0; port < 2; port++) begin : g_port
      localparam int REACH = (port == 0) ? LANE_ENTRIES : ENTRIES;

      logic [35:0] data;

      always_comb begin
        data = '0;
        for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
          for (int entry_index = 0; entry_index < REACH; entry_index++) begin
            if (lane_read_context[lane][port] == 2'(context_index)
                && lane_read_entry[lane][port] == 5'(entry_index)) begin
              data = data | entry[context_index][entry_index];
            end
          end
        end
      end

      always_ff @(posedge clk) begin
        lane_read_data[lane][port] <= data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Inverse square root read port
  // ---------------------------------------------------------------------------
  logic [17:0] isqrt_data;

  always_comb begin
    isqrt_data = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int column = 0; column < 4; column++) begin
        if (isqrt_read_context == 2'(context_index) && isqrt_read_column == 2'(column)) begin
          isqrt_data = isqrt_data | entry[context_index][column][17:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    isqrt_read_data <= isqrt_data;
  end

endmodule
