interface wmv_tb_pins;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic [127:0] rec_vertex = '0;
  logic [31:0] rec_crc = '0;
  logic [15:0] rec_tile = '0;
  logic tap_valid = 1'b0;
  logic [31:0] tap_pos = '0;
  logic [119:0] tap_rgb = '0;
  logic [479:0] tap_src = '0;
  logic [95:0] tap_addr = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic freeze;
  logic fault;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
endinterface

module wmv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wmv_model_pkg::*;

  wmv_tb_pins pins ();

  wmv dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .cfg_clk(pins.cfg_clk),
    .cfg_rst_n(pins.cfg_rst_n),
    .rec_valid(pins.rec_valid),
    .rec_vertex(pins.rec_vertex),
    .rec_crc(pins.rec_crc),
    .rec_tile(pins.rec_tile),
    .tap_valid(pins.tap_valid),
    .tap_pos(pins.tap_pos),
    .tap_rgb(pins.tap_rgb),
    .tap_src(pins.tap_src),
    .tap_addr(pins.tap_addr),
    .freeze(pins.freeze),
    .fault(pins.fault),
    .reg_req(pins.reg_req),
    .reg_write(pins.reg_write),
    .reg_addr(pins.reg_addr),
    .reg_wdata(pins.reg_wdata),
    .reg_ack(pins.reg_ack),
    .reg_rdata(pins.reg_rdata),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  // BENCH
  // Stimulus and checks live in a class, so that the simulator builds each task once.
  class wmv_bench;
    virtual wmv_tb_pins vif;

    // Inputs for the next clk and cfg_clk falling edges. The module applies them, because a write
    // through a virtual interface does not always wake the logic that reads the pin.
    pins_t drive = '0;
    struct packed {
      logic req;
      logic write;
      logic [5:0] addr;
      logic [31:0] wdata;
    } port_drive = '0;

    // Waits for a rising clk edge and a quarter period: inputs set now are sampled at edge clk_edges + 1.
    task automatic next_cycle();
      @(posedge vif.clk);
      #(real'(clk_low_ps) / 2000.0);
    endtask

    // SETTINGS
    string test_name = "workload";
    int seed = 1;
    real period_ns = 0.943;
    real cfg_period_ns = 4.0;
    longint clk_period_ps = 943;
    longint clk_low_ps = 471;
    longint cfg_period_ps = 4000;
    longint cfg_low_ps = 2000;
    longint cfg_offset_ps = 137;
    longint reset_ps = 19772;                      // shortest reset, 4 cfg_clk plus 4 clk periods

    // CHECKING STATE
    wmv_model model;
    int errors = 0;
    longint clk_edges = 0;                         // rising clk edges so far, the latest is this number
    longint cfg_edges = 0;
    arrivals_t arrivals = '0;
    int most_histories = 1;

    // FAILURES
    task automatic fail(string text);
      fail_now(text);
    endtask

    // Stops the run after a few errors, since the later ones mostly follow from the first.
    function automatic void fail_now(string text);
      errors++;
      $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, clk_edges, text);
      if (errors >= 12) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(1, "BENCH FAIL");
      end
    endfunction

    // CLK SIDE CHECKS
    function void clk_rise();
      pins_t pins;
      clk_edges++;
      pins.rst_n = vif.rst_n;
      pins.rec_valid = vif.rec_valid;
      pins.rec_vertex = vif.rec_vertex;
      pins.rec_crc = vif.rec_crc;
      pins.rec_tile = vif.rec_tile;
      pins.tap_valid = vif.tap_valid;
      pins.tap_pos = vif.tap_pos;
      pins.tap_rgb = vif.tap_rgb;
      pins.tap_src = vif.tap_src;
      pins.tap_addr = vif.tap_addr;
      arrivals = model.clk_edge(pins, $realtime);
      if (access_open && (vif.rst_n !== 1'b1 || arrivals.in_reset))
        access_saw_reset = 1;
      if (model.history.size() > most_histories)
        most_histories = model.history.size();
      if (model.history.size() > 200)
        fail_now("too many register port histories");
    endfunction

    // latency probes: edge that samples the input counts as 1
    longint probe_edge = -1;
    int probe_fault = -1;
    int probe_freeze = -1;
    logic freeze_before = 1'b0;

    function void clk_fall();
      outputs_t seen;
      outputs_t expected;
      if (model.known()) begin
        seen.fault = vif.fault;
        seen.freeze = vif.freeze;
        if ((vif.fault !== 1'b0 && vif.fault !== 1'b1) || (vif.freeze !== 1'b0 && vif.freeze !== 1'b1) || !model.check_outputs(seen, expected))
          fail_now($sformatf("fault %b freeze %b, expected %b %b", vif.fault, vif.freeze, expected.fault, expected.freeze));
        if (probe_edge > 0 && clk_edges >= probe_edge) begin
          if (probe_fault < 0 && vif.fault === 1'b1)
            probe_fault = int'(clk_edges - probe_edge + 1);
          if (probe_freeze < 0 && vif.freeze === 1'b1 && freeze_before === 1'b0)
            probe_freeze = int'(clk_edges - probe_edge + 1);
        end
      end
      freeze_before = vif.freeze;
      stream_step();
    endfunction

    // REGISTER PORT
    // The tracker follows the cfg side of the handshake from the pins; the user process drives requests
    // and holds each up to and including the edge that samples reg_ack.
    typedef struct {
      int id;
      bit write;
      logic [5:0] addr;
      logic [31:0] wdata;
      longint at_edge;                              // raise reg_req just before this cfg_clk edge, 0 for at once
    } request_t;

    request_t user_queue [$];
    request_t user_current;
    int user_state = 0;                             // 0 idle, 1 waiting for reg_ack, 2 holding through the next edge
    int next_request_id = 1;
    logic [31:0] request_data [int];
    bit request_done [int];
    bit request_dropped [int];

    logic [1:0] cfg_sync = 2'b11;
    bit cfg_known = 0;
    bit cfg_reset_edge = 0;
    bit access_open = 0;
    bit access_saw_reset = 0;
    bit access_tight = 0;
    longint access_c0 = 0;
    bit skip_edge = 0;
    longint last_ack_edge = -100;
    longint previous_ack_edge = -100;
    bit back_to_back = 0;
    real last_cfg_rise = 0.0;
    logic [31:0] rdata_held = '0;
    bit ack_before = 0;
    int acks = 0;
    int drops = 0;
    int tight_checks = 0;
    int chained_checks = 0;

    function void cfg_rise();
      bit reset_here;
      cfg_edges++;
      last_cfg_rise = $realtime;
      reset_here = cfg_sync[1] == 1'b0;
      cfg_sync = {cfg_sync[0], vif.cfg_rst_n};
      cfg_reset_edge = reset_here;
      if (reset_here) begin
        cfg_known = 1;
        skip_edge = 0;
        if (access_open) begin
          // the request level falls here; the clk side may still act on it for two of its edges
          model.drop_access($realtime + 2.5 * period_ns);
          access_open = 0;
          drops++;
          if (user_state != 0)
            request_dropped[user_current.id] = 1;
        end
      end else if (skip_edge) begin
        skip_edge = 0;
      end else if (cfg_known && !access_open && vif.reg_req === 1'b1) begin
        access_open = 1;
        access_c0 = cfg_edges;
        access_saw_reset = vif.rst_n !== 1'b1 || model.in_reset() || vif.cfg_rst_n !== 1'b1;
        access_tight = cfg_edges - last_ack_edge >= 5;
        back_to_back = cfg_edges == last_ack_edge + 2;
        model.open_access(vif.reg_write, vif.reg_addr, vif.reg_wdata, $realtime, access_tight && !access_saw_reset);
      end
    endfunction

    function void cfg_fall();
      if (cfg_known) begin
        if (cfg_reset_edge) begin
          if (vif.reg_ack !== 1'b0 || vif.reg_rdata !== 32'd0)
            fail_now($sformatf("reg_ack %b reg_rdata %h in cfg reset", vif.reg_ack, vif.reg_rdata));
          rdata_held = '0;
          ack_before = 0;
        end else if (vif.reg_ack === 1'b1) begin
          string problem;
          if (ack_before)
            fail_now("reg_ack high for two cycles");
          if (!access_open)
            fail_now("reg_ack with no access in progress");
          else begin
            problem = model.acknowledge(last_cfg_rise, vif.reg_rdata);
            if (problem != "")
              fail_now(problem);
            if (access_tight && !access_saw_reset && vif.rst_n === 1'b1 && vif.cfg_rst_n === 1'b1) begin
              tight_checks++;
              if (cfg_edges - access_c0 < 3 || cfg_edges - access_c0 > 4)
                fail_now($sformatf("reg_ack %0d cfg_clk edges after the request was taken", cfg_edges - access_c0));
            end
            if (back_to_back && !access_saw_reset && vif.rst_n === 1'b1 && vif.cfg_rst_n === 1'b1) begin
              chained_checks++;
              if (cfg_edges - last_ack_edge < 7 || cfg_edges - last_ack_edge > 9)
                fail_now($sformatf("back-to-back access took %0d cfg_clk cycles", cfg_edges - last_ack_edge));
            end
            access_open = 0;
            skip_edge = 1;
            previous_ack_edge = last_ack_edge;
            last_ack_edge = cfg_edges;
            acks++;
          end
          rdata_held = vif.reg_rdata;
          ack_before = 1;
        end else begin
          if (vif.reg_ack !== 1'b0)
            fail_now($sformatf("reg_ack %b", vif.reg_ack));
          if (vif.reg_rdata !== rdata_held)
            fail_now($sformatf("reg_rdata changed to %h without reg_ack", vif.reg_rdata));
          ack_before = 0;
        end
        if (access_open && cfg_edges - access_c0 > 80)
          fail_now("no reg_ack");
      end

      // user side
      case (user_state)
        1: begin
          if (cfg_known && !cfg_reset_edge && vif.reg_ack === 1'b1) begin
            request_data[user_current.id] = vif.reg_rdata;
            request_done[user_current.id] = 1;
            user_state = 2;
          end else if (request_dropped.exists(user_current.id)) begin
            request_done[user_current.id] = 1;
            port_drive.req = 1'b0;
            user_state = 0;
          end
        end
        2: begin
          port_drive.req = 1'b0;
          user_state = 0;
        end
        default: ;
      endcase
      if (user_state == 0 && user_queue.size() > 0 && (user_queue[0].at_edge == 0 || user_queue[0].at_edge == cfg_edges + 1)) begin
        user_current = user_queue.pop_front();
        port_drive.req = 1'b1;
        port_drive.write = user_current.write;
        port_drive.addr = user_current.addr;
        port_drive.wdata = user_current.wdata;
        user_state = 1;
      end
    endfunction

    // Queues an access and returns its number.
    function automatic int post(bit write, logic [5:0] addr, logic [31:0] wdata, longint at_edge = 0);
      request_t request;
      request.id = next_request_id++;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      request.at_edge = at_edge;
      user_queue.push_back(request);
      return request.id;
    endfunction

    task automatic wait_request(int id, output logic [31:0] data);
      longint start;
      start = cfg_edges;
      while (!request_done.exists(id)) begin
        @(negedge vif.cfg_clk);
        if (cfg_edges - start > 400) begin
          fail($sformatf("access %0d never completed", id));
          break;
        end
      end
      data = request_data.exists(id) ? request_data[id] : 32'd0;
    endtask

    task automatic write_reg(logic [5:0] addr, logic [31:0] value);
      logic [31:0] ignored;
      wait_request(post(1, addr, value), ignored);
    endtask

    task automatic read_reg(logic [5:0] addr, output logic [31:0] value);
      wait_request(post(0, addr, 32'd0), value);
    endtask

    // A read whose value the test states; the model has checked it against every history already.
    task automatic expect_reg(logic [5:0] addr, logic [31:0] wanted, string what = "");
      logic [31:0] value;
      read_reg(addr, value);
      if (value !== wanted)
        fail($sformatf("%s register %02h reads %h, the test expects %h", what, addr, value, wanted));
    endtask

    task automatic wait_port_idle();
      while (user_state != 0 || user_queue.size() > 0 || access_open)
        @(negedge vif.cfg_clk);
      repeat (6) @(negedge vif.cfg_clk);
    endtask

    // RESETS
    task automatic pulse_reset(bit clk_side, bit cfg_side, longint length_ps);
      if (clk_side)
        vif.rst_n = 1'b0;
      if (cfg_side)
        vif.cfg_rst_n = 1'b0;
      #(real'(length_ps) / 1000.0);
      vif.rst_n = 1'b1;
      vif.cfg_rst_n = 1'b1;
    endtask

    // Waits until both domains are out of reset and the port is idle.
    task automatic settle();
      repeat (4) @(negedge vif.cfg_clk);
      repeat (4) next_cycle();
      while (model.in_reset())
        next_cycle();
    endtask

    // TRAFFIC
    typedef struct {
      logic [15:0] tile;                            // sent on rec_tile
      logic [127:0] vertex;                         // sent on rec_vertex, and the engine's mesh
      logic [31:0] crc;
      int record_at;                                // beat of the tile before that carries this record, -1 for none
      int beats;
      int gap;                                      // percent chance of an idle cycle before a beat
      bit shuffle;                                  // beats after the first in random order
      int decoy_at;                                 // an earlier record of the same tile that this one overwrites
      logic [127:0] decoy_vertex;
      string probe;                                 // latency measured from this record under that name
    } tile_t;

    typedef struct {
      int kind;                                     // 0 none, 1 address x, 2 address y, 3 channel
      int channel;                                  // 0 B, 1 G, 2 R
      int delta;
      int target;                                   // 0 to 3 a pixel, 4 + k lane k's pixel, 8 every pixel
      string probe;                                 // latency measured from this beat under that name
    } injection_t;

    localparam int INJECT_ADDRESS_X = 1;
    localparam int INJECT_ADDRESS_Y = 2;
    localparam int INJECT_CHANNEL = 3;
    localparam int TARGET_LANE = 4;
    localparam int TARGET_ALL = 8;

    injection_t inject [longint];                    // keyed by the clk edge that samples the beat
    injection_t inject_beat [longint];               // keyed by the number of beats sent before it
    longint first_beat_edge = 0;
    longint last_beat_edge = 0;
    int beats_sent = 0;
    bit traffic_busy = 0;
    bit source_edges = 0;                            // p10, p01 and p11 far from p00

    function automatic logic [127:0] square(int x, int y);
      return make_vertex(16 * x, 16 * y, 16 * x + 256, 16 * y, 16 * x + 256, 16 * y + 256, 16 * x, 16 * y + 256);
    endfunction

    function automatic tile_t make_tile(int index, logic [127:0] vertex, int record_at = 0, int beats = 64);
      tile_t t;
      t.tile = 16'(index);
      t.vertex = vertex;
      t.crc = crc32_record(vertex, 16'(index));
      t.record_at = record_at;
      t.beats = beats;
      t.gap = 0;
      t.shuffle = 0;
      t.decoy_at = -1;
      t.decoy_vertex = '0;
      t.probe = "";
      return t;
    endfunction

    // Identity tile of a panel with the given number of columns.
    function automatic logic [127:0] grid_vertex(int index, int columns);
      return square(64 + 16 * (index % columns), 32 + 16 * (index / columns));
    endfunction

    // Corners moved at random by up to amount sixteenths, kept convex for SIGN = 0.
    function automatic logic [127:0] jitter_vertex(logic [127:0] base, int amount);
      logic [127:0] vertex;
      record_raw_t raw;
      config_t cfg;
      cfg = config_reset();
      for (int attempt = 0; attempt < 20; attempt++) begin
        int coordinate [8];
        for (int k = 0; k < 4; k++) begin
          coordinate[2*k] = vertex_x(base, k) + int'($urandom_range(2 * amount)) - amount;
          coordinate[2*k+1] = vertex_y(base, k) + int'($urandom_range(2 * amount)) - amount;
        end
        vertex = make_vertex(coordinate[0], coordinate[1], coordinate[2], coordinate[3],
                             coordinate[4], coordinate[5], coordinate[6], coordinate[7]);
        raw = record_check(vertex, 16'd0, 32'd0);
        if ((record_mask(raw, cfg) & 4'b1110) == 0)
          return vertex;
      end
      return base;
    endfunction

    function automatic logic [9:0] channel_of(logic [29:0] rgb, int channel);
      return rgb[10*channel +: 10];
    endfunction

    // Fills the pins of one beat of tile t, with the injection for the edge that samples it.
    function automatic void make_beat(tile_t t, int beat, longint sample_edge);
      int row;
      int column;
      logic [29:0] rgb;
      logic [23:0] addr;
      logic [119:0] src;
      logic [31:0] pos_all;
      logic [119:0] rgb_all;
      logic [479:0] src_all;
      logic [95:0] addr_all;
      row = beat / 4;
      column = 4 * (beat % 4);
      for (int p = 0; p < 4; p++) begin
        logic [7:0] pos;
        pos = {4'(row), 4'(column + p)};
        if (source_edges) begin
          logic [29:0] base;
          base = {$urandom} & 30'h3FFFFFFF;
          src = {~base, base, ~base, base};
          src[59:30] = ~base;
        end else
          src = {$urandom, $urandom, $urandom, $urandom} & {120{1'b1}};
        // keep every channel away from the rails so that a channel can be moved either way
        for (int corner = 0; corner < 4; corner++)
          for (int c = 0; c < 3; c++)
            if (!source_edges)
              src[30*corner + 10*c +: 10] = 10'(256 + (src[30*corner + 10*c +: 10] % 512));
        engine_pixel(t.vertex, pos, src, rgb, addr);
        pos_all[8*p +: 8] = pos;
        src_all[120*p +: 120] = src;
        rgb_all[30*p +: 30] = rgb;
        addr_all[24*p +: 24] = addr;
      end
      if (inject.exists(sample_edge) || inject_beat.exists(beats_sent)) begin
        injection_t change;
        int pick;
        change = inject.exists(sample_edge) ? inject[sample_edge] : inject_beat[beats_sent];
        if (change.probe != "")
          measure_start(change.probe, sample_edge);
        pick = int'(model.next_pick());
        for (int p = 0; p < 4; p++) begin
          bit hit;
          hit = change.target == TARGET_ALL || change.target == p
                || (change.target >= TARGET_LANE && change.target < TARGET_ALL && p == (pick + change.target - TARGET_LANE) % 4);
          if (!hit)
            continue;
          case (change.kind)
            INJECT_ADDRESS_X: addr_all[24*p +: 12] = addr_all[24*p +: 12] + 12'(change.delta);
            INJECT_ADDRESS_Y: addr_all[24*p+12 +: 12] = addr_all[24*p+12 +: 12] + 12'(change.delta);
            INJECT_CHANNEL: begin
              int value;
              value = int'(rgb_all[30*p + 10*change.channel +: 10]);
              value = value + change.delta <= 1023 ? value + change.delta : value - change.delta;
              rgb_all[30*p + 10*change.channel +: 10] = 10'(value);
            end
            default: ;
          endcase
        end
      end
      // whole-vector writes: part-selects through a virtual interface are not reliable in every simulator
      drive.tap_pos = pos_all;
      drive.tap_rgb = rgb_all;
      drive.tap_src = src_all;
      drive.tap_addr = addr_all;
    endfunction

    task automatic drive_record(logic [15:0] tile, logic [127:0] vertex, logic [31:0] crc);
      drive.rec_valid = 1'b1;
      drive.rec_tile = tile;
      drive.rec_vertex = vertex;
      drive.rec_crc = crc;
    endtask

    // Sends the tiles back to back. The first record goes out alone one cycle before its tile.
    task automatic send_tiles(tile_t tiles [$], int lead = 1);
      int order [$];
      traffic_busy = 1;
      if (tiles.size() > 0 && tiles[0].record_at >= 0) begin
        next_cycle();
        drive_record(tiles[0].tile, tiles[0].vertex, tiles[0].crc);
        drive.tap_valid = 1'b0;
        repeat (lead - 1) begin
          next_cycle();
          drive.rec_valid = 1'b0;
        end
      end
      foreach (tiles[i]) begin
        order.delete();
        for (int b = 0; b < tiles[i].beats; b++)
          order.push_back(b);
        if (tiles[i].shuffle)
          for (int b = tiles[i].beats - 1; b > 1; b--) begin
            int other;
            int keep;
            other = 1 + int'($urandom_range(b - 1));
            keep = order[b];
            order[b] = order[other];
            order[other] = keep;
          end
        foreach (order[k]) begin
          while (tiles[i].gap > 0 && int'($urandom_range(99)) < tiles[i].gap) begin
            next_cycle();
            drive.rec_valid = 1'b0;
            drive.tap_valid = 1'b0;
          end
          next_cycle();
          drive.rec_valid = 1'b0;
          if (i + 1 < tiles.size() && tiles[i + 1].decoy_at == k)
            drive_record(tiles[i + 1].tile, tiles[i + 1].decoy_vertex, crc32_record(tiles[i + 1].decoy_vertex, tiles[i + 1].tile));
          if (i + 1 < tiles.size() && tiles[i + 1].record_at == k) begin
            drive_record(tiles[i + 1].tile, tiles[i + 1].vertex, tiles[i + 1].crc);
            if (tiles[i + 1].probe != "")
              measure_start(tiles[i + 1].probe, clk_edges + 1);
          end
          drive.tap_valid = 1'b1;
          make_beat(tiles[i], order[k], clk_edges + 1);
          if (beats_sent == 0)
            first_beat_edge = clk_edges + 1;
          last_beat_edge = clk_edges + 1;
          beats_sent++;
        end
      end
      next_cycle();
      drive.rec_valid = 1'b0;
      drive.tap_valid = 1'b0;
      traffic_busy = 0;
    endtask

    // STREAMS
    // A record and a beat in every cycle for long runs. The falling clk edge drives them, so a stream costs
    // no task wake-up per cycle. The beats repeat the 64 beats of one tile of stream_vertex, and the
    // records repeat one record.
    logic [127:0] stream_vertex = '0;
    logic [31:0] stream_pos [64];
    logic [119:0] stream_rgb [64];
    logic [479:0] stream_src [64];
    logic [95:0] stream_addr [64];
    bit stream_records = 0;
    bit stream_beats = 0;
    bit stream_stop = 0;
    longint stream_left = 0;
    longint stream_index = 0;

    // Beats of one tile of vertex, with channel G of every pixel moved by error when it is not 0.
    function automatic void stream_tile(logic [127:0] vertex, int error);
      injection_t kept [longint];
      tile_t t;
      kept = inject_beat;
      inject_beat.delete();
      stream_vertex = vertex;
      t = make_tile(0, vertex);
      for (int beat = 0; beat < 64; beat++) begin
        if (error != 0)
          inject_beat[beats_sent] = fault_at(INJECT_CHANNEL, TARGET_ALL, error, 1);
        make_beat(t, beat, -1);
        inject_beat.delete();
        stream_pos[beat] = drive.tap_pos;
        stream_rgb[beat] = drive.tap_rgb;
        stream_src[beat] = drive.tap_src;
        stream_addr[beat] = drive.tap_addr;
      end
      inject_beat = kept;
    endfunction

    function void stream_step();
      if (stream_left > 0) begin
        drive.rec_valid = stream_records;
        drive.tap_valid = stream_beats;
        drive.tap_pos = stream_pos[stream_index % 64];
        drive.tap_rgb = stream_rgb[stream_index % 64];
        drive.tap_src = stream_src[stream_index % 64];
        drive.tap_addr = stream_addr[stream_index % 64];
        stream_index++;
        stream_left--;
        stream_stop = stream_left == 0;
      end else if (stream_stop) begin
        drive.rec_valid = 1'b0;
        drive.tap_valid = 1'b0;
        stream_stop = 0;
      end
    endfunction

    // Sends a lead record alone, then starts cycles of the stream and returns. The lead record is tile 0
    // when it starts a frame, and otherwise the stream's own record. Stream records carry tile, with the
    // CRC flipped by crc_flip.
    task automatic start_stream(longint cycles, bit frame_start, logic [15:0] tile, logic [31:0] crc_flip,
                                bit records = 1, bit beats = 1);
      logic [31:0] crc;
      crc = crc32_record(stream_vertex, tile) ^ crc_flip;
      next_cycle();
      if (frame_start)
        drive_record(16'd0, stream_vertex, crc32_record(stream_vertex, 16'd0));
      else
        drive_record(tile, stream_vertex, crc);
      drive.tap_valid = 1'b0;
      next_cycle();
      drive.rec_valid = 1'b0;
      drive.rec_tile = tile;
      drive.rec_crc = crc;
      stream_records = records;
      stream_beats = beats;
      stream_index = 0;
      stream_left = cycles;
    endtask

    task automatic wait_stream();
      while (stream_left > 0 || stream_stop) begin
        if (stream_left > 4)
          #(real'(clk_period_ps) * real'(stream_left - 4) / 1000.0);
        next_cycle();
      end
    endtask

    // Waits until the stream has sent cycles beats.
    task automatic wait_stream_index(longint cycles);
      while (stream_index < cycles) begin
        if (cycles - stream_index > 4)
          #(real'(clk_period_ps) * real'(cycles - stream_index - 4) / 1000.0);
        next_cycle();
      end
    endtask

    task automatic idle(int cycles);
      repeat (cycles) next_cycle();
    endtask

    // Lets every input in flight reach the outputs.
    task automatic drain();
      idle(TAP_TO_FREEZE + 4);
    endtask

    // Write with no traffic in flight, so that the order between the write and the checks is not free.
    task automatic configure(logic [5:0] addr, logic [31:0] value);
      drain();
      write_reg(addr, value);
      drain();
    endtask

    string probe_name = "";
    int probe_fault_result [string];
    int probe_freeze_result [string];

    function automatic void measure_end();
      if (probe_name != "") begin
        probe_fault_result[probe_name] = probe_fault;
        probe_freeze_result[probe_name] = probe_freeze;
        $display("latency %s: fault at edge %0d, freeze at edge %0d", probe_name, probe_fault, probe_freeze);
      end
      probe_name = "";
      probe_edge = -1;
    endfunction

    function automatic void measure_start(string name, longint sample_edge);
      measure_end();
      probe_name = name;
      probe_edge = sample_edge;
      probe_fault = -1;
      probe_freeze = -1;
    endfunction

    // Panel of columns x rows identity or jittered tiles, records spread over the tile before.
    function automatic void add_frame(ref tile_t tiles [$], input int columns, int rows, int jitter, int beats = 64);
      for (int index = 0; index < columns * rows; index++) begin
        logic [127:0] vertex;
        vertex = grid_vertex(index, columns);
        if (jitter > 0 && index % 2 == 1)
          vertex = jitter_vertex(vertex, jitter);
        tiles.push_back(make_tile(index, vertex, int'($urandom_range(beats - 1)), beats));
      end
    endfunction

    // RESULTS
    int tap_latency [2] = '{-1, -1};
    int record_latency = -1;
    longint checks_counted = 0;
    longint checks_window = 0;

    task automatic finish_bench();
      if (access_open || user_queue.size() > 0)
        fail_now("register access still open at the end");
      $display("register port: %0d acknowledges, %0d dropped by cfg reset, %0d latency checks, %0d chained, at most %0d histories",
               acks, drops, tight_checks, chained_checks, most_histories);
      // the simulator may run on past $finish to the end of the time step, so nothing follows it
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(1, "BENCH FAIL");
      end
    endtask

    // TESTS
    function automatic injection_t fault_at(int kind, int target, int delta = 1, int channel = 1, string probe = "");
      injection_t change;
      change.kind = kind;
      change.channel = channel;
      change.delta = delta;
      change.target = target;
      change.probe = probe;
      return change;
    endfunction

    task automatic expect_masked(logic [5:0] addr, logic [31:0] mask, logic [31:0] wanted, string what = "");
      logic [31:0] value;
      read_reg(addr, value);
      if ((value & mask) !== wanted)
        fail($sformatf("%s register %02h reads %h, the test expects %h under mask %h", what, addr, value, wanted, mask));
    endtask

    task automatic expect_counts(int record_faults, int pixel_faults, int pixel_checks, string what);
      expect_reg(REG_CUR_RECORD_FAULTS, record_faults, {what, " record faults"});
      expect_reg(REG_CUR_PIXEL_FAULTS, pixel_faults, {what, " pixel faults"});
      expect_reg(REG_CUR_PIXEL_CHECKS, pixel_checks, {what, " pixel checks"});
    endtask

    // Clear freeze and re-arm the log with no traffic in flight.
    task automatic clear_all();
      configure(REG_COMMAND, 32'h3);
      expect_masked(REG_STATUS, 32'h3, 32'h0, "after clear");
    endtask

    // Short frame of tiles 0 to count-1, tile special_at replaced by special. The other tiles are
    // identity tiles, mirrored ones (frame_style 1) or mirrored and one pixel wider (2).
    int frame_style = 0;

    function automatic logic [127:0] styled_vertex(int index);
      logic [127:0] v;
      v = grid_vertex(index, 4);
      if (frame_style == 0)
        return v;
      if (frame_style == 3)
        return make_vertex(vertex_x(v, 0), vertex_y(v, 0), vertex_x(v, 1) - 16, vertex_y(v, 1),
                           vertex_x(v, 2) - 16, vertex_y(v, 2), vertex_x(v, 3), vertex_y(v, 3));
      return make_vertex(vertex_x(v, 1) + (frame_style == 2 ? 16 : 0), vertex_y(v, 1), vertex_x(v, 0), vertex_y(v, 0),
                         vertex_x(v, 3), vertex_y(v, 3), vertex_x(v, 2) + (frame_style == 2 ? 16 : 0), vertex_y(v, 2));
    endfunction

    task automatic send_frame_with(int count, int beats, int special_at, tile_t special);
      tile_t tiles [$];
      for (int index = 0; index < count; index++) begin
        tile_t t;
        t = make_tile(index, styled_vertex(index), int'($urandom_range(beats - 1)), beats);
        if (index == special_at) begin
          special.record_at = t.record_at;
          special.beats = beats;
          t = special;
        end
        tiles.push_back(t);
      end
      send_tiles(tiles);
      drain();
    endtask

    // WORKLOAD
    // Sustained traffic: a beat every cycle and a record every 64 beats over three frames of a
    // 6 x 4 tile panel, with three faults placed to measure both latencies in both lanes.
    task automatic test_workload();
      tile_t tiles [$];
      logic [31:0] value;
      longint checks [3];
      int per_frame;
      for (int frame = 0; frame < 3; frame++)
        add_frame(tiles, 6, 4, 24);
      per_frame = 24 * 64;
      tiles[per_frame / 64 + 7].crc ^= 32'h0000_0100;
      tiles[per_frame / 64 + 7].probe = "record";
      beats_sent = 0;
      inject_beat[5 * 64 + 10] = fault_at(INJECT_CHANNEL, TARGET_LANE + 0, 1, 1, "lane0");
      inject_beat[14 * 64 + 20] = fault_at(INJECT_ADDRESS_X, TARGET_LANE + 1, 1, 0, "lane1");
      fork
        send_tiles(tiles);
        begin
          // clear freeze between the measured faults, and read counts while the beats flow
          while (!(beats_sent >= 8 * 64)) next_cycle();
          write_reg(REG_COMMAND, 32'h1);
          expect_masked(REG_STATUS, 32'h1, 32'h0, "freeze cleared");
          while (!(beats_sent >= per_frame + 2 * 64)) next_cycle();
          write_reg(REG_COMMAND, 32'h1);
          while (!(beats_sent >= per_frame + per_frame / 2)) next_cycle();
          read_reg(REG_PREV_PIXEL_CHECKS, value);
          checks[0] = value;
          read_reg(REG_STATUS, value);
          read_reg(REG_CUR_PIXEL_CHECKS, value);
          read_reg(REG_SAMPLER, value);
          while (!(beats_sent >= 2 * per_frame + per_frame / 2)) next_cycle();
          read_reg(REG_PREV_PIXEL_CHECKS, value);
          checks[1] = value;
          read_reg(REG_PREV_RECORD_FAULTS, value);
          read_reg(REG_LOG_WHERE, value);
        end
      join
      drain();
      measure_end();
      read_reg(REG_CUR_PIXEL_CHECKS, value);
      checks[2] = value;
      checks_counted = checks[0] + checks[1] + checks[2];
      checks_window = last_beat_edge - first_beat_edge + 1;
      expect_reg(REG_CUR_PIXEL_CHECKS, per_frame * LANES, "last frame");
      expect_reg(REG_PREV_RECORD_FAULTS, 1, "second frame");
      tap_latency[0] = probe_freeze_result.exists("lane0") ? probe_freeze_result["lane0"] : -1;
      tap_latency[1] = probe_freeze_result.exists("lane1") ? probe_freeze_result["lane1"] : -1;
      record_latency = probe_freeze_result.exists("record") ? probe_freeze_result["record"] : -1;
      foreach (probe_fault_result[name])
        if (probe_fault_result[name] != probe_freeze_result[name])
          fail($sformatf("%s: fault rose at edge %0d and freeze at %0d", name, probe_fault_result[name], probe_freeze_result[name]));
      $display("FIGURE checks_per_kcycle %0d", checks_counted * 1000 / checks_window);
      $display("FIGURE tap_to_freeze_cycles %0d", tap_latency[0] > tap_latency[1] ? tap_latency[0] : tap_latency[1]);
      $display("FIGURE record_to_freeze_cycles %0d", record_latency);
      if (checks_counted * 1000 < 1896 * checks_window)
        fail($sformatf("%0d checks in %0d cycles", checks_counted, checks_window));
      if (tap_latency[0] < 1 || tap_latency[0] > 18 || tap_latency[0] != tap_latency[1])
        fail($sformatf("tap to freeze %0d cycles in lane 0 and %0d in lane 1, limit 18", tap_latency[0], tap_latency[1]));
      if (record_latency < 1 || record_latency > 10)
        fail($sformatf("record to freeze %0d cycles, limit 10", record_latency));
    endtask

    // RECORD FAULTS
    // Sends one frame whose tile 1 carries vertex and crc_flip, and checks the record fault that it gives.
    task automatic record_case(string what, logic [127:0] vertex, bit crc_flip, logic [3:0] wanted);
      tile_t special;
      special = make_tile(1, vertex);
      if (crc_flip)
        special.crc ^= 32'h8000_0000;
      send_frame_with(4, 8, 1, special);
      expect_counts(wanted != 0, 0, 4 * 8 * LANES, what);
      expect_reg(REG_LOG_KIND, wanted != 0 ? 32'h8000_0000 | wanted : 32'd0, what);
      if (wanted != 0) begin
        expect_reg(REG_LOG_WHERE, 32'h0000_0001, what);
        clear_all();
      end
    endtask

    task automatic test_record_faults();
      logic [127:0] base;
      logic [127:0] vertex;
      record_raw_t raw;
      longint sum;
      base = grid_vertex(1, 4);
      record_case("good record", base, 0, 4'b0000);

      // every kind with its enable on and off
      for (int kind = 0; kind < 4; kind++) begin
        logic [3:0] wanted;
        wanted = 4'b0001 << kind;
        case (kind)
          KIND_CRC: vertex = base;
          KIND_RANGE: vertex = make_vertex(1280, 512, 1280 + 4352, 512, 1280 + 4352, 768, 1280, 768);
          KIND_SIGN: vertex = make_vertex(1280, 512, 1536, 512, 1280, 768, 1536, 768);
          default: vertex = make_vertex(1280, 512, 1552, 512, 1552, 768, 1280, 768);
        endcase
        // the identity tiles sit on the window's upper edge, the wider tile 1 just above it
        if (kind == KIND_AREA)
          configure(REG_AREA_MAX, 32'd65536);
        if (kind == KIND_SIGN)
          wanted = 4'b0100;
        configure(REG_CONTROL, 32'h7E & ~(32'h2 << kind));
        record_case($sformatf("kind %0d disabled", kind), vertex, kind == KIND_CRC, 4'b0000);
        configure(REG_CONTROL, 32'h7E);
        record_case($sformatf("kind %0d enabled", kind), vertex, kind == KIND_CRC, wanted);
        if (kind == KIND_AREA)
          configure(REG_AREA_MAX, 32'h7FFF_FFFF);
      end

      // edge range in x and y: 2047 and -2048 pass, 2048 fails with the sign of its low 12 bits
      record_case("range 2047 and -2048", make_vertex(1280, 512, 1280 + 2047, 512, 1280 + 2048, 768, 1280, 768), 0, 4'b0000);
      record_case("range x 2048", make_vertex(1280, 512, 1280 + 2048, 512, 1280 + 2048, 768, 1280, 768), 0, 4'b0110);
      record_case("range y 4352", make_vertex(1280, 512, 1536, 512, 1536, 512 + 4352, 1280, 512 + 4352), 0, 4'b0010);
      // -2049 keeps +2047 in its low 12 bits, so the reversed tile still has positive products
      record_case("range y -2049", make_vertex(1280, 2561, 1536, 2561, 1536, 512, 1280, 512), 0, 4'b0010);

      // sign 0: a zero cross product fails, sign 1: the mirrored tile passes and the plain one fails
      record_case("degenerate corner", make_vertex(1280, 512, 1280, 512, 1536, 768, 1280, 768), 0, 4'b0100);
      configure(REG_CONTROL, 32'h7F);
      frame_style = 1;
      record_case("sign 1 plain", base, 0, 4'b0100);
      vertex = make_vertex(vertex_x(base, 1), vertex_y(base, 1), vertex_x(base, 0), vertex_y(base, 0),
                           vertex_x(base, 3), vertex_y(base, 3), vertex_x(base, 2), vertex_y(base, 2));
      record_case("sign 1 mirrored", vertex, 0, 4'b0000);

      // negative window: a mirrored tile has -65536 and a wider mirrored one -69632
      frame_style = 2;
      configure(REG_AREA_MIN, -32'sd69632);
      configure(REG_AREA_MAX, -32'sd65536);
      record_case("area -69632 to -65536", vertex, 0, 4'b0000);
      configure(REG_AREA_MAX, -32'sd65537);
      record_case("area max -65537", vertex, 0, 4'b1000);
      configure(REG_AREA_MAX, -32'sd65536);
      vertex = styled_vertex(1);
      frame_style = 1;
      record_case("area min -69632", vertex, 0, 4'b0000);
      configure(REG_AREA_MIN, -32'sd69631);
      record_case("area min -69631", vertex, 0, 4'b1000);
      frame_style = 0;
      configure(REG_AREA_MIN, 32'h8000_0000);
      configure(REG_AREA_MAX, 32'h7FFF_FFFF);
      configure(REG_CONTROL, 32'h7E);

      // area window edges: exactly MIN and MAX pass, one unit outside fails; tile 1 is one pixel
      // wider or narrower than its identity neighbours
      configure(REG_AREA_MIN, 32'd65536);
      configure(REG_AREA_MAX, 32'd69632);
      record_case("area at max", make_vertex(1280, 512, 1552, 512, 1552, 768, 1280, 768), 0, 4'b0000);
      configure(REG_AREA_MAX, 32'd69631);
      record_case("area above max", make_vertex(1280, 512, 1552, 512, 1552, 768, 1280, 768), 0, 4'b1000);
      configure(REG_AREA_MAX, 32'd65536);
      configure(REG_AREA_MIN, 32'd61440);
      record_case("area at min", make_vertex(1280, 512, 1520, 512, 1520, 768, 1280, 768), 0, 4'b0000);
      configure(REG_AREA_MIN, 32'd61441);
      record_case("area below min", make_vertex(1280, 512, 1520, 512, 1520, 768, 1280, 768), 0, 4'b1000);

      // an odd C0 + C2 is compared exactly
      vertex = make_vertex(1280, 512, 1537, 512, 1536, 767, 1280, 767);
      raw = record_check(vertex, 16'd1, 32'd0);
      sum = longint'(raw.cross0) + raw.cross2;
      if (sum != 130815)
        fail($sformatf("odd area case has C0 + C2 = %0d", sum));
      configure(REG_AREA_MIN, 32'((sum + 1) / 2));
      configure(REG_AREA_MAX, 32'd65536);
      record_case("area half below", vertex, 0, 4'b1000);
      frame_style = 3;
      configure(REG_AREA_MIN, 32'd61440);
      configure(REG_AREA_MAX, 32'((sum - 1) / 2));
      record_case("area half above", vertex, 0, 4'b1000);
      configure(REG_AREA_MAX, 32'((sum + 1) / 2));
      record_case("area odd inside", vertex, 0, 4'b0000);
      frame_style = 0;
      configure(REG_AREA_MIN, 32'h8000_0000);
      configure(REG_AREA_MAX, 32'h7FFF_FFFF);

      // a disabled kind leaves the others: CRC and RANGE with CRC off logs RANGE alone
      configure(REG_CONTROL, 32'h7C);
      record_case("range with crc off", make_vertex(1280, 512, 1280 + 4352, 512, 1280 + 4352, 768, 1280, 768), 1, 4'b0010);
      configure(REG_CONTROL, 32'h7E);

      // design review 8: a mid-frame record with tile 0 and a bad CRC starts no frame
      for (int crc_on = 1; crc_on >= 0; crc_on--) begin
        tile_t tiles [$];
        configure(REG_FREEZE_LIMIT, 32'd3);
        configure(REG_CONTROL, crc_on ? 32'h7E : 32'h7C);
        for (int index = 0; index < 6; index++)
          tiles.push_back(make_tile(index, grid_vertex(index, 4), int'($urandom_range(7)), 8));
        tiles[4].tile = 16'd0;                      // corrupted index, CRC still that of tile 4
        beats_sent = 0;
        inject_beat.delete();
        inject_beat[2 * 8 + 3] = fault_at(INJECT_CHANNEL, TARGET_LANE + 0);
        inject_beat[3 * 8 + 5] = fault_at(INJECT_CHANNEL, TARGET_LANE + 1);
        if (!crc_on)
          inject_beat[5 * 8 + 2] = fault_at(INJECT_ADDRESS_Y, TARGET_LANE + 0, -1);
        send_tiles(tiles);
        drain();
        expect_counts(crc_on, crc_on ? 2 : 3, 6 * 8 * LANES, "corrupted tile 0");
        expect_masked(REG_STATUS, 32'h1, 32'h1, "freeze at the third fault");
        inject_beat.delete();
        clear_all();
      end
      configure(REG_CONTROL, 32'h7E);
      configure(REG_FREEZE_LIMIT, 32'd1);
    endtask

    // PIXEL FAULTS
    // One short frame with one injection in tile 1, then the log and counts it must give.
    task automatic pixel_case(string what, injection_t change, logic [5:0] wanted, int lane, int faults = 1);
      tile_t tiles [$];
      int beat;
      for (int index = 0; index < 3; index++)
        tiles.push_back(make_tile(index, grid_vertex(index + 4, 4), int'($urandom_range(15)), 16));
      beats_sent = 0;
      inject_beat.delete();
      beat = int'($urandom_range(15));
      inject_beat[16 + beat] = change;
      send_tiles(tiles);
      drain();
      inject_beat.delete();
      expect_counts(0, wanted != 0 ? faults : 0, 3 * 16 * LANES, what);
      expect_reg(REG_LOG_KIND, wanted != 0 ? 32'h8000_0000 | (32'(lane) << 8) | wanted : 32'd0, what);
      if (wanted != 0) begin
        // tile 1, the faulty beat's row, and the column group of its four pixels
        expect_masked(REG_LOG_WHERE, 32'h00FC_FFFF, (32'(beat / 4) << 20) | (32'(4 * (beat % 4)) << 16) | 32'd1, what);
        clear_all();
      end
    endtask

    task automatic test_pixel_faults();
      tile_t tiles [$];
      logic [31:0] tolerance;
      int tol [3];

      // design review 2: an identity frame refilters to p00 with zero fractions, next to sharp edges
      source_edges = 1;
      for (int index = 0; index < 6; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 3), int'($urandom_range(63))));
      send_tiles(tiles);
      drain();
      source_edges = 0;
      expect_counts(0, 0, 6 * 64 * LANES, "identity frame");
      expect_masked(REG_STATUS, 32'h3, 32'h0, "identity frame");

      // address in x and y, each lane, both directions
      for (int lane = 0; lane < LANES; lane++) begin
        pixel_case($sformatf("address x lane %0d", lane), fault_at(INJECT_ADDRESS_X, TARGET_LANE + lane, 1), 6'b010000, lane);
        pixel_case($sformatf("address y lane %0d", lane), fault_at(INJECT_ADDRESS_Y, TARGET_LANE + lane, -1), 6'b010000, lane);
      end
      pixel_case("address x -1", fault_at(INJECT_ADDRESS_X, TARGET_LANE + 1, -1), 6'b010000, 1);
      pixel_case("address y +1", fault_at(INJECT_ADDRESS_Y, TARGET_LANE + 0, 1), 6'b010000, 0);

      // channels at their tolerance and one over, distinct tolerances per channel
      tol[0] = 300;
      tol[1] = 17;
      tol[2] = 5;
      tolerance = {2'b00, 10'(tol[2]), 10'(tol[1]), 10'(tol[0])};
      configure(REG_TOLERANCE, tolerance);
      for (int c = 0; c < 3; c++)
        for (int lane = 0; lane < LANES; lane++) begin
          pixel_case($sformatf("channel %0d at tolerance", c), fault_at(INJECT_CHANNEL, TARGET_LANE + lane, tol[c], c), 6'b000000, lane);
          pixel_case($sformatf("channel %0d over tolerance", c), fault_at(INJECT_CHANNEL, TARGET_LANE + lane, tol[c] + 1, c), 6'b100000, lane);
        end
      configure(REG_TOLERANCE, 32'd0);
      pixel_case("channel R by 1", fault_at(INJECT_CHANNEL, TARGET_LANE + 1, 1, 2), 6'b100000, 1);

      // every vertex at -2048 pixels: the address -2049 is outside the signed 12-bit range and never
      // matches, not even the tap address that has its low 12 bits
      configure(REG_CONTROL, 32'h76);
      begin
        tile_t special;
        special = make_tile(1, make_vertex(-32768, -32768, -32768, -32768, -32768, -32768, -32768, -32768));
        send_frame_with(3, 16, 1, special);
      end
      expect_counts(0, 16 * LANES, 3 * 16 * LANES, "address below the 12-bit range");
      expect_masked(REG_LOG_KIND, 32'h8000_003F, 32'h8000_0010, "address below the 12-bit range");
      clear_all();
      configure(REG_CONTROL, 32'h7E);

      // a pixel that neither lane samples is not checked
      pixel_case("unsampled pixel", fault_at(INJECT_CHANNEL, TARGET_LANE + LANES, 50, 0), 6'b000000, 0);

      // enables: each pixel kind off, then both faults in one pixel with one kind off
      configure(REG_CONTROL, 32'h5E);
      pixel_case("address disabled", fault_at(INJECT_ADDRESS_X, TARGET_LANE + 0, 1), 6'b000000, 0);
      configure(REG_CONTROL, 32'h3E);
      pixel_case("channel disabled", fault_at(INJECT_CHANNEL, TARGET_LANE + 1, 1, 1), 6'b000000, 1);
      configure(REG_CONTROL, 32'h7E);
      pixel_case("both lanes", fault_at(INJECT_CHANNEL, TARGET_ALL, 2, 0), 6'b100000, 0, LANES);
    endtask

    // BOUNDARIES
    task automatic test_boundaries();
      tile_t tiles [$];
      logic [31:0] value;

      // design review 1: a fault in the last beat of a frame beside the next tile-0 record, limits 1 to 3
      for (int limit = 1; limit <= 3; limit++) begin
        configure(REG_FREEZE_LIMIT, limit);
        tiles.delete();
        for (int frame = 0; frame < 2; frame++)
          for (int index = 0; index < 4; index++)
            tiles.push_back(make_tile(index, grid_vertex(index, 4), int'($urandom_range(15)), 16));
        tiles[4].record_at = 15;                    // with the last beat of the frame
        tiles[4].vertex = make_vertex(1024, 512, 1024 + 4352, 512, 1024 + 4352, 768, 1024, 768);
        tiles[4].crc = crc32_record(tiles[4].vertex, 16'd0);
        beats_sent = 0;
        inject_beat.delete();
        for (int k = 0; k < limit - 1; k++)
          inject_beat[16 * (k + 1) + 4] = fault_at(INJECT_CHANNEL, TARGET_LANE + 0);
        inject_beat[4 * 16 - 1] = fault_at(INJECT_ADDRESS_X, TARGET_LANE + 1, 1, 0, $sformatf("last beat limit %0d", limit));
        send_tiles(tiles);
        drain();
        measure_end();
        inject_beat.delete();
        expect_masked(REG_STATUS, 32'h1, 32'h1, $sformatf("limit %0d freeze", limit));
        expect_reg(REG_PREV_PIXEL_FAULTS, limit, "frame before");
        expect_reg(REG_PREV_PIXEL_CHECKS, 4 * 16 * LANES, "frame before");
        expect_reg(REG_PREV_RECORD_FAULTS, 0, "frame before");
        expect_counts(1, 0, 4 * 16 * LANES, "frame after");
        clear_all();
      end
      configure(REG_FREEZE_LIMIT, 1);

      // records at the edges of their window, gaps and beats out of order
      tiles.delete();
      for (int index = 0; index < 12; index++) begin
        tile_t t;
        t = make_tile(index, grid_vertex(index, 4), 0, 64);
        case (index % 4)
          0: t.record_at = 0;
          1: t.record_at = 1;
          2: t.record_at = 62;
          default: t.record_at = 63;
        endcase
        t.gap = index >= 8 ? 30 : 0;
        t.shuffle = index >= 4;
        tiles.push_back(t);
      end
      send_tiles(tiles);
      drain();
      expect_counts(0, 0, 12 * 64 * LANES, "record window edges");

      // a tile without a record is not checked; a second record overwrites NEXT
      tiles.delete();
      for (int index = 0; index < 6; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 3), int'($urandom_range(63))));
      tiles[2].record_at = -1;
      tiles[4].decoy_at = 3;
      tiles[4].decoy_vertex = grid_vertex(5, 3);
      tiles[4].record_at = 40;
      send_tiles(tiles);
      drain();
      expect_counts(0, 0, 5 * 64 * LANES, "missing and overwritten records");

      // a lower tile index starts a frame
      tiles.delete();
      tiles.push_back(make_tile(0, grid_vertex(0, 4), 0, 32));
      for (int index = 5; index < 8; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 4), int'($urandom_range(31)), 32));
      for (int index = 3; index < 5; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 4), int'($urandom_range(31)), 32));
      read_reg(REG_STATUS, value);
      send_tiles(tiles);
      drain();
      expect_masked(REG_STATUS, 32'h4, value & 32'h4, "tag after frame starts at tiles 0 and 3");
      expect_reg(REG_PREV_PIXEL_CHECKS, 4 * 32 * LANES, "tiles 0 and 5 to 7");
      expect_counts(0, 0, 2 * 32 * LANES, "tiles 3 and 4");

      // frames of one short tile, each next record with the first beat, while STATUS and the
      // counts are read across the frame starts
      tiles.delete();
      for (int frame = 0; frame < 40; frame++)
        tiles.push_back(make_tile(0, grid_vertex(frame, 8), 0, 1 + frame % 3));
      fork
        send_tiles(tiles);
        for (int k = 0; k < 6; k++) begin
          read_reg(REG_STATUS, value);
          read_reg(REG_PREV_PIXEL_CHECKS, value);
        end
      join
      drain();
      // late lane events of a frame may count into the frame after next, which the model follows
      expect_masked(REG_STATUS, 32'h3, 32'h0, "one-tile frames");
      expect_reg(REG_CUR_PIXEL_FAULTS, 0, "one-tile frames");
    endtask

    // AIMED WRITES
    // A write whose request is taken at a cfg_clk edge chosen ahead, with a beat fault that reaches freeze
    // control window_index clk edges into the access (the first clk edge after C0 is index 1). W is index
    // 3 or 4, so a sweep of the index puts the fault before, at and after W. Beats must flow in every cycle.
    task automatic aimed_write(logic [5:0] addr, logic [31:0] value, int window_index, injection_t change);
      longint c0;
      longint c0_ps;
      longint first_after;
      longint target;
      logic [31:0] ignored;
      int id;
      wait_port_idle();
      c0 = cfg_edges + 6;
      c0_ps = cfg_offset_ps + cfg_low_ps + (c0 - 1) * cfg_period_ps;
      first_after = (c0_ps - clk_low_ps) / clk_period_ps + 2;
      target = first_after + window_index - 1;
      inject[target - TAP_AGE] = change;
      id = post(1, addr, value, c0);
      wait_request(id, ignored);
    endtask

    // SECOND REVIEW CASES
    // A freeze clear and a log re-arm at the edge where a fault reaches freeze control.
    int same_edge_hits [4] = '{0, 0, 0, 0};

    task automatic same_edge_attempt(logic [31:0] command, int window_index);
      logic [31:0] ignored;
      aimed_write(REG_COMMAND, command, window_index, fault_at(INJECT_CHANNEL, TARGET_ALL, 3, 2));
      if (model.access_met_fault())
        same_edge_hits[command]++;
      // the log and freeze state that the edge left
      read_reg(REG_STATUS, ignored);
      read_reg(REG_LOG_KIND, ignored);
      read_reg(REG_LOG_WHERE, ignored);
    endtask

    task automatic test_review_cases();
      tile_t tiles [$];
      logic [31:0] value;

      // case 1: records two or more cycles early, identity neighbours
      for (int index = 0; index < 16; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 8), (index * 4) % 62));
      send_tiles(tiles);
      drain();
      expect_counts(0, 0, 16 * 64 * LANES, "early records");

      // case 2: a bad CRC on tile 0 of every frame, limit 3, one record fault per frame
      configure(REG_FREEZE_LIMIT, 3);
      tiles.delete();
      for (int frame = 0; frame < 5; frame++)
        for (int index = 0; index < 4; index++) begin
          tile_t t;
          t = make_tile(index, grid_vertex(index, 4), int'($urandom_range(15)), 16);
          if (index == 0)
            t.crc ^= 32'h0001_0000;
          tiles.push_back(t);
        end
      send_tiles(tiles);
      drain();
      expect_masked(REG_STATUS, 32'h1, 32'h0, "bad tile 0 every frame");
      expect_counts(0, 0, 3 * 16 * LANES, "last frame from tile 1");
      expect_reg(REG_PREV_RECORD_FAULTS, 1, "frame before");
      clear_all();
      configure(REG_FREEZE_LIMIT, 1);

      // case 3: a record and both lanes failing at one freeze control edge log the record
      tiles.delete();
      for (int index = 0; index < 3; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 4), 0, 32));
      tiles[2].record_at = 12;
      tiles[2].crc ^= 32'h1;
      beats_sent = 0;
      inject_beat.delete();
      inject_beat[32 + 10] = fault_at(INJECT_CHANNEL, TARGET_ALL, 4, 0);
      send_tiles(tiles);
      drain();
      inject_beat.delete();
      expect_reg(REG_LOG_KIND, 32'h8000_0001, "record and both lanes");
      expect_reg(REG_LOG_WHERE, 32'h0000_0002, "record and both lanes");
      expect_counts(1, 2, 3 * 32 * LANES, "record and both lanes");
      clear_all();

      // case 3: fault against freeze clear and log re-arm at W
      tiles.delete();
      for (int index = 0; index < 40; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 8), int'($urandom_range(63))));
      beats_sent = 0;
      inject.delete();
      fork
        send_tiles(tiles);
        begin
          for (int command = 3; command >= 1; command--)
            for (int index = 2; index <= 5; index++) begin
              // freeze high and the log full before each attempt
              idle(40);
              inject[clk_edges + 4] = fault_at(INJECT_ADDRESS_X, TARGET_ALL, 1);
              idle(30);
              same_edge_attempt(command, index);
              $display("same-edge attempt command %0d index %0d: hit %0d", command, index, model.access_met_fault());
            end
        end
      join
      drain();
      inject.delete();
      if (same_edge_hits[1] == 0 || same_edge_hits[3] == 0)
        fail($sformatf("no attempt put a fault at the edge of a freeze clear (%0d, %0d)", same_edge_hits[1], same_edge_hits[3]));
      clear_all();
    endtask

    // REGISTERS
    task automatic check_reset_values(string what);
      for (int addr = 0; addr < 64; addr++) begin
        logic [31:0] wanted;
        case (6'(addr))
          REG_ID: wanted = ID_VALUE;
          REG_CONTROL: wanted = 32'h7E;
          REG_AREA_MIN: wanted = 32'h8000_0000;
          REG_AREA_MAX: wanted = 32'h7FFF_FFFF;
          REG_SEED: wanted = 32'hACE1;
          REG_FREEZE_LIMIT: wanted = 32'd1;
          REG_SAMPLER: wanted = 32'hACE1;
          default: wanted = 32'd0;
        endcase
        expect_reg(6'(addr), wanted, what);
      end
    endtask

    task automatic test_registers();
      tile_t tiles [$];
      logic [31:0] value;
      int ids [$];
      logic [31:0] data;

      check_reset_values("after reset");

      // write and read back, undefined bits read 0, read-only and unmapped writes change nothing
      write_reg(REG_CONTROL, 32'hFFFF_FFFF);
      expect_reg(REG_CONTROL, 32'h7F);
      write_reg(REG_CONTROL, 32'h0);
      expect_reg(REG_CONTROL, 32'h0);
      write_reg(REG_CONTROL, 32'h7E);
      for (int k = 0; k < 3; k++) begin
        value = $urandom;
        write_reg(REG_AREA_MIN, value);
        expect_reg(REG_AREA_MIN, value);
        value = $urandom;
        write_reg(REG_AREA_MAX, value);
        expect_reg(REG_AREA_MAX, value);
        value = $urandom;
        write_reg(REG_TOLERANCE, value);
        expect_reg(REG_TOLERANCE, value & 32'h3FFF_FFFF);
        value = $urandom;
        write_reg(REG_FREEZE_LIMIT, value);
        expect_reg(REG_FREEZE_LIMIT, value & 32'hFF_FFFF);
        value = $urandom | 32'h1;
        write_reg(REG_SEED, value);
        expect_reg(REG_SEED, value & 32'hFFFF);
        expect_reg(REG_SAMPLER, value & 32'hFFFF);
      end
      write_reg(REG_SEED, 32'hFFFF_0000);
      expect_reg(REG_SEED, 32'h0);
      expect_reg(REG_SAMPLER, 32'hACE1, "seed 0");
      write_reg(REG_AREA_MIN, 32'h8000_0000);
      write_reg(REG_AREA_MAX, 32'h7FFF_FFFF);
      write_reg(REG_TOLERANCE, 32'h0);
      write_reg(REG_FREEZE_LIMIT, 32'd1);
      write_reg(REG_SEED, 32'hACE1);
      for (int addr = 0; addr < 64; addr++)
        if (!(addr inside {1, 2, 3, 4, 5, 6, 7})) begin
          write_reg(6'(addr), 32'hFFFF_FFFF);
        end
      check_reset_values("after writes to read-only and unmapped addresses");

      // case 5: back-to-back accesses, reg_req held high from one to the next
      ids.delete();
      ids.push_back(post(1, REG_TOLERANCE, 32'h0000_0155));
      ids.push_back(post(0, REG_TOLERANCE, 0));
      ids.push_back(post(1, REG_TOLERANCE, 32'h0000_02AA));
      ids.push_back(post(0, REG_TOLERANCE, 0));
      ids.push_back(post(0, REG_ID, 0));
      ids.push_back(post(1, REG_TOLERANCE, 32'h0));
      foreach (ids[i])
        wait_request(ids[i], data);
      if (request_data[ids[1]] !== 32'h155 || request_data[ids[3]] !== 32'h2AA || request_data[ids[4]] !== ID_VALUE)
        fail("back-to-back reads");

      // design review 7: freeze clear mid-frame, then a later fault; a limit written below the count
      tiles.delete();
      for (int index = 0; index < 16; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 8), int'($urandom_range(63))));
      beats_sent = 0;
      inject_beat.delete();
      inject_beat[1 * 64 + 9] = fault_at(INJECT_CHANNEL, TARGET_LANE + 0);
      inject_beat[9 * 64 + 30] = fault_at(INJECT_CHANNEL, TARGET_LANE + 1);
      fork
        send_tiles(tiles);
        begin
          while (!(beats_sent >= 3 * 64)) next_cycle();
          expect_masked(REG_STATUS, 32'h1, 32'h1, "first fault");
          // case 5 again: a clear between two reads, all back to back, is performed once
          ids.delete();
          ids.push_back(post(0, REG_CUR_PIXEL_FAULTS, 0));
          ids.push_back(post(1, REG_COMMAND, 32'h1));
          ids.push_back(post(0, REG_STATUS, 0));
          ids.push_back(post(0, REG_LOG_KIND, 0));
          foreach (ids[i])
            wait_request(ids[i], data);
          if (request_data[ids[2]][0] !== 1'b0)
            fail("freeze after clear");
          // reads in traffic
          for (int k = 0; k < 12; k++) begin
            read_reg(6'($urandom_range(8, 22)), value);
          end
          while (!(beats_sent >= 11 * 64)) next_cycle();
          expect_masked(REG_STATUS, 32'h1, 32'h1, "later fault");
        end
      join
      drain();
      inject_beat.delete();
      expect_counts(0, 2, 16 * 64 * LANES, "clear then later fault");
      clear_all();

      configure(REG_FREEZE_LIMIT, 5);
      tiles.delete();
      for (int index = 0; index < 12; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 8), int'($urandom_range(63))));
      beats_sent = 0;
      inject_beat[1 * 64 + 7] = fault_at(INJECT_CHANNEL, TARGET_LANE + 0);
      inject_beat[2 * 64 + 7] = fault_at(INJECT_ADDRESS_Y, TARGET_LANE + 1, 1);
      inject_beat[3 * 64 + 7] = fault_at(INJECT_CHANNEL, TARGET_LANE + 1, 9, 2);
      inject_beat[9 * 64 + 7] = fault_at(INJECT_CHANNEL, TARGET_LANE + 0, 2, 0);
      fork
        send_tiles(tiles);
        begin
          while (!(beats_sent >= 5 * 64)) next_cycle();
          expect_masked(REG_STATUS, 32'h1, 32'h0, "three faults under limit 5");
          write_reg(REG_FREEZE_LIMIT, 2);
          read_reg(REG_STATUS, value);
          if (value[0] !== 1'b0)
            fail("freeze rose on the limit write alone");
          // harmless writes in traffic: a wider window and the same tolerance
          write_reg(REG_AREA_MAX, 32'h7FFF_0000);
          write_reg(REG_TOLERANCE, 32'h0);
          while (!(beats_sent >= 10 * 64)) next_cycle();
          expect_masked(REG_STATUS, 32'h1, 32'h1, "fault over the lowered limit");
        end
      join
      drain();
      inject_beat.delete();
      expect_counts(0, 4, 12 * 64 * LANES, "lowered limit");
      configure(REG_FREEZE_LIMIT, 1);
      configure(REG_AREA_MAX, 32'h7FFF_FFFF);
      clear_all();

      // a limit of 0 acts as 1
      configure(REG_FREEZE_LIMIT, 0);
      tiles.delete();
      tiles.push_back(make_tile(0, grid_vertex(0, 4), 0, 16));
      beats_sent = 0;
      inject_beat[5] = fault_at(INJECT_CHANNEL, TARGET_LANE + 1, 1, 2);
      send_tiles(tiles);
      drain();
      inject_beat.delete();
      expect_masked(REG_STATUS, 32'h1, 32'h1, "limit 0");
      configure(REG_FREEZE_LIMIT, 1);
      clear_all();

      // a SEED write while beats step the LFSR at every edge: the write wins over the step
      tiles.delete();
      for (int index = 0; index < 4; index++)
        tiles.push_back(make_tile(index, grid_vertex(index, 4), int'($urandom_range(31)), 32));
      fork
        send_tiles(tiles);
        begin
          while (!(beats_sent >= 20)) next_cycle();
          write_reg(REG_SEED, 32'h0000_BEEF);
        end
      join
      drain();
      // one history per possible write edge remains until the sampler is read
      read_reg(REG_SAMPLER, value);
      read_reg(REG_SEED, value);
      if (value !== 32'hBEEF)
        fail("seed written in traffic");
      configure(REG_SEED, 32'hACE1);

      // a SEED write between beats: the first beat after it takes r from the seed
      configure(REG_SEED, 32'h1234);
      tiles.delete();
      tiles.push_back(make_tile(0, grid_vertex(0, 4), 0, 8));
      beats_sent = 0;
      inject_beat[0] = fault_at(INJECT_CHANNEL, 0, 1, 1);
      send_tiles(tiles);
      drain();
      inject_beat.delete();
      expect_reg(REG_CUR_PIXEL_FAULTS, 1, "seed 0x1234 picks pixel 0 for lane 0");
      expect_reg(REG_LOG_KIND, 32'h8000_0020, "seed 0x1234 lane 0");
      clear_all();
    endtask

    // RESETS
    // Tiles anywhere in the coordinate range, from tile 0 or from a random index.
    task automatic random_traffic(int tiles_count, int fault_every);
      tile_t tiles [$];
      int first;
      int origin_x;
      int origin_y;
      first = $urandom_range(1) ? 0 : int'($urandom_range(65535 - tiles_count));
      origin_x = int'($urandom_range(3940)) - 2040;
      origin_y = int'($urandom_range(3940)) - 2040;
      for (int index = 0; index < tiles_count; index++) begin
        tile_t t;
        t = make_tile(first + index, jitter_vertex(square(origin_x + 16 * (index % 8), origin_y + 16 * (index / 8)), 16),
                      int'($urandom_range(31)), 32);
        t.gap = int'($urandom_range(10));
        if (fault_every > 0 && $urandom_range(7) == 0)
          t.crc ^= 32'h1 << $urandom_range(31);
        tiles.push_back(t);
      end
      if (fault_every > 0)
        for (int beat = 0; beat < tiles_count * 32; beat += fault_every)
          inject_beat[beats_sent + beat + int'($urandom_range(fault_every - 1))] =
            fault_at(INJECT_ADDRESS_X + int'($urandom_range(2)), int'($urandom_range(8)), 1 + int'($urandom_range(9)), int'($urandom_range(2)));
      send_tiles(tiles);
    endtask

    // Both pins low together or one alone, from a state left by random traffic and settings.
    task automatic reset_from_random_state(bit clk_side, bit cfg_side, string what);
      configure(REG_FREEZE_LIMIT, 1 + $urandom_range(3));
      configure(REG_TOLERANCE, $urandom_range(3));
      configure(REG_SEED, $urandom);
      configure(REG_CONTROL, 32'h7E ^ (32'($urandom_range(1)) << 4));
      // the reset starts over the last few beats, so that nothing is taken after it
      beats_sent = 0;
      fork
        random_traffic(6, 40);
        begin
          while (!(beats_sent >= 6 * 32 - int'($urandom_range(1, 4)))) next_cycle();
          pulse_reset(clk_side, cfg_side, reset_ps);
        end
      join
      inject_beat.delete();
      settle();
      drain();
      if (clk_side)
        check_reset_values(what);
    endtask

    task automatic test_resets();
      tile_t tiles [$];
      logic [31:0] value;
      int id;

      // design review 5: the first record after reset with SIGN 0 passes
      tiles.push_back(make_tile(0, grid_vertex(0, 4), 0, 16));
      send_tiles(tiles);
      drain();
      expect_counts(0, 0, 16 * LANES, "first record after reset");
      expect_masked(REG_STATUS, 32'h3, 32'h0, "first record after reset");

      // from random states: both, clk alone, cfg alone
      reset_from_random_state(1, 1, "both resets");
      reset_from_random_state(1, 0, "clk reset");
      reset_from_random_state(0, 1, "cfg reset");
      configure(REG_SEED, 32'hACE1);
      configure(REG_CONTROL, 32'h7E);
      configure(REG_TOLERANCE, 0);
      configure(REG_FREEZE_LIMIT, 1);
      clear_all();

      // design review 6: inputs at D1 and D2 are dropped, D3 is the first taken, beats before the
      // first record are not checked
      for (int kind = 0; kind < 3; kind++) begin
        next_cycle();
        if (kind != 1)
          vif.rst_n = 1'b0;
        if (kind != 0)
          vif.cfg_rst_n = 1'b0;
        #(real'(reset_ps) / 1000.0);
        // rst_n rises between edges: the next edge is D1
        next_cycle();
        vif.rst_n = 1'b1;
        vif.cfg_rst_n = 1'b1;
        // D1: record of tile 5 dropped; D2: its first beat dropped; D3: record of tile 6 and a beat of 5
        drive_record(16'd5, grid_vertex(5, 8), crc32_record(grid_vertex(5, 8), 16'd5));
        next_cycle();
        drive.rec_valid = 1'b0;
        drive.tap_valid = 1'b1;
        make_beat(make_tile(5, grid_vertex(5, 8)), 0, clk_edges + 1);
        next_cycle();
        drive_record(16'd6, grid_vertex(6, 8), crc32_record(grid_vertex(6, 8), 16'd6));
        make_beat(make_tile(5, grid_vertex(5, 8)), 1, clk_edges + 1);
        next_cycle();
        drive.rec_valid = 1'b0;
        make_beat(make_tile(6, grid_vertex(6, 8)), 0, clk_edges + 1);
        for (int beat = 1; beat < 16; beat++) begin
          next_cycle();
          make_beat(make_tile(6, grid_vertex(6, 8)), beat, clk_edges + 1);
        end
        next_cycle();
        drive.tap_valid = 1'b0;
        drain();
        settle();
        if (kind != 1)
          expect_counts(0, 0, 16 * LANES, "record at D3");
      end

      // cfg side, alone and with the clk reset: a request sampled at D3 is taken, and a request
      // raised during the reset and held is taken at D3
      for (int both = 0; both < 2; both++) begin
        longint d3;
        @(negedge vif.cfg_clk);
        vif.cfg_rst_n = 1'b0;
        if (both)
          vif.rst_n = 1'b0;
        #(real'(reset_ps) / 1000.0);
        @(negedge vif.cfg_clk);
        vif.cfg_rst_n = 1'b1;
        vif.rst_n = 1'b1;
        @(negedge vif.cfg_clk);
        d3 = cfg_edges + 2;
        id = post(0, REG_ID, 0, d3);
        wait_request(id, value);
        if (value !== ID_VALUE || access_c0 != d3)
          fail($sformatf("request at cfg D3 (edge %0d) taken at %0d", d3, access_c0));
        settle();
        wait_port_idle();

        @(negedge vif.cfg_clk);
        vif.cfg_rst_n = 1'b0;
        if (both)
          vif.rst_n = 1'b0;
        repeat (4) @(negedge vif.cfg_clk);
        id = post(1, REG_TOLERANCE, 32'h55);
        #(real'(reset_ps) / 1000.0);
        @(negedge vif.cfg_clk);
        vif.cfg_rst_n = 1'b1;
        vif.rst_n = 1'b1;
        d3 = cfg_edges + 3;
        wait_request(id, value);
        if (access_c0 != d3)
          fail($sformatf("request held through the cfg reset taken at edge %0d, D3 is %0d", access_c0, d3));
        settle();
        expect_reg(REG_TOLERANCE, 32'h55, "write held through the cfg reset");
        configure(REG_TOLERANCE, 0);
      end

      // clk side: a request raised during the clk reset is performed after it
      next_cycle();
      vif.rst_n = 1'b0;
      #(real'(reset_ps) / 2000.0);
      id = post(1, REG_TOLERANCE, 32'h0000_0077);
      #(real'(reset_ps) / 2000.0);
      vif.rst_n = 1'b1;
      wait_request(id, value);
      settle();
      expect_reg(REG_TOLERANCE, 32'h77, "write raised during clk reset");
      configure(REG_TOLERANCE, 0);

      // each reset alone in mid-traffic and mid-transfer
      for (int kind = 0; kind < 3; kind++) begin
        fork
          random_traffic(4, 0);
          begin
            idle(30);
            id = post(kind == 1 ? 0 : 1, kind == 1 ? REG_STATUS : REG_FREEZE_LIMIT, 32'd2);
            idle(int'($urandom_range(2, 12)));
            pulse_reset(kind != 1, kind != 0, reset_ps + longint'($urandom_range(5000)));
          end
        join
        settle();
        drain();
        wait_port_idle();
        // the write may land before the reset, and be erased, or after it
        read_reg(REG_FREEZE_LIMIT, value);
        if (kind != 1 && value !== 32'd1 && value !== 32'd2)
          fail($sformatf("limit %0d after a clk reset", value));
        configure(REG_FREEZE_LIMIT, 1);
      end
    endtask

    // Reset of each kind starting at each clk cycle of a register transfer.
    task automatic test_reset_sweep();
      int span;
      bit stop;
      logic [31:0] value;
      span = int'((10 * cfg_period_ps) / clk_period_ps) + 2;
      stop = 0;
      fork
        begin
          while (!stop) begin
            tile_t tiles [$];
            for (int index = 0; index < 4; index++)
              tiles.push_back(make_tile(index, grid_vertex(index, 4), int'($urandom_range(15)), 16));
            send_tiles(tiles);
          end
        end
        begin
          for (int kind = 0; kind < 3; kind++)
            for (int offset = 0; offset < span; offset++) begin
              int id;
              logic [31:0] wanted;
              bit write;
              write = offset % 2 == 0;
              wanted = 32'($urandom_range(1, 1023));
              wait_port_idle();
              @(negedge vif.cfg_clk);
              id = post(write, write ? REG_TOLERANCE : REG_SAMPLER, wanted);
              repeat (offset) next_cycle();
              pulse_reset(kind != 1, kind != 0, reset_ps);
              wait_request(id, value);
              settle();
              wait_port_idle();
              // repeat the write after the reset: it must take effect
              write_reg(REG_TOLERANCE, wanted);
              expect_reg(REG_TOLERANCE, wanted, $sformatf("reset kind %0d offset %0d", kind, offset));
            end
          stop = 1;
        end
      join
      drain();
      $display("reset sweep: %0d offsets per kind", span);
    endtask

    // RANDOM
    // Random settings between rounds of random traffic, with reads and commands in traffic and now
    // and then a reset of either kind.
    task automatic test_random();
      logic [31:0] value;
      for (int round = 0; round < 12; round++) begin
        configure(REG_FREEZE_LIMIT, $urandom_range(4));
        configure(REG_TOLERANCE, {2'b00, 10'($urandom_range(3)), 10'($urandom_range(3)), 10'($urandom_range(3))});
        configure(REG_CONTROL, 32'h7E & ~(32'($urandom_range(7)) << 4) | 32'($urandom_range(3) == 0));
        if ($urandom_range(2) == 0) begin
          configure(REG_AREA_MIN, 32'(65536 - 2500 + $urandom_range(2500)));
          configure(REG_AREA_MAX, 32'(65536 + $urandom_range(2500)));
        end else begin
          configure(REG_AREA_MIN, 32'h8000_0000);
          configure(REG_AREA_MAX, 32'h7FFF_FFFF);
        end
        if ($urandom_range(3) == 0)
          configure(REG_SEED, $urandom_range(3) == 0 ? 32'd0 : $urandom);
        beats_sent = 0;
        fork
          random_traffic(4 + $urandom_range(8), 20 + $urandom_range(60));
          begin
            int reads;
            reads = $urandom_range(3, 10);
            for (int k = 0; k < reads; k++) begin
              idle(int'($urandom_range(5, 40)));
              read_reg(6'($urandom_range(8, 22)), value);
            end
            if ($urandom_range(1))
              write_reg(REG_COMMAND, $urandom_range(1, 3));
            if ($urandom_range(3) == 0) begin
              idle(int'($urandom_range(40)));
              pulse_reset($urandom_range(1), $urandom_range(1), reset_ps + $urandom_range(1) * $urandom_range(20000));
            end
          end
        join
        inject_beat.delete();
        drain();
        settle();
        wait_port_idle();
        for (int addr = 8; addr <= 22; addr++)
          read_reg(6'(addr), value);
      end
    endtask

    // WRITE ORDER
    // Writes of every register that a check in flight reads. In a dense stream every record or beat in
    // flight at W changes its outcome with the value written, so the model's free order decides what it
    // accepts. Each write is undone later in the same stream, so both directions are met.
    task automatic dense_writes(string what, logic [5:0] addr, logic [31:0] value, logic [31:0] restore,
                                int error, bit free);
      int doubts;
      int took_old;
      int took_new;
      doubts = model.record_doubts + model.beat_doubts;
      took_old = model.first().took_old;
      took_new = model.first().took_new;
      stream_tile(grid_vertex(5, 8), error);
      for (int attempt = 0; attempt < 3; attempt++) begin
        start_stream(360, 0, 16'd5, 32'h0);
        idle(5 + 9 * attempt);
        write_reg(addr, value);
        idle(int'($urandom_range(10, 40)));
        write_reg(addr, restore);
        wait_stream();
        drain();
      end
      doubts = model.record_doubts + model.beat_doubts - doubts;
      $display("%s: %0d edges with a check in doubt, %0d changed checks in flight took the old value and %0d the new", what, doubts,
               model.first().took_old - took_old, model.first().took_new - took_new);
      if (free && doubts == 0)
        fail($sformatf("%s: no check in flight met a write that changes it", what));
      if (!free && doubts != 0)
        fail($sformatf("%s: %0d edges with a check in doubt where the order is fixed", what, doubts));
      clear_all();
    endtask

    // Freeze limit, freeze clear and log re-arm act at freeze control, at W. One fault is aimed at each
    // edge around W, and both outcomes must be seen: freeze set or not (STATUS bit 0) or the fault logged
    // or not (bit 1).
    task automatic aimed_writes(string what, logic [5:0] addr, logic [31:0] value, logic [31:0] limit_before,
                                bit fault_before, int status_bit);
      int seen [2];
      logic [31:0] status;
      seen = '{0, 0};
      for (int index = 0; index <= 7; index++) begin
        configure(REG_FREEZE_LIMIT, limit_before);
        configure(REG_COMMAND, 32'h1);
        if (fault_before) begin
          inject[clk_edges + 4] = fault_at(INJECT_ADDRESS_X, TARGET_ALL, 1);
          drain();
        end
        aimed_write(addr, value, index, fault_at(INJECT_CHANNEL, TARGET_LANE + 0, 3, 2));
        drain();
        read_reg(REG_STATUS, status);
        seen[status[status_bit]]++;
      end
      $display("%s: outcome 0 in %0d attempts and 1 in %0d", what, seen[0], seen[1]);
      if (seen[0] == 0 || seen[1] == 0)
        fail($sformatf("%s: the aimed faults gave one outcome only", what));
    endtask

    task automatic test_write_order();
      bit stop;

      // record checks: sign and area window
      dense_writes("sign", REG_CONTROL, 32'h7F, 32'h7E, 0, 1);
      dense_writes("area min", REG_AREA_MIN, 32'd65537, 32'h8000_0000, 0, 1);
      dense_writes("area max", REG_AREA_MAX, 32'd65535, 32'h7FFF_FFFF, 0, 1);

      // beat checks: tolerance of channel G, both ways
      dense_writes("tolerance", REG_TOLERANCE, 32'h0000_0800, 32'h0, 2, 1);

      // enables act at freeze control, so their order is fixed
      dense_writes("channel enable", REG_CONTROL, 32'h3E, 32'h7E, 2, 0);
      configure(REG_AREA_MIN, 32'd65537);
      dense_writes("area enable", REG_CONTROL, 32'h6E, 32'h7E, 0, 0);
      configure(REG_AREA_MIN, 32'h8000_0000);

      // freeze control: limit lowered and raised, freeze clear, log re-arm
      stop = 0;
      fork
        begin
          while (!stop) begin
            tile_t tiles [$];
            for (int index = 0; index < 4; index++)
              tiles.push_back(make_tile(index, grid_vertex(index, 4), int'($urandom_range(31)), 32));
            send_tiles(tiles);
          end
        end
        begin
          aimed_writes("limit lowered", REG_FREEZE_LIMIT, 32'd1, 32'hFF_FFFF, 0, 0);
          aimed_writes("limit raised", REG_FREEZE_LIMIT, 32'hFF_FFFF, 32'd1, 0, 0);
          aimed_writes("freeze clear", REG_COMMAND, 32'h1, 32'd1, 1, 0);
          aimed_writes("log re-arm", REG_COMMAND, 32'h2, 32'd1, 1, 1);
          stop = 1;
        end
      join
      drain();
      inject.delete();
      configure(REG_FREEZE_LIMIT, 32'd1);
      clear_all();
    endtask

    // COUNT CARRIES
    // A frame in each bank with a record fault and two pixel faults in every cycle, long enough to carry
    // every count into bit 16. Freeze rises at a limit past the carry.
    task automatic test_counts();
      longint cycles;
      logic [31:0] limit [2];
      cycles = 65540;
      limit[0] = 32'h0001_0000;
      limit[1] = 32'h0001_FFFF;
      stream_tile(grid_vertex(0, 4), 2);
      for (int frame = 0; frame < 2; frame++) begin
        configure(REG_FREEZE_LIMIT, limit[frame]);
        start_stream(cycles, 1, 16'd1, 32'h0000_0001);
        wait_stream();
        drain();
        expect_counts(int'(cycles), int'(2 * cycles), int'(2 * cycles), $sformatf("frame %0d", frame));
        expect_masked(REG_STATUS, 32'h5, frame == 0 ? 32'h5 : 32'h1, $sformatf("frame %0d freeze and tag", frame));
        clear_all();
      end
      expect_reg(REG_PREV_RECORD_FAULTS, cycles, "frame 0");
      expect_reg(REG_PREV_PIXEL_FAULTS, 2 * cycles, "frame 0");
      expect_reg(REG_PREV_PIXEL_CHECKS, 2 * cycles, "frame 0");
      configure(REG_FREEZE_LIMIT, 32'd1);
    endtask

    // SATURATION
    // One frame of 2^24 cycles, each with a record fault and two pixel faults. The frame-fault count
    // saturates first and meets the highest limit, then the pixel counts saturate, and last the record
    // count. The saturated bank must still freeze on a later fault and clear at the next frame start of
    // its tag.
    task automatic test_saturation();
      longint cycles;
      logic [31:0] value;
      cycles = 64'd16777224;
      configure(REG_FREEZE_LIMIT, 32'h00FF_FFFF);
      stream_tile(grid_vertex(0, 4), 2);
      start_stream(cycles, 1, 16'd1, 32'h0000_0001);

      // just before and after the frame-fault count meets the limit, and after the pixel counts saturate
      wait_stream_index(64'd5592300);
      expect_masked(REG_STATUS, 32'h1, 32'h0, "frame faults below the limit");
      wait_stream_index(64'd5592500);
      expect_masked(REG_STATUS, 32'h1, 32'h1, "frame faults at the limit");
      wait_stream_index(64'd8388620 - 64'd100);
      read_reg(REG_CUR_PIXEL_FAULTS, value);
      read_reg(REG_CUR_PIXEL_CHECKS, value);
      wait_stream();
      drain();
      expect_counts(24'hFF_FFFF, 24'hFF_FFFF, 24'hFF_FFFF, "saturated");

      // after a clear, one more fault freezes again
      clear_all();
      start_stream(4, 0, 16'd1, 32'h0000_0001, 1, 0);
      wait_stream();
      drain();
      expect_masked(REG_STATUS, 32'h5, 32'h5, "fault after saturation");
      expect_counts(24'hFF_FFFF, 24'hFF_FFFF, 24'hFF_FFFF, "saturated");
      clear_all();

      // the next two frame starts move the saturated bank to PREV, then clear it
      for (int frame = 0; frame < 2; frame++) begin
        start_stream(64, 1, 16'd1, 32'h0, 1, 1);
        wait_stream();
        drain();
        expect_counts(0, 128, 128, $sformatf("frame %0d after saturation", frame));
        if (frame == 0)
          expect_reg(REG_PREV_PIXEL_FAULTS, 24'hFF_FFFF, "saturated frame");
      end
      expect_reg(REG_PREV_PIXEL_FAULTS, 128, "frame before");
      clear_all();
      configure(REG_FREEZE_LIMIT, 32'd1);
    endtask

    task automatic run_test(string name);
      case (name)
        "workload": test_workload();
        "record_faults": test_record_faults();
        "pixel_faults": test_pixel_faults();
        "boundaries": test_boundaries();
        "review_cases": test_review_cases();
        "registers": test_registers();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "random": test_random();
        "counts": test_counts();
        "write_order": test_write_order();
        "saturation": test_saturation();
        default: fail({"unknown test ", name});
      endcase
    endtask



    // MAIN
    function void setup();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns))
        cfg_period_ns = period_ns < 2.5 ? 4.0 : 20.0;
      void'($urandom(seed));
      clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
      clk_low_ps = clk_period_ps / 2;
      cfg_period_ps = $rtoi(cfg_period_ns * 1000.0 + 0.5);
      cfg_low_ps = cfg_period_ps / 2;
      cfg_offset_ps = clk_period_ps / 3 + 7;
      reset_ps = 4 * cfg_period_ps + 4 * clk_period_ps;
      $display("test %s seed %0d clk %0d ps cfg_clk %0d ps reset %0d ps", test_name, seed, clk_period_ps, cfg_period_ps, reset_ps);
    endfunction

    task automatic run();
      fork
        begin
          #(real'(clk_period_ps) * real'(test_name == "saturation" ? 17500000 : 400000) / 1000.0);
          fail_now("watchdog");
          finish_bench();
        end
      join_none

      // power-up: both resets together at the shortest length
      #(real'(reset_ps) / 1000.0);
      vif.rst_n = 1'b1;
      vif.cfg_rst_n = 1'b1;
      settle();
      run_test(test_name);
      drain();
      wait_port_idle();
      drain();
      finish_bench();
    endtask

    function new(virtual wmv_tb_pins pins);
      vif = pins;
      model = new();
    endfunction
  endclass

  wmv_bench bench;

  always @(posedge pins.clk)
    if (bench != null)
      bench.clk_rise();

  always @(negedge pins.clk)
    if (bench != null) begin
      bench.clk_fall();
      pins.rec_valid = bench.drive.rec_valid;
      pins.rec_vertex = bench.drive.rec_vertex;
      pins.rec_crc = bench.drive.rec_crc;
      pins.rec_tile = bench.drive.rec_tile;
      pins.tap_valid = bench.drive.tap_valid;
      pins.tap_pos = bench.drive.tap_pos;
      pins.tap_rgb = bench.drive.tap_rgb;
      pins.tap_src = bench.drive.tap_src;
      pins.tap_addr = bench.drive.tap_addr;
    end

  always @(posedge pins.cfg_clk)
    if (bench != null)
      bench.cfg_rise();

  always @(negedge pins.cfg_clk)
    if (bench != null) begin
      bench.cfg_fall();
      pins.reg_req = bench.port_drive.req;
      pins.reg_write = bench.port_drive.write;
      pins.reg_addr = bench.port_drive.addr;
      pins.reg_wdata = bench.port_drive.wdata;
    end

  // clocks: cfg_clk starts a third of a clk period late so that the edges seldom meet
  initial begin
    bench = new(pins);
    bench.setup();
    fork
      forever begin
        #(real'(bench.clk_low_ps) / 1000.0) pins.clk = 1'b1;
        #(real'(bench.clk_period_ps - bench.clk_low_ps) / 1000.0) pins.clk = 1'b0;
      end
      begin
        #(real'(bench.cfg_offset_ps) / 1000.0);
        forever begin
          #(real'(bench.cfg_low_ps) / 1000.0) pins.cfg_clk = 1'b1;
          #(real'(bench.cfg_period_ps - bench.cfg_low_ps) / 1000.0) pins.cfg_clk = 1'b0;
        end
      end
    join_none
    bench.run();
  end
endmodule
