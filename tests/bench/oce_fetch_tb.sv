// Two estimators side by side with the same YQ link, for the fit fetch at a load_done
module oce_fetch_tb;
  import oce_pkg::*;

  localparam realtime REG_CLK_HALF = 2ns;
  localparam realtime TCK_HALF = 10ns;
  localparam int RST_CYCLES = 16;
  localparam int REG_RST_CYCLES = 4;
  localparam int TRST_CYCLES = 2;
  localparam int ACCESS_LIMIT = 2000;

  localparam int TRIBUTARIES = 4;
  localparam int YI = 2;
  localparam int YQ = 3;
  localparam int BUSY = 0;
  localparam int QUIET = 1;
  localparam int EPOCHS = 7;
  localparam logic [6:0] FETCH_SLOT = 7'd80;
  localparam logic [11:0] CHECK_CYCLE = 12'd3300;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DIVERGED = 12'h018 + 12'(YQ);
  localparam logic [11:0] ADDRESS_TAPS = 12'h020 + 12'(8 * YQ);
  localparam logic [11:0] ADDRESS_STORE = 12'h040 + 12'(YQ);
  localparam logic [11:0] ADDRESS_TAP_HISTORY = 12'h400;
  localparam string ESTIMATOR_NAMES [2] = '{"busy", "quiet"};

  // YQ sends random 4-PAM symbols through this channel (Q7.8) at one beat per
  // cycle, with noise of -3 to 3 and each decision DECISION_DELAY cycles
  // after its samples.
  localparam int CHANNEL [5] = '{2816, -896, 384, -128, 64};
  localparam int DECISION_DELAY = 5;
  localparam logic [31:0] YQ_SEED = 32'h5EED_0003;

  // XI and XQ repeat two beat types in every 256 cycles, type 0 from the
  // start of the period and type 1 from its middle, so every whole epoch has
  // the same sums. With so few distinct vectors the sums are ill-conditioned,
  // and the counts set the length of each solve, in which s plus the sum of
  // the e_k (Solver arithmetic, Cycle count) is 25 for XI and 40 for XQ.
  // YI's load_done then falls at c = 1488 (11 x 128 + 80) of every epoch from
  // 1 on, a fetch slot, with YQ's fetch pending.
  // Beat types as {dec_symbols, dec_context} and smp_data, then the beats of
  // each type per period, XI first
  localparam int PATTERN_PERIOD = 256;
  localparam logic [19:0] PATTERN_DECISION [2] = '{20'h65cc2, 20'h62797};
  localparam logic [31:0] PATTERN_SAMPLES [2] = '{32'hfef616e0, 32'hf110f80a};
  localparam int PATTERN_COUNT [2][2] = '{'{3, 8}, '{14, 1}};

  // Ports. Both estimators share the inputs, but the quiet one sees only the
  // YQ link.
  logic        clk;
  logic        rst_n;
  logic        smp_valid [TRIBUTARIES];
  logic [5:0]  smp_tag [TRIBUTARIES];
  logic [31:0] smp_data [TRIBUTARIES];
  logic        dec_valid [TRIBUTARIES];
  logic [5:0]  dec_tag [TRIBUTARIES];
  logic [7:0]  dec_symbols [TRIBUTARIES];
  logic [11:0] dec_context [TRIBUTARIES];
  logic        ref_valid [2][TRIBUTARIES];
  logic [4:0]  ref_pair [2][TRIBUTARIES];
  logic [63:0] ref_data [2][TRIBUTARIES];
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack [2];
  logic [31:0] reg_rdata [2];
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out [2];
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo [2];
  logic        trst_n;

  oce_top busy (
    .clk(clk),
    .rst_n(rst_n),
    .xi_smp_valid(smp_valid[0]),
    .xi_smp_tag(smp_tag[0]),
    .xi_smp_data(smp_data[0]),
    .xi_dec_valid(dec_valid[0]),
    .xi_dec_tag(dec_tag[0]),
    .xi_dec_symbols(dec_symbols[0]),
    .xi_dec_context(dec_context[0]),
    .xi_ref_valid(ref_valid[BUSY][0]),
    .xi_ref_pair(ref_pair[BUSY][0]),
    .xi_ref_data(ref_data[BUSY][0]),
    .xq_smp_valid(smp_valid[1]),
    .xq_smp_tag(smp_tag[1]),
    .xq_smp_data(smp_data[1]),
    .xq_dec_valid(dec_valid[1]),
    .xq_dec_tag(dec_tag[1]),
    .xq_dec_symbols(dec_symbols[1]),
    .xq_dec_context(dec_context[1]),
    .xq_ref_valid(ref_valid[BUSY][1]),
    .xq_ref_pair(ref_pair[BUSY][1]),
    .xq_ref_data(ref_data[BUSY][1]),
    .yi_smp_valid(smp_valid[2]),
    .yi_smp_tag(smp_tag[2]),
    .yi_smp_data(smp_data[2]),
    .yi_dec_valid(dec_valid[2]),
    .yi_dec_tag(dec_tag[2]),
    .yi_dec_symbols(dec_symbols[2]),
    .yi_dec_context(dec_context[2]),
    .yi_ref_valid(ref_valid[BUSY][2]),
    .yi_ref_pair(ref_pair[BUSY][2]),
    .yi_ref_data(ref_data[BUSY][2]),
    .yq_smp_valid(smp_valid[3]),
    .yq_smp_tag(smp_tag[3]),
    .yq_smp_data(smp_data[3]),
    .yq_dec_valid(dec_valid[3]),
    .yq_dec_tag(dec_tag[3]),
    .yq_dec_symbols(dec_symbols[3]),
    .yq_dec_context(dec_context[3]),
    .yq_ref_valid(ref_valid[BUSY][3]),
    .yq_ref_pair(ref_pair[BUSY][3]),
    .yq_ref_data(ref_data[BUSY][3]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[BUSY]),
    .reg_rdata(reg_rdata[BUSY]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[BUSY]),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo[BUSY]),
    .trst_n(trst_n)
  );

  oce_top quiet (
    .clk(clk),
    .rst_n(rst_n),
    .xi_smp_valid(1'b0),
    .xi_smp_tag('0),
    .xi_smp_data('0),
    .xi_dec_valid(1'b0),
    .xi_dec_tag('0),
    .xi_dec_symbols('0),
    .xi_dec_context('0),
    .xi_ref_valid(ref_valid[QUIET][0]),
    .xi_ref_pair(ref_pair[QUIET][0]),
    .xi_ref_data(ref_data[QUIET][0]),
    .xq_smp_valid(1'b0),
    .xq_smp_tag('0),
    .xq_smp_data('0),
    .xq_dec_valid(1'b0),
    .xq_dec_tag('0),
    .xq_dec_symbols('0),
    .xq_dec_context('0),
    .xq_ref_valid(ref_valid[QUIET][1]),
    .xq_ref_pair(ref_pair[QUIET][1]),
    .xq_ref_data(ref_data[QUIET][1]),
    .yi_smp_valid(1'b0),
    .yi_smp_tag('0),
    .yi_smp_data('0),
    .yi_dec_valid(1'b0),
    .yi_dec_tag('0),
    .yi_dec_symbols('0),
    .yi_dec_context('0),
    .yi_ref_valid(ref_valid[QUIET][2]),
    .yi_ref_pair(ref_pair[QUIET][2]),
    .yi_ref_data(ref_data[QUIET][2]),
    .yq_smp_valid(smp_valid[3]),
    .yq_smp_tag(smp_tag[3]),
    .yq_smp_data(smp_data[3]),
    .yq_dec_valid(dec_valid[3]),
    .yq_dec_tag(dec_tag[3]),
    .yq_dec_symbols(dec_symbols[3]),
    .yq_dec_context(dec_context[3]),
    .yq_ref_valid(ref_valid[QUIET][3]),
    .yq_ref_pair(ref_pair[QUIET][3]),
    .yq_ref_data(ref_data[QUIET][3]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[QUIET]),
    .reg_rdata(reg_rdata[QUIET]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[QUIET]),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo[QUIET]),
    .trst_n(trst_n)
  );

  // Clocks. The die's clk period comes from +period_ns, which the run must give.
  real clk_period;
  realtime clk_high;
  realtime clk_low;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      $fatal(1, "BENCH FAIL: no +period_ns for clk");
    end
    clk_high = $floor(clk_period * 500.0) / 1000.0 * 1ns;
    clk_low = clk_period * 1ns - clk_high;
    $display("clk %0.3f ns", clk_period);
    #0.313ns;
    forever begin
      clk = 1'b1;
      #clk_high;
      clk = 1'b0;
      #clk_low;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.171ns;
    forever begin
      #REG_CLK_HALF;
      reg_clk = !reg_clk;
    end
  end

  initial begin
    tck = 1'b0;
    #3.777ns;
    forever begin
      #TCK_HALF;
      tck = !tck;
    end
  end

  // The model check's record, written to the path that +model_file gives. It
  // holds YQ's beats as each edge samples them, both estimators' epoch starts
  // and YQ references, and the registers that check_fit reads. Edges count
  // from 0 at the first rising edge of clk, and the release line names the
  // first edge that samples rst_n high.
  int model_file;
  int edge_index = -1;
  int release_edge = -1;

  initial begin
    string path;
    if (!$value$plusargs("model_file=%s", path)) begin
      $fatal(1, "BENCH FAIL: no +model_file for the model check");
    end
    model_file = $fopen(path, "w");
    if (model_file == 0) begin
      $fatal(1, "BENCH FAIL: cannot write %s", path);
    end
  end

  always @(posedge clk) begin
    edge_index++;
    if (rst_n === 1'b1 && release_edge < 0) begin
      release_edge = edge_index;
      $fdisplay(model_file, "release %0d", edge_index);
    end
    if (smp_valid[YQ] !== 1'b0 || dec_valid[YQ] !== 1'b0) begin
      $fdisplay(model_file, "beat %0d %b %h %h %b %h %h %h", edge_index, smp_valid[YQ], smp_tag[YQ], smp_data[YQ],
                dec_valid[YQ], dec_tag[YQ], dec_symbols[YQ], dec_context[YQ]);
    end
  end

  always @(negedge clk) begin
    if (release_edge >= 0) begin
      if (busy.epoch_cycle === 12'd0 || quiet.epoch_cycle === 12'd0) begin
        $fdisplay(model_file, "epoch %0d %h %h %h %h", edge_index, busy.epoch_index, busy.epoch_cycle,
                  quiet.epoch_index, quiet.epoch_cycle);
      end
      for (int estimator = 0; estimator < 2; estimator++) begin
        if (ref_valid[estimator][YQ] !== 1'b0) begin
          $fdisplay(model_file, "ref %0d %s %b %h %h", edge_index, ESTIMATOR_NAMES[estimator], ref_valid[estimator][YQ],
                    ref_pair[estimator][YQ], ref_data[estimator][YQ]);
        end
      end
    end
  end

  task automatic record_read(input int fit_epoch, input string name, input logic [31:0] mask, input logic [31:0] value [2]);
    for (int estimator = 0; estimator < 2; estimator++) begin
      $fdisplay(model_file, "read %0d %s %0d %s %h %h", edge_index, ESTIMATOR_NAMES[estimator], fit_epoch, name, mask,
                value[estimator]);
    end
  endtask

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int level(input logic [1:0] code);
    return 2 * int'(code) - 3;
  endfunction

  function automatic logic [7:0] saturate8(input int value);
    return 8'(value > 127 ? 127 : value < -128 ? -128 : value);
  endfunction

  // Traffic. Each tributary keeps a line of decisions, indexed by cycle
  // modulo 64, that is written with a beat's samples and read
  // DECISION_DELAY cycles later.
  logic [31:0] yq_state;
  logic [1:0]  yq_symbols [10];
  logic [5:0]  next_tag [TRIBUTARIES];
  logic        line_valid [TRIBUTARIES][64];
  logic [5:0]  line_tag [TRIBUTARIES][64];
  logic [19:0] line_decision [TRIBUTARIES][64];

  task automatic traffic_reset();
    yq_state = YQ_SEED;
    for (int k = 0; k < 10; k++) begin
      yq_symbols[k] = 2'd0;
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      next_tag[t] = '0;
      smp_valid[t] = 1'b0;
      smp_tag[t] = '0;
      smp_data[t] = '0;
      dec_valid[t] = 1'b0;
      dec_tag[t] = '0;
      dec_symbols[t] = '0;
      dec_context[t] = '0;
      for (int slot = 0; slot < 64; slot++) begin
        line_valid[t][slot] = 1'b0;
        line_tag[t][slot] = '0;
        line_decision[t][slot] = '0;
      end
    end
  endtask

  // A beat of tributary t with its decision due DECISION_DELAY cycles later
  task automatic send_beat(input int t, input int cycle, input logic [31:0] samples, input logic [19:0] decision);
    int slot;
    smp_valid[t] = 1'b1;
    smp_tag[t] = next_tag[t];
    smp_data[t] = samples;
    slot = (cycle + DECISION_DELAY) % 64;
    line_valid[t][slot] = 1'b1;
    line_tag[t][slot] = next_tag[t];
    line_decision[t][slot] = decision;
    next_tag[t] = next_tag[t] + 6'd1;
  endtask

  task automatic yq_beat(input int cycle);
    logic [31:0] samples;
    logic [19:0] decision;
    for (int lane = 0; lane < 4; lane++) begin
      int total;
      int noise;
      yq_state = xorshift(yq_state);
      for (int k = 9; k > 0; k--) begin
        yq_symbols[k] = yq_symbols[k - 1];
      end
      yq_symbols[0] = yq_state[1:0];
      noise = int'(yq_state[9:8]) + int'(yq_state[11:10]) - 3;
      total = 0;
      for (int k = 0; k < 5; k++) begin
        total += CHANNEL[k] * level(yq_symbols[k]);
      end
      samples[8 * lane +: 8] = saturate8(((total + 128) >>> 8) + noise);
    end
    for (int i = 0; i < 10; i++) begin
      decision[2 * i +: 2] = yq_symbols[9 - i];
    end
    send_beat(YQ, cycle, samples, decision);
  endtask

  // Values presented for sampling at the edge after traffic cycle cycle
  task automatic traffic_drive(input int cycle);
    int phase;
    int slot;
    slot = cycle % 64;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      dec_valid[t] = line_valid[t][slot];
      dec_tag[t] = line_tag[t][slot];
      {dec_symbols[t], dec_context[t]} = line_decision[t][slot];
      line_valid[t][slot] = 1'b0;
      smp_valid[t] = 1'b0;
    end

    phase = cycle % PATTERN_PERIOD;
    for (int t = 0; t < 2; t++) begin
      if (phase < PATTERN_COUNT[t][0]) begin
        send_beat(t, cycle, PATTERN_SAMPLES[0], PATTERN_DECISION[0]);
      end else if (phase >= PATTERN_PERIOD / 2 && phase < PATTERN_PERIOD / 2 + PATTERN_COUNT[t][1]) begin
        send_beat(t, cycle, PATTERN_SAMPLES[1], PATTERN_DECISION[1]);
      end
    end
    yq_beat(cycle);
  endtask

  // Register port host for both estimators at once. Each one's read word is
  // taken while its own reg_ack is high, which lasts until reg_req falls.
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value [2], output bit completed);
    int waited;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (!(reg_ack[BUSY] === 1'b1 && reg_ack[QUIET] === 1'b1) && waited < ACCESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    completed = reg_ack[BUSY] === 1'b1 && reg_ack[QUIET] === 1'b1;
    value[BUSY] = reg_rdata[BUSY];
    value[QUIET] = reg_rdata[QUIET];
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (!(reg_ack[BUSY] === 1'b0 && reg_ack[QUIET] === 1'b0) && waited < ACCESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    completed = completed && reg_ack[BUSY] === 1'b0 && reg_ack[QUIET] === 1'b0;
  endtask

  // The same register of both, which must agree under the mask
  task automatic compare_register(input logic [11:0] address, input logic [31:0] mask, input string what,
                                  output logic [31:0] value [2]);
    bit completed;
    reg_read(address, value, completed);
    value[BUSY] &= mask;
    value[QUIET] &= mask;
    check(completed, $sformatf("%s: read of %03h did not complete", what, address));
    check(value[BUSY] === value[QUIET], $sformatf("%s (%03h): %08h with XI, XQ and YI busy, %08h with YQ alone", what,
                                                  address, value[BUSY], value[QUIET]));
  endtask

  // YQ's fit of epoch fit_epoch, read late in the epoch after it, once both
  // fit sequences are idle: the tap history word, DIVERGED_3, TAPS_3_i,
  // STATUS bits 3 and 7 and STORE_3. With YQ alone each fit must be
  // accepted, which keeps the reference run honest.
  task automatic check_fit(input int fit_epoch);
    logic [31:0] low [2];
    logic [31:0] high [2];
    logic [31:0] diverged [2];
    logic [31:0] value [2];
    logic [7:0] address;
    string what;

    check(busy.u_fit_control.sequence_state == busy.u_fit_control.SEQUENCE_IDLE
          && quiet.u_fit_control.sequence_state == quiet.u_fit_control.SEQUENCE_IDLE,
          $sformatf("fit sequences of epoch %0d not idle at c = %0d", fit_epoch + 1, CHECK_CYCLE));
    address = 8'(4 * (fit_epoch % 64) + YQ);
    what = $sformatf("YQ fit of epoch %0d, tap history word %0d", fit_epoch, address);
    compare_register(ADDRESS_TAP_HISTORY + 12'(2 * address), '1, {what, " low"}, low);
    record_read(fit_epoch, "history_low", '1, low);
    compare_register(ADDRESS_TAP_HISTORY + 12'(2 * address) + 12'd1, '1, {what, " high"}, high);
    record_read(fit_epoch, "history_high", '1, high);
    check(high[QUIET][31] === 1'b1, $sformatf("%s: not accepted with YQ alone (%08h%08h)", what, high[QUIET], low[QUIET]));
    what = $sformatf("YQ after its fit of epoch %0d", fit_epoch);
    compare_register(ADDRESS_DIVERGED, '1, {what, ", DIVERGED_3"}, diverged);
    record_read(fit_epoch, "diverged", '1, diverged);
    check(diverged[QUIET] === '0, $sformatf("%s: DIVERGED_3 %0d with YQ alone", what, diverged[QUIET]));
    for (int i = 0; i < TAPS; i++) begin
      compare_register(ADDRESS_TAPS + 12'(i), '1, $sformatf("%s, TAPS_3_%0d", what, i), value);
      record_read(fit_epoch, $sformatf("taps_%0d", i), '1, value);
    end
    compare_register(ADDRESS_STATUS, 32'h0000_0088, {what, ", STATUS acquired and committed valid"}, value);
    record_read(fit_epoch, "status", 32'h0000_0088, value);
    compare_register(ADDRESS_STORE, '1, {what, ", STORE_3"}, value);
    record_read(fit_epoch, "store", '1, value);
    $display("YQ fit of epoch %0d: tap history word %0d %08h%08h and DIVERGED_3 %0d with XI, XQ and YI busy, %08h%08h and %0d with YQ alone",
             fit_epoch, address, high[BUSY], low[BUSY], diverged[BUSY], high[QUIET], low[QUIET], diverged[QUIET]);
  endtask

  // YQ's reference outputs, which come from registers, compared at each
  // falling edge of clk
  int ref_cycles = 0;
  int ref_pairs = 0;
  int ref_mismatches = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      ref_cycles++;
      ref_pairs += int'(ref_valid[QUIET][YQ] === 1'b1);
      if (ref_valid[BUSY][YQ] !== ref_valid[QUIET][YQ]
          || (ref_valid[QUIET][YQ] === 1'b1
              && (ref_pair[BUSY][YQ] !== ref_pair[QUIET][YQ] || ref_data[BUSY][YQ] !== ref_data[QUIET][YQ]))) begin
        ref_mismatches++;
        if (ref_mismatches <= 8) begin
          check(1'b0, $sformatf("YQ references at epoch %0d c = %0d: valid %b pair %0d data %016h with XI, XQ and YI busy, %b %0d %016h with YQ alone",
                                busy.epoch_index, busy.epoch_cycle, ref_valid[BUSY][YQ], ref_pair[BUSY][YQ],
                                ref_data[BUSY][YQ], ref_valid[QUIET][YQ], ref_pair[QUIET][YQ], ref_data[QUIET][YQ]));
        end else begin
          errors++;
        end
      end
    end
  end

  // The case under test, seen in the busy estimator's fit control: a
  // load_done in a fetch slot while the next tributary waits for its fetch.
  // load_ready still reads 1 there, and no FETCH may leave in that cycle.
  int races = 0;
  int races_before_yq = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && busy.u_fit_control.load_done === 1'b1) begin
      $display("NOTE load_done of tributary %0d at epoch %0d c = %0d (c mod 128 = %0d)", busy.u_fit_control.load_trib,
               busy.u_fit_control.epoch_index, busy.u_fit_control.epoch_cycle, busy.u_fit_control.epoch_cycle[6:0]);
      if (busy.u_fit_control.epoch_cycle[6:0] == FETCH_SLOT
          && busy.u_fit_control.sequence_state == busy.u_fit_control.SEQUENCE_SLOT) begin
        races++;
        races_before_yq += int'(busy.u_fit_control.load_trib == 2'(YI));
        $display("NOTE fetch slot at the load_done of tributary %0d, fetch of tributary %0d pending, load_ready %b",
                 busy.u_fit_control.load_trib, busy.u_fit_control.fetch_trib, busy.u_fit_control.load_ready);
        check(busy.u_fit_control.fetch_request == 4'd0,
              $sformatf("FETCH of tributary %0d sent in the cycle of the load_done of tributary %0d (epoch %0d c = %0d)",
                        busy.u_fit_control.fetch_trib, busy.u_fit_control.load_trib, busy.u_fit_control.epoch_index,
                        busy.u_fit_control.epoch_cycle));
      end
    end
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
    traffic_reset();

    // Resets at their minimum lengths; the TAP stays in Test-Logic-Reset
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RST_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (TRST_CYCLES) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join

    // Traffic from the release of rst_n on, and the checks of each fit
    fork
      for (int cycle = 0; busy.epoch_index < 32'(EPOCHS); cycle++) begin
        traffic_drive(cycle);
        @(negedge clk);
      end
      for (int epoch = 1; epoch < EPOCHS; epoch++) begin
        while (busy.epoch_index != 32'(epoch) || busy.epoch_cycle != CHECK_CYCLE) begin
          @(negedge clk);
        end
        check_fit(epoch - 1);
      end
    join

    $display("YQ references compared over %0d cycles, %0d pairs with YQ alone, %0d cycles differ", ref_cycles,
             ref_pairs, ref_mismatches);
    check(ref_pairs >= 32 * (EPOCHS - 3), $sformatf("only %0d reference pairs with YQ alone", ref_pairs));
    $display("load_done in a fetch slot with a fetch pending: %0d times, %0d of them before the fetch of YQ", races,
             races_before_yq);
    check(races_before_yq > 0, "no load_done of YI fell in a fetch slot, so the case under test was not reached");
    if (oce_pkg::assertion_failures != 0) begin
      check(1'b0, $sformatf("%0d failed assertions in the design", oce_pkg::assertion_failures));
    end

    $fdisplay(model_file, "end %0d", edge_index);
    $fclose(model_file);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(EPOCHS * 5us);
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
