// Fixed-point solver of R h = p, time-shared over the four tributaries
//
// A load buffer takes the next tributary's sums while the work registers hold
// the current solve. A solve scales R and p by a left shift, eliminates without
// pivot search using one reciprocal per pivot, substitutes back and rounds the
// taps to Q7.8, every product going through one three-stage pipeline. The
// verdict then updates the tributary's acquired flag, run of diverged fits and
// last accepted taps.
module oce_solver
  import oce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load_valid,
  input  logic [FIT_INDEX_WIDTH-1:0]  load_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 load_data,       // R terms use bits 19:0 and p terms bits 23:0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        load_done,
  input  logic [1:0]                  load_trib,
  output logic                        load_ready,
  input  logic [31:0]                 pivot_min,
  input  logic [15:0]                 drift_max,
  input  logic [3:0]                  diverge_limit,
  output logic                        result_valid,
  output logic [1:0]                  result_trib,
  output logic                        result_accepted,
  output logic [1:0]                  result_cause,
  output logic [TAPS*16-1:0]          result_taps,
  output logic [3:0]                  acquired,
  output logic [4*TAPS*16-1:0]        accepted_taps
);

  localparam int SLOT_WIDTH = FIT_INDEX_WIDTH;
  localparam int WORD_WIDTH = 24;

  localparam logic [1:0] CAUSE_ACCEPTED = 2'd0;
  localparam logic [1:0] CAUSE_PIVOT = 2'd1;
  localparam logic [1:0] CAUSE_OVERFLOW = 2'd2;
  localparam logic [1:0] CAUSE_DRIFT = 2'd3;

  localparam logic [4:0] SHIFT_SCALE_R = 5'd1;
  localparam logic [4:0] SHIFT_SCALE_P = 5'd7;
  localparam logic [4:0] SHIFT_TAP = 5'd8;
  localparam logic [4:0] SHIFT_UPDATE = 5'd18;
  localparam logic [4:0] SHIFT_FACTOR = 5'd27;
  localparam logic [4:0] SHIFT_QUOTIENT = 5'd23;

  typedef enum logic [4:0] {
    IDLE,
    SCALE,
    COPY,
    PIVOT_WAIT,
    PIVOT_READ,
    DIVIDE_WAIT,
    ROW_FACTOR,
    ROW_WAIT,
    ROW_X,
    ROW_DIAGONAL,
    ROW_Y,
    ROW_C,
    ROW_RHS_Y,
    ROW_RHS_C,
    STEP_QUOTIENT,
    BACK_WAIT,
    BACK_Y,
    BACK_X,
    BACK_C,
    ROUND_WAIT,
    ROUND,
    DRIFT_WAIT,
    DRIFT_READ,
    DRIFT_TAP,
    CLEAR,
    FINISH_WAIT,
    FINISH
  } state_t;

  state_t state;

  // Slot of R term (first, second), first <= second
  function automatic logic [SLOT_WIDTH-1:0] term_slot(input logic [2:0] first, input logic [2:0] second);
    logic [SLOT_WIDTH-1:0] start;
    start = '0;
    for (int q = 0; q < TAPS; q++) begin
      if (3'(q) < first) begin
        start = start + SLOT_WIDTH'(TAPS - q);
      end
    end
    return start + SLOT_WIDTH'(second - first);
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] rhs_slot(input logic [2:0] index);
    return SLOT_WIDTH'(R_TERMS) + SLOT_WIDTH'(index);
  endfunction

  function automatic logic is_diagonal(input int slot);
    logic found;
    found = 1'b0;
    for (int q = 0; q < TAPS; q++) begin
      if (slot == q * TAPS - q * (q - 1) / 2) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  localparam logic [2:0] LAST = 3'(TAPS - 1);

  // Load buffer
  logic                     pending;
  logic [1:0]               pending_trib;
  logic                     load_write;
  logic                     load_accept;
  logic                     copy_last;
  logic [WORD_WIDTH-1:0]    load_word [FIT_TERMS];
  logic [R_WIDTH-2:0]       diagonal_bits;

  assign load_write = load_valid && load_ready;
  assign load_accept = load_done && load_ready;

  for (genvar s = 0; s < FIT_TERMS; s++) begin : g_load
    logic load_clk;

    oce_clock_gate u_gate (
      .clk(clk),
      .enable(load_write && load_index == FIT_INDEX_WIDTH'(s)),
      .test_enable(scan_en),
      .gated_clk(load_clk)
    );

    if (s < R_TERMS) begin : g_r
      logic signed [R_WIDTH-1:0] term;

      always_ff @(posedge load_clk) begin
        term <= load_data[R_WIDTH-1:0];
      end

      assign load_word[s] = WORD_WIDTH'(term);
    end else begin : g_p
      logic [P_WIDTH-1:0] term;

      always_ff @(posedge load_clk) begin
        term <= load_data[P_WIDTH-1:0];
      end

      assign load_word[s] = term;
    end
  end

  // Positive diagonals merged for the scale search
  always_comb begin
    diagonal_bits = '0;
    for (int s = 0; s < R_TERMS; s++) begin
      if (is_diagonal(s) && !load_word[s][WORD_WIDTH-1]) begin
        diagonal_bits = diagonal_bits | load_word[s][R_WIDTH-2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_trib <= 2'd0;
      load_ready <= 1'b0;
    end else begin
      if (load_accept) begin
        pending <= 1'b1;
        pending_trib <= load_trib;
      end else if (copy_last) begin
        pending <= 1'b0;
      end
      load_ready <= !(pending || load_accept) || copy_last;
    end
  end

  // Sequencer registers
  logic [2:0]            step;
  logic [2:0]            row;
  logic [2:0]            column;
  logic [SLOT_WIDTH-1:0] copy_slot;
  logic [1:0]            trib;
  logic [1:0]            abort_cause;
  logic                  overflow;
  logic                  drift;
  logic [R_WIDTH-2:0]    probe;
  logic [WORD_WIDTH-1:0] threshold;

  // Work registers and read port
  logic [WORD_WIDTH-1:0] work [FIT_TERMS];
  logic [SLOT_WIDTH-1:0] read_slot;
  logic [WORD_WIDTH-1:0] read_data;

  // Operands and issue
  logic signed [WORD_WIDTH-1:0] operand_x;
  logic signed [WORD_WIDTH-1:0] operand_y;
  logic signed [WORD_WIDTH-1:0] operand_c;
  logic                  load_x;
  logic                  load_y;
  logic                  load_c;
  logic [WORD_WIDTH-1:0] next_x;
  logic [WORD_WIDTH-1:0] next_y;
  logic [WORD_WIDTH-1:0] copy_data;
  logic                  describe;
  logic [SLOT_WIDTH-1:0] describe_slot;
  logic [4:0]            describe_shift;
  logic                  describe_accumulate;
  logic                  describe_narrow;
  logic                  describe_clear;
  logic                  issue;
  logic [SLOT_WIDTH-1:0] issue_slot;
  logic [4:0]            issue_shift;
  logic                  issue_accumulate;
  logic                  issue_narrow;
  logic                  issue_clear;

  // Datapath and reciprocal
  logic                  datapath_busy;
  logic                  write_valid;
  logic [SLOT_WIDTH-1:0] write_slot;
  logic [WORD_WIDTH-1:0] write_data;
  logic                  write_overflow;
  logic                  empty;
  logic                  reciprocal_start;
  logic                  reciprocal_done;
  logic [22:0]           quotient;
  logic [4:0]            exponent;
  logic                  pivot_low;

  // Drift check
  logic signed [16:0]    drift_difference;
  logic [16:0]           drift_magnitude;
  logic [TAP_WIDTH-1:0]  accepted_tap [4][TAPS];
  logic [TAP_WIDTH-1:0]  last_tap;

  assign empty = !issue && !datapath_busy;
  assign copy_last = state == COPY && copy_slot == SLOT_WIDTH'(FIT_TERMS - 1);

  // Read port address
  always_comb begin
    unique case (state)
      PIVOT_READ: read_slot = term_slot(step, step);
      ROW_FACTOR,
      ROW_X: read_slot = term_slot(step, row);
      ROW_DIAGONAL: read_slot = term_slot(row, row);
      ROW_Y: read_slot = term_slot(step, column);
      ROW_C: read_slot = term_slot(row, column);
      ROW_RHS_Y,
      STEP_QUOTIENT: read_slot = rhs_slot(step);
      BACK_Y: read_slot = rhs_slot(column);
      BACK_X: read_slot = term_slot(row, column);
      default: read_slot = rhs_slot(row);
    endcase
  end

  always_comb begin
    read_data = '0;
    for (int s = 0; s < FIT_TERMS; s++) begin
      if (read_slot == SLOT_WIDTH'(s)) begin
        read_data = read_data | work[s];
      end
    end
  end

  // PIVOT_MIN is scaled by the same shift as R. The pivot stays in operand_y
  // from PIVOT_READ through DIVIDE_WAIT, while the reciprocal works on it.
  assign pivot_low = operand_y[WORD_WIDTH-1] || operand_y == '0 || operand_y < threshold;

  assign reciprocal_start = state == PIVOT_READ;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 3'd0;
      row <= 3'd0;
      column <= 3'd0;
      copy_slot <= '0;
      trib <= 2'd0;
      abort_cause <= CAUSE_ACCEPTED;
      probe <= '0;
      threshold <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (pending) begin
            trib <= pending_trib;
            abort_cause <= CAUSE_ACCEPTED;
            probe <= diagonal_bits;
            threshold <= (pivot_min[31:20] != 12'd0) ? 24'h80_0000 : {1'b0, pivot_min[19:0], 3'b000};
            state <= SCALE;
          end
        end

        SCALE: begin
          if (probe[R_WIDTH-2] || operand_x[22]) begin
            copy_slot <= '0;
            state <= COPY;
          end else begin
            probe <= probe << 1;
            threshold <= threshold[23] || threshold[22] ? 24'h80_0000 : threshold << 1;
          end
        end

        COPY: begin
          copy_slot <= copy_slot + 1'b1;
          if (copy_last) begin
            step <= 3'd0;
            state <= PIVOT_WAIT;
          end
        end

        PIVOT_WAIT: begin
          if (empty) begin
            if (overflow) begin
              abort_cause <= CAUSE_OVERFLOW;
              row <= 3'd0;
              state <= CLEAR;
            end else begin
              state <= PIVOT_READ;
            end
          end
        end

        PIVOT_READ: state <= DIVIDE_WAIT;

        DIVIDE_WAIT: begin
          if (pivot_low) begin
            abort_cause <= CAUSE_PIVOT;
            row <= 3'd0;
            state <= CLEAR;
          end else if (reciprocal_done) begin
            row <= step + 3'd1;
            state <= step == LAST ? STEP_QUOTIENT : ROW_FACTOR;
          end
        end

        ROW_FACTOR: state <= ROW_WAIT;

        ROW_WAIT: begin
          if (empty) begin
            state <= ROW_X;
          end
        end

        ROW_X: state <= ROW_DIAGONAL;

        ROW_DIAGONAL: begin
          column <= row + 3'd1;
          state <= row == LAST ? ROW_RHS_Y : ROW_Y;
        end

        ROW_Y: state <= ROW_C;

        ROW_C: begin
          column <= column + 3'd1;
          state <= column == LAST ? ROW_RHS_Y : ROW_Y;
        end

        ROW_RHS_Y: state <= ROW_RHS_C;

        ROW_RHS_C: begin
          row <= row + 3'd1;
          state <= row == LAST ? STEP_QUOTIENT : ROW_FACTOR;
        end

        STEP_QUOTIENT: begin
          step <= step + 3'd1;
          column <= LAST;
          state <= step == LAST ? BACK_WAIT : PIVOT_WAIT;
        end

        BACK_WAIT: begin
          if (empty) begin
            row <= 3'd0;
            state <= column == 3'd0 ? ROUND_WAIT : BACK_Y;
          end
        end

        BACK_Y: state <= BACK_X;

        BACK_X: state <= BACK_C;

        BACK_C: begin
          row <= row + 3'd1;
          if (row + 3'd1 == column) begin
            column <= column - 3'd1;
            state <= BACK_WAIT;
          end else begin
            state <= BACK_X;
          end
        end

        ROUND_WAIT: begin
          if (overflow) begin
            abort_cause <= CAUSE_OVERFLOW;
            state <= CLEAR;
          end else begin
            state <= ROUND;
          end
        end

        ROUND: begin
          row <= row + 3'd1;
          state <= row == LAST ? DRIFT_WAIT : ROUND;
        end

        DRIFT_WAIT: begin
          if (empty) begin
            row <= 3'd0;
            if (overflow) begin
              abort_cause <= CAUSE_OVERFLOW;
              state <= CLEAR;
            end else begin
              state <= DRIFT_READ;
            end
          end
        end

        DRIFT_READ: state <= DRIFT_TAP;

        DRIFT_TAP: begin
          row <= row + 3'd1;
          state <= row == LAST ? FINISH : DRIFT_READ;
        end


        CLEAR: begin
          row <= row + 3'd1;
          state <= row == LAST ? FINISH_WAIT : CLEAR;
        end

        FINISH_WAIT: begin
          if (empty) begin
            state <= FINISH;
          end
        end

        FINISH: state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Operation described in this cycle
  always_comb begin
    describe = 1'b0;
    describe_slot = rhs_slot(row);
    describe_shift = SHIFT_UPDATE;
    describe_accumulate = 1'b0;
    describe_narrow = 1'b0;
    describe_clear = 1'b0;
    unique case (state)
      COPY: begin
        describe = 1'b1;
        describe_slot = copy_slot;
        describe_shift = copy_slot < SLOT_WIDTH'(R_TERMS) ? SHIFT_SCALE_R : SHIFT_SCALE_P;
      end
      ROW_FACTOR: begin
        describe = 1'b1;
        describe_slot = term_slot(step, row);
        describe_shift = SHIFT_FACTOR - exponent;
      end
      ROW_DIAGONAL: begin
        describe = 1'b1;
        describe_slot = term_slot(row, row);
        describe_accumulate = 1'b1;
      end
      ROW_C: begin
        describe = 1'b1;
        describe_slot = term_slot(row, column);
        describe_accumulate = 1'b1;
      end
      ROW_RHS_C,
      BACK_C: begin
        describe = 1'b1;
        describe_accumulate = 1'b1;
      end
      STEP_QUOTIENT: begin
        describe = 1'b1;
        describe_slot = rhs_slot(step);
        describe_shift = SHIFT_QUOTIENT - exponent;
      end
      ROUND: begin
        describe = 1'b1;
        describe_shift = SHIFT_TAP;
        describe_narrow = 1'b1;
      end
      CLEAR: begin
        describe = 1'b1;
        describe_clear = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else begin
      issue <= describe;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= describe_slot;
    issue_shift <= describe_shift;
    issue_accumulate <= describe_accumulate;
    issue_narrow <= describe_narrow;
    issue_clear <= describe_clear;
  end

  // Operand registers
  always_comb begin
    load_x = 1'b1;
    unique case (state)
      IDLE: next_x = 24'd16;
      SCALE: next_x = operand_x << 1;
      ROW_FACTOR: next_x = ~{1'b0, quotient};
      STEP_QUOTIENT: next_x = {1'b0, quotient};
      ROW_X,
      BACK_X: next_x = read_data;
      ROUND_WAIT: next_x = 24'd1;
      default: begin
        next_x = read_data;
        load_x = 1'b0;
      end
    endcase
    if ((state == IDLE && !pending) || (state == SCALE && (probe[R_WIDTH-2] || operand_x[22]))) begin
      load_x = 1'b0;
    end
  end

  assign load_y = state inside {COPY, PIVOT_READ, ROW_FACTOR, ROW_Y, ROW_RHS_Y, STEP_QUOTIENT, BACK_Y, ROUND, DRIFT_READ};
  always_comb begin
    copy_data = '0;
    for (int s = 0; s < FIT_TERMS; s++) begin
      if (copy_slot == SLOT_WIDTH'(s)) begin
        copy_data = copy_data | load_word[s];
      end
    end
  end

  assign next_y = state == COPY ? copy_data : read_data;
  assign load_c = state inside {ROW_DIAGONAL, ROW_C, ROW_RHS_C, BACK_C};

  logic x_clk;
  logic y_clk;
  logic c_clk;

  oce_clock_gate u_x_gate (
    .clk(clk),
    .enable(load_x),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  oce_clock_gate u_y_gate (
    .clk(clk),
    .enable(load_y),
    .test_enable(scan_en),
    .gated_clk(y_clk)
  );

  oce_clock_gate u_c_gate (
    .clk(clk),
    .enable(load_c),
    .test_enable(scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge x_clk) begin
    operand_x <= next_x;
  end

  always_ff @(posedge y_clk) begin
    operand_y <= next_y;
  end

  always_ff @(posedge c_clk) begin
    operand_c <= read_data;
  end

  oce_solver_datapath #(
    .ADDRESS_WIDTH(SLOT_WIDTH)
  ) u_datapath (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(issue),
    .operand_x(operand_x),
    .operand_y(operand_y),
    .accumulator(operand_c),
    .accumulate(issue_accumulate),
    .shift(issue_shift),
    .narrow(issue_narrow),
    .clear(issue_clear),
    .address(issue_slot),
    .busy(datapath_busy),
    .write_valid(write_valid),
    .write_address(write_slot),
    .write_data(write_data),
    .write_overflow(write_overflow)
  );

  oce_solver_reciprocal u_reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(reciprocal_start),
    .pivot(read_data[22:0]),
    .done(reciprocal_done),
    .quotient(quotient),
    .exponent(exponent)
  );

  // Work registers, written only from the datapath
  for (genvar s = 0; s < FIT_TERMS; s++) begin : g_work
    logic work_clk;
    logic enable;

    if (s < R_TERMS) begin : g_r
      assign enable = write_valid && write_slot == SLOT_WIDTH'(s);
    end else begin : g_p
      assign enable = (write_valid && write_slot == SLOT_WIDTH'(s)) || !rst_n;
    end

    oce_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(work_clk)
    );

    logic [WORD_WIDTH-1:0] value;

    always_ff @(posedge work_clk) begin
      value <= write_data;
    end

    assign work[s] = value;
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_result
    assign result_taps[16*i +: 16] = work[R_TERMS+i][15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      overflow <= 1'b0;
    end else if (write_valid && write_overflow) begin
      overflow <= 1'b1;
    end
  end

  // Drift against the last accepted taps
  always_comb begin
    last_tap = '0;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < TAPS; i++) begin
        if (trib == 2'(t) && row == 3'(i)) begin
          last_tap = last_tap | accepted_tap[t][i];
        end
      end
    end
  end

  assign drift_difference = $signed(operand_y[15:0]) - $signed(last_tap);

  assign drift_magnitude = drift_difference[16] ? 17'(-drift_difference) : drift_difference;

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      drift <= 1'b0;
    end else if (state == DRIFT_TAP && drift_magnitude > {1'b0, drift_max}) begin
      drift <= 1'b1;
    end
  end

  // Verdict
  logic [1:0] cause;
  logic       accept;
  logic [3:0] run [4];
  logic [3:0] run_next;

  always_comb begin
    if (abort_cause != CAUSE_ACCEPTED) begin
      cause = abort_cause;
    end else if (drift && acquired[trib]) begin
      cause = CAUSE_DRIFT;
    end else begin
      cause = CAUSE_ACCEPTED;
    end
  end

  assign accept = state == FINISH && cause == CAUSE_ACCEPTED;
  assign run_next = run[trib] + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_trib <= 2'd0;
      result_accepted <= 1'b0;
      result_cause <= CAUSE_ACCEPTED;
    end else begin
      result_valid <= state == FINISH;
      if (state == FINISH) begin
        result_trib <= trib;
        result_accepted <= cause == CAUSE_ACCEPTED;
        result_cause <= cause;
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_trib
    logic commit_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acquired[t] <= 1'b0;
        run[t] <= 4'd0;
      end else if (state == FINISH && trib == 2'(t)) begin
        if (cause == CAUSE_ACCEPTED) begin
          acquired[t] <= 1'b1;
          run[t] <= 4'd0;
        end else if (run_next >= diverge_limit) begin
          acquired[t] <= 1'b0;
          run[t] <= 4'd0;
        end else begin
          run[t] <= run_next;
        end
      end
    end

    // Reset loads zero from the tap slots, which the datapath clears in reset.
    oce_clock_gate u_gate (
      .clk(clk),
      .enable((accept && trib == 2'(t)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(commit_clk)
    );

    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      logic [TAP_WIDTH-1:0] value;

      always_ff @(posedge commit_clk) begin
        value <= work[R_TERMS+i][15:0];
      end

      assign accepted_tap[t][i] = value;
      assign accepted_taps[16*(TAPS*t+i) +: 16] = accepted_tap[t][i];
    end
  end

endmodule
