// Pixel sampler, a 16-bit Fibonacci LFSR stepped once per beat.
module wmv_sampler (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,   // beat at T1, steps at its T2 edge
  input  logic        seed_write,
  input  logic [15:0] seed,
  output logic [15:0] state
);

  localparam logic [15:0] DEFAULT_SEED = 16'hACE1;

  logic feedback;
  logic [15:0] seed_state;

  // TAPS 16 14 13 11
  assign feedback = state[0] ^ state[2] ^ state[3] ^ state[5];

  // ZERO SEED REPLACED
  assign seed_state = (seed == 16'd0) ? DEFAULT_SEED : seed;

  // STATE
  always_ff @(posedge clk) begin
    if (rst)
      state <= DEFAULT_SEED;
    else if (seed_write)
      state <= seed_state;
    else if (beat_valid)
      state <= {feedback, state[15:1]};
  end

endmodule
