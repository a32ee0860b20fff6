`timescale 1ns/10ps

module scan_flush_tb;

  // chain lengths, inversions and shift length of the netlist under test
  `include "chains.svh"

  localparam int SEARCH_BITS = 64;                  // bits that must agree before a delay counts as the length

  // PINS
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         freeze;
  logic         fault;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Functional inputs are unknown throughout, because shift must not depend on them.
  wmv dut (
    .clk(clk),
    .rst_n(1'bx),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'bx),
    .rec_valid(1'bx),
    .rec_vertex({128{1'bx}}),
    .rec_crc({32{1'bx}}),
    .rec_tile({16{1'bx}}),
    .tap_valid(1'bx),
    .tap_pos({32{1'bx}}),
    .tap_rgb({120{1'bx}}),
    .tap_src({480{1'bx}}),
    .tap_addr({96{1'bx}}),
    .freeze(freeze),
    .fault(fault),
    .reg_req(1'bx),
    .reg_write(1'bx),
    .reg_addr({6{1'bx}}),
    .reg_wdata({32{1'bx}}),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERNS
  // A walking 0011 sequence over the first third, then pseudo-random bits, different for each chain.
  bit   pattern [CHAINS][SHIFT_CYCLES];
  logic sample [CHAINS][SHIFT_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        if (cycle < SHIFT_CYCLES / 3) begin
          pattern[chain][cycle] = ((cycle + chain) % 4) >= 2;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][cycle] = state[7];
        end
      end
    end
  end

  // CLOCKS
  // Both clocks run at their shift periods; cfg_clk starts a quarter period late, since the two are unrelated.
  function automatic real period(string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) begin
      $display("FAIL missing +%s", name);
      $fatal(1);
    end
    return value;
  endfunction

  real clk_ns = period("clk_ns");
  real cfg_ns = period("cfg_ns");

  initial begin
    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      begin
        #(cfg_ns / 4.0);
        forever #(cfg_ns / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // SHIFT
  // scan_in changes on the falling edge, after scan_out has been sampled there.
  task automatic shift(input bit in_cfg);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (IN_CFG_CLK[chain] == in_cfg) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (in_cfg) begin
        @(posedge cfg_clk);
        @(negedge cfg_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (IN_CFG_CLK[chain] == in_cfg) begin
          sample[chain][cycle] = scan_out[chain];
        end
      end
    end
  endtask

  initial begin
    fork
      begin
        shift(1'b0);
      end
      begin
        shift(1'b1);
      end
    join
    judge();
    $finish;
  end

  // JUDGEMENT
  // After a shift edge a chain of length L shows the bit that went in L - 1 edges before, inverted once
  // for every inverting stage on the way.
  function automatic int mismatches(int chain, int length, bit invert, int limit);
    int count = 0;
    if (length < 1 || length > SHIFT_CYCLES) begin
      return limit;
    end
    for (int cycle = length - 1; cycle < SHIFT_CYCLES && count < limit; cycle++) begin
      if (sample[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_mismatch(int chain, int length, bit invert);
    if (length < 1 || length > SHIFT_CYCLES) begin
      return -1;
    end
    for (int cycle = length - 1; cycle < SHIFT_CYCLES; cycle++) begin
      if (sample[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ invert)) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  // The shortest delay and inversion at which the next SEARCH_BITS samples agree with the pattern.
  task automatic measure(int chain, output int length, output bit invert);
    length = 0;
    invert = 1'b0;
    for (int delay = 1; delay + SEARCH_BITS <= SHIFT_CYCLES && length == 0; delay++) begin
      for (int sense = 0; sense < 2 && length == 0; sense++) begin
        bit agree = 1'b1;
        for (int bit_index = 0; bit_index < SEARCH_BITS && agree; bit_index++) begin
          int cycle = delay - 1 + bit_index;
          agree = sample[chain][cycle] === (pattern[chain][cycle - delay + 1] ^ sense[0]);
        end
        if (agree) begin
          length = delay;
          invert = sense[0];
        end
      end
    end
  endtask

  function automatic string sense_name(bit invert);
    return invert ? "inverted" : "true";
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  length;
      bit  invert;
      int  wrong;
      int  compared;
      string domain = IN_CFG_CLK[chain] ? "cfg_clk" : "clk";
      measure(chain, length, invert);
      wrong = mismatches(chain, EXPECTED_LENGTH[chain], INVERTS[chain], SHIFT_CYCLES);
      compared = SHIFT_CYCLES - EXPECTED_LENGTH[chain] + 1;
      if (READABLE[chain] && wrong == 0 && length == EXPECTED_LENGTH[chain] && invert == INVERTS[chain]) begin
        $display("PASS chain %0d %s length %0d %s, %0d bits compared", chain, domain, length,
                 sense_name(invert), compared);
      end else begin
        failed++;
        $display("FAIL chain %0d %s expected length %0d %s%s, measured %s, %0d of %0d bits wrong (first at shift %0d)",
                 chain, domain, EXPECTED_LENGTH[chain], sense_name(INVERTS[chain]),
                 READABLE[chain] ? "" : " (netlist trace failed)",
                 length == 0 ? "no length" : $sformatf("length %0d %s", length, sense_name(invert)),
                 wrong, compared, first_mismatch(chain, EXPECTED_LENGTH[chain], INVERTS[chain]));
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
  endtask

endmodule
