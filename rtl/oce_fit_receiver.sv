// fit_up packet receiver for one partition: SNAPSHOT terms and REFPAIR words
module oce_fit_receiver
  import oce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        up_valid,
  input  logic        up_last,
  input  logic [15:0] up_data,

  // SNAPSHOT terms, in packet order
  output logic        snapshot_term_valid,
  output logic [SNAPSHOT_INDEX_WIDTH-1:0] snapshot_term_index,
  output logic [31:0] snapshot_term_data,
  output logic        snapshot_done,

  // A complete REFPAIR, held until the reference store takes it
  output logic        refpair_valid,
  output logic [4:0]  refpair_pair,
  output logic [63:0] refpair_data,
  input  logic        refpair_grant
);

  logic        in_packet;
  logic        is_snapshot;
  logic        is_refpair;
  logic [SNAPSHOT_WORD_INDEX_WIDTH-1:0] word_count;
  logic [15:0] low_half;
  logic        header;
  logic        snapshot_word;
  logic        refpair_word;
  logic        refpair_clk;

  assign header = up_valid && !in_packet;
  assign snapshot_word = up_valid && in_packet && is_snapshot;
  assign refpair_word = up_valid && in_packet && is_refpair;

  // Packet framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      is_snapshot <= 1'b0;
      is_refpair <= 1'b0;
      word_count <= '0;
    end else if (header) begin
      in_packet <= !up_last;
      is_snapshot <= up_data[15:12] == UP_SNAPSHOT;
      is_refpair <= up_data[15:12] == UP_REFPAIR;
      word_count <= '0;
    end else if (up_valid) begin
      in_packet <= !up_last;
      word_count <= word_count + 1'b1;
    end
  end

  // Snapshot terms, low half first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_term_valid <= 1'b0;
      snapshot_done <= 1'b0;
    end else begin
      snapshot_term_valid <= snapshot_word && word_count[0];
      snapshot_done <= snapshot_word && up_last;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_word && !word_count[0]) begin
      low_half <= up_data;
    end
    if (snapshot_word && word_count[0]) begin
      snapshot_term_index <= word_count[SNAPSHOT_WORD_INDEX_WIDTH-1:1];
      snapshot_term_data <= {up_data, low_half};
    end
  end

  // Reference pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refpair_valid <= 1'b0;
    end else if (refpair_word && up_last) begin
      refpair_valid <= 1'b1;
    end else if (refpair_grant) begin
      refpair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header && up_data[15:12] == UP_REFPAIR) begin
      refpair_pair <= up_data[4:0];
    end
  end

  oce_clock_gate u_refpair_gate (
    .clk(clk),
    .enable(refpair_word),
    .test_enable(scan_en),
    .gated_clk(refpair_clk)
  );

  always_ff @(posedge refpair_clk) begin
    for (int w = 0; w < 4; w++) begin
      if (word_count[1:0] == 2'(w)) begin
        refpair_data[16*w +: 16] <= up_data;
      end
    end
  end

endmodule
