// Partition of one tributary: input stage, sample history, four lanes of
// branch statistics, least-squares sums and the epoch merge. Beats are
// paired by tag in the history, each lane updates its own bank, and once per
// epoch the merge rebuilds the 64 references from the banks and the taps.
module oce_part
  import oce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [5:0]  smp_tag,
  input  logic [31:0] smp_data,
  input  logic        dec_valid,
  input  logic [5:0]  dec_tag,
  input  logic [7:0]  dec_symbols,
  input  logic [11:0] dec_context,
  output logic        ref_valid,
  output logic [4:0]  ref_pair,
  output logic [63:0] ref_data,
  input  logic        epoch_start,
  output logic        fit_up_valid,
  output logic        fit_up_last,
  output logic [15:0] fit_up_data,
  input  logic        fit_dn_valid,
  input  logic        fit_dn_last,
  input  logic [15:0] fit_dn_data,
  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic [7:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  output logic [4:0]  bist_fail,
  output logic [29:0] bist_fail_addr,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        reset_n;

  logic        bist_mode_q;
  logic        bist_cmd_valid_q;
  logic        bist_cmd_write_q;
  logic [7:0]  bist_cmd_addr_q;
  logic        bist_cmd_data_q;
  logic [4:0]  macro_fail;
  logic [7:0]  macro_fail_addr [5];

  logic        sample_write;
  logic [5:0]  sample_tag;
  logic [31:0] sample_data;
  logic        decision_valid;
  logic [5:0]  decision_tag;
  logic [19:0] decision_symbols;
  logic        epoch_first;
  logic [11:0] epoch_cycle;

  logic        pair_valid;
  logic        pair_dropped;
  logic [31:0] pair_samples;
  logic [19:0] pair_symbols;

  logic        slot_read;
  logic [5:0]  slot_entry;
  logic        epoch_last;
  logic [LANES*64-1:0] lane_values;

  logic [R_TERMS*R_WIDTH-1:0] snapshot_r;
  logic [TAPS*P_WIDTH-1:0] snapshot_p;
  logic [15:0] snapshot_dropped;
  logic [15:0] snapshot_skipped;

  logic [3*TAP_WIDTH-1:0] taps;
  logic        epoch_fresh;
  logic        epoch_playback;
  logic        forget_two;
  logic [15:0] min_count;
  logic [15:0] default_var;
  logic        playback_loaded;
  logic [4:0]  playback_pair;
  logic [63:0] playback_data;
  logic        playback_taken;
  logic        refpair_request;

  // Reset, taken through one register like every other input
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // MBIST broadcast in, results out
  always_ff @(posedge clk) begin
    bist_mode_q <= bist_mode;
    bist_cmd_valid_q <= bist_cmd_valid;
    bist_cmd_write_q <= bist_cmd_write;
    bist_cmd_addr_q <= bist_cmd_addr;
    bist_cmd_data_q <= bist_cmd_data;
    bist_fail <= macro_fail;
    for (int j = 0; j < 5; j++) begin
      bist_fail_addr[6*j+:6] <= macro_fail_addr[j][5:0];
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  oce_input u_input (
    .clk(clk),
    .rst_n(reset_n),
    .smp_valid(smp_valid),
    .smp_tag(smp_tag),
    .smp_data(smp_data),
    .dec_valid(dec_valid),
    .dec_tag(dec_tag),
    .dec_symbols(dec_symbols),
    .dec_context(dec_context),
    .epoch_start(epoch_start),
    .sample_write(sample_write),
    .sample_tag(sample_tag),
    .sample_data(sample_data),
    .decision_valid(decision_valid),
    .decision_tag(decision_tag),
    .decision_symbols(decision_symbols),
    .epoch_first(epoch_first),
    .epoch_cycle(epoch_cycle)
  );

  oce_history u_history (
    .clk(clk),
    .rst_n(reset_n),
    .sample_write(sample_write),
    .sample_tag(sample_tag),
    .sample_data(sample_data),
    .decision_valid(decision_valid),
    .decision_tag(decision_tag),
    .decision_symbols(decision_symbols),
    .pair_valid(pair_valid),
    .pair_dropped(pair_dropped),
    .pair_samples(pair_samples),
    .pair_symbols(pair_symbols),
    .bist_mode(bist_mode_q),
    .bist_cmd_valid(bist_cmd_valid_q),
    .bist_cmd_write(bist_cmd_write_q),
    .bist_cmd_addr(bist_cmd_addr_q),
    .bist_cmd_data(bist_cmd_data_q),
    .bist_fail(macro_fail[0]),
    .bist_fail_addr(macro_fail_addr[0])
  );

  // Merge slot of entry p: its bank read is in d2, at c mod 64 = 61
  assign slot_read = epoch_cycle[5:0] == 6'd61;
  assign slot_entry = epoch_cycle[11:6];
  assign epoch_last = &epoch_cycle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    oce_branch_stats u_branch_stats (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .update_valid(pair_valid),
      .update_branch({pair_symbols[2*(4+lane)+:2], pair_symbols[2*(5+lane)+:2], pair_symbols[2*(6+lane)+:2]}),
      .update_sample(pair_samples[8*lane+:8]),
      .slot_read(slot_read),
      .slot_entry(slot_entry),
      .forget_two(forget_two),
      .merge_value(lane_values[64*lane+:64]),
      .bist_mode(bist_mode_q),
      .bist_cmd_valid(bist_cmd_valid_q),
      .bist_cmd_write(bist_cmd_write_q),
      .bist_cmd_addr(bist_cmd_addr_q),
      .bist_cmd_data(bist_cmd_data_q),
      .bist_fail(macro_fail[1+lane]),
      .bist_fail_addr(macro_fail_addr[1+lane])
    );
  end

  oce_ls_accum u_ls_accum (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair_dropped(pair_dropped),
    .pair_samples(pair_samples),
    .pair_symbols(pair_symbols),
    .slot_read(slot_read),
    .epoch_last(epoch_last),
    .snapshot_r(snapshot_r),
    .snapshot_p(snapshot_p),
    .snapshot_dropped(snapshot_dropped),
    .snapshot_skipped(snapshot_skipped)
  );

  oce_epoch_merge u_epoch_merge (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .epoch_first(epoch_first),
    .epoch_cycle(epoch_cycle),
    .lane_values(lane_values),
    .taps(taps),
    .epoch_fresh(epoch_fresh),
    .epoch_playback(epoch_playback),
    .min_count(min_count),
    .default_var(default_var),
    .playback_loaded(playback_loaded),
    .playback_pair(playback_pair),
    .playback_data(playback_data),
    .playback_taken(playback_taken),
    .refpair_request(refpair_request),
    .ref_valid(ref_valid),
    .ref_pair(ref_pair),
    .ref_data(ref_data)
  );

  oce_fit_link u_fit_link (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .fit_dn_valid(fit_dn_valid),
    .fit_dn_last(fit_dn_last),
    .fit_dn_data(fit_dn_data),
    .fit_up_valid(fit_up_valid),
    .fit_up_last(fit_up_last),
    .fit_up_data(fit_up_data),
    .epoch_first(epoch_first),
    .epoch_cycle(epoch_cycle),
    .snapshot_r(snapshot_r),
    .snapshot_p(snapshot_p),
    .snapshot_dropped(snapshot_dropped),
    .snapshot_skipped(snapshot_skipped),
    .refpair_request(refpair_request),
    .ref_pair(ref_pair),
    .ref_data(ref_data),
    .taps(taps),
    .epoch_fresh(epoch_fresh),
    .epoch_playback(epoch_playback),
    .forget_two(forget_two),
    .min_count(min_count),
    .default_var(default_var),
    .playback_loaded(playback_loaded),
    .playback_pair(playback_pair),
    .playback_data(playback_data),
    .playback_taken(playback_taken)
  );

endmodule
