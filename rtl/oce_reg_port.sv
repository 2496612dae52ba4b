// Register port: front end on the register-port clock tree and the register file on the core clock
module oce_reg_port
  import oce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // Port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Configuration
  output logic [1:0]             forget,
  output logic [15:0]            min_count,
  output logic [15:0]            default_var,
  output logic [31:0]            pivot_min,
  output logic [15:0]            drift_max,
  output logic [3:0]             diverge_limit,
  output logic                   forget_written,

  // Status
  input  logic [3:0]             acquired,
  input  logic [3:0]             committed_valid,
  input  logic                   mbist_done,
  input  logic                   mbist_fail,
  input  logic                   mbist_abort,
  input  logic [31:0]            epoch_index,
  input  logic [63:0]            dropped,
  input  logic [63:0]            skipped,
  input  logic [63:0]            diverged,
  input  logic [4*TAPS*16-1:0]   accepted_taps,
  input  logic [47:0]            store_status,
  input  logic [127:0]           committed_epoch,

  // Memory windows
  output logic                   history_request,
  output logic [7:0]             history_address,
  input  logic                   history_grant,
  input  logic [63:0]            history_read_data,
  output logic                   store_request,
  output logic [7:0]             store_address,
  input  logic                   store_grant,
  input  logic [63:0]            store_read_data
);

  logic        reg_tree_clk;
  logic        front_rst_n;
  logic        request;
  logic        request_we;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  // Register-port clock tree, on clk in test mode
  oce_clock_mux u_reg_clock_mux (
    .clk_func(reg_clk),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(reg_tree_clk)
  );

  oce_sync u_reg_reset_sync (
    .clk(reg_tree_clk),
    .d(reg_rst_n),
    .q(front_rst_n)
  );

  oce_reg_front u_front (
    .clk(reg_tree_clk),
    .rst_n(front_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_we(request_we),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  oce_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_we(request_we),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .forget(forget),
    .min_count(min_count),
    .default_var(default_var),
    .pivot_min(pivot_min),
    .drift_max(drift_max),
    .diverge_limit(diverge_limit),
    .forget_written(forget_written),
    .acquired(acquired),
    .committed_valid(committed_valid),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_abort(mbist_abort),
    .epoch_index(epoch_index),
    .dropped(dropped),
    .skipped(skipped),
    .diverged(diverged),
    .accepted_taps(accepted_taps),
    .store_status(store_status),
    .committed_epoch(committed_epoch),
    .history_request(history_request),
    .history_address(history_address),
    .history_grant(history_grant),
    .history_read_data(history_read_data),
    .store_request(store_request),
    .store_address(store_address),
    .store_grant(store_grant),
    .store_read_data(store_read_data)
  );

endmodule
