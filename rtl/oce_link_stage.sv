// One register stage on every functional signal between the top and one partition
module oce_link_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Towards the partition
  output logic        part_rst_n,
  input  logic        epoch_start_in,
  output logic        epoch_start_out,
  input  logic        dn_valid_in,
  input  logic        dn_last_in,
  input  logic [15:0] dn_data_in,
  output logic        dn_valid_out,
  output logic        dn_last_out,
  output logic [15:0] dn_data_out,
  input  logic        bist_mode_in,
  input  logic        bist_cmd_valid_in,
  input  logic        bist_cmd_write_in,
  input  logic [7:0]  bist_cmd_addr_in,
  input  logic        bist_cmd_data_in,
  output logic        bist_mode_out,
  output logic        bist_cmd_valid_out,
  output logic        bist_cmd_write_out,
  output logic [7:0]  bist_cmd_addr_out,
  output logic        bist_cmd_data_out,

  // From the partition
  input  logic        up_valid_in,
  input  logic        up_last_in,
  input  logic [15:0] up_data_in,
  output logic        up_valid_out,
  output logic        up_last_out,
  output logic [15:0] up_data_out,
  input  logic [4:0]  bist_fail_in,
  input  logic [29:0] bist_fail_addr_in,
  output logic [4:0]  bist_fail_out,
  output logic [29:0] bist_fail_addr_out
);

  // Partition reset, one register behind the top's own
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_start_out <= 1'b0;
      dn_valid_out <= 1'b0;
      dn_last_out <= 1'b0;
      up_valid_out <= 1'b0;
      up_last_out <= 1'b0;
      bist_mode_out <= 1'b0;
      bist_cmd_valid_out <= 1'b0;
      bist_cmd_write_out <= 1'b0;
      bist_fail_out <= '0;
      bist_fail_addr_out <= '0;
    end else begin
      epoch_start_out <= epoch_start_in;
      dn_valid_out <= dn_valid_in;
      dn_last_out <= dn_last_in;
      up_valid_out <= up_valid_in;
      up_last_out <= up_last_in;
      bist_mode_out <= bist_mode_in;
      bist_cmd_valid_out <= bist_cmd_valid_in;
      bist_cmd_write_out <= bist_cmd_write_in;
      bist_fail_out <= bist_fail_in;
      bist_fail_addr_out <= bist_fail_addr_in;
    end
  end

  // Data, qualified by the valid bits above
  always_ff @(posedge clk) begin
    dn_data_out <= dn_data_in;
    up_data_out <= up_data_in;
    bist_cmd_addr_out <= bist_cmd_addr_in;
    bist_cmd_data_out <= bist_cmd_data_in;
  end

endmodule
