// Tap history: formats each fit into a 64-bit word and writes it ahead of register-port reads
module oce_tap_history
  import oce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // One fit, word address 4 * (epoch mod 64) + tributary
  input  logic                 fit_valid,
  input  logic [7:0]           fit_address,
  input  logic                 fit_accepted,
  input  logic [TAPS*16-1:0]   fit_taps,

  // Register-port window, read data in the cycle after the grant
  input  logic                 window_request,
  input  logic [7:0]           window_address,
  output logic                 window_grant,
  output logic [63:0]          read_data,

  // MBIST broadcast and result
  input  logic                 bist_mode,
  input  logic                 bist_cmd_valid,
  input  logic                 bist_cmd_write,
  input  logic [7:0]           bist_cmd_addr,
  input  logic                 bist_cmd_data,
  output logic                 bist_fail,
  output logic [7:0]           bist_fail_addr
);

  localparam int W = HISTORY_TAP_WIDTH;

  logic [W-1:0] history_taps [TAPS];
  logic [63:0] word;
  logic [63:0] word_q;
  logic [7:0]  address_q;
  logic        write_pending;
  logic        word_clk;
  logic        enable;
  logic [7:0]  address;
  logic        bist_mode_q;
  logic        bist_cmd_valid_q;
  logic        bist_cmd_write_q;
  logic [7:0]  bist_cmd_addr_q;
  logic        bist_cmd_data_q;

  // Tap rounding to W bits, saturated
  for (genvar i = 0; i < TAPS; i++) begin : g_round
    logic signed [15:0] tap;

    assign tap = fit_taps[16*i +: 16];

    if (W >= 16) begin : g_widen
      assign history_taps[i] = W'(tap) <<< (W - 16);
    end else begin : g_narrow
      localparam logic signed [16:0] HALF = 17'sd1 <<< (15 - W);
      localparam logic signed [16:0] LIMIT = 17'sd1 <<< (W - 1);
      logic signed [16:0] rounded;

      assign rounded = (17'(tap) + HALF) >>> (16 - W);
      assign history_taps[i] = rounded >= LIMIT ? {1'b0, {(W-1){1'b1}}} : rounded[W-1:0];
    end
  end

  always_comb begin
    word = '0;
    word[63] = fit_accepted;
    for (int i = 0; i < TAPS; i++) begin
      word[W*i +: W] = history_taps[i];
    end
  end

  oce_clock_gate u_word_gate (
    .clk(clk),
    .enable(fit_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= word;
    address_q <= fit_address;
  end

  // The fit's write wins over a window read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= fit_valid;
    end
  end

  assign window_grant = window_request && !write_pending;
  assign enable = write_pending || window_request;
  assign address = write_pending ? address_q : window_address;

  // MBIST broadcast stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
      bist_cmd_valid_q <= 1'b0;
      bist_cmd_write_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_cmd_valid_q <= bist_cmd_valid;
      bist_cmd_write_q <= bist_cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_cmd_addr_q <= bist_cmd_addr;
    bist_cmd_data_q <= bist_cmd_data;
  end

  oce_ram_256x64_1p u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .en(enable),
    .we(write_pending),
    .addr(address),
    .wdata(word_q),
    .rdata(read_data),
    .bist_mode(bist_mode_q),
    .bist_cmd_valid(bist_cmd_valid_q),
    .bist_cmd_write(bist_cmd_write_q),
    .bist_cmd_addr(bist_cmd_addr_q),
    .bist_cmd_data(bist_cmd_data_q),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

endmodule
