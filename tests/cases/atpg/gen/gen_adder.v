// Ripple adder of full and half adders with complex gates feeding the operands, and an unused gate
module gen_adder (clk, scan_en, scan_in, scan_out, carry_in, carry_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input carry_in;
  output carry_out;

  wire q_a0, q_a1, q_a2, q_b0, q_b1, q_b2, q_s0, q_s1, q_s2, q_co;
  wire d_a0, d_a1, d_a2, d_b0, d_b1, d_b2;
  wire sum0_n, sum1_n, sum2_n, carry0_n, carry1_n, carry2_n, carry1, carry2;
  wire spare;

  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(d_a0), .SE(scan_en), .SI(scan_in), .QN(q_a0));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(d_a1), .SE(scan_en), .SI(q_a0), .QN(q_a1));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(d_a2), .SE(scan_en), .SI(q_a1), .QN(q_a2));
  SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(d_b0), .SE(scan_en), .SI(q_a2), .QN(q_b0));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk), .D(d_b1), .SE(scan_en), .SI(q_b0), .QN(q_b1));
  SDFHx1_ASAP7_75t_R b2 (.CLK(clk), .D(d_b2), .SE(scan_en), .SI(q_b1), .QN(q_b2));
  SDFHx1_ASAP7_75t_R s0 (.CLK(clk), .D(sum0_n), .SE(scan_en), .SI(q_b2), .QN(q_s0));
  SDFHx1_ASAP7_75t_R s1 (.CLK(clk), .D(sum1_n), .SE(scan_en), .SI(q_s0), .QN(q_s1));
  SDFHx1_ASAP7_75t_R s2 (.CLK(clk), .D(sum2_n), .SE(scan_en), .SI(q_s1), .QN(q_s2));
  SDFHx1_ASAP7_75t_R co (.CLK(clk), .D(carry2_n), .SE(scan_en), .SI(q_s2), .QN(q_co));
  assign scan_out = q_co;

  // adder: the cells give inverted sum and carry
  HAxp5_ASAP7_75t_R u_half (.A(q_a0), .B(q_b0), .CON(carry0_n), .SN(sum0_n));
  INVx1_ASAP7_75t_R u_carry1 (.A(carry0_n), .Y(carry1));
  FAx1_ASAP7_75t_R u_full1 (.A(q_a1), .B(q_b1), .CI(carry1), .CON(carry1_n), .SN(sum1_n));
  INVx1_ASAP7_75t_R u_carry2 (.A(carry1_n), .Y(carry2));
  FAx1_ASAP7_75t_R u_full2 (.A(q_a2), .B(q_b2), .CI(carry2), .CON(carry2_n), .SN(sum2_n));

  // operand updates
  O2A1O1Ixp33_ASAP7_75t_R u_a0 (.A1(q_s0), .A2(q_s1), .B(q_a1), .C(q_co), .Y(d_a0));
  A2O1A1Ixp33_ASAP7_75t_R u_a1 (.A1(q_s1), .A2(q_s2), .B(q_a2), .C(q_b0), .Y(d_a1));
  AOI22xp33_ASAP7_75t_R u_a2 (.A1(q_s2), .A2(q_b1), .B1(q_co), .B2(q_a0), .Y(d_a2));
  MAJIxp5_ASAP7_75t_R u_b0 (.A(q_s0), .B(q_b2), .C(q_a1), .Y(d_b0));
  NAND3xp33_ASAP7_75t_R u_b1 (.A(q_s1), .B(q_a2), .C(q_co), .Y(d_b1));
  OAI211xp5_ASAP7_75t_R u_b2 (.A1(q_s2), .A2(q_a0), .B(q_b1), .C(q_s0), .Y(d_b2));

  // carry_out and a gate whose output goes nowhere
  AND2x2_ASAP7_75t_R u_carry_out (.A(carry_in), .B(q_co), .Y(carry_out));
  INVx1_ASAP7_75t_R u_spare (.A(q_b2), .Y(spare));
endmodule
