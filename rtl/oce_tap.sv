// IEEE 1149.1 test access port with IDCODE, TEST_CTRL, BIST_CTRL, BIST_STATUS
// and BYPASS behind a 4-bit instruction register. The controller, the
// instruction register, TEST_CTRL and BIST_CTRL run on the raw tck tree, and
// the other data registers on the TCK data tree, which carries clk in test
// mode. test_mode and bist_mode are also held low by trst_n directly, so that
// a power-up with tck parked cannot enter a test mode.
module oce_tap (
  input  logic         tck,
  // trst_n feeds its synchronizer and the asynchronous sets of the reset registers by design
  /* verilator lint_off SYNCASYNCNET */
  input  logic         trst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         clk,
  output logic         test_mode,
  output logic         bist_mode,
  output logic         bist_start,
  input  logic         bist_done,
  input  logic [197:0] bist_result
);

  // Instruction codes
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] TEST_CTRL = 4'b0010;
  localparam logic [3:0] BIST_CTRL = 4'b0011;
  localparam logic [3:0] BIST_STATUS = 4'b0100;

  // IDCODE: version from the revision cells, then part number and manufacturer.
  // The 1.06 GHz die reads version 3 and the 1.2 GHz grade 9. Their metal
  // revisions count up to 7 and to 15 at most.
`ifdef OCE_GRADE_1200
  localparam logic [3:0] REVISION = 4'd9;
`else
  localparam logic [3:0] REVISION = 4'd3;
`endif
  localparam logic [27:0] IDCODE_PART = 28'hCE0_1F0F;

  logic trst_synced_n;
  logic reset_first;
  logic reset_hold;
  logic reset;
  logic test_logic_reset;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic select_test_ctrl;
  logic select_bist_ctrl;
  logic test_ctrl_shift;
  logic test_ctrl;
  logic [1:0] bist_ctrl_shift;
  logic [1:0] bist_ctrl;
  logic tck_data;
  logic done_synced;
  logic [3:0] revision;
  logic [31:0] idcode_shift;
  logic bypass_shift;
  logic [198:0] status_shift;
  logic data_out;

  // Reset
  oce_sync u_reset_sync (
    .clk(tck),
    .d(trst_n),
    .q(trst_synced_n)
  );

  // The two registers with an asynchronous input, both set while trst_n is
  // low. reset_first clears at the first tck edge after trst_n rises and
  // resets the TAP at that edge, because the synchronizer holds no defined
  // value if tck was parked during the reset. reset_hold, which gates the
  // mode outputs, clears one edge later, once TEST_CTRL and BIST_CTRL are
  // already 0, so that no edge changes both inputs of a mode gate.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      reset_first <= 1'b1;
      reset_hold <= 1'b1;
    end else begin
      reset_first <= 1'b0;
      reset_hold <= reset_first;
    end
  end

  assign reset = !trst_synced_n || reset_first;

  oce_tap_controller u_controller (
    .tck(tck),
    .reset(reset),
    .tms(tms),
    .test_logic_reset(test_logic_reset),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .capture_ir(capture_ir),
    .shift_ir(shift_ir),
    .update_ir(update_ir)
  );

  // Instruction register
  always_ff @(posedge tck) begin
    if (capture_ir) begin
      instruction_shift <= 4'b0001;
    end else if (shift_ir) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (reset || test_logic_reset) begin
      instruction <= IDCODE;
    end else if (update_ir) begin
      instruction <= instruction_shift;
    end
  end

  assign select_test_ctrl = instruction == TEST_CTRL;
  assign select_bist_ctrl = instruction == BIST_CTRL;

  // TEST_CTRL
  always_ff @(posedge tck) begin
    if (capture_dr && select_test_ctrl) begin
      test_ctrl_shift <= test_ctrl;
    end else if (shift_dr && select_test_ctrl) begin
      test_ctrl_shift <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (reset || test_logic_reset) begin
      test_ctrl <= 1'b0;
    end else if (update_dr && select_test_ctrl) begin
      test_ctrl <= test_ctrl_shift;
    end
  end

  // BIST_CTRL
  always_ff @(posedge tck) begin
    if (capture_dr && select_bist_ctrl) begin
      bist_ctrl_shift <= bist_ctrl;
    end else if (shift_dr && select_bist_ctrl) begin
      bist_ctrl_shift <= {tdi, bist_ctrl_shift[1]};
    end
  end

  always_ff @(posedge tck) begin
    if (reset || test_logic_reset) begin
      bist_ctrl <= 2'b00;
    end else if (update_dr && select_bist_ctrl) begin
      bist_ctrl <= bist_ctrl_shift;
    end
  end

  // Mode outputs
  assign test_mode = test_ctrl && trst_n && !reset_hold;
  assign bist_mode = bist_ctrl[0] && trst_n && !reset_hold;
  assign bist_start = bist_ctrl[1];

  // TCK data tree
  oce_clock_mux u_data_clock_mux (
    .clk_func(tck),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(tck_data)
  );

  oce_sync u_done_sync (
    .clk(tck_data),
    .d(bist_done),
    .q(done_synced)
  );

  // Revision cells, one per version bit
  oce_revision_cell #(.VALUE(REVISION[0])) u_revision_0 (
    .value(revision[0])
  );

  oce_revision_cell #(.VALUE(REVISION[1])) u_revision_1 (
    .value(revision[1])
  );

  oce_revision_cell #(.VALUE(REVISION[2])) u_revision_2 (
    .value(revision[2])
  );

  oce_revision_cell #(.VALUE(REVISION[3])) u_revision_3 (
    .value(revision[3])
  );

  // bist_result is static from before done rises, so it is captured without a synchronizer
  always_ff @(posedge tck_data) begin
    if (capture_dr) begin
      idcode_shift <= {revision, IDCODE_PART};
      bypass_shift <= 1'b0;
      status_shift <= {bist_result, done_synced};
    end else if (shift_dr) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass_shift <= tdi;
      status_shift <= {tdi, status_shift[198:1]};
    end
  end

  // Output on the falling edge
  always_comb begin
    case (instruction)
      IDCODE: data_out = idcode_shift[0];
      TEST_CTRL: data_out = test_ctrl_shift;
      BIST_CTRL: data_out = bist_ctrl_shift[0];
      BIST_STATUS: data_out = status_shift[0];
      default: data_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck) begin
    if (reset) begin
      tdo <= 1'b0;
    end else begin
      tdo <= shift_ir ? instruction_shift[0] : shift_dr && data_out;
    end
  end

endmodule
