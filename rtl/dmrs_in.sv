// -----------------------------------------------------------------------------
// dmrs_in.sv
// DMRS port register, symbol control and input throttle
// -----------------------------------------------------------------------------
module dmrs_in
  import lielupe_pkg::*;
#(
  parameter int UNREAD_LIMIT = 14
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,
  input  logic         scan_en,

  // DMRS port
  input  logic         dmrs_valid,
  output logic         dmrs_ready,
  input  logic         dmrs_sos,
  input  logic [127:0] dmrs_data,

  // Configuration levels
  input  cfg_t         cfg,

  // Ring entries in use in the next cycle
  input  logic [4:0]   buffered_next,

  // Element stream to the LS unit
  output logic         element_valid,
  output logic [127:0] element_data,
  output logic [3:0]   element_index,
  output logic [8:0]   element_rb,
  output logic         abort,

  // Symbol settings carried with every RB
  output logic [3:0]   symbol_port_mask,
  output logic [3:0]   symbol_forget_shift,
  output logic [15:0]  symbol_diag_load,
  output logic [3:0]   symbol_shrink_shift,
  output logic [3:0]   symbol_out_shift,
  output logic         symbol_restart,

  // Gold sequence control
  output logic         gold_seed,
  output logic [30:0]  gold_c_init,
  output logic         gold_next_pair,
  output logic         gold_advance,

  // Status events
  output logic         symbol_done,
  output logic         symbol_abort,
  output logic         orphan_element
);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic         accept;
  logic         port_valid;
  logic         port_sos;
  logic [127:0] port_data;
  cfg_t         port_cfg;

  assign accept = dmrs_valid && dmrs_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  logic port_clock;
  logic cfg_clock;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_sos  <= dmrs_sos;
    port_data <= dmrs_data;
  end

  // The configuration is copied in the cycle that accepts the start-of-symbol
  // beat, so a register write in any later cycle belongs to the next symbol.
  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (accept && dmrs_sos),
    .scan_en   (scan_en),
    .gated_clk (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    port_cfg <= cfg;
  end

  // ---------------------------------------------------------------------------
  // Symbol state
  // ---------------------------------------------------------------------------
  logic       symbol_open;
  logic       symbol_discard;
  logic [8:0] symbol_num_rb;
  logic [8:0] rb_count;
  logic [3:0] element_count;
  logic       restart_pending;
  logic [8:0] num_rb_in_use;

  logic       port_start;
  logic       port_element;
  logic       last_of_rb;
  logic       last_of_symbol;
  logic       restart_decision;

  assign port_start       = port_valid && port_sos;
  assign port_element     = port_valid && !port_sos;
  assign last_of_rb       = element_count == 4'd11;
  assign last_of_symbol   = last_of_rb && (rb_count == symbol_num_rb - 9'd1);
  assign restart_decision = port_cfg.clear || restart_pending || (port_cfg.num_rb != num_rb_in_use);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open     <= 1'b0;
      symbol_discard  <= 1'b0;
      symbol_num_rb   <= 9'd0;
      rb_count        <= 9'd0;
      element_count   <= 4'd0;
      restart_pending <= 1'b1;
      num_rb_in_use   <= 9'd0;
    end else if (port_start) begin
      symbol_open    <= 1'b1;
      symbol_discard <= !port_cfg.enable;
      symbol_num_rb  <= port_cfg.num_rb;
      rb_count       <= 9'd0;
      element_count  <= 4'd0;
      if (port_cfg.enable) begin
        restart_pending <= restart_decision;
        num_rb_in_use   <= port_cfg.num_rb;
      end
    end else if (port_element && symbol_open) begin
      if (last_of_rb) begin
        element_count <= 4'd0;
        rb_count      <= rb_count + 9'd1;
      end else begin
        element_count <= element_count + 4'd1;
      end
      if (last_of_symbol) begin
        symbol_open <= 1'b0;
        if (!symbol_discard) begin
          restart_pending <= 1'b0;
        end
      end
    end
  end

  // Settings of an enabled symbol
  always_ff @(posedge clk) begin
    if (port_start && port_cfg.enable) begin
      symbol_port_mask    <= port_cfg.port_mask;
      symbol_forget_shift <= port_cfg.forget_shift;
      symbol_diag_load    <= port_cfg.diag_load;
      symbol_shrink_shift <= port_cfg.shrink_shift;
      symbol_out_shift    <= port_cfg.out_shift;
      symbol_restart      <= restart_decision;
    end
  end

  // ---------------------------------------------------------------------------
  // Element stream and Gold control
  // ---------------------------------------------------------------------------
  assign element_valid = port_element && symbol_open && !symbol_discard;
  assign element_data  = port_data;
  assign element_index = element_count;
  assign element_rb    = rb_count;
  assign abort         = port_start && symbol_open && !symbol_discard;

  assign gold_seed      = port_start && port_cfg.enable;
  assign gold_c_init    = port_data[30:0];
  assign gold_next_pair = element_valid && element_count[0];
  assign gold_advance   = element_valid && last_of_rb;

  // ---------------------------------------------------------------------------
  // Status events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done    <= 1'b0;
      symbol_abort   <= 1'b0;
      orphan_element <= 1'b0;
    end else begin
      symbol_done    <= element_valid && last_of_symbol;
      symbol_abort   <= abort;
      orphan_element <= port_element && !symbol_open;
    end
  end

  // ---------------------------------------------------------------------------
  // Input throttle
  // ---------------------------------------------------------------------------
  // Accepted but unread elements, counted in the port register, the LS unit's
  // input register and the ring, stay at or below UNREAD_LIMIT. The count of
  // the next cycle takes the beat accepted now as a late select.
  logic [4:0] unread_base;
  logic       ready_without_beat;
  logic       ready_with_beat;
  logic       ready_next;

  assign unread_base        = buffered_next + {4'd0, element_valid};
  assign ready_without_beat = unread_base < 5'(UNREAD_LIMIT);
  assign ready_with_beat    = unread_base < 5'(UNREAD_LIMIT - 1);
  assign ready_next         = (accept && !dmrs_sos) ? ready_with_beat : ready_without_beat;

  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      dmrs_ready <= 1'b0;
    end else if (!rst_n) begin
      dmrs_ready <= 1'b1;
    end else begin
      dmrs_ready <= ready_next;
    end
  end

endmodule
