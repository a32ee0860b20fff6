// Shadow lane that recomputes one sampled pixel of each beat from its mesh record.
module wmv_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tap_valid_t1,
  input  logic [31:0]  tap_pos_t1,
  input  logic [119:0] tap_rgb_t1,
  input  logic [479:0] tap_src_t1,
  input  logic [95:0]  tap_addr_t1,
  input  logic [1:0]   sample_base,
  input  logic         slot_valid,
  input  logic         slot_tag,
  input  logic [15:0]  slot_tile,
  input  logic [127:0] slot_vertex,
  input  logic [29:0]  tolerance,
  output logic         event_valid,
  output logic         event_tag,
  output logic [15:0]  event_tile,
  output logic [7:0]   event_pos,
  output logic [1:0]   event_mask
);

  // VALID CHAIN

  logic valid_t2;
  logic valid_t3;
  logic valid_t4;
  logic valid_t5;
  logic valid_t6;
  logic valid_t7;
  logic check_t2;

  assign check_t2 = valid_t2 & slot_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t2 <= 1'b0;
      valid_t3 <= 1'b0;
      valid_t4 <= 1'b0;
      valid_t5 <= 1'b0;
      valid_t6 <= 1'b0;
      valid_t7 <= 1'b0;
      event_valid <= 1'b0;
    end
    else begin
      valid_t2 <= tap_valid_t1;
      valid_t3 <= check_t2;
      valid_t4 <= valid_t3;
      valid_t5 <= valid_t4;
      valid_t6 <= valid_t5;
      valid_t7 <= valid_t6;
      event_valid <= valid_t7;
    end
  end

  // STAGE CLOCK GATES

  logic clock_t2;
  logic clock_t3;
  logic clock_t4;
  logic clock_t5;
  logic clock_t6;
  logic clock_t7;
  logic clock_t8;

  wmv_clock_gate u_gate_t2 (
    .clk         (clk),
    .enable      (tap_valid_t1),
    .test_enable (scan_en),
    .gated_clk   (clock_t2)
  );

  wmv_clock_gate u_gate_t3 (
    .clk         (clk),
    .enable      (check_t2),
    .test_enable (scan_en),
    .gated_clk   (clock_t3)
  );

  wmv_clock_gate u_gate_t4 (
    .clk         (clk),
    .enable      (valid_t3),
    .test_enable (scan_en),
    .gated_clk   (clock_t4)
  );

  wmv_clock_gate u_gate_t5 (
    .clk         (clk),
    .enable      (valid_t4),
    .test_enable (scan_en),
    .gated_clk   (clock_t5)
  );

  wmv_clock_gate u_gate_t6 (
    .clk         (clk),
    .enable      (valid_t5),
    .test_enable (scan_en),
    .gated_clk   (clock_t6)
  );

  wmv_clock_gate u_gate_t7 (
    .clk         (clk),
    .enable      (valid_t6),
    .test_enable (scan_en),
    .gated_clk   (clock_t7)
  );

  wmv_clock_gate u_gate_t8 (
    .clk         (clk),
    .enable      (valid_t7),
    .test_enable (scan_en),
    .gated_clk   (clock_t8)
  );

  // T2 PIXEL SELECT

  logic [1:0]   pixel;
  logic [7:0]   pos_t2;
  logic [29:0]  rgb_t2;
  logic [119:0] src_t2;
  logic [23:0]  addr_t2;

  assign pixel = sample_base + 2'(LANE);

  always_ff @(posedge clock_t2) begin
    pos_t2 <= tap_pos_t1[8 * pixel +: 8];
    rgb_t2 <= tap_rgb_t1[30 * pixel +: 30];
    src_t2 <= tap_src_t1[120 * pixel +: 120];
    addr_t2 <= tap_addr_t1[24 * pixel +: 24];
  end

  // T3 INTERPOLATION ALONG THE ROWS

  // The four corner weights factor into a row blend and a column blend. With
  // a = 2i + 1 the weight 32 - a is 2(15 - i) + 1, so both weights are wires.
  logic signed [5:0]  weight_left;
  logic signed [5:0]  weight_right;
  logic signed [15:0] vertex [2][4];        // axis, corner
  logic signed [20:0] top_t3 [2];           // 1/512 pixel
  logic signed [20:0] bottom_t3 [2];
  logic               tag_t3;
  logic [15:0]        tile_t3;
  logic [7:0]         pos_t3;
  logic [29:0]        rgb_t3;
  logic [119:0]       src_t3;
  logic [23:0]        addr_t3;

  assign weight_left = {1'b0, ~pos_t2[3:0], 1'b1};
  assign weight_right = {1'b0, pos_t2[3:0], 1'b1};

  for (genvar axis = 0; axis < 2; axis++) begin : g_vertex_axis
    for (genvar corner = 0; corner < 4; corner++) begin : g_vertex_corner
      assign vertex[axis][corner] = slot_vertex[32 * corner + 16 * axis +: 16];
    end
  end

  always_ff @(posedge clock_t3) begin
    for (int axis = 0; axis < 2; axis++) begin
      top_t3[axis] <= weight_left * vertex[axis][0] + weight_right * vertex[axis][1];
      bottom_t3[axis] <= weight_left * vertex[axis][3] + weight_right * vertex[axis][2];
    end
  end

  always_ff @(posedge clock_t3) begin
    tag_t3 <= slot_tag;
    tile_t3 <= slot_tile;
    pos_t3 <= pos_t2;
    rgb_t3 <= rgb_t2;
    src_t3 <= src_t2;
    addr_t3 <= addr_t2;
  end

  // T4 INTERPOLATION DOWN THE COLUMN

  // Half a source pixel (2^13) is taken off and half a step (2^10) added, so
  // the point rounds half up with source pixel centres on whole addresses.
  localparam logic signed [26:0] POINT_OFFSET = -27'sd7168;

  logic signed [5:0]  weight_top;
  logic signed [5:0]  weight_bottom;
  logic signed [26:0] point [2];            // 1/16384 pixel
  logic signed [15:0] point_t4 [2];         // 1/8 pixel
  logic               tag_t4;
  logic [15:0]        tile_t4;
  logic [7:0]         pos_t4;
  logic [29:0]        rgb_t4;
  logic [119:0]       src_t4;
  logic [23:0]        addr_t4;

  assign weight_top = {1'b0, ~pos_t3[7:4], 1'b1};
  assign weight_bottom = {1'b0, pos_t3[7:4], 1'b1};

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      point[axis] = weight_top * top_t3[axis] + weight_bottom * bottom_t3[axis] + POINT_OFFSET;
    end
  end

  always_ff @(posedge clock_t4) begin
    for (int axis = 0; axis < 2; axis++) begin
      point_t4[axis] <= point[axis][26:11];
    end
  end

  always_ff @(posedge clock_t4) begin
    tag_t4 <= tag_t3;
    tile_t4 <= tile_t3;
    pos_t4 <= pos_t3;
    rgb_t4 <= rgb_t3;
    src_t4 <= src_t3;
    addr_t4 <= addr_t3;
  end

  // T5 ADDRESS CHECK AND FILTER WEIGHTS

  logic         address_error;
  logic         address_error_t5;
  logic [3:0]   filter_left_t5;
  logic [2:0]   filter_right_t5;
  logic [3:0]   filter_top_t5;
  logic [2:0]   filter_bottom_t5;
  logic         tag_t5;
  logic [15:0]  tile_t5;
  logic [7:0]   pos_t5;
  logic [29:0]  rgb_t5;
  logic [119:0] src_t5;

  // The whole integer part is compared, so a point below -2048 pixels fails.
  assign address_error = (point_t4[0][15:3] != {addr_t4[11], addr_t4[11:0]})
                       | (point_t4[1][15:3] != {addr_t4[23], addr_t4[23:12]});

  always_ff @(posedge clock_t5) begin
    address_error_t5 <= address_error;
    filter_left_t5 <= 4'd8 - {1'b0, point_t4[0][2:0]};
    filter_right_t5 <= point_t4[0][2:0];
    filter_top_t5 <= 4'd8 - {1'b0, point_t4[1][2:0]};
    filter_bottom_t5 <= point_t4[1][2:0];
  end

  always_ff @(posedge clock_t5) begin
    tag_t5 <= tag_t4;
    tile_t5 <= tile_t4;
    pos_t5 <= pos_t4;
    rgb_t5 <= rgb_t4;
    src_t5 <= src_t4;
  end

  // T6 REFILTER ALONG THE ROWS

  logic [12:0]  row_top_t6 [3];             // channel, 1/8 code
  logic [12:0]  row_bottom_t6 [3];
  logic [3:0]   filter_top_t6;
  logic [2:0]   filter_bottom_t6;
  logic         address_error_t6;
  logic         tag_t6;
  logic [15:0]  tile_t6;
  logic [7:0]   pos_t6;
  logic [29:0]  rgb_t6;

  // Source pixels p00, p10, p01 and p11 lie 30 bits apart.
  always_ff @(posedge clock_t6) begin
    for (int channel = 0; channel < 3; channel++) begin
      row_top_t6[channel] <= filter_left_t5 * src_t5[10 * channel +: 10] + filter_right_t5 * src_t5[30 + 10 * channel +: 10];
      row_bottom_t6[channel] <= filter_left_t5 * src_t5[60 + 10 * channel +: 10] + filter_right_t5 * src_t5[90 + 10 * channel +: 10];
    end
  end

  always_ff @(posedge clock_t6) begin
    filter_top_t6 <= filter_top_t5;
    filter_bottom_t6 <= filter_bottom_t5;
    address_error_t6 <= address_error_t5;
    tag_t6 <= tag_t5;
    tile_t6 <= tile_t5;
    pos_t6 <= pos_t5;
    rgb_t6 <= rgb_t5;
  end

  // T7 REFILTER DOWN THE COLUMN

  logic [15:0]  filtered [3];               // 1/64 code
  logic [9:0]   reference_t7 [3];
  logic         address_error_t7;
  logic         tag_t7;
  logic [15:0]  tile_t7;
  logic [7:0]   pos_t7;
  logic [29:0]  rgb_t7;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      filtered[channel] = filter_top_t6 * row_top_t6[channel] + filter_bottom_t6 * row_bottom_t6[channel] + 16'd32;
    end
  end

  always_ff @(posedge clock_t7) begin
    for (int channel = 0; channel < 3; channel++) begin
      reference_t7[channel] <= filtered[channel][15:6];
    end
  end

  always_ff @(posedge clock_t7) begin
    address_error_t7 <= address_error_t6;
    tag_t7 <= tag_t6;
    tile_t7 <= tile_t6;
    pos_t7 <= pos_t6;
    rgb_t7 <= rgb_t6;
  end

  // T8 CHANNEL COMPARE

  logic [10:0] engine [3];
  logic [10:0] reference [3];
  logic [10:0] limit [3];
  logic [2:0]  channel_error;

  // Both one-sided compares run side by side instead of an absolute difference.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      engine[channel] = {1'b0, rgb_t7[10 * channel +: 10]};
      reference[channel] = {1'b0, reference_t7[channel]};
      limit[channel] = {1'b0, tolerance[10 * channel +: 10]};
      channel_error[channel] = (reference[channel] > engine[channel] + limit[channel])
                             | (engine[channel] > reference[channel] + limit[channel]);
    end
  end

  always_ff @(posedge clock_t8) begin
    event_tag <= tag_t7;
    event_tile <= tile_t7;
    event_pos <= pos_t7;
    event_mask <= {|channel_error, address_error_t7};
  end

endmodule
