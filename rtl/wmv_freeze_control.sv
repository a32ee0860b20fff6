// Frame fault counts, first-fault log, and the freeze and fault outputs.
module wmv_freeze_control #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // record event
  input  logic                 record_event_valid,
  input  logic                 record_event_tag,
  input  logic                 record_event_frame_start,
  input  logic [3:0]           record_event_mask,
  input  logic [15:0]          record_event_tile,

  // lane events
  input  logic [LANES-1:0]     lane_event_valid,
  input  logic [LANES-1:0]     lane_event_tag,
  input  logic [16*LANES-1:0]  lane_event_tile,
  input  logic [8*LANES-1:0]   lane_event_position,
  input  logic [2*LANES-1:0]   lane_event_mask,

  // configuration
  input  logic [5:0]           check_enable,
  input  logic                 limit_write,
  input  logic [23:0]          limit_value,
  input  logic                 freeze_clear,
  input  logic                 log_rearm,

  // outputs
  output logic                 freeze,
  output logic                 fault,

  // status
  output logic                 current_tag,
  output logic                 log_full,
  output logic [5:0]           log_kind,
  output logic [1:0]           log_lane,
  output logic [15:0]          log_tile,
  output logic [7:0]           log_position,
  output logic [23:0]          current_record_faults,
  output logic [23:0]          current_pixel_faults,
  output logic [23:0]          current_pixel_checks,
  output logic [23:0]          previous_record_faults,
  output logic [23:0]          previous_pixel_faults,
  output logic [23:0]          previous_pixel_checks
);

  localparam int MOST_FAULTS = LANES + 1;
  localparam int STEP_BITS = $clog2(LANES + 2);
  localparam logic [23:0] COUNT_MAX = 24'hFFFFFF;

  function automatic logic [23:0] saturating_add(input logic [23:0] count, input logic [STEP_BITS-1:0] step);
    logic [24:0] sum;
    sum = {1'b0, count} + 25'(step);
    return sum[24] ? COUNT_MAX : sum[23:0];
  endfunction

  logic [3:0]           record_kind;
  logic                 record_fault;
  logic [1:0]           lane_kind [LANES];
  logic [LANES-1:0]     lane_fault;
  logic                 any_fault;

  logic [23:0]          threshold [1:MOST_FAULTS];
  logic                 threshold_clk;

  logic [23:0]          record_faults [2];
  logic [23:0]          pixel_faults [2];
  logic [23:0]          pixel_checks [2];
  logic [1:0]           bank_fault;
  logic [1:0]           bank_reached;

  logic                 freeze_state;
  logic                 fault_state;

  logic                 log_clk;
  logic [5:0]           first_kind;
  logic [1:0]           first_lane;
  logic [15:0]          first_tile;
  logic [7:0]           first_position;

  // ENABLED FAULTS
  assign record_kind = record_event_mask & check_enable[3:0];
  assign record_fault = record_event_valid & (record_kind != 4'd0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_fault
    assign lane_kind[lane] = lane_event_mask[2*lane +: 2] & check_enable[5:4];
    assign lane_fault[lane] = lane_event_valid[lane] & (lane_kind[lane] != 2'd0);
  end

  assign any_fault = record_fault | (|lane_fault);

  // LIMIT THRESHOLDS
  // threshold[k] = max(limit - k, 0) is written with the limit, so that a bank with k new faults
  // reaches the limit exactly when its count is at least threshold[k].
  wmv_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(limit_write | rst),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  for (genvar step = 1; step <= MOST_FAULTS; step++) begin : g_threshold
    always_ff @(posedge threshold_clk) begin
      if (rst)
        threshold[step] <= 24'd0;
      else if (limit_value > 24'(step))
        threshold[step] <= limit_value - 24'(step);
      else
        threshold[step] <= 24'd0;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 bank_clk;
    logic                 record_here;
    logic                 clear;
    logic                 record_step;
    logic [STEP_BITS-1:0] fault_step;
    logic [STEP_BITS-1:0] check_step;
    logic [STEP_BITS-1:0] frame_step;
    logic [LANES-1:0]     lane_here;
    logic [23:0]          frame_base;
    logic [23:0]          record_count;
    logic [23:0]          fault_count;
    logic [23:0]          check_count;
    logic [23:0]          frame_count;
    logic                 reaches [0:MOST_FAULTS];

    assign record_here = record_event_valid & (record_event_tag == 1'(bank));
    assign clear = record_here & record_event_frame_start;
    assign record_step = record_fault & (record_event_tag == 1'(bank));

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_here[lane] = lane_event_valid[lane] & (lane_event_tag[lane] == 1'(bank));
    end

    always_comb begin
      fault_step = '0;
      check_step = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        fault_step = fault_step + STEP_BITS'(lane_here[lane] & lane_fault[lane]);
        check_step = check_step + STEP_BITS'(lane_here[lane]);
      end
    end

    assign frame_step = fault_step + STEP_BITS'(record_step);
    assign bank_fault[bank] = record_step | (|(lane_here & lane_fault));

    // limit reached after this cycle's faults
    assign frame_base = clear ? 24'd0 : frame_count;
    assign reaches[0] = 1'b0;

    for (genvar step = 1; step <= MOST_FAULTS; step++) begin : g_reach
      assign reaches[step] = frame_base >= threshold[step];
    end

    assign bank_reached[bank] = reaches[frame_step];

    // counts
    wmv_clock_gate u_gate (
      .clk(clk),
      .enable(record_here | (|lane_here) | rst),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        record_count <= 24'd0;
        fault_count <= 24'd0;
        check_count <= 24'd0;
        frame_count <= 24'd0;
      end else if (clear) begin
        record_count <= 24'(record_step);
        fault_count <= 24'(fault_step);
        check_count <= 24'(check_step);
        frame_count <= 24'(frame_step);
      end else begin
        record_count <= saturating_add(record_count, STEP_BITS'(record_step));
        fault_count <= saturating_add(fault_count, fault_step);
        check_count <= saturating_add(check_count, check_step);
        frame_count <= saturating_add(frame_count, frame_step);
      end
    end

    assign record_faults[bank] = record_count;
    assign pixel_faults[bank] = fault_count;
    assign pixel_checks[bank] = check_count;
  end

  // FRAME TAG
  always_ff @(posedge clk) begin
    if (rst)
      current_tag <= 1'b0;
    else if (record_event_valid & record_event_frame_start)
      current_tag <= record_event_tag;
  end

  // FREEZE AND FAULT
  // A new fault wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_state <= 1'b0;
      fault_state <= 1'b0;
      freeze <= 1'b0;
      fault <= 1'b0;
    end else begin
      if (|(bank_fault & bank_reached))
        freeze_state <= 1'b1;
      else if (freeze_clear)
        freeze_state <= 1'b0;
      fault_state <= any_fault;
      freeze <= freeze_state;
      fault <= fault_state;
    end
  end

  // FIRST FAULT
  // The record event goes first, then the lowest lane.
  always_comb begin
    first_kind = '0;
    first_lane = '0;
    first_tile = '0;
    first_position = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_fault[lane]) begin
        first_kind = {lane_kind[lane], 4'd0};
        first_lane = 2'(lane);
        first_tile = lane_event_tile[16*lane +: 16];
        first_position = lane_event_position[8*lane +: 8];
      end
    end
    if (record_fault) begin
      first_kind = {2'd0, record_kind};
      first_lane = 2'd0;
      first_tile = record_event_tile;
      first_position = 8'd0;
    end
  end

  // LOG
  // A fault in the cycle of a re-arm is logged, so the log is then full again.
  always_ff @(posedge clk) begin
    if (rst)
      log_full <= 1'b0;
    else if (any_fault)
      log_full <= 1'b1;
    else if (log_rearm)
      log_full <= 1'b0;
  end

  wmv_clock_gate u_log_gate (
    .clk(clk),
    .enable((any_fault & ~log_full) | log_rearm | rst),
    .test_enable(scan_en),
    .gated_clk(log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (rst | ~any_fault) begin
      log_kind <= 6'd0;
      log_lane <= 2'd0;
      log_tile <= 16'd0;
      log_position <= 8'd0;
    end else begin
      log_kind <= first_kind;
      log_lane <= first_lane;
      log_tile <= first_tile;
      log_position <= first_position;
    end
  end

  // READ BANKS
  assign current_record_faults = record_faults[current_tag];
  assign current_pixel_faults = pixel_faults[current_tag];
  assign current_pixel_checks = pixel_checks[current_tag];
  assign previous_record_faults = record_faults[~current_tag];
  assign previous_pixel_faults = pixel_faults[~current_tag];
  assign previous_pixel_checks = pixel_checks[~current_tag];

endmodule
