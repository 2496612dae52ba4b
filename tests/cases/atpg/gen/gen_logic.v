// Logic primitives on one chain, a fanout branch and the consensus term y = a&b | !a&c | b&c
module gen_logic (clk, scan_en, scan_in, scan_out, mode_in, flag_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input mode_in;
  output flag_out;

  wire q0, q1, q2, q3, q4, q5, q6, q7;
  wire d0, d1, d2, d3, d4, d5, d6, d7;
  wire n_and, n_or, n_nand, n_nor, n_xor, n_xnor, sel_n;
  wire t_ab, a_n, t_nac, t_bc;

  // chain
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(d2), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx2_ASAP7_75t_R r3 (.CLK(clk), .D(d3), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_R r4 (.CLK(clk), .D(d4), .SE(scan_en), .SI(q3), .QN(q4));
  SDFHx1_ASAP7_75t_R r5 (.CLK(clk), .D(d5), .SE(scan_en), .SI(q4), .QN(q5));
  SDFHx1_ASAP7_75t_R r6 (.CLK(clk), .D(d6), .SE(scan_en), .SI(q5), .QN(q6));
  SDFHx1_ASAP7_75t_R r7 (.CLK(clk), .D(d7), .SE(scan_en), .SI(q6), .QN(q7));
  assign scan_out = q7;

  // two-input gates, q0 branches to u_and, u_nand and u_nor3
  AND2x2_ASAP7_75t_R u_and (.A(q0), .B(q1), .Y(n_and));
  OR2x2_ASAP7_75t_R u_or (.A(q2), .B(q3), .Y(n_or));
  NAND2xp33_ASAP7_75t_R u_nand (.A(q0), .B(q2), .Y(n_nand));
  NOR2xp33_ASAP7_75t_R u_nor (.A(q1), .B(q3), .Y(n_nor));
  XOR2xp5_ASAP7_75t_R u_xor (.A(n_and), .B(n_or), .Y(n_xor));
  XNOR2xp5_ASAP7_75t_R u_xnor (.A(n_nand), .B(n_nor), .Y(n_xnor));

  // complex gates and a multiplexer on q4
  AOI21xp5_ASAP7_75t_R u_aoi (.A1(q4), .A2(q5), .B(n_xor), .Y(d0));
  OAI21xp5_ASAP7_75t_R u_oai (.A1(q6), .A2(q7), .B(n_xnor), .Y(d1));
  INVx1_ASAP7_75t_R u_sel_n (.A(q4), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_mux (.A1(q4), .A2(n_xor), .B1(sel_n), .B2(n_xnor), .Y(d2));
  FAx1_ASAP7_75t_R u_fa (.A(q5), .B(q6), .CI(q7), .CON(d3), .SN(d4));

  // consensus with a = q1, b = q2, c = q3, so the faults that hold t_bc at 0 are redundant
  AND2x2_ASAP7_75t_R u_term_ab (.A(q1), .B(q2), .Y(t_ab));
  INVx1_ASAP7_75t_R u_a_n (.A(q1), .Y(a_n));
  AND2x2_ASAP7_75t_R u_term_nac (.A(a_n), .B(q3), .Y(t_nac));
  AND2x2_ASAP7_75t_R u_consensus (.A(q2), .B(q3), .Y(t_bc));
  OR3x1_ASAP7_75t_R u_cover (.A(t_ab), .B(t_nac), .C(t_bc), .Y(d5));

  NOR3xp33_ASAP7_75t_R u_nor3 (.A(q0), .B(q6), .C(n_or), .Y(d6));
  NAND2xp33_ASAP7_75t_R u_mode (.A(mode_in), .B(q6), .Y(d7));
  AND2x2_ASAP7_75t_R u_flag (.A(q7), .B(mode_in), .Y(flag_out));
endmodule
