// Unit bench of the BIST_CTRL crossing into clk and the start rule of the MBIST controller
module oce_bist_start_tb;

  localparam realtime PERIOD = 0.943ns;
  localparam int OPERATIONS = 2560;
  localparam int DRAIN = 32;
  localparam int RESET_CYCLES = 16;
  // The bits land up to three cycles apart, and the controller must take
  // every update as one word up to seven
  localparam int MAX_SKEW = 7;
  localparam int START_LIMIT = 16;
  localparam int STOP_LIMIT = 16;
  localparam int RUN_LIMIT = START_LIMIT + 1 + OPERATIONS + DRAIN + 40;
  localparam int QUIET_CYCLES = 3000;
  localparam int PARTIAL_OPERATIONS = 1000;

  // Two TAP updates are at least one 2-bit DR scan apart, six tck cycles or
  // 127 clk cycles, so the bench never writes BIST_CTRL faster than this.
  localparam int UPDATE_SPACING = 127;

  logic clk;
  logic rst_n = 1'b0;
  logic tap_bist_mode = 1'b0;
  logic tap_bist_start = 1'b0;
  logic bist_mode;
  logic bist_start;
  logic cmd_valid;
  logic cmd_write;
  logic [7:0] cmd_addr;
  logic cmd_data;
  logic done;

  logic broadcast_mode;
  logic broadcast_valid;
  logic broadcast_write;
  logic [7:0] broadcast_addr;
  logic broadcast_data;

  // Functional ports idle, their read data unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data_64;
  logic [63:0] read_data_256;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] fail;
  logic [7:0] fail_addr [2];

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Crossing and controller, as in oce_top
  oce_sync u_bist_mode_sync (
    .clk(clk),
    .d(tap_bist_mode),
    .q(bist_mode)
  );

  oce_sync u_bist_start_sync (
    .clk(clk),
    .d(tap_bist_start),
    .q(bist_start)
  );

  oce_mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .start(bist_start),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .done(done),
    // The abort flag has a bench of its own
    /* verilator lint_off PINCONNECTEMPTY */
    .abort()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Broadcast, registered once as a link stage does
  always_ff @(posedge clk) begin
    broadcast_mode <= bist_mode;
    broadcast_valid <= cmd_valid;
    broadcast_write <= cmd_write;
    broadcast_addr <= cmd_addr;
    broadcast_data <= cmd_data;
  end

  oce_ram_64x64_1r1w u_ram_64 (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en(1'b0),
    .rd_addr(6'd0),
    .rd_data(read_data_64),
    .wr_en(1'b0),
    .wr_addr(6'd0),
    .wr_data(64'd0),
    .bist_mode(broadcast_mode),
    .bist_cmd_valid(broadcast_valid),
    .bist_cmd_write(broadcast_write),
    .bist_cmd_addr(broadcast_addr),
    .bist_cmd_data(broadcast_data),
    .bist_fail(fail[0]),
    .bist_fail_addr(fail_addr[0])
  );

  oce_ram_256x64_1p u_ram_256 (
    .clk(clk),
    .rst_n(rst_n),
    .en(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata(64'd0),
    .rdata(read_data_256),
    .bist_mode(broadcast_mode),
    .bist_cmd_valid(broadcast_valid),
    .bist_cmd_write(broadcast_write),
    .bist_cmd_addr(broadcast_addr),
    .bist_cmd_data(broadcast_data),
    .bist_fail(fail[1]),
    .bist_fail_addr(fail_addr[1])
  );

  // Command and result monitor
  int cycle = 0;
  logic watching = 1'b0;
  int clears = 0;
  int operations = 0;
  int run_operations = 0;
  int last_clear_cycle = -1;
  int last_operation_cycle = -1;
  int done_rises = 0;
  int done_rise_cycle = -1;
  int result_changes = 0;
  logic previous_done = 1'b0;
  logic [18:0] previous_results = '0;

  function automatic logic [18:0] results();
    return {done, fail[1], fail_addr[1], fail[0], fail_addr[0]};
  endfunction

  function automatic string show(input logic [18:0] value);
    return $sformatf("done %b, 256x64 fail %b at %0d, 64x64 fail %b at %0d", value[18], value[17], value[16:9],
                     value[8], value[7:0]);
  endfunction

  initial forever begin
    @(posedge clk);
    cycle++;
    if (watching) begin
      if (cmd_write === 1'b1 && cmd_valid === 1'b0) begin
        clears++;
        run_operations = 0;
        last_clear_cycle = cycle;
      end
      if (cmd_valid === 1'b1) begin
        operations++;
        run_operations++;
        last_operation_cycle = cycle;
      end
      if (done === 1'b1 && previous_done !== 1'b1) begin
        done_rises++;
        done_rise_cycle = cycle;
      end
      if (results() !== previous_results) begin
        result_changes++;
      end
    end
    previous_done = done;
    previous_results = results();
  end

  // Planted faults, through the models' own fault hook
  int planted_256 = -1;
  int planted_64 = -1;

  task automatic plant(input int address_256, input int address_64);
    planted_256 = address_256;
    planted_64 = address_64;
    u_ram_256.u_macro.fault_address = address_256;
    u_ram_256.u_macro.fault_mask = address_256 < 0 ? '0 : 64'(1) << (address_256 % 64);
    u_ram_256.u_macro.fault_value = address_256 % 2 == 0 ? u_ram_256.u_macro.fault_mask : '0;
    u_ram_64.u_macro.fault_address = address_64;
    u_ram_64.u_macro.fault_mask = address_64 < 0 ? '0 : 64'(1) << ((address_64 * 7) % 64);
    u_ram_64.u_macro.fault_value = address_64 % 2 == 1 ? u_ram_64.u_macro.fault_mask : '0;
  endtask

  // Case bookkeeping
  string case_name;
  string combination;
  int case_misses;
  int total_misses = 0;
  string case_order [$];
  int case_passed [string];
  int case_tried [string];

  task automatic miss(input string step, input string message);
    case_misses++;
    $display("MISS %s (%s), %s: %s", case_name, combination, step, message);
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
  int mark_changes;
  logic [18:0] mark_results;

  task automatic mark();
    mark_clears = clears;
    mark_operations = operations;
    mark_done_rises = done_rises;
    mark_changes = result_changes;
    mark_results = results();
  endtask

  // BIST_CTRL update. The two bits leave the TCK side skew cycles apart, so
  // they reach the controller skew cycles apart, the start bit first or the
  // bist_mode bit first. A bit that keeps its value has no landing (-1).
  int mode_land;
  int start_land;

  task automatic write_ctrl(input logic [1:0] word, input int skew, input bit start_first);
    logic mode_changes;
    logic start_changes;

    mode_changes = word[0] !== tap_bist_mode;
    start_changes = word[1] !== tap_bist_start;
    mode_land = -1;
    start_land = -1;
    @(negedge clk);
    if (start_first || skew == 0) begin
      tap_bist_start = word[1];
      start_land = start_changes ? cycle + 2 : -1;
      wait_cycles(skew);
      tap_bist_mode = word[0];
      mode_land = mode_changes ? cycle + 2 : -1;
    end else begin
      tap_bist_mode = word[0];
      mode_land = mode_changes ? cycle + 2 : -1;
      wait_cycles(skew);
      tap_bist_start = word[1];
      start_land = start_changes ? cycle + 2 : -1;
    end
  endtask

  function automatic int landed();
    return mode_land > start_land ? mode_land : start_land;
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // Expected outcomes
  task automatic check_results(input string step);
    logic expected_fail;
    logic [7:0] expected_address;

    expected_fail = planted_256 >= 0;
    expected_address = expected_fail ? 8'(planted_256) : 8'd0;
    if (fail[1] !== expected_fail || fail_addr[1] !== expected_address) begin
      miss(step, $sformatf("256x64 macro fail %b at %0d, expected %b at %0d", fail[1], fail_addr[1], expected_fail,
                           expected_address));
    end
    expected_fail = planted_64 >= 0;
    expected_address = expected_fail ? 8'(planted_64) : 8'd0;
    if (fail[0] !== expected_fail || fail_addr[0] !== expected_address) begin
      miss(step, $sformatf("64x64 macro fail %b at %0d, expected %b at %0d", fail[0], fail_addr[0], expected_fail,
                           expected_address));
    end
  endtask

  int start_latency = -1;
  int stop_latency = -1;

  // One whole run for the update just written: one clear cycle, all the
  // operations, done 32 cycles after the last one, and the planted faults
  task automatic expect_run(input string step);
    int runs;

    while (done_rises == mark_done_rises && cycle < landed() + RUN_LIMIT) begin
      @(negedge clk);
    end
    runs = clears - mark_clears;
    if (runs != 1) begin
      miss(step, $sformatf("%0d runs started, expected 1", runs));
      return;
    end
    start_latency = last_clear_cycle - landed();
    if (last_clear_cycle <= landed() || last_clear_cycle > landed() + START_LIMIT) begin
      miss(step, $sformatf("clear cycle %0d cycles after the later bit landed", last_clear_cycle - landed()));
    end
    if (done_rises == mark_done_rises) begin
      miss(step, $sformatf("done never rose, %0d operations", run_operations));
      return;
    end
    if (run_operations != OPERATIONS) begin
      miss(step, $sformatf("%0d operations, expected %0d", run_operations, OPERATIONS));
    end
    if (done_rise_cycle - last_operation_cycle != DRAIN) begin
      miss(step, $sformatf("done rose %0d cycles after the last operation", done_rise_cycle - last_operation_cycle));
    end
    check_results(step);

    mark();
    wait_cycles(UPDATE_SPACING);
    if (clears != mark_clears || done !== 1'b1) begin
      miss(step, $sformatf("%0d more runs started after done, done %b", clears - mark_clears, done));
    end
  endtask

  // No run, and done and the results as they were at the mark, up to cycle deadline
  task automatic expect_nothing(input string step, input int deadline);
    wait_until(deadline);
    if (clears != mark_clears) begin
      miss(step, $sformatf("%0d runs started, expected none", clears - mark_clears));
    end
    if (operations != mark_operations) begin
      miss(step, $sformatf("%0d operations, expected none", operations - mark_operations));
    end
    if (result_changes != mark_changes || results() !== mark_results) begin
      miss(step, $sformatf("%0d changes, from %s to %s", result_changes - mark_changes, show(mark_results),
                           show(results())));
    end
  endtask

  // bist_mode cleared at mode_land: operations stop, no run starts, done stays low
  task automatic expect_stopped(input string step);
    wait_until(mode_land + QUIET_CYCLES);
    if (clears != mark_clears) begin
      miss(step, $sformatf("%0d runs started, expected none", clears - mark_clears));
    end
    stop_latency = last_operation_cycle - mode_land;
    if (last_operation_cycle > mode_land + STOP_LIMIT) begin
      miss(step, $sformatf("operations went on for %0d cycles after bist_mode landed",
                           last_operation_cycle - mode_land));
    end
    if (done_rises != mark_done_rises || done !== 1'b0) begin
      miss(step, $sformatf("done %b, %0d rises, the last %0d cycles after the last operation", done,
                           done_rises - mark_done_rises, done_rise_cycle - last_operation_cycle));
    end
  endtask

  // Nothing but the core reset itself: done and the results cleared
  task automatic expect_reset_cleared(input string step);
    if (results() !== '0) begin
      miss(step, $sformatf("after the core reset %s, expected all clear", show(results())));
    end
  endtask

  task automatic wait_operations(input string step, input int count);
    int deadline;
    deadline = cycle + RUN_LIMIT;
    while (operations - mark_operations < count && cycle < deadline) begin
      @(negedge clk);
    end
    if (operations - mark_operations < count) begin
      miss(step, $sformatf("%0d operations, expected %0d by now", operations - mark_operations, count));
    end
  endtask

  // Idle start of every combination: BIST_CTRL 00 and a core reset
  task automatic prepare();
    @(negedge clk);
    tap_bist_mode = 1'b0;
    tap_bist_start = 1'b0;
    wait_cycles(8);
    core_reset();
    wait_cycles(8);
    if (results() !== '0 || cmd_valid !== 1'b0 || cmd_write !== 1'b0) begin
      miss("idle start", $sformatf("%s, cmd_valid %b, cmd_write %b", show(results()), cmd_valid, cmd_write));
    end
  endtask

  // Cases
  int combination_index = 0;

  function automatic int first_fault_256();
    return (37 * combination_index) % 255 + 1;
  endfunction

  function automatic int second_fault_256();
    return (37 * combination_index + 101) % 255 + 1;
  endfunction

  function automatic int first_fault_64();
    return combination_index % 3 == 0 ? -1 : (23 * combination_index) % 63 + 1;
  endfunction

  function automatic int second_fault_64();
    return combination_index % 3 == 1 ? -1 : (23 * combination_index + 29) % 63 + 1;
  endfunction

  task automatic case_00_to_11(input int skew, input bit start_first);
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, skew, start_first);
    expect_run("update 00 to 11");
  endtask

  task automatic case_01_to_11(input int skew, input bit start_first);
    mark();
    write_ctrl(2'b01, 0, 1'b0);
    expect_nothing("update 00 to 01", landed() + UPDATE_SPACING);
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, skew, start_first);
    expect_run("update 01 to 11");
  endtask

  task automatic case_01_to_10(input int skew, input bit start_first);
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, 0, 1'b0);
    expect_run("run before");
    mark();
    write_ctrl(2'b01, 0, 1'b0);
    expect_nothing("update 11 to 01", landed() + UPDATE_SPACING);
    plant(second_fault_256(), second_fault_64());
    mark();
    write_ctrl(2'b10, skew, start_first);
    expect_nothing("update 01 to 10", landed() + QUIET_CYCLES);
    mark();
    write_ctrl(2'b11, skew, start_first);
    expect_nothing("later update 10 to 11", landed() + QUIET_CYCLES);
  endtask

  task automatic case_11_to_01_to_11(input int skew, input bit start_first);
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, 0, 1'b0);
    expect_run("run before");
    plant(second_fault_256(), second_fault_64());
    mark();
    write_ctrl(2'b01, skew, start_first);
    expect_nothing("update 11 to 01", landed() + UPDATE_SPACING);
    mark();
    write_ctrl(2'b11, skew, start_first);
    expect_run("update 01 to 11");
  endtask

  task automatic case_restart_in_run(input int skew, input bit start_first);
    int operations_before;
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, 0, 1'b0);
    wait_operations("update 00 to 11", PARTIAL_OPERATIONS);
    plant(second_fault_256(), second_fault_64());
    mark();
    write_ctrl(2'b01, skew, start_first);
    operations_before = operations;
    wait_until(landed() + UPDATE_SPACING);
    if (clears != mark_clears || operations - operations_before < UPDATE_SPACING - 2 * MAX_SKEW) begin
      miss("update 11 to 01 in the run", $sformatf("%0d runs started and %0d operations, expected the run to go on",
                                                   clears - mark_clears, operations - operations_before));
    end
    mark();
    write_ctrl(2'b11, skew, start_first);
    expect_run("update 01 to 11 in the run");
  endtask

  // After a core reset with 11 held, nothing until a new update raises start
  task automatic after_reset_with_11(input int skew, input bit start_first);
    int released;
    released = cycle;
    wait_cycles(4);
    expect_reset_cleared("core reset with 11 held");
    mark();
    expect_nothing("core reset with 11 held", released + QUIET_CYCLES);
    mark();
    write_ctrl(2'b01, skew, start_first);
    expect_nothing("update 11 to 01 after the reset", landed() + UPDATE_SPACING);
    mark();
    write_ctrl(2'b11, skew, start_first);
    expect_run("update 01 to 11 after the reset");
  endtask

  task automatic case_reset_11_after_run(input int skew, input bit start_first);
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, skew, start_first);
    expect_run("update 00 to 11");
    plant(second_fault_256(), second_fault_64());
    core_reset();
    after_reset_with_11(skew, start_first);
  endtask

  task automatic case_reset_11_in_run(input int skew, input bit start_first);
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, skew, start_first);
    wait_operations("update 00 to 11", PARTIAL_OPERATIONS);
    plant(second_fault_256(), second_fault_64());
    core_reset();
    after_reset_with_11(skew, start_first);
  endtask

  task automatic case_start_in_reset(input int skew, input bit start_first);
    int released;
    plant(first_fault_256(), first_fault_64());
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    mark();
    write_ctrl(2'b11, skew, start_first);
    wait_until(landed() + 20);
    rst_n = 1'b1;
    released = cycle;
    expect_nothing("update 00 to 11 in the core reset", released + QUIET_CYCLES);
    mark();
    write_ctrl(2'b01, skew, start_first);
    expect_nothing("update 11 to 01 after the reset", landed() + UPDATE_SPACING);
    mark();
    write_ctrl(2'b11, skew, start_first);
    expect_run("update 01 to 11 after the reset");
  endtask

  task automatic case_clear_in_run(input int skew, input bit start_first);
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, 0, 1'b0);
    wait_operations("update 00 to 11", PARTIAL_OPERATIONS);
    mark();
    write_ctrl(2'b00, skew, start_first);
    expect_stopped("update 11 to 00 in the run");
  endtask

  task automatic case_clear_in_drain(input int skew, input bit start_first);
    plant(first_fault_256(), first_fault_64());
    mark();
    write_ctrl(2'b11, 0, 1'b0);
    wait_operations("update 00 to 11", OPERATIONS);
    mark();
    write_ctrl(2'b00, skew, start_first);
    if (mode_land >= last_operation_cycle + DRAIN - STOP_LIMIT) begin
      miss("update 11 to 00 in the drain", $sformatf("bist_mode landed %0d cycles after the last operation",
                                                     mode_land - last_operation_cycle));
    end
    expect_stopped("update 11 to 00 in the drain");
  endtask

  task automatic run_case(input string name, input int skew, input bit start_first);
    case_name = name;
    combination = skew == 0 ? "together" : $sformatf("%s first, %0d apart", start_first ? "start" : "bist_mode", skew);
    case_misses = 0;
    start_latency = -1;
    stop_latency = -DRAIN - 1;
    if (!case_tried.exists(name)) begin
      case_order.push_back(name);
      case_tried[name] = 0;
      case_passed[name] = 0;
    end
    prepare();
    case (name)
      "00_to_11": case_00_to_11(skew, start_first);
      "01_to_11": case_01_to_11(skew, start_first);
      "01_to_10": case_01_to_10(skew, start_first);
      "11_to_01_to_11": case_11_to_01_to_11(skew, start_first);
      "restart_in_run": case_restart_in_run(skew, start_first);
      "reset_11_after_run": case_reset_11_after_run(skew, start_first);
      "reset_11_in_run": case_reset_11_in_run(skew, start_first);
      "start_in_reset": case_start_in_reset(skew, start_first);
      "clear_in_run": case_clear_in_run(skew, start_first);
      "clear_in_drain": case_clear_in_drain(skew, start_first);
      default: miss("case", "no such case");
    endcase
    case_tried[name]++;
    if (case_misses == 0) begin
      case_passed[name]++;
    end
    total_misses += case_misses;
    $display("CASE %s %s %s%s", pad(name, 18), pad(combination, 24), case_misses == 0 ? "pass" : "MISS",
             start_latency >= 0 ? $sformatf(" (clear cycle %0d cycles after the later bit landed)", start_latency)
             : stop_latency > 0 ? $sformatf(" (last operation %0d cycles after bist_mode landed)", stop_latency)
             : stop_latency >= -DRAIN ? $sformatf(" (bist_mode landed %0d cycles after the last operation)", -stop_latency)
             : "");
    combination_index++;
  endtask

  string names [10] = '{"00_to_11", "01_to_11", "01_to_10", "11_to_01_to_11", "restart_in_run", "reset_11_after_run",
                        "reset_11_in_run", "start_in_reset", "clear_in_run", "clear_in_drain"};
  string missed;

  initial begin
    rst_n = 1'b0;
    wait_cycles(4);
    watching = 1'b1;

    foreach (names[n]) begin
      for (int skew = 0; skew <= MAX_SKEW; skew++) begin
        run_case(names[n], skew, 1'b1);
        if (skew > 0) begin
          run_case(names[n], skew, 1'b0);
        end
      end
    end

    missed = "";
    foreach (case_order[n]) begin
      $display("SUMMARY %s %0d of %0d combinations passed", pad(case_order[n], 18), case_passed[case_order[n]],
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
    #3ms;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
