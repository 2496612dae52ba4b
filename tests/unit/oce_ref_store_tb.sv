// Unit bench of the reference store's commit rule, against an event model of the specification's rule
module oce_ref_store_tb;

  localparam realtime PERIOD = 0.943ns;
  localparam int EPOCH = 4096;
  localparam int EPOCHS = 17;
  localparam int TRIBS = 4;

  logic clk;
  logic rst_n = 1'b0;
  logic [11:0] epoch_cycle = '0;
  logic [31:0] epoch_index = '0;
  logic [1:0] forget = 2'd1;
  logic forget_written = 1'b0;
  logic [3:0] acquired = '0;
  logic verdict_valid = 1'b0;
  logic [1:0] verdict_trib = '0;
  logic verdict_accepted = 1'b0;
  logic [31:0] verdict_epoch = '0;
  logic [3:0] pair_valid = '0;
  logic [19:0] pair_index = '0;
  logic [255:0] pair_data = '0;
  logic [3:0] pair_done;
  logic [3:0] playback_ready;
  logic [3:0] playback_request = '0;
  logic [4:0] playback_pair = '0;
  logic [3:0] playback_grant;
  logic window_request = 1'b0;
  logic [7:0] window_address = '0;
  logic window_grant;
  logic [63:0] read_data;
  logic [3:0] committed_valid;
  logic [47:0] store_status;
  logic [127:0] committed_epoch;
  logic bist_mode = 1'b0;
  logic bist_fail;
  logic [7:0] bist_fail_addr;

  int errors = 0;
  int checks = 0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  oce_ref_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .epoch_cycle(epoch_cycle),
    .epoch_index(epoch_index),
    .forget(forget),
    .forget_written(forget_written),
    .acquired(acquired),
    .verdict_valid(verdict_valid),
    .verdict_trib(verdict_trib),
    .verdict_accepted(verdict_accepted),
    .verdict_epoch(verdict_epoch),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_data(pair_data),
    .pair_done(pair_done),
    .playback_ready(playback_ready),
    .playback_request(playback_request),
    .playback_pair(playback_pair),
    .playback_grant(playback_grant),
    .window_request(window_request),
    .window_address(window_address),
    .window_grant(window_grant),
    .read_data(read_data),
    .committed_valid(committed_valid),
    .store_status(store_status),
    .committed_epoch(committed_epoch),
    .bist_mode(bist_mode),
    .bist_cmd_valid(1'b0),
    .bist_cmd_write(1'b0),
    .bist_cmd_addr(8'd0),
    .bist_cmd_data(1'b0),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endtask

  // Scenario: verdict of fit m of tributary t, the cycle of each verdict in
  // its epoch, and where the pairs of a stream arrive
  function automatic bit fit_accepted(input int t, input int m);
    case (t)
      1: return !(m == 5 || m == 11);
      3: return !(m == 4 || m == 7 || m == 8 || m == 9);
      default: return 1'b1;
    endcase
  endfunction

  // t0 one cycle after pair 0 (pair first), t1 in the cycle of pair 0
  // (verdict first), t2 before pair 0, t3 long after it
  function automatic int verdict_cycle(input int t);
    case (t)
      0: return 201;
      1: return 200;
      2: return 150;
      default: return 1500;
    endcase
  endfunction

  // t3 streams so that its writes meet the playback reads
  function automatic int pair_cycle(input int t, input int k);
    return (t == 3 ? 103 : 200) + 128 * k;
  endfunction

  function automatic logic [63:0] pattern(input int n, input int t, input int k);
    return {32'(n), 16'(t), 16'(k)};
  endfunction

  // Event model
  bit          m_valid [TRIBS];
  bit          m_slot [TRIBS];
  bit          m_filling [TRIBS];
  bit          m_pending [TRIBS];
  int          m_run [TRIBS];
  int unsigned m_committed [TRIBS];
  int unsigned m_pending_epoch [TRIBS];
  int          m_expected [TRIBS];
  int          m_commit_run = 9;
  int          m_hold = 0;
  bit          m_latched_valid [TRIBS];
  bit          m_latched_slot [TRIBS];
  int unsigned m_latched_epoch [TRIBS];
  int          commits = 0;
  int          verdict_drops = 0;
  int          start_drops = 0;
  int          not_stored = 0;
  int          playbacks = 0;

  task automatic model_clear();
    for (int t = 0; t < TRIBS; t++) begin
      m_valid[t] = 0;
      m_slot[t] = 0;
      m_filling[t] = 0;
      m_pending[t] = 0;
      m_run[t] = 0;
      m_committed[t] = 0;
      m_pending_epoch[t] = 0;
      m_latched_valid[t] = 0;
      m_latched_slot[t] = 0;
    end
    m_hold = 0;
  endtask

  task automatic model_verdict(input int t, input int m, input bit accepted);
    m_run[t] = accepted && m_hold == 0 ? (m_run[t] == 15 ? 15 : m_run[t] + 1) : 0;
    if (m_pending[t] && m_pending_epoch[t] == m) begin
      m_pending[t] = 0;
      if (accepted && m_hold == 0 && m_run[t] >= m_commit_run) begin
        m_valid[t] = 1;
        m_slot[t] = !m_slot[t];
        m_committed[t] = m;
        commits++;
      end else begin
        verdict_drops++;
      end
    end
  endtask

  task automatic model_pair(input int t, input int k, input int n);
    if (k == 0) begin
      m_expected[t] = 1;
      if (!m_pending[t] || m_run[t] + 1 < m_commit_run) begin
        if (m_pending[t]) begin
          start_drops++;
        end
        m_filling[t] = 1;
        m_pending[t] = 0;
        m_pending_epoch[t] = n;
      end else begin
        not_stored++;
      end
    end else if (k == m_expected[t]) begin
      m_expected[t] = (m_expected[t] + 1) % 32;
      if (m_filling[t] && k == 31) begin
        m_filling[t] = 0;
        m_pending[t] = 1;
      end
    end else begin
      m_expected[t] = 0;
      m_filling[t] = 0;
    end
  endtask

  task automatic compare_state(input string where);
    for (int t = 0; t < TRIBS; t++) begin
      logic [11:0] expected;
      expected = {4'(m_commit_run), 4'(m_run[t]), m_pending[t], m_filling[t], m_slot[t], m_valid[t]};
      check(store_status[12*t +: 12] === expected,
            $sformatf("%s: tributary %0d state %03h, expected %03h", where, t, store_status[12*t +: 12], expected));
      check(committed_epoch[32*t +: 32] === 32'(m_committed[t]),
            $sformatf("%s: tributary %0d committed epoch %0d, expected %0d", where, t,
                      committed_epoch[32*t +: 32], m_committed[t]));
      check(committed_valid[t] === m_valid[t], $sformatf("%s: tributary %0d committed valid", where, t));
    end
  endtask

  // Stream sources: the set of epoch n streams when fit n-2 was accepted
  int          stream_epoch [TRIBS];
  int          stream_next_pair [TRIBS];
  bit          pair_wait [TRIBS];
  bit          playback_on [TRIBS];
  int          playback_expected_pair [TRIBS];
  bit          window_wait = 0;
  int          window_check_epoch;
  int          window_check_trib;
  int          window_check_pair;
  bit          window_data_due = 0;
  bit [3:0]    playback_data_due = '0;
  logic [3:0]  done_seen;
  logic [3:0]  grant_seen;
  logic        window_seen;

  function automatic bit streams(input int t, input int n);
    return n >= 2 && fit_accepted(t, n - 2);
  endfunction

  // One stream is changed: pair 5 of the set of epoch 8 of t2 comes as pair 6
  function automatic int sent_pair(input int t, input int n, input int k);
    return (t == 2 && n == 8 && k == 5) ? 6 : k;
  endfunction

  initial begin
    model_clear();
    for (int t = 0; t < TRIBS; t++) begin
      m_expected[t] = 0;
      stream_epoch[t] = -1;
      pair_wait[t] = 0;
      playback_on[t] = 0;
    end

    repeat (20) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    epoch_cycle = 12'd4090;

    for (int g = -6; g < EPOCHS * EPOCH; g++) begin
      int n;
      int c;
      n = g < 0 ? 0 : g / EPOCH;
      c = g < 0 ? EPOCH + g : g % EPOCH;

      // Cycle g begins: inputs of the last cycle end
      @(posedge clk);
      #(PERIOD / 4);
      epoch_cycle = 12'(c);
      epoch_index = 32'(n);
      verdict_valid = 1'b0;
      forget_written = 1'b0;
      for (int t = 0; t < TRIBS; t++) begin
        if (done_seen[t] && pair_wait[t]) begin
          pair_wait[t] = 0;
          pair_valid[t] = 1'b0;
        end
        if (grant_seen[t]) begin
          playback_request[t] = 1'b0;
        end
      end
      if (window_seen) begin
        window_request = 1'b0;
        window_wait = 0;
      end

      if (g < 0) begin
        #(PERIOD / 2);
        done_seen = pair_done;
        grant_seen = playback_grant;
        window_seen = window_grant;
        continue;
      end

      // Epoch start: commit run and hold of the model, playback latch
      if (c == 0) begin
        for (int t = 0; t < TRIBS; t++) begin
          m_latched_valid[t] = m_valid[t];
          m_latched_slot[t] = m_slot[t];
          m_latched_epoch[t] = m_committed[t];
        end
        m_commit_run = forget == 2'd1 ? 4 : 9;
        if (m_hold > 0) begin
          m_hold--;
        end
      end

      // FORGET writes: one that keeps F = 1 and takes effect in the cycle in
      // which the store takes t2's verdict, one that sets F = 2, and one whose
      // strobe falls on an epoch start. The first counts before that verdict.
      if ((n == 6 && c == verdict_cycle(2) + 1) || (n == 9 && c == 2000) || (n == 12 && c == 0)) begin
        forget_written = 1'b1;
        forget = n >= 9 ? 2'd2 : 2'd1;
      end
      if ((n == 6 && c == verdict_cycle(2)) || (n == 9 && c == 2000) || (n == 12 && c == 0)) begin
        for (int t = 0; t < TRIBS; t++) begin
          m_run[t] = 0;
        end
        m_hold = c == 0 ? 1 : 2;
      end

      // Verdicts of fit n-1; acquired follows the solver one cycle earlier
      for (int t = 0; t < TRIBS; t++) begin
        if (n >= 1 && c == verdict_cycle(t) - 1) begin
          if (fit_accepted(t, n - 1)) begin
            acquired[t] = 1'b1;
          end else if (t == 3 && n - 1 == 9) begin
            acquired[t] = 1'b0;
            m_valid[t] = 0;
            m_filling[t] = 0;
            m_pending[t] = 0;
          end
        end
        if (n >= 1 && c == verdict_cycle(t)) begin
          verdict_valid = 1'b1;
          verdict_trib = 2'(t);
          verdict_accepted = fit_accepted(t, n - 1);
          verdict_epoch = 32'(n - 1);
          model_verdict(t, n - 1, fit_accepted(t, n - 1));
        end
      end

      // Pairs, from the receivers, held until done
      for (int t = 0; t < TRIBS; t++) begin
        if (c == pair_cycle(t, 0) && streams(t, n)) begin
          stream_epoch[t] = n;
          stream_next_pair[t] = 0;
        end
        if (stream_epoch[t] >= 0 && g == stream_epoch[t] * EPOCH + pair_cycle(t, stream_next_pair[t])) begin
          int k;
          k = sent_pair(t, stream_epoch[t], stream_next_pair[t]);
          check(!pair_wait[t], $sformatf("tributary %0d pair %0d still waiting", t, k));
          pair_valid[t] = 1'b1;
          pair_wait[t] = 1;
          pair_index[5*t +: 5] = 5'(k);
          pair_data[64*t +: 64] = pattern(stream_epoch[t], t, k);
          model_pair(t, k, stream_epoch[t]);
          stream_next_pair[t]++;
          if (stream_next_pair[t] == 32) begin
            stream_epoch[t] = -1;
          end
        end
      end


      // Playback decision and reads, as the fit control makes them
      if (c % 128 == 105) begin
        int k;
        k = c / 128;
        for (int t = 0; t < TRIBS; t++) begin
          if (k == 0) begin
            bit diverged;
            diverged = n >= 2 && !fit_accepted(t, n - 2);
            check(playback_ready[t] === m_latched_valid[t],
                  $sformatf("epoch %0d tributary %0d playback_ready %b, expected %b", n, t, playback_ready[t],
                            m_latched_valid[t]));
            playback_on[t] = diverged && m_latched_valid[t];
            if (playback_on[t]) begin
              playbacks++;
            end
          end
          if (playback_on[t]) begin
            check(!playback_request[t], $sformatf("tributary %0d playback read %0d still waiting", t, k));
            playback_request[t] = 1'b1;
            playback_expected_pair[t] = k;
          end
        end
        playback_pair = 5'(k);
      end

      // A register-port read of the committed set's pair n mod 32
      if (c == 3500 && !window_wait) begin
        window_check_trib = n % TRIBS;
        if (m_valid[window_check_trib]) begin
          window_check_pair = n % 32;
          window_check_epoch = m_committed[window_check_trib];
          window_address = 8'(64 * window_check_trib + 32 * m_slot[window_check_trib] + window_check_pair);
          window_request = 1'b1;
          window_wait = 1;
        end
      end

      // State checks at quiet points
      if (c == 120 || c == 3000 || c == 4000) begin
        compare_state($sformatf("epoch %0d cycle %0d", n, c));
      end

      // MBIST owns the store for a while in the last epoch
      if (n == EPOCHS - 1 && c == 1000) begin
        bist_mode = 1'b1;
      end
      if (n == EPOCHS - 1 && c == 1100) begin
        bist_mode = 1'b0;
        model_clear();
      end
      if (n == EPOCHS - 1 && c == 1050) begin
        check((store_status & {4{12'h0FF}}) === '0 && committed_epoch === '0 && playback_ready === '0,
              $sformatf("store state %012h cleared while bist_mode is 1", store_status));
      end

      // Read data of last cycle's grants, then this cycle's grants
      #(PERIOD / 2);
      for (int t = 0; t < TRIBS; t++) begin
        if (playback_data_due[t]) begin
          check(read_data === pattern(m_latched_epoch[t], t, playback_expected_pair[t]),
                $sformatf("epoch %0d tributary %0d playback pair %0d: %016h, expected %016h", n, t,
                          playback_expected_pair[t], read_data,
                          pattern(m_latched_epoch[t], t, playback_expected_pair[t])));
        end
      end
      if (window_data_due) begin
        check(read_data === pattern(window_check_epoch, window_check_trib, window_check_pair),
              $sformatf("epoch %0d window read of %0d: %016h", n, window_address, read_data));
      end
      done_seen = pair_done;
      grant_seen = playback_grant;
      window_seen = window_grant;
      playback_data_due = playback_grant;
      window_data_due = window_grant;
    end

    $display("NOTE %0d checks, %0d commits, %0d dropped at a verdict, %0d dropped at a start, %0d not stored, %0d playbacks",
             checks, commits, verdict_drops, start_drops, not_stored, playbacks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
