// Clock gate with held flops, a lockup latch on the chain, tie cells and a mode flop fixed by the load
module gen_gate (clk, scan_en, scan_in, scan_out, req_in, busy_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input req_in;
  output busy_out;

  wire q_mode, q_f0, q_f1, q_f2, q_g0, q_g1, q_g2, q_g3;
  wire d_f0, d_f2, d_g0, d_g1, d_g2, d_g3;
  wire mode_n, gclk, enable, lockup_q, lo, hi, n_lo, n_hi;

  // chain: u_mode, f0 to f2 on clk, lockup latch, g0 to g3 on the gated clock
  SDFHx1_ASAP7_75t_R u_mode (.CLK(clk), .D(mode_n), .SE(scan_en), .SI(scan_in), .QN(q_mode));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d_f0), .SE(scan_en), .SI(q_mode), .QN(q_f0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q_f0), .SE(scan_en), .SI(q_f0), .QN(q_f1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(d_f2), .SE(scan_en), .SI(q_f1), .QN(q_f2));
  DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(q_f2), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R g0 (.CLK(gclk), .D(d_g0), .SE(scan_en), .SI(lockup_q), .QN(q_g0));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gclk), .D(d_g1), .SE(scan_en), .SI(q_g0), .QN(q_g1));
  SDFHx1_ASAP7_75t_R g2 (.CLK(gclk), .D(d_g2), .SE(scan_en), .SI(q_g1), .QN(q_g2));
  SDFHx1_ASAP7_75t_R g3 (.CLK(gclk), .D(d_g3), .SE(scan_en), .SI(q_g2), .QN(q_g3));
  BUFx2_ASAP7_75t_R u_scan_out (.A(q_g3), .Y(scan_out));

  // the mode flop keeps its value through every capture
  INVx1_ASAP7_75t_R u_mode_hold (.A(q_mode), .Y(mode_n));

  // clock gate, enabled by f0 while the mode flop holds 1
  AND2x2_ASAP7_75t_R u_enable (.A(q_f0), .B(q_mode), .Y(enable));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));

  // tie cells
  TIELOx1_ASAP7_75t_R u_tie_lo (.L(lo));
  TIEHIx1_ASAP7_75t_R u_tie_hi (.H(hi));
  OR2x2_ASAP7_75t_R u_or_lo (.A(q_f1), .B(lo), .Y(n_lo));
  AND2x2_ASAP7_75t_R u_and_hi (.A(hi), .B(q_f2), .Y(n_hi));

  XOR2xp5_ASAP7_75t_R u_f0 (.A(n_lo), .B(n_hi), .Y(d_f0));
  NOR2xp33_ASAP7_75t_R u_f2 (.A(q_g3), .B(q_f2), .Y(d_f2));
  XNOR2xp5_ASAP7_75t_R u_g0 (.A(q_g0), .B(n_lo), .Y(d_g0));
  NAND2xp33_ASAP7_75t_R u_g1 (.A(q_g0), .B(q_g1), .Y(d_g1));
  OAI21xp5_ASAP7_75t_R u_g2 (.A1(q_g1), .A2(q_g2), .B(n_hi), .Y(d_g2));
  AOI21xp5_ASAP7_75t_R u_g3 (.A1(q_g2), .A2(q_g3), .B(q_f0), .Y(d_g3));
  NAND2xp33_ASAP7_75t_R u_busy (.A(q_mode), .B(req_in), .Y(busy_out));
endmodule
