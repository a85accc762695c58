// -----------------------------------------------------------------------------
// cfg_regs.sv
// AXI4-Lite configuration and status registers
// -----------------------------------------------------------------------------
module cfg_regs
  import lielupe_pkg::*;
(
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          cfg_early_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,

  // AXI4-Lite slave; address bits 1:0 and data bytes 2 and 3 hold no field
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // Configuration levels and status events
  output cfg_t          cfg,
  input  status_event_t status_event
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0] INDEX_CTRL        = 10'h000;
  localparam logic [9:0] INDEX_NUM_RB      = 10'h001;
  localparam logic [9:0] INDEX_PORT_MASK   = 10'h002;
  localparam logic [9:0] INDEX_FORGET      = 10'h003;
  localparam logic [9:0] INDEX_DIAG_LOAD   = 10'h004;
  localparam logic [9:0] INDEX_SHRINK      = 10'h005;
  localparam logic [9:0] INDEX_OUT_SCALE   = 10'h006;
  localparam logic [9:0] INDEX_SYMBOLS     = 10'h040;
  localparam logic [9:0] INDEX_RECORDS     = 10'h041;
  localparam logic [9:0] INDEX_ABORTS      = 10'h042;
  localparam logic [9:0] INDEX_ORPHANS     = 10'h043;
  localparam logic [9:0] INDEX_BAD_ADDR    = 10'h044;
  localparam logic [9:0] INDEX_SATURATIONS = 10'h045;

  localparam logic [1:0] RESP_OKAY         = 2'b00;
  localparam logic [1:0] RESP_SLVERR       = 2'b10;

  localparam cfg_t       CFG_RESET         = '{
    enable:       1'b1,
    clear:        1'b0,
    num_rb:       9'd273,
    port_mask:    4'hF,
    forget_shift: 4'd3,
    diag_load:    16'h0040,
    shrink_shift: 4'd4,
    out_shift:    4'd0
  };

  // ---------------------------------------------------------------------------
  // Status counters (core_clk)
  // ---------------------------------------------------------------------------
  logic [31:0] symbols_count;
  logic [31:0] records_count;
  logic [31:0] aborts_count;
  logic [31:0] orphans_count;
  logic [31:0] bad_addr_count;
  logic [31:0] saturations_count;
  logic [1:0]  saturation_events;

  assign saturation_events = 2'(status_event.front_saturation) + 2'(status_event.solve_saturation);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      symbols_count     <= '0;
      records_count     <= '0;
      aborts_count      <= '0;
      orphans_count     <= '0;
      bad_addr_count    <= '0;
      saturations_count <= '0;
    end else begin
      symbols_count     <= symbols_count + 32'(status_event.symbol_done);
      records_count     <= records_count + 32'(status_event.record_done);
      aborts_count      <= aborts_count + 32'(status_event.symbol_abort);
      orphans_count     <= orphans_count + 32'(status_event.orphan_element);
      bad_addr_count    <= bad_addr_count + 32'(status_event.bad_eq_addr);
      saturations_count <= saturations_count + 32'(saturation_events);
    end
  end

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------
  logic        aw_handshake;
  logic        w_handshake;
  logic        aw_full;
  logic        w_full;
  logic [9:0]  write_index;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [15:0] write_current;
  logic        write_commit;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake  = s_axi_wvalid && s_axi_wready;
  assign write_commit = aw_full && w_full;

  always_ff @(posedge cfg_clk) begin
    if (aw_handshake) begin
      write_index <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (w_handshake) begin
      write_data   <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  // Channel state
  always_comb begin
    if (!cfg_rst_n) begin
      aw_full_next = 1'b0;
      w_full_next  = 1'b0;
      bvalid_next  = 1'b0;
    end else begin
      aw_full_next = !write_commit && (aw_full || aw_handshake);
      w_full_next  = !write_commit && (w_full || w_handshake);
      bvalid_next  = write_commit || (s_axi_bvalid && !s_axi_bready);
    end
  end

  // Valid and ready outputs all take the early reset, so the port is quiet in
  // every cycle of the domain reset and an unanswered transfer gets no response.
  always_ff @(posedge cfg_clk) begin
    aw_full       <= aw_full_next;
    w_full        <= w_full_next;
    s_axi_bvalid  <= cfg_early_rst_n && bvalid_next;
    s_axi_awready <= cfg_early_rst_n && !aw_full_next && !bvalid_next;
    s_axi_wready  <= cfg_early_rst_n && !w_full_next && !bvalid_next;
  end

  // Register update
  cfg_t        cfg_next;
  logic [1:0]  write_response;
  logic [15:0] write_mask;
  logic [15:0] merged_low;
  logic        num_rb_legal;

  // Fields lie in bytes 0 and 1, so only strobes 0 and 1 matter
  assign write_mask   = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign merged_low   = (write_data & write_mask) | (write_current & ~write_mask);
  assign num_rb_legal = (merged_low[8:0] != 9'd0) && (merged_low[8:0] <= 9'(NUM_RB_MAX));

  always_comb begin
    case (write_index)
      INDEX_CTRL:      write_current = {14'd0, cfg.clear, cfg.enable};
      INDEX_NUM_RB:    write_current = {7'd0, cfg.num_rb};
      INDEX_PORT_MASK: write_current = {12'd0, cfg.port_mask};
      INDEX_FORGET:    write_current = {12'd0, cfg.forget_shift};
      INDEX_DIAG_LOAD: write_current = cfg.diag_load;
      INDEX_SHRINK:    write_current = {12'd0, cfg.shrink_shift};
      INDEX_OUT_SCALE: write_current = {12'd0, cfg.out_shift};
      default:         write_current = '0;
    endcase
  end

  always_comb begin
    cfg_next       = cfg;
    write_response = RESP_OKAY;
    case (write_index)
      INDEX_CTRL: begin
        cfg_next.enable = merged_low[0];
        cfg_next.clear  = merged_low[1];
      end
      INDEX_NUM_RB: begin
        if (num_rb_legal) begin
          cfg_next.num_rb = merged_low[8:0];
        end else begin
          write_response = RESP_SLVERR;
        end
      end
      INDEX_PORT_MASK: begin
        cfg_next.port_mask = merged_low[3:0];
      end
      INDEX_FORGET: begin
        cfg_next.forget_shift = merged_low[3:0];
      end
      INDEX_DIAG_LOAD: begin
        cfg_next.diag_load = merged_low;
      end
      INDEX_SHRINK: begin
        cfg_next.shrink_shift = merged_low[3:0];
      end
      INDEX_OUT_SCALE: begin
        cfg_next.out_shift = merged_low[3:0];
      end
      default: begin
        write_response = RESP_SLVERR;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg         <= CFG_RESET;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_commit) begin
      cfg         <= cfg_next;
      s_axi_bresp <= write_response;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  logic        ar_handshake;
  logic        ar_full;
  logic [9:0]  read_index;
  logic        ar_full_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  assign ar_handshake = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge cfg_clk) begin
    if (ar_handshake) begin
      read_index <= s_axi_araddr[11:2];
    end
  end

  always_comb begin
    if (!cfg_rst_n) begin
      ar_full_next = 1'b0;
      rvalid_next  = 1'b0;
    end else begin
      ar_full_next = ar_handshake;
      rvalid_next  = ar_full || (s_axi_rvalid && !s_axi_rready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    ar_full       <= ar_full_next;
    s_axi_rvalid  <= cfg_early_rst_n && rvalid_next;
    s_axi_arready <= cfg_early_rst_n && !ar_full_next && !rvalid_next;
  end

  // Counters are core_clk registers read on the cfg_clk edge that is aligned
  // with a core_clk edge, a plain synchronous path of one core_clk period.
  always_comb begin
    read_value    = '0;
    read_response = RESP_OKAY;
    case (read_index)
      INDEX_CTRL:        read_value = {30'd0, cfg.clear, cfg.enable};
      INDEX_NUM_RB:      read_value = {23'd0, cfg.num_rb};
      INDEX_PORT_MASK:   read_value = {28'd0, cfg.port_mask};
      INDEX_FORGET:      read_value = {28'd0, cfg.forget_shift};
      INDEX_DIAG_LOAD:   read_value = {16'd0, cfg.diag_load};
      INDEX_SHRINK:      read_value = {28'd0, cfg.shrink_shift};
      INDEX_OUT_SCALE:   read_value = {28'd0, cfg.out_shift};
      INDEX_SYMBOLS:     read_value = symbols_count;
      INDEX_RECORDS:     read_value = records_count;
      INDEX_ABORTS:      read_value = aborts_count;
      INDEX_ORPHANS:     read_value = orphans_count;
      INDEX_BAD_ADDR:    read_value = bad_addr_count;
      INDEX_SATURATIONS: read_value = saturations_count;
      default:           read_response = RESP_SLVERR;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (ar_full) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_response;
    end
  end

endmodule
