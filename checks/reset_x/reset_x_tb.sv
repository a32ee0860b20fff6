`timescale 1ns/1fs

module reset_x_tb;

  localparam int IDLE_CLK_CYCLES = 300;
  localparam int ACK_TIMEOUT_CYCLES = 40;

  // PINS
  // Data inputs stay unknown throughout; only valids, requests, resets and scan_en are driven.
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         cfg_rst_n = 1'bx;
  logic         reg_req = 1'bx;
  logic         reg_write = 1'bx;
  logic [5:0]   reg_addr = 'x;
  logic         freeze;
  logic         fault;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  wmv dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rec_valid(1'b0),
    .rec_vertex({128{1'bx}}),
    .rec_crc({32{1'bx}}),
    .rec_tile({16{1'bx}}),
    .tap_valid(1'b0),
    .tap_pos({32{1'bx}}),
    .tap_rgb({120{1'bx}}),
    .tap_src({480{1'bx}}),
    .tap_addr({96{1'bx}}),
    .freeze(freeze),
    .fault(fault),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata({32{1'bx}}),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in({8{1'bx}}),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Functional periods of the kit; cfg_clk starts a third of its period late, since the clocks are unrelated.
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
        #(cfg_ns / 3.0);
        forever #(cfg_ns / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // ARMING
  // A reset takes effect at the third edge of its clock that follows the fall of the pin. From a quarter
  // period after that edge on, the domain's outputs must be known.
  bit reset_fallen = 1'b0;
  bit clk_armed = 1'b0;
  bit cfg_armed = 1'b0;

  initial begin
    wait (reset_fallen);
    repeat (3) @(posedge clk);
    #(clk_ns / 4.0);
    clk_armed = 1'b1;
  end

  initial begin
    wait (reset_fallen);
    repeat (3) @(posedge cfg_clk);
    #(cfg_ns / 4.0);
    cfg_armed = 1'b1;
  end

  // CHECKS
  // Outputs are sampled at every edge of either clock once their domain is armed.
  int    samples [4];
  int    unknown [4];
  real   first_unknown [4];
  real   armed_at [4];
  string output_name [4] = '{"freeze", "fault", "reg_ack", "reg_rdata"};

  task automatic observe(int index, bit armed, logic [31:0] value);
    if (!armed) begin
      return;
    end
    if (samples[index] == 0) begin
      armed_at[index] = $realtime;
    end
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("unknown %s = %b at %0.3f ns", output_name[index], value, $realtime);
      end
      unknown[index]++;
    end
  endtask

  always @(posedge clk or negedge clk or posedge cfg_clk or negedge cfg_clk) begin
    observe(0, clk_armed, 32'(freeze));
    observe(1, clk_armed, 32'(fault));
    observe(2, cfg_armed, 32'(reg_ack));
    observe(3, cfg_armed, reg_rdata);
  end

  // REGISTER READS
  // Every mapped address and one unmapped one, each held until the edge that samples reg_ack high.
  int    reads_answered = 0;
  int    reads_lost = 0;
  bit [5:0] read_addresses [] = '{6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09,
                                  6'h0A, 6'h0B, 6'h10, 6'h11, 6'h12, 6'h14, 6'h15, 6'h16, 6'h3F};

  task automatic read_register(bit [5:0] address);
    int cycles = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT_CYCLES);
    if (reg_ack === 1'b1) begin
      reads_answered++;
    end else begin
      reads_lost++;
      $display("no reg_ack for a read of 0x%02h after %0d cfg_clk cycles", address, cycles);
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
  endtask

  // START
  // Every output must be unknown before the first edge, or the run did not start from X and proves nothing.
  int unknown_at_start = 0;

  initial begin
    #(clk_ns / 4.0);
    unknown_at_start = int'($isunknown(freeze)) + int'($isunknown(fault)) + int'($isunknown(reg_ack))
                       + int'($isunknown(reg_rdata));
  end

  // SEQUENCE
  // Unknown reset pins for two cfg_clk periods, both resets low for the specification's minimum length
  // (four cfg_clk plus four clk periods), then idle with valids low, then the register reads.
  initial begin
    automatic real reset_ns;
    automatic int  failed = 0;
    reset_ns = 4.0 * cfg_ns + 4.0 * clk_ns;
    #(2.0 * cfg_ns + clk_ns / 5.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reset_fallen = 1'b1;
    #(reset_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (IDLE_CLK_CYCLES) @(posedge clk);
    repeat (8) @(posedge cfg_clk);
    foreach (read_addresses[index]) begin
      read_register(read_addresses[index]);
    end
    repeat (8) @(posedge cfg_clk);

    if (unknown_at_start != 4) begin
      failed++;
      $display("FAIL only %0d of 4 outputs unknown at the start", unknown_at_start);
    end else begin
      $display("PASS 4 of 4 outputs unknown at the start");
    end
    for (int index = 0; index < 4; index++) begin
      if (samples[index] == 0) begin
        failed++;
        $display("FAIL %s never sampled", output_name[index]);
      end else if (unknown[index] != 0) begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.3f ns", output_name[index], unknown[index],
                 samples[index], first_unknown[index]);
      end else begin
        $display("PASS %s known in %0d samples from %0.3f ns", output_name[index], samples[index],
                 armed_at[index]);
      end
    end
    if (reads_lost != 0) begin
      failed++;
      $display("FAIL %0d of %0d register reads got no reg_ack", reads_lost, read_addresses.size());
    end else begin
      $display("PASS %0d register reads acknowledged", reads_answered);
    end
    if (failed != 0) begin
      $error("%0d reset checks failed", failed);
    end
    $finish;
  end

endmodule
