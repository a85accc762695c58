// -----------------------------------------------------------------------------
// vt_mix_bad.v
// Ten inverters over both Vt limits, a failing case
// -----------------------------------------------------------------------------
module vt_mix_bad (in, out);
  input  in;
  output out;

  wire stage1;
  wire stage2;
  wire stage3;
  wire stage4;
  wire stage5;
  wire stage6;
  wire stage7;
  wire stage8;
  wire stage9;

  INVx1_ASAP7_75t_SL u_inverter0 (.A(in), .Y(stage1));
  INVx1_ASAP7_75t_SL u_inverter1 (.A(stage1), .Y(stage2));
  INVx1_ASAP7_75t_SL u_inverter2 (.A(stage2), .Y(stage3));
  INVx1_ASAP7_75t_L  u_inverter3 (.A(stage3), .Y(stage4));
  INVx1_ASAP7_75t_L  u_inverter4 (.A(stage4), .Y(stage5));
  INVx1_ASAP7_75t_L  u_inverter5 (.A(stage5), .Y(stage6));
  INVx1_ASAP7_75t_L  u_inverter6 (.A(stage6), .Y(stage7));
  INVx1_ASAP7_75t_L  u_inverter7 (.A(stage7), .Y(stage8));
  INVx1_ASAP7_75t_R  u_inverter8 (.A(stage8), .Y(stage9));
  INVx1_ASAP7_75t_R  u_inverter9 (.A(stage9), .Y(out));

endmodule
