module wmv_model_test;
  import wmv_model_pkg::*;

  int failures = 0;
  string broken = "";                             // +broken=NAME feeds that test a wrong expectation

  function automatic void expect_equal(string name, longint seen, longint wanted);
    if (broken == name)
      wanted = wanted + 1;
    if (seen != wanted) begin
      $display("FAIL %s: %0d (%0h), expected %0d (%0h)", name, seen, seen, wanted, wanted);
      failures++;
    end
  endfunction

  // 16 x 16 pixel tile with its top left corner at (x, y) pixels
  function automatic logic [127:0] square(int x, int y);
    return make_vertex(16 * x, 16 * y, 16 * x + 256, 16 * y, 16 * x + 256, 16 * y + 256, 16 * x, 16 * y + 256);
  endfunction

  // CRC
  task automatic test_crc();
    expect_equal("crc", crc32_text("123456789"), 32'hCBF43926);
  endtask

  // IDENTITY MESH
  task automatic test_identity(int x, int y);
    logic [127:0] vertex;
    logic [119:0] src;
    logic [29:0] rgb;
    logic [23:0] addr;
    longint qx;
    longint qy;
    int bad_fraction;
    int bad_address;
    int bad_filter;
    pixel_raw_t raw;
    vertex = square(x, y);
    bad_fraction = 0;
    bad_address = 0;
    bad_filter = 0;
    for (int row = 0; row < 16; row++)
      for (int col = 0; col < 16; col++) begin
        interpolate(vertex, col, row, qx, qy);
        if ((qx & 7) != 0 || (qy & 7) != 0)
          bad_fraction++;
        if ((qx >>> 3) != x + col || (qy >>> 3) != y + row)
          bad_address++;
        // vertical edge through the 2x2 window: the identity must not blur it
        src = {30'h3FFFFFFF, 30'h0, 30'h3FFFFFFF, 30'($urandom)};
        engine_pixel(vertex, {4'(row), 4'(col)}, src, rgb, addr);
        if (rgb != src[29:0])
          bad_filter++;
        if (addr != {12'(y + row), 12'(x + col)})
          bad_address++;
        raw = pixel_check(vertex, {4'(row), 4'(col)}, src[29:0], src, {12'(y + row), 12'(x + col)});
        if (raw != '0)
          bad_filter++;
      end
    expect_equal($sformatf("identity_fraction_%0d_%0d", x, y), bad_fraction, 0);
    expect_equal($sformatf("identity_address_%0d_%0d", x, y), bad_address, 0);
    expect_equal($sformatf("identity_refilter_%0d_%0d", x, y), bad_filter, 0);
  endtask

  // ROUNDING
  task automatic test_rounding();
    logic [127:0] vertex;
    longint qx;
    longint qy;
    // every vertex at -19/16 pixel: (V - 8) / 2 = -13.5 eighths rounds up to -13
    vertex = make_vertex(-19, -19, -19, -19, -19, -19, -19, -19);
    interpolate(vertex, 5, 9, qx, qy);
    expect_equal("round_half_negative_x", qx, -13);
    expect_equal("round_half_negative_y", qy, -13);
    // -20/16 pixel: -14 eighths exactly, address -2, fraction 2
    vertex = make_vertex(-20, -21, -20, -21, -20, -21, -20, -21);
    interpolate(vertex, 0, 0, qx, qy);
    expect_equal("round_exact_negative", qx, -14);
    expect_equal("round_address_negative", qx >>> 3, -2);
    expect_equal("round_fraction_negative", qx & 7, 2);
    // -21/16: -14.5 eighths rounds up to -14, not away from zero
    expect_equal("round_half_negative_odd", qy, -14);
    // -17/16: -12.5 eighths rounds to -12, where truncation of the biased sum would give -11
    vertex = make_vertex(-17, 3, -17, 3, -17, 3, -17, 3);
    interpolate(vertex, 15, 15, qx, qy);
    expect_equal("round_half_negative_bias", qx, -12);
    expect_equal("round_half_positive", qy, -2);
    // refilter rounds half up: 0.5 of a code becomes 1
    expect_equal("refilter_half", refilter(0, 1, 0, 0, 4, 0), 1);
    expect_equal("refilter_below_half", refilter(0, 1, 0, 0, 3, 0), 0);
    expect_equal("refilter_top", refilter(1023, 1023, 1023, 1023, 7, 7), 1023);
  endtask

  // FOLD CHECK
  task automatic test_fold();
    record_raw_t raw;
    config_t cfg;
    logic [127:0] vertex;
    cfg = config_reset();
    vertex = square(100, 50);
    raw = record_check(vertex, 16'd7, crc32_record(vertex, 16'd7));
    expect_equal("fold_identity_cross", raw.cross0, 65536);
    expect_equal("fold_identity_mask", record_mask(raw, cfg), 0);
    cfg.control[0] = 1'b1;
    expect_equal("fold_identity_sign1", record_mask(raw, cfg), 4'b0100);
    cfg.control[0] = 1'b0;

    // area window edges: the identity tile has area 65536/256 = 256 pixels
    cfg.area_min = 65536;
    cfg.area_max = 65536;
    expect_equal("area_at_both_edges", record_mask(raw, cfg), 0);
    cfg.area_min = 65537;
    expect_equal("area_below_min", record_mask(raw, cfg), 4'b1000);
    cfg.area_min = 65536;
    cfg.area_max = 65535;
    expect_equal("area_above_max", record_mask(raw, cfg), 4'b1000);

    // odd C0 + C2 compares exactly: half a unit outside still fails
    vertex = make_vertex(0, 0, 3, 0, 3, 1, 0, 1);
    raw = record_check(vertex, 16'd0, 32'd0);
    expect_equal("area_odd_sum", longint'(raw.cross0) + raw.cross2, 6);
    vertex = make_vertex(0, 0, 3, 0, 4, 1, 0, 1);
    raw = record_check(vertex, 16'd0, 32'd0);
    expect_equal("area_odd_sum_7", longint'(raw.cross0) + raw.cross2, 7);
    cfg.area_min = 4;
    cfg.area_max = 4;
    expect_equal("area_half_above", record_mask(raw, cfg) & 4'b1000, 4'b1000);
    cfg.area_min = 3;
    cfg.area_max = 3;
    expect_equal("area_half_below", record_mask(raw, cfg) & 4'b1000, 4'b1000);
    cfg.area_min = 3;
    cfg.area_max = 4;
    expect_equal("area_odd_inside", record_mask(raw, cfg) & 4'b1000, 0);
    expect_equal("crc_bad", raw.crc_bad, 1);

    // edge range: 2047/16 passes, 2048/16 fails, in x and in y
    cfg = config_reset();
    vertex = make_vertex(0, 0, 2047, 0, 2047, 2047, 0, 2047);
    raw = record_check(vertex, 16'd3, crc32_record(vertex, 16'd3));
    expect_equal("range_max", record_mask(raw, cfg), 0);
    vertex = make_vertex(0, 0, 2048, 0, 2048, 100, 0, 100);
    raw = record_check(vertex, 16'd3, crc32_record(vertex, 16'd3));
    expect_equal("range_x", raw.range_bad, 1);
    vertex = make_vertex(0, 0, 100, 0, 100, 2048, 0, 2048);
    raw = record_check(vertex, 16'd3, crc32_record(vertex, 16'd3));
    expect_equal("range_y", raw.range_bad, 1);
    // edges of 4096/16 keep nothing in their low 12 bits, so every product is 0
    vertex = make_vertex(0, 0, 4096, 0, 4096, 4096, 0, 4096);
    raw = record_check(vertex, 16'd3, crc32_record(vertex, 16'd3));
    expect_equal("range_low12_products", raw.cross0, 0);
    expect_equal("range_low12_mask", record_mask(raw, cfg), 4'b0110);
    vertex = make_vertex(0, 0, -2048, 0, -2047, 100, 0, 100);
    raw = record_check(vertex, 16'd3, crc32_record(vertex, 16'd3));
    expect_equal("range_min", raw.range_bad, 0);
  endtask

  // SAMPLER
  task automatic test_lfsr();
    logic [15:0] state;
    int period;
    expect_equal("lfsr_next", lfsr_next(16'hACE1), 16'h5670);
    state = lfsr_next(16'hACE1);
    period = 1;
    while (state != 16'hACE1 && period < 70000) begin
      state = lfsr_next(state);
      period++;
    end
    expect_equal("lfsr_period", period, 65535);
  endtask

  // CYCLE MODEL
  // Latency of a record fault and of a pixel fault, counted from the sampling edge as 1.
  task automatic test_latency();
    wmv_model model;
    pins_t pins;
    logic [127:0] vertex;
    int record_rise;
    int beat_rise;
    int freeze_rise;
    logic [29:0] rgb;
    logic [23:0] addr;
    model = new();
    pins = '0;
    for (int e = 1; e <= 4; e++)
      void'(model.clk_edge(pins, real'(e)));
    pins.rst_n = 1'b1;
    for (int e = 5; e <= 10; e++)
      void'(model.clk_edge(pins, real'(e)));
    vertex = square(200, 100);
    record_rise = 0;
    beat_rise = 0;
    freeze_rise = 0;
    for (int e = 1; e <= 30; e++) begin
      pins.rec_valid = e == 1 || e == 3;
      pins.rec_tile = e == 1 ? 16'd0 : 16'd1;
      pins.rec_vertex = vertex;
      pins.rec_crc = crc32_record(vertex, pins.rec_tile) ^ (e == 3);
      pins.tap_valid = e == 2 || e == 5;
      pins.tap_pos = {8'h03, 8'h02, 8'h01, 8'h00};
      for (int p = 0; p < 4; p++) begin
        engine_pixel(vertex, pins.tap_pos[8*p +: 8], pins.tap_src[120*p +: 120], rgb, addr);
        pins.tap_rgb[30*p +: 30] = rgb ^ (e == 5 ? 30'd1 : 30'd0);
        pins.tap_addr[24*p +: 24] = addr;
      end
      void'(model.clk_edge(pins, real'(100 + e)));
      if (model.first().out.fault && record_rise == 0)
        record_rise = e - 2;
      else if (model.first().out.fault && record_rise != 0 && beat_rise == 0)
        beat_rise = e - 4;
      if (model.first().out.freeze && freeze_rise == 0)
        freeze_rise = e - 2;
    end
    expect_equal("record_to_freeze", record_rise, RECORD_TO_FREEZE);
    expect_equal("record_to_freeze_freeze", freeze_rise, RECORD_TO_FREEZE);
    expect_equal("tap_to_freeze", beat_rise, TAP_TO_FREEZE);
    expect_equal("tile1_record_faults", model.first().read(REG_CUR_RECORD_FAULTS), 1);
    expect_equal("tile1_pixel_checks", model.first().read(REG_CUR_PIXEL_CHECKS), 2 * LANES);
    expect_equal("tile1_pixel_faults", model.first().read(REG_CUR_PIXEL_FAULTS), LANES);
    expect_equal("status_tag", model.first().read(REG_STATUS), 32'h7);
  endtask

  initial begin
    void'($value$plusargs("broken=%s", broken));
    test_crc();
    test_identity(100, 50);
    test_identity(-100, -37);
    test_rounding();
    test_fold();
    test_lfsr();
    test_latency();
    if (failures == 0)
      $display("MODEL TESTS PASS");
    else
      $fatal(1, "MODEL TESTS FAIL (%0d)", failures);
    $finish;
  end
endmodule
