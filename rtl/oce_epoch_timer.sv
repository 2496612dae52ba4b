// Epoch timer: the top's epoch cycle count, the partitions' epoch-start pulse and the epoch number
module oce_epoch_timer
  import oce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] epoch_cycle,
  output logic        epoch_start,
  output logic [31:0] epoch_index
);

  // epoch_cycle equals the partitions' own epoch cycle in the same clock
  // cycle. rst_n here is one register behind the reset synchronizer, so the
  // count leaves reset at edge E2 + 2 and must stand at 0 from edge E2 + 8.
  localparam logic [11:0] CYCLE_AT_RESET = 12'(EPOCH_CYCLES - 7);

  // The pulse passes this register, the link stage and the partition's input
  // register, so it is decoded three cycles before epoch cycle 0.
  localparam logic [11:0] PULSE_CYCLE = 12'(EPOCH_CYCLES - 3);

  localparam logic [11:0] LAST_CYCLE = 12'(EPOCH_CYCLES - 1);

  logic running;
  logic epoch_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_cycle <= CYCLE_AT_RESET;
      epoch_start <= 1'b0;
      running <= 1'b0;
      epoch_end <= 1'b0;
      epoch_index <= '0;
    end else begin
      epoch_cycle <= epoch_cycle + 12'd1;
      epoch_start <= epoch_cycle == PULSE_CYCLE;
      epoch_end <= epoch_cycle == LAST_CYCLE - 12'd1;
      if (epoch_end) begin
        running <= 1'b1;
      end
      if (epoch_end && running) begin
        epoch_index <= epoch_index + 32'd1;
      end
    end
  end

endmodule
