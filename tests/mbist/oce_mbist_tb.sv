// MBIST of all 22 macros of oce_top, started and read through the TAP and the top ports alone
module oce_mbist_tb;

  localparam realtime REG_CLK_HALF = 2ns;
  localparam realtime TCK_HALF = 10ns;

  localparam int RST_CYCLES = 16;
  localparam int REG_RST_CYCLES = 4;
  localparam int TRST_CYCLES = 2;

  localparam int MACROS = 22;
  localparam int STATUS_LENGTH = 1 + 9 * MACROS;
  localparam int RUN_CYCLES = 2700;
  localparam int POLL_LIMIT = 8;
  localparam int ACCESS_LIMIT = 400;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b0011;
  localparam logic [3:0] BIST_STATUS = 4'b0100;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [3:0] IDCODE_VERSION = 4'(`OCE_IDCODE_VERSION);
  localparam logic [31:0] IDCODE_VALUE = {IDCODE_VERSION, 28'hCE0_1F0F};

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

  // tck can be parked low (tck_run at 0), and the rising edge that ends a low
  // phase can be held back to a set time (tck_rise_at)
  logic tck_run = 1'b1;
  realtime tck_rise_at = 0ns;

  initial begin
    tck = 1'b0;
    #3.777ns;
    forever begin
      #TCK_HALF;
      if (tck) begin
        tck = 1'b0;
      end else begin
        wait (tck_run);
        if (tck_rise_at > $realtime) begin
          #(tck_rise_at - $realtime);
        end
        tck = 1'b1;
      end
    end
  end

  // clk edge count and the time of the last rising edge
  int clk_edges = 0;
  realtime clk_edge_time = 0ns;

  initial forever begin
    @(posedge clk);
    clk_edges++;
    clk_edge_time = $realtime;
  end

  // Macro m of BIST_STATUS: 5t + j in partition t (history, then the banks
  // of lanes 0 to 3), then the reference store and the tap history
  string partitions [4] = '{"u_part_xi", "u_part_xq", "u_part_yi", "u_part_yq"};
  string macro_path [MACROS];
  int    macro_depth [MACROS];

  initial begin
    for (int t = 0; t < 4; t++) begin
      macro_path[5 * t] = {partitions[t], ".u_history.u_history_ram.u_macro"};
      macro_depth[5 * t] = 64;
      for (int lane = 0; lane < 4; lane++) begin
        macro_path[5 * t + 1 + lane] = $sformatf("%s.g_lane[%0d].u_branch_stats.u_bank_ram.u_macro", partitions[t], lane);
        macro_depth[5 * t + 1 + lane] = 64;
      end
    end
    macro_path[20] = "u_ref_store.u_ram.u_macro";
    macro_depth[20] = 256;
    macro_path[21] = "u_tap_history.u_ram.u_macro";
    macro_depth[21] = 256;
  end

  int errors = 0;

  // The design's assertions are judged only once the core reset has acted,
  // because a disable on !rst_n does not hold them off while rst_n is unknown.
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b1);
    $asserton(0, dut);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Fault plusarg, as the macro models read it
  int expected_macro = -1;
  int expected_address = 0;

  // Pattern against the end of the path, * for any text
  function automatic bit path_matches(input string pattern, input string path);
    int p = 0;
    int t = 0;
    int star = -1;
    int resume = 0;
    pattern = {"*", pattern};
    while (t < path.len()) begin
      if (p < pattern.len() && pattern.getc(p) == "*") begin
        star = p;
        resume = t;
        p++;
      end else if (p < pattern.len() && pattern.getc(p) == path.getc(t)) begin
        p++;
        t++;
      end else if (star >= 0) begin
        p = star + 1;
        resume++;
        t = resume;
      end else begin
        return 1'b0;
      end
    end
    while (p < pattern.len() && pattern.getc(p) == "*") begin
      p++;
    end
    return p == pattern.len();
  endfunction

  task automatic read_fault();
    string text;
    string pattern;
    int colon;
    int position;
    int value;
    int named;
    if (!$value$plusargs("oce_fault=%s", text)) begin
      return;
    end
    colon = 0;
    while (colon < text.len() && text.getc(colon) != ":") begin
      colon++;
    end
    pattern = text.substr(0, colon - 1);
    if (colon == 0 || $sscanf(text.substr(colon + 1, text.len() - 1), "%d:%d:%d", expected_address, position,
                              value) != 3) begin
      check(1'b0, $sformatf("fault plusarg %s is not <path pattern>:<address>:<bit>:<value>", text));
      return;
    end
    named = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (path_matches(pattern, {"oce_mbist_tb.dut.", macro_path[m]})) begin
        expected_macro = m;
        named++;
      end
    end
    check(named == 1, $sformatf("fault pattern %s names %0d macros", pattern, named));
    check(expected_macro < 0 || expected_address < macro_depth[expected_macro],
          $sformatf("fault address %0d beyond the depth of macro %0d", expected_address, expected_macro));
    check(position >= 0 && position < 64, $sformatf("fault bit %0d", position));
    $display("fault: macro %0d (%s), address %0d, bit %0d stuck at %0d", expected_macro,
             expected_macro >= 0 ? macro_path[expected_macro] : "none", expected_address, position, value);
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
  task automatic tap_data(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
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

  // Register port host, for the STATUS summary bits
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output bit completed);
    int waited;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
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
  endtask

  // Macro watch through the hierarchy. The netlists keep no wrapper
  // hierarchy, so the assignments are built only with OCE_MBIST_WATCH, which
  // the abort runs set.
  wire [MACROS-1:0] watch_mode;
  wire [MACROS-1:0] watch_bist_read;
  wire [MACROS-1:0] watch_bist_write;
  wire [MACROS-1:0] watch_bist_data;
  wire [7:0]        watch_bist_address [MACROS];
  wire [MACROS-1:0] watch_read;
  wire [7:0]        watch_address [MACROS];
  wire [63:0]       watch_data [MACROS];
  wire [11:0]       watch_epoch_cycle;

`ifdef OCE_MBIST_WATCH
`define OCE_WATCH_REGFILE(m, wrapper) \
  assign watch_mode[m] = dut.wrapper.bist_mode; \
  assign watch_bist_read[m] = dut.wrapper.bist_read; \
  assign watch_bist_write[m] = dut.wrapper.bist_write; \
  assign watch_bist_data[m] = dut.wrapper.bist_data; \
  assign watch_bist_address[m] = 8'(dut.wrapper.bist_addr); \
  assign watch_read[m] = dut.wrapper.rd_en; \
  assign watch_address[m] = 8'(dut.wrapper.rd_addr); \
  assign watch_data[m] = dut.wrapper.rd_data;

`define OCE_WATCH_RAM(m, wrapper) \
  assign watch_mode[m] = dut.wrapper.bist_mode; \
  assign watch_bist_read[m] = dut.wrapper.bist_read; \
  assign watch_bist_write[m] = dut.wrapper.bist_write; \
  assign watch_bist_data[m] = dut.wrapper.bist_data; \
  assign watch_bist_address[m] = dut.wrapper.bist_addr; \
  assign watch_read[m] = dut.wrapper.en && !dut.wrapper.we; \
  assign watch_address[m] = dut.wrapper.addr; \
  assign watch_data[m] = dut.wrapper.rdata;

  `OCE_WATCH_REGFILE(0, u_part_xi.u_history.u_history_ram)
  `OCE_WATCH_REGFILE(1, u_part_xi.g_lane[0].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(2, u_part_xi.g_lane[1].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(3, u_part_xi.g_lane[2].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(4, u_part_xi.g_lane[3].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(5, u_part_xq.u_history.u_history_ram)
  `OCE_WATCH_REGFILE(6, u_part_xq.g_lane[0].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(7, u_part_xq.g_lane[1].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(8, u_part_xq.g_lane[2].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(9, u_part_xq.g_lane[3].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(10, u_part_yi.u_history.u_history_ram)
  `OCE_WATCH_REGFILE(11, u_part_yi.g_lane[0].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(12, u_part_yi.g_lane[1].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(13, u_part_yi.g_lane[2].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(14, u_part_yi.g_lane[3].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(15, u_part_yq.u_history.u_history_ram)
  `OCE_WATCH_REGFILE(16, u_part_yq.g_lane[0].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(17, u_part_yq.g_lane[1].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(18, u_part_yq.g_lane[2].u_branch_stats.u_bank_ram)
  `OCE_WATCH_REGFILE(19, u_part_yq.g_lane[3].u_branch_stats.u_bank_ram)
  `OCE_WATCH_RAM(20, u_ref_store.u_ram)
  `OCE_WATCH_RAM(21, u_tap_history.u_ram)
  assign watch_epoch_cycle = dut.u_part_xi.epoch_cycle;

`undef OCE_WATCH_REGFILE
`undef OCE_WATCH_RAM
`endif

  function automatic bit is_bank(input int m);
    return m < 20 && m % 5 != 0;
  endfunction

  function automatic int min_int(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Functional reads and collisions per macro. A collision is a cycle in
  // which the collar holds a read after bist_mode has handed the macro to the
  // functional side, and that side reads it, so the macro's next read data is
  // the functional word.
  bit watching = 1'b0;
  int functional_reads [MACROS];
  int functional_edge [MACROS];
  int functional_interval_low [MACROS];
  int functional_interval_high [MACROS];
  int functional_entry [MACROS];
  bit functional_entry_steps [MACROS];
  int inflight_read_edge [MACROS];
  int collision_edge [MACROS];
  int collision_entry [MACROS];
  int collision_address [MACROS];
  int collision_epoch_cycle [MACROS];
  logic collision_expected [MACROS];
  bit collision_pending [MACROS];
  bit collision_differs [MACROS];

  // Read map of bank 1, edges counted from the aimed start edge. Each read
  // keeps the addresses whose word differs from its background, without the
  // write just before it, because an abort on the read leaves that write in
  // flight too.
  bit mapping = 1'b0;
  int map_origin = 0;
  int read_offsets [$];
  logic [63:0] read_differs [$];
  logic [63:0] shadow;
  bit shadow_pending = 1'b0;
  int shadow_address;
  logic shadow_data;

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      functional_reads[m] = 0;
      functional_edge[m] = -1;
      functional_interval_low[m] = 1 << 30;
      functional_interval_high[m] = 0;
      functional_entry[m] = -1;
      functional_entry_steps[m] = 1'b1;
      inflight_read_edge[m] = -1;
      collision_edge[m] = -1;
      collision_pending[m] = 1'b0;
      collision_differs[m] = 1'b0;
    end
  end

  // Sampled at the negedge after each clk edge
  always @(negedge clk) begin
    if (watching) begin
      for (int m = 0; m < MACROS; m++) begin
        if (collision_pending[m]) begin
          collision_differs[m] = watch_data[m] !== {64{collision_expected[m]}};
          collision_pending[m] = 1'b0;
        end

        if (watch_read[m] === 1'b1) begin
          if (functional_edge[m] >= 0) begin
            functional_interval_low[m] = min_int(functional_interval_low[m], clk_edges - functional_edge[m]);
            functional_interval_high[m] = max_int(functional_interval_high[m], clk_edges - functional_edge[m]);
            functional_entry_steps[m] &= int'(watch_address[m]) == (functional_entry[m] + 1) % macro_depth[m];
          end
          functional_reads[m]++;
          functional_edge[m] = clk_edges;
          functional_entry[m] = watch_address[m];
        end

        if (watch_mode[m] === 1'b0 && watch_bist_read[m] === 1'b1) begin
          inflight_read_edge[m] = clk_edges;
          if (watch_read[m] === 1'b1) begin
            collision_edge[m] = clk_edges;
            collision_entry[m] = watch_address[m];
            collision_address[m] = watch_bist_address[m];
            collision_epoch_cycle[m] = watch_epoch_cycle;
            collision_expected[m] = watch_bist_data[m];
            collision_pending[m] = 1'b1;
          end
        end
      end

      if (mapping && watch_mode[1] === 1'b1) begin
        if (watch_bist_read[1] === 1'b1) begin
          read_offsets.push_back(clk_edges - map_origin);
          read_differs.push_back(watch_bist_data[1] ? ~shadow : shadow);
        end
        if (shadow_pending) begin
          shadow[shadow_address] = shadow_data;
        end
        shadow_pending = watch_bist_write[1] === 1'b1;
        shadow_address = watch_bist_address[1];
        shadow_data = watch_bist_data[1];
      end
    end
  end

  // Aborts (+abort=trst_running, trst_parked, tms or write). Each run is
  // started from 00 by a write of 11 in one update, and bist_mode is cleared
  // at the TAP a quarter clk cycle after the clk edge that comes a set number
  // of edges after the tck edge that leaves Update-DR. STATUS and BIST_STATUS
  // are then read on fault-free macros: done 0, fail 0 with no failing
  // address, abort 1.
  localparam logic [11:0] STATUS_ABORT_ONLY = 12'h400;

  // Operations after which a read crosses a turn of the March sequence: the
  // ends of up(r0,w1) and up(r1,w0), the entries of down(r0,w1) and
  // down(r1,w0) into the 64-word macros, and the turn into up(r0). The first
  // operation leaves the controller about ten edges after the update edge,
  // and the sweep covers ABORT_SWEEP edges either side of that.
  localparam int TURNS = 5;
  localparam int TURN_OPERATIONS [TURNS] = '{768, 1280, 1664, 2176, 2304};
  localparam int FIRST_OPERATION_EDGES = 10;
  localparam int ABORT_SWEEP = 3;

  string abort_means = "";
  int aborts_run = 0;
  int aborts_failed = 0;

  // A quarter period after clk edge edge_number, which must lie ahead
  function automatic realtime abort_time(input int edge_number);
    return clk_edge_time + (edge_number - clk_edges) * clk_period * 1ns + clk_period * 0.25ns;
  endfunction

  // One tck cycle whose rising edge comes at time when
  task automatic tap_step_at(input logic tms_value, input logic tdi_value, input realtime when);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    check(when >= $realtime + TCK_HALF, $sformatf("tck edge aimed at %0.3f ns leaves a low phase too short", when));
    tck_rise_at = when;
    @(posedge tck);
    tck_rise_at = 0ns;
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // trst_n at its minimum length with tck running, then Test-Logic-Reset
  // until the synchronizer has passed trst_n high
  task automatic tap_trst_running(input realtime when);
    logic unused;
    wait_until(when);
    trst_n = 1'b0;
    repeat (TRST_CYCLES) @(negedge tck);
    trst_n = 1'b1;
    repeat (3) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // trst_n with tck parked low from before its fall until after its release
  task automatic tap_trst_parked(input realtime when);
    logic unused;
    @(negedge tck);
    tck_run = 1'b0;
    tms = 1'b1;
    wait_until(when);
    trst_n = 1'b0;
    #100ns;
    trst_n = 1'b1;
    #100ns;
    tck_run = 1'b1;
    repeat (3) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Five tck cycles with tms high from Run-Test/Idle. BIST_CTRL clears at the
  // fourth edge, the first one taken in Test-Logic-Reset.
  task automatic tap_reset_tms(input realtime when);
    logic unused;
    wait_until(when - 7 * 2 * TCK_HALF);
    repeat (3) tap_step(1'b1, 1'b0, unused);
    tap_step_at(1'b1, 1'b0, when);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // A write of 00 to BIST_CTRL, which is selected, updated at the aimed edge
  task automatic tap_write_zero(input realtime when);
    logic unused;
    wait_until(when - 10 * 2 * TCK_HALF);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step_at(1'b0, 1'b0, when);
  endtask

  // bist_mode cleared at the TAP by the run's means at time when
  task automatic abort_at(input realtime when);
    case (abort_means)
      "trst_running": tap_trst_running(when);
      "trst_parked": tap_trst_parked(when);
      "tms": tap_reset_tms(when);
      "write": tap_write_zero(when);
      default: check(1'b0, $sformatf("abort means %s is not trst_running, trst_parked, tms or write", abort_means));
    endcase
  endtask

  // STATUS and BIST_STATUS 20 cycles after an abort, with the chain handed back
  task automatic read_abort_result(input string what, output logic [255:0] data, output bit clean);
    logic [31:0] register_value;
    bit read_done;
    logic unused;

    repeat (20) @(posedge clk);
    reg_read(ADDRESS_STATUS, register_value, read_done);
    check(read_done, $sformatf("%s: STATUS read did not complete", what));
    tap_instruction(BIST_STATUS);
    tap_data(STATUS_LENGTH, '0, data);
    tap_step(1'b0, 1'b0, unused);

    clean = register_value[11:0] === STATUS_ABORT_ONLY && data[STATUS_LENGTH-1:0] === '0;
    if (!clean) begin
      check(1'b0, $sformatf("%s: STATUS %08h, expected done 0, fail 0, abort 1 (%03h)", what, register_value,
                            STATUS_ABORT_ONLY));
      for (int m = 0; m < MACROS; m++) begin
        if (data[1 + 9 * m] !== 1'b0 || data[2 + 9 * m +: 8] !== 8'd0) begin
          check(1'b0, $sformatf("%s: BIST_STATUS macro %0d fail %b at address %0d", what, m, data[1 + 9 * m],
                                data[2 + 9 * m +: 8]));
        end
      end
    end else begin
      $display("%s: STATUS %08h, BIST_STATUS clean", what, register_value);
    end
  endtask

  task automatic abort_once(input int turn, input int delay);
    logic [255:0] data;
    bit clean;
    string what;

    what = $sformatf("abort by %s %0d edges after the update (turn %0d)", abort_means, delay, turn);
    tap_instruction(BIST_CTRL);
    tap_data(2, 256'b11, data);
    check(data[1:0] === 2'b00, $sformatf("%s: BIST_CTRL read back %b before the start", what, data[1:0]));
    abort_at(abort_time(clk_edges + delay));
    read_abort_result(what, data, clean);
    aborts_run++;
    aborts_failed += !clean;
  endtask

  // Merge-read aims. The epoch merge reads one entry of every bank each 64
  // cycles, also during a run, and each of these aborts puts the banks' last
  // read in flight onto such a read (a window). The merge's read edges and
  // entries come from the banks' read enables, the BIST reads from one whole
  // run (the read map), and the delay from the aimed edge to the last read
  // in flight from a calibration abort in up(r0), where the banks are read on
  // every edge. Among the starts that reach a window, we take one whose merge
  // entry holds a word other than the read's background, so that a collar
  // comparing the functional word would fail.
  // The history macros and the top's macros see no functional read while
  // the core is idle, so a functional read on one of them is an error.
  localparam int BANKS = 16;
  localparam logic [11:0] STATUS_DONE_ONLY = 12'h100;

  int start_lead;
  int merge_windows = 0;
  int abort_latency = 0;
  int merge_aborts_run = 0;
  int merge_aborts_failed = 0;
  int merge_windows_differing = 0;

  // A start of 11 from 00 that leaves Update-DR at time when
  task automatic tap_start_at(input realtime when, input string what);
    logic [1:0] read_back;
    logic unused;
    wait_until(when - 10 * 2 * TCK_HALF);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, read_back[0]);
    tap_step(1'b1, 1'b1, read_back[1]);
    tap_step(1'b1, 1'b0, unused);
    tap_step_at(1'b0, 1'b0, when);
    check(read_back === 2'b00, $sformatf("%s: BIST_CTRL read back %b before the start", what, read_back));
  endtask

  // Read map indices that meet a merge read in a run started after edge start
  function automatic void plan_windows(input int start, ref int windows [$]);
    windows.delete();
    foreach (read_offsets[i]) begin
      if ((start + read_offsets[i] - functional_edge[1]) % functional_interval_low[1] == 0) begin
        windows.push_back(i);
      end
    end
  endfunction

  // Merge entry at a later edge
  function automatic int merge_entry(input int edge_number);
    return (functional_entry[1] + (edge_number - functional_edge[1]) / functional_interval_low[1]) % macro_depth[1];
  endfunction

  // Banks read together, at one interval, entry after entry
  function automatic bit merge_reads_regular();
    bit regular = functional_reads[1] >= 2 && functional_interval_low[1] == functional_interval_high[1];
    for (int m = 0; m < MACROS; m++) begin
      if (is_bank(m) && (functional_edge[m] != functional_edge[1] || functional_reads[m] != functional_reads[1]
                         || functional_interval_high[m] != functional_interval_high[1]
                         || !functional_entry_steps[m])) begin
        regular = 1'b0;
      end
    end
    return regular;
  endfunction

  task automatic calibrate_merge_reads();
    logic [255:0] data;
    logic [31:0] register_value;
    bit read_done;
    bit clean;
    int start;
    int aim;
    int stretch_first;
    int stretch_length;
    int length;
    int per_phase [];
    string what;

    // Read map of a complete run
    what = "merge-read calibration run";
    tap_instruction(BIST_CTRL);
    start = clk_edges + start_lead;
    read_offsets.delete();
    read_differs.delete();
    shadow = 'x;
    shadow_pending = 1'b0;
    map_origin = start;
    mapping = 1'b1;
    tap_start_at(abort_time(start), what);
    repeat (RUN_CYCLES) @(posedge clk);
    mapping = 1'b0;
    reg_read(ADDRESS_STATUS, register_value, read_done);
    check(read_done && register_value[11:0] === STATUS_DONE_ONLY,
          $sformatf("%s: STATUS %08h, expected done 1, fail 0, abort 0 (%03h)", what, register_value,
                    STATUS_DONE_ONLY));
    tap_data(2, 256'b00, data);

    // Reads on consecutive edges, the longest stretch being up(r0)
    stretch_first = 0;
    stretch_length = 0;
    length = 0;
    foreach (read_offsets[i]) begin
      length = i > 0 && read_offsets[i] == read_offsets[i - 1] + 1 ? length + 1 : 1;
      if (length > stretch_length) begin
        stretch_length = length;
        stretch_first = read_offsets[i] - length + 1;
      end
    end

    // Windows of a run whose start puts the most bank reads on merge reads
    per_phase = new[functional_interval_low[1]];
    foreach (read_offsets[i]) begin
      per_phase[read_offsets[i] % functional_interval_low[1]]++;
    end
    merge_windows = 0;
    foreach (per_phase[phase]) begin
      merge_windows = max_int(merge_windows, per_phase[phase]);
    end
    $display("%s: %0d bank reads, up(r0) from start + %0d to + %0d, a merge read every %0d edges", what,
             read_offsets.size(), stretch_first, stretch_first + stretch_length - 1, functional_interval_low[1]);
    check(stretch_length > 1 && merge_windows > 0, $sformatf("%s: no stretch of bank reads to calibrate on", what));

    // Delay from the aimed edge to the last read in flight
    what = $sformatf("abort by %s in the merge-read calibration", abort_means);
    tap_instruction(BIST_CTRL);
    start = clk_edges + start_lead;
    aim = start + stretch_first;
    inflight_read_edge[1] = -1;
    tap_start_at(abort_time(start), what);
    abort_at(abort_time(aim));
    read_abort_result(what, data, clean);
    merge_aborts_run++;
    merge_aborts_failed += !clean;
    abort_latency = inflight_read_edge[1] - aim;
    check(inflight_read_edge[1] > aim && inflight_read_edge[1] < start + stretch_first + stretch_length,
          $sformatf("%s: no read of bank 1 in flight within up(r0) (last at edge %0d, aim %0d)", what,
                    inflight_read_edge[1], aim));
    $display("%s: last read in flight %0d edges after the aimed edge", what, abort_latency);
  endtask

  task automatic merge_abort(input int window);
    logic [255:0] data;
    bit clean;
    int windows [$];
    int first;
    int phase_start;
    int candidate;
    int start;
    int read;
    int target;
    int entry;
    int aim;
    bit differs_planned;
    bit reached;
    int differing;
    int failing;
    int fail_address;
    string what;

    what = $sformatf("abort by %s at merge-read window %0d", abort_means, window);
    tap_instruction(BIST_CTRL);

    // First start with every window, then the first with a differing merge entry
    first = clk_edges + start_lead;
    phase_start = -1;
    for (candidate = first; phase_start < 0 && candidate < first + functional_interval_low[1]; candidate++) begin
      plan_windows(candidate, windows);
      if (windows.size() == merge_windows) begin
        phase_start = candidate;
      end
    end
    if (phase_start < 0) begin
      check(1'b0, $sformatf("%s: no start edge gives the run %0d windows", what, merge_windows));
      return;
    end
    read = windows[window];
    start = phase_start;
    differs_planned = 1'b0;
    for (int step = 0; !differs_planned && step < macro_depth[1]; step++) begin
      candidate = phase_start + step * functional_interval_low[1];
      if (read_differs[read][merge_entry(candidate + read_offsets[read])] === 1'b1) begin
        start = candidate;
        differs_planned = 1'b1;
      end
    end
    target = start + read_offsets[read];
    entry = merge_entry(target);
    aim = target - abort_latency;
    for (int m = 0; m < MACROS; m++) begin
      collision_edge[m] = -1;
    end

    tap_start_at(abort_time(start), what);
    abort_at(abort_time(aim));
    read_abort_result(what, data, clean);
    merge_aborts_run++;
    merge_aborts_failed += !clean;

    // Windows reached as planned, and no bank failing
    reached = 1'b1;
    differing = 0;
    failing = 0;
    fail_address = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (is_bank(m)) begin
        reached &= collision_edge[m] == target;
        differing += collision_edge[m] == target && collision_differs[m];
        if (data[1 + 9 * m] !== 1'b0) begin
          failing++;
          fail_address = data[2 + 9 * m +: 8];
        end
      end
    end
    check(reached, $sformatf("%s: window at edge %0d not reached (bank 1 last read in flight at edge %0d)", what,
                             target, inflight_read_edge[1]));
    if (reached) begin
      $display("%s: edge %0d (start + %0d, epoch cycle %0d), merge entry %0d, BIST address %0d in flight, %s",
               what, target, target - start, collision_epoch_cycle[1], collision_entry[1], collision_address[1],
               $sformatf("word differs on %0d of %0d banks", differing, BANKS));
      check(collision_entry[1] == entry && differing == (differs_planned ? BANKS : 0),
            $sformatf("%s: planned entry %0d with a word that %s, found entry %0d", what, entry,
                      differs_planned ? "differs" : "matches", collision_entry[1]));
    end
    check(failing == 0, $sformatf("%s: %0d of %0d banks fail at address %0d", what, failing, BANKS, fail_address));
    merge_windows_differing += differing > 0;
  endtask

  task automatic run_merge_aborts();
`ifndef OCE_MBIST_WATCH
    check(1'b0, "merge-read aims need the macro watch, and the bench was built without OCE_MBIST_WATCH");
    return;
`endif
    start_lead = int'($ceil(20.0 * TCK_HALF / (clk_period * 1ns))) + 2;
    if (!merge_reads_regular()) begin
      check(1'b0, $sformatf("the merge's bank reads are irregular (%0d reads of bank 1, every %0d to %0d edges)",
                            functional_reads[1], functional_interval_low[1], functional_interval_high[1]));
      return;
    end
    calibrate_merge_reads();
    for (int window = 0; window < merge_windows; window++) begin
      merge_abort(window);
    end
    $display("merge-read aborts by %s: %0d windows and a calibration abort, %0d read a fail, %s, %0d met a %s",
             abort_means, merge_windows, merge_aborts_failed, "a failing address or a wrong STATUS",
             merge_windows_differing, "word that differs from the background");
    check(merge_aborts_run == merge_windows + 1, $sformatf("%0d merge-read aborts run", merge_aborts_run));
    check(merge_windows_differing > 0, "no merge-read window met a word that differs from the background");
    for (int m = 0; m < MACROS; m++) begin
      check(is_bank(m) || functional_reads[m] == 0,
            $sformatf("macro %0d read %0d times by the functional side, and no window is aimed at it", m,
                      functional_reads[m]));
    end
  endtask

  task automatic run_aborts();
    watching = 1'b1;
    for (int turn = 0; turn < TURNS; turn++) begin
      for (int offset = -ABORT_SWEEP; offset <= ABORT_SWEEP; offset++) begin
        abort_once(turn, TURN_OPERATIONS[turn] + FIRST_OPERATION_EDGES + offset);
      end
    end
    $display("aborts by %s: %0d run, %0d read a fail, a failing address or a wrong STATUS", abort_means, aborts_run,
             aborts_failed);
    check(aborts_run == TURNS * (2 * ABORT_SWEEP + 1), $sformatf("%0d aborts run", aborts_run));
    run_merge_aborts();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  logic [255:0] shifted;
  logic [31:0] idcode;
  logic [STATUS_LENGTH-1:0] status;
  logic [31:0] register_status;
  bit completed;
  bit fail;
  logic [7:0] fail_address;
  int polls;
  int failing;
  logic unused;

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
    {xi_smp_valid, xq_smp_valid, yi_smp_valid, yq_smp_valid} = '0;
    {xi_dec_valid, xq_dec_valid, yi_dec_valid, yq_dec_valid} = '0;
    {xi_smp_tag, xq_smp_tag, yi_smp_tag, yq_smp_tag} = '0;
    {xi_smp_data, xq_smp_data, yi_smp_data, yq_smp_data} = '0;
    {xi_dec_tag, xq_dec_tag, yi_dec_tag, yq_dec_tag} = '0;
    {xi_dec_symbols, xq_dec_symbols, yi_dec_symbols, yq_dec_symbols} = '0;
    {xi_dec_context, xq_dec_context, yi_dec_context, yq_dec_context} = '0;
    #0.001ns;
    read_fault();

    // Resets at their minimum lengths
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
    repeat (TRST_CYCLES) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // IDCODE and its version field
    tap_instruction(IDCODE);
    tap_data(32, '0, shifted);
    idcode = shifted[31:0];
    $display("IDCODE %08h, version %0d", idcode, idcode[31:28]);
    check(idcode[31:28] === IDCODE_VERSION, $sformatf("IDCODE version %0d, expected %0d", idcode[31:28], IDCODE_VERSION));
    check(idcode === IDCODE_VALUE, $sformatf("IDCODE %08h, expected %08h", idcode, IDCODE_VALUE));

    // At 833 ps the core leaves its reset before the cleared BIST_CTRL has
    // crossed to clk, and the four-state run then keeps the controller's
    // settled start unknown and loses the first start of 11 in one update.
    // The abort runs therefore reset the core again once the TAP is reset.
    if ($value$plusargs("abort=%s", abort_means)) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RST_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      repeat (RST_CYCLES) @(posedge clk);
      run_aborts();
      finish_run();
    end

    // bist_mode on, then start
    tap_instruction(BIST_CTRL);
    tap_data(2, 256'b01, shifted);
    tap_data(2, 256'b11, shifted);
    check(shifted[1:0] === 2'b01, $sformatf("BIST_CTRL read back %b before the start", shifted[1:0]));
    repeat (RUN_CYCLES) @(posedge clk);

    // Results, polled until done
    tap_instruction(BIST_STATUS);
    polls = 0;
    do begin
      tap_data(STATUS_LENGTH, '0, shifted);
      status = shifted[STATUS_LENGTH-1:0];
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    $display("BIST_STATUS after %0d reads: done %b", polls, status[0]);
    check(status[0] === 1'b1, "MBIST not done");
    check(!$isunknown(status), $sformatf("BIST_STATUS has unknown bits: %b", status));

    failing = 0;
    for (int m = 0; m < MACROS; m++) begin
      fail = status[1 + 9 * m];
      fail_address = status[2 + 9 * m +: 8];
      failing += fail;
      $display("MACRO %0d %s: %s%s", m, macro_path[m], fail ? "fail" : "pass",
               fail ? $sformatf(" at address %0d", fail_address) : "");
      if (m == expected_macro) begin
        check(fail, $sformatf("macro %0d passed with a fault at address %0d", m, expected_address));
        check(fail_address == 8'(expected_address),
              $sformatf("macro %0d first failing address %0d, fault at %0d", m, fail_address, expected_address));
      end else begin
        check(!fail, $sformatf("macro %0d failed at address %0d without a fault", m, fail_address));
      end
    end
    $display("macros failing: %0d of %0d", failing, MACROS);

    // STATUS register summary: bit 8 done, bit 9 any fail
    reg_read(ADDRESS_STATUS, register_status, completed);
    check(completed, "STATUS read did not complete");
    check(register_status[8] === 1'b1 && register_status[9] === (expected_macro >= 0),
          $sformatf("STATUS %08h: MBIST done %b, fail %b", register_status, register_status[8], register_status[9]));

    // bist_mode off
    tap_instruction(BIST_CTRL);
    tap_data(2, 256'b00, shifted);

    finish_run();
  end

  initial begin
    if ($test$plusargs("abort=")) begin
      #2ms;
    end else begin
      #100us;
    end
    $error("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
