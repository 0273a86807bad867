module iba (clk, scan_en, test_mode, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire q0, q0_n, q1, q2, q3, q4, in1, out0;

  // CHAIN 0 WITH AN INVERTER BETWEEN ITS FLOPS
  SDFHx1_ASAP7_75t_L flop0 (.CLK(clk), .D(d), .QN(q0), .SE(scan_en), .SI(scan_in[0]));
  INVx1_ASAP7_75t_L inverter0 (.A(q0), .Y(q0_n));
  SDFHx1_ASAP7_75t_SL flop1 (.CLK(clk), .D(q0), .QN(q1), .SE(scan_en), .SI(q0_n));
  AND2x2_ASAP7_75t_L gate0 (.A(q1), .B(test_mode), .Y(out0));
  assign scan_out[0] = out0;

  // CHAIN 1 BEHIND AN INPUT BUFFER
  BUFx2_ASAP7_75t_L buffer1 (.A(scan_in[1]), .Y(in1));
  SDFHx1_ASAP7_75t_L \flop2[0]  (.CLK(clk), .D(q1), .QN(q2), .SE(scan_en), .SI(in1));
  SDFHx1_ASAP7_75t_L flop3 (.CLK(clk), .D(q2), .QN(q3), .SE(scan_en), .SI(q2));
  SDFHx1_ASAP7_75t_L flop4 (.CLK(clk), .D(q3), .QN(q4), .SE(scan_en), .SI(q3));
  AND2x2_ASAP7_75t_L gate1 (.A(test_mode), .B(q4), .Y(scan_out[1]));
endmodule
