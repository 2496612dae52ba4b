// Model of the kit's 256x64 single-port RAM; +oce_fault=<path pattern>:<address>:<bit>:<value> holds one bit stuck, the pattern (* for any text) matching the end of the instance path
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam int WIDTH = 64;
  localparam int ADDR_WIDTH = 8;

  logic [WIDTH-1:0] memory [2**ADDR_WIDTH];

  // Fault hook
  int fault_address = -1;
  logic [WIDTH-1:0] fault_mask = '0;
  logic [WIDTH-1:0] fault_value = '0;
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
    int colon;
    int address;
    logic [5:0] position;
    int value;

    if ($value$plusargs("oce_fault=%s", text)) begin
      colon = 0;
      while (colon < text.len() && text.getc(colon) != ":") begin
        colon++;
      end
      if (colon > 0 && path_matches(text.substr(0, colon - 1), instance_path)
          && $sscanf(text.substr(colon + 1, text.len() - 1), "%d:%d:%d", address, position, value) == 3) begin
        fault_address = address;
        fault_mask[position] = 1'b1;
        fault_value[position] = value != 0;
        $display("NOTE fault planted in %s at address %0d bit %0d value %0d", instance_path, address, position, value);
      end
    end
  end

  function automatic logic [WIDTH-1:0] faulty(input logic [WIDTH-1:0] word, input logic [ADDR_WIDTH-1:0] address);
    if (int'(address) == fault_address) begin
      return (word & ~fault_mask) | (fault_value & fault_mask);
    end
    return word;
  endfunction

  // A write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= faulty(wd_in, addr_in);
    end
    if (ce_in && !we_in) begin
      rd_out <= faulty(memory[addr_in], addr_in);
    end
  end

endmodule
