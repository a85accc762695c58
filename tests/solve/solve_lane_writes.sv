// -----------------------------------------------------------------------------
// solve_lane_writes.sv
// Lane write cycle and reset of the solve engine
// -----------------------------------------------------------------------------
module solve_lane_writes #(
  parameter int N_LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       job_valid,
  input  lielupe_pkg::solve_job_t    job
);

  import solve_program_pkg::*;

  localparam int GRID     = 48;
  localparam int CONTEXTS = 3;
  localparam int AGES     = 3;
  localparam int LATENCY  = 4;

  // ---------------------------------------------------------------------------
  // Solve engine
  // ---------------------------------------------------------------------------
  // The claims read the engine's own issue, load and lane write nets.
  logic         job_ready;
  logic         record_valid;
  logic [8:0]   record_rb;
  logic [511:0] record_data;
  logic         saturation;

  solve_engine #(
    .N_LANES (N_LANES)
  ) u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .record_valid (record_valid),
    .record_rb    (record_rb),
    .record_data  (record_data),
    .saturation   (saturation)
  );

  logic                    load;
  logic [1:0]              load_context;
  logic [N_LANES-1:0]      issue_valid;
  logic [N_LANES-1:0][1:0] issue_context;
  lane_op_t [N_LANES-1:0]  issue_op;
  logic [N_LANES-1:0]      lane_write;
  logic [N_LANES-1:0][1:0] lane_write_context;
  logic [N_LANES-1:0][3:0] lane_write_entry;

  assign load               = u_engine.load;
  assign load_context       = u_engine.load_context;
  assign issue_valid        = u_engine.issue_valid;
  assign issue_context      = u_engine.issue_context;
  assign issue_op           = u_engine.issue_op;
  assign lane_write         = u_engine.lane_write;
  assign lane_write_context = u_engine.lane_write_context;
  assign lane_write_entry   = u_engine.lane_write_entry;

  // ---------------------------------------------------------------------------
  // Reset in the first cycle
  // ---------------------------------------------------------------------------
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Program cycle of each context's RB
  // ---------------------------------------------------------------------------
  // A context counts as loaded from its load to the next reset cycle. Its RB
  // is in program cycle 0 in the cycle after the load, and the cycle is kept
  // as grid phase and age, so age 3 stands for any cycle past the program.
  logic [CONTEXTS-1:0]      loaded = '0;
  logic [CONTEXTS-1:0][5:0] cycle_phase;
  logic [CONTEXTS-1:0][1:0] cycle_age;

  always @(posedge clk) begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (load && load_context == 2'(context_index)) begin
        cycle_phase[context_index] <= '0;
        cycle_age[context_index]   <= '0;
      end else if (cycle_age[context_index] == 2'd3) begin
        cycle_phase[context_index] <= '0;
      end else if (cycle_phase[context_index] == 6'(GRID - 1)) begin
        cycle_phase[context_index] <= '0;
        cycle_age[context_index]   <= cycle_age[context_index] + 2'd1;
      end else begin
        cycle_phase[context_index] <= cycle_phase[context_index] + 6'd1;
      end
    end

    if (!rst_n) begin
      loaded <= '0;
    end else if (load && load_context < 2'(CONTEXTS)) begin
      loaded[load_context] <= 1'b1;
    end
  end

  // Program row of a lane by grid phase
  function automatic lane_op_t program_row(input int lane, input logic [5:0] phase);
    if (N_LANES == 2) begin
      return lane_program_2(2'(lane), phase);
    end
    return lane_program_3(2'(lane), phase);
  endfunction

  // ---------------------------------------------------------------------------
  // Issue and reset history
  // ---------------------------------------------------------------------------
  // Slot k holds the values of k cycles earlier. Issues in the first cycle are
  // left out, since the issue registers hold their power-up state in it.
  logic [LATENCY:1]                    reset_past = '0;
  logic [LATENCY:1][N_LANES-1:0]       issue_past = '0;
  logic [LATENCY:1][N_LANES-1:0]       write_past = '0;
  logic [LATENCY:1][N_LANES-1:0][1:0]  context_past;
  logic [LATENCY:1][N_LANES-1:0][3:0]  dest_past;

  always @(posedge clk) begin
    reset_past[1] <= !rst_n;
    for (int lane = 0; lane < N_LANES; lane++) begin
      issue_past[1][lane]   <= started && issue_valid[lane];
      write_past[1][lane]   <= started && issue_valid[lane] && issue_op[lane].write;
      context_past[1][lane] <= issue_context[lane];
      dest_past[1][lane]    <= issue_op[lane].dest[3:0];
    end
    for (int slot = 2; slot <= LATENCY; slot++) begin
      reset_past[slot]   <= reset_past[slot - 1];
      issue_past[slot]   <= issue_past[slot - 1];
      write_past[slot]   <= write_past[slot - 1];
      context_past[slot] <= context_past[slot - 1];
      dest_past[slot]    <= dest_past[slot - 1];
    end
  end

`ifdef RESET_CLAIMS
  // ---------------------------------------------------------------------------
  // Sequencer invariants
  // ---------------------------------------------------------------------------
  // These read the sequencer's grid state, and are proved with the claims so
  // that the proof converges. Each live age holds the RB whose program cycle
  // is phase + 48 age, and the next job's context is held by no live age that
  // can still be live at the next window.
  localparam int RECORD_PHASE = (N_LANES == 2) ? RECORD_PHASE_2 : RECORD_PHASE_3;
  localparam int RECORD_AGE   = (N_LANES == 2) ? RECORD_AGE_2 : RECORD_AGE_3;

  logic [5:0] phase;
  logic [1:0] last_context;
  logic [1:0] older_context;

  assign phase         = u_engine.u_seq.phase;
  assign last_context  = u_engine.u_seq.last_context;
  assign older_context = (last_context == 2'd0) ? 2'd2 : last_context - 2'd1;

  always @* begin
    if (started) begin
      grid_phase: assert (phase < 6'(GRID) && last_context < 2'(CONTEXTS));

      if (u_engine.u_seq.age_valid[RECORD_AGE]) begin
        grid_record: assert (phase <= 6'(RECORD_PHASE));
      end

      if (u_engine.u_seq.age_valid[0]) begin
        grid_newest: assert (u_engine.u_seq.age_context[0] == last_context);
      end

      if (u_engine.u_seq.age_valid[1]) begin
        grid_older: assert (u_engine.u_seq.age_context[1] == last_context
                            || u_engine.u_seq.age_context[1] == older_context);
      end
    end
  end

  for (genvar age = 0; age < AGES; age++) begin : g_age
    logic [1:0] id;

    assign id = u_engine.u_seq.age_context[age];

    always @* begin
      if (started && u_engine.u_seq.age_valid[age]) begin
        grid_age: assert (id < 2'(CONTEXTS) && loaded[id] && cycle_phase[id] == phase
                          && cycle_age[id] == 2'(age));
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Reset claims
  // ---------------------------------------------------------------------------
  // The fault builds claim that a write issued before a reset still lands
  // after it, or that a lane issues a row one program cycle early.
`ifdef ROW_FAULT
  localparam logic [5:0] ROW_SHIFT = 6'd1;
`else
  localparam logic [5:0] ROW_SHIFT = 6'd0;
`endif

`ifdef RESET_CLAIMS
  // No job accepted in a reset cycle
  always @* begin
    if (started && !rst_n) begin
      reset_load: assert (!load);
    end
  end
`endif

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_reset
    logic [1:0] id;

    assign id = issue_context[lane];

    always @* begin
      if (started) begin
`ifdef RESET_CLAIMS
        // Issue of the row that the grid phase selects
        if (issue_valid[lane]) begin
          fetch_row: assert (issue_op[lane] == program_row(lane, phase));
        end

        // Issue by an RB loaded since the last reset, in its program cycle
        if (issue_valid[lane]) begin
          issue_cycle: assert (id < 2'(CONTEXTS) && loaded[id]
                               && cycle_phase[id] + ROW_SHIFT == phase
                               && issue_op[lane].age != 2'd3
                               && cycle_age[id] == issue_op[lane].age);
        end

        // No write in the four cycles after a reset cycle
        if (lane_write[lane]) begin
          reset_clear: assert (reset_past == '0);
        end

        // No load of a context that issued in the last four cycles
        if (load && issue_valid[lane]) begin
          reload_clear: assert (id != load_context);
        end
`endif

`ifdef RESET_FAULT
        if (write_past[LATENCY][lane] && reset_past != '0) begin
          reset_kept: assert (lane_write[lane]);
        end
`endif
      end
    end

`ifdef RESET_CLAIMS
    for (genvar slot = 1; slot < LATENCY; slot++) begin : g_slot
      always @* begin
        if (started && load && issue_past[slot][lane] && reset_past[slot:1] == '0) begin
          reload_past: assert (context_past[slot][lane] != load_context);
        end
      end
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // Timing claims
  // ---------------------------------------------------------------------------
  // The fault build claims a write in issue cycle + 3.
`ifdef TIMING_FAULT
  localparam int WRITE_SLOT = LATENCY - 1;
`else
  localparam int WRITE_SLOT = LATENCY;
`endif

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_timing
    always @* begin
      if (started) begin
`ifdef TIMING_CLAIMS
        // Write in issue cycle + 4 with the issue's context and entry
        if (lane_write[lane]) begin
          write_issue: assert (write_past[WRITE_SLOT][lane]
                               && context_past[WRITE_SLOT][lane] == lane_write_context[lane]
                               && dest_past[WRITE_SLOT][lane] == lane_write_entry[lane]);
        end

        // Issue that writes lands unless a reset comes between
        if (write_past[LATENCY][lane] && reset_past == '0) begin
          write_lands: assert (lane_write[lane]);
        end
`endif
      end
    end
  end

endmodule
