// -----------------------------------------------------------------------------
// access_count.sv
// SRAM access counts of one testbench run
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module access_count;

  localparam int TRACK_SRAMS  = 3;
  localparam int WEIGHT_SRAMS = 5;

  lielupe_ce_tb bench ();

  // ---------------------------------------------------------------------------
  // Cycles and records
  // ---------------------------------------------------------------------------
  longint cycles  = 0;
  longint records = 0;

  always @(posedge bench.core_clk) begin
    cycles <= cycles + 1;
    if (bench.eq_rec_valid === 1'b1) begin
      records <= records + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Accesses at the macro pins
  // ---------------------------------------------------------------------------
  // The macro samples the wrapper's ce_q and we_q at the same edge, so the
  // values read here in the active region are the ones it sees.
  longint track_reads   [TRACK_SRAMS];
  longint track_writes  [TRACK_SRAMS];
  longint weight_reads  [WEIGHT_SRAMS];
  longint weight_writes [WEIGHT_SRAMS];

  for (genvar index = 0; index < TRACK_SRAMS; index++) begin : g_track
    initial begin
      track_reads[index]  = 0;
      track_writes[index] = 0;
    end

    always @(posedge bench.core_clk) begin
      if (bench.dut.u_track_sram[index].u_sram.ce_q === 1'b1) begin
        if (bench.dut.u_track_sram[index].u_sram.we_q === 1'b1) begin
          track_writes[index] <= track_writes[index] + 1;
        end else begin
          track_reads[index] <= track_reads[index] + 1;
        end
      end
    end
  end

  for (genvar index = 0; index < WEIGHT_SRAMS; index++) begin : g_weight
    initial begin
      weight_reads[index]  = 0;
      weight_writes[index] = 0;
    end

    always @(posedge bench.core_clk) begin
      if (bench.dut.u_weight_sram[index].u_sram.ce_q === 1'b1) begin
        if (bench.dut.u_weight_sram[index].u_sram.we_q === 1'b1) begin
          weight_writes[index] <= weight_writes[index] + 1;
        end else begin
          weight_reads[index] <= weight_reads[index] + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Totals
  // ---------------------------------------------------------------------------
  // Lines start with ACCESS so that scripts/power_breakdown.py can read them.
  final begin
    $display("ACCESS cycles %0d", cycles);
    $display("ACCESS records %0d", records);
    for (int index = 0; index < TRACK_SRAMS; index++) begin
      $display("ACCESS u_track_sram[%0d] %0d %0d", index, track_reads[index], track_writes[index]);
    end
    for (int index = 0; index < WEIGHT_SRAMS; index++) begin
      $display("ACCESS u_weight_sram[%0d] %0d %0d", index, weight_reads[index], weight_writes[index]);
    end
  end

endmodule
