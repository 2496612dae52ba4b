// Sequential restoring divider with a saturating quotient.
// The dividend is {dividend_high, dividend_low}; one quotient bit is found per
// cycle after start, so the quotient is held from done on. A quotient that
// needs more than QUOTIENT_WIDTH bits is given as all ones. The divisor must
// be non-zero and stay stable until done.
module oce_divider #(
  parameter int HIGH_WIDTH = 16,
  parameter int QUOTIENT_WIDTH = 16,
  parameter int DIVISOR_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [HIGH_WIDTH-1:0]     dividend_high,
  input  logic [QUOTIENT_WIDTH-1:0] dividend_low,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH);

  logic                      busy;
  logic [COUNT_WIDTH-1:0]    step;
  logic                      last_step;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] bits;
  logic                      overflow;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH:0]    difference;
  logic                      fits;
  logic                      work_clk;

  assign last_step = step == COUNT_WIDTH'(QUOTIENT_WIDTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy & last_step;
      if (start) begin
        busy <= 1'b1;
      end else if (last_step) begin
        busy <= 1'b0;
      end
    end
  end

  // One quotient bit per cycle
  assign trial = {remainder, bits[QUOTIENT_WIDTH-1]};
  assign difference = trial - {1'b0, divisor};
  assign fits = ~difference[DIVISOR_WIDTH];

  oce_clock_gate u_work_gate (
    .clk(clk),
    .enable(start | busy),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (start) begin
      step <= '0;
      remainder <= DIVISOR_WIDTH'(dividend_high);
      bits <= dividend_low;
      overflow <= 32'(dividend_high) >= 32'(divisor);
    end else begin
      step <= step + 1'b1;
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      bits <= {bits[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  assign quotient = overflow ? '1 : bits;

endmodule
