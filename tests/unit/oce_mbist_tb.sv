// Unit bench of the March C- controller and the collar of each memory wrapper
module oce_mbist_tb;

  localparam realtime PERIOD = 0.943ns;
  localparam int OPERATIONS = 2560;

  // A change of start or bist_mode is judged once both have held for eight
  // cycles, so the clear cycle comes nine cycles after a new start.
  localparam int CLEAR_LATENCY = 9;

  // Two BIST_CTRL updates are at least one 2-bit DR scan apart (127 clk
  // cycles), and the controller relies on it, so the bench waits as long.
  localparam int UPDATE_SPACING = 127;

  logic clk;
  logic rst_n = 1'b0;
  logic bist_mode = 1'b0;
  logic start = 1'b0;
  logic cmd_valid;
  logic cmd_write;
  logic [7:0] cmd_addr;
  logic cmd_data;
  logic done;

  // Broadcast, registered before the wrappers as in the design
  logic bench_drives = 1'b0;
  logic bench_valid = 1'b0;
  logic bench_write = 1'b0;
  logic [7:0] bench_addr = '0;
  logic bench_data = 1'b0;
  logic broadcast_valid;
  logic broadcast_write;
  logic [7:0] broadcast_addr;
  logic broadcast_data;

  // Functional ports
  logic rd_en = 1'b0;
  logic [5:0] rd_addr = '0;
  logic [63:0] rd_data;
  logic wr_en = 1'b0;
  logic [5:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic en_256 = 1'b0;
  logic we_256 = 1'b0;
  logic [7:0] addr_256 = '0;
  logic [63:0] wdata_256 = '0;
  logic [63:0] rdata_256;

  logic [1:0] fail;
  logic [7:0] fail_addr [2];

  int errors = 0;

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
    // The abort flag has a bench of its own
    /* verilator lint_off PINCONNECTEMPTY */
    .abort()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge clk) begin
    broadcast_valid <= bench_drives ? bench_valid : cmd_valid;
    broadcast_write <= bench_drives ? bench_write : cmd_write;
    broadcast_addr <= bench_drives ? bench_addr : cmd_addr;
    broadcast_data <= bench_drives ? bench_data : cmd_data;
  end

  oce_ram_64x64_1r1w u_ram_64 (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .bist_mode(bist_mode),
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
    .en(en_256),
    .we(we_256),
    .addr(addr_256),
    .wdata(wdata_256),
    .rdata(rdata_256),
    .bist_mode(bist_mode),
    .bist_cmd_valid(broadcast_valid),
    .bist_cmd_write(broadcast_write),
    .bist_cmd_addr(broadcast_addr),
    .bist_cmd_data(broadcast_data),
    .bist_fail(fail[1]),
    .bist_fail_addr(fail_addr[1])
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(PERIOD / 4);
  endtask

  // No operation and no clear cycle from the controller
  task automatic quiet(input int count, input string message);
    for (int waited = 1; waited <= count; waited++) begin
      cycles(1);
      check(!cmd_valid && !cmd_write, $sformatf("%s, %0d cycles on", message, waited));
    end
  endtask

  // Expected operations in order: {write, data, address}
  logic [9:0] expected [$];

  task automatic build_march;
    for (int address = 0; address < 256; address++) begin
      expected.push_back({2'b10, 8'(address)});
    end
    for (int address = 0; address < 256; address++) begin
      expected.push_back({2'b00, 8'(address)});
      expected.push_back({2'b11, 8'(address)});
    end
    for (int address = 0; address < 256; address++) begin
      expected.push_back({2'b01, 8'(address)});
      expected.push_back({2'b10, 8'(address)});
    end
    for (int address = 255; address >= 0; address--) begin
      expected.push_back({2'b00, 8'(address)});
      expected.push_back({2'b11, 8'(address)});
    end
    for (int address = 255; address >= 0; address--) begin
      expected.push_back({2'b01, 8'(address)});
      expected.push_back({2'b10, 8'(address)});
    end
    for (int address = 0; address < 256; address++) begin
      expected.push_back({2'b00, 8'(address)});
    end
  endtask

  // Full run, checked operation by operation
  task automatic march_run;
    int count;
    int last_cycle;
    int cycle;

    start = 1'b1;
    quiet(CLEAR_LATENCY - 1, "controller idle in the settle window");
    cycles(1);
    check(!cmd_valid && cmd_write, "clear cycle after start");
    check(!done, "done low while running");
    count = 0;
    last_cycle = -1;
    cycle = 0;
    while (!done && cycle < OPERATIONS + 100) begin
      cycles(1);
      cycle++;
      if (cmd_valid) begin
        check(count < OPERATIONS, "too many operations");
        if (count < OPERATIONS) begin
          check({cmd_write, cmd_data, cmd_addr} == expected[count],
                $sformatf("operation %0d is %b %b %0d", count, cmd_write, cmd_data, cmd_addr));
          check(cycle == count + 1, $sformatf("operation %0d not in consecutive cycles", count));
        end
        count++;
        last_cycle = cycle;
      end
    end
    check(count == OPERATIONS, $sformatf("%0d operations", count));
    check(cycle - last_cycle == 32, $sformatf("done %0d cycles after the last operation", cycle - last_cycle));
    start = 1'b0;
    quiet(UPDATE_SPACING, "no run when start is cleared");
    check(done, "done held after the run");
  endtask

  task automatic bench_operation(input logic valid, input logic write, input logic [7:0] address, input logic data);
    bench_valid = valid;
    bench_write = write;
    bench_addr = address;
    bench_data = data;
    cycles(1);
    bench_valid = 1'b0;
    bench_write = 1'b0;
  endtask

  // Functional ports, bist_mode 0
  task automatic functional_check;
    wr_en = 1'b1;
    wr_addr = 6'd9;
    wr_data = 64'h0123_4567_89AB_CDEF;
    cycles(1);
    wr_data = 64'hFEDC_BA98_7654_3210;
    rd_en = 1'b1;
    rd_addr = 6'd9;
    cycles(1);
    wr_en = 1'b0;
    rd_en = 1'b0;
    check(rd_data == 64'h0123_4567_89AB_CDEF, "1r1w read with a write to the same address returns the old word");
    cycles(3);
    check(rd_data == 64'h0123_4567_89AB_CDEF, "1r1w read data held until the next read");
    rd_en = 1'b1;
    cycles(1);
    rd_en = 1'b0;
    check(rd_data == 64'hFEDC_BA98_7654_3210, "1r1w second write");

    en_256 = 1'b1;
    we_256 = 1'b1;
    addr_256 = 8'd201;
    wdata_256 = 64'h1111_2222_3333_4444;
    cycles(1);
    we_256 = 1'b0;
    cycles(1);
    en_256 = 1'b0;
    check(rdata_256 == 64'h1111_2222_3333_4444, "256x64 read back");
  endtask

  int expect_macro;
  logic [7:0] expect_addr;

  initial begin
    build_march;
    if (!$value$plusargs("fail_macro=%d", expect_macro)) begin
      expect_macro = -1;
    end
    if (!$value$plusargs("fail_addr=%d", expect_addr)) begin
      expect_addr = 0;
    end

    // Reset
    cycles(20);
    rst_n = 1'b1;
    cycles(2);
    check(!done && !cmd_valid, "controller idle after reset");
    check(fail == 2'b00, "collar results cleared by reset");
    functional_check;

    // Start ignored while bist_mode is 0
    start = 1'b1;
    quiet(UPDATE_SPACING, "no start while bist_mode is 0");
    start = 1'b0;
    bist_mode = 1'b1;
    quiet(UPDATE_SPACING, "no start when bist_mode is set");

    // Collar through directed operations: write ones, read against zeros,
    // an address out of range, then a clear
    bench_drives = 1'b1;
    bench_operation(1'b1, 1'b1, 8'd5, 1'b1);
    bench_operation(1'b1, 1'b1, 8'd70, 1'b1);
    bench_operation(1'b1, 1'b0, 8'd70, 1'b0);
    bench_operation(1'b1, 1'b0, 8'd5, 1'b0);
    bench_operation(1'b1, 1'b0, 8'd6, 1'b1);
    cycles(4);
    check(fail == 2'b11, $sformatf("directed mismatch flags %b", fail));
    check(fail_addr[0] == 8'd5, $sformatf("64x64 first failing address %0d", fail_addr[0]));
    check(fail_addr[1] == 8'd70, $sformatf("256x64 first failing address %0d", fail_addr[1]));
    bench_operation(1'b0, 1'b1, 8'd0, 1'b0);
    cycles(3);
    check(fail == 2'b00 && fail_addr[0] == 8'd0 && fail_addr[1] == 8'd0, "clear cycle");
    bench_drives = 1'b0;

    // March runs
    march_run;
    for (int macro = 0; macro < 2; macro++) begin
      if (macro == expect_macro) begin
        check(fail[macro], $sformatf("macro %0d passed with a fault", macro));
        check(fail_addr[macro] == expect_addr, $sformatf("macro %0d first failing address %0d", macro, fail_addr[macro]));
      end else begin
        check(!fail[macro], $sformatf("macro %0d failed at %0d", macro, fail_addr[macro]));
      end
    end
    march_run;
    if (expect_macro >= 0) begin
      check(fail[expect_macro] && fail_addr[expect_macro] == expect_addr, "second run repeats the first failing address");
    end

    // bist_mode low aborts a run
    start = 1'b1;
    cycles(100);
    bist_mode = 1'b0;
    cycles(2);
    check(!cmd_valid && !done, "run aborted by bist_mode");
    quiet(UPDATE_SPACING, "run aborted by bist_mode");
    check(!done, "done low after an aborted run");

    // Results reset with rst_n
    rst_n = 1'b0;
    cycles(16);
    rst_n = 1'b1;
    cycles(2);
    check(fail == 2'b00 && !done, "results cleared by rst_n");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
