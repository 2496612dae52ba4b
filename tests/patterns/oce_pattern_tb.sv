// Parallel pattern bench: all scan flops loaded at once through SI, then capture and compare
module oce_pattern_tb;

  `include "oce_pattern_bench.svh"

  localparam realtime SHIFT_PERIOD = 5ns;
  localparam realtime TCK_PERIOD = 20ns;
  localparam realtime STROBE = 10ps;
  localparam realtime PERIOD = PERIOD_PS * 1ps;

  // Run options
  int first_pattern = 0;
  int last_pattern = PATTERNS - 1;
  int seed = 1;
  bit record_mode = 1'b0;
  bit flush_mode = 1'b0;
  string record_file;
  string data_file = DATA_FILE;
  int record_handle;
  int data_handle;

  logic [FLOPS-1:0] load_word;
  logic [FLOPS-1:0] expect_word;
  logic [FLOPS-1:0] care_word;
  logic [FLOPS-1:0] difference;

  // Results. A run that cannot go on says ERROR, never MISMATCH, so that it is not taken for a
  // detected defect.
  task automatic finish_fail(input string line);
    $display("%s", line);
    $error("PATTERNS FAIL");
    $finish;
  endtask

  function automatic string flop_name(input int index);
    int handle;
    string name = "";
    handle = $fopen(NAMES_FILE, "r");
    if (handle == 0) return $sformatf("#%0d", index);
    for (int line = 0; line <= index; line++) begin
      if ($fgets(name, handle) == 0) break;
    end
    $fclose(handle);
    return name.substr(0, name.len() - 2);
  endfunction

  function automatic int first_difference(input logic [FLOPS-1:0] got, input logic [FLOPS-1:0] wanted,
                                          input logic [FLOPS-1:0] care);
    for (int index = 0; index < FLOPS; index++) begin
      if (care[index] && got[index] !== wanted[index]) return index;
    end
    return -1;
  endfunction

  // Clock pulses with the defect strobes. The planted defects sample their pin at the strobe
  // before a rising edge and take that sample as their old value at the strobe after it. We keep
  // the strobes 10 ps clear of the edge because in a zero-delay netlist the flops' outputs change
  // in the same time step as the edge, and a sample taken there would race them.
  task automatic pulse(input realtime high);
    -> oce_defect_strobe::sample;
    #STROBE;
    clk = 1'b1;
    #STROBE;
    -> oce_defect_strobe::update;
    #(high - STROBE);
    clk = 1'b0;
  endtask

  // A slow period lets every delay defect settle, so the old value is the present one
  task automatic settle();
    -> oce_defect_strobe::sample;
    #STROBE;
    -> oce_defect_strobe::update;
    #STROBE;
  endtask

  // Checks of the constrained pins
  task automatic check_pins(input int pattern, input string when, input bit carriers = 1'b1);
    for (int index = 0; index < CARRIERS && carriers; index++) begin
      if (carrier_now[index] !== CARRIER_VALUE[index]) begin
        finish_fail($sformatf("MISMATCH pattern %0d carrier %s expected %b got %b %s", pattern,
                              CARRIER_NAME[index], CARRIER_VALUE[index], carrier_now[index], when));
      end
    end
    for (int index = 0; index < SETUP_PINS; index++) begin
      if (setup_pin_now[index] !== SETUP_PIN_VALUE[index]) begin
        finish_fail($sformatf("MISMATCH pattern %0d set-up pin %s expected %b got %b %s", pattern,
                              SETUP_PIN_NAME[index], SETUP_PIN_VALUE[index], setup_pin_now[index], when));
      end
    end
  endtask

`ifdef OCE_PATTERN_TAP
  // TAP set-up, one tck cycle a step
  task automatic tap_setup();
    logic expected;
    tck = 1'b0;
    for (int step = 0; step < SETUP_STEPS; step++) begin
      trst_n = SETUP_TRST_N[step];
      tms = SETUP_TMS[step];
      tdi = SETUP_TDI[step];
      #(TCK_PERIOD / 2);
      if (SETUP_TDO[step] >= 0) begin
        expected = SETUP_TDO[step] >= 32 ? SETUP_TDO[step] - 32 : IDCODE[SETUP_TDO[step]];
        if (tdo !== expected) begin
          finish_fail($sformatf("MISMATCH set-up step %0d tdo expected %b got %b (IDCODE 0x%08h of die %s)",
                                step, expected, tdo, IDCODE, DIE));
        end
      end
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
    end
  endtask
`endif

  // Flush: 0011 through every chain at the shift period, each chain at a phase of its own
  function automatic logic stream(input int chain, input int cycle);
    return ((cycle + chain) >> 1) & 1;
  endfunction

  task automatic flush();
    localparam int MARGIN = 32;
    int cycles = LONGEST + MARGIN;
    logic expected;
    if (LONGEST == 0) finish_fail("ERROR flush: no chain lengths in the bench data");
    scan_en = 1'b1;
    #SHIFT_PERIOD;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, cycle);
      #(SHIFT_PERIOD / 2 - STROBE);
      pulse(SHIFT_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= CHAIN_LENGTH[chain]) begin
          expected = stream(chain, cycle + 1 - CHAIN_LENGTH[chain]) ^ (CHAIN_LENGTH[chain] % 2);
          if (scan_out[chain] !== expected) begin
            finish_fail($sformatf("MISMATCH flush chain %0d edge %0d expected %b got %b", chain, cycle + 1,
                                  expected, scan_out[chain]));
          end
        end
      end
    end
    $display("FLUSH PASS %0d chains, %0d shift clocks", CHAINS, cycles);
  endtask

  // One pattern: parallel load, capture, compare
  task automatic run_pattern(input int pattern);
    int index;
    if ($fscanf(data_handle, "%h\n%h\n%h\n", load_word, expect_word, care_word) != 3) begin
      finish_fail($sformatf("ERROR pattern %0d: no data in %s", pattern, data_file));
    end

    // Inputs held from load to capture
    void'($urandom(seed * 7919 + pattern));
    drive_inputs(record_mode);

    // Load
    si_word = ~load_word;
    force_loads();
    #(SHIFT_PERIOD / 2 - STROBE);
    pulse(SHIFT_PERIOD / 2);
    release_loads();
    #(SHIFT_PERIOD / 2);
    if (qn_now !== load_word) begin
      index = first_difference(qn_now, load_word, '1);
      finish_fail($sformatf("MISMATCH pattern %0d flop %s expected %b got %b after load", pattern,
                            flop_name(index), load_word[index], qn_now[index]));
    end
    check_pins(pattern, "after load");

    // Capture
    scan_en = 1'b0;
    #SHIFT_PERIOD;
    settle();
    if (TRANSITION) begin
      pulse(PERIOD / 2);
      #(PERIOD / 2 - STROBE);
    end
    pulse(PERIOD / 2);
    #SHIFT_PERIOD;

    if (record_mode) begin
      $fdisplay(record_handle, "captured %0d %b", pattern, qn_now);
    end else begin
      difference = (qn_now ^ expect_word) & care_word;
      if ((|difference) !== 1'b0) begin
        index = first_difference(qn_now, expect_word, care_word);
        finish_fail($sformatf("MISMATCH pattern %0d flop %s expected %b got %b", pattern, flop_name(index),
                              expect_word[index], qn_now[index]));
      end
    end
    check_pins(pattern, "after capture");
    scan_en = 1'b1;
    #SHIFT_PERIOD;
  endtask

  initial begin
    void'($value$plusargs("first=%d", first_pattern));
    void'($value$plusargs("last=%d", last_pattern));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("data=%s", data_file));
    record_mode = $value$plusargs("record=%s", record_file);
    flush_mode = $test$plusargs("flush");
    oce_defect_strobe::driven = 1'b1;

    clk = 1'b0;
    scan_en = 1'b0;
    void'($urandom(seed));
    drive_inputs(record_mode);
    if (record_mode) hide_macros();

    // Test mode, with the core and register port in reset meanwhile
`ifdef OCE_PATTERN_TAP
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    tap_setup();
`endif
    hold_ports();
    #SHIFT_PERIOD;
    check_pins(-1, "after set-up", 1'b0);

    if (flush_mode) begin
      flush();
      $finish;
    end

    if (first_pattern < 0 || last_pattern >= PATTERNS || first_pattern > last_pattern) begin
      finish_fail($sformatf("ERROR range %0d to %0d is not within the %0d patterns", first_pattern,
                            last_pattern, PATTERNS));
    end
    data_handle = $fopen(data_file, "r");
    if (data_handle == 0) finish_fail($sformatf("ERROR no pattern data at %s", data_file));
    void'($fseek(data_handle, first_pattern * 3 * (WORD_CHARS + 1), 0));
    if (record_mode) begin
      record_handle = $fopen(record_file, "w");
      if (record_handle == 0) finish_fail($sformatf("ERROR cannot write %s", record_file));
    end

    $display("die %s, %s patterns %0d to %0d of %0d, %0d flops, capture period %0d ps", DIE,
             TRANSITION ? "transition" : "stuck-at", first_pattern, last_pattern, PATTERNS, FLOPS, PERIOD_PS);
    scan_en = 1'b1;
    #SHIFT_PERIOD;
    for (int pattern = first_pattern; pattern <= last_pattern; pattern++) begin
      run_pattern(pattern);
    end
    if (record_mode) $fclose(record_handle);
    $display("PATTERNS PASS %0d", last_pattern - first_pattern + 1);
    $finish;
  end

endmodule
