// Fit control: the top's side of the four fit links.
// In every epoch after the first it fetches the four snapshots in turn into
// the solver's load buffer, and sends each verdict back as a FIT packet and
// into the tap history and the reference store. It hands the fresh reference
// pairs that come up as REFPAIR packets to the store, plays the committed set
// back after a diverged fit, and sends each partition its CONFIG packet at the
// start of every epoch.
module oce_fit_control
  import oce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [11:0]          epoch_cycle,
  input  logic [31:0]          epoch_index,

  // Configuration registers
  input  logic [1:0]           forget,
  input  logic [15:0]          min_count,
  input  logic [15:0]          default_var,
  input  logic [31:0]          pivot_min,
  input  logic [15:0]          drift_max,
  input  logic [3:0]           diverge_limit,

  // Solver
  output logic                 load_valid,
  output logic [FIT_INDEX_WIDTH-1:0] load_index,
  output logic [31:0]          load_data,
  output logic                 load_done,
  output logic [1:0]           load_trib,
  input  logic                 load_ready,
  output logic [31:0]          solver_pivot_min,
  output logic [15:0]          solver_drift_max,
  output logic [3:0]           solver_diverge_limit,
  input  logic                 result_valid,
  input  logic [1:0]           result_trib,
  input  logic                 result_accepted,
  input  logic [TAPS*16-1:0]   result_taps,

  // Fit links, on the top's side of the link stages
  input  logic [3:0]           up_valid,
  input  logic [3:0]           up_last,
  input  logic [63:0]          up_data,
  output logic [3:0]           dn_valid,
  output logic [3:0]           dn_last,
  output logic [63:0]          dn_data,

  // Reference store
  output logic                 verdict_valid,
  output logic [1:0]           verdict_trib,
  output logic                 verdict_accepted,
  output logic [31:0]          verdict_epoch,
  output logic [3:0]           store_pair_valid,
  output logic [19:0]          store_pair_index,
  output logic [255:0]         store_pair_data,
  input  logic [3:0]           store_pair_done,
  input  logic [3:0]           store_playback_ready,
  output logic [3:0]           store_playback_request,
  output logic [4:0]           store_playback_pair,
  input  logic [3:0]           store_playback_grant,
  input  logic [63:0]          store_read_data,

  // Tap history
  output logic                 history_valid,
  output logic [7:0]           history_address,
  output logic                 history_accepted,
  output logic [TAPS*16-1:0]   history_taps,

  // Status registers
  output logic [63:0]          dropped,
  output logic [63:0]          skipped,
  output logic [63:0]          diverged
);

  // A FETCH leaves at this cycle of a 128-cycle period, so that the SNAPSHOT
  // falls between two REFPAIR packets of a fresh set (pair k goes out at
  // epoch cycle 128k + 191, cycle 63 of the period).
  localparam logic [6:0] FETCH_SLOT = 7'd80;

  // Pair k of a playback is read at cycle 128k + 104, and its packet reaches
  // the partition more than 60 cycles before the output cycle. The first read
  // also decides the epoch's playback, from the verdict of fit n-2 and the
  // committed flag that the store latched at the epoch start.
  localparam logic [6:0] PLAYBACK_SLOT = 7'd104;

  // The sequence is idle from the cycle in which its last FIT word is in the
  // link stage, one cycle before the partition registers it, so a check at
  // cycle 4094 is exact.
  localparam logic [11:0] DEADLINE_CYCLE = 12'(EPOCH_CYCLES - 2);

  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_SLOT,
    SEQUENCE_SNAPSHOT,
    SEQUENCE_LOAD,
    SEQUENCE_DRAIN
  } sequence_t;

  logic                 epoch_begin;
  logic                 config_clk;
  logic [1:0]           epoch_forget;
  logic [15:0]          epoch_min_count;
  logic [15:0]          epoch_default_var;

  sequence_t            sequence_state;
  logic [1:0]           fetch_trib;
  logic [31:0]          fit_epoch;
  logic                 solve_busy;
  logic [3:0]           fetch_request;

  logic                 result_clk;
  logic                 fit_captured;
  logic [1:0]           fit_trib;
  logic                 fit_accepted;
  logic [TAPS*16-1:0]   fit_taps;
  logic [3:0]           fit_request;
  logic [3:0]           fit_sent;
  logic [3:0]           verdict_diverged;

  logic [3:0]           term_valid;
  logic [4*SNAPSHOT_INDEX_WIDTH-1:0] term_index;
  logic [127:0]         term_data;
  logic [3:0]           snapshot_done;
  logic                 term_taken;
  logic [SNAPSHOT_INDEX_WIDTH-1:0] term_index_selected;
  logic [31:0]          term_data_selected;
  logic                 status_dropped;
  logic                 status_skipped;
  logic                 status_write;
  logic                 status_clk;

  logic                 playback_slot;
  logic                 playback_first;
  logic [3:0]           playback_active;
  logic [3:0]           playback_now;
  logic [3:0]           playback_capture;
  logic [255:0]         playback_data;

  assign epoch_begin = epoch_cycle == 12'd0;

  // Epoch configuration, sampled at each epoch start
  oce_clock_gate u_config_gate (
    .clk(clk),
    .enable(epoch_begin),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // FORGET values 0 and 3 act as 2
  always_ff @(posedge config_clk) begin
    epoch_forget <= forget == 2'd1 ? 2'd1 : 2'd2;
    epoch_min_count <= min_count;
    epoch_default_var <= default_var;
    solver_pivot_min <= pivot_min;
    solver_drift_max <= drift_max;
    solver_diverge_limit <= diverge_limit;
  end

  // Fetch sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_IDLE;
      fetch_trib <= '0;
      fit_epoch <= '0;
      load_done <= 1'b0;
    end else begin
      load_done <= 1'b0;
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (epoch_begin && epoch_index != 32'd0) begin
            sequence_state <= SEQUENCE_SLOT;
            fetch_trib <= '0;
            fit_epoch <= epoch_index - 32'd1;
          end
        end
        // load_ready still reads 1 in the cycle of load_done, before the
        // solver takes the buffer, so a fetch waits for the next slot then
        SEQUENCE_SLOT: begin
          if (epoch_cycle[6:0] == FETCH_SLOT && load_ready && !load_done) begin
            sequence_state <= SEQUENCE_SNAPSHOT;
          end
        end
        SEQUENCE_SNAPSHOT: begin
          if (snapshot_done[fetch_trib]) begin
            sequence_state <= SEQUENCE_LOAD;
          end
        end
        SEQUENCE_LOAD: begin
          // One solve at a time, so that the FIT of the last result has gone
          // before the next result can replace it
          if (!solve_busy) begin
            load_done <= 1'b1;
            if (fetch_trib == 2'd3) begin
              sequence_state <= SEQUENCE_DRAIN;
            end else begin
              sequence_state <= SEQUENCE_SLOT;
              fetch_trib <= fetch_trib + 2'd1;
            end
          end
        end
        default: begin
          if (!solve_busy) begin
            sequence_state <= SEQUENCE_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    fetch_request = '0;
    if (sequence_state == SEQUENCE_SLOT && epoch_cycle[6:0] == FETCH_SLOT && load_ready && !load_done) begin
      fetch_request[fetch_trib] = 1'b1;
    end
  end

  // Held from the fetch until the next one, past the registered load_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_trib <= '0;
    end else if (sequence_state == SEQUENCE_SLOT) begin
      load_trib <= fetch_trib;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_busy <= 1'b0;
    end else if (sequence_state == SEQUENCE_LOAD && !solve_busy) begin
      solve_busy <= 1'b1;
    end else if (|fit_sent) begin
      solve_busy <= 1'b0;
    end
  end

  // Snapshot terms into the load buffer and the status registers
  assign term_taken = sequence_state == SEQUENCE_SNAPSHOT && term_valid[fetch_trib];
  assign term_index_selected = term_index[SNAPSHOT_INDEX_WIDTH*fetch_trib +: SNAPSHOT_INDEX_WIDTH];
  assign term_data_selected = term_data[32*fetch_trib +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= term_taken && term_index_selected < SNAPSHOT_INDEX_WIDTH'(FIT_TERMS);
    end
  end

  always_ff @(posedge clk) begin
    if (term_taken) begin
      load_index <= FIT_INDEX_WIDTH'(term_index_selected);
      load_data <= term_data_selected;
    end
  end

  // Status registers one cycle later, from the registered term
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_dropped <= 1'b0;
      status_skipped <= 1'b0;
    end else begin
      status_dropped <= term_taken && term_index_selected == SNAPSHOT_INDEX_WIDTH'(FIT_TERMS);
      status_skipped <= term_taken && term_index_selected == SNAPSHOT_INDEX_WIDTH'(FIT_TERMS + 1);
    end
  end

  assign status_write = status_dropped || status_skipped;

  oce_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      dropped <= '0;
      skipped <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (load_trib == 2'(t)) begin
          if (status_dropped) begin
            dropped[16*t +: 16] <= load_data[15:0];
          end else begin
            skipped[16*t +: 16] <= load_data[15:0];
          end
        end
      end
    end
  end

  // Solver result
  oce_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    fit_trib <= result_trib;
    fit_accepted <= result_accepted;
    fit_taps <= result_taps;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_captured <= 1'b0;
    end else begin
      fit_captured <= result_valid;
    end
  end

  always_comb begin
    fit_request = '0;
    fit_request[fit_trib] = fit_captured;
  end

  assign history_valid = fit_captured;
  assign history_address = {fit_epoch[5:0], fit_trib};
  assign history_accepted = fit_accepted;
  assign history_taps = fit_taps;

  // Verdicts and diverged counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_diverged <= '0;
      diverged <= '0;
    end else if (result_valid) begin
      verdict_diverged[result_trib] <= !result_accepted;
      for (int t = 0; t < 4; t++) begin
        if (result_trib == 2'(t) && !result_accepted && diverged[16*t +: 16] != 16'hffff) begin
          diverged[16*t +: 16] <= diverged[16*t +: 16] + 16'd1;
        end
      end
    end
  end

  // Verdicts to the reference store
  assign verdict_valid = fit_captured;
  assign verdict_trib = fit_trib;
  assign verdict_accepted = fit_accepted;
  assign verdict_epoch = fit_epoch;

  // Playback reads
  assign playback_slot = epoch_cycle[6:0] == PLAYBACK_SLOT;
  assign playback_first = playback_slot && epoch_cycle[11:7] == 5'd0;
  assign playback_now = playback_first ? verdict_diverged & store_playback_ready : playback_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      playback_active <= '0;
      store_playback_request <= '0;
      store_playback_pair <= '0;
      playback_capture <= '0;
    end else begin
      if (playback_first) begin
        playback_active <= playback_now;
      end
      if (playback_slot) begin
        store_playback_request <= playback_now;
        store_playback_pair <= epoch_cycle[11:7];
      end else begin
        store_playback_request <= store_playback_request & ~store_playback_grant;
      end
      playback_capture <= store_playback_grant;
    end
  end

  // Links
  for (genvar t = 0; t < TRIBS; t++) begin : g_link
    logic playback_clk;

    oce_fit_receiver u_receiver (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .up_valid(up_valid[t]),
      .up_last(up_last[t]),
      .up_data(up_data[16*t +: 16]),
      .snapshot_term_valid(term_valid[t]),
      .snapshot_term_index(term_index[SNAPSHOT_INDEX_WIDTH*t +: SNAPSHOT_INDEX_WIDTH]),
      .snapshot_term_data(term_data[32*t +: 32]),
      .snapshot_done(snapshot_done[t]),
      .refpair_valid(store_pair_valid[t]),
      .refpair_pair(store_pair_index[5*t +: 5]),
      .refpair_data(store_pair_data[64*t +: 64]),
      .refpair_grant(store_pair_done[t])
    );

    oce_clock_gate u_playback_gate (
      .clk(clk),
      .enable(playback_capture[t]),
      .test_enable(scan_en),
      .gated_clk(playback_clk)
    );

    always_ff @(posedge playback_clk) begin
      playback_data[64*t +: 64] <= store_read_data;
    end

    oce_fit_sender u_sender (
      .clk(clk),
      .rst_n(rst_n),
      .config_request(epoch_begin),
      .fetch_request(fetch_request[t]),
      .fit_request(fit_request[t]),
      .playback_request(playback_capture[t]),
      .forget(epoch_forget),
      .min_count(epoch_min_count),
      .default_var(epoch_default_var),
      .fit_accepted(fit_accepted),
      .fit_taps(fit_taps),
      .playback_pair(store_playback_pair),
      .playback_data(playback_data[64*t +: 64]),
      .fit_sent(fit_sent[t]),
      .dn_valid(dn_valid[t]),
      .dn_last(dn_last[t]),
      .dn_data(dn_data[16*t +: 16])
    );
  end

  // Every verdict reaches its partition before the epoch ends
`ifndef SYNTHESIS
  // The epoch counters are unknown until the first reset, so the check waits for one.
  logic reset_applied = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_applied <= 1'b1;
    end
  end

  deadline: assert property (@(posedge clk) disable iff (!reset_applied || !rst_n)
    epoch_cycle != DEADLINE_CYCLE || sequence_state == SEQUENCE_IDLE)
    else begin
      oce_pkg::assertion_failures++;
      $error("fit deadline missed: the fit sequence of epoch %0d is still running at epoch cycle %0d",
             $sampled(epoch_index), $sampled(epoch_cycle));
    end
`endif

endmodule
