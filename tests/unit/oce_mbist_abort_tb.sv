// Unit bench of the MBIST controller's abort flag (STATUS bit 10)
module oce_mbist_abort_tb;

  localparam realtime PERIOD = 0.943ns;
  localparam int OPERATIONS = 2560;
  localparam int DRAIN = 32;
  localparam int RESET_CYCLES = 16;
  localparam int UPDATE_SPACING = 127;
  localparam int RUN_LIMIT = OPERATIONS + DRAIN + 100;

  // Edges are counted from the one at which a new word first reaches the
  // controller, as edge 0. The word is judged at edge 7, its eighth stable
  // cycle, and a start is taken at edge 8, where the clear cycle and the
  // cleared done are registered. The first operation follows at edge 9.
  localparam int START_CYCLE = 8;

  logic clk;
  logic rst_n = 1'b0;
  logic bist_mode = 1'b0;
  logic start = 1'b0;
  logic cmd_valid;
  logic cmd_write;
  // The operation's address and data are the March bench's concern
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] cmd_addr;
  logic cmd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic done;
  logic abort;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  oce_mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .start(start),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .done(done),
    .abort(abort)
  );

  // Pin monitor. cycle counts rising edges, and the outputs are read at the
  // falling edge after each, so an event is recorded with the edge that
  // registered it.
  int cycle = 0;
  int clears = 0;
  int clear_cycle = -1;
  int operations = 0;
  int first_operation_cycle = -1;
  int last_operation_cycle = -1;
  int done_rises = 0;
  int done_rise_cycle = -1;
  int done_falls = 0;
  int done_fall_cycle = -1;
  int abort_rises = 0;
  int abort_rise_cycle = -1;
  int abort_falls = 0;
  int abort_fall_cycle = -1;
  int abort_unknown = 0;
  logic reset_seen = 1'b0;
  logic previous_done = 1'b0;
  logic previous_abort = 1'b0;

  initial forever begin
    @(posedge clk);
    cycle++;
  end

  initial forever begin
    @(negedge clk);
    if (cmd_write === 1'b1 && cmd_valid === 1'b0) begin
      clears++;
      clear_cycle = cycle;
    end
    if (cmd_valid === 1'b1) begin
      if (operations == 0 || last_operation_cycle != cycle - 1) begin
        first_operation_cycle = cycle;
      end
      operations++;
      last_operation_cycle = cycle;
    end
    if (done === 1'b1 && previous_done !== 1'b1) begin
      done_rises++;
      done_rise_cycle = cycle;
    end
    if (done !== 1'b1 && previous_done === 1'b1) begin
      done_falls++;
      done_fall_cycle = cycle;
    end
    if (abort === 1'b1 && previous_abort !== 1'b1) begin
      abort_rises++;
      abort_rise_cycle = cycle;
    end
    if (abort !== 1'b1 && previous_abort === 1'b1) begin
      abort_falls++;
      abort_fall_cycle = cycle;
    end
    if (reset_seen && abort !== 1'b0 && abort !== 1'b1) begin
      abort_unknown++;
    end
    previous_done = done;
    previous_abort = abort;
  end

  // Case bookkeeping
  string case_name;
  string variant;
  int case_misses;
  int total_misses = 0;
  string case_order [$];
  int case_passed [string];
  int case_tried [string];

  task automatic miss(input string step, input string message);
    case_misses++;
    $display("MISS %s (%s), %s: %s", case_name, variant, step, message);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  int mark_clears;
  int mark_operations;
  int mark_done_rises;
  int mark_done_falls;
  int mark_abort_rises;
  int mark_abort_falls;

  task automatic mark();
    mark_clears = clears;
    mark_operations = operations;
    mark_done_rises = done_rises;
    mark_done_falls = done_falls;
    mark_abort_rises = abort_rises;
    mark_abort_falls = abort_falls;
  endtask

  // Inputs change at a falling edge and are first sampled at the next
  // rising edge, land for the last word or reset and fall for bist_mode
  int land;
  int fall;

  task automatic write_word(input logic [1:0] word);
    @(negedge clk);
    start = word[1];
    bist_mode = word[0];
    land = cycle + 1;
  endtask

  task automatic drop_mode_at(input string step, input int target);
    if (cycle >= target) begin
      miss(step, $sformatf("bist_mode aimed at edge %0d, but edge %0d has passed", target, cycle));
    end
    wait_until(target - 1);
    bist_mode = 1'b0;
    fall = cycle + 1;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // Expected pins
  task automatic expect_flags(input string step, input logic expected_done, input logic expected_abort);
    if (done !== expected_done || abort !== expected_abort) begin
      miss(step, $sformatf("done %b abort %b, expected done %b abort %b", done, abort, expected_done,
                           expected_abort));
    end
  endtask

  task automatic expect_abort_rose(input string step, input int edge_number);
    if (abort_rises == mark_abort_rises) begin
      miss(step, $sformatf("abort %b and never rose, expected to rise at edge %0d", abort, edge_number - land));
    end else if (abort_rises != mark_abort_rises + 1 || abort_rise_cycle != edge_number) begin
      miss(step, $sformatf("abort rose %0d times, the last at edge %0d, expected once at edge %0d",
                           abort_rises - mark_abort_rises, abort_rise_cycle - land, edge_number - land));
    end
  endtask

  task automatic expect_abort_fell(input string step, input int edge_number);
    if (abort_falls == mark_abort_falls) begin
      miss(step, $sformatf("abort %b and never fell, expected to fall at edge %0d", abort, edge_number - land));
    end else if (abort_falls != mark_abort_falls + 1 || abort_fall_cycle != edge_number) begin
      miss(step, $sformatf("abort fell %0d times, the last at edge %0d, expected once at edge %0d",
                           abort_falls - mark_abort_falls, abort_fall_cycle - land, edge_number - land));
    end
  endtask

  task automatic expect_abort_steady(input string step);
    if (abort_rises != mark_abort_rises || abort_falls != mark_abort_falls) begin
      miss(step, $sformatf("abort rose %0d and fell %0d times, expected no change", abort_rises - mark_abort_rises,
                           abort_falls - mark_abort_falls));
    end
  endtask

  task automatic expect_no_run(input string step);
    if (clears != mark_clears || operations != mark_operations) begin
      miss(step, $sformatf("%0d clear cycles and %0d operations, expected none", clears - mark_clears,
                           operations - mark_operations));
    end
  endtask

  // A whole run for the start that landed at land: clear cycle, every
  // operation, done after the drain, and abort low throughout
  task automatic expect_complete_run(input string step);
    while (done_rises == mark_done_rises && cycle < land + START_CYCLE + RUN_LIMIT) begin
      @(negedge clk);
    end
    if (clears != mark_clears + 1 || clear_cycle != land + START_CYCLE) begin
      miss(step, $sformatf("%0d clear cycles, the last at edge %0d, expected one at edge %0d", clears - mark_clears,
                           clear_cycle - land, START_CYCLE));
    end
    if (operations - mark_operations != OPERATIONS || first_operation_cycle != land + START_CYCLE + 1) begin
      miss(step, $sformatf("%0d operations from edge %0d, expected %0d from edge %0d", operations - mark_operations,
                           first_operation_cycle - land, OPERATIONS, START_CYCLE + 1));
    end
    if (done_rises != mark_done_rises + 1 || done_rise_cycle != last_operation_cycle + DRAIN) begin
      miss(step, $sformatf("done rose %0d times, %0d edges after the last operation", done_rises - mark_done_rises,
                           done_rise_cycle - last_operation_cycle));
    end
    if (abort_rises != mark_abort_rises || abort !== 1'b0) begin
      miss(step, $sformatf("abort %b after %0d rises in a complete run", abort, abort_rises - mark_abort_rises));
    end
  endtask

  // Edge of the last operation of a run whose start landed at land
  function automatic int last_operation_edge();
    return land + START_CYCLE + OPERATIONS;
  endfunction

  // Idle start of every case: BIST_CTRL 00 and a core reset
  task automatic prepare();
    write_word(2'b00);
    wait_cycles(8);
    core_reset();
    reset_seen = 1'b1;
    wait_cycles(8);
    if (done !== 1'b0 || abort !== 1'b0 || cmd_valid !== 1'b0 || cmd_write !== 1'b0) begin
      miss("idle start", $sformatf("done %b abort %b cmd_valid %b cmd_write %b after a core reset", done, abort,
                                   cmd_valid, cmd_write));
    end
  endtask

  // A complete run from 00, then 00 again, which leaves done 1 and abort 0
  task automatic finished_run(input string step);
    mark();
    write_word(2'b11);
    expect_complete_run(step);
    write_word(2'b00);
    wait_cycles(UPDATE_SPACING);
  endtask

  // A run cut short in its middle, then 00, which leaves done 0 and abort 1
  task automatic aborted_run(input string step);
    mark();
    write_word(2'b11);
    drop_mode_at(step, land + START_CYCLE + 1000);
    wait_cycles(UPDATE_SPACING);
    expect_abort_rose(step, fall);
    write_word(2'b00);
    wait_cycles(UPDATE_SPACING);
    expect_flags(step, 1'b0, 1'b1);
  endtask

  // Cases

  // bist_mode changes with no run never raise the flag
  task automatic case_idle();
    mark();
    write_word(2'b01);
    wait_cycles(UPDATE_SPACING);
    write_word(2'b00);
    wait_cycles(UPDATE_SPACING);
    write_word(2'b10);
    wait_cycles(UPDATE_SPACING);
    write_word(2'b11);
    wait_cycles(UPDATE_SPACING);
    write_word(2'b10);
    wait_cycles(UPDATE_SPACING);
    expect_no_run("updates that start nothing");
    expect_abort_steady("updates that start nothing");
    expect_flags("updates that start nothing", 1'b0, 1'b0);
  endtask

  // A complete run leaves abort at 0, also once bist_mode falls after done
  task automatic case_complete(input logic [1:0] after);
    mark();
    write_word(2'b11);
    expect_complete_run("update 00 to 11");
    mark();
    write_word(after);
    wait_cycles(UPDATE_SPACING);
    write_word(2'b00);
    wait_cycles(3 * UPDATE_SPACING);
    expect_no_run("bist_mode cleared after done");
    expect_abort_steady("bist_mode cleared after done");
    expect_flags("bist_mode cleared after done", 1'b1, 1'b0);
  endtask

  // bist_mode first low offset edges after the start landed, in the run:
  // abort rises at that edge, no operation goes out from it on, and done
  // stays 0
  task automatic case_in_run(input int offset);
    mark();
    write_word(2'b11);
    drop_mode_at("bist_mode cleared in the run", land + offset);
    wait_cycles(UPDATE_SPACING);
    expect_abort_rose("bist_mode cleared in the run", fall);
    if (clears != mark_clears + 1 || last_operation_cycle >= fall) begin
      miss("bist_mode cleared in the run",
           $sformatf("%0d clear cycles, the last operation at edge %0d with bist_mode low from edge %0d",
                     clears - mark_clears, last_operation_cycle - land, fall - land));
    end
    write_word(2'b00);
    wait_until(land + START_CYCLE + RUN_LIMIT);
    if (done_rises != mark_done_rises) begin
      miss("bist_mode cleared in the run", "done rose");
    end
    expect_flags("bist_mode cleared in the run", 1'b0, 1'b1);
  endtask

  // bist_mode first low offset edges after the last operation. Up to DRAIN
  // that is in the drain: abort rises and done stays 0. Later, done has
  // risen and abort stays 0.
  task automatic case_in_drain(input int offset);
    mark();
    write_word(2'b11);
    drop_mode_at("bist_mode cleared near the drain", last_operation_edge() + offset);
    wait_cycles(UPDATE_SPACING);
    if (last_operation_cycle != last_operation_edge() || operations - mark_operations != OPERATIONS) begin
      miss("bist_mode cleared near the drain", $sformatf("%0d operations, the last at edge %0d, expected %0d at %0d",
                                                         operations - mark_operations, last_operation_cycle - land,
                                                         OPERATIONS, last_operation_edge() - land));
    end
    if (offset <= DRAIN) begin
      expect_abort_rose("bist_mode cleared in the drain", fall);
      if (done_rises != mark_done_rises) begin
        miss("bist_mode cleared in the drain", "done rose");
      end
      expect_flags("bist_mode cleared in the drain", 1'b0, 1'b1);
    end else begin
      expect_abort_steady("bist_mode cleared after done");
      expect_flags("bist_mode cleared after done", 1'b1, 1'b0);
    end
  endtask

  // After an abort only a start that is taken clears the flag: 10 to 11 and
  // 00 to 01 start nothing, and 01 to 11 clears it at the start's edge
  task automatic case_next_start();
    mark();
    write_word(2'b11);
    drop_mode_at("bist_mode cleared in the run", land + START_CYCLE + 500);
    wait_cycles(UPDATE_SPACING);
    expect_abort_rose("bist_mode cleared in the run", fall);
    mark();
    write_word(2'b11);
    wait_cycles(UPDATE_SPACING);
    write_word(2'b00);
    wait_cycles(UPDATE_SPACING);
    write_word(2'b01);
    wait_cycles(UPDATE_SPACING);
    expect_no_run("10 to 11, 00 and 01 after the abort");
    expect_abort_steady("10 to 11, 00 and 01 after the abort");
    expect_flags("10 to 11, 00 and 01 after the abort", 1'b0, 1'b1);
    mark();
    write_word(2'b11);
    expect_complete_run("01 to 11 after the abort");
    expect_abort_fell("01 to 11 after the abort", land + START_CYCLE);
  endtask

  // bist_mode first low offset edges after the start landed, with done 1
  // and abort 0 before. Before the start's edge the word is judged with
  // bist_mode low and nothing starts. At the start's edge the start is
  // taken, so done clears, but no run goes out and abort rises. After it the
  // run starts and is cut short.
  task automatic case_start_cycle(input int offset);
    finished_run("run before");
    mark();
    write_word(2'b11);
    drop_mode_at("bist_mode cleared by the start", land + offset);
    wait_cycles(UPDATE_SPACING);
    if (offset < START_CYCLE) begin
      expect_no_run("bist_mode cleared before the start's edge");
      expect_abort_steady("bist_mode cleared before the start's edge");
      expect_flags("bist_mode cleared before the start's edge", 1'b1, 1'b0);
    end else if (offset == START_CYCLE) begin
      expect_no_run("bist_mode cleared at the start's edge");
      if (done_falls != mark_done_falls + 1 || done_fall_cycle != land + START_CYCLE) begin
        miss("bist_mode cleared at the start's edge",
             $sformatf("done %b, fell %0d times, the last at edge %0d, so the start was not taken at edge %0d", done,
                       done_falls - mark_done_falls, done_fall_cycle - land, START_CYCLE));
      end
      expect_abort_rose("bist_mode cleared at the start's edge", land + START_CYCLE);
      expect_flags("bist_mode cleared at the start's edge", 1'b0, 1'b1);
    end else begin
      if (clears != mark_clears + 1 || clear_cycle != land + START_CYCLE
          || operations - mark_operations != offset - START_CYCLE - 1) begin
        miss("bist_mode cleared after the start's edge",
             $sformatf("%0d clear cycles, the last at edge %0d, and %0d operations", clears - mark_clears,
                       clear_cycle - land, operations - mark_operations));
      end
      expect_abort_rose("bist_mode cleared after the start's edge", fall);
      expect_flags("bist_mode cleared after the start's edge", 1'b0, 1'b1);
    end
  endtask

  // The same with abort 1 and done 0 before. At the start's edge the set
  // wins over the clear and abort never falls. One edge later the start
  // clears it and the fall sets it again.
  task automatic case_set_wins(input int offset);
    aborted_run("run cut short before");
    mark();
    write_word(2'b11);
    drop_mode_at("bist_mode cleared by the start", land + offset);
    wait_cycles(UPDATE_SPACING);
    if (offset <= START_CYCLE) begin
      expect_no_run("bist_mode cleared by the start");
      expect_abort_steady("bist_mode cleared by the start");
      expect_flags("bist_mode cleared by the start", 1'b0, 1'b1);
    end else begin
      expect_abort_fell("bist_mode cleared after the start's edge", land + START_CYCLE);
      expect_abort_rose("bist_mode cleared after the start's edge", fall);
      expect_flags("bist_mode cleared after the start's edge", 1'b0, 1'b1);
    end
  endtask

  // A core reset clears the flag at its first edge, and a core reset that
  // cuts a run short, or bist_mode falling inside one, never sets it
  task automatic case_core_reset();
    aborted_run("run cut short before");
    mark();
    @(negedge clk);
    rst_n = 1'b0;
    land = cycle + 1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(2);
    expect_abort_fell("core reset after the abort", land);
    expect_flags("core reset after the abort", 1'b0, 1'b0);

    mark();
    write_word(2'b11);
    wait_until(land + START_CYCLE + 1000);
    core_reset();
    wait_cycles(UPDATE_SPACING);
    write_word(2'b00);
    wait_cycles(UPDATE_SPACING);
    expect_abort_steady("core reset in a run, then 00");
    expect_flags("core reset in a run, then 00", 1'b0, 1'b0);

    mark();
    write_word(2'b01);
    wait_cycles(UPDATE_SPACING);
    write_word(2'b11);
    wait_until(land + START_CYCLE + 1000);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    bist_mode = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    write_word(2'b00);
    wait_cycles(UPDATE_SPACING);
    expect_abort_steady("bist_mode cleared in a core reset");
    expect_flags("bist_mode cleared in a core reset", 1'b0, 1'b0);

    mark();
    write_word(2'b11);
    expect_complete_run("00 to 11 after the core resets");
  endtask

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic run_case(input string name, input int offset);
    case_name = name;
    variant = offset < 0 ? "-" : $sformatf(name == "in_drain" ? "last + %0d" : "edge %0d", offset);
    case_misses = 0;
    if (!case_tried.exists(name)) begin
      case_order.push_back(name);
      case_tried[name] = 0;
      case_passed[name] = 0;
    end
    prepare();
    case (name)
      "idle": case_idle();
      "complete_then_00": case_complete(2'b00);
      "complete_then_01": case_complete(2'b01);
      "complete_then_10": case_complete(2'b10);
      "in_run": case_in_run(offset);
      "in_drain": case_in_drain(offset);
      "next_start": case_next_start();
      "start_cycle": case_start_cycle(offset);
      "set_wins": case_set_wins(offset);
      "core_reset": case_core_reset();
      default: miss("case", "no such case");
    endcase
    if (abort_unknown != 0) begin
      miss("abort", $sformatf("unknown in %0d cycles after the first core reset", abort_unknown));
      abort_unknown = 0;
    end
    case_tried[name]++;
    if (case_misses == 0) begin
      case_passed[name]++;
    end
    total_misses += case_misses;
    $display("CASE %s %s %s", pad(name, 18), pad(variant, 10), case_misses == 0 ? "pass" : "MISS");
  endtask

  string missed;

  initial begin
    wait_cycles(4);
    run_case("idle", -1);
    run_case("complete_then_00", -1);
    run_case("complete_then_01", -1);
    run_case("complete_then_10", -1);
    // The start's own edge is the start_cycle case. In the run: the first
    // two operations' edges, mid-run and the last operation's edge.
    run_case("in_run", START_CYCLE + 1);
    run_case("in_run", START_CYCLE + 2);
    run_case("in_run", START_CYCLE + 1000);
    run_case("in_run", START_CYCLE + OPERATIONS);
    for (int offset = 1; offset <= DRAIN + 2; offset++) begin
      run_case("in_drain", offset);
    end
    run_case("next_start", -1);
    for (int offset = 1; offset <= START_CYCLE + 3; offset++) begin
      run_case("start_cycle", offset);
    end
    for (int offset = START_CYCLE - 1; offset <= START_CYCLE + 1; offset++) begin
      run_case("set_wins", offset);
    end
    run_case("core_reset", -1);

    missed = "";
    foreach (case_order[n]) begin
      $display("SUMMARY %s %0d of %0d passed", pad(case_order[n], 18), case_passed[case_order[n]],
               case_tried[case_order[n]]);
      if (case_passed[case_order[n]] != case_tried[case_order[n]]) begin
        missed = {missed, " ", case_order[n]};
      end
    end
    if (total_misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("cases missed:%s", missed);
      $error("BENCH FAIL: %0d misses", total_misses);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
