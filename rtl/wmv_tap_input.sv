// Input registers of the pixel tap.
module wmv_tap_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tap_valid,
  input  logic [31:0]  tap_pos,
  input  logic [119:0] tap_rgb,
  input  logic [479:0] tap_src,
  input  logic [95:0]  tap_addr,
  output logic         tap_valid_t1,
  output logic [31:0]  tap_pos_t1,
  output logic [119:0] tap_rgb_t1,
  output logic [479:0] tap_src_t1,
  output logic [95:0]  tap_addr_t1
);

  // BEAT VALID
  always_ff @(posedge clk) begin
    if (rst)
      tap_valid_t1 <= 1'b0;
    else
      tap_valid_t1 <= tap_valid;
  end

  // PIXEL REGISTERS
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    logic         pixel_clk;
    logic [7:0]   position;
    logic [29:0]  color;
    logic [119:0] source;
    logic [23:0]  address;

    wmv_clock_gate u_gate (
      .clk(clk),
      .enable(tap_valid),
      .test_enable(scan_en),
      .gated_clk(pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      position <= tap_pos[8*pixel +: 8];
      color <= tap_rgb[30*pixel +: 30];
      source <= tap_src[120*pixel +: 120];
      address <= tap_addr[24*pixel +: 24];
    end

    assign tap_pos_t1[8*pixel +: 8] = position;
    assign tap_rgb_t1[30*pixel +: 30] = color;
    assign tap_src_t1[120*pixel +: 120] = source;
    assign tap_addr_t1[24*pixel +: 24] = address;
  end

endmodule
