// The cfg_clk side of the register port and the two handshake synchronizers.
module wmv_register_port (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk side
  output logic        request_sync,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [31:0] access_data,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DRAIN
  } port_state_t;

  port_state_t state;
  logic        request_level;
  logic        ack_sync;
  logic        capture;
  logic        respond;
  logic        hold_clk;
  logic        response_clk;

  // SYNCHRONIZERS
  wmv_sync u_request_sync (
    .clk(clk),
    .data_in(request_level),
    .data_out(request_sync)
  );

  wmv_sync u_ack_sync (
    .clk(cfg_clk),
    .data_in(ack_level),
    .data_out(ack_sync)
  );

  // HANDSHAKE
  assign capture = (state == IDLE) & reg_req & ~ack_sync & ~cfg_rst;
  assign respond = (state == WAIT) & ack_sync & ~cfg_rst;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= respond;
      case (state)
        IDLE: begin
          if (capture) begin
            request_level <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (respond) begin
            request_level <= 1'b0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (~ack_sync)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // REQUEST HOLD
  // Address, data and direction stay still while the request level is up, so the clk side
  // reads them under request_sync.
  wmv_clock_gate u_hold_gate (
    .clk(cfg_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= reg_write;
    access_address <= reg_addr;
    access_data <= reg_wdata;
  end

  // RESPONSE
  wmv_clock_gate u_response_gate (
    .clk(cfg_clk),
    .enable(respond | cfg_rst),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (cfg_rst | access_write)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= read_data;
  end

endmodule
