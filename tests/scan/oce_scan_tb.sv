module oce_scan_tb;

  `include "oce_scan_chains.svh"

  localparam realtime SHIFT_HALF = 2.5ns;
  localparam realtime TCK_HALF = 10ns;
  localparam int TRST_CYCLES = 2;
  localparam logic [3:0] TEST_CTRL = 4'b0010;

  // Phases of the shift, each longer than every chain: zeros, ones, pattern 1,
  // pattern 2 and zeros again, so that pattern 2 comes out whole.
  localparam int MARGIN = 16;
  localparam int PHASE = LONGEST + MARGIN;
  localparam int FLUSH = 0;
  localparam int ONES = PHASE;
  localparam int FIRST = 2 * PHASE;
  localparam int SECOND = 3 * PHASE;
  localparam int DRAIN = 4 * PHASE;
  localparam int CYCLES = 5 * PHASE;

  // Ports, named as the design's
  logic        clk;
  logic        rst_n;
  logic        xi_smp_valid;
  logic [5:0]  xi_smp_tag;
  logic [31:0] xi_smp_data;
  logic        xi_dec_valid;
  logic [5:0]  xi_dec_tag;
  logic [7:0]  xi_dec_symbols;
  logic [11:0] xi_dec_context;
  logic        xi_ref_valid;
  logic [4:0]  xi_ref_pair;
  logic [63:0] xi_ref_data;
  logic        xq_smp_valid;
  logic [5:0]  xq_smp_tag;
  logic [31:0] xq_smp_data;
  logic        xq_dec_valid;
  logic [5:0]  xq_dec_tag;
  logic [7:0]  xq_dec_symbols;
  logic [11:0] xq_dec_context;
  logic        xq_ref_valid;
  logic [4:0]  xq_ref_pair;
  logic [63:0] xq_ref_data;
  logic        yi_smp_valid;
  logic [5:0]  yi_smp_tag;
  logic [31:0] yi_smp_data;
  logic        yi_dec_valid;
  logic [5:0]  yi_dec_tag;
  logic [7:0]  yi_dec_symbols;
  logic [11:0] yi_dec_context;
  logic        yi_ref_valid;
  logic [4:0]  yi_ref_pair;
  logic [63:0] yi_ref_data;
  logic        yq_smp_valid;
  logic [5:0]  yq_smp_tag;
  logic [31:0] yq_smp_data;
  logic        yq_dec_valid;
  logic [5:0]  yq_dec_tag;
  logic [7:0]  yq_dec_symbols;
  logic [11:0] yq_dec_context;
  logic        yq_ref_valid;
  logic [4:0]  yq_ref_pair;
  logic [63:0] yq_ref_data;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;

  oce_top dut (.*);

  // TAP clock, parked low once test mode is set
  bit tck_run = 1'b1;
  initial begin
    tck = 1'b0;
    while (tck_run) begin
      #TCK_HALF;
      tck = !tck;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // TAP host
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, bit 0 first
  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Bits shifted in: stream[k][n] goes into chain k at rising edge n + 1.
  // Pattern 1 is a 16-bit LFSR seeded by the chain number, pattern 2 runs
  // 0011 from a phase that the chain number sets, against the LFSR's complement
  // in alternate chains so that neighbours never carry the same bits.
  bit stream [CHAINS][CYCLES];

  function automatic void make_streams();
    logic [15:0] lfsr;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hACE1 ^ 16'(k * 16'h9E37);
      for (int n = 0; n < CYCLES; n++) begin
        if (n < ONES) begin
          stream[k][n] = 1'b0;
        end else if (n < FIRST) begin
          stream[k][n] = 1'b1;
        end else if (n < SECOND) begin
          stream[k][n] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else if (n < DRAIN) begin
          stream[k][n] = ((n + k) >> 1) & 1;
        end else begin
          stream[k][n] = 1'b0;
        end
      end
    end
  endfunction

  // observed[k][n]: scan_out[k] after rising edge n
  logic observed [CHAINS][CYCLES + 1];

  function automatic string phase_name(input int n);
    if (n < ONES) return "zeros";
    if (n < FIRST) return "ones";
    if (n < SECOND) return "pattern 1";
    if (n < DRAIN) return "pattern 2";
    return "drain";
  endfunction

  int measured [CHAINS];
  logic polarity [CHAINS];
  int misses [CHAINS];
  int first_misses [CHAINS];
  int second_misses [CHAINS];
  int failing;
  logic [31:0] shifted_word;
  logic unused;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    {xi_smp_valid, xq_smp_valid, yi_smp_valid, yq_smp_valid} = '0;
    {xi_dec_valid, xq_dec_valid, yi_dec_valid, yq_dec_valid} = '0;
    {xi_smp_tag, xq_smp_tag, yi_smp_tag, yq_smp_tag} = '0;
    {xi_smp_data, xq_smp_data, yi_smp_data, yq_smp_data} = '0;
    {xi_dec_tag, xq_dec_tag, yi_dec_tag, yq_dec_tag} = '0;
    {xi_dec_symbols, xq_dec_symbols, yi_dec_symbols, yq_dec_symbols} = '0;
    {xi_dec_context, xq_dec_context, yi_dec_context, yq_dec_context} = '0;
    make_streams();
    $display("chains %0d, listed lengths up to %0d, %0d shift cycles of 5 ns", CHAINS, LONGEST, CYCLES);

    // Test mode through the TAP, read back by a second write
    repeat (TRST_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (TRST_CYCLES) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_instruction(TEST_CTRL);
    tap_data(1, 32'b1, shifted_word);
    tap_data(1, 32'b1, shifted_word);
    check(shifted_word[0] === 1'b1, $sformatf("TEST_CTRL read back %b, not 1", shifted_word[0]));
    @(negedge tck);
    tck_run = 1'b0;
    #(4 * TCK_HALF);

    // Shift: scan_in changes with the falling edge of clk, scan_out is taken
    // just before it
    scan_en = 1'b1;
    #SHIFT_HALF;
    for (int n = 0; n < CYCLES; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = stream[k][n];
      end
      #SHIFT_HALF;
      clk = 1'b1;
      #SHIFT_HALF;
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][n + 1] = scan_out[k];
      end
      clk = 1'b0;
    end
    scan_en = 1'b0;

    // Length by flushing: the output after the zeros, and the edge at which
    // the ones reach it
    for (int k = 0; k < CHAINS; k++) begin
      polarity[k] = observed[k][ONES];
      measured[k] = -1;
      if (!$isunknown(polarity[k])) begin
        for (int n = ONES + 1; n <= FIRST; n++) begin
          if (observed[k][n] !== polarity[k]) begin
            if (observed[k][n] === !polarity[k]) begin
              measured[k] = n - ONES;
            end
            break;
          end
        end
      end
    end

    // Every output from the chain's listed length on. Each scan flop hands on
    // QN, so a chain of odd length returns its input inverted.
    failing = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      logic inverted;
      logic expected;
      string first_miss;
      length = LISTED_LENGTH[k];
      inverted = length % 2;
      first_miss = "";
      misses[k] = 0;
      first_misses[k] = 0;
      second_misses[k] = 0;
      for (int n = length; n <= CYCLES; n++) begin
        expected = stream[k][n - length] ^ inverted;
        if (observed[k][n] !== expected) begin
          misses[k]++;
          if (n - length >= FIRST && n - length < SECOND) first_misses[k]++;
          if (n - length >= SECOND && n - length < DRAIN) second_misses[k]++;
          if (first_miss == "") begin
            first_miss = $sformatf("edge %0d (bit %0d of the %s) gave %b, not %b", n, n - length,
                                   phase_name(n - length), observed[k][n], expected);
          end
        end
      end
      if (polarity[k] !== (length % 2)) begin
        first_miss = {first_miss, first_miss == "" ? "" : "; ",
                      $sformatf("after the zeros scan_out is %b, %0d inverting flops give %0d", polarity[k], length,
                                length % 2)};
      end
      $display("CHAIN %2d  length %0d measured, %0d listed  %s  pattern 1 %s  pattern 2 %s", k,
               measured[k], length, inverted ? "inverted" : "true    ", first_misses[k] ? "fail" : "pass",
               second_misses[k] ? "fail" : "pass");
      if (measured[k] != length || misses[k] != 0 || polarity[k] !== inverted) begin
        failing++;
        check(1'b0, $sformatf("MISS chain %0d: length %0d measured, %0d listed, %0d outputs wrong, first at %s", k,
                              measured[k], length, misses[k], first_miss == "" ? "none" : first_miss));
      end
    end
    $display("chains failing: %0d of %0d", failing, CHAINS);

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
