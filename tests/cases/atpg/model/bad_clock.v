// Rule-failure copy of the small top: the top scan flop is clocked from a data net
module top_small (clk,
    tck,
    trst_n,
    tms,
    tdi,
    scan_en,
    b,
    c,
    en,
    a,
    scan_in,
    scan_out,
    y,
    co);
 input clk;
 input tck;
 input trst_n;
 input tms;
 input tdi;
 input scan_en;
 input b;
 input c;
 input en;
 input [1:0] a;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [1:0] y;
 output co;

 wire clk_n;
 wire clk_p;
 wire chain_mid;
 wire lock_q;
 wire co_xi;
 wire co_xq;
 wire mode_n;
 wire test_mode;
 wire test_mode_n;
 wire hold_n;
 wire one_t;
 wire mclk;
 wire top_q;

 INVx1_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_n));
 INVx1_ASAP7_75t_R clkbuf_1 (.A(clk_n),
    .Y(clk_p));
 blk u_part_xi (.a(a[1]),
    .b(b),
    .c(c),
    .clk(clk_p),
    .co(co_xi),
    .en(en),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(chain_mid),
    .y(y[1]));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk_p),
    .D(chain_mid),
    .Q(lock_q));
 blk u_part_xq (.a(a[0]),
    .b(b),
    .c(c),
    .clk(clk_p),
    .co(co_xq),
    .en(en),
    .scan_en(scan_en),
    .scan_in(lock_q),
    .scan_out(scan_out[0]),
    .y(y[0]));
 AND2x2_ASAP7_75t_R _201_ (.A(co_xi),
    .B(co_xq),
    .Y(co));
 DFFHQNx1_ASAP7_75t_R \u_tap.mode$_DFF_P_  (.CLK(tck),
    .D(tdi),
    .QN(mode_n));
 INVx1_ASAP7_75t_R \u_tap.mode_inverter  (.A(mode_n),
    .Y(test_mode));
 TIEHIx1_ASAP7_75t_R _202_ (.H(one_t));
 DFFASRHQNx1_ASAP7_75t_R \u_tap.hold$_DFF_PN1_  (.CLK(tck),
    .D(tms),
    .QN(hold_n),
    .RESETN(trst_n),
    .SETN(one_t));
 INVx1_ASAP7_75t_R \u_mux.u_select_inverter  (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_R \u_mux.u_cell  (.A1(clk_p),
    .A2(test_mode),
    .B1(tck),
    .B2(test_mode_n),
    .Y(mclk));
 SDFHx1_ASAP7_75t_R \u_top.r_q$_DFF_P_  (.CLK(co),
    .QN(top_q),
    .D(hold_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R out_buffer (.A(top_q),
    .Y(scan_out[1]));
endmodule
