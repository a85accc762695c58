// -----------------------------------------------------------------------------
// weight_buffer.sv
// Record storage and equalizer read port
// -----------------------------------------------------------------------------
module weight_buffer
  import lielupe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               early_rst_n,
  input  logic                               scan_en,

  // Records from the solve engine
  input  logic                               record_valid,
  input  logic [8:0]                         record_rb,
  input  logic [RECORD_BITS-1:0]             record_data,

  // Equalizer port
  input  logic                               eq_req_valid,
  output logic                               eq_req_ready,
  input  logic [10:0]                        eq_req_addr,
  output logic                               eq_rsp_valid,
  output logic [WORD_BITS-1:0]               eq_rsp_data,
  output logic                               eq_rec_valid,
  output logic [8:0]                         eq_rec_rb,

  // Weight SRAMs
  output logic [WEIGHT_SRAMS-1:0]            sram_ce,
  output logic [WEIGHT_SRAMS-1:0]            sram_we,
  output logic [WEIGHT_SRAMS-1:0][7:0]       sram_addr,
  output logic [WEIGHT_SRAMS-1:0][WORD_BITS-1:0] sram_wdata,
  input  logic [WEIGHT_SRAMS-1:0][WORD_BITS-1:0] sram_rdata,
  output logic [WEIGHT_SRAMS-1:0]            sram_write_load,

  // Status events
  output logic                               bad_addr,
  output logic                               record_done
);

  localparam int WRITE_WAIT_LIMIT = 4;
  localparam int READ_STAGES      = 3;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  logic                    accept;
  logic [8:0]              request_rb;
  logic [2:0]              request_sram;
  logic                    request_bad;
  logic [WEIGHT_SRAMS-1:0] read_select;

  assign accept       = eq_req_valid && eq_req_ready;
  assign request_rb   = eq_req_addr[10:2];
  assign request_sram = eq_req_addr[10:8];
  assign request_bad  = request_rb > 9'(NUM_RB_MAX - 1);

  // One-hot SRAM select, empty for a bad address
  always_comb begin
    for (int index = 0; index < WEIGHT_SRAMS; index++) begin
      read_select[index] = accept && !request_bad && (request_sram == 3'(index));
    end
  end

  // ---------------------------------------------------------------------------
  // Record capture and word writes
  // ---------------------------------------------------------------------------
  logic [RECORD_BITS-1:0]  record_hold;
  logic                    write_pending;
  logic [8:0]              write_rb;
  logic [1:0]              write_word;
  logic [2:0]              write_wait;
  logic [10:0]             write_address;
  logic [WEIGHT_SRAMS-1:0] write_select;
  logic                    write_blocked;
  logic                    write_go;
  logic                    write_last;
  logic [WORD_BITS-1:0]    write_data;

  assign write_address = {write_rb, write_word};
  assign write_blocked = write_pending && (|(read_select & write_select));
  assign write_go      = write_pending && !write_blocked;
  assign write_last    = write_go && (write_word == 2'd3);
  assign write_data    = record_hold[write_word*WORD_BITS +: WORD_BITS];

  always_comb begin
    for (int index = 0; index < WEIGHT_SRAMS; index++) begin
      write_select[index] = (write_address[10:8] == 3'(index));
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_hold <= record_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_rb      <= '0;
      write_word    <= '0;
      write_wait    <= '0;
    end else if (record_valid) begin
      write_pending <= 1'b1;
      write_rb      <= record_rb;
      write_word    <= '0;
      write_wait    <= '0;
    end else if (write_go) begin
      write_pending <= !write_last;
      write_word    <= write_word + 2'd1;
      write_wait    <= '0;
    end else if (write_blocked) begin
      write_wait    <= write_wait + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM requests
  // ---------------------------------------------------------------------------
  // The requests are not registered here, because the wrapper registers them
  // beside the macro and the fixed four-cycle read latency leaves no cycle.
  always_comb begin
    for (int index = 0; index < WEIGHT_SRAMS; index++) begin
      sram_ce[index]    = read_select[index] || (write_go && write_select[index]);
      sram_we[index]    = !read_select[index];
      sram_addr[index]  = read_select[index] ? eq_req_addr[7:0] : write_address[7:0];
      sram_wdata[index] = write_data;
    end
  end

  // The write data gates open on a pending word of their SRAM, which comes
  // from registers and covers every write the equalizer lets through.
  always_comb begin
    for (int index = 0; index < WEIGHT_SRAMS; index++) begin
      sram_write_load[index] = write_pending && write_select[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Request ready
  // ---------------------------------------------------------------------------
  // A write blocked for its fourth cycle takes the next cycle from the
  // equalizer, so every word is written within five cycles of becoming pending.
  logic write_starved;

  assign write_starved = write_blocked && (write_wait == 3'(WRITE_WAIT_LIMIT - 1));

  always_ff @(posedge clk) begin
    eq_req_ready <= early_rst_n && !write_starved;
  end

  // ---------------------------------------------------------------------------
  // Read response pipeline
  // ---------------------------------------------------------------------------
  // No reset here, so that a read accepted just before a reset is still
  // answered. The pipeline fills with idle cycles while eq_req_ready is low.
  logic [READ_STAGES-1:0]                  read_valid;
  logic [READ_STAGES-1:0][WEIGHT_SRAMS-1:0] read_sram;
  logic [WORD_BITS-1:0]                    read_data;

  always_ff @(posedge clk) begin
    read_valid[0] <= accept;
    read_sram[0]  <= read_select;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      read_valid[stage] <= read_valid[stage-1];
      read_sram[stage]  <= read_sram[stage-1];
    end
  end

  // Bad addresses select no SRAM and read as zero
  always_comb begin
    read_data = '0;
    for (int index = 0; index < WEIGHT_SRAMS; index++) begin
      read_data = read_data | (sram_rdata[index] & {WORD_BITS{read_sram[READ_STAGES-1][index]}});
    end
  end

  always_ff @(posedge clk) begin
    eq_rsp_valid <= read_valid[READ_STAGES-1];
    eq_rsp_data  <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Record strobe and status
  // ---------------------------------------------------------------------------
  // The strobe is gated with the early reset, so that it is low in every
  // cycle in which eq_req_ready is held low by a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_rec_valid <= 1'b0;
      eq_rec_rb    <= '0;
      bad_addr     <= 1'b0;
    end else begin
      eq_rec_valid <= early_rst_n && write_last;
      bad_addr     <= accept && request_bad;
      if (write_last) begin
        eq_rec_rb <= write_rb;
      end
    end
  end

  assign record_done = eq_rec_valid;

endmodule
