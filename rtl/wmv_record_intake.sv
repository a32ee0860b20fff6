// Record input registers, the two held slots and the frame tag.
module wmv_record_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // record bus
  input  logic         rec_valid,
  input  logic [127:0] rec_vertex,
  input  logic [31:0]  rec_crc,
  input  logic [15:0]  rec_tile,

  // beat at T1
  input  logic         beat_valid,
  input  logic [7:0]   beat_position,          // tap_pos of pixel 0

  // CRC result during R3
  input  logic         crc_good,

  // record pipeline
  output logic         record_valid_r1,
  output logic [127:0] record_vertex_r1,
  output logic [31:0]  record_crc_r1,
  output logic [15:0]  record_tile_r1,
  output logic         record_valid_r2,
  output logic         record_valid_r3,
  output logic         record_crc_error_r3,
  output logic         record_frame_start_r3,
  output logic         record_tag_r3,
  output logic [15:0]  record_tile_r3,

  // current slot
  output logic         slot_valid,
  output logic         slot_tag,
  output logic [15:0]  slot_tile,
  output logic [127:0] slot_vertex
);

  logic         input_clk;
  logic         next_clk;
  logic         current_clk;
  logic         next_valid;
  logic         next_tag;
  logic [15:0]  next_tile;
  logic [127:0] next_vertex;
  logic         promote;
  logic         frame_tag;
  logic [15:0]  last_good_tile;
  logic         frame_start;
  logic         record_tag;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      record_valid_r1 <= 1'b0;
    else
      record_valid_r1 <= rec_valid;
  end

  wmv_clock_gate u_input_gate (
    .clk(clk),
    .enable(rec_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    record_vertex_r1 <= rec_vertex;
    record_crc_r1 <= rec_crc;
    record_tile_r1 <= rec_tile;
  end

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid_r2 <= 1'b0;
      record_valid_r3 <= 1'b0;
    end else begin
      record_valid_r2 <= record_valid_r1;
      record_valid_r3 <= record_valid_r2;
    end
  end

  // TILE START
  assign promote = beat_valid & (beat_position == 8'd0);

  // NEXT SLOT
  wmv_clock_gate u_next_gate (
    .clk(clk),
    .enable(record_valid_r1),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_vertex <= record_vertex_r1;
    next_tile <= record_tile_r1;
  end

  // CURRENT SLOT
  // The waiting record is copied into CURRENT at promotion, so a record written at the same edge
  // lands in NEXT and the lanes read CURRENT without a select.
  wmv_clock_gate u_current_gate (
    .clk(clk),
    .enable(promote & next_valid),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    slot_vertex <= next_vertex;
    slot_tile <= next_tile;
  end

  // SLOT VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      if (record_valid_r1)
        next_valid <= 1'b1;
      else if (promote)
        next_valid <= 1'b0;
      if (promote)
        slot_valid <= next_valid;
    end
  end

  // FRAME START
  // NEXT holds the record in R2 until the edge after its write.
  assign frame_start = record_valid_r2 & crc_good & ((next_tile == 16'd0) | (next_tile < last_good_tile));

  assign record_tag = frame_tag ^ frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_tag <= 1'b0;
      last_good_tile <= 16'd0;
    end else if (record_valid_r2 & crc_good) begin
      frame_tag <= record_tag;
      last_good_tile <= next_tile;
    end
  end

  // SLOT TAG
  // A record in R3 sits in NEXT, or moves to CURRENT at this very edge.
  always_ff @(posedge clk) begin
    if (promote)
      slot_tag <= record_valid_r2 ? record_tag : next_tag;
    if (record_valid_r2 & ~promote)
      next_tag <= record_tag;
  end

  // R3 RECORD STATUS
  always_ff @(posedge clk) begin
    record_crc_error_r3 <= ~crc_good;
    record_frame_start_r3 <= frame_start;
    record_tag_r3 <= record_tag;
    record_tile_r3 <= next_tile;
  end

endmodule
