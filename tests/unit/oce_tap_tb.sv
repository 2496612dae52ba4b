// Unit bench of the TAP: power-up, IDCODE, BYPASS, TEST_CTRL, BIST_CTRL and BIST_STATUS
module oce_tap_tb;

  localparam realtime TCK_HALF = 10ns;
  localparam realtime CLK_PERIOD = 0.943ns;
  localparam logic [31:0] IDCODE_VALUE = {4'(`OCE_IDCODE_VERSION), 28'hCE0_1F0F};

  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic clk;
  logic test_mode;
  logic bist_mode;
  logic bist_start;
  logic bist_done;
  logic [197:0] bist_result;

  int errors = 0;

  oce_tap dut (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .clk(clk),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_result(bist_result)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endtask

  // One tck cycle: inputs set while tck is low, tdo sampled before the rising edge
  task automatic pulse(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #TCK_HALF;
    tdo_value = tdo;
    tck = 1'b1;
    #TCK_HALF;
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    pulse(tms_value, 1'b0, unused);
  endtask

  // Scan from Run-Test/Idle back to Run-Test/Idle, bit 0 first
  task automatic scan(input logic instruction, input int length, input logic [255:0] data_in,
                      output logic [255:0] data_out);
    data_out = '0;
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < length; index++) begin
      pulse(index == length - 1, data_in[index], data_out[index]);
    end
    step(1'b1);
    step(1'b0);
  endtask

  // The instruction register captures 0001
  task automatic select(input logic [3:0] code);
    logic [255:0] captured;
    scan(1'b1, 4, 256'(code), captured);
    check(captured == 256'b0001, $sformatf("instruction capture %b", captured[3:0]));
  endtask

  task automatic write_data(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  // TEST_CTRL and BIST_CTRL bit 0 are already 0 just before every tck edge at
  // which reset_hold clears. The registers hold their values before the edge
  // here, since the TAP updates them with nonblocking assignments, and are
  // judged after it. releases_set counts the trst_n releases that found a
  // mode register at 1, and hold_clears_set the clears that followed them.
  int hold_clears;
  int releases_set;
  int hold_clears_set;
  logic mode_set_at_release;

  initial begin
    releases_set = 0;
    mode_set_at_release = 1'b0;
    forever begin
      @(posedge trst_n);
      mode_set_at_release = dut.test_ctrl === 1'b1 || dut.bist_ctrl[0] === 1'b1;
      releases_set += int'(mode_set_at_release);
    end
  end

  initial begin
    logic hold_before;
    logic test_before;
    logic bist_before;
    hold_clears = 0;
    hold_clears_set = 0;
    forever begin
      @(posedge tck);
      hold_before = dut.reset_hold;
      test_before = dut.test_ctrl;
      bist_before = dut.bist_ctrl[0];
      #1ns;
      if (hold_before === 1'b1 && dut.reset_hold === 1'b0) begin
        hold_clears++;
        hold_clears_set += int'(mode_set_at_release);
        mode_set_at_release = 1'b0;
        check(test_before === 1'b0 && bist_before === 1'b0,
              $sformatf("reset_hold cleared at a tck edge with TEST_CTRL %b and BIST_CTRL bit 0 %b before it",
                        test_before, bist_before));
      end
    end
  end

  // trst_n pulsed and released with tck parked, while a mode register is 1
  task automatic parked_reset(input string what);
    trst_n = 1'b0;
    #1ns;
    check(!test_mode && !bist_mode, $sformatf("modes low while trst_n is low with tck parked, %s", what));
    #200ns;
    trst_n = 1'b1;
    #200ns;
    check(!test_mode && !bist_mode, $sformatf("modes low after trst_n rises with tck parked, %s", what));
    repeat (3) step(1'b1);
    check(!test_mode && !bist_mode && dut.test_ctrl === 1'b0 && dut.bist_ctrl === 2'b00,
          $sformatf("modes and their registers low once tck has clocked the reset, %s", what));
    step(1'b0);
  endtask

  logic [255:0] shifted;
  logic [197:0] pattern;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    bist_done = 1'b0;
    bist_result = '0;

    // Power-up with tck parked and trst_n low, then released with tck still parked.
    // TEST_CTRL and BIST_CTRL have no reset until tck runs, so we write both to 1
    // while trst_n is low as the worst power-up state. The simulator warns of a
    // second writer for them, which is this write. A force would do the same,
    // but Verilator's lint then takes them for asynchronous nets.
    #1ns;
    trst_n = 1'b0;
    dut.test_ctrl = 1'b1;
    dut.bist_ctrl = 2'b01;
    #200ns;
    check(dut.test_ctrl === 1'b1 && dut.bist_ctrl === 2'b01, "TEST_CTRL and BIST_CTRL power up at 1");
    check(!test_mode && !bist_mode, "modes low while trst_n is low with tck parked");
    trst_n = 1'b1;
    #200ns;
    check(!test_mode && !bist_mode, "modes low after trst_n rises with tck parked");
    repeat (3) step(1'b1);
    check(!test_mode && !bist_mode && !bist_start, "modes low once tck has clocked the reset");
    check(dut.test_ctrl === 1'b0 && dut.bist_ctrl === 2'b00, "TEST_CTRL and BIST_CTRL cleared by the reset");
    step(1'b0);

    // IDCODE after reset
    write_data(32, '0, shifted);
    check(shifted[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h, expected %h", shifted[31:0], IDCODE_VALUE));
    select(4'b0001);
    write_data(33, 256'h1, shifted);
    check(shifted[31:0] == IDCODE_VALUE && shifted[32] == 1'b1, $sformatf("IDCODE and tdi %h", shifted[32:0]));

    // BYPASS, by its code and by an unused code
    select(4'b1111);
    write_data(8, 256'hB5, shifted);
    check(shifted[7:0] == 8'h6A, $sformatf("BYPASS shifted %h", shifted[7:0]));
    select(4'b0111);
    write_data(8, 256'hB5, shifted);
    check(shifted[7:0] == 8'h6A, $sformatf("unused code as BYPASS shifted %h", shifted[7:0]));

    // TEST_CTRL set, read back, cleared with clk on the data tree
    select(4'b0010);
    write_data(1, 256'h1, shifted);
    check(test_mode, "test_mode set");
    check(!bist_mode, "bist_mode stays low");
    write_data(1, 256'h1, shifted);
    check(shifted[0] == 1'b1, "TEST_CTRL read back");
    write_data(1, 256'h0, shifted);
    check(!test_mode, "test_mode cleared");

    // Test-Logic-Reset by tms clears test_mode and selects IDCODE
    write_data(1, 256'h1, shifted);
    check(test_mode, "test_mode set again");
    repeat (5) step(1'b1);
    check(!test_mode, "test_mode cleared in Test-Logic-Reset");
    step(1'b0);
    write_data(32, '0, shifted);
    check(shifted[31:0] == IDCODE_VALUE, "IDCODE selected by Test-Logic-Reset");

    // trst_n in mid-operation drops test_mode at once
    select(4'b0010);
    write_data(1, 256'h1, shifted);
    check(test_mode, "test_mode set before trst_n");
    trst_n = 1'b0;
    #1ns;
    check(!test_mode, "test_mode dropped by trst_n");
    repeat (2) step(1'b0);
    trst_n = 1'b1;
    repeat (3) step(1'b0);
    check(!test_mode, "test_mode low after trst_n");
    write_data(32, '0, shifted);
    check(shifted[31:0] == IDCODE_VALUE, "IDCODE selected by trst_n");

    // trst_n pulsed with tck parked while TEST_CTRL is 1
    select(4'b0010);
    write_data(1, 256'h1, shifted);
    check(test_mode, "test_mode set before the parked trst_n");
    parked_reset("TEST_CTRL at 1");

    // The same while BIST_CTRL bit 0 is 1
    select(4'b0011);
    write_data(2, 256'h1, shifted);
    check(bist_mode, "bist_mode set before the parked trst_n");
    parked_reset("BIST_CTRL at 01");

    // BIST_CTRL
    select(4'b0011);
    write_data(2, 256'h1, shifted);
    check(bist_mode && !bist_start && !test_mode, "bist_mode set");
    write_data(2, 256'h3, shifted);
    check(shifted[1:0] == 2'b01, $sformatf("BIST_CTRL read back %b", shifted[1:0]));
    check(bist_mode && bist_start, "start set");

    // BIST_STATUS before and after done
    for (int index = 0; index < 198; index++) begin
      pattern[index] = 1'((index * 7 + 3) % 5 == 0);
    end
    bist_result = pattern;
    select(4'b0100);
    write_data(199, '0, shifted);
    check(shifted[0] == 1'b0, "done low");
    bist_done = 1'b1;
    #100ns;
    write_data(199, '0, shifted);
    check(shifted[0] == 1'b1, "done high");
    check(shifted == 256'({pattern, 1'b1}), "BIST_STATUS results");

    select(4'b0011);
    write_data(2, 256'h0, shifted);
    check(!bist_mode && !bist_start, "BIST_CTRL cleared");

    // Power-up and the two parked resets each found a mode register at 1
    $display("reset_hold cleared %0d times, %0d of them after a release with a mode register at 1 (%0d releases)",
             hold_clears, hold_clears_set, releases_set);
    check(releases_set == 3 && hold_clears_set == 3,
          $sformatf("%0d releases with a mode register at 1 and %0d clears after them, expected 3 and 3",
                    releases_set, hold_clears_set));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
