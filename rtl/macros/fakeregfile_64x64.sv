// Model of the kit's 64x64 register file; +oce_fault=<path pattern>:<address>:<bit>:<value> holds one bit stuck, the pattern (* for any text) matching the end of the instance path
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int WIDTH = 64;
  localparam int ADDR_WIDTH = 6;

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

  // Write port, bitwise mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= faulty((wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in), waddr_in);
    end
  end

  // Registered read, old word on a write to the same address
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= faulty(memory[raddr_in], raddr_in);
    end
  end

endmodule
