// -----------------------------------------------------------------------------
// axi_reset_monitor.sv
// AXI4-Lite protocol monitor across a port reset
// -----------------------------------------------------------------------------
module axi_reset_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic late_master,
  input  logic awvalid,
  input  logic awready,
  input  logic wvalid,
  input  logic wready,
  input  logic bvalid,
  input  logic bready,
  input  logic arvalid,
  input  logic arready,
  input  logic rvalid,
  input  logic rready
);

  // ---------------------------------------------------------------------------
  // Rule kinds
  // ---------------------------------------------------------------------------
  localparam int KIND_BVALID       = 0;
  localparam int KIND_RVALID       = 1;
  localparam int KIND_B_HANDSHAKE  = 2;
  localparam int KIND_R_HANDSHAKE  = 3;
  localparam int KIND_AW_HANDSHAKE = 4;
  localparam int KIND_W_HANDSHAKE  = 5;
  localparam int KIND_AR_HANDSHAKE = 6;
  localparam int KIND_AWREADY_HIGH = 7;
  localparam int KIND_WREADY_HIGH  = 8;
  localparam int KIND_ARREADY_HIGH = 9;
  localparam int KIND_AWREADY_LOW  = 10;
  localparam int KIND_WREADY_LOW   = 11;
  localparam int KIND_ARREADY_LOW  = 12;
  localparam int KIND_B_LOST       = 13;
  localparam int KIND_R_LOST       = 14;
  localparam int KIND_AWVALID      = 15;
  localparam int KIND_WVALID       = 16;
  localparam int KIND_ARVALID      = 17;
  localparam int KINDS             = 18;
  localparam int EVENTS            = 16;

  string kind_text [KINDS] = '{
    "bvalid high while cfg_rst_n is low",
    "rvalid high while cfg_rst_n is low",
    "B handshake while cfg_rst_n is low",
    "R handshake while cfg_rst_n is low",
    "AW handshake",
    "W handshake",
    "AR handshake",
    "awready high from E+3 to R+2",
    "wready high from E+3 to R+2",
    "arready high from E+3 to R+2",
    "awready not high at R+3",
    "wready not high at R+3",
    "arready not high at R+3",
    "bvalid high after R with no write accepted since R",
    "rvalid high after R with no read accepted since R",
    "awvalid high while cfg_rst_n is low (master)",
    "wvalid high while cfg_rst_n is low (master)",
    "arvalid high while cfg_rst_n is low (master)"
  };

  // The handshake window opens at E+3 for a late master and at E+1 otherwise
  function automatic string rule_text(input int kind, input bit late);
    if (kind >= KIND_AW_HANDSHAKE && kind <= KIND_AR_HANDSHAKE) begin
      return $sformatf("%s from E+%0d to R+2", kind_text[kind], late ? 3 : 1);
    end
    return kind_text[kind];
  endfunction

  // ---------------------------------------------------------------------------
  // Sampled values
  // ---------------------------------------------------------------------------
  // Unknown counts as high, so that a four-state run cannot hide a fault, and
  // a ready must be exactly 1 to count as high at R+3.
  logic [KINDS-1:0] seen;

  always_comb begin
    seen[KIND_BVALID]       = bvalid !== 1'b0;
    seen[KIND_RVALID]       = rvalid !== 1'b0;
    seen[KIND_B_HANDSHAKE]  = (bvalid && bready) !== 1'b0;
    seen[KIND_R_HANDSHAKE]  = (rvalid && rready) !== 1'b0;
    seen[KIND_AW_HANDSHAKE] = (awvalid && awready) !== 1'b0;
    seen[KIND_W_HANDSHAKE]  = (wvalid && wready) !== 1'b0;
    seen[KIND_AR_HANDSHAKE] = (arvalid && arready) !== 1'b0;
    seen[KIND_AWREADY_HIGH] = awready !== 1'b0;
    seen[KIND_WREADY_HIGH]  = wready !== 1'b0;
    seen[KIND_ARREADY_HIGH] = arready !== 1'b0;
    seen[KIND_AWREADY_LOW]  = awready !== 1'b1;
    seen[KIND_WREADY_LOW]   = wready !== 1'b1;
    seen[KIND_ARREADY_LOW]  = arready !== 1'b1;
    seen[KIND_B_LOST]       = bvalid !== 1'b0;
    seen[KIND_R_LOST]       = rvalid !== 1'b0;
    seen[KIND_AWVALID]      = awvalid !== 1'b0;
    seen[KIND_WVALID]       = wvalid !== 1'b0;
    seen[KIND_ARVALID]      = arvalid !== 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Reset events
  // ---------------------------------------------------------------------------
  // Edge E is the first edge that samples rst_n low and R the first that
  // samples it high again. The cycle that ends at R still began in reset, so
  // the valid rule holds from E+1 to R. The power-on reset is not checked,
  // because every register starts unknown.
  longint edge_count = 0;
  bit     armed      = 1'b0;
  bit     in_reset   = 1'b0;
  int     events     = 0;

  longint reset_edge     [EVENTS];
  longint release_edge   [EVENTS];
  bit     late           [EVENTS];
  bit     write_pending  [EVENTS];
  bit     read_pending   [EVENTS];
  bit     [1:0] early_handshakes [EVENTS];
  string  found          [EVENTS][KINDS];
  string  noted          [EVENTS][KINDS];

  // Responses left untaken at the edge before E are pending at the fall
  bit previous_write_pending = 1'b0;
  bit previous_read_pending  = 1'b0;

  // Transfers accepted after R
  int aw_count = 0;
  int w_count  = 0;
  int b_count  = 0;
  int ar_count = 0;
  int r_count  = 0;

  // Windows of the current event at this edge
  int     current;
  longint since_fall;
  longint since_release;
  bit     released;
  bit     valid_window;
  bit     handshake_window;
  bit     early_window;
  bit     ready_window;
  bit     ready_edge;
  bit     after_release;
  string  label;

  function automatic void fault(input int kind);
    if (kind >= KIND_AWVALID && late[current]) begin
      $display("axi_reset_monitor: reset %0d, edge %s: %s, premise of the late master",
               current + 1, label, rule_text(kind, late[current]));
      noted[current][kind] = {noted[current][kind], " ", label};
    end else begin
      $display("axi_reset_monitor: reset %0d, edge %s: %s", current + 1, label,
               rule_text(kind, late[current]));
      found[current][kind] = {found[current][kind], " ", label};
    end
  endfunction

  always @(posedge clk) begin

    // Windows
    valid_window     = 1'b0;
    handshake_window = 1'b0;
    early_window     = 1'b0;
    ready_window     = 1'b0;
    ready_edge       = 1'b0;
    after_release    = 1'b0;
    if (events > 0) begin
      current          = events - 1;
      since_fall       = edge_count - reset_edge[current];
      released         = release_edge[current] >= 0;
      since_release    = edge_count - release_edge[current];
      valid_window     = since_fall >= 1 && (!released || since_release <= 0);
      handshake_window = since_fall >= (late[current] ? 3 : 1) && (!released || since_release <= 2);
      early_window     = late[current] && since_fall >= 1 && since_fall <= 2 && !released;
      ready_window     = since_fall >= 3 && (!released || since_release <= 2);
      ready_edge       = released && since_release == 3;
      after_release    = released && since_release >= 1;
      label            = after_release ? $sformatf("R+%0d", since_release)
                                       : $sformatf("E+%0d", since_fall);
    end

    // Quiet port from E+1 to R
    if (valid_window) begin
      for (int kind = KIND_BVALID; kind <= KIND_R_HANDSHAKE; kind++) begin
        if (seen[kind]) begin
          fault(kind);
        end
      end
      for (int kind = KIND_AWVALID; kind <= KIND_ARVALID; kind++) begin
        if (seen[kind]) begin
          fault(kind);
        end
      end
    end

    // Transfers taken by the logic in reset
    for (int kind = KIND_AW_HANDSHAKE; kind <= KIND_AR_HANDSHAKE; kind++) begin
      if (handshake_window && seen[kind]) begin
        fault(kind);
      end
      if (early_window && seen[kind]) begin
        $display("axi_reset_monitor: reset %0d, edge %s: %s, allowed for a late master",
                 current + 1, label, kind_text[kind]);
        noted[current][kind] = {noted[current][kind], " ", label};
        early_handshakes[current][since_fall - 1] = 1'b1;
      end
    end

    // Readies low from E+3 to R+2 and high at R+3
    for (int kind = KIND_AWREADY_HIGH; kind <= KIND_ARREADY_HIGH; kind++) begin
      if (ready_window && seen[kind]) begin
        fault(kind);
      end
    end
    for (int kind = KIND_AWREADY_LOW; kind <= KIND_ARREADY_LOW; kind++) begin
      if (ready_edge && seen[kind]) begin
        fault(kind);
      end
    end

    // No response after R without a transfer accepted after R
    // A response already counted as a fault does not use up a transfer, so
    // one stale response gives one fault.
    if (after_release) begin
      if (seen[KIND_B_LOST] && (aw_count < w_count ? aw_count : w_count) <= b_count) begin
        fault(KIND_B_LOST);
      end else begin
        b_count += int'((bvalid && bready) === 1'b1);
      end
      if (seen[KIND_R_LOST] && ar_count <= r_count) begin
        fault(KIND_R_LOST);
      end else begin
        r_count += int'((rvalid && rready) === 1'b1);
      end
      aw_count += int'((awvalid && awready) === 1'b1);
      w_count  += int'((wvalid && wready) === 1'b1);
      ar_count += int'((arvalid && arready) === 1'b1);
    end

    // Reset edges
    if (rst_n !== 1'b1 && !in_reset) begin
      if (armed) begin
        if (events == EVENTS) begin
          $fatal(1, "axi_reset_monitor: more than %0d reset events", EVENTS);
        end
        reset_edge[events]       = edge_count;
        release_edge[events]     = -1;
        late[events]             = late_master === 1'b1;
        write_pending[events]    = previous_write_pending;
        read_pending[events]     = previous_read_pending;
        early_handshakes[events] = 2'b00;
        events++;
        if (late[events - 1]) begin
          $display("axi_reset_monitor: reset %0d, edge E is cfg_clk edge %0d, late master",
                   events, edge_count);
        end else begin
          $display("axi_reset_monitor: reset %0d, edge E is cfg_clk edge %0d", events, edge_count);
        end
      end
      in_reset = 1'b1;
    end else if (rst_n === 1'b1 && in_reset) begin
      if (armed) begin
        release_edge[events - 1] = edge_count;
        $display("axi_reset_monitor: reset %0d, edge R is E+%0d", events,
                 edge_count - reset_edge[events - 1]);
      end
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      armed    = 1'b1;
      in_reset = 1'b0;
    end

    previous_write_pending = bvalid === 1'b1 && bready !== 1'b1;
    previous_read_pending  = rvalid === 1'b1 && rready !== 1'b1;
    edge_count++;
  end

  // ---------------------------------------------------------------------------
  // Queries of the testbench
  // ---------------------------------------------------------------------------
  function automatic int reset_count();
    return events;
  endfunction

  // Edges from E to R, or -1 while the reset lasts
  function automatic longint reset_length(input int index);
    if (release_edge[index] < 0) begin
      return -1;
    end
    return release_edge[index] - reset_edge[index];
  endfunction

  function automatic bit write_pending_at_fall(input int index);
    return write_pending[index];
  endfunction

  function automatic bit read_pending_at_fall(input int index);
    return read_pending[index];
  endfunction

  // Bit 0 for a handshake at E+1, bit 1 for one at E+2
  function automatic bit [1:0] early_handshake_edges(input int index);
    return early_handshakes[index];
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // A run without a checked reset, or one that ends before edge R+3 of a
  // reset, has not run every rule and fails.
  function automatic int report();
    int failures;

    failures = 0;
    if (events == 0) begin
      $display("FAIL axi_reset_monitor: no reset after the power-on reset was seen");
      failures++;
    end
    for (int index = 0; index < events; index++) begin
      if (release_edge[index] < 0 || edge_count <= release_edge[index] + 3) begin
        $display("FAIL axi_reset_monitor: reset %0d: run ended before edge R+3", index + 1);
        failures++;
      end
      for (int kind = 0; kind < KINDS; kind++) begin
        if (found[index][kind] != "") begin
          $display("FAIL axi_reset_monitor: reset %0d: %s, at edges%s", index + 1,
                   rule_text(kind, late[index]), found[index][kind]);
          failures++;
        end
      end
      for (int kind = 0; kind < KINDS; kind++) begin
        if (noted[index][kind] != "" && kind >= KIND_AWVALID) begin
          $display("NOTE axi_reset_monitor: reset %0d: %s, at edges%s, premise of the late master",
                   index + 1, kind_text[kind], noted[index][kind]);
        end else if (noted[index][kind] != "") begin
          $display("NOTE axi_reset_monitor: reset %0d: %s at E+1 or E+2, at edges%s, allowed for a late master",
                   index + 1, kind_text[kind], noted[index][kind]);
        end
      end
    end
    if (failures == 0 && events == 1) begin
      $display("axi_reset_monitor: PASS, 1 reset, no fault of the slave");
    end else if (failures == 0) begin
      $display("axi_reset_monitor: PASS, %0d resets, no fault of the slave", events);
    end
    return failures;
  endfunction

endmodule
