// Reciprocal of a solver pivot
//
// The pivot is shifted left until bit 22 is set, counting the shifts in
// exponent, and then divided into 2^45 - 1 by restoring division, one quotient
// bit per cycle. The quotient (2^22 to 2^23 - 1 for a positive pivot) and
// exponent hold until the next start.
module oce_solver_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [22:0] pivot,
  output logic        done,
  output logic [22:0] quotient,
  output logic [4:0]  exponent
);

  logic        normalizing;
  logic        dividing;
  logic [4:0]  count;
  logic [22:0] divisor;
  logic [22:0] remainder;
  logic [23:0] trial;
  logic [22:0] difference;
  logic        borrow;
  logic        normalized;
  logic        active;
  logic        gated_clk;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalizing <= 1'b0;
      dividing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= dividing && count == 5'd0 && !start;
      if (start) begin
        normalizing <= 1'b1;
        dividing <= 1'b0;
      end else if (normalizing && normalized) begin
        normalizing <= 1'b0;
        dividing <= 1'b1;
      end else if (dividing && count == 5'd0) begin
        dividing <= 1'b0;
      end
    end
  end

  // A pivot that the sequencer rejects may be zero, so normalizing also stops
  // after 22 shifts.
  assign normalized = divisor[22] || exponent == 5'd22;
  assign active = start || normalizing || dividing;

  oce_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Division step, where bit 23 of the difference is the borrow because trial < 2 * divisor
  assign trial = {remainder, 1'b1};
  assign {borrow, difference} = trial - {1'b0, divisor};

  // Normalize, then divide
  always_ff @(posedge gated_clk) begin
    if (start) begin
      divisor <= pivot;
      exponent <= 5'd0;
      remainder <= 23'h3f_ffff;
      count <= 5'd22;
    end else if (normalizing && !normalized) begin
      divisor <= {divisor[21:0], 1'b0};
      exponent <= exponent + 5'd1;
    end else if (dividing) begin
      remainder <= borrow ? trial[22:0] : difference;
      quotient <= {quotient[21:0], !borrow};
      count <= count - 5'd1;
    end
  end

endmodule
