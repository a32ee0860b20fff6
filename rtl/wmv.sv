// Warp mesh validator top: record and pixel checks with freeze control.
module wmv #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         rec_valid,
  input  logic [127:0] rec_vertex,
  input  logic [31:0]  rec_crc,
  input  logic [15:0]  rec_tile,
  input  logic         tap_valid,
  input  logic [31:0]  tap_pos,
  input  logic [119:0] tap_rgb,
  input  logic [479:0] tap_src,
  input  logic [95:0]  tap_addr,
  output logic         freeze,
  output logic         fault,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,               // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  logic clk_reset_n;
  logic cfg_reset_n;
  logic clk_rst;
  logic cfg_rst;

  // TAP
  logic         tap_valid_t1;
  logic [31:0]  tap_pos_t1;
  logic [119:0] tap_rgb_t1;
  logic [479:0] tap_src_t1;
  logic [95:0]  tap_addr_t1;
  logic [15:0]  sampler_state;

  // RECORD
  logic         record_valid_r1;
  logic [127:0] record_vertex_r1;
  logic [31:0]  record_crc_r1;
  logic [15:0]  record_tile_r1;
  logic         record_valid_r2;
  logic         record_valid_r3;
  logic         record_crc_error_r3;
  logic         record_frame_start_r3;
  logic         record_tag_r3;
  logic [15:0]  record_tile_r3;
  logic         crc_good;
  logic         slot_valid;
  logic         slot_tag;
  logic [15:0]  slot_tile;
  logic [127:0] slot_vertex;

  // EVENTS
  logic                record_event_valid;
  logic                record_event_tag;
  logic                record_event_frame_start;
  logic [3:0]          record_event_mask;
  logic [15:0]         record_event_tile;
  logic [LANES-1:0]    lane_event_valid;
  logic [LANES-1:0]    lane_event_tag;
  logic [16*LANES-1:0] lane_event_tile;
  logic [8*LANES-1:0]  lane_event_position;
  logic [2*LANES-1:0]  lane_event_mask;

  // REGISTERS
  logic        request_sync;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_data;
  logic        ack_level;
  logic [31:0] read_data;
  logic        check_sign;
  logic [5:0]  check_enable;
  logic [31:0] area_min;
  logic [31:0] area_max;
  logic [29:0] tolerance;
  logic        seed_write;
  logic [15:0] seed_value;
  logic        limit_write;
  logic [23:0] limit_value;
  logic        freeze_clear;
  logic        log_rearm;
  logic        current_tag;
  logic        log_full;
  logic [5:0]  log_kind;
  logic [1:0]  log_lane;
  logic [15:0] log_tile;
  logic [7:0]  log_position;
  logic [23:0] current_record_faults;
  logic [23:0] current_pixel_faults;
  logic [23:0] current_pixel_checks;
  logic [23:0] previous_record_faults;
  logic [23:0] previous_pixel_faults;
  logic [23:0] previous_pixel_checks;

  // RESET SYNCHRONIZERS
  wmv_sync u_clk_reset_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(clk_reset_n)
  );

  wmv_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .data_in(cfg_rst_n),
    .data_out(cfg_reset_n)
  );

  assign clk_rst = ~clk_reset_n;
  assign cfg_rst = ~cfg_reset_n;

  // SCAN
  assign scan_out = 8'd0;

  // TAP INPUT
  wmv_tap_input u_tap_input (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .tap_valid(tap_valid),
    .tap_pos(tap_pos),
    .tap_rgb(tap_rgb),
    .tap_src(tap_src),
    .tap_addr(tap_addr),
    .tap_valid_t1(tap_valid_t1),
    .tap_pos_t1(tap_pos_t1),
    .tap_rgb_t1(tap_rgb_t1),
    .tap_src_t1(tap_src_t1),
    .tap_addr_t1(tap_addr_t1)
  );

  // SAMPLER
  wmv_sampler u_sampler (
    .clk(clk),
    .rst(clk_rst),
    .beat_valid(tap_valid_t1),
    .seed_write(seed_write),
    .seed(seed_value),
    .state(sampler_state)
  );

  // RECORD INTAKE
  wmv_record_intake u_record_intake (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_vertex(rec_vertex),
    .rec_crc(rec_crc),
    .rec_tile(rec_tile),
    .beat_valid(tap_valid_t1),
    .beat_position(tap_pos_t1[7:0]),
    .crc_good(crc_good),
    .record_valid_r1(record_valid_r1),
    .record_vertex_r1(record_vertex_r1),
    .record_crc_r1(record_crc_r1),
    .record_tile_r1(record_tile_r1),
    .record_valid_r2(record_valid_r2),
    .record_valid_r3(record_valid_r3),
    .record_crc_error_r3(record_crc_error_r3),
    .record_frame_start_r3(record_frame_start_r3),
    .record_tag_r3(record_tag_r3),
    .record_tile_r3(record_tile_r3),
    .slot_valid(slot_valid),
    .slot_tag(slot_tag),
    .slot_tile(slot_tile),
    .slot_vertex(slot_vertex)
  );

  // CRC CHECK
  wmv_crc_check u_crc_check (
    .clk(clk),
    .scan_en(scan_en),
    .record_valid_r1(record_valid_r1),
    .record_vertex_r1(record_vertex_r1),
    .record_tile_r1(record_tile_r1),
    .record_crc_r1(record_crc_r1),
    .crc_good(crc_good)
  );

  // FOLD CHECK
  wmv_fold_check u_fold_check (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .record_valid_r1(record_valid_r1),
    .record_vertex_r1(record_vertex_r1),
    .record_valid_r2(record_valid_r2),
    .record_valid_r3(record_valid_r3),
    .record_crc_error_r3(record_crc_error_r3),
    .record_frame_start_r3(record_frame_start_r3),
    .record_tag_r3(record_tag_r3),
    .record_tile_r3(record_tile_r3),
    .check_sign(check_sign),
    .area_min(area_min),
    .area_max(area_max),
    .event_valid(record_event_valid),
    .event_tag(record_event_tag),
    .event_frame_start(record_event_frame_start),
    .event_mask(record_event_mask),
    .event_tile(record_event_tile)
  );

  // SHADOW LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wmv_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(clk_rst),
      .scan_en(scan_en),
      .tap_valid_t1(tap_valid_t1),
      .tap_pos_t1(tap_pos_t1),
      .tap_rgb_t1(tap_rgb_t1),
      .tap_src_t1(tap_src_t1),
      .tap_addr_t1(tap_addr_t1),
      .sample_base(sampler_state[1:0]),
      .slot_valid(slot_valid),
      .slot_tag(slot_tag),
      .slot_tile(slot_tile),
      .slot_vertex(slot_vertex),
      .tolerance(tolerance),
      .event_valid(lane_event_valid[lane]),
      .event_tag(lane_event_tag[lane]),
      .event_tile(lane_event_tile[16*lane +: 16]),
      .event_pos(lane_event_position[8*lane +: 8]),
      .event_mask(lane_event_mask[2*lane +: 2])
    );
  end

  // FREEZE CONTROL
  wmv_freeze_control #(
    .LANES(LANES)
  ) u_freeze_control (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .record_event_valid(record_event_valid),
    .record_event_tag(record_event_tag),
    .record_event_frame_start(record_event_frame_start),
    .record_event_mask(record_event_mask),
    .record_event_tile(record_event_tile),
    .lane_event_valid(lane_event_valid),
    .lane_event_tag(lane_event_tag),
    .lane_event_tile(lane_event_tile),
    .lane_event_position(lane_event_position),
    .lane_event_mask(lane_event_mask),
    .check_enable(check_enable),
    .limit_write(limit_write),
    .limit_value(limit_value),
    .freeze_clear(freeze_clear),
    .log_rearm(log_rearm),
    .freeze(freeze),
    .fault(fault),
    .current_tag(current_tag),
    .log_full(log_full),
    .log_kind(log_kind),
    .log_lane(log_lane),
    .log_tile(log_tile),
    .log_position(log_position),
    .current_record_faults(current_record_faults),
    .current_pixel_faults(current_pixel_faults),
    .current_pixel_checks(current_pixel_checks),
    .previous_record_faults(previous_record_faults),
    .previous_pixel_faults(previous_pixel_faults),
    .previous_pixel_checks(previous_pixel_checks)
  );

  // REGISTER FILE
  wmv_register_file #(
    .LANES(LANES)
  ) u_register_file (
    .clk(clk),
    .rst(clk_rst),
    .scan_en(scan_en),
    .request_sync(request_sync),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .ack_level(ack_level),
    .read_data(read_data),
    .check_sign(check_sign),
    .check_enable(check_enable),
    .area_min(area_min),
    .area_max(area_max),
    .tolerance(tolerance),
    .seed_write(seed_write),
    .seed_value(seed_value),
    .limit_write(limit_write),
    .limit_value(limit_value),
    .freeze_clear(freeze_clear),
    .log_rearm(log_rearm),
    .freeze(freeze),
    .current_tag(current_tag),
    .log_full(log_full),
    .log_kind(log_kind),
    .log_lane(log_lane),
    .log_tile(log_tile),
    .log_position(log_position),
    .sampler_state(sampler_state),
    .current_record_faults(current_record_faults),
    .current_pixel_faults(current_pixel_faults),
    .current_pixel_checks(current_pixel_checks),
    .previous_record_faults(previous_record_faults),
    .previous_pixel_faults(previous_pixel_faults),
    .previous_pixel_checks(previous_pixel_checks)
  );

  // REGISTER PORT
  wmv_register_port u_register_port (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_sync(request_sync),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .ack_level(ack_level),
    .read_data(read_data)
  );

endmodule
