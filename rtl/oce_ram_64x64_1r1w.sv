// 64x64 register file with one read and one write port and its MBIST collar
module oce_ram_64x64_1r1w (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic [7:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  logic        bist_read;
  logic        bist_write;
  logic [5:0]  bist_addr;
  logic        bist_data;
  logic        macro_read;
  logic [5:0]  macro_read_addr;
  logic        macro_write;
  logic [5:0]  macro_write_addr;
  logic [63:0] macro_write_data;

  oce_bist_collar #(
    .DEPTH(64),
    .ADDR_WIDTH(6)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .cmd_valid(bist_cmd_valid),
    .cmd_write(bist_cmd_write),
    .cmd_addr(bist_cmd_addr),
    .cmd_data(bist_cmd_data),
    .macro_read(bist_read),
    .macro_write(bist_write),
    .macro_addr(bist_addr),
    .macro_data(bist_data),
    .read_data(rd_data),
    .fail(bist_fail),
    .fail_addr(bist_fail_addr)
  );

  // Port select
  assign macro_read = bist_mode ? bist_read : rd_en;
  assign macro_read_addr = bist_mode ? bist_addr : rd_addr;
  assign macro_write = bist_mode ? bist_write : wr_en;
  assign macro_write_addr = bist_mode ? bist_addr : wr_addr;
  assign macro_write_data = bist_mode ? {64{bist_data}} : wr_data;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(macro_read),
    .wen_in(macro_write),
    .raddr_in(macro_read_addr),
    .waddr_in(macro_write_addr),
    .wdata_in(macro_write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(rd_data)
  );

endmodule
