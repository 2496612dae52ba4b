// Fit links: packets from the top (fetch, fit, playback, configuration) and
// to it (snapshot, built reference pairs). The verdict and taps of a fit are
// held until the next epoch start, which decides whether that epoch sends a
// fresh set, a playback or nothing. One packet goes up at a time; a snapshot
// starts only where it ends before the next reference pair can go out.
module oce_fit_link
  import oce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fit_dn_valid,
  input  logic        fit_dn_last,
  input  logic [15:0] fit_dn_data,
  output logic        fit_up_valid,
  output logic        fit_up_last,
  output logic [15:0] fit_up_data,
  input  logic        epoch_first,
  input  logic [11:0] epoch_cycle,
  input  logic [R_TERMS*R_WIDTH-1:0] snapshot_r,
  input  logic [TAPS*P_WIDTH-1:0] snapshot_p,
  input  logic [15:0] snapshot_dropped,
  input  logic [15:0] snapshot_skipped,
  input  logic        refpair_request,
  input  logic [4:0]  ref_pair,
  input  logic [63:0] ref_data,
  output logic [3*TAP_WIDTH-1:0] taps,
  output logic        epoch_fresh,
  output logic        epoch_playback,
  output logic        forget_two,
  output logic [15:0] min_count,
  output logic [15:0] default_var,
  output logic        playback_loaded,
  output logic [4:0]  playback_pair,
  output logic [63:0] playback_data,
  input  logic        playback_taken
);

  localparam int REFPAIR_PAYLOAD = 4;
  localparam int SNAPSHOT_TABLE = 2 ** SNAPSHOT_INDEX_WIDTH;

  // Snapshot start window, c mod 128
  localparam int SNAPSHOT_WORDS = SNAPSHOT_PAYLOAD + 1;
  localparam int WINDOW_FIRST = 69;
  localparam int WINDOW_LAST = 128 + 68 - SNAPSHOT_WORDS;

  logic        dn_valid;
  logic        dn_last;
  logic [15:0] dn_data;
  logic        in_packet;
  logic [3:0]  packet_type;
  logic [2:0]  word_index;
  logic        header;
  logic        fit_word;
  logic        fit_end;
  logic        playback_word;
  logic        config_word;

  logic        fit_received;
  logic        fit_accepted;
  logic [TAP_WIDTH-1:0] tap_shadow [3];
  logic        fetch_pending;
  logic        shadow_clk;
  logic        taps_clk;
  logic        playback_clk;
  logic        config_clk;

  logic        refpair_pending;
  logic        up_busy;
  logic        up_snapshot;
  logic [SNAPSHOT_WORD_INDEX_WIDTH-1:0] up_index;
  logic        snapshot_window;
  logic        start_refpair;
  logic        start_snapshot;
  logic [31:0] snapshot_value [SNAPSHOT_TABLE];
  logic [15:0] snapshot_word;
  logic [15:0] refpair_word;
  logic        up_end;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_last <= 1'b0;
    end else begin
      dn_valid <= fit_dn_valid;
      dn_last <= fit_dn_last;
    end
  end

  always_ff @(posedge clk) begin
    dn_data <= fit_dn_data;
  end

  // Packet framing: the header is the first word after a last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (dn_valid) begin
      in_packet <= ~dn_last;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      packet_type <= dn_data[15:12];
      word_index <= 3'd1;
    end else if (dn_valid) begin
      word_index <= word_index + 3'd1;
    end
  end

  assign header = dn_valid & ~in_packet;
  assign fit_word = dn_valid & in_packet & (packet_type == DN_FIT);
  assign fit_end = fit_word & dn_last;
  assign playback_word = dn_valid & in_packet & (packet_type == DN_PLAYBACK);
  assign config_word = dn_valid & in_packet & (packet_type == DN_CONFIG);

  // Fetch requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else if (header && dn_data[15:12] == DN_FETCH) begin
      fetch_pending <= 1'b1;
    end else if (start_snapshot) begin
      fetch_pending <= 1'b0;
    end
  end

  // Fit verdict and the first three taps, which the predicted mean uses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_received <= 1'b0;
      fit_accepted <= 1'b0;
    end else begin
      if (header && dn_data[15:12] == DN_FIT) begin
        fit_accepted <= dn_data[0];
      end
      if (fit_end) begin
        fit_received <= 1'b1;
      end else if (epoch_first) begin
        fit_received <= 1'b0;
      end
    end
  end

  oce_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(fit_word),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (word_index == 3'(i + 1)) begin
        tap_shadow[i] <= dn_data;
      end
    end
  end

  // Epoch start: latch the verdict and the taps for this epoch's set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_fresh <= 1'b0;
      epoch_playback <= 1'b0;
    end else if (epoch_first) begin
      epoch_fresh <= fit_received & fit_accepted;
      epoch_playback <= fit_received & ~fit_accepted;
    end
  end

  oce_clock_gate u_taps_gate (
    .clk(clk),
    .enable(epoch_first & fit_received & fit_accepted),
    .test_enable(scan_en),
    .gated_clk(taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    for (int i = 0; i < 3; i++) begin
      taps[TAP_WIDTH*i+:TAP_WIDTH] <= tap_shadow[i];
    end
  end

  // Playback buffer of one pair, so a PLAYBACK packet must come after the
  // previous pair has gone out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      playback_loaded <= 1'b0;
    end else if (header && dn_data[15:12] == DN_PLAYBACK) begin
      playback_loaded <= 1'b0;
    end else if (playback_word && dn_last) begin
      playback_loaded <= 1'b1;
    end else if (playback_taken) begin
      playback_loaded <= 1'b0;
    end
  end

  oce_clock_gate u_playback_gate (
    .clk(clk),
    .enable(playback_word | (header & (dn_data[15:12] == DN_PLAYBACK))),
    .test_enable(scan_en),
    .gated_clk(playback_clk)
  );

  always_ff @(posedge playback_clk) begin
    if (header) begin
      playback_pair <= dn_data[4:0];
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (word_index == 3'(i + 1)) begin
          playback_data[16*i+:16] <= dn_data;
        end
      end
    end
  end

  // Configuration, in force from the word that carries it
  oce_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_word | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      forget_two <= 1'b1;
      min_count <= 16'd16;
      default_var <= 16'h0040;
    end else begin
      if (word_index == 3'd1) begin
        forget_two <= dn_data[1:0] != 2'd1;
      end
      if (word_index == 3'd2) begin
        min_count <= dn_data;
      end
      if (word_index == 3'd3) begin
        default_var <= dn_data;
      end
    end
  end

  // Up link: a reference pair goes up right after it went out. A snapshot
  // takes SNAPSHOT_WORDS words, header included, so it starts only in the part
  // of each 128-cycle period that lets the next pair still start within 8
  // cycles: from WINDOW_FIRST, after the pair of cycle 63, to WINDOW_LAST,
  // whose snapshot ends at cycle 68 of the next period (past 127 it wraps).
  // Nor does it start in the last 64 cycles of an epoch, where the copy would
  // change it halfway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refpair_pending <= 1'b0;
    end else if (refpair_request) begin
      refpair_pending <= 1'b1;
    end else if (start_refpair) begin
      refpair_pending <= 1'b0;
    end
  end

  if (WINDOW_LAST > 127) begin : g_window_wrap
    assign snapshot_window = ((epoch_cycle[6:0] >= 7'(WINDOW_FIRST)) | (epoch_cycle[6:0] < 7'(WINDOW_LAST - 127)))
                             & (epoch_cycle[11:6] != 6'd63);
  end else begin : g_window
    assign snapshot_window = (epoch_cycle[6:0] >= 7'(WINDOW_FIRST)) & (epoch_cycle[6:0] <= 7'(WINDOW_LAST))
                             & (epoch_cycle[11:6] != 6'd63);
  end

  assign start_refpair = ~up_busy & refpair_pending;
  assign start_snapshot = ~up_busy & ~refpair_pending & fetch_pending & snapshot_window;
  assign up_end = up_snapshot ? (up_index == SNAPSHOT_WORD_INDEX_WIDTH'(SNAPSHOT_PAYLOAD - 1))
                              : (up_index == SNAPSHOT_WORD_INDEX_WIDTH'(REFPAIR_PAYLOAD - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_busy <= 1'b0;
      up_snapshot <= 1'b0;
      up_index <= '0;
    end else if (start_refpair | start_snapshot) begin
      up_busy <= 1'b1;
      up_snapshot <= start_snapshot;
      up_index <= '0;
    end else if (up_busy) begin
      up_busy <= ~up_end;
      up_index <= up_index + 1'b1;
    end
  end

  always_comb begin
    for (int term = 0; term < R_TERMS; term++) begin
      snapshot_value[term] = 32'($signed(snapshot_r[R_WIDTH*term+:R_WIDTH]));
    end
    for (int k = 0; k < TAPS; k++) begin
      snapshot_value[R_TERMS+k] = 32'($signed(snapshot_p[P_WIDTH*k+:P_WIDTH]));
    end
    snapshot_value[FIT_TERMS] = 32'(snapshot_dropped);
    snapshot_value[FIT_TERMS+1] = 32'(snapshot_skipped);
    for (int unused = SNAPSHOT_VALUES; unused < SNAPSHOT_TABLE; unused++) begin
      snapshot_value[unused] = '0;
    end
  end

  assign snapshot_word = snapshot_value[up_index[SNAPSHOT_WORD_INDEX_WIDTH-1:1]][16*up_index[0]+:16];
  assign refpair_word = ref_data[16*up_index[1:0]+:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_up_valid <= 1'b0;
      fit_up_last <= 1'b0;
    end else begin
      fit_up_valid <= start_refpair | start_snapshot | up_busy;
      fit_up_last <= up_busy & up_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_up_data <= '0;
    end else if (start_refpair) begin
      fit_up_data <= {UP_REFPAIR, 7'd0, ref_pair};
    end else if (start_snapshot) begin
      fit_up_data <= {UP_SNAPSHOT, 12'd0};
    end else if (up_busy) begin
      fit_up_data <= up_snapshot ? snapshot_word : refpair_word;
    end
  end

endmodule
