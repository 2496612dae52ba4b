// Planted defects for the pattern benches. plant_defects.py puts one oce_defect on every drawn pin
// of a netlist copy. Each is transparent unless +oce_defect=<site>:<kind>[:<path pattern>] names
// its site (and, inside the shared partition module, a pattern that matches the end of its own
// instance path). Kinds: sa0, sa1, str (slow-to-rise), stf (slow-to-fall).

// Strobes that a bench drives around each rising edge of clk
package oce_defect_strobe;
  event sample;
  event update;
  bit driven;
endpackage

module oce_defect #(
  parameter int SITE = 0
) (
  input  logic clk,
  input  logic in,
  output logic out
);

  localparam int NONE = 0;
  localparam int STUCK_0 = 1;
  localparam int STUCK_1 = 2;
  localparam int SLOW_RISE = 3;
  localparam int SLOW_FALL = 4;

  int kind = NONE;
  logic held;
  logic prev;
  string instance_path = $sformatf("%m");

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

  initial begin
    string text;
    string fields [$];
    int start;
    int site;
    if ($value$plusargs("oce_defect=%s", text)) begin
      start = 0;
      for (int position = 0; position <= text.len(); position++) begin
        if (position == text.len() || text.getc(position) == ":") begin
          fields.push_back(text.substr(start, position - 1));
          start = position + 1;
        end
      end
      if (fields.size() >= 2 && $sscanf(fields[0], "%d", site) == 1 && site == SITE
          && (fields.size() < 3 || path_matches(fields[2], instance_path))) begin
        case (fields[1])
          "sa0": kind = STUCK_0;
          "sa1": kind = STUCK_1;
          "str": kind = SLOW_RISE;
          "stf": kind = SLOW_FALL;
          default: $error("DEFECT %s: unknown kind %s", text, fields[1]);
        endcase
        // Until the first update the old value lets every change through
        prev = kind == SLOW_FALL ? 1'b0 : 1'b1;
        held = prev;
        // The confirmation waits 1 ns: in the simulator's batch rows a line printed at time 0 was
        // sometimes lost, which left a defect that failed its pattern without a verdict.
        if (kind != NONE) begin
          #1;
          $display("DEFECT PLANTED site %0d %s at %s", SITE, fields[1], instance_path);
        end
      end
    end
  end

  always @(oce_defect_strobe::sample) if (kind >= SLOW_RISE) held = in;
  always @(oce_defect_strobe::update) if (kind >= SLOW_RISE) prev = held;

  // A bench without strobes: the value after the falling edge stands for the one before the next
  // rising edge, and the nonblocking update lands after every flop has taken that edge.
  always @(negedge clk) if (kind >= SLOW_RISE && !oce_defect_strobe::driven) held = in;
  always @(posedge clk) if (kind >= SLOW_RISE && !oce_defect_strobe::driven) prev <= held;

  always_comb begin
    case (kind)
      STUCK_0: out = 1'b0;
      STUCK_1: out = 1'b1;
      SLOW_RISE: out = in & prev;
      SLOW_FALL: out = in | prev;
      default: out = in;
    endcase
  end

endmodule
