// Least-squares sums over the four lanes, with the epoch snapshot.
// Each pair adds v[i]*v[j] to R and v[i]*y to p for every lane. The lane
// products are summed in d2 and accumulated in d3, so the copy to the
// snapshot is taken at the d3 cycle with c = 4095 and holds exactly the
// updates whose d4 lies in the epoch. Dropped and skipped beats are counted
// on the same schedule.
module oce_ls_accum
  import oce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic        pair_dropped,
  input  logic [31:0] pair_samples,
  input  logic [19:0] pair_symbols,
  input  logic        slot_read,
  input  logic        epoch_last,
  output logic [R_TERMS*R_WIDTH-1:0] snapshot_r,
  output logic [TAPS*P_WIDTH-1:0] snapshot_p,
  output logic [15:0] snapshot_dropped,
  output logic [15:0] snapshot_skipped
);

  localparam int R_STEP_WIDTH = 7;
  localparam int P_STEP_WIDTH = 12;
  localparam int COUNTER_WIDTH = 16;

  function automatic int term_index(input int row, input int column);
    return row * TAPS - row * (row - 1) / 2 + column - row;
  endfunction

  logic signed [2:0] level [LANES][TAPS];
  logic signed [7:0] sample [LANES];
  logic signed [R_STEP_WIDTH-1:0] r_step_d2 [R_TERMS];
  logic signed [P_STEP_WIDTH-1:0] p_step_d2 [TAPS];

  logic signed [R_STEP_WIDTH-1:0] r_step [R_TERMS];
  logic signed [P_STEP_WIDTH-1:0] p_step [TAPS];
  logic        dropped_step;
  logic        skipped_step;

  logic signed [R_WIDTH-1:0] r_sum [R_TERMS];
  logic signed [P_WIDTH-1:0] p_sum [TAPS];
  logic [COUNTER_WIDTH-1:0] dropped_count;
  logic [COUNTER_WIDTH-1:0] skipped_count;

  logic signed [R_WIDTH:0] r_wide [R_TERMS];
  logic signed [P_WIDTH:0] p_wide [TAPS];
  logic signed [R_WIDTH-1:0] r_next [R_TERMS];
  logic signed [P_WIDTH-1:0] p_next [TAPS];

  logic        snapshot_clk;

  // d2: regression vectors and lane sums
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample[lane] = pair_samples[8*lane+:8];
      for (int k = 0; k < TAPS; k++) begin
        level[lane][k] = symbol_level(pair_symbols[2*(6+lane-k)+:2]);
      end
    end
  end

  // Every product of two levels is odd, so a sum over four lanes is even, and
  // on the diagonal (1 or 9 per lane) a multiple of 4 that is never negative.
  // Only the bits that can change are registered.
  for (genvar row = 0; row < TAPS; row++) begin : g_row
    for (genvar column = row; column < TAPS; column++) begin : g_column
      localparam int TERM = term_index(row, column);

      always_comb begin
        r_step_d2[TERM] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          r_step_d2[TERM] = r_step_d2[TERM] + R_STEP_WIDTH'(level[lane][row] * level[lane][column]);
        end
      end

      if (row == column) begin : g_square
        logic [R_STEP_WIDTH-4:0] quarter;

        always_ff @(posedge clk) begin
          quarter <= pair_valid ? r_step_d2[TERM][R_STEP_WIDTH-2:2] : '0;
        end

        assign r_step[TERM] = {1'b0, quarter, 2'b00};
      end else begin : g_cross
        logic signed [R_STEP_WIDTH-2:0] half;

        always_ff @(posedge clk) begin
          half <= pair_valid ? r_step_d2[TERM][R_STEP_WIDTH-1:1] : '0;
        end

        assign r_step[TERM] = {half, 1'b0};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      p_step_d2[k] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        p_step_d2[k] = p_step_d2[k] + P_STEP_WIDTH'(level[lane][k] * sample[lane]);
      end
    end
  end

  // No reset here: the steps follow pair_valid, which reset clears
  always_ff @(posedge clk) begin
    dropped_step <= pair_dropped;
    skipped_step <= pair_valid & slot_read;
    for (int k = 0; k < TAPS; k++) begin
      p_step[k] <= pair_valid ? p_step_d2[k] : '0;
    end
  end

  // d3: saturating accumulation, restarted for the first update of an epoch
  always_comb begin
    for (int term = 0; term < R_TERMS; term++) begin
      r_wide[term] = (R_WIDTH + 1)'(r_sum[term]) + (R_WIDTH + 1)'(r_step[term]);
      if (r_wide[term][R_WIDTH] != r_wide[term][R_WIDTH-1]) begin
        r_next[term] = r_wide[term][R_WIDTH] ? {1'b1, {(R_WIDTH - 1){1'b0}}} : {1'b0, {(R_WIDTH - 1){1'b1}}};
      end else begin
        r_next[term] = r_wide[term][R_WIDTH-1:0];
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      p_wide[k] = (P_WIDTH + 1)'(p_sum[k]) + (P_WIDTH + 1)'(p_step[k]);
      if (p_wide[k][P_WIDTH] != p_wide[k][P_WIDTH-1]) begin
        p_next[k] = p_wide[k][P_WIDTH] ? {1'b1, {(P_WIDTH - 1){1'b0}}} : {1'b0, {(P_WIDTH - 1){1'b1}}};
      end else begin
        p_next[k] = p_wide[k][P_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int term = 0; term < R_TERMS; term++) begin
        r_sum[term] <= '0;
      end
      for (int k = 0; k < TAPS; k++) begin
        p_sum[k] <= '0;
      end
      dropped_count <= '0;
      skipped_count <= '0;
    end else if (epoch_last) begin
      for (int term = 0; term < R_TERMS; term++) begin
        r_sum[term] <= R_WIDTH'(r_step[term]);
      end
      for (int k = 0; k < TAPS; k++) begin
        p_sum[k] <= P_WIDTH'(p_step[k]);
      end
      dropped_count <= COUNTER_WIDTH'(dropped_step);
      skipped_count <= COUNTER_WIDTH'(skipped_step);
    end else begin
      for (int term = 0; term < R_TERMS; term++) begin
        r_sum[term] <= r_next[term];
      end
      for (int k = 0; k < TAPS; k++) begin
        p_sum[k] <= p_next[k];
      end
      if (dropped_step && !(&dropped_count)) begin
        dropped_count <= dropped_count + 1'b1;
      end
      if (skipped_step && !(&skipped_count)) begin
        skipped_count <= skipped_count + 1'b1;
      end
    end
  end

  // Snapshot
  oce_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(epoch_last | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot_r <= '0;
      snapshot_p <= '0;
      snapshot_dropped <= '0;
      snapshot_skipped <= '0;
    end else begin
      for (int term = 0; term < R_TERMS; term++) begin
        snapshot_r[R_WIDTH*term+:R_WIDTH] <= r_sum[term];
      end
      for (int k = 0; k < TAPS; k++) begin
        snapshot_p[P_WIDTH*k+:P_WIDTH] <= p_sum[k];
      end
      snapshot_dropped <= dropped_count;
      snapshot_skipped <= skipped_count;
    end
  end

endmodule
