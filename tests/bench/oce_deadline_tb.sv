// Top testbench with one solver deadline missed on purpose. The fit sequence is held in its drain
// state, which starts nothing, over the deadline cycle of the first epoch after reset that has a
// fit, and released after it. The bench must end BENCH FAIL on the deadline assertion alone.
module oce_deadline_tb;
  import oce_pkg::*;

  oce_tb bench ();

  localparam logic [11:0] DEADLINE_CYCLE = 12'(EPOCH_CYCLES - 2);

  // The window follows the design's own epoch counter, since some procedures reset the core
  // outside the plan.
  initial begin
    @(bench.first_reset);
    @(negedge bench.clk);
    while (bench.rst_n !== 1'b1 || bench.dut.u_fit_control.epoch_index == '0
           || bench.dut.u_fit_control.epoch_cycle != DEADLINE_CYCLE - 12'd1) begin
      @(negedge bench.clk);
    end
    force bench.dut.u_fit_control.sequence_state = bench.dut.u_fit_control.SEQUENCE_DRAIN;
    $display("NOTE fit sequence held away from idle from edge %0d", bench.edge_index);
    repeat (2) @(negedge bench.clk);
    release bench.dut.u_fit_control.sequence_state;
    $display("NOTE fit sequence released at edge %0d", bench.edge_index);
  end

endmodule
