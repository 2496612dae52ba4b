// Input stage: detector port registers, beat acceptance and the epoch cycle count
module oce_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [5:0]  smp_tag,
  input  logic [31:0] smp_data,
  input  logic        dec_valid,
  input  logic [5:0]  dec_tag,
  input  logic [7:0]  dec_symbols,
  input  logic [11:0] dec_context,
  input  logic        epoch_start,
  output logic        sample_write,
  output logic [5:0]  sample_tag,
  output logic [31:0] sample_data,
  output logic        decision_valid,
  output logic [5:0]  decision_tag,
  output logic [19:0] decision_symbols,
  output logic        epoch_first,
  output logic [11:0] epoch_cycle
);

  logic        smp_valid_q;
  logic [5:0]  smp_tag_q;
  logic [31:0] smp_data_q;
  logic        dec_valid_q;
  logic [5:0]  dec_tag_q;
  logic [7:0]  dec_symbols_q;
  logic [11:0] dec_context_q;
  logic        epoch_start_q;
  logic        running;
  logic        accept;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      dec_valid_q <= 1'b0;
      epoch_start_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      dec_valid_q <= dec_valid;
      epoch_start_q <= epoch_start;
    end
  end

  always_ff @(posedge clk) begin
    smp_tag_q <= smp_tag;
    smp_data_q <= smp_data;
    dec_tag_q <= dec_tag;
    dec_symbols_q <= dec_symbols;
    dec_context_q <= dec_context;
  end

  // Beats count from the first epoch start after reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (epoch_start_q) begin
      running <= 1'b1;
    end
  end

  assign accept = running | epoch_start_q;

  // Epoch cycle count, held at zero until the first epoch start. It wraps by
  // itself at 4,096, in step with the epoch_start pulses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_cycle <= '0;
    end else if (epoch_start_q) begin
      epoch_cycle <= 12'd1;
    end else if (running) begin
      epoch_cycle <= epoch_cycle + 12'd1;
    end
  end

  assign epoch_first = epoch_start_q;

  assign sample_write = smp_valid_q & accept;
  assign sample_tag = smp_tag_q;
  assign sample_data = smp_data_q;
  assign decision_valid = dec_valid_q & accept;
  assign decision_tag = dec_tag_q;
  assign decision_symbols = {dec_symbols_q, dec_context_q};

endmodule
