// Register file on the core clock: the core half of the register-port handshake.
// A request from the front end is synchronized, its word copied, and the
// access made: configuration and status registers in two cycles, the memory
// windows behind the estimator's own accesses. The read word is then held and
// acknowledged until the request falls.
module oce_registers
  import oce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // From the front end, on the register-port clock
  input  logic                   request,
  input  logic                   request_we,
  input  logic [11:0]            request_address,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge,
  output logic [31:0]            acknowledge_data,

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

  localparam logic [31:0] ID_VALUE = {28'h0CE0000, 4'(TAPS)};

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_WINDOW,
    ACCESS_WINDOW_DATA,
    ACCESS_RELEASE
  } access_t;

  logic        request_sync;
  access_t     access_state;
  logic        start;
  logic        copy_clk;
  logic        access_we;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic        history_window;
  logic        store_window;
  logic        config_write;
  logic        config_clk;
  logic [31:0] register_value;
  logic [63:0] window_word;
  logic        hold_load;
  logic [31:0] hold_value;
  logic        hold_clk;
  logic [15:0] tap_table [32];

  oce_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  assign start = access_state == ACCESS_IDLE && request_sync && !acknowledge;

  // Copy of the request word, taken once the request is seen
  oce_clock_gate u_copy_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_we <= request_we;
    access_address <= request_address;
    access_wdata <= request_wdata;
  end

  assign history_window = access_address[11:9] == 3'b010;
  assign store_window = access_address[11:9] == 3'b100;

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      history_request <= 1'b0;
      store_request <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (start) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (!access_we && (history_window || store_window)) begin
            access_state <= ACCESS_WINDOW;
            history_request <= history_window;
            store_request <= store_window;
          end else begin
            access_state <= ACCESS_RELEASE;
            acknowledge <= 1'b1;
          end
        end
        ACCESS_WINDOW: begin
          if ((history_request && history_grant) || (store_request && store_grant)) begin
            access_state <= ACCESS_WINDOW_DATA;
            history_request <= 1'b0;
            store_request <= 1'b0;
          end
        end
        ACCESS_WINDOW_DATA: begin
          access_state <= ACCESS_RELEASE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign history_address = access_address[8:1];
  assign store_address = access_address[8:1];

  // Configuration registers
  assign config_write = access_state == ACCESS_DECODE && access_we;

  oce_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      forget <= 2'd2;
      min_count <= 16'd16;
      default_var <= 16'h0040;
      pivot_min <= 32'd64;
      drift_max <= 16'h0800;
      diverge_limit <= 4'd3;
    end else begin
      case (access_address)
        12'h001: forget <= access_wdata[1:0];
        12'h002: min_count <= access_wdata[15:0];
        12'h003: default_var <= access_wdata[15:0];
        12'h004: pivot_min <= access_wdata;
        12'h005: drift_max <= access_wdata[15:0];
        12'h006: diverge_limit <= access_wdata[3:0];
        default: ;
      endcase
    end
  end

  // FORGET write strobe, in the first cycle of the new value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forget_written <= 1'b0;
    end else begin
      forget_written <= config_write && access_address == 12'h001;
    end
  end

  // Last accepted taps by word address, zero past TAPS
  always_comb begin
    for (int t = 0; t < TRIBS; t++) begin
      for (int i = 0; i < 8; i++) begin
        tap_table[8*t+i] = i < TAPS ? accepted_taps[16*(TAPS*t+i) +: 16] : 16'd0;
      end
    end
  end

  // Register read

  always_comb begin
    register_value = '0;
    if (access_address[11:6] == 6'd0) begin
      case (access_address[5:2])
        4'h0: begin
          case (access_address[1:0])
            2'd0: register_value = ID_VALUE;
            2'd1: register_value = {30'd0, forget};
            2'd2: register_value = {16'd0, min_count};
            default: register_value = {16'd0, default_var};
          endcase
        end
        4'h1: begin
          case (access_address[1:0])
            2'd0: register_value = pivot_min;
            2'd1: register_value = {16'd0, drift_max};
            2'd2: register_value = {28'd0, diverge_limit};
            default: register_value = '0;
          endcase
        end
        4'h2: begin
          case (access_address[1:0])
            2'd0: register_value = {21'd0, mbist_abort, mbist_fail, mbist_done, committed_valid, acquired};
            2'd1: register_value = epoch_index;
            default: register_value = '0;
          endcase
        end
        4'h4: register_value = {16'd0, dropped[16*access_address[1:0] +: 16]};
        4'h5: register_value = {16'd0, skipped[16*access_address[1:0] +: 16]};
        4'h6: register_value = {16'd0, diverged[16*access_address[1:0] +: 16]};
        4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF: begin
          register_value = 32'($signed(tap_table[access_address[4:0]]));
        end
        default: register_value = '0;
      endcase
    end else if (access_address[11:3] == 9'h008) begin
      if (access_address[2]) begin
        register_value = committed_epoch[32*access_address[1:0] +: 32];
      end else begin
        register_value = {20'd0, store_status[12*access_address[1:0] +: 12]};
      end
    end
  end

  // Held read word
  assign window_word = access_address[11] ? store_read_data : history_read_data;
  assign hold_load = (access_state == ACCESS_DECODE && !(!access_we && (history_window || store_window)))
                     || access_state == ACCESS_WINDOW_DATA;

  always_comb begin
    if (access_state == ACCESS_WINDOW_DATA) begin
      hold_value = access_address[0] ? window_word[63:32] : window_word[31:0];
    end else if (access_we) begin
      hold_value = '0;
    end else begin
      hold_value = register_value;
    end
  end

  oce_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  // No reset on the held word: the front end samples it after seeing the
  // acknowledge, and a core reset in that window must not change it.
  always_ff @(posedge hold_clk) begin
    acknowledge_data <= hold_value;
  end

endmodule
