// Serial pattern bench: a STIL program's tester cycles, played into the netlist
module oce_pattern_serial_tb;

  `include "oce_pattern_serial.svh"

  localparam int TABLES = 8;
  localparam int REPORTED = 20;

  // Waveform tables, in ps from the start of the cycle (-1 where a table has none)
  string table_name [TABLES];
  int table_period [TABLES];
  int table_drive [TABLES];
  int table_strobe [TABLES];
  int table_rise [TABLES];
  int table_fall [TABLES];
  int tables = 0;

  int cycle = 0;
  int compares = 0;
  int mismatches = 0;
  int loads = 0;
  int captures = 0;
  int carrier_checks = 0;
  int carrier_failures = 0;
  bit count_all;
  bit stopped = 1'b0;
  string label = "-";
  string procedure = "-";

  logic [31:0] idcode_expected;
  bit idcode_given;
  logic [31:0] idcode_read;
  int idcode_bits = 0;

  logic [INPUTS-1:0] drive_bits;
  logic [INPUTS-1:0] pulse_bits;
  logic [OUTPUTS-1:0] expect_bits;

  int errors = 0;

  task automatic error(input string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  function automatic string where_now();
    return $sformatf("cycle %0d (%s, %s)", cycle, label, procedure);
  endfunction

  // Strobe: X in the expected word is a wildcard of ==?
  task automatic strobe();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (expect_bits[OUTPUTS-1-index] !== 1'bx) compares++;
    end
    if (TDO_INDEX >= 0 && expect_bits[OUTPUTS-1-TDO_INDEX] !== 1'bx && idcode_bits < 32) begin
      idcode_read[idcode_bits] = observed[OUTPUTS-1-TDO_INDEX];
      idcode_bits++;
    end
    if ((observed ==? expect_bits) !== 1'b1) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        logic expected;
        logic got;
        expected = expect_bits[OUTPUTS-1-index];
        got = observed[OUTPUTS-1-index];
        if (expected !== 1'bx && got !== expected) begin
          mismatches++;
          if (mismatches <= REPORTED) begin
            $display("MISMATCH %s %s: expected %b, got %b", where_now(), OUTPUT_NAMES[index], expected, got);
          end
        end
      end
      if (!count_all) stopped = 1'b1;
    end
  endtask

  task automatic check_carriers(input string when);
    carrier_checks++;
    for (int index = 0; index < CARRIERS; index++) begin
      if (carrier_pins[index] !== carrier_values[index]) begin
        carrier_failures++;
        if (carrier_failures <= REPORTED) begin
          $display("CONSTRAINT %s %s: %s is %b, must be %b", when, label, CARRIER_NAMES[index], carrier_pins[index],
                   carrier_values[index]);
        end
        if (!count_all) stopped = 1'b1;
      end
    end
  endtask

  // One tester cycle. Events that fall at one time run as drive, strobe, rise, fall.
  task automatic run_cycle(input int wave, input string inputs, input string outputs);
    int times [4];
    int done [4];
    int now;
    if (wave < 0 || wave >= tables) begin
      error($sformatf("%s: waveform table %0d is not defined", where_now(), wave));
      stopped = 1'b1;
      return;
    end
    if (inputs.len() != INPUTS || outputs.len() != OUTPUTS) begin
      error($sformatf("%s: %0d inputs and %0d outputs, the include has %0d and %0d", where_now(), inputs.len(),
                      outputs.len(), INPUTS, OUTPUTS));
      stopped = 1'b1;
      return;
    end
    pulse_bits = '0;
    for (int index = 0; index < PULSE_COUNT; index++) begin
      if (inputs.getc(PULSE_INPUTS[index]) == "P") begin
        inputs.putc(PULSE_INPUTS[index], "0");
        pulse_bits[INPUTS-1-PULSE_INPUTS[index]] = 1'b1;
      end
    end
    if ($sscanf(inputs, "%b", drive_bits) != 1 || $sscanf(outputs, "%b", expect_bits) != 1) begin
      error($sformatf("%s: unreadable vector %s %s", where_now(), inputs, outputs));
      stopped = 1'b1;
      return;
    end
    if (pulse_bits != '0 && table_rise[wave] < 0) begin
      error($sformatf("%s: a pulse in table %s, which has no pulse", where_now(), table_name[wave]));
      stopped = 1'b1;
      return;
    end

    times = '{table_drive[wave], table_strobe[wave], table_rise[wave], table_fall[wave]};
    done = '{0, 0, 0, 0};
    now = 0;
    for (int step = 0; step < 4; step++) begin
      int next = -1;
      for (int event_index = 0; event_index < 4; event_index++) begin
        if (!done[event_index] && times[event_index] >= 0 && (next < 0 || times[event_index] < times[next])) begin
          next = event_index;
        end
      end
      if (next < 0) break;
      done[next] = 1;
      #((times[next] - now) * 1ps);
      now = times[next];
      case (next)
        0: applied = drive_bits;
        1: strobe();
        2: applied = applied | pulse_bits;
        3: applied = applied & ~pulse_bits;
      endcase
    end
    #((table_period[wave] - now) * 1ps);
    cycle++;
  endtask

  int vectors;
  string path;
  string word;
  string text;
  string inputs;
  string outputs;
  int number;
  int wave;
  int ended = -1;

  initial begin
    applied = '0;
    count_all = $test$plusargs("count_all");
    idcode_given = $value$plusargs("idcode=%h", idcode_expected);
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("BENCH FAIL: no +vectors=<file>");
      $finish;
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $error("BENCH FAIL: cannot open %s", path);
      $finish;
    end

    while (!stopped && $fscanf(vectors, "%s", word) == 1) begin
      case (word)
        "v": begin
          if ($fscanf(vectors, "%d %s %s", wave, inputs, outputs) != 3) begin
            error($sformatf("%s: unreadable vector line", where_now()));
            stopped = 1'b1;
          end else begin
            run_cycle(wave, inputs, outputs);
          end
        end
        "mark": begin
          void'($fscanf(vectors, "%s %s", word, text));
          if (word == "label") begin
            label = text;
          end else if (word == "begin") begin
            procedure = text;
            // The capture starts where the load left the flops
            if (text == "capture") check_carriers("after the load of");
          end else if (word == "end") begin
            if (text == "capture") begin
              check_carriers("after the capture of");
              captures++;
            end
            if (text == "load_unload") loads++;
            procedure = "-";
          end
        end
        "wft": begin
          void'($fscanf(vectors, "%d %s", number, text));
          if (number != tables || number >= TABLES) begin
            error($sformatf("waveform table %0d out of order", number));
            stopped = 1'b1;
          end else begin
            table_name[number] = text;
            void'($fscanf(vectors, "%d %d %d %d %d", table_period[number], table_drive[number], table_strobe[number],
                          table_rise[number], table_fall[number]));
            $display("table %0d %s: period %0d ps, drive %0d, strobe %0d, pulse %0d to %0d", number, text,
                     table_period[number], table_drive[number], table_strobe[number], table_rise[number],
                     table_fall[number]);
            tables++;
          end
        end
        "signature": begin
          void'($fscanf(vectors, "%s", text));
          if (text != SIGNATURE) begin
            error($sformatf("vector file of signals %s, include of %s", text, SIGNATURE));
            stopped = 1'b1;
          end
        end
        "inputs", "outputs": begin
          void'($fscanf(vectors, "%d", number));
          if (number != (word == "inputs" ? INPUTS : OUTPUTS)) begin
            error($sformatf("vector file has %0d %s, the include %0d", number, word, word == "inputs" ? INPUTS : OUTPUTS));
            stopped = 1'b1;
          end
        end
        "input", "output": void'($fgets(text, vectors));
        "end": void'($fscanf(vectors, "%d", ended));
        default: begin
          error($sformatf("unparsed word %s in %s", word, path));
          stopped = 1'b1;
        end
      endcase
    end
    $fclose(vectors);

    if (!stopped && ended != cycle) begin
      error($sformatf("%s ends after %0d cycles without its end line (end %0d)", path, cycle, ended));
    end
    if (idcode_given) begin
      if (idcode_bits != 32) begin
        error($sformatf("IDCODE: %0d bits of tdo strobed, not 32", idcode_bits));
      end else if (idcode_read !== idcode_expected) begin
        error($sformatf("IDCODE 0x%08h read on tdo, expected 0x%08h", idcode_read, idcode_expected));
      end else begin
        $display("IDCODE 0x%08h read on tdo, 32 bits strobed", idcode_read);
      end
    end else if (idcode_bits != 0) begin
      $display("IDCODE 0x%08h read on tdo, %0d bits strobed, no +idcode to compare", idcode_read, idcode_bits);
    end
    if (tables == 0 || cycle == 0) error($sformatf("%s holds no vectors", path));
    if (CARRIERS > 0 && carrier_checks == 0) error("no carrier was checked: the program has no capture");

    $display("cycles %0d, loads %0d, captures %0d, strobes compared %0d, mismatches %0d%s", cycle, loads, captures,
             compares, mismatches, stopped ? " (stopped at the first failure)" : "");
    $display("constrained pins %0d, checked %0d times, failures %0d", CARRIERS, carrier_checks, carrier_failures);
    if (errors == 0 && mismatches == 0 && carrier_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d mismatches, %0d constraint failures, %0d errors", mismatches, carrier_failures, errors);
    end
    $finish;
  end

endmodule
