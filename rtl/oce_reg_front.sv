// Register-port front end on the register-port clock tree: host handshake and the request towards the core
module oce_reg_front (
  input  logic        clk,
  input  logic        rst_n,

  // Host side
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  output logic        request,
  output logic        request_we,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_REQUEST,
    FRONT_ACKNOWLEDGED
  } front_t;

  logic   reg_req_q;
  logic   acknowledge_sync;
  front_t front_state;

  oce_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Port registers. The request word has no reset: the host holds it while
  // reg_req is high, and a reset of this side alone must not change it while
  // the core may still be copying it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req_q <= 1'b0;
    end else begin
      reg_req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_we <= reg_we;
    request_address <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // Four-phase handshakes with the host and with the core. A new request
  // starts only after the core has dropped the acknowledge of the last one,
  // which also covers a reset of this side in mid-transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (reg_req_q && !acknowledge_sync) begin
            front_state <= FRONT_REQUEST;
            request <= 1'b1;
          end
        end
        FRONT_REQUEST: begin
          if (acknowledge_sync) begin
            front_state <= FRONT_ACKNOWLEDGED;
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= acknowledge_data;
          end
        end
        default: begin
          if (!reg_req_q) begin
            front_state <= FRONT_IDLE;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
          end
        end
      endcase
    end
  end

endmodule
