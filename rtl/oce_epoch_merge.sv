// Epoch merge: builds reference p from the four lanes' entry p in its slot and
// sends the references in pairs. The slot's values are summed one cycle after
// the slot, the mean and the variance quotients are found by two sequential
// dividers, and the mean is squared by shift and add, all within the 64
// cycles before the next slot. Pair k is loaded for c = 128k + 191 from the
// built references in a fresh epoch or from the playback buffer otherwise.
module oce_epoch_merge
  import oce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch_first,
  input  logic [11:0] epoch_cycle,
  input  logic [LANES*64-1:0] lane_values,
  input  logic [3*TAP_WIDTH-1:0] taps,
  input  logic        epoch_fresh,
  input  logic        epoch_playback,
  input  logic [15:0] min_count,
  input  logic [15:0] default_var,
  input  logic        playback_loaded,
  input  logic [4:0]  playback_pair,
  input  logic [63:0] playback_data,
  output logic        playback_taken,
  output logic        refpair_request,
  output logic        ref_valid,
  output logic [4:0]  ref_pair,
  output logic [63:0] ref_data
);

  localparam int SUM_LOW = COUNT_WIDTH;
  localparam int SUMSQ_LOW = COUNT_WIDTH + SUM_WIDTH;
  localparam int MEAN_QUOTIENT_WIDTH = 16;
  localparam int VAR_QUOTIENT_WIDTH = 21;

  logic        slot_now;
  logic [5:0]  entry;
  logic        build_sum;
  logic        build_start;
  logic        half;
  logic signed [TAP_WIDTH+1:0] pred_term [3];
  logic [15:0] slot_min_count;
  logic [15:0] slot_default_var;
  logic        capture_clk;

  logic [15:0] count_total;
  logic signed [23:0] sum_total;
  logic [29:0] sumsq_total;
  logic signed [15:0] pred;
  logic signed [TAP_WIDTH+3:0] pred_wide;
  logic        totals_clk;

  logic        use_default;
  logic [23:0] sum_magnitude;
  logic        mean_negative;
  logic        divide_start;
  logic        mean_done;
  logic [MEAN_QUOTIENT_WIDTH-1:0] mean_quotient;
  logic        var_done;
  logic [VAR_QUOTIENT_WIDTH-1:0] var_quotient;
  logic [15:0] mean_magnitude;
  logic [15:0] mean;

  logic        square_busy;
  logic        square_done;
  logic [3:0]  square_step;
  logic [15:0] square_operand;
  logic [15:0] square_high;
  logic [15:0] square_low;
  logic [16:0] square_partial;
  logic        square_clk;
  logic signed [VAR_QUOTIENT_WIDTH:0] var_difference;
  logic [15:0] variance;

  logic        output_now;
  logic [4:0]  output_pair;
  logic        previous_fresh;
  logic        previous_playback;
  logic        set_fresh;
  logic        set_playback;
  logic        playback_ready;
  logic        data_clk;

  // Slot: capture what the build needs from this epoch
  assign slot_now = epoch_cycle[5:0] == 6'd63;
  assign entry = epoch_cycle[11:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_sum <= 1'b0;
      build_start <= 1'b0;
    end else begin
      build_sum <= slot_now & epoch_fresh;
      build_start <= build_sum;
    end
  end

  oce_clock_gate u_capture_gate (
    .clk(clk),
    .enable(slot_now & epoch_fresh),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    half <= entry[0];
    slot_min_count <= min_count;
    slot_default_var <= default_var;
    for (int i = 0; i < 3; i++) begin
      pred_term[i] <= $signed(taps[TAP_WIDTH*i+:TAP_WIDTH]) * symbol_level(entry[2*i+:2]);
    end
  end

  // Slot plus one: lane totals and the predicted mean
  always_comb begin
    pred_wide = (TAP_WIDTH + 4)'(pred_term[0]) + (TAP_WIDTH + 4)'(pred_term[1]) + (TAP_WIDTH + 4)'(pred_term[2]);
  end

  oce_clock_gate u_totals_gate (
    .clk(clk),
    .enable(build_sum),
    .test_enable(scan_en),
    .gated_clk(totals_clk)
  );

  always_ff @(posedge totals_clk) begin
    count_total <= 16'(lane_values[0+:COUNT_WIDTH]) + 16'(lane_values[64+:COUNT_WIDTH])
                 + 16'(lane_values[128+:COUNT_WIDTH]) + 16'(lane_values[192+:COUNT_WIDTH]);
    sum_total <= 24'($signed(lane_values[SUM_LOW+:SUM_WIDTH])) + 24'($signed(lane_values[64+SUM_LOW+:SUM_WIDTH]))
               + 24'($signed(lane_values[128+SUM_LOW+:SUM_WIDTH])) + 24'($signed(lane_values[192+SUM_LOW+:SUM_WIDTH]));
    sumsq_total <= 30'(lane_values[SUMSQ_LOW+:SUMSQ_WIDTH]) + 30'(lane_values[64+SUMSQ_LOW+:SUMSQ_WIDTH])
                 + 30'(lane_values[128+SUMSQ_LOW+:SUMSQ_WIDTH]) + 30'(lane_values[192+SUMSQ_LOW+:SUMSQ_WIDTH]);
    if (pred_wide > 32767) begin
      pred <= 16'sh7fff;
    end else if (pred_wide < -32768) begin
      pred <= 16'sh8000;
    end else begin
      pred <= pred_wide[15:0];
    end
  end

  // Slot plus two: the two divisions. They also run for an entry that takes
  // the default values, so that every field is written at the same point of
  // the slot, after the previous pair has gone up.
  assign divide_start = build_start;
  assign sum_magnitude = sum_total[23] ? 24'(-sum_total) : 24'(sum_total);

  always_ff @(posedge clk) begin
    if (divide_start) begin
      mean_negative <= sum_total[23];
      use_default <= (count_total < slot_min_count) | (count_total == 16'd0);
    end
  end

  oce_divider #(
    .HIGH_WIDTH(16),
    .QUOTIENT_WIDTH(MEAN_QUOTIENT_WIDTH),
    .DIVISOR_WIDTH(16)
  ) u_mean_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(divide_start),
    .dividend_high(sum_magnitude[23:8]),
    .dividend_low({sum_magnitude[7:0], 8'd0}),
    .divisor(count_total),
    .done(mean_done),
    .quotient(mean_quotient)
  );

  oce_divider #(
    .HIGH_WIDTH(15),
    .QUOTIENT_WIDTH(VAR_QUOTIENT_WIDTH),
    .DIVISOR_WIDTH(16)
  ) u_var_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(divide_start),
    .dividend_high(sumsq_total[29:15]),
    .dividend_low({sumsq_total[14:0], 6'd0}),
    .divisor(count_total),
    .done(var_done),
    .quotient(var_quotient)
  );

  // Mean saturated to 16 bits, rounded toward zero
  always_comb begin
    if (mean_negative) begin
      mean_magnitude = (mean_quotient > 16'd32768) ? 16'd32768 : mean_quotient;
    end else begin
      mean_magnitude = (mean_quotient > 16'd32767) ? 16'd32767 : mean_quotient;
    end
  end

  assign mean = mean_negative ? -mean_magnitude : mean_magnitude;

  // Mean squared, one multiplier bit per cycle. The variance quotient takes
  // longer than the mean's, so the square starts from its done.
  assign square_partial = {1'b0, square_high} + (square_low[0] ? {1'b0, square_operand} : 17'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_busy <= 1'b0;
      square_done <= 1'b0;
    end else begin
      square_done <= square_busy & (&square_step);
      if (var_done) begin
        square_busy <= 1'b1;
      end else if (&square_step) begin
        square_busy <= 1'b0;
      end
    end
  end

  oce_clock_gate u_square_gate (
    .clk(clk),
    .enable(var_done | square_busy),
    .test_enable(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    if (var_done) begin
      square_step <= '0;
      square_operand <= mean_magnitude;
      square_high <= '0;
      square_low <= mean_magnitude;
    end else begin
      square_step <= square_step + 1'b1;
      square_high <= square_partial[16:1];
      square_low <= {square_partial[0], square_low[15:1]};
    end
  end

  // Variance: quotient less (mean * mean) >> 10, clamped to 16 bits
  assign var_difference = $signed({1'b0, var_quotient}) - $signed({1'b0, square_high[14:0], square_low[15:10]});

  always_comb begin
    if (var_difference < 0) begin
      variance = 16'd0;
    end else if (var_difference > 65535) begin
      variance = 16'hffff;
    end else begin
      variance = var_difference[15:0];
    end
  end

  // Output schedule: pair k is loaded in the cycle before c = 128k + 191
  assign output_now = epoch_cycle[6:0] == 7'd62;
  assign output_pair = epoch_cycle[11:7] - 5'd1;
  assign set_fresh = (epoch_cycle[11:7] == 5'd0) ? previous_fresh : epoch_fresh;
  assign set_playback = (epoch_cycle[11:7] == 5'd0) ? previous_playback : epoch_playback;
  assign playback_ready = set_playback & playback_loaded & (playback_pair == output_pair);
  assign playback_taken = output_now & playback_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_fresh <= 1'b0;
      previous_playback <= 1'b0;
    end else if (epoch_first) begin
      previous_fresh <= epoch_fresh;
      previous_playback <= epoch_playback;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      refpair_request <= 1'b0;
      ref_pair <= '0;
    end else begin
      ref_valid <= output_now & (set_fresh | playback_ready);
      refpair_request <= output_now & set_fresh;
      if (output_now) begin
        ref_pair <= output_pair;
      end
    end
  end

  // Reference data, written field by field as the build finishes
  oce_clock_gate u_data_gate (
    .clk(clk),
    .enable(mean_done | square_done | playback_taken | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      ref_data <= '0;
    end else if (playback_taken) begin
      ref_data <= playback_data;
    end else begin
      // Constant offsets: Yosys makes a write at a variable offset into a
      // shift by a negative amount, which Verilator reads from bit 0.
      for (int h = 0; h < 2; h++) begin
        if (mean_done && half == 1'(h)) begin
          ref_data[32*h+:16] <= use_default ? pred : mean;
        end
        if (square_done && half == 1'(h)) begin
          ref_data[32*h+16+:16] <= use_default ? slot_default_var : variance;
        end
      end
    end
  end

endmodule
