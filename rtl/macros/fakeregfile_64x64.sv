// Model of the kit's 64x64 register file; +oce_fault=<instance path suffix>:<address>:<bit>:<value> holds one bit stuck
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
      if (colon > 0 && colon <= instance_path.len()
          && instance_path.substr(instance_path.len() - colon, instance_path.len() - 1) == text.substr(0, colon - 1)
          && $sscanf(text.substr(colon + 1, text.len() - 1), "%d:%d:%d", address, position, value) == 3) begin
        fault_address = address;
        fault_mask[position] = 1'b1;
        fault_value[position] = value != 0;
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
