// Reference store: two set slots per tributary in one 256x64 macro, pair k of
// slot s of tributary t at address 64t + 32s + k. A fresh set fills the slot
// other than the committed one and then waits there as pending, and the
// verdict of its own fit commits it (the committed slot flips) only after a
// run of COMMIT_RUN accepted fits; any other verdict drops it. Playback reads
// the slot latched at the epoch start, and the one port serves pair writes
// first, then playback reads, then register-port reads.
module oce_ref_store
  import oce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  epoch_cycle,
  input  logic [31:0]  epoch_index,

  // FORGET register and its write strobe, solver flags
  input  logic [1:0]   forget,
  input  logic         forget_written,
  input  logic [3:0]   acquired,

  // Verdict of the fit of epoch verdict_epoch, one at a time
  input  logic         verdict_valid,
  input  logic [1:0]   verdict_trib,
  input  logic         verdict_accepted,
  input  logic [31:0]  verdict_epoch,

  // Fresh pairs, each held by its receiver until done
  input  logic [3:0]   pair_valid,
  input  logic [19:0]  pair_index,
  input  logic [255:0] pair_data,
  output logic [3:0]   pair_done,

  // Playback of the set latched at the epoch start, one pair index for all four
  output logic [3:0]   playback_ready,
  input  logic [3:0]   playback_request,
  input  logic [4:0]   playback_pair,
  output logic [3:0]   playback_grant,

  // Register-port window
  input  logic         window_request,
  input  logic [7:0]   window_address,
  output logic         window_grant,

  // Read data, in the cycle after the grant
  output logic [63:0]  read_data,

  // Store state of each tributary for the status registers
  output logic [3:0]   committed_valid,
  output logic [47:0]  store_status,
  output logic [127:0] committed_epoch,

  // MBIST broadcast and result
  input  logic         bist_mode,
  input  logic         bist_cmd_valid,
  input  logic         bist_cmd_write,
  input  logic [7:0]   bist_cmd_addr,
  input  logic         bist_cmd_data,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_addr
);

  logic         epoch_begin;
  logic         clear;
  logic [3:0]   commit_run;
  logic [1:0]   forget_hold;
  logic [3:0]   acquired_q;

  logic [3:0]   verdict_event;
  logic         verdict_accept;
  logic         verdict_due;
  logic [127:0] pending_epoch;

  logic [3:0]   committed_slot;
  logic [3:0]   playback_slot;
  logic [3:0]   write_request;
  logic [3:0]   write_slot;
  logic [3:0]   write_grant;

  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [63:0]  wdata;
  logic         bist_mode_q;
  logic         bist_cmd_valid_q;
  logic         bist_cmd_write_q;
  logic [7:0]   bist_cmd_addr_q;
  logic         bist_cmd_data_q;

  assign epoch_begin = epoch_cycle == 12'd0;

  // Every store state is cleared in reset and while the collar owns the macro
  assign clear = !rst_n || bist_mode_q;

  // Commit run of the F that the epoch's CONFIG packets carry (0 and 3 act as 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_run <= 4'd9;
    end else if (epoch_begin) begin
      commit_run <= forget == 2'd1 ? 4'd4 : 4'd9;
    end
  end

  // After a FORGET write the run stays at 0 until the second epoch start. An
  // epoch that starts in the strobe's cycle already runs on the new F, so it
  // counts as the first.
  always_ff @(posedge clk) begin
    if (clear) begin
      forget_hold <= 2'd0;
    end else if (forget_written) begin
      forget_hold <= 2'd2 - 2'(epoch_begin);
    end else if (epoch_begin && forget_hold != 2'd0) begin
      forget_hold <= forget_hold - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquired_q <= '0;
    end else begin
      acquired_q <= acquired;
    end
  end

  // Verdict stage. The pending epoch compared here can be one cycle old only
  // when a stream start has just replaced it, and a stream start also clears
  // pending, so the stale result is never used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_event <= '0;
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        verdict_event[t] <= verdict_valid && verdict_trib == 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      verdict_accept <= verdict_accepted;
      verdict_due <= pending_epoch[32*verdict_trib +: 32] == verdict_epoch;
    end
  end

  // Per tributary: stream order, commit state, write requests
  for (genvar t = 0; t < TRIBS; t++) begin : g_trib
    logic        verdict_now;
    logic        arrival;
    logic        taken;
    logic [4:0]  expected;
    logic        stream_event;
    logic        stream_start;
    logic        stream_next;
    logic        stream_last;

    logic        valid;
    logic        slot;
    logic        filling;
    logic        pending;
    logic [3:0]  run;
    logic [3:0]  run_next;
    logic        run_reached;
    logic        start_allowed;
    logic        commit;
    logic        acquired_lost;
    logic        pair_write;
    logic        pair_skip;

    logic        requested;
    logic        requested_slot;
    logic        start_clk;
    logic        commit_clk;
    logic [31:0] epoch_pending;
    logic [31:0] epoch_committed;

    // A pair waits one cycle behind a verdict of its own tributary, so that
    // stream events and verdicts never update the state in the same cycle.
    assign verdict_now = verdict_valid && verdict_trib == 2'(t);
    assign arrival = pair_valid[t] && !taken && !verdict_now;

    // Pair order, registered ahead of the state update
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken <= 1'b0;
        expected <= '0;
        stream_event <= 1'b0;
        stream_start <= 1'b0;
        stream_next <= 1'b0;
      end else begin
        stream_event <= arrival;
        stream_start <= 1'b0;
        stream_next <= 1'b0;
        if (pair_done[t]) begin
          taken <= 1'b0;
        end
        if (arrival) begin
          taken <= 1'b1;
          if (pair_index[5*t +: 5] == 5'd0) begin
            expected <= 5'd1;
            stream_start <= 1'b1;
          end else if (pair_index[5*t +: 5] == expected) begin
            expected <= expected + 5'd1;
            stream_next <= 1'b1;
          end else begin
            expected <= 5'd0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arrival) begin
        stream_last <= pair_index[5*t +: 5] == 5'd31;
      end
    end

    // Commit rule
    assign run_next = run + {3'd0, run != 4'd15};
    // Events in the strobe's cycle of a FORGET write see the run as 0
    assign run_reached = !forget_written && 5'(run) + 5'd1 >= 5'(commit_run);
    assign start_allowed = !pending || !run_reached;
    assign commit = verdict_event[t] && pending && verdict_due && verdict_accept && forget_hold == 2'd0 && run_reached;
    assign acquired_lost = acquired_q[t] && !acquired[t];

    always_ff @(posedge clk) begin
      if (clear) begin
        valid <= 1'b0;
        slot <= 1'b0;
        filling <= 1'b0;
        pending <= 1'b0;
        run <= '0;
      end else begin
        // Verdict, the run first and then the pending set of its epoch
        if (verdict_event[t]) begin
          run <= verdict_accept && forget_hold == 2'd0 ? run_next : 4'd0;
        end
        if (forget_written) begin
          run <= '0;
        end
        if (commit) begin
          valid <= 1'b1;
          slot <= !slot;
        end

        // A start takes the free slot, or the slot of a pending set that can
        // no longer commit. The next pair in order keeps a set filling, pair
        // 31 makes it pending, and a pair out of order drops it.
        if (stream_event) begin
          if (stream_start) begin
            filling <= start_allowed;
            pending <= pending && !start_allowed;
          end else begin
            filling <= filling && stream_next && !stream_last;
            pending <= pending || (filling && stream_next && stream_last);
          end
        end
        if (verdict_event[t] && pending && verdict_due) begin
          pending <= 1'b0;
        end

        // The sets belong to the old channel once acquired is lost
        if (acquired_lost) begin
          valid <= 1'b0;
          filling <= 1'b0;
          pending <= 1'b0;
        end
      end
    end

    // Pending and committed epochs
    oce_clock_gate u_start_gate (
      .clk(clk),
      .enable((stream_event && stream_start && start_allowed) || clear),
      .test_enable(scan_en),
      .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk) begin
      if (clear) begin
        epoch_pending <= '0;
      end else begin
        epoch_pending <= epoch_index;
      end
    end

    oce_clock_gate u_commit_gate (
      .clk(clk),
      .enable(commit || clear),
      .test_enable(scan_en),
      .gated_clk(commit_clk)
    );

    always_ff @(posedge commit_clk) begin
      if (clear) begin
        epoch_committed <= '0;
      end else begin
        epoch_committed <= epoch_pending;
      end
    end

    // Write request, or release of a pair that is not stored
    assign pair_write = stream_start ? start_allowed : filling && stream_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        requested <= 1'b0;
        pair_skip <= 1'b0;
      end else begin
        requested <= (stream_event && pair_write) || (requested && !write_grant[t]);
        pair_skip <= stream_event && !pair_write;
      end
    end

    always_ff @(posedge clk) begin
      if (stream_event) begin
        requested_slot <= !slot;
      end
    end

    assign write_request[t] = requested;
    assign write_slot[t] = requested_slot;
    assign pair_done[t] = write_grant[t] || pair_skip;

    assign committed_valid[t] = valid;
    assign committed_slot[t] = slot;
    assign pending_epoch[32*t +: 32] = epoch_pending;
    assign committed_epoch[32*t +: 32] = epoch_committed;
    assign store_status[12*t +: 12] = {commit_run, run, pending, filling, slot, valid};
  end

  // Playback state, latched at each epoch start
  always_ff @(posedge clk) begin
    if (clear) begin
      playback_ready <= '0;
      playback_slot <= '0;
    end else if (epoch_begin) begin
      playback_ready <= committed_valid;
      playback_slot <= committed_slot;
    end
  end

  // Fixed priority, lowest tributary first
  always_comb begin
    write_grant = '0;
    playback_grant = '0;
    window_grant = 1'b0;
    enable = 1'b1;
    write = 1'b0;
    address = window_address;
    wdata = pair_data[63:0];
    if (write_request[0]) begin
      write_grant[0] = 1'b1;
      write = 1'b1;
      address = {2'd0, write_slot[0], pair_index[4:0]};
      wdata = pair_data[63:0];
    end else if (write_request[1]) begin
      write_grant[1] = 1'b1;
      write = 1'b1;
      address = {2'd1, write_slot[1], pair_index[9:5]};
      wdata = pair_data[127:64];
    end else if (write_request[2]) begin
      write_grant[2] = 1'b1;
      write = 1'b1;
      address = {2'd2, write_slot[2], pair_index[14:10]};
      wdata = pair_data[191:128];
    end else if (write_request[3]) begin
      write_grant[3] = 1'b1;
      write = 1'b1;
      address = {2'd3, write_slot[3], pair_index[19:15]};
      wdata = pair_data[255:192];
    end else if (playback_request[0]) begin
      playback_grant[0] = 1'b1;
      address = {2'd0, playback_slot[0], playback_pair};
    end else if (playback_request[1]) begin
      playback_grant[1] = 1'b1;
      address = {2'd1, playback_slot[1], playback_pair};
    end else if (playback_request[2]) begin
      playback_grant[2] = 1'b1;
      address = {2'd2, playback_slot[2], playback_pair};
    end else if (playback_request[3]) begin
      playback_grant[3] = 1'b1;
      address = {2'd3, playback_slot[3], playback_pair};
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

  oce_ram_256x64_1p u_ram (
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
