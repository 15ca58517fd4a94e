// State common to the testbench models, and the surfaces they read.
package txd_tb_pkg;
  import txd_ref_pkg::*;

  // REPORTING

  int errors;
  int errors_printed;

  function automatic void fail(string message);
    errors++;
    if (errors_printed < 20) begin
      errors_printed++;
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // RANDOM

  int unsigned run_seed;   // from +seed

  // each process draws from its own generator, so each one is seeded from the run's seed
  function automatic void seed_process(int unsigned salt);
    void'($urandom(run_seed * 32'd7919 + salt));
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return $urandom % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(unsigned'(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_below(100)) < percent;
  endfunction

  function automatic real random_real();
    return real'(random_below(1 << 30)) / real'(1 << 30);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[32 * i +: 32] = $urandom;
    end
    return beat;
  endfunction

  // CLOCKS AND RESETS

  longint cycle;                // clk rising edges so far
  real    clk_period;
  real    ring_period;
  longint ring_reset_rise_edge; // ring edges at the last rise of ring_rst_n
  bit     reset_acted;          // the first reset has acted, outputs are judged

  localparam realtime NEVER = 1.0e18;
  localparam int EDGE_HISTORY = 1024;
  localparam int CORE_PIN = 0;   // rst_n
  localparam int RING_PIN = 1;   // ring_rst_n

  // the clock generators note each rising edge just before it, so every process that wakes on the edge finds it here
  realtime clk_edge_time [EDGE_HISTORY];
  realtime ring_edge_time [EDGE_HISTORY];
  longint  clk_edges;
  longint  ring_edges;

  // Window of one reset pin, from the interface (Resets). Each bound is the time of a clock edge, or NEVER while
  // that edge is still to come. The node refuses frames captured from refuse_first or refuse_sure on, and takes
  // them again from take_first or take_last on. The core side starts to act at an edge from act_first to
  // act_sure, and stops at an edge from end_first to end_last.
  typedef struct {
    bit      low;
    bit      raw;          // test_mode was high at the fall, so the pin acted past its synchronizers
    realtime fall;
    realtime rise;
    realtime refuse_first;
    realtime refuse_sure;
    realtime act_first;
    realtime act_sure;
    realtime end_first;
    realtime end_last;
    realtime take_first;
    realtime take_last;
  } reset_window_t;

  reset_window_t reset_window [2];
  bit            node_entry_due [2];  // the node model still has to apply this reset
  bit            core_act_due;        // the core model still has to apply rst_n

  // the n-th rising edge of one clock strictly after t
  function automatic realtime edge_after(bit ring, realtime t, int n);
    longint total;
    longint k;
    if (t >= NEVER) begin
      return NEVER;
    end
    total = ring ? ring_edges : clk_edges;
    k = total - 1;
    while (k >= 0 && k > total - EDGE_HISTORY && (ring ? ring_edge_time[k % EDGE_HISTORY]
                                                       : clk_edge_time[k % EDGE_HISTORY]) > t) begin
      k--;
    end
    if (k + n >= total) begin
      return NEVER;
    end
    return ring ? ring_edge_time[(k + n) % EDGE_HISTORY] : clk_edge_time[(k + n) % EDGE_HISTORY];
  endfunction

  function automatic void update_window(int p);
    reset_window_t w;
    w = reset_window[p];
    if (w.refuse_first >= NEVER) w.refuse_first = edge_after(1, w.fall, w.raw ? 1 : 3);
    if (w.refuse_sure >= NEVER) w.refuse_sure = edge_after(1, w.fall, w.raw ? 2 : 4);
    if (w.act_first >= NEVER) w.act_first = w.raw ? w.fall : edge_after(0, edge_after(1, w.fall, 4), 2);
    if (w.act_sure >= NEVER) w.act_sure = w.raw ? edge_after(0, w.fall, 1) : edge_after(0, edge_after(1, w.fall, 5), 3);
    if (w.end_first >= NEVER) w.end_first = edge_after(0, edge_after(1, w.rise, 3), 2);
    if (w.end_last >= NEVER) w.end_last = edge_after(0, edge_after(1, w.rise, 4), 3);
    if (w.take_first >= NEVER) w.take_first = edge_after(1, w.end_first, 3);
    if (w.take_last >= NEVER) w.take_last = edge_after(1, w.end_last, 4);
    reset_window[p] = w;
  endfunction

  function automatic void note_edge(bit ring);
    if (ring) begin
      ring_edge_time[ring_edges % EDGE_HISTORY] = $realtime;
      ring_edges++;
    end else begin
      clk_edge_time[clk_edges % EDGE_HISTORY] = $realtime;
      clk_edges++;
    end
    update_window(CORE_PIN);
    update_window(RING_PIN);
  endfunction

  // call as the pin changes
  function automatic void reset_pin_fell(int p, bit raw);
    reset_window_t w;
    w.low = 1;
    w.raw = raw;
    w.fall = $realtime;
    w.rise = NEVER;
    w.refuse_first = NEVER;
    w.refuse_sure = NEVER;
    w.act_first = NEVER;
    w.act_sure = NEVER;
    w.end_first = NEVER;
    w.end_last = NEVER;
    w.take_first = NEVER;
    w.take_last = NEVER;
    reset_window[p] = w;
    node_entry_due[p] = 1;
    if (p == CORE_PIN) begin
      core_act_due = 1;
    end
  endfunction

  function automatic void reset_pin_rose(int p);
    reset_window[p].low = 0;
    reset_window[p].rise = $realtime;
  endfunction

  // The core side during the clk cycle that ends at the edge at time t: 0 out of reset, 1 either, 2 in reset.
  function automatic int core_side(int p, realtime t);
    reset_window_t w;
    w = reset_window[p];
    if (t > w.act_sure && t <= w.end_first) begin
      return 2;
    end
    if ((t > w.act_first && t <= w.act_sure) || (t > w.end_first && t <= w.end_last)) begin
      return 1;
    end
    return 0;
  endfunction

  // The node for a frame captured at the ring edge at time t: 0 normal, 1 either, 2 refusing.
  function automatic int node_side(int p, realtime t);
    reset_window_t w;
    w = reset_window[p];
    if (t >= w.refuse_sure && t < w.take_first) begin
      return 2;
    end
    if ((t >= w.refuse_first && t < w.refuse_sure) || (t >= w.take_first && t < w.take_last)) begin
      return 1;
    end
    return 0;
  endfunction

  // L1 ACTIVITY

  int unsigned group_requests;       // two- and three-beat requests since the counters' zero
  int unsigned header_requests;      // one-beat requests
  int unsigned fills_confirmed;      // group requests that a later output proves complete
  int unsigned headers_confirmed;    // header requests that a later group request proves complete
  int          beats_outstanding;    // requested beats not yet returned
  longint      last_request_cycle;
  longint      last_beat_cycle;
  longint      request_cycle [logic [37:0]];   // latest request of each address
  int          fills_waiting [logic [37:0]];   // group requests not yet confirmed
  int          header_waiting [logic [37:0]];  // header requests not yet confirmed
  longint      fill_request_cycle [logic [37:0]];
  longint      fill_last_beat_cycle [logic [37:0]];
  int          needed [logic [37:0]];          // addresses that quads in flight may fetch
  int          legal_beats [logic [37:0]];     // 1 for a header line, 2 or 3 for a group
  logic [37:0] line_of_group [logic [37:0]];

  // the last reset or invalidate that has ended: groups read by quads accepted after drop_done_cycle were fetched
  // after drop_start_cycle
  longint drop_start_cycle;
  longint drop_done_cycle;

  // likewise for the last descriptor write of each surface, which drops that surface's groups and header lines
  longint surface_drop_start [16];
  longint surface_drop_done [16];

  // the cycle after which a group of this surface, and its header line, must have been fetched for a quad accepted now
  function automatic longint drop_after(logic [3:0] surface);
    longint after;
    after = 0;
    if (drop_done_cycle > 0 && cycle > drop_done_cycle) begin
      after = drop_start_cycle;
    end
    if (surface_drop_done[surface] > 0 && cycle > surface_drop_done[surface] && surface_drop_start[surface] > after) begin
      after = surface_drop_start[surface];
    end
    return after;
  endfunction

  // QUAD ACTIVITY

  int unsigned quads_accepted;
  int unsigned quads_returned;
  int unsigned conflict_low;   // extra bank cycles of returned quads, the smaller reading
  int unsigned conflict_high;  // extra bank cycles of accepted quads, the larger reading

  // quads returned by each recent clk edge, for counter reads bounded in time
  localparam int HISTORY = 8192;
  int unsigned returned_at [HISTORY];
  realtime     edge_time_at [HISTORY];
  longint      edge_cycle_at [HISTORY];

  // REGISTER MODEL

  logic [31:0] registers [256];
  bit          register_unsure [256];
  logic [31:0] register_other [256];
  bit          write_open;
  logic [7:0]  open_address;
  logic [31:0] open_data;
  int          state_epoch;
  bit          write_stays_waiting;  // the bench keeps the core busy, so an open write cannot reach its write cycle
  bit          write_must_land;      // the core is idle, so a write taken before the node refuses is performed
  bit          old_state_only;       // quads accepted before a descriptor write opens keep only the old state

  // counter zero points, in the units of each counter's lower and upper bench figure
  longint counter_zero_low [4];
  longint counter_zero_high [4];

  function automatic logic [31:0] register_mask(logic [7:0] address);
    if (address < 8'h40) begin
      case (address[1:0])
        2'd0: return 32'h3FFF_3FFF;
        2'd1: return 32'hFFFF_FFFF;
        2'd2: return 32'h0000_FF3F;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return address >= 8'h48 && address <= 8'h4B;
  endfunction

  // bounds on what a counter holds now, before its zero point is taken off
  function automatic longint counter_lower(int index);
    case (index)
      0: return longint'(quads_returned);
      1: return longint'(fills_confirmed);
      2: return longint'(headers_confirmed);
      default: return longint'(conflict_low);
    endcase
  endfunction

  function automatic longint counter_upper(int index);
    case (index)
      0: return longint'(quads_returned);
      1: return longint'(group_requests);
      2: return longint'(header_requests);
      default: return longint'(conflict_high);
    endcase
  endfunction

  // quads returned by the last clk edge at or before a time; -1 once that edge has left the history
  function automatic longint returned_by(realtime limit);
    longint k;
    for (k = cycle; k >= 0 && k > cycle - HISTORY + 1; k--) begin
      if (edge_cycle_at[k % HISTORY] == k && edge_time_at[k % HISTORY] <= limit) begin
        return longint'(returned_at[k % HISTORY]);
      end
    end
    return -1;
  endfunction

  // rst_n: registers and counters return to zero, every resident group is dropped
  function automatic void core_reset_model();
    for (int a = 0; a < 256; a++) begin
      registers[a] = '0;
      register_unsure[a] = 0;
    end
    write_open = 0;
    state_epoch++;
  endfunction

  // every package variable, since a gate-level run may start them at random
  function automatic void initialize();
    errors = 0;
    errors_printed = 0;
    cycle = 0;
    clk_period = 1.0;
    ring_period = 4.0;
    ring_reset_rise_edge = 0;
    reset_acted = 0;
    clk_edges = 0;
    ring_edges = 0;
    for (int k = 0; k < EDGE_HISTORY; k++) begin
      clk_edge_time[k] = NEVER;
      ring_edge_time[k] = NEVER;
    end
    // both pins start low
    reset_pin_fell(CORE_PIN, 0);
    reset_pin_fell(RING_PIN, 0);
    last_request_cycle = 0;
    last_beat_cycle = 0;
    drop_start_cycle = 0;
    drop_done_cycle = 0;
    for (int s = 0; s < 16; s++) begin
      surface_drop_start[s] = 0;
      surface_drop_done[s] = 0;
    end
    state_epoch = 0;
    write_stays_waiting = 0;
    write_must_land = 0;
    old_state_only = 0;
    for (int k = 0; k < HISTORY; k++) begin
      returned_at[k] = 0;
      edge_time_at[k] = -1.0;
      edge_cycle_at[k] = -1;
    end
    open_address = '0;
    open_data = '0;
    source_valid = 0;
    board_size = 0;
    force_ready = 0;
    ring_jobs_posted = 0;
    ring_jobs_done = 0;
    image_gaps = 0;
    for (int f = 0; f < 8; f++) begin
      texels_by_format[f] = 0;
    end
    for (int a = 0; a < 256; a++) begin
      register_other[a] = '0;
    end
    core_reset_model();
    core_reset_counts();
  endfunction

  // at the rise of rst_n the bench's own counts start again
  function automatic void core_reset_counts();
    group_requests = 0;
    header_requests = 0;
    fills_confirmed = 0;
    headers_confirmed = 0;
    beats_outstanding = 0;
    quads_returned = 0;
    quads_accepted = 0;
    conflict_low = 0;
    conflict_high = 0;
    fills_waiting.delete();
    header_waiting.delete();
    fill_request_cycle.delete();
    fill_last_beat_cycle.delete();
    for (int c = 0; c < 4; c++) begin
      counter_zero_low[c] = 0;
      counter_zero_high[c] = 0;
    end
  endfunction

  // SEQUENCING

  event clk_edge;    // each rising edge of clk, once the models have sampled it
  event ring_edge;   // each rising edge of ring_clk, likewise

  logic [191:0] source_queue [$];  // quads for the source to offer, with their report tags
  int           source_tags [$];
  bit           source_valid;      // quad_in_valid is high
  int           board_size;        // quads accepted and not yet returned
  bit           force_ready;       // quad_out_ready held high

  typedef struct packed {
    int          kind;
    logic [1:0]  frame_kind;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  hop;
  } ring_job_t;

  ring_job_t   ring_jobs [$];      // run in order by the ring master
  int          ring_jobs_posted;
  int          ring_jobs_done;
  logic [47:0] ring_job_reply [int];
  longint      ring_job_edge [int];

  function automatic void send_quad(logic [191:0] pixels, int tag);
    source_queue.push_back(pixels);
    source_tags.push_back(tag);
  endfunction

  // SURFACE LAYOUTS

  // A layout is one surface's memory: header lines from its base, blocks after them. Header lines are
  // made four tiles at a time on first use, so that a line is never changed once the block may hold it.
  typedef struct {
    logic [37:0] base;
    logic [7:0]  pitch_code;
    int          lines_per_row;
    int          tile_rows;
    logic [37:0] next_offset;
    int          rate_choice;   // 0 random, 1 rate 0 only, 2 rate 1 only
    int          mode_weights;  // 0 random, 1 two endpoints only, 2 partitions only, 3 constant only
  } layout_t;

  layout_t layouts [$];
  bit      line_made [logic [37:0]];

  // PIXELS

  function automatic logic [47:0] pixel(int surface, int u, int v, int u_frac, int v_frac);
    pixel_t p;
    p.surface = 4'(surface);
    p.u = 14'(u);
    p.v = 14'(v);
    p.u_frac = 8'(u_frac);
    p.v_frac = 8'(v_frac);
    return p;
  endfunction

  // SURFACES, STATE AND CASES

  typedef struct {
    int surface;
    int x0;
    int y0;
    int x1;
    int y1;
  } region_t;

  class txd_bench;

    static function descriptor_set_t descriptors_from(bit with_open_write);
      descriptor_set_t set;
      logic [31:0] value [3];
      for (int s = 0; s < 16; s++) begin
        for (int r = 0; r < 3; r++) begin
          value[r] = registers[4 * s + r];
          if (with_open_write && write_open && open_address == 8'(4 * s + r)) begin
            value[r] = open_data & register_mask(open_address);
          end
        end
        set[s] = txd_ref::descriptor_of(value[0], value[1], value[2]);
      end
      return set;
    endfunction

    static function descriptor_set_t committed_descriptors();
      return descriptors_from(0);
    endfunction

    static function descriptor_set_t pending_descriptors();
      return descriptors_from(1);
    endfunction

    static function int add_layout(logic [37:0] base, logic [7:0] pitch_code, int tile_rows, logic [37:0] first_offset,
                                      int rate_choice, int mode_weights);
      layout_t layout;
      layout.base = base;
      layout.pitch_code = pitch_code;
      layout.lines_per_row = (pitch_code == 8'd0) ? 256 : int'(pitch_code);
      layout.tile_rows = tile_rows;
      layout.next_offset = first_offset;
      layout.rate_choice = rate_choice;
      layout.mode_weights = mode_weights;
      layouts.push_back(layout);
      return layouts.size() - 1;
    endfunction

    static function int layout_of(logic [37:0] base, logic [7:0] pitch_code);
      foreach (layouts[i]) begin
        if (layouts[i].base == base && layouts[i].pitch_code == pitch_code) begin
          return i;
        end
      end
      return -1;
    endfunction

    static function logic [1:0] random_mode(int weights);
      int draw;
      draw = int'(random_below(10));
      case (weights)
        1: return 2'd0;
        2: return 2'd1;
        3: return draw < 5 ? 2'd2 : 2'd3;
        default: begin
          case (draw)
            0, 1, 2, 3: return 2'd0;
            4, 5, 6: return 2'd1;
            7, 8: return 2'd2;
            default: return 2'd3;
          endcase
        end
      endcase
    endfunction

    static function logic [63:0] make_tile(int index);
      logic [63:0]  header;
      logic         rate;
      logic [31:0]  modes;
      logic [37:0]  offset;
      logic [37:0]  address;
      int beats;
      layout_t layout;
      layout = layouts[index];
      case (layout.rate_choice)
        1: rate = 1'b0;
        2: rate = 1'b1;
        default: rate = 1'(random_below(2));
      endcase
      for (int b = 0; b < 16; b++) begin
        modes[2 * b +: 2] = random_mode(layout.mode_weights);
      end
      beats = 4 * (2 + int'(rate));
      offset = layout.next_offset;
      layouts[index].next_offset = layout.next_offset + 38'(beats) + 38'(random_below(3));
      header = {offset[30:0], modes, rate};
      for (int g = 0; g < 4; g++) begin
        address = layout.base + offset + 38'(g * (2 + int'(rate)));
        legal_beats[address] = 2 + int'(rate);
        for (int beat = 0; beat < 2 + int'(rate); beat++) begin
          image[address + 38'(beat)] = random_beat();
        end
      end
      return header;
    endfunction

    static function void make_line(int index, int tile_x, int tile_y);
      logic [37:0]  line_address;
      logic [255:0] line;
      logic [63:0]  header;
      layout_t layout;
      layout = layouts[index];
      line_address = layout.base + 38'(tile_y) * 38'(layout.lines_per_row) + 38'(tile_x >> 2);
      for (int w = 0; w < 4; w++) begin
        header = make_tile(index);
        line[64 * w +: 64] = header;
        for (int g = 0; g < 4; g++) begin
          line_of_group[layout.base + 38'(header[63:33]) + 38'(g * (2 + int'(header[0])))] = line_address;
        end
      end
      image[line_address] = line;
      legal_beats[line_address] = 1;
      line_made[line_address] = 1;
    endfunction

    // make the header lines of every tile that texel (x, y) of a surface may read
    static function void make_texel(descriptor_t d, int x, int y);
      int index;
      logic [37:0] line_address;
      index = layout_of(d.base, d.header_pitch);
      if (index < 0) begin
        fail($sformatf("bench: no surface layout at base %h", d.base));
        return;
      end
      line_address = txd_ref::header_line_address(d, x >> 4, y >> 4);
      if (!line_made.exists(line_address)) begin
        make_line(index, x >> 4, y >> 4);
      end
    endfunction

    static function void make_quad(descriptor_set_t set, logic [191:0] pixels);
      logic [3:0] surface [16];
      int x [16];
      int y [16];
      txd_ref::quad_texels(set, pixels, surface, x, y);
      for (int t = 0; t < 16; t++) begin
        make_texel(set[surface[t]], x[t], y[t]);
      end
    endfunction

    // new content for every line made so far, for the invalidate tests
    static function void remake_layout(int index);
      logic [37:0] lines [$];
      logic [37:0] line_address;
      logic [37:0] relative;
      int tile_x;
      int tile_y;
      foreach (line_made[address]) begin
        if (address >= layouts[index].base && address < layouts[index].base + 38'(layouts[index].tile_rows)
                                                                       * 38'(layouts[index].lines_per_row)) begin
          lines.push_back(address);
        end
      end
      foreach (lines[i]) begin
        line_address = lines[i];
        relative = line_address - layouts[index].base;
        tile_y = int'(relative / 38'(layouts[index].lines_per_row));
        tile_x = 4 * int'(relative % 38'(layouts[index].lines_per_row));
        make_line(index, tile_x, tile_y);
      end
    endfunction

    // pixel from a texel-space position, with the sample point at the texel centres
    static function logic [47:0] pixel_at(int surface, real x, real y);
      real sx;
      real sy;
      int u;
      int v;
      sx = x - 0.5;
      sy = y - 0.5;
      if (sx < 0.0) sx = 0.0;
      if (sy < 0.0) sy = 0.0;
      u = int'($floor(sx));
      v = int'($floor(sy));
      return pixel(surface, u, v, int'($floor((sx - real'(u)) * 256.0)), int'($floor((sy - real'(v)) * 256.0)));
    endfunction

    // Reads the hand-worked cases and checks the model against them; returns the number checked.
    static function int check_model_cases(string path);
      int file;
      int count;
      int fields;
      string line;
      string kind;
      descriptor_set_t set;
      logic [47:0] pixels [$];
      logic [191:0] quad;
      logic [255:0] beat;
      logic [191:0] block;
      logic [127:0] wide;
      logic [37:0] address;
      logic [31:0] value [8];
      logic [31:0] expected;
      footprint_t f;
      schedule_t s;
      int number [12];

      set = '0;
      count = 0;
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("model cases: cannot open %s", path));
        return 0;
      end

      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() > 0 && line[line.len() - 1] == "\n") begin
          line = line.substr(0, line.len() - 2);
        end
        kind = "";
        fields = $sscanf(line, "%s", kind);
        if (fields < 1 || kind == "#") begin
          continue;
        end

        case (kind)
          "F": begin
            fields = $sscanf(line, "%s %h %h %h %h %h %h %h", kind, value[0], value[1], value[2], value[3],
                             value[4], value[5], expected);
            if (fields != 8) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else if (txd_ref::filter_texels(value[0], value[1], value[2], value[3], 8'(value[4]), 8'(value[5]))
                         !== expected) begin
              fail($sformatf("model case F: %s gives %h", line,
                             txd_ref::filter_texels(value[0], value[1], value[2], value[3], 8'(value[4]), 8'(value[5]))));
            end
            count++;
          end

          "B": begin
            fields = $sscanf(line, "%s %h %h %h %h %h", kind, value[0], value[1], block, value[2], expected);
            if (fields != 6) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else if (txd_ref::decode_texel(value[0][0], value[1][1:0], block, int'(value[2])) !== expected) begin
              fail($sformatf("model case B: %s gives %h", line,
                             txd_ref::decode_texel(value[0][0], value[1][1:0], block, int'(value[2]))));
            end
            count++;
          end

          "D": begin
            fields = $sscanf(line, "%s %h %h %h %h %h", kind, value[0], value[1], value[2], address, value[3]);
            if (fields != 6) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else begin
              set[value[0][3:0]].width_m1 = value[1][13:0];
              set[value[0][3:0]].height_m1 = value[2][13:0];
              set[value[0][3:0]].base = address;
              set[value[0][3:0]].header_pitch = value[3][7:0];
            end
          end

          "M": begin
            fields = $sscanf(line, "%s %h %h", kind, address, beat);
            if (fields != 3) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else begin
              image[address] = beat;
            end
          end

          "H", "G", "T": begin
            fields = $sscanf(line, "%s %h %h %h %h", kind, value[0], value[1], value[2], wide);
            if (fields != 5) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else begin
              if (kind == "H") begin
                address = txd_ref::header_line_address(set[value[0][3:0]], int'(value[1]) >> 4, int'(value[2]) >> 4);
              end else if (kind == "G") begin
                address = txd_ref::group_address_xy(set[value[0][3:0]], int'(value[1]) >> 3, int'(value[2]) >> 3);
              end else begin
                address = 38'(txd_ref::fetch_texel(set[value[0][3:0]], int'(value[1]), int'(value[2])));
              end
              if (address !== wide[37:0]) begin
                fail($sformatf("model case %s: %s gives %h", kind, line, address));
              end
            end
            count++;
          end

          "C": begin
            fields = $sscanf(line, "%s %h %h %h %h %h %h %h", kind, value[0], value[1], value[2], value[3],
                             value[4], value[5], value[6]);
            f = txd_ref::footprint_of(set[value[0][3:0]], pixel_t'(pixel(int'(value[0]), int'(value[1]), int'(value[2]), 0, 0)));
            if (fields != 8) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else if (f !== {value[3][14:0], value[4][14:0], value[5][14:0], value[6][14:0]}) begin
              fail($sformatf("model case C: %s gives %h %h %h %h", line, f.x0, f.x1, f.y0, f.y1));
            end
            count++;
          end

          "P": begin
            fields = $sscanf(line, "%s %h %h %h %h %h %h", kind, value[0], value[1], value[2], value[3], value[4],
                             expected);
            if (fields != 7) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else begin
              pixels.push_back(pixel(int'(value[0]), int'(value[1]), int'(value[2]), int'(value[3]), int'(value[4])));
              if (txd_ref::filter_pixel(set, pixel_t'(pixels[$])) !== expected) begin
                fail($sformatf("model case P: %s gives %h", line, txd_ref::filter_pixel(set, pixel_t'(pixels[$]))));
              end
            end
            count++;
          end

          "Q": begin
            fields = $sscanf(line, "%s %h", kind, wide);
            if (fields != 2 || pixels.size() < 4) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else begin
              quad = {pixels[$], pixels[$ - 1], pixels[$ - 2], pixels[$ - 3]};
              if (txd_ref::filter_quad(set, quad) !== wide) begin
                fail($sformatf("model case Q: %s gives %h", line, txd_ref::filter_quad(set, quad)));
              end
            end
            count++;
          end

          "S": begin
            fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h", kind, number[0], number[1], number[2],
                             number[3], number[4], number[5], number[6], number[7], number[8], number[9], number[10]);
            if (fields != 12) begin
              fail($sformatf("model cases: bad line: %s", line));
            end else begin
              quad = {pixel(number[0], number[7], number[8], 0, 0), pixel(number[0], number[5], number[6], 0, 0),
                      pixel(number[9], number[3], number[4], 0, 0), pixel(number[0], number[1], number[2], 0, 0)};
              s = txd_ref::schedule_of(set, quad);
              if (int'(s.bank_cycles) != number[10]) begin
                fail($sformatf("model case S: %s gives %0d bank cycles", line, s.bank_cycles));
              end
            end
            count++;
          end

          default: begin
            fail($sformatf("model cases: unknown record: %s", line));
          end
        endcase
      end
      $fclose(file);
      return count;
    endfunction

    static function int new_layout(int width, int height, int rate_choice, int mode_weights);
      int tile_rows;
      int lines;
      int pitch;
      logic [37:0] base;
      logic [37:0] first_offset;
      tile_rows = (height + 15) / 16;
      lines = ((width + 15) / 16 + 3) / 4;
      pitch = lines + random_range(0, 2);
      if (pitch > 256) begin
        pitch = 256;
      end
      base = (38'(layouts.size() + 1) << 32) + 38'(random_below(1 << 24));
      first_offset = 38'(tile_rows * pitch) + 38'(random_range(16, 4096));
      if (chance(30)) begin
        first_offset += 38'(1) << 30;
      end
      return txd_bench::add_layout(base, 8'(pitch), tile_rows, first_offset, rate_choice, mode_weights);
    endfunction

    static function region_t group_region(int surface, int gx, int gy, int columns, int rows);
      region_t region;
      region.surface = surface;
      region.x0 = 8 * gx;
      region.y0 = 8 * gy;
      region.x1 = 8 * (gx + columns) - 1;
      region.y1 = 8 * (gy + rows) - 1;
      return region;
    endfunction

    static function logic [191:0] quad_grid(int surface, int x, int y, int step);
      return {pixel(surface, x + step, y + step, $urandom, $urandom), pixel(surface, x, y + step, $urandom, $urandom),
              pixel(surface, x + step, y, $urandom, $urandom), pixel(surface, x, y, $urandom, $urandom)};
    endfunction

    static function logic [191:0] quad_mapped(int surface, real x, real y, real scale, real angle);
      real ux;
      real uy;
      real vx;
      real vy;
      ux = scale * $cos(angle);
      uy = scale * $sin(angle);
      vx = -uy;
      vy = ux;
      return {txd_bench::pixel_at(surface, x + ux + vx, y + uy + vy), txd_bench::pixel_at(surface, x + vx, y + vy),
              txd_bench::pixel_at(surface, x + ux, y + uy), txd_bench::pixel_at(surface, x, y)};
    endfunction

    static function bit in_region(logic [191:0] pixels, region_t region);
      logic [3:0] surface [16];
      int x [16];
      int y [16];
      txd_ref::quad_texels(txd_bench::committed_descriptors(), pixels, surface, x, y);
      for (int t = 0; t < 16; t++) begin
        if (int'(surface[t]) != region.surface || x[t] < region.x0 || x[t] > region.x1 || y[t] < region.y0
            || y[t] > region.y1) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // mip-mapped shading: scale 0.71 to 1.41 log-uniform, rotation 0 to 90 degrees, any sub-texel offset
    static function logic [191:0] quad_shaded(region_t region);
      logic [191:0] pixels;
      real scale;
      real angle;
      real x;
      real y;
      for (int tries = 0; tries < 100; tries++) begin
        scale = $pow(2.0, random_real() - 0.5);
        angle = random_real() * 3.14159265358979 / 2.0;
        x = real'(region.x0) + 1.0 + random_real() * real'(region.x1 - region.x0 - 2);
        y = real'(region.y0) + 1.0 + random_real() * real'(region.y1 - region.y0 - 2);
        pixels = quad_mapped(region.surface, x, y, scale, angle);
        if (in_region(pixels, region)) begin
          return pixels;
        end
      end
      return quad_grid(region.surface, region.x0, region.y0, 1);
    endfunction

    static function logic [191:0] quad_clean(region_t region);
      return quad_grid(region.surface, random_range(region.x0, region.x1 - 2), random_range(region.y0, region.y1 - 2),
                       1);
    endfunction

    // traffic of every kind over the given regions and their surfaces
    static function logic [191:0] quad_any(region_t regions [$]);
      region_t region;
      region_t other;
      logic [191:0] pixels;
      int x;
      int y;
      int draw;
      region = regions[random_below(regions.size())];
      draw = int'(random_below(10));
      case (draw)
        0, 1, 2, 3: return quad_clean(region);
        4, 5: return quad_shaded(region);
        6: begin
          x = 8 * (random_range(region.x0, region.x1 - 8) / 8);
          y = 8 * (random_range(region.y0, region.y1 - 8) / 8);
          return quad_grid(region.surface, x, y, 4);
        end
        7: begin
          // pixel 3 from another region, often another surface
          other = regions[random_below(regions.size())];
          pixels = quad_clean(region);
          pixels[191:144] = pixel(other.surface, random_range(other.x0, other.x1 - 1), random_range(other.y0, other.y1 - 1),
                                  $urandom, $urandom);
          return pixels;
        end
        default: begin
          // far from the resident set, so it misses
          return quad_grid(region.surface, random_range(0, 1999), random_range(0, 1999), 1 + random_below(2));
        end
      endcase
    endfunction

  endclass

  // WAITING

  class txd_wait;

    static task drained(int limit);
      int waited;
      waited = 0;
      while (source_queue.size() > 0 || board_size > 0 || source_valid) begin
        @(clk_edge);
        waited++;
        if (waited == limit) begin
          fail($sformatf("%0d quads still to send and %0d to return after %0d cycles", source_queue.size(),
                         board_size, limit));
          source_queue.delete();
          source_tags.delete();
          return;
        end
      end
    endtask

    // drained, and the L1 idle for a while
    static task quiet(int idle_cycles);
      int waited;
      drained(200000);
      waited = 0;
      while (beats_outstanding > 0 || cycle - last_request_cycle < idle_cycles
             || cycle - last_beat_cycle < idle_cycles) begin
        @(clk_edge);
        waited++;
        if (waited == 100000) begin
          fail("the L1 never went quiet");
          return;
        end
      end
    endtask

    // until an L1 request waits for its beats
    static task fill_open(int limit);
      for (int waited = 0; beats_outstanding == 0; waited++) begin
        if (waited == limit) begin
          fail($sformatf("no L1 request outstanding within %0d cycles", limit));
          return;
        end
        @(clk_edge);
      end
    endtask

    static task ring_job(int kind, logic [1:0] frame_kind, logic [7:0] address, logic [31:0] data, logic [3:0] hop,
                         output logic [47:0] reply, output longint answer_edge);
      int ticket;
      ring_job_t job;
      job.kind = kind;
      job.frame_kind = frame_kind;
      job.address = address;
      job.data = data;
      job.hop = hop;
      ticket = ring_jobs_posted;
      ring_jobs_posted++;
      ring_jobs.push_back(job);
      while (ring_jobs_done <= ticket) begin
        @(ring_edge);
      end
      reply = ring_job_reply[ticket];
      answer_edge = ring_job_edge[ticket];
      ring_job_reply.delete(ticket);
      ring_job_edge.delete(ticket);
    endtask

  endclass

endpackage
