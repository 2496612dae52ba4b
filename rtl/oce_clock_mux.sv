// Static clock select between the functional and the test clock
module oce_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // Kit cells by instance so that synthesis keeps the structure. The kit has
  // no mux cell, so an AO22 takes both clocks. select_test changes only while
  // the clocks are parked or during test set-up, where a glitch is harmless.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk_test),
    .A2(select_test),
    .B1(clk_func),
    .B2(select_func),
    .Y(clk_out)
  );

endmodule
