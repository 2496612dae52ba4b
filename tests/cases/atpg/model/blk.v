// Partition of the small test design: three scan flops on one chain, a clock gate, logic, a
// tie and a spare group
module blk (clk, scan_en, en, a, b, c, scan_in, scan_out, y, co);
 input clk;
 input scan_en;
 input en;
 input a;
 input b;
 input c;
 input scan_in;
 output scan_out;
 output y;
 output co;

 wire q0;
 wire q1;
 wire q2;
 wire d0;
 wire d1;
 wire d2;
 wire s_fa;
 wire si1;
 wire gclk;
 wire one;
 wire spare_000_low;

 AO21x1_ASAP7_75t_R _101_ (.A1(a),
    .A2(q2),
    .B(b),
    .Y(d0));
 FAx1_ASAP7_75t_R _102_ (.A(q0),
    .B(b),
    .CI(c),
    .CON(d1),
    .SN(s_fa));
 XOR2x1_ASAP7_75t_R _103_ (.A(s_fa),
    .B(q1),
    .Y(d2));
 MAJx2_ASAP7_75t_R _104_ (.A(q0),
    .B(q1),
    .C(q2),
    .Y(y));
 TIEHIx1_ASAP7_75t_R _105_ (.H(one));
 AND2x2_ASAP7_75t_R _106_ (.A(one),
    .B(q2),
    .Y(co));
 SDFHx1_ASAP7_75t_R \r0_q$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R link_buffer (.A(q0),
    .Y(si1));
 ICGx1_ASAP7_75t_R \u_unit.u_gate.u_cell  (.GCLK(gclk),
    .CLK(clk),
    .ENA(en),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_unit.r1_q$_DFF_P_  (.CLK(gclk),
    .QN(q1),
    .D(d1),
    .SE(scan_en),
    .SI(si1));
 SDFHx1_ASAP7_75t_R \u_unit.r2_q$_DFF_P_  (.CLK(gclk),
    .QN(q2),
    .D(d2),
    .SE(scan_en),
    .SI(q1));
 TIELOx1_ASAP7_75t_R spare_000_tie (.L(spare_000_low));
 INVx1_ASAP7_75t_R spare_000_inv_0 (.A(spare_000_low));
 SDFHx1_ASAP7_75t_R spare_000_sdfh_0 (.CLK(spare_000_low),
    .D(spare_000_low),
    .SE(spare_000_low),
    .SI(spare_000_low));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 assign scan_out = q2;
endmodule
