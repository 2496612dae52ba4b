// Sample history: pairs each decision beat with its sample beat by tag.
// A sample beat is written at its tag and marks the entry written. A decision
// beat reads its entry in d0, gets the samples from the macro in d1 and leaves
// in d2 as a pair, or as a dropped beat when the entry was never written.
module oce_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_write,
  input  logic [5:0]  sample_tag,
  input  logic [31:0] sample_data,
  input  logic        decision_valid,
  input  logic [5:0]  decision_tag,
  input  logic [19:0] decision_symbols,
  output logic        pair_valid,
  output logic        pair_dropped,
  output logic [31:0] pair_samples,
  output logic [19:0] pair_symbols,
  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic [7:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  logic [63:0] written;
  logic        read_valid;
  logic        read_hit;
  logic [19:0] read_symbols;
  logic [63:0] read_word;

  // Written flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (sample_write) begin
      written[sample_tag] <= 1'b1;
    end
  end

  // The macro returns the old word on a read and write of one address, and
  // the flag is taken before the write, so both see the entry as it was.
  oce_ram_64x64_1r1w u_history_ram (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en(decision_valid),
    .rd_addr(decision_tag),
    .rd_data(read_word),
    .wr_en(sample_write),
    .wr_addr(sample_tag),
    .wr_data({32'd0, sample_data}),
    .bist_mode(bist_mode),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_data(bist_cmd_data),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

  // d0 to d1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_hit <= written[decision_tag];
    read_symbols <= decision_symbols;
  end

  // d1 to d2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_dropped <= 1'b0;
    end else begin
      pair_valid <= read_valid & read_hit;
      pair_dropped <= read_valid & ~read_hit;
    end
  end

  always_ff @(posedge clk) begin
    pair_samples <= read_word[31:0];
    pair_symbols <= read_symbols;
  end

endmodule
