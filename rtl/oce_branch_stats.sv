// Branch statistics of one lane: count, sum and sum of squares per branch.
// The bank is read in d2, its data is registered at the end of d3, and the
// read-modify-write closes in d4, with the results of the two previous d4
// cycles forwarded ahead of the macro's data. In a merge slot the same path
// reads the merge's entry, hands it over, and writes back the forgotten value.
module oce_branch_stats
  import oce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic [5:0]  update_branch,
  input  logic [7:0]  update_sample,
  input  logic        slot_read,
  input  logic [5:0]  slot_entry,
  input  logic        forget_two,
  output logic [63:0] merge_value,
  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic [7:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  localparam int SUM_LOW = COUNT_WIDTH;
  localparam int SUMSQ_LOW = COUNT_WIDTH + SUM_WIDTH;

  logic [63:0] written;
  logic        op_valid_d2;
  logic [5:0]  addr_d2;
  logic [63:0] bank_word;

  logic        op_valid_d3;
  logic        forget_d3;
  logic [5:0]  addr_d3;
  logic [7:0]  sample_d3;
  logic        written_d3;
  logic [12:0] square_d3;

  logic        op_valid_d4;
  logic        forget_d4;
  logic [5:0]  addr_d4;
  logic [7:0]  sample_d4;
  logic [12:0] square_d4;
  logic [63:0] read_d4;
  logic        match_last_d4;
  logic        match_prior_d4;

  logic        last_valid;
  logic [5:0]  last_addr;
  logic [63:0] last_value;
  logic [63:0] prior_value;

  logic [63:0] current;
  logic [COUNT_WIDTH-1:0] count;
  logic signed [SUM_WIDTH-1:0] sum;
  logic [SUMSQ_WIDTH-1:0] sumsq;

  logic [COUNT_WIDTH-1:0] count_updated;
  logic signed [SUM_WIDTH:0] sum_wide;
  logic signed [SUM_WIDTH-1:0] sum_updated;
  logic [SUMSQ_WIDTH:0] sumsq_wide;
  logic [SUMSQ_WIDTH-1:0] sumsq_updated;

  logic [COUNT_WIDTH-1:0] count_shifted;
  logic signed [SUM_WIDTH-1:0] sum_shifted;
  logic [SUMSQ_WIDTH-1:0] sumsq_shifted;
  logic        count_round;
  logic        sum_round;
  logic        sumsq_round;
  logic [COUNT_WIDTH-1:0] count_forgotten;
  logic signed [SUM_WIDTH-1:0] sum_forgotten;
  logic [SUMSQ_WIDTH-1:0] sumsq_forgotten;
  logic        forget_applies;
  logic [63:0] result;

  logic        merge_clk;

  // d2: bank read, the merge slot taking the lane's place
  assign op_valid_d2 = update_valid | slot_read;
  assign addr_d2 = slot_read ? slot_entry : update_branch;

  oce_ram_64x64_1r1w u_bank_ram (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en(op_valid_d2),
    .rd_addr(addr_d2),
    .rd_data(bank_word),
    .wr_en(op_valid_d4),
    .wr_addr(addr_d4),
    .wr_data(result),
    .bist_mode(bist_mode),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_data(bist_cmd_data),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

  // Written flags, read with the bank and set by every write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (op_valid_d4) begin
      written[addr_d4] <= 1'b1;
    end
  end

  // d2 to d3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_d3 <= 1'b0;
      forget_d3 <= 1'b0;
    end else begin
      op_valid_d3 <= op_valid_d2;
      forget_d3 <= slot_read;
    end
  end

  always_ff @(posedge clk) begin
    addr_d3 <= addr_d2;
    sample_d3 <= update_sample;
    written_d3 <= written[addr_d2];
  end

  // y*y has bit 1 clear and bit 0 equal to y's, so only bits 14:2 are kept
  assign square_d3 = 13'(15'($signed(sample_d3) * $signed(sample_d3)) >> 2);

  // d3 to d4: the forwarding selects are settled here, off the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_d4 <= 1'b0;
      forget_d4 <= 1'b0;
    end else begin
      op_valid_d4 <= op_valid_d3;
      forget_d4 <= forget_d3;
    end
  end

  always_ff @(posedge clk) begin
    addr_d4 <= addr_d3;
    sample_d4 <= sample_d3;
    square_d4 <= square_d3;
    read_d4 <= written_d3 ? bank_word : 64'd0;
    match_last_d4 <= op_valid_d4 & (addr_d4 == addr_d3);
    match_prior_d4 <= last_valid & (last_addr == addr_d3);
  end

  // d4: newest value of the entry
  always_comb begin
    if (match_last_d4) begin
      current = last_value;
    end else if (match_prior_d4) begin
      current = prior_value;
    end else begin
      current = read_d4;
    end
  end

  assign count = current[COUNT_WIDTH-1:0];
  assign sum = current[SUMSQ_LOW-1:SUM_LOW];
  assign sumsq = current[63:SUMSQ_LOW];

  // Saturating update
  assign count_updated = (&count) ? count : count + 1'b1;

  assign sum_wide = (SUM_WIDTH + 1)'(sum) + (SUM_WIDTH + 1)'($signed(sample_d4));

  always_comb begin
    if (sum_wide[SUM_WIDTH] != sum_wide[SUM_WIDTH-1]) begin
      sum_updated = sum_wide[SUM_WIDTH] ? {1'b1, {(SUM_WIDTH - 1){1'b0}}} : {1'b0, {(SUM_WIDTH - 1){1'b1}}};
    end else begin
      sum_updated = sum_wide[SUM_WIDTH-1:0];
    end
  end

  assign sumsq_wide = {1'b0, sumsq} + (SUMSQ_WIDTH + 1)'({square_d4, 1'b0, sample_d4[0]});
  assign sumsq_updated = sumsq_wide[SUMSQ_WIDTH] ? '1 : sumsq_wide[SUMSQ_WIDTH-1:0];

  // Forgetting: x - round(x / 2^F) is x + ~(x >>> F) + ~x[F-1], one adder per field
  assign count_shifted = forget_two ? count >> 2 : count >> 1;
  assign sum_shifted = forget_two ? sum >>> 2 : sum >>> 1;
  assign sumsq_shifted = forget_two ? sumsq >> 2 : sumsq >> 1;

  assign count_round = forget_two ? count[1] : count[0];
  assign sum_round = forget_two ? sum[1] : sum[0];
  assign sumsq_round = forget_two ? sumsq[1] : sumsq[0];

  assign count_forgotten = count + ~count_shifted + {{(COUNT_WIDTH - 1){1'b0}}, ~count_round};
  assign sum_forgotten = sum + ~sum_shifted + $signed({{(SUM_WIDTH - 1){1'b0}}, ~sum_round});
  assign sumsq_forgotten = sumsq + ~sumsq_shifted + {{(SUMSQ_WIDTH - 1){1'b0}}, ~sumsq_round};

  assign forget_applies = |count[COUNT_WIDTH-1:6];

  always_comb begin
    if (!forget_d4) begin
      result = {sumsq_updated, sum_updated, count_updated};
    end else if (forget_applies) begin
      result = {sumsq_forgotten, sum_forgotten, count_forgotten};
    end else begin
      result = current;
    end
  end

  // Written-back values for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= op_valid_d4;
    end
  end

  always_ff @(posedge clk) begin
    last_addr <= addr_d4;
    last_value <= result;
    prior_value <= last_value;
  end

  // Slot value for the merge
  oce_clock_gate u_merge_gate (
    .clk(clk),
    .enable(forget_d4),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_value <= current;
  end

endmodule
