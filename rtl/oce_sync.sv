// Two-flop synchronizer for one bit, also used on the reset inputs
module oce_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_second;

  // No reset on either stage, so that a reset input can pass through them
  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_second <= stage_first;
  end

  assign q = stage_second;

endmodule
