// Ontario-CE estimator top: four partitions, the time-shared solver, the fit links, memories, register port and test logic
module oce_top
  import oce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xi_smp_valid,
  input  logic [5:0]  xi_smp_tag,
  input  logic [31:0] xi_smp_data,
  input  logic        xi_dec_valid,
  input  logic [5:0]  xi_dec_tag,
  input  logic [7:0]  xi_dec_symbols,
  input  logic [11:0] xi_dec_context,
  output logic        xi_ref_valid,
  output logic [4:0]  xi_ref_pair,
  output logic [63:0] xi_ref_data,
  input  logic        xq_smp_valid,
  input  logic [5:0]  xq_smp_tag,
  input  logic [31:0] xq_smp_data,
  input  logic        xq_dec_valid,
  input  logic [5:0]  xq_dec_tag,
  input  logic [7:0]  xq_dec_symbols,
  input  logic [11:0] xq_dec_context,
  output logic        xq_ref_valid,
  output logic [4:0]  xq_ref_pair,
  output logic [63:0] xq_ref_data,
  input  logic        yi_smp_valid,
  input  logic [5:0]  yi_smp_tag,
  input  logic [31:0] yi_smp_data,
  input  logic        yi_dec_valid,
  input  logic [5:0]  yi_dec_tag,
  input  logic [7:0]  yi_dec_symbols,
  input  logic [11:0] yi_dec_context,
  output logic        yi_ref_valid,
  output logic [4:0]  yi_ref_pair,
  output logic [63:0] yi_ref_data,
  input  logic        yq_smp_valid,
  input  logic [5:0]  yq_smp_tag,
  input  logic [31:0] yq_smp_data,
  input  logic        yq_dec_valid,
  input  logic [5:0]  yq_dec_tag,
  input  logic [7:0]  yq_dec_symbols,
  input  logic [11:0] yq_dec_context,
  output logic        yq_ref_valid,
  output logic [4:0]  yq_ref_pair,
  output logic [63:0] yq_ref_data,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n
);

  // Core reset and epoch
  logic                 core_reset_n_sync;
  logic                 core_rst_n;
  logic [11:0]          epoch_cycle;
  logic                 epoch_start;
  logic [31:0]          epoch_index;

  // Partition side of the link stages
  logic [3:0]           part_rst_n;
  logic [3:0]           part_epoch_start;
  logic [3:0]           part_dn_valid;
  logic [3:0]           part_dn_last;
  logic [63:0]          part_dn_data;
  logic [3:0]           part_up_valid;
  logic [3:0]           part_up_last;
  logic [63:0]          part_up_data;
  logic [3:0]           part_bist_mode;
  logic [3:0]           part_bist_cmd_valid;
  logic [3:0]           part_bist_cmd_write;
  logic [31:0]          part_bist_cmd_addr;
  logic [3:0]           part_bist_cmd_data;
  logic [19:0]          part_bist_fail;
  logic [119:0]         part_bist_fail_addr;
  logic [31:0]          part_scan_out;

  // Top side of the link stages
  logic [3:0]           dn_valid;
  logic [3:0]           dn_last;
  logic [63:0]          dn_data;
  logic [3:0]           up_valid;
  logic [3:0]           up_last;
  logic [63:0]          up_data;
  logic [19:0]          bist_fail;
  logic [119:0]         bist_fail_addr;

  // Configuration and status
  logic [1:0]           forget;
  logic [15:0]          min_count;
  logic [15:0]          default_var;
  logic [31:0]          pivot_min;
  logic [15:0]          drift_max;
  logic [3:0]           diverge_limit;
  logic                 forget_written;
  logic [3:0]           committed_valid;
  logic [47:0]          store_status;
  logic [127:0]         committed_epoch;
  logic [63:0]          dropped;
  logic [63:0]          skipped;
  logic [63:0]          diverged;

  // Solver
  logic                 load_valid;
  logic [FIT_INDEX_WIDTH-1:0] load_index;
  logic [31:0]          load_data;
  logic                 load_done;
  logic [1:0]           load_trib;
  logic                 load_ready;
  logic [31:0]          solver_pivot_min;
  logic [15:0]          solver_drift_max;
  logic [3:0]           solver_diverge_limit;
  logic                 result_valid;
  logic [1:0]           result_trib;
  logic                 result_accepted;
  logic [1:0]           result_cause;
  logic [TAPS*16-1:0]   result_taps;
  logic [3:0]           acquired;
  logic [4*TAPS*16-1:0] accepted_taps;

  // Memories
  logic                 verdict_valid;
  logic [1:0]           verdict_trib;
  logic                 verdict_accepted;
  logic [31:0]          verdict_epoch;
  logic [3:0]           store_pair_valid;
  logic [19:0]          store_pair_index;
  logic [255:0]         store_pair_data;
  logic [3:0]           store_pair_done;
  logic [3:0]           store_playback_ready;
  logic [3:0]           store_playback_request;
  logic [4:0]           store_playback_pair;
  logic [3:0]           store_playback_grant;
  logic [63:0]          store_read_data;
  logic                 store_window_request;
  logic [7:0]           store_window_address;
  logic                 store_window_grant;
  logic                 history_valid;
  logic [7:0]           history_address;
  logic                 history_accepted;
  logic [TAPS*16-1:0]   history_taps;
  logic                 history_window_request;
  logic [7:0]           history_window_address;
  logic                 history_window_grant;
  logic [63:0]          history_read_data;

  // Test
  logic                 test_mode;
  logic                 tap_bist_mode;
  logic                 tap_bist_start;
  logic                 bist_mode;
  logic                 bist_start;
  logic                 mbist_cmd_valid;
  logic                 mbist_cmd_write;
  logic [7:0]           mbist_cmd_addr;
  logic                 mbist_cmd_data;
  logic                 mbist_done;
  logic                 mbist_fail;
  logic                 mbist_abort;
  logic                 store_bist_fail;
  logic [7:0]           store_bist_fail_addr;
  logic                 history_bist_fail;
  logic [7:0]           history_bist_fail_addr;
  logic [197:0]         bist_result;

  // Core reset: synchronizer, then one register ahead of the top's logic
  // and the link stages
  oce_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_n_sync;
  end

  oce_epoch_timer u_epoch_timer (
    .clk(clk),
    .rst_n(core_rst_n),
    .epoch_cycle(epoch_cycle),
    .epoch_start(epoch_start),
    .epoch_index(epoch_index)
  );

  // Tributary XI
  oce_link_stage u_link_xi (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_rst_n(part_rst_n[0]),
    .epoch_start_in(epoch_start),
    .epoch_start_out(part_epoch_start[0]),
    .dn_valid_in(dn_valid[0]),
    .dn_last_in(dn_last[0]),
    .dn_data_in(dn_data[15:0]),
    .dn_valid_out(part_dn_valid[0]),
    .dn_last_out(part_dn_last[0]),
    .dn_data_out(part_dn_data[15:0]),
    .bist_mode_in(bist_mode),
    .bist_cmd_valid_in(mbist_cmd_valid),
    .bist_cmd_write_in(mbist_cmd_write),
    .bist_cmd_addr_in(mbist_cmd_addr),
    .bist_cmd_data_in(mbist_cmd_data),
    .bist_mode_out(part_bist_mode[0]),
    .bist_cmd_valid_out(part_bist_cmd_valid[0]),
    .bist_cmd_write_out(part_bist_cmd_write[0]),
    .bist_cmd_addr_out(part_bist_cmd_addr[7:0]),
    .bist_cmd_data_out(part_bist_cmd_data[0]),
    .up_valid_in(part_up_valid[0]),
    .up_last_in(part_up_last[0]),
    .up_data_in(part_up_data[15:0]),
    .up_valid_out(up_valid[0]),
    .up_last_out(up_last[0]),
    .up_data_out(up_data[15:0]),
    .bist_fail_in(part_bist_fail[4:0]),
    .bist_fail_addr_in(part_bist_fail_addr[29:0]),
    .bist_fail_out(bist_fail[4:0]),
    .bist_fail_addr_out(bist_fail_addr[29:0])
  );

  oce_part u_part_xi (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .smp_valid(xi_smp_valid),
    .smp_tag(xi_smp_tag),
    .smp_data(xi_smp_data),
    .dec_valid(xi_dec_valid),
    .dec_tag(xi_dec_tag),
    .dec_symbols(xi_dec_symbols),
    .dec_context(xi_dec_context),
    .ref_valid(xi_ref_valid),
    .ref_pair(xi_ref_pair),
    .ref_data(xi_ref_data),
    .epoch_start(part_epoch_start[0]),
    .fit_up_valid(part_up_valid[0]),
    .fit_up_last(part_up_last[0]),
    .fit_up_data(part_up_data[15:0]),
    .fit_dn_valid(part_dn_valid[0]),
    .fit_dn_last(part_dn_last[0]),
    .fit_dn_data(part_dn_data[15:0]),
    .bist_mode(part_bist_mode[0]),
    .bist_cmd_valid(part_bist_cmd_valid[0]),
    .bist_cmd_write(part_bist_cmd_write[0]),
    .bist_cmd_addr(part_bist_cmd_addr[7:0]),
    .bist_cmd_data(part_bist_cmd_data[0]),
    .bist_fail(part_bist_fail[4:0]),
    .bist_fail_addr(part_bist_fail_addr[29:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(part_scan_out[7:0])
  );

  // Tributary XQ
  oce_link_stage u_link_xq (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_rst_n(part_rst_n[1]),
    .epoch_start_in(epoch_start),
    .epoch_start_out(part_epoch_start[1]),
    .dn_valid_in(dn_valid[1]),
    .dn_last_in(dn_last[1]),
    .dn_data_in(dn_data[31:16]),
    .dn_valid_out(part_dn_valid[1]),
    .dn_last_out(part_dn_last[1]),
    .dn_data_out(part_dn_data[31:16]),
    .bist_mode_in(bist_mode),
    .bist_cmd_valid_in(mbist_cmd_valid),
    .bist_cmd_write_in(mbist_cmd_write),
    .bist_cmd_addr_in(mbist_cmd_addr),
    .bist_cmd_data_in(mbist_cmd_data),
    .bist_mode_out(part_bist_mode[1]),
    .bist_cmd_valid_out(part_bist_cmd_valid[1]),
    .bist_cmd_write_out(part_bist_cmd_write[1]),
    .bist_cmd_addr_out(part_bist_cmd_addr[15:8]),
    .bist_cmd_data_out(part_bist_cmd_data[1]),
    .up_valid_in(part_up_valid[1]),
    .up_last_in(part_up_last[1]),
    .up_data_in(part_up_data[31:16]),
    .up_valid_out(up_valid[1]),
    .up_last_out(up_last[1]),
    .up_data_out(up_data[31:16]),
    .bist_fail_in(part_bist_fail[9:5]),
    .bist_fail_addr_in(part_bist_fail_addr[59:30]),
    .bist_fail_out(bist_fail[9:5]),
    .bist_fail_addr_out(bist_fail_addr[59:30])
  );

  oce_part u_part_xq (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .smp_valid(xq_smp_valid),
    .smp_tag(xq_smp_tag),
    .smp_data(xq_smp_data),
    .dec_valid(xq_dec_valid),
    .dec_tag(xq_dec_tag),
    .dec_symbols(xq_dec_symbols),
    .dec_context(xq_dec_context),
    .ref_valid(xq_ref_valid),
    .ref_pair(xq_ref_pair),
    .ref_data(xq_ref_data),
    .epoch_start(part_epoch_start[1]),
    .fit_up_valid(part_up_valid[1]),
    .fit_up_last(part_up_last[1]),
    .fit_up_data(part_up_data[31:16]),
    .fit_dn_valid(part_dn_valid[1]),
    .fit_dn_last(part_dn_last[1]),
    .fit_dn_data(part_dn_data[31:16]),
    .bist_mode(part_bist_mode[1]),
    .bist_cmd_valid(part_bist_cmd_valid[1]),
    .bist_cmd_write(part_bist_cmd_write[1]),
    .bist_cmd_addr(part_bist_cmd_addr[15:8]),
    .bist_cmd_data(part_bist_cmd_data[1]),
    .bist_fail(part_bist_fail[9:5]),
    .bist_fail_addr(part_bist_fail_addr[59:30]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(part_scan_out[15:8])
  );

  // Tributary YI
  oce_link_stage u_link_yi (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_rst_n(part_rst_n[2]),
    .epoch_start_in(epoch_start),
    .epoch_start_out(part_epoch_start[2]),
    .dn_valid_in(dn_valid[2]),
    .dn_last_in(dn_last[2]),
    .dn_data_in(dn_data[47:32]),
    .dn_valid_out(part_dn_valid[2]),
    .dn_last_out(part_dn_last[2]),
    .dn_data_out(part_dn_data[47:32]),
    .bist_mode_in(bist_mode),
    .bist_cmd_valid_in(mbist_cmd_valid),
    .bist_cmd_write_in(mbist_cmd_write),
    .bist_cmd_addr_in(mbist_cmd_addr),
    .bist_cmd_data_in(mbist_cmd_data),
    .bist_mode_out(part_bist_mode[2]),
    .bist_cmd_valid_out(part_bist_cmd_valid[2]),
    .bist_cmd_write_out(part_bist_cmd_write[2]),
    .bist_cmd_addr_out(part_bist_cmd_addr[23:16]),
    .bist_cmd_data_out(part_bist_cmd_data[2]),
    .up_valid_in(part_up_valid[2]),
    .up_last_in(part_up_last[2]),
    .up_data_in(part_up_data[47:32]),
    .up_valid_out(up_valid[2]),
    .up_last_out(up_last[2]),
    .up_data_out(up_data[47:32]),
    .bist_fail_in(part_bist_fail[14:10]),
    .bist_fail_addr_in(part_bist_fail_addr[89:60]),
    .bist_fail_out(bist_fail[14:10]),
    .bist_fail_addr_out(bist_fail_addr[89:60])
  );

  oce_part u_part_yi (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .smp_valid(yi_smp_valid),
    .smp_tag(yi_smp_tag),
    .smp_data(yi_smp_data),
    .dec_valid(yi_dec_valid),
    .dec_tag(yi_dec_tag),
    .dec_symbols(yi_dec_symbols),
    .dec_context(yi_dec_context),
    .ref_valid(yi_ref_valid),
    .ref_pair(yi_ref_pair),
    .ref_data(yi_ref_data),
    .epoch_start(part_epoch_start[2]),
    .fit_up_valid(part_up_valid[2]),
    .fit_up_last(part_up_last[2]),
    .fit_up_data(part_up_data[47:32]),
    .fit_dn_valid(part_dn_valid[2]),
    .fit_dn_last(part_dn_last[2]),
    .fit_dn_data(part_dn_data[47:32]),
    .bist_mode(part_bist_mode[2]),
    .bist_cmd_valid(part_bist_cmd_valid[2]),
    .bist_cmd_write(part_bist_cmd_write[2]),
    .bist_cmd_addr(part_bist_cmd_addr[23:16]),
    .bist_cmd_data(part_bist_cmd_data[2]),
    .bist_fail(part_bist_fail[14:10]),
    .bist_fail_addr(part_bist_fail_addr[89:60]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(part_scan_out[23:16])
  );

  // Tributary YQ
  oce_link_stage u_link_yq (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_rst_n(part_rst_n[3]),
    .epoch_start_in(epoch_start),
    .epoch_start_out(part_epoch_start[3]),
    .dn_valid_in(dn_valid[3]),
    .dn_last_in(dn_last[3]),
    .dn_data_in(dn_data[63:48]),
    .dn_valid_out(part_dn_valid[3]),
    .dn_last_out(part_dn_last[3]),
    .dn_data_out(part_dn_data[63:48]),
    .bist_mode_in(bist_mode),
    .bist_cmd_valid_in(mbist_cmd_valid),
    .bist_cmd_write_in(mbist_cmd_write),
    .bist_cmd_addr_in(mbist_cmd_addr),
    .bist_cmd_data_in(mbist_cmd_data),
    .bist_mode_out(part_bist_mode[3]),
    .bist_cmd_valid_out(part_bist_cmd_valid[3]),
    .bist_cmd_write_out(part_bist_cmd_write[3]),
    .bist_cmd_addr_out(part_bist_cmd_addr[31:24]),
    .bist_cmd_data_out(part_bist_cmd_data[3]),
    .up_valid_in(part_up_valid[3]),
    .up_last_in(part_up_last[3]),
    .up_data_in(part_up_data[63:48]),
    .up_valid_out(up_valid[3]),
    .up_last_out(up_last[3]),
    .up_data_out(up_data[63:48]),
    .bist_fail_in(part_bist_fail[19:15]),
    .bist_fail_addr_in(part_bist_fail_addr[119:90]),
    .bist_fail_out(bist_fail[19:15]),
    .bist_fail_addr_out(bist_fail_addr[119:90])
  );

  oce_part u_part_yq (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .smp_valid(yq_smp_valid),
    .smp_tag(yq_smp_tag),
    .smp_data(yq_smp_data),
    .dec_valid(yq_dec_valid),
    .dec_tag(yq_dec_tag),
    .dec_symbols(yq_dec_symbols),
    .dec_context(yq_dec_context),
    .ref_valid(yq_ref_valid),
    .ref_pair(yq_ref_pair),
    .ref_data(yq_ref_data),
    .epoch_start(part_epoch_start[3]),
    .fit_up_valid(part_up_valid[3]),
    .fit_up_last(part_up_last[3]),
    .fit_up_data(part_up_data[63:48]),
    .fit_dn_valid(part_dn_valid[3]),
    .fit_dn_last(part_dn_last[3]),
    .fit_dn_data(part_dn_data[63:48]),
    .bist_mode(part_bist_mode[3]),
    .bist_cmd_valid(part_bist_cmd_valid[3]),
    .bist_cmd_write(part_bist_cmd_write[3]),
    .bist_cmd_addr(part_bist_cmd_addr[31:24]),
    .bist_cmd_data(part_bist_cmd_data[3]),
    .bist_fail(part_bist_fail[19:15]),
    .bist_fail_addr(part_bist_fail_addr[119:90]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(part_scan_out[31:24])
  );

  // Chains are stitched through the partitions and the top after placement
  assign scan_out = '0;

  // Fit links, solver and memories
  oce_fit_control u_fit_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .epoch_cycle(epoch_cycle),
    .epoch_index(epoch_index),
    .forget(forget),
    .min_count(min_count),
    .default_var(default_var),
    .pivot_min(pivot_min),
    .drift_max(drift_max),
    .diverge_limit(diverge_limit),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_data(load_data),
    .load_done(load_done),
    .load_trib(load_trib),
    .load_ready(load_ready),
    .solver_pivot_min(solver_pivot_min),
    .solver_drift_max(solver_drift_max),
    .solver_diverge_limit(solver_diverge_limit),
    .result_valid(result_valid),
    .result_trib(result_trib),
    .result_accepted(result_accepted),
    .result_taps(result_taps),
    .up_valid(up_valid),
    .up_last(up_last),
    .up_data(up_data),
    .dn_valid(dn_valid),
    .dn_last(dn_last),
    .dn_data(dn_data),
    .verdict_valid(verdict_valid),
    .verdict_trib(verdict_trib),
    .verdict_accepted(verdict_accepted),
    .verdict_epoch(verdict_epoch),
    .store_pair_valid(store_pair_valid),
    .store_pair_index(store_pair_index),
    .store_pair_data(store_pair_data),
    .store_pair_done(store_pair_done),
    .store_playback_ready(store_playback_ready),
    .store_playback_request(store_playback_request),
    .store_playback_pair(store_playback_pair),
    .store_playback_grant(store_playback_grant),
    .store_read_data(store_read_data),
    .history_valid(history_valid),
    .history_address(history_address),
    .history_accepted(history_accepted),
    .history_taps(history_taps),
    .dropped(dropped),
    .skipped(skipped),
    .diverged(diverged)
  );

  oce_solver u_solver (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_data(load_data),
    .load_done(load_done),
    .load_trib(load_trib),
    .load_ready(load_ready),
    .pivot_min(solver_pivot_min),
    .drift_max(solver_drift_max),
    .diverge_limit(solver_diverge_limit),
    .result_valid(result_valid),
    .result_trib(result_trib),
    .result_accepted(result_accepted),
    .result_cause(result_cause),
    .result_taps(result_taps),
    .acquired(acquired),
    .accepted_taps(accepted_taps)
  );

  oce_ref_store u_ref_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .epoch_cycle(epoch_cycle),
    .epoch_index(epoch_index),
    .forget(forget),
    .forget_written(forget_written),
    .acquired(acquired),
    .verdict_valid(verdict_valid),
    .verdict_trib(verdict_trib),
    .verdict_accepted(verdict_accepted),
    .verdict_epoch(verdict_epoch),
    .pair_valid(store_pair_valid),
    .pair_index(store_pair_index),
    .pair_data(store_pair_data),
    .pair_done(store_pair_done),
    .playback_ready(store_playback_ready),
    .playback_request(store_playback_request),
    .playback_pair(store_playback_pair),
    .playback_grant(store_playback_grant),
    .window_request(store_window_request),
    .window_address(store_window_address),
    .window_grant(store_window_grant),
    .read_data(store_read_data),
    .committed_valid(committed_valid),
    .store_status(store_status),
    .committed_epoch(committed_epoch),
    .bist_mode(bist_mode),
    .bist_cmd_valid(mbist_cmd_valid),
    .bist_cmd_write(mbist_cmd_write),
    .bist_cmd_addr(mbist_cmd_addr),
    .bist_cmd_data(mbist_cmd_data),
    .bist_fail(store_bist_fail),
    .bist_fail_addr(store_bist_fail_addr)
  );

  oce_tap_history u_tap_history (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fit_valid(history_valid),
    .fit_address(history_address),
    .fit_accepted(history_accepted),
    .fit_taps(history_taps),
    .window_request(history_window_request),
    .window_address(history_window_address),
    .window_grant(history_window_grant),
    .read_data(history_read_data),
    .bist_mode(bist_mode),
    .bist_cmd_valid(mbist_cmd_valid),
    .bist_cmd_write(mbist_cmd_write),
    .bist_cmd_addr(mbist_cmd_addr),
    .bist_cmd_data(mbist_cmd_data),
    .bist_fail(history_bist_fail),
    .bist_fail_addr(history_bist_fail_addr)
  );

  // Register port
  oce_reg_port u_reg_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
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
    .history_request(history_window_request),
    .history_address(history_window_address),
    .history_grant(history_window_grant),
    .history_read_data(history_read_data),
    .store_request(store_window_request),
    .store_address(store_window_address),
    .store_grant(store_window_grant),
    .store_read_data(store_read_data)
  );

  // TAP and MBIST
  oce_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(tap_bist_mode),
    .bist_start(tap_bist_start),
    .bist_done(mbist_done),
    .bist_result(bist_result)
  );

  oce_sync u_bist_mode_sync (
    .clk(clk),
    .d(tap_bist_mode),
    .q(bist_mode)
  );

  oce_sync u_bist_start_sync (
    .clk(clk),
    .d(tap_bist_start),
    .q(bist_start)
  );

  oce_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .start(bist_start),
    .cmd_valid(mbist_cmd_valid),
    .cmd_write(mbist_cmd_write),
    .cmd_addr(mbist_cmd_addr),
    .cmd_data(mbist_cmd_data),
    .done(mbist_done),
    .abort(mbist_abort)
  );

  // MBIST results, macro m = 5t + j in the partitions, then the two top macros
  for (genvar m = 0; m < TRIBS * BIST_PART_MACROS; m++) begin : g_bist_result
    assign bist_result[9*m] = bist_fail[m];
    assign bist_result[9*m+8 : 9*m+1] = {2'd0, bist_fail_addr[6*m +: 6]};
  end

  assign bist_result[9*BIST_REF_STORE] = store_bist_fail;
  assign bist_result[9*BIST_REF_STORE+8 : 9*BIST_REF_STORE+1] = store_bist_fail_addr;
  assign bist_result[9*BIST_TAP_HISTORY] = history_bist_fail;
  assign bist_result[9*BIST_TAP_HISTORY+8 : 9*BIST_TAP_HISTORY+1] = history_bist_fail_addr;

  assign mbist_fail = |bist_fail || store_bist_fail || history_bist_fail;

endmodule
