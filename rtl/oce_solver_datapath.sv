// Multiply, accumulate and round pipeline of the solver
//
// Each operation computes round(accumulator + x * y * 2^-shift) in three
// stages: two half products, their sum with the accumulator aligned at 2^18
// followed by an arithmetic right shift, and the rounding with its range
// check. The result and its address leave the last stage in the third cycle
// after issue.
module oce_solver_datapath #(
  parameter int ADDRESS_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     issue,
  input  logic signed [23:0]       operand_x,
  input  logic signed [23:0]       operand_y,
  input  logic signed [23:0]       accumulator,
  input  logic                     accumulate,
  input  logic [4:0]               shift,
  input  logic                     narrow,
  input  logic                     clear,
  input  logic [ADDRESS_WIDTH-1:0] address,
  output logic                     busy,
  output logic                     write_valid,
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic [23:0]              write_data,
  output logic                     write_overflow
);

  logic                     product_valid;
  logic                     shifted_valid;
  logic                     product_clk;
  logic                     shifted_clk;

  logic signed [35:0]       product_high;
  logic signed [36:0]       product_low;
  logic                     product_accumulate;
  logic [4:0]               product_shift;
  logic                     product_narrow;
  logic                     product_clear;
  logic [ADDRESS_WIDTH-1:0] product_address;

  logic signed [23:0]       addend;
  logic signed [47:0]       sum;
  logic signed [47:0]       shifted_next;
  logic [25:0]              shifted;
  logic                     shifted_in_range;
  logic                     shifted_narrow;
  logic [ADDRESS_WIDTH-1:0] shifted_address;

  logic signed [26:0]       rounded;
  logic                     fits_word;
  logic                     fits_tap;

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      shifted_valid <= 1'b0;
    end else begin
      product_valid <= issue;
      shifted_valid <= product_valid;
    end
  end

  assign busy = product_valid || shifted_valid;

  // Half products
  oce_clock_gate u_product_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_high <= operand_x * $signed(operand_y[23:12]);
    product_low <= operand_x * $signed({1'b0, operand_y[11:0]});
    product_accumulate <= accumulate;
    product_shift <= shift - 5'd1;
    product_narrow <= narrow;
    product_clear <= clear;
    product_address <= address;
  end

  // Sum and alignment. The sequencer holds the accumulator for two cycles
  // after issue, so it is read here without a pipeline copy.
  assign addend = product_accumulate ? accumulator : 24'sd0;
  assign sum = (48'(product_high) <<< 12) + 48'(product_low) + (48'(addend) <<< 18);
  assign shifted_next = sum >>> product_shift;

  // The shifted value is held at zero through reset, so the tap slots and the
  // accepted taps that load from it clear without a reset term on each flop.
  oce_clock_gate u_shifted_gate (
    .clk(clk),
    .enable(product_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    if (!rst_n || product_clear) begin
      shifted <= 26'd0;
      shifted_in_range <= 1'b1;
    end else begin
      shifted <= shifted_next[25:0];
      shifted_in_range <= &shifted_next[47:25] || !(|shifted_next[47:25]);
    end
    shifted_narrow <= product_narrow;
    shifted_address <= product_address;
  end

  // Rounding and range
  assign rounded = ($signed({shifted[25], shifted}) + 27'sd1) >>> 1;
  assign fits_word = &rounded[26:23] || !(|rounded[26:23]);
  assign fits_tap = &rounded[26:15] || !(|rounded[26:15]);

  assign write_valid = shifted_valid;
  assign write_address = shifted_address;
  assign write_data = rounded[23:0];
  assign write_overflow = !shifted_in_range || !fits_word || (shifted_narrow && !fits_tap);

endmodule
