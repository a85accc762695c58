// -----------------------------------------------------------------------------
// back_tb.sv
// Unit testbench of weight buffer, registers and pass-through
// -----------------------------------------------------------------------------
module back_tb;
  import lielupe_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // cfg_clk is core_clk divided by two with aligned rising edges. Stimulus
  // changes one time unit after a rising edge and checks run at the falling
  // edge of core_clk, when every signal of the cycle is stable.
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    forever begin
      #5;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #5;
    cfg_clk = 1'b1;
    forever begin
      #10;
      cfg_clk = ~cfg_clk;
    end
  end

  int unsigned core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic core_step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic cfg_step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                                   core_rst_n_pin = 1'b0;
  logic                                   cfg_rst_n_pin  = 1'b0;
  logic                                   core_early_rst_n;
  logic                                   core_sync_rst_n;
  logic                                   cfg_early_rst_n;
  logic                                   cfg_sync_rst_n;

  logic                                   record_valid = 1'b0;
  logic [8:0]                             record_rb    = '0;
  logic [RECORD_BITS-1:0]                 record_data  = '0;
  logic                                   eq_req_valid = 1'b0;
  logic                                   eq_req_ready;
  logic [10:0]                            eq_req_addr  = '0;
  logic                                   eq_rsp_valid;
  logic [WORD_BITS-1:0]                   eq_rsp_data;
  logic                                   eq_rec_valid;
  logic [8:0]                             eq_rec_rb;
  logic                                   bad_addr;
  logic                                   record_done;
  logic [WEIGHT_SRAMS-1:0]                sram_ce;
  logic [WEIGHT_SRAMS-1:0]                sram_we;
  logic [WEIGHT_SRAMS-1:0][7:0]           sram_addr;
  logic [WEIGHT_SRAMS-1:0][WORD_BITS-1:0] sram_wdata;
  logic [WEIGHT_SRAMS-1:0][WORD_BITS-1:0] sram_rdata;
  logic [WEIGHT_SRAMS-1:0]                sram_write_load;

  logic                                   s_axi_awvalid = 1'b0;
  logic                                   s_axi_awready;
  logic [11:0]                            s_axi_awaddr  = '0;
  logic                                   s_axi_wvalid  = 1'b0;
  logic                                   s_axi_wready;
  logic [31:0]                            s_axi_wdata   = '0;
  logic [3:0]                             s_axi_wstrb   = '0;
  logic                                   s_axi_bvalid;
  logic                                   s_axi_bready  = 1'b0;
  logic [1:0]                             s_axi_bresp;
  logic                                   s_axi_arvalid = 1'b0;
  logic                                   s_axi_arready;
  logic [11:0]                            s_axi_araddr  = '0;
  logic                                   s_axi_rvalid;
  logic                                   s_axi_rready  = 1'b0;
  logic [31:0]                            s_axi_rdata;
  logic [1:0]                             s_axi_rresp;
  cfg_t                                   cfg;
  status_event_t                          status_event  = '0;

  logic [147:0]                           pt_in         = '0;
  logic [147:0]                           pt_out;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n_pin),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_sync_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n_pin),
    .early_rst_n (cfg_early_rst_n),
    .rst_n       (cfg_sync_rst_n)
  );

  weight_buffer u_weight_buffer (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .early_rst_n  (core_early_rst_n),
    .scan_en      (1'b0),
    .record_valid (record_valid),
    .record_rb    (record_rb),
    .record_data  (record_data),
    .eq_req_valid (eq_req_valid),
    .eq_req_ready (eq_req_ready),
    .eq_req_addr  (eq_req_addr),
    .eq_rsp_valid (eq_rsp_valid),
    .eq_rsp_data  (eq_rsp_data),
    .eq_rec_valid (eq_rec_valid),
    .eq_rec_rb    (eq_rec_rb),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .sram_rdata   (sram_rdata),
    .sram_write_load (sram_write_load),
    .bad_addr     (bad_addr),
    .record_done  (record_done)
  );

  for (genvar index = 0; index < WEIGHT_SRAMS; index++) begin : u_weight_sram
    sram_256x128 #(
      .GATE_ADDRESS (1'b0)
    ) u_sram (
      .clk        (core_clk),
      .rst_n      (core_sync_rst_n),
      .scan_en    (1'b0),
      .ce         (sram_ce[index]),
      .we         (sram_we[index]),
      .write_load (sram_write_load[index]),
      .addr       (sram_addr[index]),
      .wdata      (sram_wdata[index]),
      .rdata      (sram_rdata[index])
    );
  end

  cfg_regs u_cfg_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_sync_rst_n),
    .cfg_early_rst_n (cfg_early_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .cfg             (cfg),
    .status_event    (status_event)
  );

  pass_through u_pass_through (
    .clk      (core_clk),
    .data_in  (pt_in),
    .data_out (pt_out)
  );

  // ---------------------------------------------------------------------------
  // Error counting
  // ---------------------------------------------------------------------------
  int errors      = 0;
  int tests_pass  = 0;
  int tests_fail  = 0;
  int test_errors = 0;
  bit checking    = 1'b0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR core cycle %0d: %s", core_cycle, message);
    end
  endtask

  task automatic begin_test(input string name);
    test_errors = errors;
    $display("TEST %s", name);
  endtask

  task automatic end_test(input string name);
    if (errors == test_errors) begin
      tests_pass++;
      $display("PASS %s", name);
    end else begin
      tests_fail++;
      $display("FAIL %s (%0d errors)", name, errors - test_errors);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Weight reference
  // ---------------------------------------------------------------------------
  // While a record is being written, and after a reset cut its writes short,
  // a word may read as its new value or as any value sent since its last
  // strobe.
  localparam int WORDS = 4 * NUM_RB_MAX;

  logic [WORD_BITS-1:0] word_new [WORDS];
  logic [WORD_BITS-1:0] word_old [WORDS][4];
  bit                   word_known [WORDS];
  int                   word_either [WORDS];

  initial begin
    for (int word = 0; word < WORDS; word++) begin
      word_known[word]  = 1'b0;
      word_either[word] = 0;
    end
  end

  typedef struct {
    int unsigned          cycle;
    logic [10:0]          addr;
    bit                   bad;
    bit                   known;
    int                   either;
    logic [WORD_BITS-1:0] value_new;
    logic [WORD_BITS-1:0] value_old [4];
  } read_t;

  read_t       read_queue [$];
  int unsigned reads_checked    = 0;
  int unsigned responses_seen   = 0;
  int unsigned bad_requests     = 0;
  int unsigned bad_pulses       = 0;
  int unsigned strobes_seen     = 0;
  int unsigned ready_drops      = 0;
  int unsigned longest_wait     = 0;
  int unsigned last_strobe_gap  = 0;

  // Record being written, as seen at the SRAM ports
  bit          write_open       = 1'b0;
  logic [8:0]  write_rb_ref;
  int unsigned write_start;
  int unsigned write_since;
  int          write_next_word;
  int unsigned record_last_cycle = 0;
  bit          record_seen       = 1'b0;
  bit          strobe_exact      = 1'b0;
  bit          bad_accept_prev   = 1'b0;
  bit          ready_prev        = 1'b1;
  int unsigned last_ready_cycle  = 0;
  bit          strict_reset_reads = 1'b0;
  int          corrupt_word       = -1;

  // ---------------------------------------------------------------------------
  // Core monitor
  // ---------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (checking) begin
      check_core_cycle();
    end
  end

  task automatic check_core_cycle();
    bit          accept;
    bit          matched;
    string       note;
    read_t       request;
    int          word;
    int          writes;
    int          sram_index;
    logic [7:0]  expect_addr;

    // Known control outputs
    if ($isunknown({eq_req_ready, eq_rsp_valid, eq_rec_valid, eq_rec_rb, bad_addr, record_done})) begin
      report_error("unknown control output of the weight buffer");
    end

    // Record arrival
    if (record_valid) begin
      if (record_seen && (core_cycle - record_last_cycle < 48)) begin
        report_error("testbench sent records less than 48 cycles apart");
      end
      record_seen       = 1'b1;
      record_last_cycle = core_cycle;
      for (int part = 0; part < 4; part++) begin
        word              = 4 * int'(record_rb) + part;
        if (word_known[word]) begin
          word_old[word][word_either[word] % 4] = word_new[word];
          word_either[word]++;
        end
        word_new[word]    = record_data[WORD_BITS*part +: WORD_BITS];
        word_known[word]  = 1'b1;
        if (word == corrupt_word) begin
          word_new[word][0] = ~word_new[word][0];
        end
      end
      if (core_sync_rst_n) begin
        write_open      = 1'b1;
        write_rb_ref    = record_rb;
        write_start     = core_cycle;
        write_since     = core_cycle + 1;
        write_next_word = 0;
      end
    end

    // Word writes at the SRAM ports
    writes = 0;
    for (int index = 0; index < WEIGHT_SRAMS; index++) begin
      if (sram_ce[index] && sram_we[index]) begin
        writes++;
        sram_index = index;
      end
    end
    if (writes > 1) begin
      report_error("more than one SRAM written in one cycle");
    end
    if (writes == 1) begin
      if (!write_open) begin
        if (core_sync_rst_n) begin
          report_error("SRAM write with no record pending");
        end
      end else begin
        expect_addr = {write_rb_ref[5:0], 2'(write_next_word)};
        if (sram_index != int'(write_rb_ref[8:6]) || sram_addr[sram_index] != expect_addr) begin
          report_error($sformatf("word %0d of RB %0d written to SRAM %0d address %0d",
                                 write_next_word, write_rb_ref, sram_index, sram_addr[sram_index]));
        end
        if (sram_wdata[sram_index] !== word_new[4 * int'(write_rb_ref) + write_next_word]) begin
          report_error($sformatf("wrong write data for word %0d of RB %0d", write_next_word, write_rb_ref));
        end
        if (core_cycle - write_since > longest_wait) begin
          longest_wait = core_cycle - write_since;
        end
        if (core_cycle - write_since > 4) begin
          report_error($sformatf("word write waited %0d cycles", core_cycle - write_since));
        end
        write_since = core_cycle + 1;
        write_next_word++;
      end
    end

    // Request ready
    if (!core_sync_rst_n && eq_req_ready) begin
      report_error("eq_req_ready high while the core domain is in reset");
    end
    if (core_sync_rst_n && !eq_req_ready) begin
      ready_drops++;
      if (!ready_prev) begin
        report_error("eq_req_ready low for two cycles outside reset");
      end
      if (writes != 1) begin
        report_error("eq_req_ready low outside reset with no word written");
      end
    end
    ready_prev = eq_req_ready || !core_sync_rst_n;
    if (!core_early_rst_n && core_sync_rst_n) begin
      last_ready_cycle = core_cycle;
    end

    // Record strobe
    if (record_done !== eq_rec_valid) begin
      report_error("record_done differs from eq_rec_valid");
    end
    if (!core_sync_rst_n && eq_rec_valid) begin
      report_error("eq_rec_valid while the core domain is in reset");
    end
    if (eq_rec_valid) begin
      strobes_seen++;
      if (!write_open || write_next_word != 4) begin
        report_error("eq_rec_valid before all four words were written");
      end else begin
        last_strobe_gap = core_cycle - write_start;
        if (eq_rec_rb != write_rb_ref) begin
          report_error($sformatf("eq_rec_rb %0d, expected %0d", eq_rec_rb, write_rb_ref));
        end
        if (strobe_exact && last_strobe_gap != 5) begin
          report_error($sformatf("record strobe %0d cycles after the record, expected 5", last_strobe_gap));
        end
        for (int part = 0; part < 4; part++) begin
          word_either[4 * int'(write_rb_ref) + part] = 0;
        end
      end
      write_open = 1'b0;
    end
    if (write_open && core_cycle - write_start > 21) begin
      report_error("record not strobed within 21 cycles");
      write_open = 1'b0;
    end

    // Request acceptance
    accept = eq_req_valid && eq_req_ready;
    if (accept) begin
      request.cycle  = core_cycle;
      request.addr   = eq_req_addr;
      request.bad    = eq_req_addr[10:2] > 9'd272;
      word           = int'(eq_req_addr);
      if (request.bad) begin
        request.known     = 1'b1;
        request.either    = 0;
        request.value_new = '0;
        bad_requests++;
      end else begin
        request.known     = word_known[word];
        request.either    = word_either[word];
        request.value_new = word_new[word];
        request.value_old = word_old[word];
        if (request.either > 4) begin
          report_error("testbench lost track of the words of a record");
        end
      end
      read_queue.push_back(request);
    end

    // Fixed response latency
    if (read_queue.size() > 0 && read_queue[0].cycle + 4 < core_cycle) begin
      report_error($sformatf("no response to the read accepted in cycle %0d", read_queue[0].cycle));
      void'(read_queue.pop_front());
    end
    if (eq_rsp_valid) begin
      responses_seen++;
      if (read_queue.size() == 0 || read_queue[0].cycle + 4 != core_cycle) begin
        report_error("eq_rsp_valid with no read accepted four cycles before");
      end else begin
        request = read_queue.pop_front();
        reads_checked++;
        // The data of a read accepted at E + 2 is undefined, unless the strict
        // check asks for the word it addressed.
        if (request.cycle == last_ready_cycle && !strict_reset_reads) begin
          request.known = 1'b0;
        end
        if (request.known) begin
          matched = (eq_rsp_data === request.value_new);
          for (int alternative = 0; alternative < request.either; alternative++) begin
            matched = matched || (eq_rsp_data === request.value_old[alternative]);
          end
          if (!matched) begin
            note = "";
            if (request.cycle == last_ready_cycle) begin
              note = " (last ready cycle before a reset)";
            end
            report_error($sformatf("read of RB %0d word %0d accepted in cycle %0d returned wrong data%s",
                                   request.addr[10:2], request.addr[1:0], request.cycle, note));
          end
        end
      end
    end else if (eq_rsp_data !== '0) begin
      report_error("eq_rsp_data not zero without eq_rsp_valid");
    end

    // Bad address pulse one cycle after acceptance
    if (bad_addr !== bad_accept_prev) begin
      report_error("bad_addr does not follow the acceptance of a bad address");
    end
    if (bad_addr) begin
      bad_pulses++;
    end
    bad_accept_prev = accept && (eq_req_addr[10:2] > 9'd272);

    // A core reset cuts the record short
    if (!core_sync_rst_n) begin
      write_open = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pass-through monitor
  // ---------------------------------------------------------------------------
  logic [147:0] pt_history [3];
  int unsigned  pt_checked = 0;

  always @(posedge core_clk) begin
    #1;
    pt_history[2] = pt_history[1];
    pt_history[1] = pt_history[0];
    pt_in         = {$urandom(), $urandom(), $urandom(), $urandom(), 20'($urandom())};
    pt_history[0] = pt_in;
  end

  always @(negedge core_clk) begin
    if (core_cycle >= 3) begin
      pt_checked++;
      if (pt_out !== pt_history[2]) begin
        report_error("pt_out is not pt_in of two cycles before");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Equalizer request driver
  // ---------------------------------------------------------------------------
  // Modes: 0 idle, 1 random words of RBs 0 to 272 at half load, 2 every cycle
  // into SRAM eq_sram, 3 every cycle anywhere, including bad addresses.
  int eq_mode = 0;
  int eq_sram = 0;

  function automatic logic [10:0] pick_address(input int mode, input int sram);
    logic [10:0] addr;
    case (mode)
      2:       addr = {3'(sram), 8'($urandom_range(0, 255))};
      3:       addr = 11'($urandom_range(0, 2047));
      default: addr = 11'($urandom_range(0, WORDS - 1));
    endcase
    if (mode == 2 && int'(addr) >= WORDS) begin
      addr = 11'($urandom_range(256 * sram, WORDS - 1));
    end
    return addr;
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    accepted = eq_req_valid && eq_req_ready;
    #1;
    if (eq_mode != 0 && (!eq_req_valid || accepted)) begin
      case (eq_mode)
        1: begin
          eq_req_valid = ($urandom_range(0, 1) == 1);
          eq_req_addr  = pick_address(1, 0);
        end
        2, 3: begin
          eq_req_valid = 1'b1;
          eq_req_addr  = pick_address(eq_mode, eq_sram);
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Record and reset drivers
  // ---------------------------------------------------------------------------
  task automatic send_record(input int rb);
    record_valid = 1'b1;
    record_rb    = 9'(rb);
    for (int part = 0; part < 16; part++) begin
      record_data[32*part +: 32] = $urandom();
    end
    core_step();
    record_valid = 1'b0;
  endtask

  task automatic read_word(input int word);
    eq_req_valid = 1'b1;
    eq_req_addr  = 11'(word);
    while (eq_req_ready !== 1'b1) begin
      core_step();
    end
    core_step();
    eq_req_valid = 1'b0;
  endtask

  task automatic stop_reads();
    eq_mode = 0;
    while (eq_req_valid && eq_req_ready !== 1'b1) begin
      core_step();
    end
    if (eq_req_valid) begin
      core_step();
    end
    eq_req_valid = 1'b0;
  endtask

  task automatic drain_reads();
    core_step(8);
    if (read_queue.size() != 0) begin
      report_error("reads still owed a response");
    end
  endtask

  // Minimum lengths: core_rst_n 8 core_clk cycles, cfg_rst_n 4 cfg_clk cycles
  task automatic pulse_core_reset();
    core_rst_n_pin = 1'b0;
    core_step(8);
    core_rst_n_pin = 1'b1;
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n_pin = 1'b0;
    cfg_step(4);
    cfg_rst_n_pin = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Status event driver and counter reference
  // ---------------------------------------------------------------------------
  bit          events_on = 1'b0;
  int unsigned count_symbols     = 0;
  int unsigned count_records     = 0;
  int unsigned count_aborts      = 0;
  int unsigned count_orphans     = 0;
  int unsigned count_bad_addr    = 0;
  int unsigned count_saturations = 0;

  always @(posedge core_clk) begin
    #1;
    if (events_on) begin
      status_event = status_event_t'(7'($urandom()) & 7'($urandom()));
    end else begin
      status_event = '0;
    end
  end

  always @(negedge core_clk) begin
    if (!core_sync_rst_n) begin
      count_symbols     = 0;
      count_records     = 0;
      count_aborts      = 0;
      count_orphans     = 0;
      count_bad_addr    = 0;
      count_saturations = 0;
    end else begin
      count_symbols     += int'(status_event.symbol_done);
      count_records     += int'(status_event.record_done);
      count_aborts      += int'(status_event.symbol_abort);
      count_orphans     += int'(status_event.orphan_element);
      count_bad_addr    += int'(status_event.bad_eq_addr);
      count_saturations += int'(status_event.front_saturation) + int'(status_event.solve_saturation);
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor
  // ---------------------------------------------------------------------------
  int unsigned writes_owed = 0;
  int unsigned reads_owed  = 0;
  int unsigned aw_taken    = 0;
  int unsigned w_taken     = 0;

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                      s_axi_rvalid, s_axi_rresp, s_axi_rdata, cfg})) begin
        report_error("unknown output of the register block");
      end
      if (!cfg_sync_rst_n) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
          report_error("AXI4-Lite ready or valid high while the cfg domain is in reset");
        end
        writes_owed = 0;
        reads_owed  = 0;
        aw_taken    = 0;
        w_taken     = 0;
      end else begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_taken++;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_taken++;
        end
        if (aw_taken > 0 && w_taken > 0) begin
          aw_taken--;
          w_taken--;
          writes_owed++;
        end
        if (aw_taken > 1 || w_taken > 1 || writes_owed > 1) begin
          report_error("more than one write accepted");
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (writes_owed == 0) begin
            report_error("write response with no write owed");
          end else begin
            writes_owed--;
          end
        end
        if (s_axi_arvalid && s_axi_arready) begin
          reads_owed++;
        end
        if (reads_owed > 1) begin
          report_error("more than one read accepted");
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (reads_owed == 0) begin
            report_error("read response with no read owed");
          end else begin
            reads_owed--;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, output logic [1:0] response);
    cfg_step();
    fork
      begin
        cfg_step(aw_delay);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = addr;
        while (!s_axi_awready) begin
          cfg_step();
        end
        cfg_step();
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 12'($urandom());
      end
      begin
        cfg_step(w_delay);
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        while (!s_axi_wready) begin
          cfg_step();
        end
        cfg_step();
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = $urandom();
      end
    join
    s_axi_bready = ($urandom_range(0, 1) == 1);
    while (!(s_axi_bvalid && s_axi_bready)) begin
      cfg_step();
      s_axi_bready = s_axi_bready || ($urandom_range(0, 2) == 0);
    end
    response = s_axi_bresp;
    cfg_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response);
    cfg_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    while (!s_axi_arready) begin
      cfg_step();
    end
    cfg_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'($urandom());
    s_axi_rready  = ($urandom_range(0, 1) == 1);
    while (!(s_axi_rvalid && s_axi_rready)) begin
      cfg_step();
      s_axi_rready = s_axi_rready || ($urandom_range(0, 2) == 0);
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    cfg_step();
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(addr, data, strobe, $urandom_range(0, 3), $urandom_range(0, 3), response);
    if (response !== expected) begin
      report_error($sformatf("write of 0x%03h answered %0d, expected %0d", addr, response, expected));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(addr, data, response);
    if (response !== expected || data !== expected_data) begin
      report_error($sformatf("read of 0x%03h gave 0x%08h response %0d, expected 0x%08h response %0d",
                             addr, data, response, expected_data, expected));
    end
  endtask

  // Register reference
  logic [31:0] reg_value [7];

  task automatic reset_reference();
    reg_value[0] = 32'h0000_0001;
    reg_value[1] = 32'd273;
    reg_value[2] = 32'h0000_000F;
    reg_value[3] = 32'd3;
    reg_value[4] = 32'h0000_0040;
    reg_value[5] = 32'd4;
    reg_value[6] = 32'd0;
  endtask

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      0:       return 32'h0000_0003;
      1:       return 32'h0000_01FF;
      4:       return 32'h0000_FFFF;
      default: return 32'h0000_000F;
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
    return merged;
  endfunction

  task automatic check_cfg_port();
    cfg_t expected;
    expected.enable       = reg_value[0][0];
    expected.clear        = reg_value[0][1];
    expected.num_rb       = reg_value[1][8:0];
    expected.port_mask    = reg_value[2][3:0];
    expected.forget_shift = reg_value[3][3:0];
    expected.diag_load    = reg_value[4][15:0];
    expected.shrink_shift = reg_value[5][3:0];
    expected.out_shift    = reg_value[6][3:0];
    if (cfg !== expected) begin
      report_error($sformatf("cfg port 0x%h, expected 0x%h", cfg, expected));
    end
  endtask

  task automatic check_all_registers();
    for (int index = 0; index < 7; index++) begin
      expect_read(12'(4 * index), reg_value[index], OKAY);
    end
    check_cfg_port();
  endtask

  task automatic check_counters();
    expect_read(12'h100, count_symbols, OKAY);
    expect_read(12'h104, count_records, OKAY);
    expect_read(12'h108, count_aborts, OKAY);
    expect_read(12'h10C, count_orphans, OKAY);
    expect_read(12'h110, count_bad_addr, OKAY);
    expect_read(12'h114, count_saturations, OKAY);
  endtask

  // ---------------------------------------------------------------------------
  // Weight buffer tests
  // ---------------------------------------------------------------------------
  task automatic test_every_rb();
    begin_test("every_rb");
    strobe_exact = 1'b1;
    for (int rb = 0; rb < NUM_RB_MAX; rb++) begin
      send_record(rb);
      core_step(47);
    end
    strobe_exact = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      read_word(word);
    end
    drain_reads();
    if (strobes_seen != NUM_RB_MAX) begin
      report_error($sformatf("%0d record strobes, expected %0d", strobes_seen, NUM_RB_MAX));
    end
    end_test("every_rb");
  endtask

  task automatic test_bad_addresses();
    int rbs [6] = '{272, 273, 319, 320, 400, 511};
    int unsigned bad_before;
    begin_test("bad_addresses");
    bad_before = bad_pulses;
    foreach (rbs[index]) begin
      for (int part = 0; part < 4; part++) begin
        read_word(4 * rbs[index] + part);
      end
    end
    drain_reads();
    if (bad_pulses - bad_before != 20) begin
      report_error($sformatf("%0d bad_addr pulses, expected 20", bad_pulses - bad_before));
    end
    end_test("bad_addresses");
  endtask

  task automatic test_contention();
    int rbs [5] = '{10, 70, 130, 200, 272};
    begin_test("contention");
    longest_wait = 0;
    ready_drops  = 0;
    foreach (rbs[index]) begin
      eq_sram = index;
      eq_mode = 2;
      core_step(3);
      send_record(rbs[index]);
      core_step(47);
      $display("  RB %0d strobed %0d cycles after its record", rbs[index], last_strobe_gap);
      if (last_strobe_gap != 21) begin
        report_error($sformatf("record strobe %0d cycles after the record under contention, expected 21",
                               last_strobe_gap));
      end
    end
    stop_reads();
    drain_reads();
    $display("  longest word wait %0d cycles, %0d ready drops", longest_wait, ready_drops);
    if (longest_wait != 4 || ready_drops != 20) begin
      report_error($sformatf("longest word wait %0d and %0d ready drops, expected 4 and 20", longest_wait, ready_drops));
    end

    // Reads of other SRAMs leave the write alone
    strobe_exact = 1'b1;
    eq_sram = 4;
    eq_mode = 2;
    core_step(3);
    send_record(5);
    core_step(47);
    eq_sram = 0;
    send_record(260);
    core_step(47);
    stop_reads();
    strobe_exact = 1'b0;
    drain_reads();
    end_test("contention");
  endtask

  task automatic test_random_traffic();
    begin_test("random_traffic");
    eq_mode = 3;
    for (int count = 0; count < 200; count++) begin
      send_record($urandom_range(0, NUM_RB_MAX - 1));
      core_step($urandom_range(47, 80));
      if (count == 100) begin
        eq_mode = 1;
      end
    end
    stop_reads();
    drain_reads();
    end_test("random_traffic");
  endtask

  // A read or a record in every cycle from four before to three after each
  // edge of core_rst_n, with reads in every cycle throughout.
  task automatic test_core_reset();
    begin_test("core_reset");
    for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
      for (int offset = -4; offset <= 3; offset++) begin
        eq_mode = 3;
        core_step(60);
        if (edge_kind == 1) begin
          core_rst_n_pin = 1'b0;
          core_step(8);
        end
        fork
          begin
            core_step(8);
            if (edge_kind == 0) begin
              pulse_core_reset();
            end else begin
              core_rst_n_pin = 1'b1;
            end
          end
          begin
            core_step(8 + offset);
            send_record($urandom_range(0, NUM_RB_MAX - 1));
          end
        join
        core_step(60);
        record_seen = 1'b0;
      end
    end
    stop_reads();
    drain_reads();
    end_test("core_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Register tests
  // ---------------------------------------------------------------------------
  task automatic test_register_reset_values();
    begin_test("register_reset_values");
    reset_reference();
    check_all_registers();
    check_counters();
    end_test("register_reset_values");
  endtask

  task automatic test_register_access();
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] merged;
    begin_test("register_access");
    for (int count = 0; count < 300; count++) begin
      int index;
      index  = $urandom_range(0, 6);
      data   = $urandom();
      strobe = 4'($urandom());
      merged = merge(reg_value[index], data, strobe) & field_mask(index);
      if (index == 1 && (merged == 0 || merged > 273)) begin
        expect_write(12'(4 * index), data, strobe, SLVERR);
      end else begin
        expect_write(12'(4 * index), data, strobe, OKAY);
        reg_value[index] = merged;
      end
      check_cfg_port();
      if (count % 10 == 0) begin
        check_all_registers();
      end
    end

    // NUM_RB limits
    expect_write(12'h004, 32'd0, 4'hF, SLVERR);
    expect_write(12'h004, 32'd274, 4'hF, SLVERR);
    expect_write(12'h004, 32'd511, 4'hF, SLVERR);
    expect_write(12'h004, 32'd273, 4'hF, OKAY);
    reg_value[1] = 32'd273;
    expect_write(12'h004, 32'd1, 4'hF, OKAY);
    reg_value[1] = 32'd1;
    expect_write(12'h004, 32'h0001_0011, 4'h1, OKAY);
    reg_value[1] = 32'h11;
    expect_write(12'h004, 32'h0000_0100, 4'h2, OKAY);
    reg_value[1] = 32'h111;
    expect_write(12'h004, 32'h0000_0020, 4'h1, SLVERR);
    expect_write(12'h004, 32'h0000_0000, 4'h0, OKAY);
    check_all_registers();

    // Unmapped addresses and status registers
    expect_read(12'h01C, 32'd0, SLVERR);
    expect_read(12'h0FC, 32'd0, SLVERR);
    expect_read(12'h118, 32'd0, SLVERR);
    expect_read(12'h800, 32'd0, SLVERR);
    expect_read(12'hFFC, 32'd0, SLVERR);
    expect_write(12'h01C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'h118, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    for (int index = 0; index < 6; index++) begin
      expect_write(12'h100 + 12'(4 * index), 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_all_registers();
    check_counters();

    // Byte address bits 1:0 select the same register
    expect_write(12'h013, 32'h0000_1234, 4'h3, OKAY);
    reg_value[4] = 32'h1234;
    expect_read(12'h012, 32'h0000_1234, OKAY);
    check_all_registers();
    end_test("register_access");
  endtask

  task automatic test_write_orders();
    logic [1:0] response;
    begin_test("write_orders");
    for (int count = 0; count < 60; count++) begin
      int aw_delay;
      int w_delay;
      logic [31:0] data;
      aw_delay = $urandom_range(0, 6);
      w_delay  = $urandom_range(0, 6);
      data     = $urandom();
      axi_write(12'h010, data, 4'hF, aw_delay, w_delay, response);
      if (response !== OKAY) begin
        report_error("DIAG_LOAD write refused");
      end
      reg_value[4] = data & 32'hFFFF;
      expect_read(12'h010, reg_value[4], OKAY);
    end
    end_test("write_orders");
  endtask

  // A read accepted in the cycle of the write's last handshake returns the old
  // value, and one accepted a cycle later returns the new value.
  task automatic test_collision();
    logic [31:0] data;
    logic [31:0] expected;
    begin_test("collision");
    for (int late = 0; late < 3; late++) begin
      for (int order = 0; order < 3; order++) begin
        cfg_step(2);
        if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
          report_error("register port not idle before the collision");
        end
        data         = 32'(16'($urandom()));
        expected     = (late == 0) ? reg_value[4] : data;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        s_axi_awaddr = 12'h010;
        s_axi_wdata  = data;
        s_axi_wstrb  = 4'hF;

        // First half, or the whole write for order 0
        s_axi_awvalid = (order != 1);
        s_axi_wvalid  = (order != 2);
        if (order != 0) begin
          cfg_step();
          s_axi_awvalid = !s_axi_awvalid;
          s_axi_wvalid  = !s_axi_wvalid;
        end

        // Read in the cycle of the last write handshake, or later
        if (late == 0) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr  = 12'h010;
        end
        cfg_step();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        if (late > 0) begin
          cfg_step(late - 1);
          s_axi_arvalid = 1'b1;
          s_axi_araddr  = 12'h010;
          cfg_step();
        end
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid) begin
          cfg_step();
        end
        if (s_axi_rdata !== expected) begin
          report_error($sformatf("collision %0d order %0d read 0x%h, old 0x%h new 0x%h",
                                 late, order, s_axi_rdata, reg_value[4], data));
        end
        reg_value[4] = data;
        cfg_step(4);
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    end
    check_all_registers();
    end_test("collision");
  endtask

  // Handshakes in cycle 0 give the responses in cycle 2 and the readies back
  // in cycle 3, and the configuration output changes in cycle 2.
  task automatic test_axi_timing();
    logic [31:0] data;
    begin_test("axi_timing");
    for (int count = 0; count < 4; count++) begin
      cfg_step(2);
      data          = (reg_value[5] + 32'd1) & 32'hF;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = 12'h014;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = 12'h008;
      s_axi_bready  = 1'b1;
      s_axi_rready  = 1'b1;
      if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
        report_error("register port not idle");
      end
      cfg_step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        report_error("cycle 1: readies or valids high");
      end
      check_cfg_port();
      cfg_step();
      reg_value[5] = data;
      if (s_axi_awready || s_axi_wready || s_axi_arready || !s_axi_bvalid || !s_axi_rvalid) begin
        report_error("cycle 2: responses not presented alone");
      end
      if (s_axi_bresp !== OKAY || s_axi_rresp !== OKAY || s_axi_rdata !== reg_value[2]) begin
        report_error("cycle 2: wrong responses");
      end
      check_cfg_port();
      cfg_step();
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (!(s_axi_awready && s_axi_wready && s_axi_arready) || s_axi_bvalid || s_axi_rvalid) begin
        report_error("cycle 3: port not idle again");
      end
    end
    check_all_registers();
    end_test("axi_timing");
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned low;
    begin_test("counters");
    events_on = 1'b1;
    core_step(2000);
    events_on = 1'b0;
    core_step(4);
    check_counters();
    $display("  counts %0d %0d %0d %0d %0d %0d", count_symbols, count_records, count_aborts,
             count_orphans, count_bad_addr, count_saturations);

    // Reads while counting lie between the counts at AR and at R
    events_on = 1'b1;
    for (int count = 0; count < 20; count++) begin
      low = count_saturations;
      axi_read(12'h114, data, response);
      if (data < low || data > count_saturations) begin
        report_error($sformatf("SATURATIONS read %0d outside %0d to %0d", data, low, count_saturations));
      end
    end
    events_on = 1'b0;
    core_step(4);

    // A cfg reset keeps the counts, a core reset clears them
    pulse_cfg_reset();
    cfg_step(4);
    reset_reference();
    check_counters();
    check_all_registers();
    expect_write(12'h00C, 32'd9, 4'hF, OKAY);
    reg_value[3] = 32'd9;
    pulse_core_reset();
    core_step(6);
    check_counters();
    check_all_registers();
    end_test("counters");
  endtask

  // A write and a read of FORGET in every cycle from four before to three
  // after each edge of cfg_rst_n. Near the asserting edge a transfer gets its
  // response only if it was accepted no later than the edge's own cycle. Kind
  // 2 is the asserting edge with bready and rready low, so no response is
  // taken and every one is withdrawn by the reset.
  task automatic cfg_reset_transfer(input int edge_kind, input int offset);
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    bit          got_b;
    bit          got_r;
    logic [31:0] read_data;
    logic [31:0] expected_read;
    bit          expect_responses;
    reset_reference();
    reg_value[3] = 32'd9;
    expect_write(12'h00C, 32'd9, 4'hF, OKAY);
    if (edge_kind == 1) begin
      cfg_rst_n_pin = 1'b0;
      cfg_step(4);
    end
    s_axi_bready = (edge_kind != 2);
    s_axi_rready = (edge_kind != 2);
    aw_done      = 1'b0;
    w_done       = 1'b0;
    ar_done      = 1'b0;
    got_b        = 1'b0;
    got_r        = 1'b0;
    read_data    = 'x;
    fork
      begin
        cfg_step(4);
        if (edge_kind != 1) begin
          cfg_rst_n_pin = 1'b0;
          cfg_step(4);
        end
        cfg_rst_n_pin = 1'b1;
      end
      begin
        cfg_step(4 + offset);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = 12'h00C;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = 32'd5;
        s_axi_wstrb   = 4'hF;
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = 12'h00C;
        for (int cycle = 0; cycle < 16; cycle++) begin
          aw_done = aw_done || (s_axi_awvalid && s_axi_awready);
          w_done  = w_done || (s_axi_wvalid && s_axi_wready);
          ar_done = ar_done || (s_axi_arvalid && s_axi_arready);
          if (s_axi_bvalid && s_axi_bready) begin
            got_b = 1'b1;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            got_r     = 1'b1;
            read_data = s_axi_rdata;
          end
          cfg_step();
          if (aw_done) s_axi_awvalid = 1'b0;
          if (w_done)  s_axi_wvalid  = 1'b0;
          if (ar_done) s_axi_arvalid = 1'b0;
          // Near the asserting edge the master is reset with the slave
          if (edge_kind != 1 && !cfg_sync_rst_n) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            s_axi_arvalid = 1'b0;
          end
        end
      end
    join
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    cfg_step(2);

    expect_responses = (edge_kind == 1) || (edge_kind == 0 && offset <= 0);
    expected_read    = (edge_kind == 1) ? 32'd3 : 32'd9;
    if (got_b !== expect_responses || got_r !== expect_responses) begin
      report_error($sformatf("reset edge %0d offset %0d: write response %0d, read response %0d, expected %0d",
                             edge_kind, offset, got_b, got_r, expect_responses));
    end
    if (got_r && read_data !== expected_read) begin
      report_error($sformatf("reset edge %0d offset %0d: read 0x%h, expected 0x%h",
                             edge_kind, offset, read_data, expected_read));
    end
    reset_reference();
    if (edge_kind == 1) begin
      reg_value[3] = 32'd5;
    end
    check_all_registers();
  endtask

  task automatic test_cfg_reset();
    begin_test("cfg_reset");
    for (int edge_kind = 0; edge_kind < 3; edge_kind++) begin
      for (int offset = -4; offset <= 3; offset++) begin
        cfg_reset_transfer(edge_kind, offset);
      end
    end
    end_test("cfg_reset");
  endtask

  // The first cycle after each reset accepts a transfer
  task automatic test_first_cycle_after_reset();
    begin_test("first_cycle_after_reset");
    cfg_rst_n_pin = 1'b0;
    cfg_step(4);
    cfg_rst_n_pin = 1'b1;
    while (!cfg_sync_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        report_error("cfg ready during reset");
      end
      cfg_step();
    end
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      report_error("cfg readies low in the first cycle after reset");
    end
    reset_reference();
    check_all_registers();

    core_rst_n_pin = 1'b0;
    core_step(8);
    core_rst_n_pin = 1'b1;
    while (!core_sync_rst_n) begin
      core_step();
    end
    if (eq_req_ready !== 1'b1) begin
      report_error("eq_req_ready low in the first cycle after reset");
    end
    eq_req_valid = 1'b1;
    eq_req_addr  = 11'd4;
    core_step();
    eq_req_valid = 1'b0;
    drain_reads();
    end_test("first_cycle_after_reset");
  endtask

  // Both resets at their minimum lengths, asserted together
  task automatic test_both_resets();
    begin_test("both_resets");
    eq_mode = 3;
    events_on = 1'b1;
    core_step(40);
    fork
      pulse_core_reset();
      pulse_cfg_reset();
    join
    events_on = 1'b0;
    core_step(40);
    stop_reads();
    drain_reads();
    reset_reference();
    check_all_registers();
    check_counters();
    end_test("both_resets");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    strict_reset_reads = $test$plusargs("strict_reset_reads");
    if (!$value$plusargs("corrupt_word=%d", corrupt_word)) begin
      corrupt_word = -1;
    end
    reset_reference();

    // Start state is whatever the simulator gives, then both resets
    core_step(3);
    core_rst_n_pin = 1'b1;
    cfg_rst_n_pin  = 1'b1;
    core_step(3);
    core_rst_n_pin = 1'b0;
    cfg_rst_n_pin  = 1'b0;
    core_step(8);
    core_rst_n_pin = 1'b1;
    cfg_rst_n_pin  = 1'b1;
    core_step(4);
    checking = 1'b1;
    core_step(8);

    test_register_reset_values();
    test_every_rb();
    test_bad_addresses();
    test_contention();
    test_random_traffic();
    test_register_access();
    test_write_orders();
    test_collision();
    test_axi_timing();
    test_counters();
    test_cfg_reset();
    test_first_cycle_after_reset();
    test_both_resets();
    test_core_reset();

    $display("back: %0d reads checked, %0d record strobes, %0d pass-through cycles",
             reads_checked, strobes_seen, pt_checked);
    $display("back: %0d passed, %0d failed", tests_pass, tests_fail);
    if (tests_fail != 0) begin
      $fatal(1, "back: %0d errors", errors);
    end
    $finish;
  end

endmodule
