// MBIST collar of one macro. It applies the broadcast operations whose
// address lies within the macro's depth, checks every read against the data
// background and keeps the fail flag with the first failing address. Each
// operation is registered once on entry and drives the macro from that
// register, and its read data is compared in the following cycle. A read is
// compared only if bist_mode gave the macro to the collar in its cycle.
module oce_bist_collar #(
  parameter int DEPTH = 64,
  parameter int ADDR_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,
  input  logic                  cmd_valid,
  input  logic                  cmd_write,
  input  logic [7:0]            cmd_addr,
  input  logic                  cmd_data,
  output logic                  macro_read,
  output logic                  macro_write,
  output logic [ADDR_WIDTH-1:0] macro_addr,
  output logic                  macro_data,
  input  logic [63:0]           read_data,
  output logic                  fail,
  output logic [7:0]            fail_addr
);

  localparam logic [8:0] LIMIT = 9'(DEPTH);

  logic in_range;
  logic clear;
  logic check;
  logic expected;
  logic [ADDR_WIDTH-1:0] check_addr;
  logic mismatch;
  logic [ADDR_WIDTH-1:0] first_addr;

  assign in_range = {1'b0, cmd_addr} < LIMIT;

  // Operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      macro_write <= 1'b0;
      clear <= 1'b0;
    end else begin
      macro_read <= cmd_valid && !cmd_write && in_range;
      macro_write <= cmd_valid && cmd_write && in_range;
      clear <= !cmd_valid && cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= cmd_addr[ADDR_WIDTH-1:0];
    macro_data <= cmd_data;
  end

  // Read check in the following cycle. bist_mode falls at the port select
  // while operations sent before the fall are still in the operation
  // register, so a read that never reached the macro is not compared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= macro_read && bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    expected <= macro_data;
    check_addr <= macro_addr;
  end

  assign mismatch = |(read_data ^ {64{expected}});

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
      first_addr <= '0;
    end else if (check && mismatch && !fail) begin
      fail <= 1'b1;
      first_addr <= check_addr;
    end
  end

  assign fail_addr = 8'(first_addr);

endmodule
