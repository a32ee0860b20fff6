// Fold check of a mesh cell: edge range, corner signs and area window.
module wmv_fold_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // record pipeline
  input  logic         record_valid_r1,
  input  logic [127:0] record_vertex_r1,
  input  logic         record_valid_r2,
  input  logic         record_valid_r3,
  input  logic         record_crc_error_r3,
  input  logic         record_frame_start_r3,
  input  logic         record_tag_r3,
  input  logic [15:0]  record_tile_r3,

  // configuration
  input  logic         check_sign,            // 0: every corner positive, 1: every corner negative
  input  logic [31:0]  area_min,
  input  logic [31:0]  area_max,

  // record event at R6
  output logic         event_valid,
  output logic         event_tag,
  output logic         event_frame_start,
  output logic [3:0]   event_mask,            // CRC, RANGE, SIGN, AREA from bit 0
  output logic [15:0]  event_tile
);

  logic               stage2_clk;
  logic               stage3_clk;
  logic               stage4_clk;
  logic               stage5_clk;
  logic               stage6_clk;

  logic signed [16:0] edge_x [4];
  logic signed [16:0] edge_y [4];

  logic [3:0]         edge_out_of_range;
  logic               range_error;
  logic signed [17:0] first_high [4];
  logic signed [17:0] first_low [4];
  logic signed [17:0] second_high [4];
  logic signed [17:0] second_low [4];

  logic               valid_r4;
  logic               range_error_r4;
  logic               crc_error_r4;
  logic               frame_start_r4;
  logic               tag_r4;
  logic [15:0]        tile_r4;
  logic signed [24:0] cross_product [4];

  logic               valid_r5;
  logic               range_error_r5;
  logic               crc_error_r5;
  logic               frame_start_r5;
  logic               tag_r5;
  logic [15:0]        tile_r5;
  logic [3:0]         corner_wrong;
  logic               sign_error;
  logic signed [25:0] area_sum;

  logic signed [32:0] area_low;
  logic signed [32:0] area_high;
  logic               area_error;

  // R2 EDGE VECTORS
  wmv_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(record_valid_r1),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  for (genvar corner = 0; corner < 4; corner++) begin : g_edge
    localparam int FOLLOWING = (corner + 1) % 4;

    logic signed [15:0] start_x;
    logic signed [15:0] start_y;
    logic signed [15:0] end_x;
    logic signed [15:0] end_y;

    assign start_x = record_vertex_r1[32*corner +: 16];
    assign start_y = record_vertex_r1[32*corner+16 +: 16];
    assign end_x = record_vertex_r1[32*FOLLOWING +: 16];
    assign end_y = record_vertex_r1[32*FOLLOWING+16 +: 16];

    always_ff @(posedge stage2_clk) begin
      edge_x[corner] <= end_x - start_x;
      edge_y[corner] <= end_y - start_y;
    end
  end

  // R3 RANGE AND PARTIAL PRODUCTS
  // Each product a * b is split as a * b[11:6] * 64 + a * b[5:0], with the high part signed
  // and the low part unsigned, so each stage holds half of the multiply.
  wmv_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(record_valid_r2),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    range_error <= |edge_out_of_range;
  end

  for (genvar corner = 0; corner < 4; corner++) begin : g_partial
    localparam int PREVIOUS = (corner + 3) % 4;

    logic signed [11:0] previous_x;
    logic signed [11:0] previous_y;
    logic signed [5:0]  current_x_high;
    logic signed [5:0]  current_y_high;
    logic signed [6:0]  current_x_low;
    logic signed [6:0]  current_y_low;

    assign previous_x = edge_x[PREVIOUS][11:0];
    assign previous_y = edge_y[PREVIOUS][11:0];
    assign current_x_high = edge_x[corner][11:6];
    assign current_y_high = edge_y[corner][11:6];
    assign current_x_low = {1'b0, edge_x[corner][5:0]};
    assign current_y_low = {1'b0, edge_y[corner][5:0]};

    assign edge_out_of_range[corner] = (edge_x[corner] < -17'sd2048) | (edge_x[corner] > 17'sd2047) | (edge_y[corner] < -17'sd2048) | (edge_y[corner] > 17'sd2047);

    always_ff @(posedge stage3_clk) begin
      first_high[corner] <= previous_x * current_y_high;
      first_low[corner] <= previous_x * current_y_low;
      second_high[corner] <= previous_y * current_x_high;
      second_low[corner] <= previous_y * current_x_low;
    end
  end

  // R4 CROSS PRODUCTS
  wmv_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(record_valid_r3),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      valid_r4 <= 1'b0;
    else
      valid_r4 <= record_valid_r3;
  end

  always_ff @(posedge stage4_clk) begin
    range_error_r4 <= range_error;
    crc_error_r4 <= record_crc_error_r3;
    frame_start_r4 <= record_frame_start_r3;
    tag_r4 <= record_tag_r3;
    tile_r4 <= record_tile_r3;
  end

  for (genvar corner = 0; corner < 4; corner++) begin : g_cross
    logic signed [24:0] high_difference;

    assign high_difference = 25'(first_high[corner]) - 25'(second_high[corner]);

    always_ff @(posedge stage4_clk) begin
      cross_product[corner] <= (high_difference <<< 6) + 25'(first_low[corner]) - 25'(second_low[corner]);
    end
  end

  // R5 SIGN AND AREA SUM
  wmv_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(valid_r4),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      valid_r5 <= 1'b0;
    else
      valid_r5 <= valid_r4;
  end

  always_ff @(posedge stage5_clk) begin
    range_error_r5 <= range_error_r4;
    crc_error_r5 <= crc_error_r4;
    frame_start_r5 <= frame_start_r4;
    tag_r5 <= tag_r4;
    tile_r5 <= tile_r4;
  end

  for (genvar corner = 0; corner < 4; corner++) begin : g_sign
    assign corner_wrong[corner] = check_sign ? (cross_product[corner] >= 25'sd0) : (cross_product[corner] <= 25'sd0);
  end

  always_ff @(posedge stage5_clk) begin
    sign_error <= |corner_wrong;
  end

  always_ff @(posedge stage5_clk) begin
    area_sum <= cross_product[0] + cross_product[2];
  end

  // R6 AREA WINDOW
  // The sum is twice the area, so the limits are doubled rather than the sum halved.
  assign area_low = {area_min, 1'b0};
  assign area_high = {area_max, 1'b0};
  assign area_error = (33'(area_sum) < area_low) | (33'(area_sum) > area_high);

  wmv_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(valid_r5),
    .test_enable(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      event_valid <= 1'b0;
    else
      event_valid <= valid_r5;
  end

  always_ff @(posedge stage6_clk) begin
    event_tag <= tag_r5;
    event_frame_start <= frame_start_r5;
    event_mask <= {area_error, sign_error, range_error_r5, crc_error_r5};
    event_tile <= tile_r5;
  end

endmodule
