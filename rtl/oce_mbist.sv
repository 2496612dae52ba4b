// March C- controller for every macro of the estimator. The two BIST_CTRL
// bits reach clk through separate synchronizers and can land a few cycles
// apart, so we take them as one word only once both have held for eight
// cycles, and a run starts when such a word raises start with bist_mode at 1.
// A run sends one clear cycle and then the six march elements over addresses
// 0 to 255, one registered operation per cycle, to the collars, and done
// rises 32 cycles after the last operation, once every collar has checked
// its last read. Abort rises when bist_mode falls during a run, its drain or
// the cycle of a start, so that a run cut short reads apart from one still going.
module oce_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       start,
  output logic       cmd_valid,
  output logic       cmd_write,
  output logic [7:0] cmd_addr,
  output logic       cmd_data,
  output logic       done,
  output logic       abort
);

  // March elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The bits land at most three cycles apart, and a word is judged in its
  // eighth stable cycle, so a second bit up to seven cycles late still counts.
  localparam logic [2:0] SETTLE_LAST = 3'd7;

  logic       start_seen;
  logic       mode_seen;
  logic       changed;
  logic [2:0] settle_count;
  logic       settled;
  logic       settled_start;
  logic       start_edge;
  logic       running;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       descending;
  logic       single;
  logic       address_done;
  logic       element_done;
  logic       operation_write;
  logic       operation_data;
  logic       draining;
  logic [4:0] drain_count;

  // Settle window
  assign changed = start != start_seen || bist_mode != mode_seen;
  assign settled = !changed && settle_count == SETTLE_LAST - 3'd1;

  always_ff @(posedge clk) begin
    start_seen <= start;
    mode_seen <= bist_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= SETTLE_LAST;
    end else if (changed) begin
      settle_count <= 3'd0;
    end else if (settle_count != SETTLE_LAST) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // The settled start follows the bit through a core reset, so that a start
  // held or written during the reset never counts as a new one after it.
  always_ff @(posedge clk) begin
    if (!rst_n || settled) begin
      settled_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_edge <= 1'b0;
    end else begin
      start_edge <= settled && start && !settled_start && bist_mode;
    end
  end

  // Current operation
  assign descending = element == 3'd3 || element == 3'd4;
  assign single = element == 3'd0 || element == LAST_ELEMENT;
  assign address_done = single || second;
  assign element_done = address_done && address == (descending ? 8'd0 : 8'd255);
  assign operation_write = element == 3'd0 || second;
  assign operation_data = second ? element == 3'd1 || element == 3'd3 : element == 3'd2 || element == 3'd4;

  // Sequence state
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (start_edge) begin
      running <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      second <= !address_done;
      if (element_done) begin
        running <= element != LAST_ELEMENT;
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
      end else if (address_done) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Operation broadcast, with the clear cycle on a start
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end else begin
      cmd_valid <= running && !start_edge;
      cmd_write <= start_edge || running && operation_write;
    end
  end

  always_ff @(posedge clk) begin
    cmd_addr <= address;
    cmd_data <= operation_data;
  end

  // Completion. Clearing bist_mode also ends the drain, so that done stays
  // low after a run that did not finish.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= 5'd0;
      done <= 1'b0;
    end else if (start_edge) begin
      draining <= 1'b0;
      drain_count <= 5'd0;
      done <= 1'b0;
    end else if (!bist_mode) begin
      draining <= 1'b0;
    end else if (running && element_done && element == LAST_ELEMENT) begin
      draining <= 1'b1;
      drain_count <= 5'd31;
    end else if (draining) begin
      drain_count <= drain_count - 5'd1;
      if (drain_count == 5'd0) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Abort flag. A fall of bist_mode in the cycle of a start sets it, since
  // the start is then lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else if (!bist_mode && (running || draining || start_edge)) begin
      abort <= 1'b1;
    end else if (start_edge) begin
      abort <= 1'b0;
    end
  end

endmodule
