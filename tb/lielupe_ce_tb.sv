// -----------------------------------------------------------------------------
// lielupe_ce_tb.sv
// Self-checking top-level testbench of the channel estimator
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lielupe_ce_tb;

  // ---------------------------------------------------------------------------
  // Limits and sizes
  // ---------------------------------------------------------------------------
  localparam int RB_LAST            = 272;
  localparam int RB_COUNT           = 273;
  localparam int LATENCY_LIMIT      = 256;
  localparam int IDLE_LATENCY_LIMIT = 192;

  // Reads of a record's SRAM in every cycle delay its strobe by up to 16 cycles
  localparam int CONTENDED_LIMIT    = 272;
  localparam int RB_CYCLES_LIMIT    = 48;
  localparam int READY_LOW_ENTRIES  = 14;
  localparam int STALL_LIMIT        = 300;
  localparam int DRAIN_CYCLES       = 400;
  localparam int IDLE_TIMEOUT       = 40000;
  localparam int EXPECT_MAX         = 4096;
  localparam int PRINT_LIMIT        = 40;
  localparam int CORE_RESET_MIN     = 8;

  // The bench sets every input just after a rising edge and samples every
  // output at the rising edge, so a value read in an edge process is the one
  // that the design saw in the cycle that ends at that edge.

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real     period_ns;
  real     high_ns;
  real     low_ns;
  logic    core_clk   = 1'b0;
  logic    cfg_clk    = 1'b0;
  bit      cfg_edge   = 1'b0;
  longint  core_cycle = 0;
  longint  cfg_cycle  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.017;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      cfg_edge = !cfg_clk;
      cfg_clk  = !cfg_clk;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         core_rst_n    = 1'b0;
  logic         cfg_rst_n     = 1'b0;
  logic         dmrs_valid    = 1'b0;
  logic         dmrs_ready;
  logic         dmrs_sos      = 1'b0;
  logic [127:0] dmrs_data     = '0;
  logic [147:0] pt_in         = '0;
  logic [147:0] pt_out;
  logic         eq_req_valid  = 1'b0;
  logic         eq_req_ready;
  logic [10:0]  eq_req_addr   = '0;
  logic         eq_rsp_valid;
  logic [127:0] eq_rsp_data;
  logic         eq_rec_valid;
  logic [8:0]   eq_rec_rb;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  lielupe_ce dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .dmrs_valid    (dmrs_valid),
    .dmrs_ready    (dmrs_ready),
    .dmrs_sos      (dmrs_sos),
    .dmrs_data     (dmrs_data),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .eq_req_valid  (eq_req_valid),
    .eq_req_ready  (eq_req_ready),
    .eq_req_addr   (eq_req_addr),
    .eq_rsp_valid  (eq_rsp_valid),
    .eq_rsp_data   (eq_rsp_data),
    .eq_rec_valid  (eq_rec_valid),
    .eq_rec_rb     (eq_rec_rb),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  int     error_count = 0;
  string  test_name;
  longint watchdog_limit = 200000;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("BENCH FAIL cycle %0d %s: %s", core_cycle, test_name, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  logic [31:0] bench_state   = 32'h1234_5678;
  logic [31:0] element_state = 32'h9E37_79B9;

  function automatic logic [31:0] xorshift32(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = xorshift32(bench_state);
    return int'(value % limit);
  endfunction

  // Same generator as the scenario driver; shift 16 gives full scale of the
  // generated sign
  function automatic logic signed [15:0] shifted_half(input logic [15:0] half, input int shift);
    if (shift == 16) begin
      return half[15] ? 16'sh8000 : 16'sh7fff;
    end
    return $signed(half) >>> shift;
  endfunction

  function automatic logic [127:0] generated_element(input int shift);
    logic [127:0] beat;
    logic [31:0]  word;
    for (int antenna = 0; antenna < 4; antenna++) begin
      word = xorshift32(element_state);
      beat[32*antenna +: 32] = {shifted_half(word[31:16], shift), shifted_half(word[15:0], shift)};
    end
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------
  // The logic behind the ports is in reset at edge k when the raw reset was
  // sampled low at edge k - 3, from E + 3 to R + 2.
  logic [7:0] core_reset_history = '1;
  logic [7:0] cfg_reset_history  = '1;
  bit         core_in_reset;
  bit         core_was_in_reset;
  bit         cfg_in_reset;
  bit         cfg_was_in_reset;
  bit         cfg_reset_seen;
  bit         core_checks       = 1'b0;
  bit         cfg_checks        = 1'b0;
  int         cfg_reset_count   = 0;
  bit         reset_busy        = 1'b0;
  bit         reset_flushed     = 1'b0;

  // ---------------------------------------------------------------------------
  // Expected records
  // ---------------------------------------------------------------------------
  logic [511:0] expect_record [EXPECT_MAX];
  int           expect_rb     [EXPECT_MAX];
  int           expect_symbol [EXPECT_MAX];
  longint       expect_accept [EXPECT_MAX];
  bit           expect_idle   [EXPECT_MAX];
  int           expect_count  = 0;
  int           pending [$];
  int           first_pending [RB_COUNT];
  logic [511:0] content       [RB_COUNT];
  bit           known         [RB_COUNT];
  int           content_symbol [RB_COUNT];

  int     records_seen        = 0;
  int     words_compared      = 0;
  int     words_unchecked     = 0;
  int     eq_ready_drops      = 0;
  int     dmrs_ready_lows     = 0;
  int     axi_reads_checked   = 0;
  int     worst_latency       = 0;
  int     worst_idle_latency  = 0;
  int     best_idle_latency   = 1 << 30;
  int     idle_records        = 0;
  int     worst_contended     = 0;
  int     figure_symbol       = -1;
  longint figure_first        = -1;
  longint figure_last         = -1;
  int     figure_records      = 0;
  int     records_history [64];

  function automatic int pending_for(input int rb);
    for (int n = 0; n < pending.size(); n++) begin
      if (expect_rb[pending[n]] == rb) begin
        return pending[n];
      end
    end
    return -1;
  endfunction

  function automatic int accepted_in_flight();
    int count;
    count = 0;
    foreach (pending[n]) begin
      if (expect_accept[pending[n]] >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // DMRS driver state
  // ---------------------------------------------------------------------------
  localparam logic [1:0] ITEM_BEAT    = 2'd0;
  localparam logic [1:0] ITEM_GAP     = 2'd1;
  localparam logic [1:0] ITEM_BARRIER = 2'd2;

  typedef struct packed {
    logic [1:0]   kind;
    logic         sos;
    logic [127:0] data;
    logic [31:0]  argument;
    logic [31:0]  completes;
  } dmrs_item_t;

  dmrs_item_t dmrs_queue [$];
  dmrs_item_t dmrs_present;
  bit         dmrs_present_valid = 1'b0;
  bit         dmrs_drop_present  = 1'b0;
  int         dmrs_gap_left      = 0;
  longint     dmrs_b_handshakes  = 0;
  longint     dmrs_last_accept   = 0;
  int         dmrs_unread_bound  = 0;
  int         dmrs_since_sos     = 0;
  bit         dmrs_sos_seen      = 1'b0;
  int         dmrs_stall         = 0;

  // ---------------------------------------------------------------------------
  // Equalizer driver state
  // ---------------------------------------------------------------------------
  int           eq_mode          = 0;
  logic [10:0]  eq_queue [$];
  bit           eq_present_valid = 1'b0;
  logic [10:0]  eq_present_addr;
  bit           rsp_valid   [8];
  bit           rsp_has_old [8];
  bit           rsp_has_new [8];
  bit           rsp_undefined [8];
  logic [127:0] rsp_old     [8];
  logic [127:0] rsp_new     [8];
  logic [10:0]  rsp_addr    [8];
  int           rsp_in_flight   = 0;
  longint       eq_last_accept  = -1000;
  bit           eq_accept_history [16];
  bit           eq_ready_was_low = 1'b0;

  // ---------------------------------------------------------------------------
  // AXI4-Lite driver state
  // ---------------------------------------------------------------------------
  localparam int READ_EXACT   = 0;
  localparam int READ_JOINT   = 1;
  localparam int READ_HAMMER  = 2;
  localparam int READ_RECORDS = 3;

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  order;
    logic [1:0]  resp;
    logic        joint;
    logic        hammer;
  } axi_write_t;

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] data_new;
    logic [1:0]  resp;
    logic [2:0]  kind;
    logic        joint;
    logic        hammer;
  } axi_read_t;

  axi_write_t write_queue [$];
  axi_read_t  read_queue  [$];
  axi_write_t write_out   [$];
  axi_read_t  read_out    [$];
  int         read_out_reset [$];
  longint     read_out_core  [$];
  axi_write_t write_op;
  axi_read_t  read_op;
  bit         write_busy     = 1'b0;
  bit         read_busy      = 1'b0;
  bit         aw_done;
  bit         w_done;
  bit         write_pushed;
  int         aw_wait;
  int         w_wait;
  bit         ar_done;
  longint     writes_issued  = 0;
  longint     writes_done    = 0;
  longint     reads_issued   = 0;
  longint     reads_done     = 0;
  bit         hammer         = 1'b0;
  axi_write_t hammer_write;
  axi_read_t  hammer_read;
  int         hammer_reset_base;
  longint     joint_aw_edge;
  longint     joint_w_edge;
  bit         slave_aw_busy  = 1'b0;
  bit         slave_w_busy   = 1'b0;
  bit         slave_ar_busy  = 1'b0;
  longint     b_due          = -1;
  longint     r_due          = -1;
  bit         b_stalled      = 1'b0;
  logic [1:0] b_stalled_resp;
  bit         r_stalled      = 1'b0;
  logic [31:0] r_stalled_data;
  logic [1:0]  r_stalled_resp;

  // ---------------------------------------------------------------------------
  // Pass-through history
  // ---------------------------------------------------------------------------
  logic [147:0] pt_history [3];
  int           pt_driven = 0;

  // ---------------------------------------------------------------------------
  // Core domain: DMRS, equalizer port and pass-through, one edge at a time
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin : core_edge
    bit           dmrs_accept;
    bit           eq_accept;
    int           slot;
    int           index;
    int           rb;
    int           word;
    int           latency;
    int           recent;
    bit           match;

    core_cycle++;
    core_reset_history = {core_reset_history[6:0], core_rst_n === 1'b1};
    core_in_reset      = !core_reset_history[3];
    core_was_in_reset  = !core_reset_history[4];
    if (!core_in_reset && core_was_in_reset) begin
      core_checks = 1'b1;
    end

    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run exceeded %0d core_clk cycles", watchdog_limit));
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
      $finish;
    end

    // Pass-through
    pt_history[2] = pt_history[1];
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    if (core_checks && pt_driven >= 3) begin
      if (pt_out !== pt_history[2]) begin
        fail($sformatf("pt_out %h is not pt_in of two cycles earlier %h", pt_out, pt_history[2]));
      end
    end
    pt_driven++;

    // Unknown outputs
    if (core_checks) begin
      if ($isunknown({dmrs_ready, eq_req_ready, eq_rsp_valid, eq_rec_valid})) begin
        fail("a core_clk control output is unknown");
      end
      if (eq_rec_valid === 1'b1 && $isunknown(eq_rec_rb)) begin
        fail("eq_rec_rb is unknown with eq_rec_valid");
      end
    end

    // B handshakes seen from the core side, for beats held behind a write
    if (cfg_edge && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      dmrs_b_handshakes++;
    end

    dmrs_accept = dmrs_valid && dmrs_ready === 1'b1;
    eq_accept   = eq_req_valid && eq_req_ready === 1'b1;

    if (core_checks) begin
      // -----------------------------------------------------------------------
      // Ready levels
      // -----------------------------------------------------------------------
      if (core_in_reset) begin
        if (dmrs_ready !== 1'b0) begin
          fail("dmrs_ready is high while the core domain is in reset");
        end
        if (eq_req_ready !== 1'b0) begin
          fail("eq_req_ready is high while the core domain is in reset");
        end
      end else begin
        if (dmrs_ready === 1'b0) begin
          dmrs_ready_lows++;
        end
        if (dmrs_ready === 1'b0 && dmrs_unread_bound < READY_LOW_ENTRIES) begin
          fail($sformatf("dmrs_ready is low with at most %0d beats outstanding", dmrs_unread_bound));
        end
        recent = 0;
        for (int n = 0; n < 12; n++) begin
          recent += eq_accept_history[n];
        end
        if (eq_req_ready === 1'b0) begin
          eq_ready_drops++;
          if (eq_ready_was_low) begin
            fail("eq_req_ready is low for a second cycle");
          end else if (accepted_in_flight() == 0) begin
            fail("eq_req_ready is low with no record write outstanding");
          end else if (recent < 4) begin
            fail($sformatf("eq_req_ready is low after only %0d reads in 12 cycles", recent));
          end
        end
      end
      eq_ready_was_low = !core_in_reset && eq_req_ready === 1'b0;

      // -----------------------------------------------------------------------
      // DMRS acceptance
      // -----------------------------------------------------------------------
      if (dmrs_valid && !core_in_reset && dmrs_ready === 1'b0) begin
        dmrs_stall++;
        if (dmrs_stall == STALL_LIMIT) begin
          fail($sformatf("dmrs_ready has been low for %0d cycles with a beat offered", STALL_LIMIT));
        end
      end else begin
        dmrs_stall = 0;
      end

      if (dmrs_accept) begin
        if (core_in_reset) begin
          fail("a DMRS beat was accepted while the core domain is in reset");
        end
        if (!dmrs_present_valid) begin
          fail("bench error: accepted beat without a presented beat");
        end else begin
          if (dmrs_present.completes != '1) begin
            expect_idle[dmrs_present.completes]   = accepted_in_flight() == 0;
            expect_accept[dmrs_present.completes] = core_cycle;
          end
          if (dmrs_present.sos) begin
            dmrs_since_sos = 0;
            dmrs_sos_seen  = 1'b1;
          end else begin
            dmrs_since_sos++;
          end
        end
        dmrs_unread_bound++;
        dmrs_last_accept   = core_cycle;
        dmrs_present_valid = 1'b0;
      end
      if (core_cycle - dmrs_last_accept >= DRAIN_CYCLES) begin
        dmrs_unread_bound = dmrs_sos_seen ? dmrs_since_sos % 12 : 0;
      end
      if (core_in_reset) begin
        dmrs_unread_bound = 0;
        dmrs_since_sos    = 0;
        dmrs_sos_seen     = 1'b0;
      end

      // -----------------------------------------------------------------------
      // Equalizer responses
      // -----------------------------------------------------------------------
      slot = int'(core_cycle % 8);
      if (eq_rsp_valid === 1'b0 && eq_rsp_data !== '0) begin
        fail("eq_rsp_data is not zero while eq_rsp_valid is low");
      end
      if (eq_rsp_valid !== rsp_valid[slot]) begin
        fail($sformatf("eq_rsp_valid is %b where %b is expected", eq_rsp_valid, rsp_valid[slot]));
      end
      if (rsp_valid[slot]) begin
        rsp_in_flight--;
        if (rsp_undefined[slot]) begin
          words_unchecked++;
        end else if (rsp_has_old[slot] || rsp_has_new[slot]) begin
          match = (rsp_has_old[slot] && eq_rsp_data === rsp_old[slot]) ||
                  (rsp_has_new[slot] && eq_rsp_data === rsp_new[slot]);
          words_compared++;
          if (!match) begin
            fail($sformatf("eq_rsp_data for RB %0d word %0d of symbol %0d is %h, expected %h%s",
                           rsp_addr[slot][10:2], rsp_addr[slot][1:0],
                           content_symbol[rsp_addr[slot][10:2]], eq_rsp_data,
                           rsp_has_old[slot] ? rsp_old[slot] : rsp_new[slot],
                           (rsp_has_old[slot] && rsp_has_new[slot]) ?
                             $sformatf(" or %h", rsp_new[slot]) : ""));
          end
        end else begin
          words_unchecked++;
        end
      end
      rsp_valid[slot] = 1'b0;

      // -----------------------------------------------------------------------
      // Equalizer acceptance
      // -----------------------------------------------------------------------
      for (int n = 15; n > 0; n--) begin
        eq_accept_history[n] = eq_accept_history[n-1];
      end
      eq_accept_history[0] = eq_accept;
      if (eq_accept) begin
        if (core_in_reset) begin
          fail("an equalizer request was accepted while the core domain is in reset");
        end
        if (!eq_present_valid) begin
          fail("bench error: accepted request without a presented request");
        end
        slot = int'((core_cycle + 4) % 8);
        rb   = int'(eq_present_addr[10:2]);
        word = int'(eq_present_addr[1:0]);
        rsp_valid[slot]   = 1'b1;
        rsp_addr[slot]    = eq_present_addr;
        rsp_has_old[slot] = 1'b0;
        rsp_has_new[slot] = 1'b0;

        // Every accepted request returns its word, also one accepted at E + 2
        rsp_undefined[slot] = 1'b0;
        if (rb > RB_LAST) begin
          rsp_has_old[slot] = 1'b1;
          rsp_old[slot]     = '0;
        end else begin
          if (known[rb]) begin
            rsp_has_old[slot] = 1'b1;
            rsp_old[slot]     = content[rb][128*word +: 128];
          end
          index = first_pending[rb];
          if (index >= 0 && expect_accept[index] >= 0) begin
            if (known[rb]) begin
              rsp_has_new[slot] = 1'b1;
              rsp_new[slot]     = expect_record[index][128*word +: 128];
            end else begin
              rsp_has_old[slot] = 1'b0;
            end
          end
        end
        rsp_in_flight++;
        eq_last_accept   = core_cycle;
        eq_present_valid = 1'b0;
      end

      // -----------------------------------------------------------------------
      // Record strobes
      // -----------------------------------------------------------------------
      if (eq_rec_valid === 1'b1) begin
        rb    = int'(eq_rec_rb);
        index = rb <= RB_LAST ? first_pending[rb] : -1;
        if (core_in_reset) begin
          fail($sformatf("eq_rec_valid for RB %0d while the core domain is in reset", rb));
        end else if (index < 0) begin
          fail($sformatf("eq_rec_valid for RB %0d with no record expected", rb));
        end else if (expect_accept[index] < 0) begin
          fail($sformatf("eq_rec_valid for RB %0d before its last element was accepted", rb));
        end else begin
          for (int n = 0; n < pending.size(); n++) begin
            if (pending[n] == index) begin
              pending.delete(n);
              break;
            end
            if (expect_symbol[pending[n]] == expect_symbol[index]) begin
              fail($sformatf("eq_rec_valid for RB %0d before RB %0d of the same symbol",
                             rb, expect_rb[pending[n]]));
            end
          end
          first_pending[rb] = pending_for(rb);
          content[rb]       = expect_record[index];
          content_symbol[rb] = expect_symbol[index];
          known[rb]         = 1'b1;
          records_seen++;
          latency = int'(core_cycle - expect_accept[index]);
          if (eq_last_accept > expect_accept[index]) begin
            if (latency > worst_contended) begin
              worst_contended = latency;
            end
            if (latency > CONTENDED_LIMIT) begin
              fail($sformatf("RB %0d took %0d cycles with equalizer reads, limit %0d",
                             rb, latency, CONTENDED_LIMIT));
            end
          end else begin
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("RB %0d took %0d cycles, limit %0d", rb, latency, LATENCY_LIMIT));
            end
            if (expect_idle[index]) begin
              idle_records++;
              if (latency > worst_idle_latency) begin
                worst_idle_latency = latency;
              end
              if (latency < best_idle_latency) begin
                best_idle_latency = latency;
              end
              if (latency > IDLE_LATENCY_LIMIT) begin
                fail($sformatf("RB %0d arrived at an idle block and took %0d cycles, limit %0d",
                               rb, latency, IDLE_LATENCY_LIMIT));
              end
            end
          end
          if (expect_symbol[index] == figure_symbol) begin
            if (figure_first < 0) begin
              figure_first = core_cycle;
            end
            figure_last = core_cycle;
            figure_records++;
          end
          if (eq_mode >= 1) begin
            for (int n = 0; n < 4; n++) begin
              eq_queue.push_back({rb[8:0], n[1:0]});
            end
          end
        end
      end
      records_history[int'(core_cycle % 64)] = records_seen;
    end

    // -------------------------------------------------------------------------
    // Next DMRS beat
    // -------------------------------------------------------------------------
    if (dmrs_drop_present) begin
      dmrs_present_valid = 1'b0;
      dmrs_drop_present  = 1'b0;
      dmrs_gap_left      = 0;
    end
    while (!dmrs_present_valid && dmrs_gap_left == 0 && dmrs_queue.size() > 0) begin
      if (dmrs_queue[0].kind == ITEM_GAP) begin
        dmrs_gap_left = int'(dmrs_queue[0].argument);
        void'(dmrs_queue.pop_front());
      end else if (dmrs_queue[0].kind == ITEM_BARRIER) begin
        if (dmrs_b_handshakes >= longint'(dmrs_queue[0].argument)) begin
          void'(dmrs_queue.pop_front());
        end else begin
          break;
        end
      end else begin
        dmrs_present       = dmrs_queue.pop_front();
        dmrs_present_valid = 1'b1;
      end
    end
    if (!dmrs_present_valid && dmrs_gap_left > 0) begin
      dmrs_gap_left--;
    end
    dmrs_valid <= dmrs_present_valid;
    dmrs_sos   <= dmrs_present_valid ? dmrs_present.sos : 1'(random_below(2));
    dmrs_data  <= dmrs_present_valid ? dmrs_present.data : {4{xorshift32(bench_state)}};

    // -------------------------------------------------------------------------
    // Next equalizer request
    // -------------------------------------------------------------------------
    if (!eq_present_valid) begin
      if (eq_queue.size() > 0) begin
        eq_present_addr  = eq_queue.pop_front();
        eq_present_valid = 1'b1;
      end else if (eq_mode == 2 && core_checks) begin
        eq_present_addr  = {9'(random_below(RB_COUNT)), 2'(random_below(4))};
        eq_present_valid = 1'b1;
      end else if (eq_mode == 3 && core_checks) begin
        // Aim at the SRAM that holds the oldest record still to be written
        rb = pending.size() > 0 ? expect_rb[pending[0]] : random_below(RB_COUNT);
        rb = (rb / 64) * 64 + random_below(64);
        if (rb > RB_LAST) begin
          rb = RB_LAST - random_below(17);
        end
        eq_present_addr  = {9'(rb), 2'(random_below(4))};
        eq_present_valid = 1'b1;
      end
    end
    eq_req_valid <= eq_present_valid;
    eq_req_addr  <= eq_present_valid ? eq_present_addr : 11'(random_below(2048));

    // -------------------------------------------------------------------------
    // Pass-through stimulus
    // -------------------------------------------------------------------------
    scan_in <= 16'(xorshift32(bench_state));
    pt_in   <= {xorshift32(bench_state), xorshift32(bench_state), xorshift32(bench_state),
                xorshift32(bench_state), 20'(xorshift32(bench_state))};
  end

  // ---------------------------------------------------------------------------
  // Configuration domain: AXI4-Lite master and checks
  // ---------------------------------------------------------------------------
  function automatic void start_write(input axi_write_t op);
    write_op     = op;
    write_busy   = 1'b1;
    aw_done      = 1'b0;
    w_done       = 1'b0;
    write_pushed = 1'b0;
    aw_wait      = op.order == 2'd2 ? -1 : 0;
    w_wait       = op.order == 2'd1 ? -1 : 0;
  endfunction

  function automatic void start_read(input axi_read_t op);
    read_op   = op;
    read_busy = 1'b1;
    ar_done   = 1'b0;
  endfunction

  always @(posedge cfg_clk) begin : cfg_edge_process
    bit          aw_handshake;
    bit          w_handshake;
    bit          b_handshake;
    bit          ar_handshake;
    bit          r_handshake;
    axi_write_t  finished_write;
    axi_read_t   finished_read;
    int          finished_reset;
    longint      finished_core;
    logic [31:0] expected;
    logic [31:0] lower;
    longint      write_edge;

    cfg_cycle++;
    cfg_reset_history = {cfg_reset_history[6:0], cfg_rst_n === 1'b1};
    cfg_in_reset      = !cfg_reset_history[3];
    cfg_was_in_reset  = !cfg_reset_history[4];

    // From edge E on, a transaction in flight may end without its response
    cfg_reset_seen    = cfg_reset_history[4:0] != 5'b11111;
    if (!cfg_in_reset && cfg_was_in_reset) begin
      cfg_checks = 1'b1;
    end

    aw_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
    w_handshake  = s_axi_wvalid && s_axi_wready === 1'b1;
    b_handshake  = s_axi_bvalid === 1'b1 && s_axi_bready;
    ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
    r_handshake  = s_axi_rvalid === 1'b1 && s_axi_rready;

    if (cfg_checks) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail("an AXI4-Lite control output is unknown");
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        fail("s_axi_bresp is unknown with s_axi_bvalid");
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp})) begin
        fail("s_axi_rdata or s_axi_rresp is unknown with s_axi_rvalid");
      end

      // -----------------------------------------------------------------------
      // Reset
      // -----------------------------------------------------------------------
      if (cfg_in_reset) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail("an AXI4-Lite ready is high while the cfg_clk domain is in reset");
        end
        if (aw_handshake || w_handshake || ar_handshake) begin
          fail("an AXI4-Lite transfer was accepted while the cfg_clk domain is in reset");
        end
        aw_handshake = 1'b0;
        w_handshake  = 1'b0;
        ar_handshake = 1'b0;
      end

      // Ready levels and response edges of the slave
      if (!cfg_in_reset) begin
        if (s_axi_awready !== !slave_aw_busy || s_axi_wready !== !slave_w_busy) begin
          fail($sformatf("awready %b and wready %b where %b and %b are expected", s_axi_awready,
                         s_axi_wready, !slave_aw_busy, !slave_w_busy));
        end
        if (s_axi_arready !== !slave_ar_busy) begin
          fail($sformatf("arready %b where %b is expected", s_axi_arready, !slave_ar_busy));
        end
      end
      // bvalid and rvalid rise at edge w + 1 and a + 1, so they are first seen at the next edge
      if (cfg_cycle == b_due - 1 && s_axi_bvalid !== 1'b0) begin
        fail("s_axi_bvalid is high at the edge after the write was complete");
      end
      if (cfg_cycle == b_due && !cfg_reset_seen && s_axi_bvalid !== 1'b1) begin
        fail("s_axi_bvalid is not high two edges after the write was complete");
      end
      if (cfg_cycle == r_due - 1 && s_axi_rvalid !== 1'b0) begin
        fail("s_axi_rvalid is high at the edge after the AR handshake");
      end
      if (cfg_cycle == r_due && !cfg_reset_seen && s_axi_rvalid !== 1'b1) begin
        fail("s_axi_rvalid is not high two edges after the AR handshake");
      end

      // Responses withheld by the reset pin
      // bvalid and rvalid are gated by cfg_rst_n itself, so at an edge that
      // samples the pin low a due response is not shown at the port. Its
      // register still takes the ready there and frees the channel as a
      // handshake would, so the response is lost and the readies follow.
      if (!cfg_reset_history[0] && !cfg_in_reset) begin
        if (!b_handshake && s_axi_bready && write_out.size() > 0 && b_due >= 0 &&
            cfg_cycle >= b_due) begin
          slave_aw_busy  = 1'b0;
          slave_w_busy   = 1'b0;
          finished_write = write_out.pop_front();
          if (!finished_write.hammer) begin
            fail("a scenario write was in flight at a cfg_clk reset");
            writes_done++;
            write_busy = 1'b0;
          end
        end
        if (!r_handshake && s_axi_rready && read_out.size() > 0 && r_due >= 0 &&
            cfg_cycle >= r_due) begin
          slave_ar_busy  = 1'b0;
          finished_read  = read_out.pop_front();
          finished_reset = read_out_reset.pop_front();
          finished_core  = read_out_core.pop_front();
          if (!finished_read.hammer) begin
            fail("a scenario read was in flight at a cfg_clk reset");
            reads_done++;
            read_busy = 1'b0;
          end
        end
      end

      // Transactions in flight end without a response
      if (cfg_was_in_reset) begin
        slave_aw_busy = 1'b0;
        slave_w_busy  = 1'b0;
        slave_ar_busy = 1'b0;
        b_due         = -1;
        r_due         = -1;
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("an AXI4-Lite response is valid while the cfg_clk domain is in reset");
        end
        b_handshake = 1'b0;
        r_handshake = 1'b0;
        if (cfg_reset_history[5]) begin
          cfg_reset_count++;
        end
        foreach (write_out[n]) begin
          if (!write_out[n].hammer) begin
            fail("a scenario write was in flight at a cfg_clk reset");
            writes_done++;
          end
        end
        foreach (read_out[n]) begin
          if (!read_out[n].hammer) begin
            fail("a scenario read was in flight at a cfg_clk reset");
            reads_done++;
          end
        end
        write_out.delete();
        read_out.delete();
        read_out_reset.delete();
        read_out_core.delete();
        if (write_busy) begin
          if (write_op.hammer) begin
            start_write(write_op);
          end else begin
            write_busy = 1'b0;
          end
        end
        if (read_busy) begin
          if (read_op.hammer) begin
            start_read(read_op);
          end else begin
            read_busy = 1'b0;
          end
        end
        b_stalled = 1'b0;
        r_stalled = 1'b0;
      end

      // -----------------------------------------------------------------------
      // Response stability
      // -----------------------------------------------------------------------
      if (b_stalled && !cfg_reset_seen &&
          (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_stalled_resp)) begin
        fail("s_axi_bvalid or s_axi_bresp changed before the B handshake");
      end
      if (r_stalled && !cfg_reset_seen && (s_axi_rvalid !== 1'b1 ||
          s_axi_rdata !== r_stalled_data || s_axi_rresp !== r_stalled_resp)) begin
        fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before the R handshake");
      end
      b_stalled      = s_axi_bvalid === 1'b1 && !s_axi_bready && !cfg_was_in_reset;
      b_stalled_resp = s_axi_bresp;
      r_stalled      = s_axi_rvalid === 1'b1 && !s_axi_rready && !cfg_was_in_reset;
      r_stalled_data = s_axi_rdata;
      r_stalled_resp = s_axi_rresp;

      // -----------------------------------------------------------------------
      // Write channel
      // -----------------------------------------------------------------------
      if (aw_handshake) begin
        if (!write_busy || aw_done) begin
          fail("bench error: AW handshake with no address presented");
        end
        aw_done       = 1'b1;
        slave_aw_busy = 1'b1;
        joint_aw_edge = core_cycle;
        if (w_wait < 0) begin
          w_wait = random_below(4);
        end
      end
      if (w_handshake) begin
        if (!write_busy || w_done) begin
          fail("bench error: W handshake with no data presented");
        end
        w_done       = 1'b1;
        slave_w_busy = 1'b1;
        joint_w_edge = core_cycle;
        if (aw_wait < 0) begin
          aw_wait = random_below(4);
        end
      end
      if (b_handshake) begin
        if (write_out.size() == 0) begin
          fail("s_axi_bvalid with no write whose AW and W were both accepted");
        end else begin
          slave_aw_busy  = 1'b0;
          slave_w_busy   = 1'b0;
          finished_write = write_out.pop_front();
          if (s_axi_bresp !== finished_write.resp) begin
            fail($sformatf("write of %h to 0x%03h answered %b, expected %b", finished_write.data,
                           finished_write.address, s_axi_bresp, finished_write.resp));
          end
          if (!finished_write.hammer) begin
            writes_done++;
            write_busy = 1'b0;
          end
        end
      end
      if (write_busy && aw_done && w_done && !write_pushed) begin
        b_due = cfg_cycle + 2;
        write_out.push_back(write_op);
        write_pushed = 1'b1;
        if (write_op.hammer) begin
          write_busy = 1'b0;
        end
      end

      // -----------------------------------------------------------------------
      // Read channel
      // -----------------------------------------------------------------------
      if (ar_handshake) begin
        if (!read_busy || ar_done) begin
          fail("bench error: AR handshake with no address presented");
        end
        ar_done       = 1'b1;
        slave_ar_busy = 1'b1;
        r_due         = cfg_cycle + 2;
        read_out.push_back(read_op);
        read_out_reset.push_back(cfg_reset_count);
        read_out_core.push_back(core_cycle);
        if (read_op.hammer) begin
          read_busy = 1'b0;
        end
      end
      if (r_handshake) begin
        if (read_out.size() == 0) begin
          fail("s_axi_rvalid with no read accepted");
        end else begin
          slave_ar_busy  = 1'b0;
          finished_read  = read_out.pop_front();
          finished_reset = read_out_reset.pop_front();
          finished_core  = read_out_core.pop_front();
          expected       = finished_read.data;
          if (finished_read.kind == 3'(READ_JOINT)) begin
            write_edge = joint_aw_edge > joint_w_edge ? joint_aw_edge : joint_w_edge;
            expected   = finished_core <= write_edge ? finished_read.data : finished_read.data_new;
          end
          if (finished_read.kind == 3'(READ_HAMMER) && finished_reset != hammer_reset_base) begin
            expected = finished_read.data_new;
          end
          axi_reads_checked++;
          if (s_axi_rresp !== finished_read.resp) begin
            fail($sformatf("read of 0x%03h answered %b, expected %b", finished_read.address,
                           s_axi_rresp, finished_read.resp));
          end
          if (finished_read.kind == 3'(READ_RECORDS)) begin
            lower = records_history[int'((finished_core - 16) % 64)];
            if (s_axi_rdata < lower || s_axi_rdata > records_seen) begin
              fail($sformatf("RECORDS read %0d outside the counts %0d to %0d of its window",
                             s_axi_rdata, lower, records_seen));
            end
          end else if (s_axi_rdata !== expected) begin
            fail($sformatf("read of 0x%03h returned %h, expected %h", finished_read.address,
                           s_axi_rdata, expected));
          end
          if (!finished_read.hammer) begin
            reads_done++;
            read_busy = 1'b0;
          end
        end
      end

      // -----------------------------------------------------------------------
      // Next operations
      // -----------------------------------------------------------------------
      if (!write_busy && !read_busy && write_out.size() == 0 && read_out.size() == 0 &&
          write_queue.size() > 0 && read_queue.size() > 0 &&
          write_queue[0].joint && read_queue[0].joint) begin
        start_write(write_queue.pop_front());
        start_read(read_queue.pop_front());
      end
      if (!write_busy && write_out.size() == 0 && write_queue.size() > 0 &&
          !write_queue[0].joint) begin
        start_write(write_queue.pop_front());
      end else if (!write_busy && write_queue.size() == 0 && hammer) begin
        hammer_write.order = 2'(random_below(3));
        start_write(hammer_write);
      end
      if (!read_busy && read_out.size() == 0 && read_queue.size() > 0 &&
          !read_queue[0].joint) begin
        start_read(read_queue.pop_front());
      end else if (!read_busy && read_queue.size() == 0 && hammer) begin
        start_read(hammer_read);
      end
      if (aw_wait > 0) begin
        aw_wait--;
      end
      if (w_wait > 0) begin
        w_wait--;
      end
    end

    s_axi_awvalid <= write_busy && !aw_done && aw_wait == 0;
    s_axi_awaddr  <= write_busy ? write_op.address : 12'(random_below(4096));
    s_axi_wvalid  <= write_busy && !w_done && w_wait == 0;
    s_axi_wdata   <= write_busy ? write_op.data : xorshift32(bench_state);
    s_axi_wstrb   <= write_busy ? write_op.strobe : 4'(random_below(16));
    s_axi_arvalid <= read_busy && !ar_done;
    s_axi_araddr  <= read_busy ? read_op.address : 12'(random_below(4096));
    s_axi_bready  <= hammer || random_below(3) != 0;
    s_axi_rready  <= hammer || random_below(3) != 0;
  end

  // ---------------------------------------------------------------------------
  // Sequencer helpers, all acting just after a falling edge of core_clk
  // ---------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit dmrs_idle();
    return dmrs_queue.size() == 0 && !dmrs_present_valid && dmrs_gap_left == 0;
  endfunction

  function automatic bit axi_idle();
    return !write_busy && !read_busy && write_queue.size() == 0 && read_queue.size() == 0 &&
           write_out.size() == 0 && read_out.size() == 0;
  endfunction

  function automatic bit equalizer_idle();
    return eq_queue.size() == 0 && !eq_present_valid && rsp_in_flight == 0;
  endfunction

  task automatic wait_until_idle(input string reason);
    longint start;
    start = core_cycle;
    while (!(dmrs_idle() && pending.size() == 0 && (eq_mode >= 2 || equalizer_idle()) &&
             (hammer || axi_idle()) && !reset_busy)) begin
      if (core_cycle - start > IDLE_TIMEOUT) begin
        fail($sformatf("%s: not idle after %0d cycles, %0d beats queued, %0d records pending%s",
                       reason, IDLE_TIMEOUT, dmrs_queue.size(), pending.size(),
                       pending.size() > 0 ?
                         $sformatf(", first RB %0d", expect_rb[pending[0]]) : ""));
        foreach (pending[n]) begin
          known[expect_rb[pending[n]]] = 1'b0;
        end
        pending.delete();
        foreach (first_pending[n]) begin
          first_pending[n] = -1;
        end
        return;
      end
      cycles(1);
    end
    cycles(32);
  endtask

  task automatic wait_dmrs(input string reason);
    longint start;
    start = core_cycle;
    while (!dmrs_idle()) begin
      if (core_cycle - start > IDLE_TIMEOUT) begin
        fail($sformatf("%s: %0d beats still queued after %0d cycles", reason, dmrs_queue.size(),
                       IDLE_TIMEOUT));
        return;
      end
      cycles(1);
    end
  endtask

  // A write with a start-of-symbol beat still queued could be seen by either
  // symbol, so the scenario driver must never issue one
  function automatic void check_no_queued_start(input string what);
    bit found;
    found = dmrs_present_valid && dmrs_present.sos;
    foreach (dmrs_queue[n]) begin
      if (dmrs_queue[n].kind == ITEM_BEAT && dmrs_queue[n].sos) begin
        found = 1'b1;
      end
    end
    if (found) begin
      fail($sformatf("scenario error: %s with a start-of-symbol beat still queued", what));
    end
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic [1:0] order,
                           input logic [1:0] resp, input bit wait_response);
    axi_write_t op;
    longint     ticket;
    op         = '0;
    op.address = address;
    op.data    = data;
    op.strobe  = strobe;
    op.order   = order;
    op.resp    = resp;
    write_queue.push_back(op);
    writes_issued++;
    ticket = writes_issued;
    if (wait_response) begin
      while (writes_done < ticket) begin
        if (error_count > 0 && core_cycle > watchdog_limit) begin
          return;
        end
        cycles(1);
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] data,
                          input logic [1:0] resp, input int kind);
    axi_read_t op;
    longint    ticket;
    op         = '0;
    op.address = address;
    op.data    = data;
    op.resp    = resp;
    op.kind    = 3'(kind);
    read_queue.push_back(op);
    reads_issued++;
    ticket = reads_issued;
    while (reads_done < ticket) begin
      cycles(1);
    end
  endtask

  task automatic axi_read_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input logic [31:0] old_value,
                                input logic [31:0] new_value, input logic [1:0] write_resp,
                                input logic [1:0] read_resp);
    axi_write_t write;
    axi_read_t  read;
    longint     write_ticket;
    longint     read_ticket;
    write          = '0;
    write.address  = address;
    write.data     = data;
    write.strobe   = strobe;
    write.resp     = write_resp;
    write.joint    = 1'b1;
    read           = '0;
    read.address   = address;
    read.data      = old_value;
    read.data_new  = new_value;
    read.resp      = read_resp;
    read.kind      = 3'(READ_JOINT);
    read.joint     = 1'b1;
    write_queue.push_back(write);
    read_queue.push_back(read);
    writes_issued++;
    reads_issued++;
    write_ticket = writes_issued;
    read_ticket  = reads_issued;
    while (writes_done < write_ticket || reads_done < read_ticket) begin
      cycles(1);
    end
  endtask

  function automatic void push_beat(input logic sos, input logic [127:0] data);
    dmrs_item_t item;
    item.kind      = ITEM_BEAT;
    item.sos       = sos;
    item.data      = data;
    item.argument  = '0;
    item.completes = '1;
    dmrs_queue.push_back(item);
  endfunction

  function automatic void push_control(input logic [1:0] kind, input logic [31:0] argument);
    dmrs_item_t item;
    item.kind      = kind;
    item.sos       = 1'b0;
    item.data      = '0;
    item.argument  = argument;
    item.completes = '1;
    dmrs_queue.push_back(item);
  endfunction

  // Core reset: the queue is flushed at E + 3, once the domain is in reset
  task automatic reset_waveform(input int core_length, input int cfg_length, input int offset);
    int core_start;
    int cfg_start;
    int finish;
    core_start = offset < 0 ? -offset : 0;
    cfg_start  = offset < 0 ? 0 : offset;
    finish     = 0;
    if (core_length > 0 && core_start + core_length + 4 > finish) begin
      finish = core_start + core_length + 4;
    end
    if (cfg_length > 0 && cfg_start + 2 * cfg_length + 4 > finish) begin
      finish = cfg_start + 2 * cfg_length + 4;
    end
    for (int step = 0; step <= finish; step++) begin
      if (core_length > 0 && step == core_start) begin
        core_rst_n = 1'b0;
      end
      if (core_length > 0 && step == core_start + core_length) begin
        core_rst_n = 1'b1;
      end
      if (cfg_length > 0 && step == cfg_start) begin
        cfg_rst_n = 1'b0;
      end
      if (cfg_length > 0 && step == cfg_start + 2 * cfg_length) begin
        cfg_rst_n = 1'b1;
      end
      if (core_length > 0 && step == core_start + 4) begin
        dmrs_queue.delete();
        dmrs_drop_present = 1'b1;
        pending.delete();
        foreach (first_pending[n]) begin
          first_pending[n] = -1;
          known[n]         = 1'b0;
        end
      end
      if (step == (core_length > 0 ? core_start + 4 : cfg_start + 1)) begin
        reset_flushed = 1'b1;
      end
      @(negedge core_clk);
    end
    reset_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  initial begin : sequencer
    int           file;
    int           code;
    logic [63:0]  token;
    string        line;
    string        path;
    string        power_up;
    logic [31:0]  address;
    logic [31:0]  data;
    logic [31:0]  data_new;
    logic [31:0]  strobe;
    logic [31:0]  order;
    logic [31:0]  resp;
    logic [31:0]  resp_read;
    logic [127:0] beat;
    logic [511:0] record;
    int           count;
    int           shift;
    int           symbol;
    int           rb;
    int           length_core;
    int           length_cfg;
    int           delay;
    int           offset;
    bit           done;

    foreach (first_pending[n]) begin
      first_pending[n] = -1;
      known[n]         = 1'b0;
    end
    foreach (rsp_valid[n]) begin
      rsp_valid[n] = 1'b0;
    end
    foreach (eq_accept_history[n]) begin
      eq_accept_history[n] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    path = {"tests/cases/", test_name, ".vec"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end

    // Power-up reset at the minimum lengths, both domains together by default
    if (!$value$plusargs("power_up=%s", power_up)) begin
      power_up = "together";
    end
    if (power_up == "together") begin
      core_rst_n = 1'b0;
      cfg_rst_n  = 1'b0;
      cycles(CORE_RESET_MIN);
      core_rst_n = 1'b1;
      cfg_rst_n  = 1'b1;
      cycles(12);
    end else if (power_up == "alone") begin
      // Each reset alone, so the other domain runs from its start state meanwhile
      core_rst_n = 1'b1;
      cfg_rst_n  = 1'b0;
      cycles(CORE_RESET_MIN);
      cfg_rst_n  = 1'b1;
      cycles(12);
      core_rst_n = 1'b0;
      cycles(CORE_RESET_MIN);
      core_rst_n = 1'b1;
      cycles(12);
    end else begin
      $display("BENCH FAIL unknown power_up %s", power_up);
      $finish;
    end

    done = 1'b0;
    while (!done) begin
      code = $fscanf(file, "%s", token);
      if (code != 1) begin
        fail("vector file ends without its end line");
        break;
      end
      case (token)
        "#": begin
          code = $fgets(line, file);
        end
        "L": begin
          code = $fscanf(file, "%d", count);
          watchdog_limit = count;
        end
        "S": begin
          code = $fscanf(file, "%h", data);
          bench_state = data == 0 ? 32'h1 : data;
        end
        "k": begin
          code = $fscanf(file, "%h", data);
          element_state = data;
        end
        "w", "W": begin
          code = $fscanf(file, "%h %h %h %d %d", address, data, strobe, order, resp);
          check_no_queued_start("a register write");
          if (token == "W") begin
            axi_write(address[11:0], data, strobe[3:0], order[1:0], resp[1:0], 1'b0);
            push_control(ITEM_BARRIER, 32'(dmrs_b_handshakes + (writes_issued - writes_done)));
          end else begin
            axi_write(address[11:0], data, strobe[3:0], order[1:0], resp[1:0], 1'b1);
          end
        end
        "r": begin
          code = $fscanf(file, "%h %h %d", address, data, resp);
          axi_read(address[11:0], data, resp[1:0], READ_EXACT);
        end
        "n": begin
          code = $fscanf(file, "%h", address);
          axi_read(address[11:0], 0, 2'b00, READ_RECORDS);
        end
        "b": begin
          code = $fscanf(file, "%h %h %h %h %h %d %d", address, data, strobe, record[31:0],
                         data_new, resp, resp_read);
          check_no_queued_start("a register write");
          axi_read_write(address[11:0], data, strobe[3:0], record[31:0], data_new, resp[1:0],
                         resp_read[1:0]);
        end
        "a": begin
          code = $fscanf(file, "%h %h %h %h %h", address, data, data_new, strobe, order);
          hammer_read          = '0;
          hammer_read.address  = address[11:0];
          hammer_read.data     = data;
          hammer_read.data_new = data_new;
          hammer_read.kind     = 3'(READ_HAMMER);
          hammer_read.hammer   = 1'b1;
          hammer_write         = '0;
          hammer_write.address = strobe[11:0];
          hammer_write.data    = order;
          hammer_write.strobe  = 4'hF;
          hammer_write.hammer  = 1'b1;
          hammer_reset_base    = cfg_reset_count;
          hammer               = 1'b1;
        end
        "A": begin
          hammer = 1'b0;
          cycles(2);
          while (!axi_idle()) begin
            cycles(1);
          end
        end
        "s": begin
          code = $fscanf(file, "%h", data);
          beat        = {xorshift32(bench_state), xorshift32(bench_state),
                         xorshift32(bench_state), xorshift32(bench_state)};
          beat[30:0]  = data[30:0];
          push_beat(1'b1, beat);
        end
        "p": begin
          code = $fscanf(file, "%d %d", count, shift);
          for (int n = 0; n < count; n++) begin
            push_beat(1'b0, generated_element(shift));
          end
        end
        "P": begin
          code = $fscanf(file, "%d %d %d %h", count, shift, rb, data);
          for (int n = 0; n < count; n++) begin
            beat = generated_element(shift);
            beat[32*rb +: 32] = beat[32*rb +: 32] & data;
            push_beat(1'b0, beat);
          end
        end
        "c": begin
          code = $fscanf(file, "%d %h", count, beat);
          for (int n = 0; n < count; n++) begin
            push_beat(1'b0, beat);
          end
        end
        "e": begin
          code = $fscanf(file, "%h", beat);
          push_beat(1'b0, beat);
        end
        "g": begin
          code = $fscanf(file, "%d", count);
          if (count > 0) begin
            push_control(ITEM_GAP, count);
          end
        end
        "x": begin
          code = $fscanf(file, "%d %d %h", symbol, rb, record);
          if (expect_count >= EXPECT_MAX || dmrs_queue.size() == 0) begin
            fail("bench error: expected record without its beat");
          end else begin
            expect_record[expect_count] = record;
            expect_rb[expect_count]     = rb;
            expect_symbol[expect_count] = symbol;
            expect_accept[expect_count] = -1;
            expect_idle[expect_count]   = 1'b0;
            dmrs_queue[dmrs_queue.size()-1].completes = expect_count;
            pending.push_back(expect_count);
            if (first_pending[rb] < 0) begin
              first_pending[rb] = expect_count;
            end
            expect_count++;
          end
        end
        "f": begin
          code = $fscanf(file, "%d", symbol);
          figure_symbol = symbol;
        end
        "y": begin
          wait_dmrs("beats");
        end
        "i": begin
          wait_until_idle("idle");
        end
        "t": begin
          code = $fscanf(file, "%d", count);
          cycles(count);
        end
        "z": begin
          code = $fscanf(file, "%d", count);
          if (accepted_in_flight() < count) begin
            fail($sformatf("scenario expects %0d RBs in flight and finds %0d", count,
                           accepted_in_flight()));
          end
        end
        "v": begin
          if (dmrs_queue.size() == 0) begin
            fail("scenario expects beats of the open symbol still queued and finds none");
          end
        end
        "m": begin
          code = $fscanf(file, "%d", count);
          eq_mode = count;
        end
        "q": begin
          code = $fscanf(file, "%h", address);
          eq_queue.push_back(address[10:0]);
        end
        "Q": begin
          for (int n = 0; n < RB_COUNT * 4; n++) begin
            eq_queue.push_back(11'(n));
          end
          while (!equalizer_idle()) begin
            cycles(1);
          end
        end
        "h": begin
          code = $fscanf(file, "%d %d %d %d", length_core, length_cfg, delay, offset);
          cycles(delay);
          reset_busy    = 1'b1;
          reset_flushed = 1'b0;
          fork
            reset_waveform(length_core, length_cfg, offset);
          join_none
          while (!reset_flushed) begin
            cycles(1);
          end
        end
        "E": begin
          wait_until_idle("end of run");
          done = 1'b1;
        end
        default: begin
          fail($sformatf("vector file has an unknown command %s", token));
          done = 1'b1;
        end
      endcase
    end
    $fclose(file);

    // -------------------------------------------------------------------------
    // Figures and verdict
    // -------------------------------------------------------------------------
    $display("BENCH NOTE %s: %0d records, %0d words compared, %0d undefined, %0d AXI reads",
             test_name, records_seen, words_compared, words_unchecked, axi_reads_checked);
    $display("BENCH NOTE %s: worst latency %0d cycles, %0d with equalizer reads", test_name,
             worst_latency, worst_contended);
    if (idle_records > 0) begin
      $display("BENCH NOTE %s: %0d RBs from an idle block, latency %0d to %0d cycles", test_name,
               idle_records, best_idle_latency, worst_idle_latency);
    end
    $display("BENCH NOTE %s: dmrs_ready low %0d cycles, eq_req_ready low %0d cycles", test_name,
             dmrs_ready_lows, eq_ready_drops);
    if (figure_symbol >= 0) begin
      if (figure_records != RB_COUNT) begin
        fail($sformatf("measured symbol gave %0d records, not %0d", figure_records, RB_COUNT));
      end else begin
        count = int'((figure_last - figure_first + RB_LAST - 1) / RB_LAST);
        $display("FIGURE rb_cycles %0d", count);
        if (count > RB_CYCLES_LIMIT) begin
          fail($sformatf("rb_cycles %0d is above %0d", count, RB_CYCLES_LIMIT));
        end
      end
    end
    if (test_name == "latency") begin
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
