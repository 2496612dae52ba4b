// Decision-in to statistics-written latency of oce_part, read at the lanes' bank write ports
module oce_latency_tb;

  localparam int DECISIONS = 200;
  localparam int SPACING = 40;
  localparam int DELAY = 12;
  localparam int SEARCH = 40;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [5:0]  smp_tag;
  logic [31:0] smp_data;
  logic        dec_valid;
  logic [5:0]  dec_tag;
  logic [7:0]  dec_symbols;
  logic [11:0] dec_context;
  logic        ref_valid;
  logic [4:0]  ref_pair;
  logic [63:0] ref_data;
  logic        epoch_start;
  logic        fit_up_valid;
  logic        fit_up_last;
  logic [15:0] fit_up_data;
  logic [4:0]  bist_fail;
  logic [29:0] bist_fail_addr;
  logic [7:0]  scan_out;

  oce_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_tag(smp_tag),
    .smp_data(smp_data),
    .dec_valid(dec_valid),
    .dec_tag(dec_tag),
    .dec_symbols(dec_symbols),
    .dec_context(dec_context),
    .ref_valid(ref_valid),
    .ref_pair(ref_pair),
    .ref_data(ref_data),
    .epoch_start(epoch_start),
    .fit_up_valid(fit_up_valid),
    .fit_up_last(fit_up_last),
    .fit_up_data(fit_up_data),
    .fit_dn_valid(1'b0),
    .fit_dn_last(1'b0),
    .fit_dn_data(16'd0),
    .bist_mode(1'b0),
    .bist_cmd_valid(1'b0),
    .bist_cmd_write(1'b0),
    .bist_cmd_addr(8'd0),
    .bist_cmd_data(1'b0),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.471;
      clk = 1'b1;
      #0.472;
      clk = 1'b0;
    end
  end

  int edge_index = -1;
  int epoch_edge = -1;

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
  end

  // Decisions waiting for their bank writes, one queue per lane
  int          pending_edge [4][$];
  logic [5:0]  pending_branch [4][$];
  int          measured;
  int          longest;
  int          shortest;
  int          missing;

  // Bank write ports. Here edge_index still holds the edge before this one,
  // whose cycle is the d4 cycle that the write closes; the merge slot writes
  // (d4 at epoch cycle 63 mod 64) are not decision updates.
  for (genvar lane = 0; lane < 4; lane++) begin : g_watch
    always @(posedge clk) begin
      if (dut.g_lane[lane].u_branch_stats.u_bank_ram.wr_en === 1'b1 && epoch_edge >= 0
          && ((edge_index - epoch_edge) % 64) != 63 && pending_edge[lane].size() > 0) begin
        if (dut.g_lane[lane].u_branch_stats.u_bank_ram.wr_addr === pending_branch[lane][0]) begin
          int latency;
          latency = edge_index + 1 - pending_edge[lane][0];
          $display("LATENCY lane %0d decision edge %0d write edge %0d cycles %0d", lane,
                   pending_edge[lane][0], edge_index + 1, latency);
          measured++;
          longest = latency > longest ? latency : longest;
          shortest = latency < shortest ? latency : shortest;
          void'(pending_edge[lane].pop_front());
          void'(pending_branch[lane].pop_front());
        end
      end
      if (pending_edge[lane].size() > 0 && edge_index - pending_edge[lane][0] > SEARCH) begin
        $display("MISSING lane %0d decision edge %0d branch %0d", lane, pending_edge[lane][0],
                 pending_branch[lane][0]);
        missing++;
        void'(pending_edge[lane].pop_front());
        void'(pending_branch[lane].pop_front());
      end
    end
  end

  // Drive for the next edge, at the falling edge
  task automatic next_edge();
    @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    logic [31:0] random;
    logic [19:0] symbols;
    int decision_edge;

    measured = 0;
    longest = 0;
    shortest = 1 << 30;
    missing = 0;
    random = 32'h1357_9BDF;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_tag = '0;
    smp_data = '0;
    dec_valid = 1'b0;
    dec_tag = '0;
    dec_symbols = '0;
    dec_context = '0;
    epoch_start = 1'b0;

    repeat (20) next_edge();
    rst_n = 1'b1;
    repeat (20) next_edge();

    // One epoch start; sampled at the next edge, which becomes epoch cycle 0
    epoch_start = 1'b1;
    next_edge();
    epoch_start = 1'b0;
    epoch_edge = edge_index;

    for (int i = 0; i < DECISIONS; i++) begin
      repeat (SPACING - DELAY) next_edge();

      // Sample beat
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      smp_valid = 1'b1;
      smp_tag = 6'(i);
      smp_data = random;
      next_edge();
      smp_valid = 1'b0;
      repeat (DELAY - 1) next_edge();

      // Decision beat, sampled at the next edge
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      symbols = random[19:0];
      dec_valid = 1'b1;
      dec_tag = 6'(i);
      {dec_symbols, dec_context} = symbols;
      decision_edge = edge_index + 1;

      // A decision whose d4 cycle is a merge slot updates no bank
      for (int lane = 0; lane < 4 && (decision_edge + 4 - epoch_edge) % 64 != 63; lane++) begin
        pending_edge[lane].push_back(decision_edge);
        pending_branch[lane].push_back({symbols[2 * (4 + lane) +: 2], symbols[2 * (5 + lane) +: 2],
                                        symbols[2 * (6 + lane) +: 2]});
      end
      next_edge();
      dec_valid = 1'b0;
    end

    repeat (SEARCH + 10) next_edge();
    $display("SUMMARY measured %0d missing %0d shortest %0d longest %0d", measured, missing, shortest, longest);
    $finish;
  end

endmodule
