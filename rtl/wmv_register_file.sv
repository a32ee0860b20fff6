// Configuration and status registers, and the clk side of the register port.
module wmv_register_file #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // port crossing
  input  logic        request_sync,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [31:0] access_data,
  output logic        ack_level,
  output logic [31:0] read_data,

  // configuration
  output logic        check_sign,
  output logic [5:0]  check_enable,
  output logic [31:0] area_min,
  output logic [31:0] area_max,
  output logic [29:0] tolerance,
  output logic        seed_write,
  output logic [15:0] seed_value,
  output logic        limit_write,
  output logic [23:0] limit_value,
  output logic        freeze_clear,
  output logic        log_rearm,

  // status
  input  logic        freeze,
  input  logic        current_tag,
  input  logic        log_full,
  input  logic [5:0]  log_kind,
  input  logic [1:0]  log_lane,
  input  logic [15:0] log_tile,
  input  logic [7:0]  log_position,
  input  logic [15:0] sampler_state,
  input  logic [23:0] current_record_faults,
  input  logic [23:0] current_pixel_faults,
  input  logic [23:0] current_pixel_checks,
  input  logic [23:0] previous_record_faults,
  input  logic [23:0] previous_pixel_faults,
  input  logic [23:0] previous_pixel_checks
);

  // ADDRESSES
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_AREA_MIN = 6'h02;
  localparam logic [5:0] ADDRESS_AREA_MAX = 6'h03;
  localparam logic [5:0] ADDRESS_TOLERANCE = 6'h04;
  localparam logic [5:0] ADDRESS_SEED = 6'h05;
  localparam logic [5:0] ADDRESS_FREEZE_LIMIT = 6'h06;
  localparam logic [5:0] ADDRESS_COMMAND = 6'h07;
  localparam logic [5:0] ADDRESS_STATUS = 6'h08;
  localparam logic [5:0] ADDRESS_LOG_KIND = 6'h09;
  localparam logic [5:0] ADDRESS_LOG_WHERE = 6'h0A;
  localparam logic [5:0] ADDRESS_SAMPLER = 6'h0B;
  localparam logic [5:0] ADDRESS_CURRENT_RECORD_FAULTS = 6'h10;
  localparam logic [5:0] ADDRESS_CURRENT_PIXEL_FAULTS = 6'h11;
  localparam logic [5:0] ADDRESS_CURRENT_PIXEL_CHECKS = 6'h12;
  localparam logic [5:0] ADDRESS_PREVIOUS_RECORD_FAULTS = 6'h14;
  localparam logic [5:0] ADDRESS_PREVIOUS_PIXEL_FAULTS = 6'h15;
  localparam logic [5:0] ADDRESS_PREVIOUS_PIXEL_CHECKS = 6'h16;

  localparam logic [31:0] IDENTITY = 32'h574D5600 | 32'(LANES);

  logic        access;
  logic        write_strobe;
  logic        read_strobe;
  logic        control_write;
  logic        area_min_write;
  logic        area_max_write;
  logic        tolerance_write;
  logic        command_write;
  logic        control_clk;
  logic        area_min_clk;
  logic        area_max_clk;
  logic        tolerance_clk;
  logic        seed_clk;
  logic        limit_clk;
  logic        read_clk;
  logic [15:0] seed;
  logic [23:0] freeze_limit;
  logic [31:0] read_value;

  // HANDSHAKE
  // ack_level doubles as the state: low is IDLE, high is ACKED.
  assign access = request_sync & ~ack_level & ~rst;

  always_ff @(posedge clk) begin
    if (rst)
      ack_level <= 1'b0;
    else if (access)
      ack_level <= 1'b1;
    else if (~request_sync)
      ack_level <= 1'b0;
  end

  // WRITE DECODE
  assign write_strobe = access & access_write;
  assign read_strobe = access & ~access_write;

  assign control_write = write_strobe & (access_address == ADDRESS_CONTROL);
  assign area_min_write = write_strobe & (access_address == ADDRESS_AREA_MIN);
  assign area_max_write = write_strobe & (access_address == ADDRESS_AREA_MAX);
  assign tolerance_write = write_strobe & (access_address == ADDRESS_TOLERANCE);
  assign seed_write = write_strobe & (access_address == ADDRESS_SEED);
  assign limit_write = write_strobe & (access_address == ADDRESS_FREEZE_LIMIT);
  assign command_write = write_strobe & (access_address == ADDRESS_COMMAND);

  assign seed_value = access_data[15:0];
  assign limit_value = access_data[23:0];
  assign freeze_clear = command_write & access_data[0];
  assign log_rearm = command_write & access_data[1];

  // CONTROL
  wmv_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_write | rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      check_sign <= 1'b0;
      check_enable <= 6'b111111;
    end else begin
      check_sign <= access_data[0];
      check_enable <= access_data[6:1];
    end
  end

  // AREA WINDOW
  wmv_clock_gate u_area_min_gate (
    .clk(clk),
    .enable(area_min_write | rst),
    .test_enable(scan_en),
    .gated_clk(area_min_clk)
  );

  always_ff @(posedge area_min_clk) begin
    if (rst)
      area_min <= 32'h80000000;
    else
      area_min <= access_data;
  end

  wmv_clock_gate u_area_max_gate (
    .clk(clk),
    .enable(area_max_write | rst),
    .test_enable(scan_en),
    .gated_clk(area_max_clk)
  );

  always_ff @(posedge area_max_clk) begin
    if (rst)
      area_max <= 32'h7FFFFFFF;
    else
      area_max <= access_data;
  end

  // TOLERANCE
  wmv_clock_gate u_tolerance_gate (
    .clk(clk),
    .enable(tolerance_write | rst),
    .test_enable(scan_en),
    .gated_clk(tolerance_clk)
  );

  always_ff @(posedge tolerance_clk) begin
    if (rst)
      tolerance <= 30'd0;
    else
      tolerance <= access_data[29:0];
  end

  // SEED
  wmv_clock_gate u_seed_gate (
    .clk(clk),
    .enable(seed_write | rst),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (rst)
      seed <= 16'hACE1;
    else
      seed <= access_data[15:0];
  end

  // FREEZE LIMIT
  wmv_clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_write | rst),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (rst)
      freeze_limit <= 24'd1;
    else
      freeze_limit <= access_data[23:0];
  end

  // READ SELECT
  always_comb begin
    case (access_address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_CONTROL: read_value = {25'd0, check_enable, check_sign};
      ADDRESS_AREA_MIN: read_value = area_min;
      ADDRESS_AREA_MAX: read_value = area_max;
      ADDRESS_TOLERANCE: read_value = {2'd0, tolerance};
      ADDRESS_SEED: read_value = {16'd0, seed};
      ADDRESS_FREEZE_LIMIT: read_value = {8'd0, freeze_limit};
      ADDRESS_STATUS: read_value = {29'd0, current_tag, log_full, freeze};
      ADDRESS_LOG_KIND: read_value = {log_full, 21'd0, log_lane, 2'd0, log_kind};
      ADDRESS_LOG_WHERE: read_value = {8'd0, log_position, log_tile};
      ADDRESS_SAMPLER: read_value = {16'd0, sampler_state};
      ADDRESS_CURRENT_RECORD_FAULTS: read_value = {8'd0, current_record_faults};
      ADDRESS_CURRENT_PIXEL_FAULTS: read_value = {8'd0, current_pixel_faults};
      ADDRESS_CURRENT_PIXEL_CHECKS: read_value = {8'd0, current_pixel_checks};
      ADDRESS_PREVIOUS_RECORD_FAULTS: read_value = {8'd0, previous_record_faults};
      ADDRESS_PREVIOUS_PIXEL_FAULTS: read_value = {8'd0, previous_pixel_faults};
      ADDRESS_PREVIOUS_PIXEL_CHECKS: read_value = {8'd0, previous_pixel_checks};
      default: read_value = 32'd0;
    endcase
  end

  // READ HOLD
  wmv_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_strobe),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
