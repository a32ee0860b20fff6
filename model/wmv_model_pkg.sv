package wmv_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LATENCIES
  localparam int LANES = 2;
  localparam int TAP_TO_FREEZE = 10;             // sampling edge counts as 1
  localparam int RECORD_TO_FREEZE = 8;
  localparam int TAP_AGE = TAP_TO_FREEZE - 2;    // edges from sampling to freeze control
  localparam int RECORD_AGE = RECORD_TO_FREEZE - 2;
  localparam int RING = 16;
  localparam logic [15:0] SEED_RESET = 16'hACE1;
  localparam logic [31:0] ID_VALUE = 32'h574D5600 | LANES;
  localparam logic [23:0] COUNT_MAX = 24'hFFFFFF;

  // REGISTER ADDRESSES
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_AREA_MIN = 6'h02;
  localparam logic [5:0] REG_AREA_MAX = 6'h03;
  localparam logic [5:0] REG_TOLERANCE = 6'h04;
  localparam logic [5:0] REG_SEED = 6'h05;
  localparam logic [5:0] REG_FREEZE_LIMIT = 6'h06;
  localparam logic [5:0] REG_COMMAND = 6'h07;
  localparam logic [5:0] REG_STATUS = 6'h08;
  localparam logic [5:0] REG_LOG_KIND = 6'h09;
  localparam logic [5:0] REG_LOG_WHERE = 6'h0A;
  localparam logic [5:0] REG_SAMPLER = 6'h0B;
  localparam logic [5:0] REG_CUR_RECORD_FAULTS = 6'h10;
  localparam logic [5:0] REG_CUR_PIXEL_FAULTS = 6'h11;
  localparam logic [5:0] REG_CUR_PIXEL_CHECKS = 6'h12;
  localparam logic [5:0] REG_PREV_RECORD_FAULTS = 6'h14;
  localparam logic [5:0] REG_PREV_PIXEL_FAULTS = 6'h15;
  localparam logic [5:0] REG_PREV_PIXEL_CHECKS = 6'h16;

  // FAULT KINDS
  localparam int KIND_CRC = 0;
  localparam int KIND_RANGE = 1;
  localparam int KIND_SIGN = 2;
  localparam int KIND_AREA = 3;
  localparam int KIND_ADDRESS = 4;
  localparam int KIND_CHANNEL = 5;

  // RESET VALUES
  localparam logic [6:0] CONTROL_RESET = 7'h7E;
  localparam logic [31:0] AREA_MIN_RESET = 32'h80000000;
  localparam logic [31:0] AREA_MAX_RESET = 32'h7FFFFFFF;

  // TYPES
  typedef struct packed {
    logic [6:0] control;                         // bit 0 sign, bits 6:1 enables
    logic signed [31:0] area_min;
    logic signed [31:0] area_max;
    logic [29:0] tolerance;
    logic [15:0] seed;
    logic [23:0] limit;
  } config_t;

  typedef struct packed {
    logic crc_bad;
    logic range_bad;
    logic signed [31:0] cross0;
    logic signed [31:0] cross1;
    logic signed [31:0] cross2;
    logic signed [31:0] cross3;
  } record_raw_t;

  typedef struct packed {
    logic addr_bad;
    logic [2:0][9:0] diff;                       // per channel, index 0 is B
  } pixel_raw_t;

  typedef struct packed {
    logic [23:0] record_faults;
    logic [23:0] pixel_faults;
    logic [23:0] pixel_checks;
    logic [23:0] frame_faults;
  } bank_t;

  typedef struct packed {
    logic full;
    logic [5:0] kind;
    logic [1:0] lane;
    logic [15:0] tile;
    logic [7:0] pos;
  } log_t;

  // Inputs of one clk edge as seen at the pins.
  typedef struct packed {
    logic rst_n;
    logic rec_valid;
    logic [127:0] rec_vertex;
    logic [31:0] rec_crc;
    logic [15:0] rec_tile;
    logic tap_valid;
    logic [31:0] tap_pos;
    logic [119:0] tap_rgb;
    logic [479:0] tap_src;
    logic [95:0] tap_addr;
  } pins_t;

  // What the input side delivers to freeze control at one edge.
  typedef struct packed {
    longint edge_number;
    logic known;
    logic in_reset;
    logic record_accepted;
    logic beat_accepted;
    logic beat_t2;                               // beat sampled one edge earlier reaches the sampler
    logic record_event;
    logic record_tag;
    logic record_start;
    logic [15:0] record_tile;
    record_raw_t record_raw;
    longint record_edge;
    logic lane_event;
    logic lane_tag;
    logic [15:0] lane_tile;
    logic [3:0][7:0] lane_pos;
    pixel_raw_t [3:0] lane_pixel;
    longint beat_edge;
  } arrivals_t;

  typedef struct packed {
    logic fault;
    logic freeze;
  } outputs_t;

  // CRC-32
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    return value;
  endfunction

  function automatic logic [31:0] crc32_text(string text);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < text.len(); i++)
      crc = crc32_byte(crc, text[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_record(logic [127:0] vertex, logic [15:0] tile);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < 16; i++)
      crc = crc32_byte(crc, vertex[8*i +: 8]);
    crc = crc32_byte(crc, tile[7:0]);
    crc = crc32_byte(crc, tile[15:8]);
    return ~crc;
  endfunction

  // VERTICES
  function automatic int vertex_x(logic [127:0] vertex, int k);
    logic signed [15:0] value;
    value = vertex[32*k +: 16];
    return int'(value);
  endfunction

  function automatic int vertex_y(logic [127:0] vertex, int k);
    logic signed [15:0] value;
    value = vertex[32*k+16 +: 16];
    return int'(value);
  endfunction

  function automatic logic [127:0] make_vertex(int x0, int y0, int x1, int y1, int x2, int y2, int x3, int y3);
    logic [127:0] vertex;
    vertex[15:0] = x0[15:0];
    vertex[31:16] = y0[15:0];
    vertex[47:32] = x1[15:0];
    vertex[63:48] = y1[15:0];
    vertex[79:64] = x2[15:0];
    vertex[95:80] = y2[15:0];
    vertex[111:96] = x3[15:0];
    vertex[127:112] = y3[15:0];
    return vertex;
  endfunction

  function automatic int low12(int value);
    int field;
    field = value & 12'hFFF;
    return field >= 2048 ? field - 4096 : field;
  endfunction

  // FOLD CHECK
  function automatic record_raw_t record_check(logic [127:0] vertex, logic [15:0] tile, logic [31:0] crc);
    record_raw_t raw;
    int ex [4];
    int ey [4];
    longint product [4];
    raw.crc_bad = crc32_record(vertex, tile) != crc;
    raw.range_bad = 1'b0;
    for (int k = 0; k < 4; k++) begin
      ex[k] = vertex_x(vertex, (k + 1) % 4) - vertex_x(vertex, k);
      ey[k] = vertex_y(vertex, (k + 1) % 4) - vertex_y(vertex, k);
      if (ex[k] < -2048 || ex[k] > 2047 || ey[k] < -2048 || ey[k] > 2047)
        raw.range_bad = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      int previous;
      previous = (k + 3) % 4;
      product[k] = longint'(low12(ex[previous])) * low12(ey[k]) - longint'(low12(ey[previous])) * low12(ex[k]);
    end
    raw.cross0 = 32'(product[0]);
    raw.cross1 = 32'(product[1]);
    raw.cross2 = 32'(product[2]);
    raw.cross3 = 32'(product[3]);
    return raw;
  endfunction

  function automatic logic sign_bad(record_raw_t raw, logic sign);
    longint product [4];
    logic bad;
    product[0] = raw.cross0;
    product[1] = raw.cross1;
    product[2] = raw.cross2;
    product[3] = raw.cross3;
    bad = 1'b0;
    for (int k = 0; k < 4; k++)
      if (sign ? product[k] >= 0 : product[k] <= 0)
        bad = 1'b1;
    return bad;
  endfunction

  function automatic logic area_bad(record_raw_t raw, logic signed [31:0] area_min, logic signed [31:0] area_max);
    longint sum;
    sum = longint'(raw.cross0) + longint'(raw.cross2);
    return sum < 2 * longint'(area_min) || sum > 2 * longint'(area_max);
  endfunction

  // Kind mask of a record before the enables.
  function automatic logic [3:0] record_mask(record_raw_t raw, config_t cfg);
    logic [3:0] mask;
    mask[KIND_CRC] = raw.crc_bad;
    mask[KIND_RANGE] = raw.range_bad;
    mask[KIND_SIGN] = sign_bad(raw, cfg.control[0]);
    mask[KIND_AREA] = area_bad(raw, cfg.area_min, cfg.area_max);
    return mask;
  endfunction

  // INTERPOLATION AND REFILTER
  function automatic void interpolate(logic [127:0] vertex, int col, int row, output longint qx, output longint qy);
    longint weight [4];
    longint px;
    longint py;
    int a;
    int b;
    a = 2 * col + 1;
    b = 2 * row + 1;
    weight[0] = (32 - a) * (32 - b);
    weight[1] = a * (32 - b);
    weight[2] = a * b;
    weight[3] = (32 - a) * b;
    px = 0;
    py = 0;
    for (int k = 0; k < 4; k++) begin
      px += weight[k] * vertex_x(vertex, k);
      py += weight[k] * vertex_y(vertex, k);
    end
    qx = (px - 8192 + 1024) >>> 11;
    qy = (py - 8192 + 1024) >>> 11;
  endfunction

  function automatic int refilter(int p00, int p10, int p01, int p11, int fx, int fy);
    return ((8 - fx) * (8 - fy) * p00 + fx * (8 - fy) * p10 + (8 - fx) * fy * p01 + fx * fy * p11 + 32) >>> 6;
  endfunction

  function automatic int source_channel(logic [119:0] src, int corner, int channel);
    return int'(src[30*corner + 10*channel +: 10]);
  endfunction

  // The engine's correct answer for one pixel, used to build traffic.
  function automatic void engine_pixel(logic [127:0] vertex, logic [7:0] pos, logic [119:0] src,
                                       output logic [29:0] rgb, output logic [23:0] addr);
    longint qx;
    longint qy;
    int fx;
    int fy;
    longint ax;
    longint ay;
    interpolate(vertex, int'(pos[3:0]), int'(pos[7:4]), qx, qy);
    fx = int'(qx & 7);
    fy = int'(qy & 7);
    ax = qx >>> 3;
    ay = qy >>> 3;
    addr = {ay[11:0], ax[11:0]};
    for (int c = 0; c < 3; c++)
      rgb[10*c +: 10] = 10'(refilter(source_channel(src, 0, c), source_channel(src, 1, c),
                                     source_channel(src, 2, c), source_channel(src, 3, c), fx, fy));
  endfunction

  function automatic pixel_raw_t pixel_check(logic [127:0] vertex, logic [7:0] pos, logic [29:0] rgb,
                                             logic [119:0] src, logic [23:0] addr);
    pixel_raw_t raw;
    longint qx;
    longint qy;
    int fx;
    int fy;
    int expected;
    int engine;
    logic signed [11:0] tap_x;
    logic signed [11:0] tap_y;
    interpolate(vertex, int'(pos[3:0]), int'(pos[7:4]), qx, qy);
    fx = int'(qx & 7);
    fy = int'(qy & 7);
    tap_x = addr[11:0];
    tap_y = addr[23:12];
    raw.addr_bad = (qx >>> 3) != longint'(tap_x) || (qy >>> 3) != longint'(tap_y);
    for (int c = 0; c < 3; c++) begin
      expected = refilter(source_channel(src, 0, c), source_channel(src, 1, c),
                          source_channel(src, 2, c), source_channel(src, 3, c), fx, fy);
      engine = int'(rgb[10*c +: 10]);
      raw.diff[c] = 10'(expected > engine ? expected - engine : engine - expected);
    end
    return raw;
  endfunction

  // Kind mask of a lane check before the enables: bit 0 ADDRESS, bit 1 CHANNEL.
  function automatic logic [1:0] pixel_mask(pixel_raw_t raw, logic [29:0] tolerance);
    logic channel_bad;
    channel_bad = 1'b0;
    for (int c = 0; c < 3; c++)
      if (raw.diff[c] > tolerance[10*c +: 10])
        channel_bad = 1'b1;
    return {channel_bad, raw.addr_bad};
  endfunction

  // SAMPLER
  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
  endfunction

  function automatic config_t config_reset();
    config_t cfg;
    cfg.control = CONTROL_RESET;
    cfg.area_min = AREA_MIN_RESET;
    cfg.area_max = AREA_MAX_RESET;
    cfg.tolerance = '0;
    cfg.seed = SEED_RESET;
    cfg.limit = 24'd1;
    return cfg;
  endfunction

  function automatic logic [23:0] saturate_add(logic [23:0] count);
    return count == COUNT_MAX ? count : count + 24'd1;
  endfunction

  // INPUT SIDE
  // Record intake, slots, frames and the raw checks. None of it depends on a register, so one copy
  // serves every candidate history of the register port.
  class wmv_input_model;
    logic [1:0] sync;                            // reset synchronizer, index 1 is the output
    bit known;
    longint edge_count;
    int reset_count;                             // reset episodes so far
    bit resetting;

    // in flight, indexed by sampling edge modulo RING
    bit record_valid [RING];
    logic [15:0] record_tile [RING];
    logic [127:0] record_vertex [RING];
    record_raw_t record_raw [RING];
    logic record_tag [RING];
    logic record_start [RING];
    int record_id [RING];
    bit beat_valid [RING];
    logic [31:0] beat_pos [RING];
    logic [119:0] beat_rgb [RING];
    logic [479:0] beat_src [RING];
    logic [95:0] beat_addr [RING];
    bit beat_checked [RING];
    logic beat_tag [RING];
    logic [15:0] beat_tile [RING];
    pixel_raw_t beat_pixel [RING][4];

    // slots: 0 CURRENT, 1 NEXT
    bit slot_valid [2];
    logic [127:0] slot_vertex [2];
    logic [15:0] slot_tile [2];
    logic slot_tag [2];
    int slot_id [2];

    logic frame_tag;
    logic [15:0] last_good_tile;
    int next_id;

    function new();
      sync = 2'b11;
      known = 0;
      edge_count = 0;
      reset_count = 0;
      resetting = 0;
      next_id = 1;
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < RING; i++) begin
        record_valid[i] = 0;
        beat_valid[i] = 0;
        beat_checked[i] = 0;
      end
      for (int s = 0; s < 2; s++) begin
        slot_valid[s] = 0;
        slot_id[s] = 0;
      end
      frame_tag = 1'b0;
      last_good_tile = '0;
    endfunction

    function int slot_of_record(int id);
      for (int s = 0; s < 2; s++)
        if (slot_valid[s] && slot_id[s] == id)
          return s;
      return -1;
    endfunction

    // One rising edge of clk with the pins as sampled there.
    function arrivals_t step(pins_t pins);
      arrivals_t out;
      int index;
      int slot;
      bit in_reset;
      out = '0;
      edge_count++;
      in_reset = sync[1] == 1'b0;
      sync = {sync[0], pins.rst_n};
      out.in_reset = in_reset;
      out.edge_number = edge_count;
      if (in_reset) begin
        if (!resetting)
          reset_count++;
        resetting = 1;
        known = 1;
        clear();
        out.known = 1;
        return out;
      end
      resetting = 0;
      out.known = known;

      // freeze control arrivals
      index = int'((edge_count - RECORD_AGE) % RING);
      if (edge_count > RECORD_AGE && record_valid[index]) begin
        out.record_event = 1;
        out.record_tag = record_tag[index];
        out.record_start = record_start[index];
        out.record_tile = record_tile[index];
        out.record_raw = record_raw[index];
        out.record_edge = edge_count - RECORD_AGE;
        record_valid[index] = 0;
      end
      index = int'((edge_count - TAP_AGE) % RING);
      if (edge_count > TAP_AGE && beat_valid[index] && beat_checked[index]) begin
        out.lane_event = 1;
        out.lane_tag = beat_tag[index];
        out.lane_tile = beat_tile[index];
        for (int p = 0; p < 4; p++) begin
          out.lane_pos[p] = beat_pos[index][8*p +: 8];
          out.lane_pixel[p] = beat_pixel[index][p];
        end
        out.beat_edge = edge_count - TAP_AGE;
      end
      if (edge_count > TAP_AGE)
        beat_valid[index] = 0;

      // T3: the lanes take the CURRENT slot as it stands before this edge
      index = int'((edge_count - 2) % RING);
      if (edge_count > 2 && beat_valid[index]) begin
        beat_checked[index] = slot_valid[0];
        beat_tag[index] = slot_tag[0];
        beat_tile[index] = slot_tile[0];
        if (slot_valid[0])
          for (int p = 0; p < 4; p++)
            beat_pixel[index][p] = pixel_check(slot_vertex[0], beat_pos[index][8*p +: 8], beat_rgb[index][30*p +: 30],
                                               beat_src[index][120*p +: 120], beat_addr[index][24*p +: 24]);
      end

      // R3: CRC compare and frame start, tag into the record's slot
      if (edge_count > 2 && record_valid[index]) begin
        if (!record_raw[index].crc_bad) begin
          if (record_tile[index] == 16'd0 || record_tile[index] < last_good_tile) begin
            frame_tag = ~frame_tag;
            record_start[index] = 1'b1;
          end
          last_good_tile = record_tile[index];
        end
        record_tag[index] = frame_tag;
        slot = slot_of_record(record_id[index]);
        if (slot >= 0)
          slot_tag[slot] = frame_tag;
      end

      // T2: the first beat of a tile promotes NEXT
      index = int'((edge_count - 1) % RING);
      if (edge_count > 1 && beat_valid[index]) begin
        out.beat_t2 = 1;
        if (beat_pos[index][7:0] == 8'd0) begin
          slot_valid[0] = slot_valid[1];
          slot_vertex[0] = slot_vertex[1];
          slot_tile[0] = slot_tile[1];
          slot_tag[0] = slot_tag[1];
          slot_id[0] = slot_id[1];
          slot_valid[1] = 0;
        end
      end

      // R2: slot write into NEXT
      if (edge_count > 1 && record_valid[index]) begin
        slot_valid[1] = 1;
        slot_vertex[1] = record_vertex[index];
        slot_tile[1] = record_tile[index];
        slot_tag[1] = frame_tag;
        slot_id[1] = record_id[index];
      end

      // T1 and R1
      index = int'(edge_count % RING);
      record_valid[index] = pins.rec_valid;
      beat_valid[index] = pins.tap_valid;
      beat_checked[index] = 0;
      if (pins.rec_valid) begin
        out.record_accepted = 1;
        record_tile[index] = pins.rec_tile;
        record_vertex[index] = pins.rec_vertex;
        record_raw[index] = record_check(pins.rec_vertex, pins.rec_tile, pins.rec_crc);
        record_start[index] = 1'b0;
        record_tag[index] = frame_tag;
        record_id[index] = next_id++;
      end
      if (pins.tap_valid) begin
        out.beat_accepted = 1;
        beat_pos[index] = pins.tap_pos;
        beat_rgb[index] = pins.tap_rgb;
        beat_src[index] = pins.tap_src;
        beat_addr[index] = pins.tap_addr;
      end
      return out;
    endfunction
  endclass

  // A register access as the register port presents it to the clk side.
  typedef struct packed {
    logic active;
    logic write;
    logic [5:0] addr;
    logic [31:0] wdata;
  } access_t;

  localparam int ACCESS_IDLE = 0;
  localparam int ACCESS_PENDING = 1;
  localparam int ACCESS_DONE = 2;

  // CONTROL SIDE
  // Sampler, configuration, freeze control and the register file. One object is one candidate history:
  // the edge W at which the clk side performs an access is not visible at the pins, and neither is
  // which checks in flight at W took the old value of the register written.
  class wmv_control_model;
    config_t cfg;
    config_t cfg_before;                          // value before the latest write
    longint cfg_write_edge;
    bit record_switched;                         // a record in flight at the latest write took the new value
    bit beat_switched;
    logic [15:0] lfsr;
    logic [1:0] pick [RING];                     // sampler base of each beat in flight
    logic current_tag;
    bank_t bank [2];
    log_t log_entry;
    logic freeze_state;
    logic fault_state;
    outputs_t out;

    int access_state;
    real access_time;
    int access_reset_count;
    logic [31:0] access_rdata;
    bit access_met_fault;                        // a fault reached freeze control at the access edge
    int took_old;                                // changed checks in flight at a write, by the value taken
    int took_new;

    function new();
      reset();
      out = '0;
      access_state = ACCESS_IDLE;
      took_old = 0;
      took_new = 0;
    endfunction

    function wmv_control_model copy();
      wmv_control_model twin;
      twin = new this;
      return twin;
    endfunction

    function void reset();
      cfg = config_reset();
      cfg_before = cfg;
      cfg_write_edge = -100;
      record_switched = 0;
      beat_switched = 0;
      lfsr = SEED_RESET;
      for (int i = 0; i < RING; i++)
        pick[i] = '0;
      current_tag = 1'b0;
      bank[0] = '0;
      bank[1] = '0;
      log_entry = '0;
      freeze_state = 1'b0;
      fault_state = 1'b0;
    endfunction

    function logic [31:0] read(logic [5:0] addr);
      case (addr)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return {25'd0, cfg.control};
        REG_AREA_MIN: return cfg.area_min;
        REG_AREA_MAX: return cfg.area_max;
        REG_TOLERANCE: return {2'd0, cfg.tolerance};
        REG_SEED: return {16'd0, cfg.seed};
        REG_FREEZE_LIMIT: return {8'd0, cfg.limit};
        REG_STATUS: return {29'd0, current_tag, log_entry.full, freeze_state};
        REG_LOG_KIND: return {log_entry.full, 21'd0, log_entry.lane, 2'd0, log_entry.kind};
        REG_LOG_WHERE: return {8'd0, log_entry.pos, log_entry.tile};
        REG_SAMPLER: return {16'd0, lfsr};
        REG_CUR_RECORD_FAULTS: return {8'd0, bank[current_tag].record_faults};
        REG_CUR_PIXEL_FAULTS: return {8'd0, bank[current_tag].pixel_faults};
        REG_CUR_PIXEL_CHECKS: return {8'd0, bank[current_tag].pixel_checks};
        REG_PREV_RECORD_FAULTS: return {8'd0, bank[~current_tag].record_faults};
        REG_PREV_PIXEL_FAULTS: return {8'd0, bank[~current_tag].pixel_faults};
        REG_PREV_PIXEL_CHECKS: return {8'd0, bank[~current_tag].pixel_checks};
        default: return 32'd0;
      endcase
    endfunction

    // Same state, so one of the two histories can be dropped.
    function bit same(wmv_control_model other, longint edge_number);
      if (cfg != other.cfg || lfsr != other.lfsr || current_tag != other.current_tag)
        return 0;
      if (bank[0] != other.bank[0] || bank[1] != other.bank[1] || log_entry != other.log_entry)
        return 0;
      if (freeze_state != other.freeze_state || fault_state != other.fault_state || out != other.out)
        return 0;
      if (access_state != other.access_state)
        return 0;
      if (access_state == ACCESS_DONE
          && (access_rdata != other.access_rdata
              || access_reset_count != other.access_reset_count))
        return 0;
      if (edge_number - cfg_write_edge <= TAP_AGE + 2 || edge_number - other.cfg_write_edge <= TAP_AGE + 2)
        if (cfg_before != other.cfg_before || cfg_write_edge != other.cfg_write_edge
            || record_switched != other.record_switched || beat_switched != other.beat_switched)
          return 0;
      for (int age = 1; age <= TAP_AGE; age++)
        if (pick[int'((edge_number - age) % RING)] != other.pick[int'((edge_number - age) % RING)])
          return 0;
      return 1;
    endfunction

    // FREE ORDER
    // A record or beat sampled at or before the write edge W and still in flight may be checked with the
    // old or the new value of the register written. Inputs that took the old value come first, and both
    // lanes of a beat take the same value. A check is in doubt when the two values give different kinds
    // and no earlier input has taken the new value yet; the enables are those at freeze control.
    function automatic void record_kinds(arrivals_t in, output logic [3:0] kind_new, output logic [3:0] kind_old);
      kind_new = record_mask(in.record_raw, cfg) & cfg.control[4:1];
      kind_old = record_mask(in.record_raw, cfg_before) & cfg.control[4:1];
    endfunction

    function automatic void lane_kinds(arrivals_t in, int k, output logic [1:0] kind_new, output logic [1:0] kind_old);
      int p;
      p = (int'(pick[int'(in.beat_edge % RING)]) + k) % 4;
      kind_new = pixel_mask(in.lane_pixel[p], cfg.tolerance) & cfg.control[6:5];
      kind_old = pixel_mask(in.lane_pixel[p], cfg_before.tolerance) & cfg.control[6:5];
    endfunction

    function bit record_in_doubt(arrivals_t in);
      logic [3:0] kind_new;
      logic [3:0] kind_old;
      if (in.in_reset || !in.record_event || in.record_edge > cfg_write_edge || record_switched)
        return 0;
      record_kinds(in, kind_new, kind_old);
      return kind_new != kind_old;
    endfunction

    function bit beat_in_doubt(arrivals_t in);
      if (in.in_reset || !in.lane_event || in.beat_edge > cfg_write_edge || beat_switched)
        return 0;
      for (int k = 0; k < LANES; k++) begin
        logic [1:0] kind_new;
        logic [1:0] kind_old;
        lane_kinds(in, k, kind_new, kind_old);
        if (kind_new != kind_old)
          return 1;
      end
      return 0;
    endfunction

    // One rising edge of clk. perform says that this history performs the pending access here, and
    // record_new and beat_new which value a check in doubt takes.
    function void step(arrivals_t in, access_t access, bit perform, real now, int reset_count,
                       bit record_new = 1, bit beat_new = 1);
      logic [3:0] record_kind;
      logic [1:0] lane_kind [LANES];
      bit record_doubt;
      bit beat_doubt;
      bit any_fault;
      bit set_freeze;
      bit clear_freeze;
      bit rearm;
      bit logged;

      record_doubt = record_in_doubt(in);
      beat_doubt = beat_in_doubt(in);

      if (in.in_reset) begin
        reset();
        out = '0;
        return;
      end

      // output registers take the previous freeze control state
      out.fault = fault_state;
      out.freeze = freeze_state;

      clear_freeze = 0;
      rearm = 0;
      if (perform) begin
        access_state = ACCESS_DONE;
        access_time = now;
        access_reset_count = reset_count;
        access_rdata = access.write ? 32'd0 : read(access.addr);
        access_met_fault = 0;
        if (access.write && access.addr == REG_COMMAND) begin
          clear_freeze = access.wdata[0];
          rearm = access.wdata[1];
        end
      end

      // events at freeze control, with the enables and limit in effect at this edge
      record_kind = '0;
      if (in.record_event) begin
        logic [3:0] kind_old;
        record_kinds(in, record_kind, kind_old);
        if (record_doubt && !record_new)
          record_kind = kind_old;
        if (record_doubt && record_new)
          record_switched = 1;
        if (in.record_edge <= cfg_write_edge && record_kind != kind_old)
          took_new++;
        else if (in.record_edge <= cfg_write_edge && record_doubt)
          took_old++;
      end
      if (in.lane_event) begin
        bit changed;
        changed = 0;
        for (int k = 0; k < LANES; k++) begin
          logic [1:0] kind_old;
          lane_kinds(in, k, lane_kind[k], kind_old);
          if (beat_doubt && !beat_new)
            lane_kind[k] = kind_old;
          changed |= lane_kind[k] != kind_old;
        end
        if (beat_doubt && beat_new)
          beat_switched = 1;
        if (in.beat_edge <= cfg_write_edge && changed)
          took_new++;
        else if (in.beat_edge <= cfg_write_edge && beat_doubt)
          took_old++;
      end else
        for (int k = 0; k < LANES; k++)
          lane_kind[k] = '0;

      // banks
      if (in.record_event && in.record_start) begin
        bank[in.record_tag] = '0;
        current_tag = in.record_tag;
      end
      any_fault = 0;
      if (in.record_event && record_kind != 0) begin
        bank[in.record_tag].record_faults = saturate_add(bank[in.record_tag].record_faults);
        bank[in.record_tag].frame_faults = saturate_add(bank[in.record_tag].frame_faults);
        any_fault = 1;
      end
      for (int k = 0; k < LANES; k++)
        if (in.lane_event) begin
          bank[in.lane_tag].pixel_checks = saturate_add(bank[in.lane_tag].pixel_checks);
          if (lane_kind[k] != 0) begin
            bank[in.lane_tag].pixel_faults = saturate_add(bank[in.lane_tag].pixel_faults);
            bank[in.lane_tag].frame_faults = saturate_add(bank[in.lane_tag].frame_faults);
            any_fault = 1;
          end
        end

      // freeze: the limit in effect at this edge
      set_freeze = 0;
      if (in.record_event && record_kind != 0)
        set_freeze |= bank[in.record_tag].frame_faults >= cfg.limit;
      for (int k = 0; k < LANES; k++)
        if (in.lane_event && lane_kind[k] != 0)
          set_freeze |= bank[in.lane_tag].frame_faults >= cfg.limit;
      if (set_freeze)
        freeze_state = 1'b1;
      else if (clear_freeze)
        freeze_state = 1'b0;
      fault_state = any_fault;
      if (perform)
        access_met_fault = any_fault;

      // first-fault log: record first, then the lowest lane
      if (rearm)
        log_entry = '0;
      logged = log_entry.full;
      if (!logged && in.record_event && record_kind != 0) begin
        log_entry = '{full: 1'b1, kind: {2'b00, record_kind}, lane: 2'd0, tile: in.record_tile, pos: 8'd0};
        logged = 1;
      end
      for (int k = 0; k < LANES; k++)
        if (!logged && in.lane_event && lane_kind[k] != 0) begin
          int p;
          p = (int'(pick[int'(in.beat_edge % RING)]) + k) % 4;
          log_entry = '{full: 1'b1, kind: {lane_kind[k], 4'b0000}, lane: 2'(k), tile: in.lane_tile, pos: in.lane_pos[p]};
          logged = 1;
        end

      // sampler: a seed write wins over the step
      if (in.beat_t2)
        pick[int'((in.edge_number - 1) % RING)] = lfsr[1:0];
      if (perform && access.write && access.addr == REG_SEED)
        lfsr = access.wdata[15:0] == 16'd0 ? SEED_RESET : access.wdata[15:0];
      else if (in.beat_t2)
        lfsr = lfsr_next(lfsr);

      // configuration writes take effect after this edge
      if (perform && access.write) begin
        config_t next;
        next = cfg;
        case (access.addr)
          REG_CONTROL: next.control = access.wdata[6:0];
          REG_AREA_MIN: next.area_min = access.wdata;
          REG_AREA_MAX: next.area_max = access.wdata;
          REG_TOLERANCE: next.tolerance = access.wdata[29:0];
          REG_SEED: next.seed = access.wdata[15:0];
          REG_FREEZE_LIMIT: next.limit = access.wdata[23:0];
          default: ;
        endcase
        if (next != cfg) begin
          cfg_before = cfg;
          cfg = next;
          cfg_write_edge = in.edge_number;
          record_switched = 0;
          beat_switched = 0;
        end
      end
    endfunction
  endclass

  // WHOLE BLOCK
  // The input side once, and every history of the control side that the pins still allow.
  class wmv_model;
    wmv_input_model inputs;
    wmv_control_model history [$];
    arrivals_t last;
    access_t access;
    bit access_open;
    real access_start;                           // cfg_clk edge that sampled the request
    real access_cutoff;                          // last clk edge that may still perform a dropped access
    bit access_dropped;
    bit access_tight;                            // no reset near the access: W is 3 or 4 clk edges after C0
    int access_edges;                            // clk edges since C0
    bit access_saw_reset;
    real reset_end;                              // last edge of the latest clk reset
    int most_histories;
    int record_doubts;                           // edges with a record or beat in doubt in some history
    int beat_doubts;

    function new();
      wmv_control_model first;
      inputs = new();
      first = new();
      history.push_back(first);
      last = '0;
      access = '0;
      access_open = 0;
      access_dropped = 0;
      reset_end = 0.0;
      most_histories = 1;
      record_doubts = 0;
      beat_doubts = 0;
    endfunction

    function bit known();
      return inputs.known;
    endfunction

    function bit in_reset();
      return inputs.resetting;
    endfunction

    function wmv_control_model first();
      return history[0];
    endfunction

    // One rising edge of clk.
    function arrivals_t clk_edge(pins_t pins, real now);
      wmv_control_model next [$];
      bit may_perform;
      bit record_doubt_here;
      bit beat_doubt_here;
      last = inputs.step(pins);
      if (last.in_reset)
        reset_end = now;
      if (access_open && now > access_start) begin
        access_edges++;
        if (last.in_reset || pins.rst_n !== 1'b1)
          access_saw_reset = 1;
      end
      // W is the third or fourth clk edge after C0 when the port was idle and no reset came near, and
      // otherwise the second edge or any later one
      may_perform = access_open && !last.in_reset
                    && (access_tight && !access_saw_reset ? access_edges == 3 || access_edges == 4 : access_edges >= 2)
                    && (!access_dropped || now <= access_cutoff);
      // each history splits on whether it performs the access here, then on the value that a check in
      // doubt takes
      record_doubt_here = 0;
      beat_doubt_here = 0;
      foreach (history[i]) begin
        wmv_control_model base [$];
        if (may_perform && history[i].access_state == ACCESS_PENDING)
          base.push_back(history[i].copy());
        base.push_back(history[i]);
        foreach (base[b]) begin
          bit perform;
          bit record_doubt;
          bit beat_doubt;
          perform = b + 1 < base.size();
          record_doubt = base[b].record_in_doubt(last);
          beat_doubt = base[b].beat_in_doubt(last);
          record_doubt_here |= record_doubt;
          beat_doubt_here |= beat_doubt;
          for (int record_new = 0; record_new <= int'(record_doubt); record_new++)
            for (int beat_new = 0; beat_new <= int'(beat_doubt); beat_new++) begin
              wmv_control_model variant;
              variant = record_new == int'(record_doubt) && beat_new == int'(beat_doubt) ? base[b] : base[b].copy();
              variant.step(last, access, perform, now, inputs.reset_count, record_new != 0, beat_new != 0);
              next.push_back(variant);
            end
        end
      end
      history = next;
      record_doubts += int'(record_doubt_here);
      beat_doubts += int'(beat_doubt_here);
      if (access_open && access_dropped && now > access_cutoff) begin
        foreach (history[i])
          history[i].access_state = ACCESS_IDLE;
        access_open = 0;
        access_dropped = 0;
      end
      merge(last.edge_number);
      if (history.size() > most_histories)
        most_histories = history.size();
      return last;
    endfunction

    function void merge(longint edge_number);
      wmv_control_model kept [$];
      foreach (history[i]) begin
        bit found;
        found = 0;
        foreach (kept[j])
          if (!found && kept[j].same(history[i], edge_number)) begin
            found = 1;
            if (history[i].access_state == ACCESS_DONE && history[i].access_time < kept[j].access_time)
              kept[j].access_time = history[i].access_time;
          end
        if (!found)
          kept.push_back(history[i]);
      end
      history = kept;
    endfunction

    // The cfg_clk edge that samples a new request.
    function void open_access(logic write, logic [5:0] addr, logic [31:0] wdata, real now, bit tight);
      access = '{active: 1'b1, write: write, addr: addr, wdata: wdata};
      access_open = 1;
      access_dropped = 0;
      access_start = now;
      access_tight = tight;
      access_edges = 0;
      access_saw_reset = 0;
      foreach (history[i])
        history[i].access_state = ACCESS_PENDING;
    endfunction

    // The cfg side's reset dropped the request: it may still be performed up to the cutoff.
    function void drop_access(real cutoff);
      if (access_open && !access_dropped) begin
        access_dropped = 1;
        access_cutoff = cutoff;
      end
    endfunction

    // reg_ack asserted at the cfg_clk edge at time now with rdata. Returns an empty string when some
    // history agrees.
    function string acknowledge(real now, logic [31:0] rdata);
      wmv_control_model kept [$];
      string seen;
      seen = "";
      if (!access_open)
        return "reg_ack with no access in progress";
      if (access.write && rdata != 32'd0)
        return $sformatf("reg_rdata %08h after a write", rdata);
      foreach (history[i]) begin
        wmv_control_model h;
        bit erased;
        h = history[i];
        if (h.access_state != ACCESS_DONE || h.access_time >= now)
          continue;
        erased = h.access_reset_count != inputs.reset_count;
        if (erased && !inputs.resetting && now > reset_end)
          continue;
        // a read caught by a clk reset may also return 0
        if (!access.write && h.access_rdata != rdata && !(erased && rdata == 32'd0)) begin
          seen = {seen, $sformatf(" %08h", h.access_rdata)};
          continue;
        end
        kept.push_back(h);
      end
      access_open = 0;
      if (kept.size() == 0) begin
        foreach (history[i])
          history[i].access_state = ACCESS_IDLE;
        if (access.write)
          return $sformatf("write of %02h acknowledged before it could be performed", access.addr);
        return $sformatf("read of %02h gave %08h, expected one of:%s", access.addr, rdata, seen);
      end
      foreach (kept[i])
        kept[i].access_state = ACCESS_IDLE;
      history = kept;
      merge(last.edge_number);
      return "";
    endfunction

    // Outputs after the latest clk edge. Returns 0 when no history agrees.
    function bit check_outputs(outputs_t seen, output outputs_t expected);
      wmv_control_model kept [$];
      expected = history[0].out;
      foreach (history[i])
        if (history[i].out == seen)
          kept.push_back(history[i]);
      if (kept.size() == 0)
        return 0;
      history = kept;
      return 1;
    endfunction

    // Every remaining history performed the last access at an edge where a fault reached freeze control.
    function bit access_met_fault();
      foreach (history[i])
        if (!history[i].access_met_fault)
          return 0;
      return 1;
    endfunction

    // Sampler base that the beat sampled at the next clk edge will take.
    function logic [1:0] next_pick();
      logic [15:0] state;
      state = history[0].lfsr;
      if (last.beat_accepted)
        state = lfsr_next(state);
      return state[1:0];
    endfunction
  endclass

endpackage
