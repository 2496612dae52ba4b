// Reference store: access arbiter in front of the 128x64 macro, writes first, then playback, then register reads
module oce_ref_store (
  input  logic         clk,
  input  logic         rst_n,

  // Fresh pairs from the four receivers, pair k of tributary t at 32t + k
  input  logic [3:0]   write_request,
  input  logic [19:0]  write_pair,
  input  logic [255:0] write_data,
  output logic [3:0]   write_grant,

  // Playback reads, one pair index for all four tributaries
  input  logic [3:0]   playback_request,
  input  logic [4:0]   playback_pair,
  output logic [3:0]   playback_grant,

  // Register-port window
  input  logic         window_request,
  input  logic [6:0]   window_address,
  output logic         window_grant,

  // Read data, in the cycle after the grant
  output logic [63:0]  read_data,

  // MBIST broadcast and result
  input  logic         bist_mode,
  input  logic         bist_cmd_valid,
  input  logic         bist_cmd_write,
  input  logic [7:0]   bist_cmd_addr,
  input  logic         bist_cmd_data,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_addr
);

  logic        enable;
  logic        write;
  logic [6:0]  address;
  logic [63:0] wdata;
  logic        bist_mode_q;
  logic        bist_cmd_valid_q;
  logic        bist_cmd_write_q;
  logic [7:0]  bist_cmd_addr_q;
  logic        bist_cmd_data_q;

  // Fixed priority, lowest tributary first
  always_comb begin
    write_grant = '0;
    playback_grant = '0;
    window_grant = 1'b0;
    enable = 1'b1;
    write = 1'b0;
    address = window_address;
    wdata = write_data[63:0];
    if (write_request[0]) begin
      write_grant[0] = 1'b1;
      write = 1'b1;
      address = {2'd0, write_pair[4:0]};
      wdata = write_data[63:0];
    end else if (write_request[1]) begin
      write_grant[1] = 1'b1;
      write = 1'b1;
      address = {2'd1, write_pair[9:5]};
      wdata = write_data[127:64];
    end else if (write_request[2]) begin
      write_grant[2] = 1'b1;
      write = 1'b1;
      address = {2'd2, write_pair[14:10]};
      wdata = write_data[191:128];
    end else if (write_request[3]) begin
      write_grant[3] = 1'b1;
      write = 1'b1;
      address = {2'd3, write_pair[19:15]};
      wdata = write_data[255:192];
    end else if (playback_request[0]) begin
      playback_grant[0] = 1'b1;
      address = {2'd0, playback_pair};
    end else if (playback_request[1]) begin
      playback_grant[1] = 1'b1;
      address = {2'd1, playback_pair};
    end else if (playback_request[2]) begin
      playback_grant[2] = 1'b1;
      address = {2'd2, playback_pair};
    end else if (playback_request[3]) begin
      playback_grant[3] = 1'b1;
      address = {2'd3, playback_pair};
    end else if (window_request) begin
      window_grant = 1'b1;
    end else begin
      enable = 1'b0;
    end
  end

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

  oce_ram_128x64_1p u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .en(enable),
    .we(write),
    .addr(address),
    .wdata(wdata),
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
