// Two chains with functional inputs and outputs, for runs with free ports
module gen_io (clk, scan_en, scan_in, scan_out, a_in, b_in, c_in, y_out, z_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input a_in;
  input b_in;
  input c_in;
  output y_out;
  output z_out;

  wire q_p0, q_p1, q_p2, q_s0, q_s1, q_s2;
  wire d_p0, d_p1, d_p2, d_s0, d_s1, d_s2;
  wire n_a, n_b, n_c, n_y;

  // chain 0
  SDFHx1_ASAP7_75t_R p0 (.CLK(clk), .D(d_p0), .SE(scan_en), .SI(scan_in[0]), .QN(q_p0));
  SDFHx1_ASAP7_75t_R p1 (.CLK(clk), .D(d_p1), .SE(scan_en), .SI(q_p0), .QN(q_p1));
  SDFHx1_ASAP7_75t_R p2 (.CLK(clk), .D(d_p2), .SE(scan_en), .SI(q_p1), .QN(q_p2));
  // chain 1
  SDFHx1_ASAP7_75t_R s0 (.CLK(clk), .D(d_s0), .SE(scan_en), .SI(scan_in[1]), .QN(q_s0));
  SDFHx1_ASAP7_75t_R s1 (.CLK(clk), .D(d_s1), .SE(scan_en), .SI(q_s0), .QN(q_s1));
  SDFHx1_ASAP7_75t_R s2 (.CLK(clk), .D(d_s2), .SE(scan_en), .SI(q_s1), .QN(q_s2));
  assign scan_out = {q_s2, q_p2};

  // each input enters through one gate
  NAND2xp33_ASAP7_75t_R u_in_a (.A(a_in), .B(q_p0), .Y(n_a));
  NOR2xp33_ASAP7_75t_R u_in_b (.A(b_in), .B(q_p1), .Y(n_b));
  XOR2xp5_ASAP7_75t_R u_in_c (.A(c_in), .B(q_s0), .Y(n_c));

  INVx1_ASAP7_75t_R u_p0 (.A(n_a), .Y(d_p0));
  AOI21xp5_ASAP7_75t_R u_p1 (.A1(n_b), .A2(q_p2), .B(q_s1), .Y(d_p1));
  OR2x2_ASAP7_75t_R u_p2 (.A(q_p0), .B(q_s2), .Y(d_p2));
  AND2x2_ASAP7_75t_R u_s0 (.A(n_c), .B(q_s1), .Y(d_s0));
  XNOR2xp5_ASAP7_75t_R u_s1 (.A(q_s0), .B(q_p2), .Y(d_s1));
  OAI22xp33_ASAP7_75t_R u_s2 (.A1(q_s1), .A2(q_p1), .B1(q_s2), .B2(q_p0), .Y(d_s2));

  // outputs
  AO21x1_ASAP7_75t_R u_y (.A1(q_s2), .A2(q_p1), .B(n_a), .Y(n_y));
  BUFx2_ASAP7_75t_R u_y_out (.A(n_y), .Y(y_out));
  NOR2xp33_ASAP7_75t_R u_z (.A(n_b), .B(q_s1), .Y(z_out));
endmodule
