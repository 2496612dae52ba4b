// Detector traffic for one tributary: a sample beat every cycle and its decisions a fixed number of beats later
module oce_xprop_traffic #(
  parameter int DECISION_DELAY = 8
) (
  input  logic        clk,
  output logic        smp_valid,
  output logic [5:0]  smp_tag,
  output logic [31:0] smp_data,
  output logic        dec_valid,
  output logic [5:0]  dec_tag,
  output logic [7:0]  dec_symbols,
  output logic [11:0] dec_context
);

  // Symbols of every beat still in flight, by tag
  logic [7:0]  symbols_by_tag [64];
  logic [11:0] context_by_tag [64];
  logic [7:0]  symbols;
  logic [11:0] context_symbols;
  logic [5:0]  beat;
  int          beats_sent;

  function automatic int level(input logic [1:0] code);
    return 2 * int'(code) - 3;
  endfunction

  // Samples follow a three-tap channel with a little noise, so that fits converge
  function automatic logic [31:0] samples(input logic [7:0] current, input logic [11:0] earlier);
    logic [19:0] stream;
    logic [31:0] word;
    int value;
    stream = {current, earlier};
    for (int lane = 0; lane < 4; lane++) begin
      value = 20 * level(stream[2 * (6 + lane) +: 2]) + 7 * level(stream[2 * (5 + lane) +: 2])
              + 3 * level(stream[2 * (4 + lane) +: 2]) + int'($urandom_range(6)) - 3;
      word[8 * lane +: 8] = 8'(value);
    end
    return word;
  endfunction

  initial begin
    smp_valid = 1'b0;
    smp_tag = '0;
    smp_data = '0;
    dec_valid = 1'b0;
    dec_tag = '0;
    dec_symbols = '0;
    dec_context = '0;
    context_symbols = '0;
    beat = '0;
    beats_sent = 0;
    forever begin
      @(negedge clk);

      // Sample beat
      symbols = 8'($urandom);
      symbols_by_tag[beat] = symbols;
      context_by_tag[beat] = context_symbols;
      smp_valid = 1'b1;
      smp_tag = beat;
      smp_data = samples(symbols, context_symbols);
      context_symbols = {symbols, context_symbols[11:8]};

      // Decision beat for the sample beat sent DECISION_DELAY cycles ago
      dec_valid = beats_sent >= DECISION_DELAY;
      dec_tag = beat - 6'(DECISION_DELAY);
      dec_symbols = dec_valid ? symbols_by_tag[dec_tag] : '0;
      dec_context = dec_valid ? context_by_tag[dec_tag] : '0;

      beat = beat + 6'd1;
      beats_sent++;
    end
  end

endmodule
