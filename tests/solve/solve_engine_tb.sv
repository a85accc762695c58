// -----------------------------------------------------------------------------
// solve_engine_tb.sv
// Solve engine against the reference model
// -----------------------------------------------------------------------------


module solve_engine_tb #(
  parameter int N_LANES = 2
);

  import lielupe_pkg::*;

  import "DPI-C" function int solve_make_job(input int seed, input int kind, input int rb,
                                             output bit [885:0] job);
  import "DPI-C" function int solve_expect(input bit [885:0] job, output bit [511:0] record);

  localparam int LATENCY_LIMIT = 120;
  localparam int WAIT_LIMIT    = 47;
  localparam int RECORD_GAP    = 48;
  localparam int HOLD_CYCLES   = 44;
  localparam int KINDS         = 8;

  // ---------------------------------------------------------------------------
  // Options
  // ---------------------------------------------------------------------------
  int jobs_per_phase = 400;
  int seed           = 1;
  int corrupt        = -1;

  initial begin
    void'($value$plusargs("jobs=%d", jobs_per_phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         job_valid;
  logic         job_ready;
  solve_job_t   job;
  logic         record_valid;
  logic [8:0]   record_rb;
  logic [511:0] record_data;
  logic         saturation;

  always #0.5 clk = !clk;

  solve_engine #(
    .N_LANES (N_LANES)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .record_valid (record_valid),
    .record_rb    (record_rb),
    .record_data  (record_data),
    .saturation   (saturation)
  );

  // ---------------------------------------------------------------------------
  // Expected records
  // ---------------------------------------------------------------------------
  typedef struct {
    bit [511:0] record;
    bit [8:0]   rb;
    bit         saturated;
    longint     accepted;
    int         kind;
  } expect_t;

  expect_t expected [$];
  longint  cycle;
  int      errors;
  int      records;
  int      saturated_records;
  int      latency_max;
  int      latency_min;
  int      wait_max;
  longint  last_record;
  longint  last_accept;
  int      accept_gap_min;
  int      kind_count [KINDS];
  int      kind_saturated [KINDS];

  initial begin
    cycle          = 0;
    errors         = 0;
    records        = 0;
    saturated_records = 0;
    latency_max    = 0;
    latency_min    = 1 << 30;
    wait_max       = 0;
    last_record    = -1000;
    last_accept    = -1000;
    accept_gap_min = 1 << 30;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Record checks
  // ---------------------------------------------------------------------------
  bit [511:0] held_record;
  int         hold_left;

  always @(posedge clk) begin
    if (rst_n && hold_left > 0) begin
      if (record_data !== held_record) begin
        $error("record_data changed %0d cycles after record_valid", HOLD_CYCLES - hold_left + 1);
        errors++;
      end
      hold_left--;
    end

    if (rst_n && saturation && !record_valid) begin
      $error("saturation without record_valid in cycle %0d", cycle);
      errors++;
    end

    if (rst_n && record_valid) begin
      expect_t item;
      int      latency;

      if (expected.size() == 0) begin
        $error("record_valid with no job in flight in cycle %0d", cycle);
        errors++;
      end else begin
        item    = expected.pop_front();
        latency = int'(cycle - item.accepted);
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        if (latency > LATENCY_LIMIT) begin
          $error("latency %0d cycles above %0d", latency, LATENCY_LIMIT);
          errors++;
        end
        if (cycle - last_record < RECORD_GAP) begin
          $error("records %0d cycles apart", cycle - last_record);
          errors++;
        end
        if (record_rb !== item.rb) begin
          $error("record_rb %0d, expected %0d", record_rb, item.rb);
          errors++;
        end
        if (record_data !== item.record) begin
          for (int word = 0; word < 16; word++) begin
            if (record_data[32 * word +: 32] !== item.record[32 * word +: 32]) begin
              $display("  word %0d  rtl %08h  model %08h", word, record_data[32 * word +: 32],
                       item.record[32 * word +: 32]);
            end
          end
          $error("record of RB %0d (kind %0d) differs from the model", item.rb, item.kind);
          errors++;
        end
        if (saturation !== item.saturated) begin
          $error("saturation %0b, expected %0b for RB %0d (kind %0d)", saturation,
                 item.saturated, item.rb, item.kind);
          errors++;
        end
        if (item.saturated) saturated_records++;
        records++;
      end
      last_record = cycle;
      held_record = record_data;
      hold_left   = HOLD_CYCLES;
    end
  end

  // ---------------------------------------------------------------------------
  // Job driver
  // ---------------------------------------------------------------------------
  int job_number;

  task automatic send_job(input int kind);
    bit [885:0] bits;
    bit [511:0] record;
    int         used;
    int         saturated;
    int         waited;
    expect_t    item;

    used = solve_make_job(seed * 100003 + job_number, kind, job_number % 273, bits);
    saturated = solve_expect(bits, record);
    kind_count[used]++;
    kind_saturated[used] += saturated;

    // A corrupted expectation shows that the comparison can fail
    if (job_number == corrupt) begin
      record[job_number % 512] = !record[job_number % 512];
    end

    // Inputs change at the falling edge, away from the gated clocks
    @(negedge clk);
    job_valid = 1'b1;
    job       = bits;
    waited    = 0;
    while (!job_ready) begin
      @(negedge clk);
      waited++;
    end
    if (waited > wait_max) wait_max = waited;
    if (waited > WAIT_LIMIT) begin
      $error("job_ready low for %0d cycles", waited);
      errors++;
    end
    item.record    = record;
    item.rb        = bits[885:877];
    item.saturated = saturated != 0;
    item.accepted  = cycle;
    item.kind      = used;
    expected.push_back(item);
    if (cycle - last_accept < accept_gap_min) accept_gap_min = int'(cycle - last_accept);
    last_accept = cycle;
    job_number++;
    @(negedge clk);
    job_valid = 1'b0;
    job       = '1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  localparam int GAP_CYCLES [4] = '{129, 145, 118, 119};

  initial begin

    job_valid  = 1'b0;
    job        = '0;
    job_number = 0;
    hold_left  = 0;
    rst_n      = 1'b0;
    idle(8);
    @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    // Sustained stream, every kind
    for (int index = 0; index < jobs_per_phase; index++) begin
      send_job(index % KINDS);
    end
    if (accept_gap_min != RECORD_GAP) begin
      $error("sustained stream accepted jobs %0d cycles apart, not %0d", accept_gap_min,
             RECORD_GAP);
      errors++;
    end
    idle(200);

    // Fixed arrival gaps off the grid
    for (int index = 0; index < 4 * 16; index++) begin
      send_job(-1);
      idle(GAP_CYCLES[index / 16] - 1);
    end
    idle(200);

    // Random arrival gaps
    for (int index = 0; index < jobs_per_phase; index++) begin
      send_job(-1);
      idle($urandom_range(0, 3) == 0 ? $urandom_range(0, 200) : $urandom_range(0, 60));
    end
    idle(200);

    // Reset with jobs in flight, then a job in the first cycle after reset
    send_job(0);
    idle(30);
    @(negedge clk);
    rst_n = 1'b0;
    idle(8);
    expected.delete();
    @(negedge clk);
    rst_n = 1'b1;
    send_job(0);
    send_job(1);
    idle(200);

    if (expected.size() != 0) begin
      $error("%0d records missing", expected.size());
      errors++;
    end
    $display("solve_engine_tb: %0d records, %0d saturated, latency %0d to %0d cycles, wait up to %0d",
             records, saturated_records, latency_min, latency_max, wait_max);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("solve_engine_tb: kind %0d, %0d jobs, %0d saturated", kind, kind_count[kind],
               kind_saturated[kind]);
    end
    if (errors == 0 && records > 0) begin
      $display("solve_engine_tb: PASS");
    end else begin
      $error("solve_engine_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
