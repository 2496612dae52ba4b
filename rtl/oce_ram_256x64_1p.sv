// 256x64 single-port RAM and its MBIST collar
module oce_ram_256x64_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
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
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] macro_write_data;

  oce_bist_collar #(
    .DEPTH(256),
    .ADDR_WIDTH(8)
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
    .read_data(rdata),
    .fail(bist_fail),
    .fail_addr(bist_fail_addr)
  );

  // Port select
  assign macro_enable = bist_mode ? bist_read || bist_write : en;
  assign macro_write = bist_mode ? bist_write : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_write_data = bist_mode ? {64{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(macro_write_data),
    .rd_out(rdata)
  );

endmodule
