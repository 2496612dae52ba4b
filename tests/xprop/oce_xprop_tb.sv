// Four-state reset check of oce_top: every register and memory starts unknown, and no listed output may be unknown once its reset has acted
module oce_xprop_tb;

  localparam realtime CLK_HIGH = 0.471ns;
  localparam realtime CLK_LOW = 0.472ns;
  localparam realtime REG_CLK_HALF = 2ns;
  localparam realtime TCK_HALF = 10ns;

  // Minimum reset lengths, in rising edges of each reset's own clock
  localparam int RST_CYCLES = 16;
  localparam int REG_RST_CYCLES = 4;
  localparam int TRST_CYCLES = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_REGISTER = 1;
  localparam int RESET_TAP = 2;
  localparam int RESET_TIED = 3;

  localparam int EPOCH_CYCLES = 4096;
  localparam int ACCESS_LIMIT = 400;
  localparam int PARKED_WAIT = 64;
  localparam logic [31:0] IDCODE_VALUE = {4'(`OCE_IDCODE_VERSION), 28'hCE0_1F0F};
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;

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

  oce_xprop_traffic u_traffic_xi (
    .clk(clk),
    .smp_valid(xi_smp_valid),
    .smp_tag(xi_smp_tag),
    .smp_data(xi_smp_data),
    .dec_valid(xi_dec_valid),
    .dec_tag(xi_dec_tag),
    .dec_symbols(xi_dec_symbols),
    .dec_context(xi_dec_context)
  );

  oce_xprop_traffic #(.DECISION_DELAY(19)) u_traffic_xq (
    .clk(clk),
    .smp_valid(xq_smp_valid),
    .smp_tag(xq_smp_tag),
    .smp_data(xq_smp_data),
    .dec_valid(xq_dec_valid),
    .dec_tag(xq_dec_tag),
    .dec_symbols(xq_dec_symbols),
    .dec_context(xq_dec_context)
  );

  oce_xprop_traffic #(.DECISION_DELAY(37)) u_traffic_yi (
    .clk(clk),
    .smp_valid(yi_smp_valid),
    .smp_tag(yi_smp_tag),
    .smp_data(yi_smp_data),
    .dec_valid(yi_dec_valid),
    .dec_tag(yi_dec_tag),
    .dec_symbols(yi_dec_symbols),
    .dec_context(yi_dec_context)
  );

  oce_xprop_traffic #(.DECISION_DELAY(56)) u_traffic_yq (
    .clk(clk),
    .smp_valid(yq_smp_valid),
    .smp_tag(yq_smp_tag),
    .smp_data(yq_smp_data),
    .dec_valid(yq_dec_valid),
    .dec_tag(yq_dec_tag),
    .dec_symbols(yq_dec_symbols),
    .dec_context(yq_dec_context)
  );

  // Clocks, asynchronous to each other; reg_clk and tck can be parked low
  logic reg_clk_run = 1'b1;
  logic tck_run = 1'b0;

  initial begin
    clk = 1'b0;
    #0.313ns;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.171ns;
    forever begin
      #REG_CLK_HALF;
      reg_clk = reg_clk ? 1'b0 : reg_clk_run;
    end
  end

  initial begin
    tck = 1'b0;
    #3.777ns;
    forever begin
      #TCK_HALF;
      tck = tck ? 1'b0 : tck_run;
    end
  end

  // Output monitors, one per listed output, armed when its reset has acted
  logic [3:0] armed = 4'b0000;

  `include "oce_xprop_checks.svh"

  int changes_checked [OUTPUTS];
  int changes_unknown [OUTPUTS];
  int misses = 0;
  int miss_prints = 0;
  int errors = 0;

  function automatic string reset_name(input int reset);
    case (reset)
      RESET_CORE: return "rst_n";
      RESET_REGISTER: return "reg_rst_n";
      RESET_TAP: return "trst_n";
      default: return "tied";
    endcase
  endfunction

  task automatic observe(input int index, input bit applies, input bit unknown, input string value);
    if (!armed[output_reset[index]] || !applies) begin
      return;
    end
    changes_checked[index]++;
    if (unknown) begin
      changes_unknown[index]++;
      misses++;
      if (miss_prints < 20) begin
        $display("MISS %0t ps: %s unknown after %s has acted%s: %s", $time, output_name[index],
                 reset_name(output_reset[index]),
                 output_qualifier[index] == "" ? "" : {" while ", output_qualifier[index], " is 1"}, value);
        miss_prints++;
      end
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Reference pairs seen, to show that the ref_pair monitors saw live traffic
  int pairs_seen = 0;

  always @(posedge clk) begin
    pairs_seen <= pairs_seen + (xi_ref_valid === 1'b1) + (xq_ref_valid === 1'b1) + (yi_ref_valid === 1'b1)
                  + (yq_ref_valid === 1'b1);
  end

  // Register port host. Waits are counted in clk cycles so that they also
  // end while reg_clk is parked.
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    completed = reg_ack === 1'b1;
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    completed = completed && reg_ack === 1'b0;
  endtask

  task automatic reg_read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit completed;
    reg_access(1'b0, address, '0, value, completed);
    check(completed, $sformatf("%s: read of %03h did not complete", what, address));
    check(value === expected, $sformatf("%s: read of %03h gave %08h, expected %08h", what, address, value, expected));
  endtask

  // ID register: TAPS in bits 3:0, within its range
  task automatic reg_read_id(input string what);
    logic [31:0] value;
    bit completed;
    reg_access(1'b0, ADDRESS_ID, '0, value, completed);
    check(completed, $sformatf("%s: read of ID did not complete", what));
    check(value[31:4] === 28'h0CE0000 && value[3:0] >= 4'd3 && value[3:0] <= 4'd7,
          $sformatf("%s: ID %08h", what, value));
  endtask

  // TAP host
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle, shift length bits of the selected data register
  task automatic tap_data(input int length, output logic [255:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_check_idcode(input string what);
    logic [255:0] value;
    tap_data(32, value);
    check(value[31:0] === IDCODE_VALUE, $sformatf("%s: IDCODE %08h", what, value[31:0]));
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Case a: all three resets asserted at power-up, while every register is
  // still unknown, and each released after its minimum length. Clocks that
  // ran before the reset would let the simulator's optimism on unknown case
  // selectors clear registers that a netlist leaves unknown.
  task automatic case_together();
    logic unused;
    $display("CASE a: all resets together at their minimum lengths");
    tck_run = 1'b1;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        armed[RESET_CORE] = 1'b1;
      end
      begin
        repeat (REG_RST_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        armed[RESET_REGISTER] = 1'b1;
      end
      begin
        repeat (TRST_CYCLES) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        armed[RESET_TAP] = 1'b1;
      end
    join

    reg_read_id("case a");
    reg_read_check(ADDRESS_STATUS, 32'd0, "case a STATUS");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_check_idcode("case a");
  endtask

  // Case b: power-up with tck parked and trst_n low, then high. The register
  // port must run on reg_clk alone, which it does only while test_mode is 0.
  task automatic case_parked();
    logic [31:0] value;
    bit parked_quiet;
    int waited;
    logic unused;
    $display("CASE b: power-up with tck parked, trst_n low then high");
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        armed[RESET_CORE] = 1'b1;
      end
      begin
        repeat (REG_RST_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        armed[RESET_REGISTER] = 1'b1;
      end
    join
    #100ns;
    trst_n = 1'b1;
    #100ns;

    reg_read_id("case b, tck parked");

    // A request with reg_clk parked must stay unanswered
    @(negedge reg_clk);
    reg_clk_run = 1'b0;
    reg_we = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_wdata = '0;
    reg_req = 1'b1;
    parked_quiet = 1'b1;
    repeat (PARKED_WAIT) begin
      @(posedge clk);
      parked_quiet = parked_quiet && reg_ack === 1'b0;
    end
    check(parked_quiet, "case b: reg_ack moved with reg_clk parked, so the register tree runs on clk");
    reg_clk_run = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(reg_ack === 1'b1, "case b: no acknowledge once reg_clk runs again");
    value = reg_rdata;
    check(value[31:4] === 28'h0CE0000, $sformatf("case b: ID %08h after reg_clk resumed", value));
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(reg_ack === 1'b0, "case b: acknowledge stuck high");

    reg_read_check(ADDRESS_STATUS, 32'd0, "case b STATUS");

    // tck starts with tms high; the TAP has been reset at its first edge
    tms = 1'b1;
    tck_run = 1'b1;
    repeat (TRST_CYCLES) tap_step(1'b1, 1'b0, unused);
    armed[RESET_TAP] = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_check_idcode("case b");
  endtask

  // Case c: rst_n alone in mid-traffic, with a register read raised during
  // the reset that must wait for the core and complete after it
  task automatic case_core_alone();
    logic [31:0] value;
    bit completed;
    realtime released;
    realtime acknowledged;
    int waited;
    $display("CASE c: rst_n alone at its minimum length");
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        released = $realtime;
      end
      begin
        repeat (3) @(posedge clk);
        @(negedge reg_clk);
        reg_we = 1'b0;
        reg_addr = ADDRESS_ID;
        reg_wdata = '0;
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        acknowledged = $realtime;
        completed = reg_ack === 1'b1;
        value = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        completed = completed && reg_ack === 1'b0;
      end
    join
    check(completed, "case c: the access pending over the reset did not complete");
    check(acknowledged > released, "case c: access acknowledged while the core was in reset");
    check(value[31:4] === 28'h0CE0000, $sformatf("case c: ID %08h for the access pending over the reset", value));
    reg_read_check(ADDRESS_STATUS, 32'd0, "case c STATUS");
  endtask

  string case_name;
  int epochs;

  // The design's assertions are judged only once the core reset has acted,
  // because a disable on !rst_n does not hold them off while rst_n is unknown.
  initial begin
    $assertoff(0, dut);
    wait (armed[RESET_CORE]);
    $asserton(0, dut);
  end

  initial begin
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
    #0.001ns;
    armed[RESET_TIED] = 1'b1;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "together";
    end
    if (!$value$plusargs("epochs=%d", epochs)) begin
      epochs = 3;
    end

    if (case_name == "together") begin
      case_together();
      run_cycles(epochs * EPOCH_CYCLES);
      $display("reference pairs seen after case a: %0d", pairs_seen);
      case_core_alone();
      run_cycles(EPOCH_CYCLES / 2);
    end else if (case_name == "parked") begin
      case_parked();
      run_cycles(epochs * EPOCH_CYCLES);
    end else begin
      check(1'b0, $sformatf("unknown case %s", case_name));
    end

    // Summary
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s after %s%s: changes checked %0d, unknown %0d", output_name[index],
               reset_name(output_reset[index]),
               output_qualifier[index] == "" ? "" : {" while ", output_qualifier[index]},
               changes_checked[index], changes_unknown[index]);
      check(changes_checked[index] > 0, $sformatf("%s was never checked", output_name[index]));
    end
    $display("reference pairs seen: %0d", pairs_seen);
    if (misses == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d unknown output changes, %0d errors", misses, errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
