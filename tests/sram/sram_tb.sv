// -----------------------------------------------------------------------------
// sram_tb.sv
// Gated SRAM wrapper against the free-clock wrapper
// -----------------------------------------------------------------------------
module sram_tb;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  // Stimulus changes one time unit after a rising edge, while the gate latches
  // are closed. Checks run at the falling edge, when the cycle is stable.
  logic clk = 1'b0;

  initial begin
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic         rst_n      = 1'b0;
  logic         scan_en    = 1'b0;
  logic         ce         = 1'b0;
  logic         we         = 1'b0;
  logic         write_load = 1'b0;
  logic [7:0]   addr       = '0;
  logic [127:0] wdata      = '0;

  // ---------------------------------------------------------------------------
  // Designs under test
  // ---------------------------------------------------------------------------
  localparam int INSTANCES = 2;

  logic [127:0] rdata [INSTANCES];

  sram_256x128 #(
    .GATE_ADDRESS (1'b1)
  ) u_address_gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ce         (ce),
    .we         (we),
    .write_load (write_load),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata[0])
  );

  sram_256x128 #(
    .GATE_ADDRESS (1'b0)
  ) u_address_loaded (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ce         (ce),
    .we         (we),
    .write_load (write_load),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata[1])
  );

  function automatic int gate_address(input int dut);
    return (dut == 0) ? 1 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Free-clock reference
  // ---------------------------------------------------------------------------
  logic         model_ce_q;
  logic         model_we_q;
  logic [7:0]   model_addr_q;
  logic [127:0] model_wdata_q;
  logic [127:0] model_memory [256];
  logic [127:0] model_read_word;
  logic         model_read_q;
  logic [127:0] model_rdata;
  bit           model_rdata_defined = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_ce_q <= 1'b0;
      model_we_q <= 1'b0;
    end else begin
      model_ce_q <= ce;
      model_we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      model_addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (ce && we) begin
      model_wdata_q <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (model_ce_q) begin
      model_read_word <= model_memory[model_addr_q];
      if (model_we_q) begin
        model_memory[model_addr_q] <= model_wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    model_read_q <= model_ce_q && !model_we_q;
  end

  always_ff @(posedge clk) begin
    if (model_read_q) begin
      model_rdata <= model_read_word;
    end
  end

  // The gated read register loads on every clock in scan shift, so the
  // comparison waits for the next functional read after it.
  always @(posedge clk) begin
    if (scan_en) begin
      model_rdata_defined <= 1'b0;
    end else if (model_read_q && tracking) begin
      model_rdata_defined <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access records
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic         write;
    logic [7:0]   address;
    logic [127:0] data;
  } access_t;

  access_t model_accesses [$];
  access_t macro_accesses [INSTANCES][$];
  int      macro_edges    [INSTANCES];
  int      idle_edges     [INSTANCES];

  always @(posedge clk) begin
    if (model_ce_q) begin
      model_accesses.push_back('{model_we_q, model_addr_q, model_wdata_q});
    end
  end

  always @(posedge u_address_gated.u_macro.clk) begin
    macro_edges[0] += 1;
    if (u_address_gated.u_macro.ce_in) begin
      macro_accesses[0].push_back('{u_address_gated.u_macro.we_in,
                                    u_address_gated.u_macro.addr_in,
                                    u_address_gated.u_macro.wd_in});
    end else if (!scan_en) begin
      idle_edges[0] += 1;
    end
  end

  always @(posedge u_address_loaded.u_macro.clk) begin
    macro_edges[1] += 1;
    if (u_address_loaded.u_macro.ce_in) begin
      macro_accesses[1].push_back('{u_address_loaded.u_macro.we_in,
                                    u_address_loaded.u_macro.addr_in,
                                    u_address_loaded.u_macro.wd_in});
    end else if (!scan_en) begin
      idle_edges[1] += 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  localparam int ERROR_LIMIT = 20;

  int unsigned cycle  = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void error(input int dut, input string message);
    errors += 1;
    $display("ERROR cycle %0d gate_address=%0d: %s", cycle, gate_address(dut), message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "sram: stopped after %0d mismatches", errors);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle checks
  // ---------------------------------------------------------------------------
  bit           tracking           = 1'b0;
  int           checked_cycles     = 0;
  int           checked_reads      = 0;
  int           checked_writes     = 0;
  int           rdata_compares     = 0;
  int           scan_cycles        = 0;
  int           total_accesses     [INSTANCES];
  int           total_idle_edges   [INSTANCES];

  bit           previous_scan      = 1'b0;
  logic [7:0]   previous_addr;
  logic [127:0] previous_wdata;
  logic [127:0] previous_read_word [INSTANCES];

  task automatic check_accesses(input int dut);
    access_t expected;
    access_t seen;

    if (macro_accesses[dut].size() != model_accesses.size()) begin
      error(dut, $sformatf("%0d macro accesses in the cycle, expected %0d",
                                macro_accesses[dut].size(), model_accesses.size()));
      return;
    end

    foreach (model_accesses[index]) begin
      expected = model_accesses[index];
      seen     = macro_accesses[dut][index];
      if (seen.write !== expected.write || seen.address !== expected.address) begin
        error(dut, $sformatf("macro access %s of address %0d, expected %s of address %0d",
                                  seen.write ? "write" : "read", seen.address,
                                  expected.write ? "write" : "read", expected.address));
      end else if (expected.write && seen.data !== expected.data) begin
        error(dut, $sformatf("macro write of address %0d with data %h, expected %h",
                                  seen.address, seen.data, expected.data));
      end
    end

    total_accesses[dut] += macro_accesses[dut].size();
  endtask

  task automatic check_scan_loads(input int dut);
    if (macro_edges[dut] != 1) begin
      error(dut, $sformatf("%0d macro clock edges in a scan shift cycle, expected 1",
                                macro_edges[dut]));
    end

    if (gate_address(dut) == 1 && u_address_gated.u_macro.addr_in !== previous_addr) begin
      error(dut, "address register did not load in scan shift");
    end

    if (dut == 0 && u_address_gated.u_macro.wd_in !== previous_wdata) begin
      error(dut, "write data register did not load in scan shift");
    end

    if (dut == 1 && u_address_loaded.u_macro.wd_in !== previous_wdata) begin
      error(dut, "write data register did not load in scan shift");
    end

    if (rdata[dut] !== previous_read_word[dut]) begin
      error(dut, "read data register did not load in scan shift");
    end
  endtask

  always @(negedge clk) begin
    if (tracking) begin
      foreach (macro_accesses[dut]) begin
        check_accesses(dut);
        total_idle_edges[dut] += idle_edges[dut];
        if (idle_edges[dut] != 0) begin
          error(dut, "macro clock edge with ce_in low in functional mode");
        end
      end

      foreach (model_accesses[index]) begin
        if (model_accesses[index].write) begin
          checked_writes += 1;
        end else begin
          checked_reads += 1;
        end
      end

      if (previous_scan) begin
        scan_cycles += 1;
        for (int dut = 0; dut < INSTANCES; dut++) begin
          check_scan_loads(dut);
        end
      end else begin
        checked_cycles += 1;
      end

      if (model_rdata_defined && !scan_en) begin
        rdata_compares += 1;
        for (int dut = 0; dut < INSTANCES; dut++) begin
          if (rdata[dut] !== model_rdata) begin
            error(dut, $sformatf("rdata %h, expected %h", rdata[dut], model_rdata));
          end
        end
      end
    end

    model_accesses.delete();
    for (int dut = 0; dut < INSTANCES; dut++) begin
      macro_accesses[dut].delete();
      macro_edges[dut] = 0;
      idle_edges[dut]  = 0;
    end

    previous_scan         = scan_en;
    previous_addr         = addr;
    previous_wdata        = wdata;
    previous_read_word[0] = u_address_gated.u_macro.rd_out;
    previous_read_word[1] = u_address_loaded.u_macro.rd_out;
  end

  // ---------------------------------------------------------------------------
  // Cycle driver
  // ---------------------------------------------------------------------------
  bit           resets_enabled       = 1'b0;
  int           reset_cycles_left    = 0;
  bit           reset_ending         = 1'b0;
  int           resets               = 0;
  int           accesses_after_reset = 0;
  int           extra_loads          = 0;
  int           traffic_writes       = 0;
  int           drop_write           = 0;
  bit           write_dropped        = 1'b0;
  logic [127:0] loaded_wdata         = '0;

  task automatic end_cycle();
    // Reset in mid-traffic
    if (reset_cycles_left > 0) begin
      rst_n             = 1'b0;
      reset_cycles_left -= 1;
      reset_ending      = (reset_cycles_left == 0);
    end else begin
      rst_n = 1'b1;
      if (reset_ending && tracking && !ce) begin
        ce    = 1'b1;
        we    = ($urandom_range(0, 1) == 1);
        addr  = 8'($urandom());
        wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      if (reset_ending && tracking && ce) begin
        accesses_after_reset += 1;
      end
      reset_ending = 1'b0;
      if (resets_enabled && $urandom_range(0, 399) == 0) begin
        reset_cycles_left = $urandom_range(1, 6);
        resets            += 1;
      end
    end

    // Write loads
    if (ce && we) begin
      write_load = 1'b1;
    end else if (!scan_en && $urandom_range(0, 4) == 0) begin
      write_load = 1'b1;
    end

    if (write_load && !(ce && we)) begin
      extra_loads += 1;
    end

    // A write whose word is already in the write data register would still land
    // with write_load dropped, so the dropped write carries a different word.
    if (ce && we && resets_enabled && rst_n) begin
      traffic_writes += 1;
      if (drop_write != 0 && traffic_writes >= drop_write && !write_dropped) begin
        write_dropped = 1'b1;
        write_load    = 1'b0;
        wdata         = ~loaded_wdata;
        $display("sram: write_load dropped in the write of address %0d in cycle %0d", addr, cycle);
      end
    end

    if (write_load || scan_en) begin
      loaded_wdata = wdata;
    end

    @(posedge clk);
    #1;

    ce         = 1'b0;
    we         = 1'b0;
    write_load = 1'b0;
    addr       = 8'($urandom());
    wdata      = {$urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  logic [7:0] hot_addresses [4];

  function automatic logic [7:0] pick_address();
    if ($urandom_range(0, 1) == 1) begin
      return hot_addresses[$urandom_range(0, 3)];
    end
    return 8'($urandom());
  endfunction

  task automatic access(input logic write, input logic [7:0] address);
    ce   = 1'b1;
    we   = write;
    addr = address;
    end_cycle();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      end_cycle();
    end
  endtask

  // The weight buffer holds write_load high while its word waits behind
  // equalizer reads, with the word either held or still changing.
  task automatic pending_write(input logic [7:0] address);
    logic [127:0] word;
    bit           hold_word;

    word      = {$urandom(), $urandom(), $urandom(), $urandom()};
    hold_word = ($urandom_range(0, 1) == 1);
    repeat ($urandom_range(1, 4)) begin
      write_load = 1'b1;
      if (hold_word) begin
        wdata = word;
      end
      if ($urandom_range(0, 1) == 1) begin
        ce   = 1'b1;
        addr = pick_address();
      end
      end_cycle();
    end
    wdata = word;
    access(1'b1, address);
  endtask

  task automatic traffic(input int cycles);
    logic [7:0] address;
    int         stop;

    stop = checked_cycles + cycles;
    while (checked_cycles < stop) begin
      address = pick_address();
      case ($urandom_range(0, 9))
        0: begin
          access(1'b0, address);
        end
        1: begin
          access(1'b1, address);
        end
        2, 3: begin
          // Back-to-back burst
          repeat ($urandom_range(2, 8)) begin
            access($urandom_range(0, 1) == 1, pick_address());
          end
        end
        4: begin
          idle($urandom_range(1, 10));
        end
        5: begin
          // Read after write
          access(1'b1, address);
          idle($urandom_range(0, 2));
          access(1'b0, address);
        end
        6: begin
          // Tracker read-modify-write
          access(1'b0, address);
          idle($urandom_range(0, 3));
          access(1'b1, address);
          access(1'b0, address);
        end
        7: begin
          pending_write(address);
        end
        8: begin
          // Write after write
          access(1'b1, address);
          access(1'b1, address);
          access(1'b0, address);
        end
        default: begin
          access(1'b0, address);
          access(1'b0, address);
          idle($urandom_range(0, 1));
          access(1'b1, pick_address());
        end
      endcase
    end
  endtask

  // Reads alternate with idle cycles and write_load stays low, so every gate
  // enable falls in some cycles and only scan_en can open it.
  task automatic scan_shift(input int cycles);
    logic [7:0] address;

    address = 8'($urandom());
    repeat (cycles) begin
      scan_en = 1'b1;
      address = address + 8'($urandom_range(1, 255));
      addr    = address;
      if ($urandom_range(0, 1) == 1) begin
        ce = 1'b1;
      end
      end_cycle();
    end
    scan_en = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    int cycles;

    seed   = 1;
    cycles = 40000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("drop_write=%d", drop_write));

    foreach (hot_addresses[index]) begin
      hot_addresses[index] = 8'($urandom());
    end

    // Start state is random, then a reset
    #1;
    idle(2);
    reset_cycles_left = 4;
    idle(5);
    tracking = 1'b1;

    // Fill every word
    for (int address = 0; address < 256; address++) begin
      wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
      access(1'b1, 8'(address));
    end
    idle(4);

    resets_enabled = 1'b1;
    traffic(cycles / 2);

    resets_enabled = 1'b0;
    while (reset_cycles_left > 0 || reset_ending) begin
      end_cycle();
    end
    idle(4);
    scan_shift(256);
    idle(4);

    resets_enabled = 1'b1;
    traffic(cycles - cycles / 2);

    resets_enabled = 1'b0;
    while (reset_cycles_left > 0 || reset_ending) begin
      end_cycle();
    end
    idle(4);

    if (drop_write != 0 && !write_dropped) begin
      error(0, "no write to drop");
    end

    $display("sram: seed %0d, %0d resets, %0d accesses in the first cycle after reset, %0d extra write loads",
             seed, resets, accesses_after_reset, extra_loads);
    $display("sram: %0d scan shift cycles, %0d rdata comparisons", scan_cycles, rdata_compares);
    for (int dut = 0; dut < INSTANCES; dut++) begin
      $display("sram: gate_address=%0d, %0d macro accesses, %0d macro clock edges without access",
               gate_address(dut), total_accesses[dut], total_idle_edges[dut]);
    end

    if (errors != 0) begin
      $fatal(1, "sram: %0d mismatches", errors);
    end

    $display("sram: %0d cycles, %0d reads, %0d writes, accesses equal, 0 mismatches",
             checked_cycles, checked_reads, checked_writes);
    $finish;
  end

endmodule
