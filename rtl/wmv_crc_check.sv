// CRC-32 check of a record over two stages.
module wmv_crc_check (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         record_valid_r1,
  input  logic [127:0] record_vertex_r1,
  input  logic [15:0]  record_tile_r1,
  input  logic [31:0]  record_crc_r1,
  output logic         crc_good              // during R3
);

  localparam int MESSAGE_BITS = 144;
  localparam int LOW_BITS = 72;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Message bits that feed one bit of the CRC register, from a start of zero.
  function automatic logic [MESSAGE_BITS-1:0] crc_terms(input logic [4:0] bit_index);
    logic [MESSAGE_BITS-1:0] terms [32];
    logic [MESSAGE_BITS-1:0] feedback;
    for (int position = 0; position < 32; position++)
      terms[position] = '0;
    for (int step = 0; step < MESSAGE_BITS; step++) begin
      feedback = terms[0];
      feedback[step] = ~feedback[step];
      for (int position = 0; position < 31; position++)
        terms[position] = POLYNOMIAL[position] ? (terms[position+1] ^ feedback) : terms[position+1];
      terms[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    return terms[bit_index];
  endfunction

  // CRC register after an all-zero message from the all-ones start.
  function automatic logic [31:0] crc_start();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int step = 0; step < MESSAGE_BITS; step++)
      state = state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
    return state;
  endfunction

  localparam logic [31:0] START = crc_start();

  logic                    stage_clk;
  logic [MESSAGE_BITS-1:0] message;
  logic [31:0]             low_part;
  logic [31:0]             high_part;
  logic [31:0]             low_part_r2;
  logic [31:0]             high_part_r2;

  // MESSAGE LOW BYTE FIRST
  assign message = {record_tile_r1, record_vertex_r1};

  // R2 HALF SUMS
  // The low half carries the start value and the high half the received CRC after the final
  // inversion, so the two halves are equal exactly when the CRC is good.
  for (genvar index = 0; index < 32; index++) begin : g_bit
    localparam logic [MESSAGE_BITS-1:0] TERMS = crc_terms(5'(index));

    assign low_part[index] = START[index] ^ (^(message[LOW_BITS-1:0] & TERMS[LOW_BITS-1:0]));
    assign high_part[index] = ~record_crc_r1[index] ^ (^(message[MESSAGE_BITS-1:LOW_BITS] & TERMS[MESSAGE_BITS-1:LOW_BITS]));
  end

  wmv_clock_gate u_gate (
    .clk(clk),
    .enable(record_valid_r1),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    low_part_r2 <= low_part;
    high_part_r2 <= high_part;
  end

  // R3 COMPARE
  assign crc_good = (low_part_r2 == high_part_r2);

endmodule
