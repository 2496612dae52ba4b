// fit_dn packet sender for one partition: one packet at a time, FIT first, then PLAYBACK, CONFIG, FETCH
module oce_fit_sender
  import oce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Requests, one-cycle pulses
  input  logic                   config_request,
  input  logic                   fetch_request,
  input  logic                   fit_request,
  input  logic                   playback_request,

  // Packet contents, held until the packet has gone
  input  logic [1:0]             forget,
  input  logic [15:0]            min_count,
  input  logic [15:0]            default_var,
  input  logic                   fit_accepted,
  input  logic [TAPS*16-1:0]     fit_taps,
  input  logic [4:0]             playback_pair,
  input  logic [63:0]            playback_data,

  output logic                   fit_sent,
  output logic                   dn_valid,
  output logic                   dn_last,
  output logic [15:0]            dn_data
);

  typedef enum logic [1:0] {
    KIND_FETCH,
    KIND_FIT,
    KIND_PLAYBACK,
    KIND_CONFIG
  } kind_t;

  logic        pending_config;
  logic        pending_fetch;
  logic        pending_fit;
  logic        pending_playback;
  logic        active;
  kind_t       kind;
  logic [2:0]  word;
  logic [2:0]  last_word;
  logic        final_word;
  logic        start;
  kind_t       next_kind;
  logic [15:0] packet_word;

  always_comb begin
    case (kind)
      KIND_FIT: last_word = 3'(TAPS);
      KIND_PLAYBACK: last_word = 3'd4;
      KIND_CONFIG: last_word = 3'd3;
      default: last_word = 3'd0;
    endcase
  end

  assign final_word = active && word == last_word;
  assign fit_sent = final_word && kind == KIND_FIT;
  assign start = !active && (pending_fit || pending_playback || pending_config || pending_fetch);

  always_comb begin
    if (pending_fit) begin
      next_kind = KIND_FIT;
    end else if (pending_playback) begin
      next_kind = KIND_PLAYBACK;
    end else if (pending_config) begin
      next_kind = KIND_CONFIG;
    end else begin
      next_kind = KIND_FETCH;
    end
  end

  // Requests waiting for the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_config <= 1'b0;
      pending_fetch <= 1'b0;
      pending_fit <= 1'b0;
      pending_playback <= 1'b0;
    end else begin
      pending_config <= config_request || (pending_config && !(start && next_kind == KIND_CONFIG));
      pending_fetch <= fetch_request || (pending_fetch && !(start && next_kind == KIND_FETCH));
      pending_fit <= fit_request || (pending_fit && !(start && next_kind == KIND_FIT));
      pending_playback <= playback_request || (pending_playback && !(start && next_kind == KIND_PLAYBACK));
    end
  end

  // Packet in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      kind <= KIND_FETCH;
      word <= '0;
    end else if (start) begin
      active <= 1'b1;
      kind <= next_kind;
      word <= '0;
    end else if (final_word) begin
      active <= 1'b0;
    end else if (active) begin
      word <= word + 3'd1;
    end
  end

  // Words of each packet kind
  logic [15:0] fit_words [8];
  logic [15:0] playback_words [8];
  logic [15:0] config_words [4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fit_words[i] = '0;
      playback_words[i] = '0;
    end
    fit_words[0] = {DN_FIT, 11'd0, fit_accepted};
    for (int i = 0; i < TAPS; i++) begin
      fit_words[i+1] = fit_taps[16*i +: 16];
    end
    playback_words[0] = {DN_PLAYBACK, 7'd0, playback_pair};
    for (int i = 0; i < 4; i++) begin
      playback_words[i+1] = playback_data[16*i +: 16];
    end
    config_words[0] = {DN_CONFIG, 12'd0};
    config_words[1] = {14'd0, forget};
    config_words[2] = min_count;
    config_words[3] = default_var;
  end

  always_comb begin
    case (kind)
      KIND_FIT: packet_word = fit_words[word];
      KIND_PLAYBACK: packet_word = playback_words[word];
      KIND_CONFIG: packet_word = config_words[word[1:0]];
      default: packet_word = {DN_FETCH, 12'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_last <= 1'b0;
      dn_data <= '0;
    end else begin
      dn_valid <= active;
      dn_last <= final_word;
      dn_data <= active ? packet_word : 16'd0;
    end
  end

endmodule
