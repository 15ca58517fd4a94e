// Self-checking top-level testbench of the texture decompressor and filter.
module txd_tb;
  import txd_ref_pkg::*;
  import txd_tb_pkg::*;

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         quad_in_valid;
  logic         quad_in_ready;
  logic [191:0] quad_in_pixel;
  logic         quad_out_valid;
  logic         quad_out_ready;
  logic [127:0] quad_out_texel;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [39:0]  l1_req_data;
  logic         l1_ret_valid;
  logic [255:0] l1_ret_data;
  logic         l1_ret_credit;
  logic [255:0] lsu_in_data;
  logic [15:0]  lsu_in_ctrl;
  logic [255:0] lsu_out_data;
  logic [15:0]  lsu_out_ctrl;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  txd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .quad_in_valid  (quad_in_valid),
    .quad_in_ready  (quad_in_ready),
    .quad_in_pixel  (quad_in_pixel),
    .quad_out_valid (quad_out_valid),
    .quad_out_ready (quad_out_ready),
    .quad_out_texel (quad_out_texel),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_data    (l1_req_data),
    .l1_ret_valid   (l1_ret_valid),
    .l1_ret_data    (l1_ret_data),
    .l1_ret_credit  (l1_ret_credit),
    .lsu_in_data    (lsu_in_data),
    .lsu_in_ctrl    (lsu_in_ctrl),
    .lsu_out_data   (lsu_out_data),
    .lsu_out_ctrl   (lsu_out_ctrl),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  txd_tb_quads quads (
    .clk            (clk),
    .rst_n          (rst_n),
    .quad_in_valid  (quad_in_valid),
    .quad_in_ready  (quad_in_ready),
    .quad_in_pixel  (quad_in_pixel),
    .quad_out_valid (quad_out_valid),
    .quad_out_ready (quad_out_ready),
    .quad_out_texel (quad_out_texel)
  );

  txd_tb_l1 l1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_data   (l1_req_data),
    .l1_ret_valid  (l1_ret_valid),
    .l1_ret_data   (l1_ret_data),
    .l1_ret_credit (l1_ret_credit)
  );

  txd_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS

  string       test;
  int unsigned seed;
  real         period_ns;
  real         ring_offset_ns;
  real         ring_stretch_ns;       // added once to the next low phase of ring_clk, to move its phase against clk
  longint      core_reset_rise_edge;  // ring edges at the last rise of rst_n
  real         core_reset_shortest;   // six ring_clk cycles, the shortest rst_n pulse allowed
  bit          traffic_on;            // keep_traffic runs while this is set

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    initialize();
    run_seed = seed;
    clk_period = period_ns;
    ring_period = 4.0;
    core_reset_shortest = 6.0 * ring_period;
    // the offset moves ring_clk's edges against clk's from seed to seed, and at seeds 1 and 8 they coincide
    ring_offset_ns = 0.37 + 0.13 * real'(seed % 7);
    traffic_on = 0;
    ring_stretch_ns = 0.0;
    core_reset_rise_edge = 0;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #(0.001);
    forever begin
      #(clk_period / 2.0);
      note_edge(0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      cycle++;
    end
  end

  initial begin
    real stretch;
    #(0.001);
    #(ring_offset_ns);
    forever begin
      note_edge(1);
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      stretch = ring_stretch_ns;
      ring_stretch_ns = 0.0;
      #(ring_period / 2.0 + stretch);
    end
  end

  // THROUGH BUS

  logic [271:0] lsu_sent [2];
  longint       through_checked;

  initial begin
    lsu_in_data = '0;
    lsu_in_ctrl = '0;
    lsu_sent[0] = '0;
    lsu_sent[1] = '0;
    through_checked = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk) begin
    logic [255:0] data;
    if (cycle == 0) begin
      seed_process(2);
    end
    if (cycle >= 3) begin
      through_checked++;
      if ({lsu_out_ctrl, lsu_out_data} !== lsu_sent[1]) begin
        fail($sformatf("through bus gave %h, two cycles earlier it took %h", {lsu_out_ctrl, lsu_out_data},
                       lsu_sent[1]));
      end
    end
    lsu_sent[1] = lsu_sent[0];
    lsu_sent[0] = {lsu_in_ctrl, lsu_in_data};
    data = random_beat();
    lsu_in_data <= data;
    lsu_in_ctrl <= 16'($urandom);
  end

  // RESETS

  // The models apply rst_n where its window says that it surely acts (see txd_tb_quads.sv and txd_tb_ring.sv).
  function automatic void drive_core_reset(logic value);
    rst_n = value;
    if (value) begin
      reset_pin_rose(CORE_PIN);
      core_reset_rise_edge = ring.edges;
    end else begin
      reset_pin_fell(CORE_PIN, test_mode);
    end
  endfunction

  function automatic void drive_ring_reset(logic value);
    ring_rst_n = value;
    if (value) begin
      reset_pin_rose(RING_PIN);
      ring_reset_rise_edge = ring.edges;
    end else begin
      reset_pin_fell(RING_PIN, test_mode);
    end
  endfunction

  // Both pulses change the pin just after a clock edge, so that the edge itself still samples the old level.
  task automatic core_reset_pulse(real low_ns);
    @(posedge clk);
    #(0.01);
    drive_core_reset(1'b0);
    #(low_ns);
    drive_core_reset(1'b1);
  endtask

  task automatic ring_reset_pulse(int low_edges);
    @(posedge ring_clk);
    #(0.01);
    drive_ring_reset(1'b0);
    repeat (low_edges) @(posedge ring_clk);
    #(0.01);
    drive_ring_reset(1'b1);
  endtask

  // SURFACES

  task automatic set_surface(int surface, int layout, int width, int height);
    ring.write_register(8'(4 * surface), {2'b0, 14'(height - 1), 2'b0, 14'(width - 1)});
    ring.write_register(8'(4 * surface + 1), layouts[layout].base[31:0]);
    ring.write_register(8'(4 * surface + 2), {16'h0, layouts[layout].pitch_code, 2'b0, layouts[layout].base[37:32]});
  endtask

  // a surface with its own layout, of the given size and formats
  task automatic add_surface(int surface, int width, int height, int rate_choice, int mode_weights);
    set_surface(surface, txd_bench::new_layout(width, height, rate_choice, mode_weights), width, height);
  endtask

  // WAITING

  // one quad sent twice into an empty block: the second is a conflict-free hit
  task automatic probe(region_t region);
    logic [191:0] pixels;
    bit forced;
    pixels = txd_bench::quad_clean(region);
    forced = force_ready;
    force_ready = 1;
    txd_wait::quiet(40);
    send_quad(pixels, 1);
    txd_wait::quiet(40);
    repeat (8) @(posedge clk);
    send_quad(pixels, 1);
    txd_wait::quiet(40);
    force_ready = forced;
  endtask

  task automatic warm(region_t region);
    for (int gy = region.y0 / 8; gy <= region.y1 / 8; gy++) begin
      for (int gx = region.x0 / 8; gx <= region.x1 / 8; gx++) begin
        send_quad(txd_bench::quad_grid(region.surface, 8 * gx + 2, 8 * gy + 2, 1), 0);
      end
    end
  endtask

  // fills the regions until one more pass over them fetches nothing
  task automatic make_resident(region_t regions [$]);
    int unsigned requests_before;
    for (int attempt = 0; attempt < 3; attempt++) begin
      requests_before = group_requests + header_requests;
      foreach (regions[r]) begin
        warm(regions[r]);
      end
      txd_wait::quiet(20);
      if (attempt > 0 && group_requests + header_requests == requests_before) begin
        return;
      end
    end
    fail("groups of the resident set were still fetched after three passes");
  endtask

  task automatic check_counters();
    logic [31:0] value;
    txd_wait::quiet(20);
    for (int c = 0; c < 4; c++) begin
      ring.read_register(8'(8'h48 + c), value);
    end
  endtask

  // a register read that must be done and give exactly the expected value
  task automatic read_exact(logic [7:0] address, logic [31:0] expected, string name);
    logic [1:0] status;
    logic [31:0] value;
    ring.access(2'd0, address, $urandom, status, value);
    if (status != 2'd3 || value != expected) begin
      fail($sformatf("%s: status %0d and %0d read, %0d expected", name, status, value, expected));
    end
    $display("%s: %0d read, %0d expected", name, value, expected);
  endtask

  // every quad of a stream leaves as many cycles after the one before as its bank cycles
  task automatic check_spacing(int tag, string name);
    int count;
    int wrong;
    longint previous;
    count = 0;
    wrong = 0;
    previous = -1;
    foreach (quads.history[i]) begin
      if (quads.history[i].tag == tag) begin
        if (previous >= 0 && quads.history[i].output_cycle - previous != quads.history[i].bank_cycles) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("%s: quad with %0d bank cycles left %0d cycles after the one before", name,
                           quads.history[i].bank_cycles, quads.history[i].output_cycle - previous));
          end
        end
        previous = quads.history[i].output_cycle;
        count++;
      end
    end
    if (count < 2) begin
      fail($sformatf("%s: stream not seen", name));
    end
    $display("%s: %0d quads, %0d spaced otherwise than their bank cycles", name, count, wrong);
  endtask

  // quads of a stream accepted in consecutive cycles
  task automatic check_accepts(int tag, string name);
    int count;
    int wrong;
    longint previous;
    count = 0;
    wrong = 0;
    previous = -1;
    foreach (quads.history[i]) begin
      if (quads.history[i].tag == tag) begin
        if (previous >= 0 && quads.history[i].accept_cycle != previous + 1) begin
          wrong++;
        end
        previous = quads.history[i].accept_cycle;
        count++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d quads not accepted in the cycle after the one before", name, wrong, count));
    end
    $display("%s: %0d quads accepted one a cycle, %0d gaps", name, count, wrong);
  endtask

  // TESTS

  // keeps the source busy until traffic_on falls
  task automatic keep_traffic(region_t regions [$], int tag);
    while (traffic_on) begin
      if (source_queue.size() < 16) begin
        send_quad(txd_bench::quad_any(regions), tag);
      end
      @(posedge clk);
    end
  endtask

  task automatic run_workload();
    region_t regions [$];
    logic [191:0] pixels;
    schedule_t schedule;
    int measured;
    int unsigned requests_before;
    longint bank_cycles;
    longint start;
    longint last;
    real figure;

    force_ready = 1;
    add_surface(1, 1024, 1024, 0, 0);
    add_surface(2, 512, 768, 0, 0);
    regions.push_back(txd_bench::group_region(1, 10, 20, 6, 4));
    regions.push_back(txd_bench::group_region(2, 33, 7, 6, 4));
    make_resident(regions);
    probe(regions[0]);
    probe(regions[1]);

    measured = 2400;
    requests_before = group_requests + header_requests;
    bank_cycles = 0;
    for (int q = 0; q < measured; q++) begin
      pixels = txd_bench::quad_shaded(regions[random_below(2)]);
      schedule = txd_ref::schedule_of(txd_bench::committed_descriptors(), pixels);
      bank_cycles += longint'(schedule.bank_cycles);
      send_quad(pixels, 2);
    end
    txd_wait::drained(100000);

    start = -1;
    last = 0;
    foreach (quads.history[i]) begin
      if (quads.history[i].tag == 2) begin
        if (start < 0) start = quads.history[i].accept_cycle - 1;
        last = quads.history[i].output_cycle;
      end
    end
    if (group_requests + header_requests != requests_before) begin
      fail($sformatf("workload: %0d L1 requests while every group should be resident",
                     group_requests + header_requests - requests_before));
    end
    figure = real'(measured) / real'(last - start);
    $display("workload: %0d quads in %0d cycles from full residency; the model gives %0d bank cycles (%.3f quads a cycle)",
             measured, last - start, bank_cycles, real'(measured) / real'(bank_cycles));
    $display("FIGURE quads_per_cycle %.3f", figure);
    check_counters();
  endtask

  task automatic run_hits();
    region_t regions [$];
    longint release_cycle;
    longint previous;
    int gaps;
    int most_waiting;
    int unsigned accepted_before;
    int timed_before;
    logic [31:0] value;

    force_ready = 1;
    add_surface(3, 256, 256, 1, 0);
    add_surface(4, 300, 200, 2, 0);
    add_surface(5, 64, 4000, 0, 0);
    regions.push_back(txd_bench::group_region(3, 2, 3, 4, 4));
    regions.push_back(txd_bench::group_region(4, 20, 10, 4, 4));
    regions.push_back(txd_bench::group_region(5, 2, 400, 4, 4));
    make_resident(regions);
    foreach (regions[r]) probe(regions[r]);

    for (int q = 0; q < 400; q++) begin
      send_quad(txd_bench::quad_clean(regions[random_below(3)]), 10);
    end
    txd_wait::drained(10000);
    check_accepts(10, "hits with ready high");
    check_spacing(10, "hits with ready high");

    // QUAD_COUNT read while one quad a cycle leaves
    for (int q = 0; q < 600; q++) begin
      send_quad(txd_bench::quad_clean(regions[random_below(3)]), 14);
    end
    timed_before = ring.reads_timed;
    while (source_queue.size() > 60) begin
      ring.read_register(8'h48, value);
    end
    txd_wait::drained(10000);
    check_accepts(14, "hits with QUAD_COUNT reads");
    if (ring.reads_timed - timed_before < 4) begin
      fail($sformatf("bench: only %0d QUAD_COUNT reads during the stream", ring.reads_timed - timed_before));
    end
    $display("hits with QUAD_COUNT reads: %0d reads bounded by the quads returned %0d cycles after the taken answer",
             ring.reads_timed - timed_before, ring.READ_CYCLES);

    // a stall of the output with the queue full, then one quad a cycle again
    for (int q = 0; q < 300; q++) begin
      send_quad(txd_bench::quad_clean(regions[random_below(3)]), 11);
    end
    accepted_before = quads_accepted;
    while (quads_accepted < accepted_before + 100) begin
      @(posedge clk);
    end
    force_ready = 0;
    quads.hold_ready_low = 1;
    most_waiting = 0;
    repeat (50) begin
      @(posedge clk);
      if (board_size > most_waiting) most_waiting = board_size;
    end
    release_cycle = cycle;
    quads.hold_ready_low = 0;
    force_ready = 1;
    txd_wait::drained(10000);
    gaps = 0;
    previous = -1;
    foreach (quads.history[i]) begin
      if (quads.history[i].tag == 11 && quads.history[i].output_cycle > release_cycle + 1) begin
        if (previous >= 0 && quads.history[i].output_cycle != previous + 1) gaps++;
        previous = quads.history[i].output_cycle;
      end
    end
    if (gaps > 0) begin
      fail($sformatf("hits after an output stall: %0d gaps once quad_out_ready rose", gaps));
    end
    $display("hits after an output stall: %0d quads held in the block at most, %0d gaps after the release", most_waiting,
             gaps);

    force_ready = 0;
    quads.ready_percent = 70;
    for (int q = 0; q < 300; q++) begin
      send_quad(txd_bench::quad_clean(regions[random_below(3)]), 12);
    end
    txd_wait::drained(10000);
    quads.ready_percent = 100;
    force_ready = 1;
    quads.gap_percent = 40;
    for (int q = 0; q < 200; q++) begin
      send_quad(txd_bench::quad_clean(regions[random_below(3)]), 13);
    end
    txd_wait::drained(10000);
    quads.gap_percent = 0;
    slot_entries();
    check_counters();
  endtask

  // Two blocks of 8 x 8 new groups fill the 64 slots in turn, so that group k of either block lies on the same slot.
  // The second block is mirrored, so every slot holds a group with resident left and upper neighbours in one of
  // them. Every group is then read through every window entry that stays inside its block, with all four pixels on
  // one texel, and no group may be fetched.
  task automatic slot_entries();
    int gx;
    int gy;
    int column;
    int row;
    int u;
    int v;
    int quads_sent;
    int quads_total;
    int errors_before;
    int unsigned requests_before;
    logic [191:0] pixels;
    int reads [$];   // 4k + w for group k of the block through window entry w
    int read;

    errors_before = errors;
    quads_total = 0;
    add_surface(6, 1024, 1024, 1, 0);
    for (int block = 0; block < 2; block++) begin
      for (int k = 0; k < 64; k++) begin
        gx = block == 0 ? 8 + k % 8 : 47 - k % 8;
        gy = block == 0 ? 8 + k / 8 : 47 - k / 8;
        send_quad(txd_bench::quad_grid(6, 8 * gx + 2, 8 * gy + 2, 1), 15);
      end
      txd_wait::drained(20000);
      txd_wait::quiet(4);

      for (int w = 0; w < 4; w++) begin
        requests_before = group_requests + header_requests;
        quads_sent = 0;
        for (int k = 0; k < 64; k++) begin
          column = block == 0 ? k % 8 : 7 - k % 8;
          row = block == 0 ? k / 8 : 7 - k / 8;
          if (column < w % 2 || row < w / 2) begin
            continue;
          end
          gx = block == 0 ? 8 + k % 8 : 47 - k % 8;
          gy = block == 0 ? 8 + k / 8 : 47 - k / 8;
          // texel 7 of the group before puts the second column or row of the window on this group
          u = w % 2 == 1 ? 8 * gx - 1 : 8 * gx + 3;
          v = w / 2 == 1 ? 8 * gy - 1 : 8 * gy + 3;
          for (int p = 0; p < 4; p++) begin
            pixels[48 * p +: 48] = pixel(6, u, v, $urandom, $urandom);
          end
          send_quad(pixels, 15);
          quads_sent++;
        end
        quads_total += quads_sent;
        txd_wait::quiet(4);
        if (group_requests + header_requests != requests_before) begin
          fail($sformatf("%0d groups and header lines fetched while %0d resident groups of block %0d were read through entry %0d",
                         group_requests + header_requests - requests_before, quads_sent, block, w));
        end
      end

      // The same reads again with each pixel on its own groups. Pixel p takes the reads in turn from a quarter of
      // the list further on, so the pixels of a quad read groups at least 14 apart, whose windows share no group,
      // and every pixel reads every slot through every entry.
      reads.delete();
      for (int k = 0; k < 64; k++) begin
        for (int w = 0; w < 4; w++) begin
          if ((block == 0 ? k % 8 : 7 - k % 8) >= w % 2 && (block == 0 ? k / 8 : 7 - k / 8) >= w / 2) begin
            reads.push_back(4 * k + w);
          end
        end
      end
      requests_before = group_requests + header_requests;
      foreach (reads[i]) begin
        for (int p = 0; p < 4; p++) begin
          read = reads[(i + p * reads.size() / 4) % reads.size()];
          gx = block == 0 ? 8 + read / 4 % 8 : 47 - read / 4 % 8;
          gy = block == 0 ? 8 + read / 32 : 47 - read / 32;
          u = read % 2 == 1 ? 8 * gx - 1 : 8 * gx + 3;
          v = read % 4 / 2 == 1 ? 8 * gy - 1 : 8 * gy + 3;
          pixels[48 * p +: 48] = pixel(6, u, v, $urandom, $urandom);
        end
        send_quad(pixels, 16);
      end
      quads_total += reads.size();
      txd_wait::quiet(4);
      if (group_requests + header_requests != requests_before) begin
        fail($sformatf("%0d groups and header lines fetched while block %0d was read in %0d quads with each pixel on its own groups",
                       group_requests + header_requests - requests_before, block, reads.size()));
      end

      // Then each pixel reads a group whose right or lower neighbour, or the group itself, another pixel of the
      // quad reads. For every group with both neighbours in its block there are two quads. In the first the pixels
      // read the group, its right neighbour, its lower neighbour and the group again through entry 0. In the second
      // one pixel's window covers the group and all three neighbours, and the others cover the group with its right
      // neighbour, the group with its lower one, and the right neighbour with the group below that. The roles turn
      // from group to group, so that every pixel takes each of them.
      requests_before = group_requests + header_requests;
      quads_sent = 0;
      for (gy = block == 0 ? 8 : 40; gy < (block == 0 ? 15 : 47); gy++) begin
        for (gx = block == 0 ? 8 : 40; gx < (block == 0 ? 15 : 47); gx++) begin
          for (int half = 0; half < 2; half++) begin
            for (int p = 0; p < 4; p++) begin
              case ((p + quads_sent / 2) % 4 + 4 * half)
                0: pixels[48 * p +: 48] = pixel(6, 8 * gx + 3, 8 * gy + 3, $urandom, $urandom);
                1: pixels[48 * p +: 48] = pixel(6, 8 * gx + 11, 8 * gy + 3, $urandom, $urandom);
                2: pixels[48 * p +: 48] = pixel(6, 8 * gx + 3, 8 * gy + 11, $urandom, $urandom);
                3: pixels[48 * p +: 48] = pixel(6, 8 * gx + 5, 8 * gy + 1, $urandom, $urandom);
                4: pixels[48 * p +: 48] = pixel(6, 8 * gx + 7, 8 * gy + 7, $urandom, $urandom);
                5: pixels[48 * p +: 48] = pixel(6, 8 * gx + 7, 8 * gy + 3, $urandom, $urandom);
                6: pixels[48 * p +: 48] = pixel(6, 8 * gx + 3, 8 * gy + 7, $urandom, $urandom);
                default: pixels[48 * p +: 48] = pixel(6, 8 * gx + 11, 8 * gy + 7, $urandom, $urandom);
              endcase
            end
            send_quad(pixels, 17);
            quads_sent++;
          end
        end
      end
      quads_total += quads_sent;
      txd_wait::quiet(4);
      if (group_requests + header_requests != requests_before) begin
        fail($sformatf("%0d groups and header lines fetched while block %0d was read in %0d quads with pixels on neighbouring groups",
                       group_requests + header_requests - requests_before, block, quads_sent));
      end
    end
    $display("slot entries: %0d quads read 64 slots through every window entry, %0d mismatches", quads_total,
             errors - errors_before);
  endtask

  task automatic run_conflicts();
    region_t region;
    logic [191:0] pixels;
    schedule_t schedule;
    int gx;
    int gy;
    int x;
    int y;
    int by_cycles [5];
    int latency;

    force_ready = 1;
    add_surface(6, 200, 200, 0, 0);
    region = txd_bench::group_region(6, 3, 3, 5, 5);
    make_resident('{region});
    probe(region);

    // pixels at (0,0), (4,0), (0,4), (4,4) of one group read four words from bank 0
    for (int q = 0; q < 60; q++) begin
      gx = random_range(3, 7);
      gy = random_range(3, 7);
      pixels = {pixel(6, 8 * gx + 4, 8 * gy + 4, $urandom, $urandom), pixel(6, 8 * gx, 8 * gy + 4, $urandom, $urandom),
                pixel(6, 8 * gx + 4, 8 * gy, $urandom, $urandom), pixel(6, 8 * gx, 8 * gy, $urandom, $urandom)};
      schedule = txd_ref::schedule_of(txd_bench::committed_descriptors(), pixels);
      if (schedule.bank_cycles != 4) begin
        fail("bench: the four-word footprint does not take four bank cycles");
      end
      send_quad(pixels, 30);
    end
    txd_wait::drained(10000);
    check_spacing(30, "four-word footprint");

    for (int q = 0; q < 4; q++) begin
      txd_wait::quiet(20);
      gx = random_range(3, 7);
      gy = random_range(3, 7);
      send_quad({pixel(6, 8 * gx + 4, 8 * gy + 4, 0, 255), pixel(6, 8 * gx, 8 * gy + 4, 255, 0),
                  pixel(6, 8 * gx + 4, 8 * gy, 128, 128), pixel(6, 8 * gx, 8 * gy, 1, 1)}, 31);
      txd_wait::drained(1000);
      latency = int'(quads.history[$].first_valid_cycle - quads.history[$].accept_cycle) - 1;
      if (latency > 14) begin
        fail($sformatf("four-word footprint alone took %0d cycles, more than 11 and its three extra bank cycles",
                       latency));
      end
      $display("four-word footprint alone: %0d cycles from accept to output", latency);
    end

    // random footprints of one window, most of them with bank conflicts
    for (int k = 0; k < 5; k++) by_cycles[k] = 0;
    for (int q = 0; q < 200; q++) begin
      for (int tries = 0; tries < 20; tries++) begin
        x = random_range(region.x0, region.x1 - 9);
        y = random_range(region.y0, region.y1 - 9);
        pixels = {pixel(6, x + random_below(8), y + random_below(8), $urandom, $urandom),
                  pixel(6, x + random_below(8), y + random_below(8), $urandom, $urandom),
                  pixel(6, x + random_below(8), y + random_below(8), $urandom, $urandom),
                  pixel(6, x + random_below(8), y + random_below(8), $urandom, $urandom)};
        schedule = txd_ref::schedule_of(txd_bench::committed_descriptors(), pixels);
        if (schedule.bank_cycles >= 2) break;
      end
      by_cycles[schedule.bank_cycles]++;
      send_quad(pixels, 32);
    end
    txd_wait::drained(10000);
    check_spacing(32, "random bank conflicts");
    $display("random bank conflicts: %0d of one bank cycle, %0d of two, %0d of three, %0d of four", by_cycles[1],
             by_cycles[2], by_cycles[3], by_cycles[4]);
    single_row_conflicts();
    check_counters();
  endtask

  // CONFLICT_COUNT, which must be read done
  task automatic read_conflict_count(string name, output logic [31:0] value);
    logic [1:0] status;
    ring.access(2'd0, 8'h4B, $urandom, status, value);
    if (status != 2'd3) begin
      fail($sformatf("%s: CONFLICT_COUNT read with status %0d", name, status));
    end
  endtask

  // Pixel target's footprint is one texel row, clamped at the bottom edge, with t00 on bank 0, 1, 4 or 5, so it reads
  // nothing from the bank two above. Pixel other reads that bank at another word. Variant 1 adds a third word there
  // through a third pixel, and variant 2 moves target off the edge, so that its t01 reads that bank at t00's word.
  // The remaining pixels copy other. Target's t10 shares t00's word in variant 0, and lies on bank ^ 1 in variant 1.
  function automatic logic [191:0] single_row_quad(int target, int bank, int variant, output int other);
    logic [191:0] pixels;
    int surface;
    int bottom;
    int x;
    int y;
    int row;
    int third;
    int shift;

    surface = (bank < 4) ? 7 : 8;
    bottom = (bank < 4) ? 60 : 58;
    other = (target + 1 + bank % 3) % 4;
    third = (other + 1) % 4 == target ? (other + 2) % 4 : (other + 1) % 4;
    shift = random_below(2);
    if (variant == 2) begin
      y = bottom - 4 - 4 * shift;
      row = bottom - 7 + 4 * shift;
    end else begin
      y = bottom + random_below(3);
      row = bottom - 3 - 4 * shift;
    end
    x = 16 + 4 * random_below(5) + 2 * (bank % 2) + ((variant == 2) ? random_below(2) : variant);
    pixels[48 * target +: 48] = pixel(surface, x, y, $urandom, $urandom);
    x = 16 + 4 * random_below(5) + 2 * (bank % 2) + random_below(2);
    for (int p = 0; p < 4; p++) begin
      if (p != target) begin
        pixels[48 * p +: 48] = pixel(surface, x, row, $urandom, $urandom);
      end
    end
    if (variant == 1) begin
      pixels[48 * third +: 48] = pixel(surface, x ^ 4, row, $urandom, $urandom);
    end
    return pixels;
  endfunction

  // bank cycles of the quad if pixel target also read bank b | 2 at its t00's word
  function automatic int with_row_bit_set(logic [191:0] pixels, int target);
    logic [3:0] surface [16];
    int x [16];
    int y [16];
    txd_ref::quad_texels(txd_bench::committed_descriptors(), pixels, surface, x, y);
    x[4 * target + 2] = x[4 * target];
    y[4 * target + 2] = y[4 * target] | 1;
    return txd_ref::bank_cycles_of(surface, x, y, 16'hFFFF);
  endfunction

  // A wrong bit 1 in a clamped pixel's t00 bank would make it wait on the bank two above as well. Its texels stay
  // right and only the quad's bank cycles grow, so each case is timed alone and counted through CONFLICT_COUNT.
  task automatic single_row_conflicts();
    region_t regions [$];
    logic [191:0] pixels;
    logic [191:0] cases [$];
    schedule_t schedule;
    logic [3:0] surface [16];
    int x [16];
    int y [16];
    int banks [4];
    int other;
    int cycles;
    int latency;
    int base_latency;
    int extra;
    int by_cycles [5];
    string name;
    logic [31:0] conflicts_before;
    logic [31:0] conflicts_now;

    // height 61 puts the bottom row on banks 0 and 1, height 59 on banks 4 and 5
    add_surface(7, 64, 61, 0, 0);
    add_surface(8, 64, 59, 0, 0);
    regions.push_back(txd_bench::group_region(7, 2, 6, 4, 2));
    regions.push_back(txd_bench::group_region(8, 2, 6, 4, 2));
    make_resident(regions);
    banks = '{0, 1, 4, 5};

    // one bank cycle alone, for the latency of a hit
    pixels = txd_bench::quad_grid(7, 18, 50, 1);
    schedule = txd_ref::schedule_of(txd_bench::committed_descriptors(), pixels);
    if (schedule.bank_cycles != 1) begin
      fail("bench: the single-row reference quad does not take one bank cycle");
    end
    txd_wait::quiet(20);
    send_quad(pixels, 33);
    txd_wait::drained(1000);
    base_latency = int'(quads.history[$].first_valid_cycle - quads.history[$].accept_cycle) - 1;

    // each case alone
    for (int k = 0; k < 5; k++) by_cycles[k] = 0;
    read_conflict_count("single-row conflicts", conflicts_before);
    for (int target = 0; target < 4; target++) begin
      foreach (banks[i]) begin
        for (int variant = 0; variant < 3; variant++) begin
          pixels = single_row_quad(target, banks[i], variant, other);
          name = $sformatf("single-row conflicts, pixel %0d t00 on bank %0d, pixel %0d on bank %0d, variant %0d",
                           target, banks[i], other, banks[i] | 2, variant);
          schedule = txd_ref::schedule_of(txd_bench::committed_descriptors(), pixels);
          cycles = int'(schedule.bank_cycles);
          txd_ref::quad_texels(txd_bench::committed_descriptors(), pixels, surface, x, y);
          if (((y[4 * target] & 3) << 1 | (x[4 * target] >> 1) & 1) != banks[i]
              || (variant != 2) != (y[4 * target + 2] == y[4 * target])
              || (with_row_bit_set(pixels, target) > cycles) != (variant != 2)) begin
            fail($sformatf("bench: %s is not the case intended (%h)", name, pixels));
          end
          by_cycles[cycles]++;
          cases.push_back(pixels);

          repeat (8) @(posedge clk);
          send_quad(pixels, 33);
          txd_wait::drained(1000);
          latency = int'(quads.history[$].first_valid_cycle - quads.history[$].accept_cycle) - 1;
          if (latency != base_latency + cycles - 1) begin
            fail($sformatf("%s: %0d cycles from accept to output, not %0d (a hit of %0d and %0d extra bank cycles)",
                           name, latency, base_latency + cycles - 1, base_latency, cycles - 1));
          end
          read_conflict_count(name, conflicts_now);
          if (conflicts_now - conflicts_before != 32'(cycles - 1)) begin
            fail($sformatf("%s: CONFLICT_COUNT rose by %0d, the model gives %0d extra bank cycles", name,
                           conflicts_now - conflicts_before, cycles - 1));
          end
          conflicts_before = conflicts_now;
        end
      end
    end
    $display("single-row conflicts: %0d quads alone, %0d of one bank cycle, %0d of two, %0d of three, hit latency %0d",
             cases.size(), by_cycles[1], by_cycles[2], by_cycles[3], base_latency);

    // the same quads back to back
    extra = 0;
    foreach (cases[i]) begin
      schedule = txd_ref::schedule_of(txd_bench::committed_descriptors(), cases[i]);
      extra += int'(schedule.bank_cycles) - 1;
      send_quad(cases[i], 34);
    end
    txd_wait::drained(10000);
    check_spacing(34, "single-row conflicts back to back");
    read_conflict_count("single-row conflicts back to back", conflicts_now);
    if (conflicts_now - conflicts_before != 32'(extra)) begin
      fail($sformatf("single-row conflicts back to back: CONFLICT_COUNT rose by %0d, the model gives %0d",
                     conflicts_now - conflicts_before, extra));
    end
  endtask

  // a random walk over large surfaces, with jumps, so that most quads miss one to four groups
  task automatic run_misses();
    int surface;
    int x [3];
    int y [3];
    int side [3];
    int column;
    int row;
    int wrong;
    int tile_high_x;
    int tile_high_y;
    int unsigned requests_before;

    l1.latency_low = 5;
    l1.latency_high = 40;
    l1.pause_percent = 20;
    l1.ready_percent = 80;
    force_ready = 1;
    add_surface(7, 2048, 2048, 1, 0);
    add_surface(8, 1024, 1024, 2, 0);
    add_surface(9, 700, 900, 0, 0);
    side[0] = 2048;
    side[1] = 1024;
    side[2] = 700;
    for (int s = 0; s < 3; s++) begin
      x[s] = random_range(8, side[s] - 16);
      y[s] = random_range(8, side[s] - 16);
    end

    for (int q = 0; q < 400; q++) begin
      surface = random_below(3);
      if (chance(50)) begin
        x[surface] = random_range(8, side[surface] - 16);
        y[surface] = random_range(8, side[surface] - 16);
      end else begin
        x[surface] = random_range(8, side[surface] - 16) % 24 + (x[surface] / 24) * 24;
        y[surface] = random_range(8, side[surface] - 16) % 24 + (y[surface] / 24) * 24;
      end
      send_quad(txd_bench::quad_mapped(7 + surface, real'(x[surface]) + random_real(), real'(y[surface]) + random_real(),
                             $pow(2.0, random_real() - 0.5), random_real() * 1.5707963), 40);
    end
    txd_wait::drained(200000);

    $display("misses: %0d fills timed, %0d cycles from request to the first output that reads the group on average",
             quads.fill_count, quads.fill_count > 0 ? quads.fill_wait_sum / quads.fill_count : 0);
    $display("misses: from the last beat of a group to that output, %0d cycles on average and %0d at most",
             quads.fill_count > 0 ? quads.fill_block_sum / quads.fill_count : 0, quads.fill_block_max);
    check_counters();
    l1.pause_percent = 0;
    l1.ready_percent = 100;
    l1.latency_low = 2;
    l1.latency_high = 8;

    // Tile A of surface 12 and tile B of surface 3 share a line of the header cache, and their tags are complements,
    // so every tag bit of every line holds both values. For every line, groups of A, A, B, B and A one at a time: the
    // second group of each tile finds the header resident, and the others fetch it. The L1 latency is fixed so that
    // the header hits keep one timing from line to line.
    add_surface(12, 16384, 16384, 1, 0);
    add_surface(3, 16384, 16384, 1, 0);
    l1.latency_low = 5;
    l1.latency_high = 5;
    wrong = 0;
    for (int line = 0; line < 64; line++) begin
      requests_before = header_requests;
      tile_high_x = random_below(32);
      tile_high_y = random_below(128);
      for (int n = 0; n < 5; n++) begin
        if (n == 2 || n == 3) begin
          column = 16 * (32 * (31 - tile_high_x) + 4 * (line % 8)) + 8 * (n % 2) + 2;
          row = 16 * (8 * (127 - tile_high_y) + line / 8) + 2;
        end else begin
          column = 16 * (32 * tile_high_x + 4 * (line % 8)) + 8 * (n % 2) + 2;
          row = 16 * (8 * tile_high_y + line / 8) + 8 * (n / 4) + 2;
        end
        send_quad(txd_bench::quad_grid((n == 2 || n == 3) ? 3 : 12, column, row, 1), 45);
        txd_wait::drained(20000);
      end
      txd_wait::quiet(4);
      if (header_requests - requests_before != 3) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("header cache line %0d: %0d header lines fetched for groups of A, A, B, B and A, not 3", line,
                         header_requests - requests_before));
        end
      end
    end
    $display("header cache: 64 lines, each shared by two tiles, %0d fetched the header otherwise than 3 times", wrong);
    probe(txd_bench::group_region(9, 10, 10, 2, 2));
  endtask

  // a quad that misses, and the given quad in the next cycle, which waits in T
  task automatic miss_pair(logic [191:0] first, logic [191:0] second, int tag, string name, int groups, int fills);
    int unsigned requests_before;
    requests_before = group_requests;
    send_quad(first, tag);
    send_quad(second, tag);
    txd_wait::drained(20000);
    check_accepts(tag, name);
    txd_wait::quiet(4);
    if (group_requests - requests_before != groups) begin
      fail($sformatf("%0d groups fetched for a %s, not %0d", group_requests - requests_before, name, groups));
    end
    read_exact(8'h49, 32'(fills), $sformatf("FILL_COUNT after a %s", name));
  endtask

  // a quad that misses one new group of row 200, and the given quad in the next cycle
  task automatic victim_pair(logic [191:0] pixels, int miss_column, int tag, string name, int fills);
    miss_pair(txd_bench::quad_grid(9, 8 * miss_column + 2, 8 * 200 + 2, 1), pixels, tag, name, 1, fills);
  endtask

  // a pixel of surface 9 that reaches group (column, row) through window entry w, moved along the group by offset
  function automatic logic [47:0] through_entry(int column, int row, int w, int offset);
    return pixel(9, w % 2 == 1 ? 8 * column - 1 : 8 * column + 1 + offset,
                 w / 2 == 1 ? 8 * row - 1 : 8 * row + 2 + offset, $urandom, $urandom);
  endfunction

  // a quad over resident groups, which must fetch nothing
  task automatic still_resident(logic [191:0] pixels, string name);
    int unsigned requests_before;
    requests_before = group_requests;
    send_quad(pixels, 0);
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    if (group_requests != requests_before) begin
      fail($sformatf("%s: %0d groups fetched, not 0", name, group_requests - requests_before));
    end
    $display("%s: %0d groups fetched", name, group_requests - requests_before);
  endtask

  // a quad that must fetch exactly one group
  task automatic fetched_once(logic [191:0] pixels, string name, int fills);
    int unsigned requests_before;
    requests_before = group_requests;
    send_quad(pixels, 0);
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    if (group_requests - requests_before != 1) begin
      fail($sformatf("%s: %0d groups fetched, not 1", name, group_requests - requests_before));
    end
    read_exact(8'h49, 32'(fills), $sformatf("FILL_COUNT after %s", name));
  endtask

  // " 1 and 2" or " 0, 1, 2 and 3"
  function automatic string number_list(int numbers [$]);
    string text;
    text = "";
    foreach (numbers[i]) begin
      text = {text, i == 0 ? " " : i == numbers.size() - 1 ? " and " : ", ", $sformatf("%0d", numbers[i])};
    end
    return text;
  endfunction

  // groups of surface 9 that the last 64 fills of run_evict put on each slot
  int block_column [64];
  int block_row [64];

  // the groups that block_column and block_row give for the slots, read four at a time, which must all be hits
  task automatic slots_resident(int reads [$], string name);
    logic [191:0] pixels;
    int part [$];
    int slot;
    while (reads.size() > 0) begin
      part.delete();
      for (int p = 0; p < 4 && reads.size() > 0; p++) begin
        part.push_back(reads.pop_front());
      end
      for (int p = 0; p < 4; p++) begin
        slot = part[p < part.size() ? p : part.size() - 1];
        pixels[48 * p +: 48] = through_entry(block_column[slot], block_row[slot], 0, p);
      end
      still_resident(pixels, $sformatf("groups on slots%s after a %s", number_list(part), name));
    end
  endtask

  // After a miss whose last victim was slot v, the pointer must stand on v + 1. The groups on v + 1, v + 2 and the
  // kept slots must still be hits. Reading the group that held v must then fetch it into v + 1, so reading the group
  // that held v + 1 must fetch that one too.
  task automatic victim_position(int v, int kept [$], string name, inout int fills);
    int reads [$];
    int slot;

    reads = {(v + 1) % 64, (v + 2) % 64};
    foreach (kept[i]) begin
      reads.push_back(kept[i]);
    end
    slots_resident(reads, name);

    for (int h = 0; h < 2; h++) begin
      slot = (v + h) % 64;
      fills++;
      fetched_once(txd_bench::quad_grid(9, 8 * block_column[slot] + 2, 8 * block_row[slot] + 2, 1),
                   $sformatf("group that held slot %0d read again after a %s", slot, name), fills);
    end
  endtask

  // The same after a miss of several groups, whose picks took the slots in victims and filled them with the groups
  // in filled_column and filled_row. Those groups must be hits as well, and every group evicted is read again, in
  // the order of the picks. Each must be fetched once, into the slots from v + 1 on, so the group that held v + 1
  // must then be fetched too.
  task automatic victims_read_back(int victims [$], int filled_column [$], int filled_row [$], int kept [$],
                                   string name, inout int fills);
    int evicted_column [$];
    int evicted_row [$];
    int reads [$];
    int last;
    int column;
    int row;

    last = victims[victims.size() - 1];
    reads = {(last + 1) % 64, (last + 2) % 64};
    foreach (kept[i]) begin
      reads.push_back(kept[i]);
    end
    foreach (victims[i]) begin
      evicted_column.push_back(block_column[victims[i]]);
      evicted_row.push_back(block_row[victims[i]]);
      block_column[victims[i]] = filled_column[i];
      block_row[victims[i]] = filled_row[i];
      reads.push_back(victims[i]);
    end
    slots_resident(reads, name);

    column = block_column[(last + 1) % 64];
    row = block_row[(last + 1) % 64];
    foreach (victims[i]) begin
      fills++;
      fetched_once(txd_bench::quad_grid(9, 8 * evicted_column[i] + 2, 8 * evicted_row[i] + 2, 1),
                   $sformatf("group evicted from slot %0d read again after a %s", victims[i], name), fills);
      block_column[(last + 1 + i) % 64] = evicted_column[i];
      block_row[(last + 1 + i) % 64] = evicted_row[i];
    end
    fills++;
    fetched_once(txd_bench::quad_grid(9, 8 * column + 2, 8 * row + 2, 1),
                 $sformatf("group that held slot %0d read again after a %s", (last + 1) % 64, name), fills);
    block_column[(last + 1 + victims.size()) % 64] = column;
    block_row[(last + 1 + victims.size()) % 64] = row;
  endtask

  // a pixel of surface 9 whose window holds the group at (column, row) and, for two or four groups, the one to its
  // right and the two below
  function automatic logic [47:0] window_pixel(int groups, int column, int row, int offset);
    return pixel(9, groups == 1 ? 8 * column + 1 + offset : 8 * column + 7,
                 groups == 4 ? 8 * row + 7 : 8 * row + 2 + offset, $urandom, $urandom);
  endfunction

  // The pointer stands on slot 16. Six quads fill the 64 slots in turn from there, each missing group taking the
  // next slot in pixel and window order. In the three pairs that follow, one pick passes 16 slots that the quad in
  // T keeps, then ten of which the quad that misses keeps nine, then 31 that both keep. That is the most that two
  // quads can keep while one group is missing. The windows lie in group rows 240 to 250, the misses in row 255.
  task automatic long_runs(inout int fills);
    int groups [24];
    int column [24];
    int row [24];
    logic [191:0] first;
    logic [191:0] pixels;
    int slot;
    int none [$];
    string name;

    // LAYOUT
    groups = '{4, 4, 4, 4,  2, 1, 4, 1,  4, 1, 2, 1,  4, 4, 4, 4,  4, 4, 4, 2,  1, 1, 1, 1};
    column = '{0, 3, 6, 9,  12, 15, 0, 3,  5, 8, 10, 13,  0, 3, 6, 9,  0, 3, 6, 9,  9, 12, 12, 12};
    row = '{240, 240, 240, 240,  240, 240, 243, 243,  243, 243, 243, 243,  246, 246, 246, 246,  249, 249, 249, 249,
            250, 249, 249, 249};
    slot = 16;
    for (int i = 0; i < 24; i++) begin
      // pixels 2 and 3 of the last quad name the group of pixel 1 again
      if (i < 22) begin
        for (int g = 0; g < groups[i]; g++) begin
          block_column[slot % 64] = column[i] + g % 2;
          block_row[slot % 64] = row[i] + g / 2;
          slot++;
        end
      end
    end
    // The L1 answers in two cycles while the slots fill, to keep the run short.
    l1.latency_low = 2;
    l1.latency_high = 2;
    l1.pause_percent = 0;
    for (int q = 0; q < 6; q++) begin
      for (int p = 0; p < 4; p++) begin
        pixels[48 * p +: 48] = window_pixel(groups[4 * q + p], column[4 * q + p], row[4 * q + p], p);
      end
      send_quad(pixels, 43);
    end
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    l1.latency_low = 3;
    l1.latency_high = 25;
    l1.pause_percent = 10;
    fills += 64;
    read_exact(8'h49, 32'(fills), "FILL_COUNT after 64 fills from slot 16");

    // 16 slots kept by the quad in T
    first = txd_bench::quad_grid(9, 2, 8 * 255 + 2, 1);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = window_pixel(4, column[p], row[p], 0);
    end
    name = "miss with the quad in T on slots 16 to 31 through all 16 entries behind it";
    fills++;
    miss_pair(first, pixels, 175, name, 1, fills);
    still_resident(pixels, $sformatf("slots 16 to 31 after a %s", name));
    victim_position(32, none, name, fills);

    // nine slots kept by the quad that misses and one by the quad in T
    first[0 +: 48] = window_pixel(4, column[6], row[6], 0);
    first[48 +: 48] = window_pixel(4, column[8], row[8], 0);
    first[96 +: 48] = window_pixel(1, column[9], row[9], 2);
    first[144 +: 48] = window_pixel(1, 2, 255, 3);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = window_pixel(1, column[7], row[7], p);
    end
    name = "miss that keeps slots 35 to 38 and 40 to 44 with the quad in T on slot 39 behind it";
    fills++;
    miss_pair(first, pixels, 176, name, 1, fills);
    first[144 +: 48] = pixels[0 +: 48];
    still_resident(first, $sformatf("slots 35 to 44 after a %s", name));
    victim_position(45, none, name, fills);

    // 31 slots, in windows of four that the quad in T and the quad that misses keep in turn. The last window of
    // the quad that misses has three groups on slots 12 to 14, and its fourth group is the miss.
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = window_pixel(4, column[12 + 2 * p], row[12 + 2 * p], 0);
      first[48 * p +: 48] = window_pixel(4, column[13 + 2 * p], row[13 + 2 * p], 0);
    end
    name = "miss that keeps 15 of slots 48 to 14 with the quad in T on the other 16 behind it";
    fills++;
    miss_pair(first, pixels, 177, name, 1, fills);
    still_resident(pixels, $sformatf("slots kept by the quad in T after a %s", name));
    still_resident(first, $sformatf("slots kept by the quad that missed after a %s", name));
    victim_position(15, none, name, fills);
  endtask

  // Fillers in group row filler_row, then the groups that codes name on the slots from first. Pixel p of the quad
  // that misses has its window at group column 2p of group rows row and row + 1, and pixel p of the quad in T at
  // column 8 + 2p. Code c below 16 is entry c of the quad that misses, and 16 + c is entry c of the quad in T.
  task automatic lay_runs(int filler_row, int first [$], int codes [$][$], int row [$]);
    int slot;
    for (int s = 0; s < 64; s++) begin
      block_column[s] = s;
      block_row[s] = filler_row;
    end
    foreach (first[r]) begin
      foreach (codes[r][i]) begin
        slot = (first[r] + i) % 64;
        block_column[slot] = 8 * (codes[r][i] / 16) + 2 * (codes[r][i] % 16 / 4) + codes[r][i] % 2;
        block_row[slot] = row[r] + codes[r][i] % 4 / 2;
      end
    end
  endtask

  // The groups of block_column and block_row fill the 64 slots in turn from first, where the pointer stands, so
  // that it comes back there.
  task automatic fill_slots(int first, inout int fills);
    // The L1 answers in two cycles while the slots fill, to keep the run short.
    l1.latency_low = 2;
    l1.latency_high = 2;
    l1.pause_percent = 0;
    for (int k = 0; k < 64; k++) begin
      send_quad(txd_bench::quad_grid(9, 8 * block_column[(first + k) % 64] + 2, 8 * block_row[(first + k) % 64] + 2,
                                     1), 43);
    end
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    l1.latency_low = 3;
    l1.latency_high = 25;
    l1.pause_percent = 10;
    fills += 64;
    read_exact(8'h49, 32'(fills), $sformatf("FILL_COUNT after 64 fills from slot %0d", first));
  endtask

  // windows of four groups for the quad that misses (quad 0) or the quad in T (quad 1), as lay_runs places them
  function automatic logic [191:0] run_quad(int quad, int row);
    logic [191:0] pixels;
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = window_pixel(4, 8 * quad + 2 * p, row, 0);
    end
    return pixels;
  endfunction

  // The pointer stands on slot 18. Three more long runs: 15 slots kept by a lone quad that misses, the most it
  // can keep while a group is missing, then 30 slots at the second pick of a quad that misses two groups, 14 kept
  // by it and 16 by the quad in T, and last 31 slots that the quad in T and the quad that misses keep one at a
  // time in turn. The first two lie on 64 fills from slot 18 and the third on 64 fills from slot 7. The windows
  // lie in group rows 226, 227, 229, 230, 232 and 233, and the fillers in rows 228 and 234.
  task automatic runs_alone_and_in_turn(inout int fills);
    int codes [$];
    int hits [$];
    int kept [$];
    int none [$];
    logic [191:0] first;
    logic [191:0] pixels;
    string name;

    // FILLS FROM SLOT 18
    // The lone quad keeps every entry but 6 (pixel 1, second row) on slots 18 to 32. The quad of two misses
    // lacks entries 2 and 13, and the second run mixes its slots with those of the quad in T in blocks of two to
    // four.
    codes = {15, 0,  16, 21, 26,  11, 4, 9,  31, 20,  6, 14,  25, 30, 19, 24,  1, 12, 3, 8,  29, 18, 23,  5, 10, 7,
             28, 17, 22, 27};
    lay_runs(228, {18, 37}, '{{0, 7, 14, 5, 12, 3, 10, 1, 8, 15, 13, 4, 11, 2, 9}, codes}, {226, 229});
    fill_slots(18, fills);

    // LONE QUAD
    first = run_quad(0, 226);
    name = "lone miss that keeps slots 18 to 32";
    fills++;
    fetched_once(first, {"a ", name}, fills);
    still_resident(first, $sformatf("slots 18 to 33 after a %s", name));
    victim_position(33, none, name, fills);

    // SECOND PICK
    // The first pick takes slot 36, and the second must pass slots 37 to 2 and take slot 3.
    first = run_quad(0, 229);
    pixels = run_quad(1, 229);
    for (int i = 0; i < 30; i++) begin
      kept.push_back((37 + i) % 64);
    end
    name = "miss of two groups on slots 36 and 3 that keeps 14 of slots 37 to 2 with the quad in T on the other 16 behind it";
    fills += 2;
    miss_pair(first, pixels, 178, name, 2, fills);
    victims_read_back({36, 3}, {0, 7}, {230, 229}, kept, name, fills);

    // IN TURN
    // The pointer stands on slot 7. The quad in T keeps the odd slots from 7 to 37 and the quad that misses the
    // even ones between them, with every entry but 9 (pixel 2, second column). The victim must be slot 38.
    hits = {0, 7, 14, 5, 12, 3, 10, 1, 8, 15, 6, 13, 4, 11, 2};
    codes.delete();
    for (int i = 0; i < 16; i++) begin
      codes.push_back(16 + (3 * i) % 16);
      if (i < 15) begin
        codes.push_back(hits[i]);
      end
    end
    lay_runs(234, {7}, '{codes}, {232});
    fill_slots(7, fills);
    first = run_quad(0, 232);
    pixels = run_quad(1, 232);
    name = "miss that keeps the even slots from 8 to 36 with the quad in T on the odd slots from 7 to 37 behind it";
    fills++;
    miss_pair(first, pixels, 179, name, 1, fills);
    still_resident(pixels, $sformatf("slots kept by the quad in T after a %s", name));
    still_resident(first, $sformatf("slots kept by the quad that missed after a %s", name));
    victim_position(38, none, name, fills);
  endtask

  // many more groups than slots, entered by back-to-back quads
  task automatic run_evict();
    int gx;
    int gy;
    region_t recent;
    logic [191:0] pixels;
    int unsigned requests_before;
    int column [64];
    int row [64];
    string name;
    logic [3:0] reach [4];
    int target;
    int count;
    int protect [3][2];
    int entry [5][4];
    int reaching [$];
    int entries [$];
    logic [191:0] first;
    int near;
    int slots [$];
    int fills;
    int fresh;
    int run_x [5][4];
    int run_y [5][4];
    int run_shared [5];
    int run_quad [7];
    int run_first [7];
    int run_entries [7][$];
    int victims [$];
    int slot;
    int code;
    logic [3:0] used;

    l1.latency_low = 3;
    l1.latency_high = 25;
    l1.pause_percent = 10;
    force_ready = 1;
    add_surface(7, 2048, 2048, 0, 0);
    add_surface(8, 1024, 1024, 0, 0);
    add_surface(9, 512, 2048, 0, 0);

    // Groups G0 to G63 fill the 64 slots one at a time, so that the round-robin victim comes back to G0. Pass k
    // then hits G(2k) and misses its right-hand neighbour, with the victim pointer on the slot that the pass hits.
    for (int i = 0; i < 64; i++) begin
      send_quad(txd_bench::quad_grid(9, 16 * (i % 16) + 2, 8 * (128 + i / 16) + 2, 1), 43);
      txd_wait::drained(20000);
    end

    // the 64 groups are all resident, so each is a hit
    txd_wait::quiet(4);
    requests_before = group_requests;
    for (int i = 0; i < 64; i++) begin
      send_quad(txd_bench::quad_grid(9, 16 * (i % 16) + 3, 8 * (128 + i / 16) + 3, 1), 43);
    end
    txd_wait::quiet(4);
    if (group_requests != requests_before) begin
      fail($sformatf("%0d groups fetched again while all 64 were resident", group_requests - requests_before));
    end

    for (int k = 0; k < 32; k++) begin
      gx = 2 * ((2 * k) % 16);
      gy = 128 + (2 * k) / 16;
      for (int p = 0; p < 4; p++) begin
        pixels[48 * p +: 48] = pixel(9, 8 * gx + 7, 8 * gy + 1 + p, random_range(16, 240), $urandom);
      end
      send_quad(pixels, 43);
      txd_wait::drained(20000);
    end

    // Each pass skipped its hit slot and took the next, so the victim pointer is back on slot 0, and slot 2j still
    // holds G(2j). A miss followed at once by a quad in which pixel j % 4 alone hits G(2j) keeps that hit in T for the
    // whole miss, so the victim must be slot 2j + 1. Taking G(2j) instead would only show as a second fill of it, so
    // FILL_COUNT is checked exactly. From j = 8 the pixel reaches G(2j) through its window's second row, with its
    // first row on G(2j - 16). The other pixels read G62, far from the pointer.
    txd_wait::quiet(4);
    read_exact(8'h49, 32'd96, "FILL_COUNT after 64 fills and 32 passes");
    for (int j = 0; j < 12; j++) begin
      requests_before = group_requests;
      gx = 2 * ((2 * j) % 16);
      gy = 128 + (2 * j) / 16;
      for (int p = 0; p < 4; p++) begin
        if (p != j % 4) begin
          pixels[48 * p +: 48] = pixel(9, 8 * 28 + 2 + p, 8 * 131 + 2, $urandom, $urandom);
        end else if (j < 8) begin
          pixels[48 * p +: 48] = pixel(9, 8 * gx + 3, 8 * gy + 3, $urandom, $urandom);
        end else begin
          pixels[48 * p +: 48] = pixel(9, 8 * gx + 3, 8 * gy - 1, $urandom, $urandom);
        end
      end
      send_quad(txd_bench::quad_grid(9, 8 * (40 + j) + 2, 8 * 140 + 2, 1), 90 + j);
      send_quad(pixels, 90 + j);
      txd_wait::drained(20000);
      check_accepts(90 + j, $sformatf("miss with a hit on slot %0d behind it", 2 * j));
      txd_wait::quiet(4);
      if (group_requests - requests_before != 1) begin
        fail($sformatf("%0d groups fetched for a miss with a hit on slot %0d behind it, not 1",
                       group_requests - requests_before, 2 * j));
      end
      read_exact(8'h49, 32'(97 + j), $sformatf("FILL_COUNT after a miss with a hit on slot %0d behind it", 2 * j));
    end

    // The pointer stands on slot 24. Groups k = 0 to 63 are filled in turn into slot (24 + k) % 64, so that the
    // pointer comes back to group 0. Group 2t (t below 8) is the target of pair t and the slot after it is that pair's
    // victim. Groups 16 to 31 are the targets' left, upper and upper-left neighbours, and group 32 is read by the
    // other pixels. Groups 33 to 62 lie in group rows 176 and 177 for the last pairs of the run: targets 33, 35, 37,
    // 39 and 41 at columns 1 to 9, each with its three left and upper neighbours among groups 46 to 60, the two
    // targets 43 and 44 side by side with group 61 above the second, and group 62, which the other pixels read. The
    // rest are fillers in group row 170.
    for (int k = 0; k < 64; k++) begin
      column[k] = k;
      row[k] = 170;
    end
    for (int t = 0; t < 8; t++) begin
      column[2 * t] = 4 * (t % 4) + 1;
      row[2 * t] = t < 4 ? 160 : 163;
    end
    for (int t = 0; t < 4; t++) begin
      column[16 + t] = 4 * t;
      row[16 + t] = 160;
      column[20 + 3 * t] = 4 * t;
      row[20 + 3 * t] = 162;
      column[21 + 3 * t] = 4 * t + 1;
      row[21 + 3 * t] = 162;
      column[22 + 3 * t] = 4 * t;
      row[22 + 3 * t] = 163;
    end
    column[32] = 30;
    row[32] = 165;
    for (int b = 0; b < 5; b++) begin
      column[33 + 2 * b] = 2 * b + 1;
      row[33 + 2 * b] = 177;
      column[46 + 3 * b] = 2 * b;
      row[46 + 3 * b] = 176;
      column[47 + 3 * b] = 2 * b + 1;
      row[47 + 3 * b] = 176;
      column[48 + 3 * b] = 2 * b;
      row[48 + 3 * b] = 177;
    end
    column[43] = 11;
    row[43] = 177;
    column[44] = 12;
    row[44] = 177;
    column[61] = 12;
    row[61] = 176;
    column[62] = 30;
    row[62] = 177;
    for (int k = 0; k < 64; k++) begin
      send_quad(txd_bench::quad_grid(9, 8 * column[k] + 2, 8 * row[k] + 2, 1), 43);
    end
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    read_exact(8'h49, 32'd172, "FILL_COUNT after 64 fills from slot 24");

    // Pair t is a miss followed at once by a quad in which pixel t % 4 alone reaches target 2t, on the pointer's
    // slot. Below t = 4 the pixel's x0 lies in the group to the left, so the target is entry 1 of its window. From
    // t = 4 both x0 and y0 lie one group back, so the target is entry 3 and entries 0 to 2 are resident too. The
    // victim must be the slot after the target, and each pair must fetch exactly one group.
    for (int t = 0; t < 8; t++) begin
      requests_before = group_requests;
      for (int p = 0; p < 4; p++) begin
        if (p != t % 4) begin
          pixels[48 * p +: 48] = pixel(9, 8 * column[32] + 2 + p, 8 * row[32] + 2, $urandom, $urandom);
        end else if (t < 4) begin
          pixels[48 * p +: 48] = pixel(9, 8 * column[2 * t] - 1, 8 * row[2 * t] + 3, $urandom, $urandom);
        end else begin
          pixels[48 * p +: 48] = pixel(9, 8 * column[2 * t] - 1, 8 * row[2 * t] - 1, $urandom, $urandom);
        end
      end
      send_quad(txd_bench::quad_grid(9, 8 * (40 + t) + 2, 8 * 200 + 2, 1), 110 + t);
      send_quad(pixels, 110 + t);
      txd_wait::drained(20000);
      name = $sformatf("miss with pixel %0d on slot %0d through entry %0d behind it", t % 4, 24 + 2 * t,
                       t < 4 ? 1 : 3);
      check_accepts(110 + t, name);
      txd_wait::quiet(4);
      if (group_requests - requests_before != 1) begin
        fail($sformatf("%0d groups fetched for a %s, not 1", group_requests - requests_before, name));
      end
      read_exact(8'h49, 32'(173 + t), $sformatf("FILL_COUNT after a %s", name));
    end

    // The pointer stands on slot 40, and slots 40 to 56 still hold groups 16 to 32. In pair n the two to four pixels
    // set in reach[n] all reach group 16 + 2n on the pointer's slot, so the victim test must combine the hits of
    // several pixels. Pair 3 reaches it through entry 2, with the window's first row on group 20. The other pixels
    // read group 32, and the misses are new groups in group row 200 from column 48.
    reach[0] = 4'b0011;
    reach[1] = 4'b1110;
    reach[2] = 4'b1111;
    reach[3] = 4'b1001;
    for (int n = 0; n < 4; n++) begin
      requests_before = group_requests;
      target = 16 + 2 * n;
      for (int p = 0; p < 4; p++) begin
        if (!reach[n][p]) begin
          pixels[48 * p +: 48] = pixel(9, 8 * column[32] + 2 + p, 8 * row[32] + 2, $urandom, $urandom);
        end else if (n < 3) begin
          pixels[48 * p +: 48] = pixel(9, 8 * column[target] + 1 + p, 8 * row[target] + 2 + p, $urandom, $urandom);
        end else begin
          pixels[48 * p +: 48] = pixel(9, 8 * column[target] + 1 + p, 8 * row[target] - 1, $urandom, $urandom);
        end
      end
      send_quad(txd_bench::quad_grid(9, 8 * (48 + n) + 2, 8 * 200 + 2, 1), 120 + n);
      send_quad(pixels, 120 + n);
      txd_wait::drained(20000);

      name = "miss with pixels";
      count = 0;
      for (int p = 0; p < 4; p++) begin
        if (reach[n][p]) begin
          count++;
          name = {name, count == 1 ? " " : count == $countones(reach[n]) ? " and " : ", ", $sformatf("%0d", p)};
        end
      end
      name = {name, $sformatf(" on slot %0d through entry %0d behind it", 24 + target, n < 3 ? 0 : 2)};
      check_accepts(120 + n, name);
      txd_wait::quiet(4);
      if (group_requests - requests_before != 1) begin
        fail($sformatf("%0d groups fetched for a %s, not 1", group_requests - requests_before, name));
      end
      read_exact(8'h49, 32'(181 + n), $sformatf("FILL_COUNT after a %s", name));
    end

    // The pointer stands on slot 48, where groups 24 to 31 still lie on slots 48 to 55. In pair m the quad in T hits
    // the pointer's slot 48 + 3m and the slot after it, each through entry 0 of one pixel, so the victim must be the
    // second slot after the pointer. Both groups must still be hits afterwards. The other pixels read group 62 on
    // slot 22, and the misses continue along group row 200 from column 52.
    protect[0] = '{0, 3};
    protect[1] = '{1, 2};
    protect[2] = '{3, 0};
    for (int m = 0; m < 3; m++) begin
      target = 24 + 3 * m;
      for (int p = 0; p < 4; p++) begin
        pixels[48 * p +: 48] = pixel(9, 8 * column[62] + 2 + p, 8 * row[62] + 2, $urandom, $urandom);
      end
      for (int h = 0; h < 2; h++) begin
        pixels[48 * protect[m][h] +: 48] = pixel(9, 8 * column[target + h] + 2 + h, 8 * row[target + h] + 3,
                                                  $urandom, $urandom);
      end
      name = $sformatf("miss with pixel %0d on slot %0d and pixel %0d on slot %0d behind it", protect[m][0],
                       24 + target, protect[m][1], 25 + target);
      victim_pair(pixels, 52 + m, 130 + m, name, 185 + m);
      for (int p = 0; p < 4; p++) begin
        pixels[48 * p +: 48] = pixel(9, 8 * column[target + p / 2] + 2 + p % 2, 8 * row[target + p / 2] + 2,
                                     $urandom, $urandom);
      end
      still_resident(pixels, $sformatf("groups on slots %0d and %0d after a %s", 24 + target, 25 + target, name));
    end

    // The pointer stands on slot 57. In pair b the pixels set in entry[b] reach target 33 + 2b, on the pointer's slot,
    // through the window entries given there: two pixels through entry 1, four through entry 3, then pixels through
    // entries 0 and 3, 1 and 2, and 0 to 3 together. The victim must be the slot after the target.
    entry[0] = '{-1, 1, 1, -1};
    entry[1] = '{3, 3, 3, 3};
    entry[2] = '{0, -1, 3, -1};
    entry[3] = '{-1, 1, -1, 2};
    entry[4] = '{0, 1, 2, 3};
    for (int b = 0; b < 5; b++) begin
      target = 33 + 2 * b;
      reaching.delete();
      entries.delete();
      for (int p = 0; p < 4; p++) begin
        if (entry[b][p] < 0) begin
          pixels[48 * p +: 48] = pixel(9, 8 * column[62] + 2 + p, 8 * row[62] + 2, $urandom, $urandom);
        end else begin
          pixels[48 * p +: 48] = pixel(9, entry[b][p] % 2 == 1 ? 8 * column[target] - 1 : 8 * column[target] + 1 + p,
                                       entry[b][p] / 2 == 1 ? 8 * row[target] - 1 : 8 * row[target] + 2 + p,
                                       $urandom, $urandom);
          reaching.push_back(p);
          entries.push_back(entry[b][p]);
        end
      end
      name = $sformatf("miss with pixels%s on slot %0d through %s behind it", number_list(reaching),
                       (24 + target) % 64, b < 2 ? $sformatf("entry %0d", entries[0])
                                                 : {"entries", number_list(entries)});
      victim_pair(pixels, 55 + b, 135 + b, name, 188 + b);
    end

    // The pointer stands on slot 3, on target 43, and target 44 lies on slot 4. Pixel 0 reaches both through entries
    // 0 and 1, and pixel 3 reaches target 44 through entry 2 from group 61 above it. Both targets and group 46 on
    // slot 6 must still be hits afterwards. Filler 45 on slot 5 must be the victim, so reading it again fetches it
    // into slot 6, where the pointer then stands, and group 46 must be fetched in turn.
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = pixel(9, 8 * column[62] + 2 + p, 8 * row[62] + 2, $urandom, $urandom);
    end
    pixels[0 +: 48] = pixel(9, 8 * column[43] + 7, 8 * row[43] + 2, $urandom, $urandom);
    pixels[144 +: 48] = pixel(9, 8 * column[44] + 3, 8 * row[44] - 1, $urandom, $urandom);
    name = "miss with pixel 0 on slots 3 and 4 through entries 0 and 1 and pixel 3 on slot 4 through entry 2 behind it";
    victim_pair(pixels, 60, 140, name, 193);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = pixel(9, 8 * column[43 + p / 2] + 2 + p % 2, 8 * row[43 + p / 2] + 2, $urandom,
                                   $urandom);
    end
    still_resident(pixels, $sformatf("groups on slots 3 and 4 after a %s", name));
    still_resident(txd_bench::quad_grid(9, 8 * column[46] + 2, 8 * row[46] + 2, 1),
                   $sformatf("group on slot 6 after a %s", name));
    fetched_once(txd_bench::quad_grid(9, 8 * column[45] + 2, 8 * row[45] + 2, 1), "filler 45 read again", 194);
    fetched_once(txd_bench::quad_grid(9, 8 * column[46] + 2, 8 * row[46] + 2, 1),
                 "group 46 read after filler 45 took slot 6", 195);

    // The pointer stands on slot 8. Groups k = 0 to 63 are filled in turn into slot (8 + k) % 64, so that the
    // pointer comes back to group 0. Groups 0 to 21 lie on the slots that the next pairs test, and hold their
    // targets and their victims. Group 42 is read by the other pixels, and the rest of groups 22 to 48 lie in the
    // windows of the pixels that reach the targets or group 42, far from the pointer. The others are fillers in
    // group row 185. The misses are new groups in group row 202.
    for (int k = 0; k < 64; k++) begin
      column[k] = k;
      row[k] = 185;
    end
    column[0] = 2;   row[0] = 180;
    column[2] = 4;   row[2] = 182;
    column[4] = 8;   row[4] = 181;
    column[6] = 11;  row[6] = 181;
    column[7] = 12;  row[7] = 181;
    column[9] = 14;  row[9] = 181;
    column[10] = 15; row[10] = 181;
    column[11] = 16; row[11] = 181;
    column[13] = 19; row[13] = 181;
    column[14] = 21; row[14] = 181;
    column[16] = 27; row[16] = 181;
    column[17] = 24; row[17] = 181;
    column[20] = 30; row[20] = 181;
    column[22] = 0;  row[22] = 180;
    column[23] = 1;  row[23] = 180;
    column[24] = 4;  row[24] = 180;
    column[25] = 4;  row[25] = 181;
    column[26] = 6;  row[26] = 180;
    column[27] = 7;  row[27] = 180;
    column[28] = 8;  row[28] = 180;
    column[29] = 6;  row[29] = 181;
    column[30] = 7;  row[30] = 181;
    column[31] = 10; row[31] = 180;
    column[32] = 11; row[32] = 180;
    column[33] = 12; row[33] = 180;
    column[34] = 10; row[34] = 181;
    column[35] = 14; row[35] = 180;
    column[36] = 15; row[36] = 180;
    column[37] = 18; row[37] = 181;
    column[38] = 23; row[38] = 180;
    column[39] = 24; row[39] = 180;
    column[40] = 23; row[40] = 181;
    column[41] = 26; row[41] = 180;
    column[42] = 30; row[42] = 183;
    column[43] = 20; row[43] = 181;
    column[44] = 27; row[44] = 180;
    column[45] = 26; row[45] = 181;
    column[46] = 29; row[46] = 182;
    column[47] = 30; row[47] = 182;
    column[48] = 29; row[48] = 183;
    for (int k = 0; k < 64; k++) begin
      send_quad(txd_bench::quad_grid(9, 8 * column[k] + 2, 8 * row[k] + 2, 1), 43);
    end
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    read_exact(8'h49, 32'd259, "FILL_COUNT after 64 fills from slot 8");

    // In pair e, for e = 1 to 3, pixels 1 to 3 reach group 2e - 2 on the pointer's slot through entry e, and pixel
    // 0 reaches a neighbour of it on another slot through entry e as well. The slot is kept by pixels that are not
    // the lowest one to hit on the entry. The victim must be the slot after the target.
    for (int e = 1; e < 4; e++) begin
      target = 2 * (e - 1);
      near = e == 1 ? 23 : e == 2 ? 25 : 30;
      pixels[0 +: 48] = through_entry(column[near], row[near], e, 0);
      for (int p = 1; p < 4; p++) begin
        pixels[48 * p +: 48] = through_entry(column[target], row[target], e, p);
      end
      name = $sformatf("miss with pixels 1, 2 and 3 on slot %0d and pixel 0 on slot %0d through entry %0d behind it",
                       8 + target, 8 + near, e);
      miss_pair(txd_bench::quad_grid(9, 8 * (e - 1) + 2, 8 * 202 + 2, 1), pixels, 150 + e, name, 1, 259 + e);
    end

    // On slot 14, pixel 0 reaches group 6 through entry 2 and group 7 on the slot after it through entry 3. Pixel 3
    // reaches group 6 through entry 3, so it is the highest pixel to hit on that entry, and only pixel 0 keeps slot
    // 15. The victim must be slot 16, and both groups must still be hits afterwards.
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(column[42], row[42], 0, p);
    end
    pixels[0 +: 48] = through_entry(column[7], row[7], 3, 0);
    pixels[144 +: 48] = through_entry(column[6], row[6], 3, 0);
    name = "miss with pixel 0 on slots 14 and 15 through entries 2 and 3 and pixel 3 on slot 14 through entry 3 behind it";
    miss_pair(txd_bench::quad_grid(9, 8 * 3 + 2, 8 * 202 + 2, 1), pixels, 154, name, 1, 263);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(column[6 + p / 2], row[6 + p / 2], 0, p % 2);
    end
    still_resident(pixels, $sformatf("groups on slots 14 and 15 after a %s", name));

    // The quad in T keeps slots 17 to 19 in a row: pixel 2 reaches groups 9 and 10 through entries 2 and 3, and
    // pixel 1 reaches groups 10 and 11 through entries 0 and 1. Pixels 0 and 3 read group 42 through entry 3, so
    // they are the lowest and the highest pixels to hit on entries 1 to 3. The victim must be slot 20.
    pixels[0 +: 48] = through_entry(column[42], row[42], 3, 0);
    pixels[144 +: 48] = through_entry(column[42], row[42], 3, 0);
    pixels[48 +: 48] = through_entry(column[11], row[11], 1, 1);
    pixels[96 +: 48] = through_entry(column[10], row[10], 3, 0);
    name = "miss with pixel 2 on slots 17 and 18 and pixel 1 on slots 18 and 19 behind it";
    miss_pair(txd_bench::quad_grid(9, 8 * 4 + 2, 8 * 202 + 2, 1), pixels, 155, name, 1, 264);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(column[9 + p % 3], row[9 + p % 3], 0, p / 3);
    end
    still_resident(pixels, $sformatf("groups on slots 17, 18 and 19 after a %s", name));

    // The quads in S and T keep neighbouring slots through the same pixel and entry. First pixel 3 of the quad
    // that misses reaches group 13 on the pointer's slot 21 through entry 1, and pixel 3 of the quad in T reaches
    // group 14 on slot 22 the same way. Then pixel 0 of the quad in T reaches group 16 on the pointer's slot 24
    // through entry 3, and pixel 0 of the quad that misses reaches group 17 on slot 25 the same way. The victims
    // must be slots 23 and 26, and the kept groups must still be hits afterwards.
    first = txd_bench::quad_grid(9, 8 * 5 + 2, 8 * 202 + 2, 1);
    first[144 +: 48] = through_entry(column[13], row[13], 1, 3);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(column[42], row[42], 0, p);
    end
    pixels[144 +: 48] = through_entry(column[14], row[14], 1, 3);
    name = "miss that keeps slot 21 through pixel 3 and entry 1 with the same on slot 22 behind it";
    miss_pair(first, pixels, 156, name, 1, 265);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(column[13 + p / 2], row[13 + p / 2], 0, p % 2);
    end
    still_resident(pixels, $sformatf("groups on slots 21 and 22 after a %s", name));

    first = txd_bench::quad_grid(9, 8 * 6 + 2, 8 * 202 + 2, 1);
    first[0 +: 48] = through_entry(column[17], row[17], 3, 0);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(column[42], row[42], 0, p);
    end
    pixels[0 +: 48] = through_entry(column[16], row[16], 3, 0);
    name = "miss that keeps slot 25 through pixel 0 and entry 3 with the same on slot 24 behind it";
    miss_pair(first, pixels, 157, name, 1, 266);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(column[16 + p / 2], row[16 + p / 2], 0, p % 2);
    end
    still_resident(pixels, $sformatf("groups on slots 24 and 25 after a %s", name));

    // A quad that misses two groups, one for pixels 0 and 1 and one for pixels 2 and 3, with pixel 1 of the quad in
    // T on group 20, on slot 28. The first fill takes slot 27. The second pick comes in the cycle in which the first
    // fill sets its valid bit, and the next one while T looks up again, and it must still skip slot 28 and take 29.
    first = txd_bench::quad_grid(9, 8 * 7 + 2, 8 * 202 + 2, 1);
    pixels = txd_bench::quad_grid(9, 8 * 8 + 2, 8 * 202 + 2, 1);
    first[96 +: 96] = pixels[96 +: 96];
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(column[42], row[42], 0, p);
    end
    pixels[48 +: 48] = through_entry(column[20], row[20], 0, 1);
    name = "miss of two groups with pixel 1 on slot 28 behind it";
    miss_pair(first, pixels, 158, name, 2, 268);
    still_resident(txd_bench::quad_grid(9, 8 * column[20] + 2, 8 * row[20] + 2, 1),
                   $sformatf("group on slot 28 after a %s", name));

    // Both groups filled and the groups on slots 30 and 31 must be hits too.
    pixels[0 +: 48] = through_entry(7, 202, 0, 0);
    pixels[48 +: 48] = through_entry(8, 202, 0, 1);
    pixels[96 +: 48] = through_entry(column[22], row[22], 0, 2);
    pixels[144 +: 48] = through_entry(column[23], row[23], 0, 3);
    still_resident(pixels, $sformatf("groups filled on slots 27 and 29 and groups on slots 30 and 31 after a %s",
                                     name));

    // The groups evicted from slots 27 and 29 are read again in that order, and each must be fetched once. They
    // take slots 30 and 31, and the fills from slot 30 below put them there again, so those fills find both
    // resident and the pointer comes back to slot 30 all the same.
    fetched_once(txd_bench::quad_grid(9, 8 * column[19] + 2, 8 * row[19] + 2, 1),
                 $sformatf("group evicted from slot 27 read again after a %s", name), 269);
    fetched_once(txd_bench::quad_grid(9, 8 * column[21] + 2, 8 * row[21] + 2, 1),
                 $sformatf("group evicted from slot 29 read again after a %s", name), 270);

    // The pointer stands on slot 30. Groups fill the slots in turn from there, so that it comes back to slot 30,
    // and the next pairs each end with victim_position, which pins the pointer down after the pair. Most slots hold
    // fillers in group row 219, and slots 30 and 31 the two groups read again above. Slots 34 to 37 hold the window
    // of one texel (columns 20 and 21, rows 210 and 211).
    // The targets of entry 1 (slots 42, 49, 58 and 1) lie in a row from column 40 of group row 215, each with the
    // one before as its left neighbour, and column 39 on slot 21. The targets of entry 2 (slots 43, 48 and 59) lie
    // in a column from group row 211 of column 50, each with the one before as its upper neighbour, and row 210 on
    // slot 22. The targets of entry 3 (slots 44, 53 and 8) lie in group row 213 from column 30, with row 212 of
    // columns 29 to 32 on slots 13, 14, 16 and 17, and column 29 of row 213 on slot 15. The misses are new groups
    // in group row 204.
    for (int s = 0; s < 64; s++) begin
      block_column[s] = s;
      block_row[s] = 219;
    end
    block_column[30] = column[19];
    block_row[30] = row[19];
    block_column[31] = column[21];
    block_row[31] = row[21];
    for (int i = 0; i < 4; i++) begin
      block_column[34 + i] = 20 + i % 2;
      block_row[34 + i] = 210 + i / 2;
    end
    slots = {21, 42, 49, 58, 1};
    foreach (slots[i]) begin
      block_column[slots[i]] = 39 + i;
      block_row[slots[i]] = 215;
    end
    slots = {22, 43, 48, 59};
    foreach (slots[i]) begin
      block_column[slots[i]] = 50;
      block_row[slots[i]] = 210 + i;
    end
    slots = {13, 14, 16, 17, 15, 44, 53, 8};
    foreach (slots[i]) begin
      block_column[slots[i]] = i < 4 ? 29 + i : 29 + i - 4;
      block_row[slots[i]] = i < 4 ? 212 : 213;
    end
    for (int k = 0; k < 64; k++) begin
      send_quad(txd_bench::quad_grid(9, 8 * block_column[(30 + k) % 64] + 2, 8 * block_row[(30 + k) % 64] + 2, 1),
                43);
    end
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    fills = 332;
    read_exact(8'h49, 32'(fills), "FILL_COUNT after 64 fills from slot 30");
    fresh = 0;

    // A slot test that ignores bit k of the slot number also skips a free slot whose number differs from a kept one
    // in that bit alone. So the pairs read slots that differ from the victim in one bit: pixels 1, 2 and 3 of the
    // quad that misses read slots 15, 27 and 63 here (bits 4, 2 and 5 of victim 31), and the other pixels of the
    // quad in T read slot 23 (bit 3), while its pixel 1 keeps the pointer's slot 30.
    first = txd_bench::quad_grid(9, 8 * fresh + 2, 8 * 204 + 2, 1);
    slots = {15, 27, 63};
    foreach (slots[i]) begin
      first[48 * (i + 1) +: 48] = through_entry(block_column[slots[i]], block_row[slots[i]], 0, i + 1);
    end
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(block_column[23], block_row[23], 0, p);
    end
    pixels[48 +: 48] = through_entry(block_column[30], block_row[30], 0, 1);
    name = "miss that reads slots 15, 27 and 63 with pixel 1 on slot 30 behind it";
    fills++;
    miss_pair(first, pixels, 160, name, 1, fills);
    fresh++;
    victim_position(31, {30, 15, 27, 63, 23}, name, fills);

    // Pixel 2 of the quad in T keeps slots 34 to 37 through its four window entries, and the others read slot 6
    // (bit 5 of victim 38). Pixel 3 of the quad that misses reads slot 46 (bit 3).
    first = txd_bench::quad_grid(9, 8 * fresh + 2, 8 * 204 + 2, 1);
    first[144 +: 48] = through_entry(block_column[46], block_row[46], 0, 3);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(block_column[6], block_row[6], 0, p);
    end
    pixels[96 +: 48] = pixel(9, 8 * 20 + 7, 8 * 210 + 7, $urandom, $urandom);
    name = "miss that reads slot 46 with pixel 2 on slots 34 to 37 through entries 0 to 3 behind it";
    fills++;
    miss_pair(first, pixels, 161, name, 1, fills);
    fresh++;
    victim_position(38, {34, 35, 36, 37, 6, 46}, name, fills);

    // Pixels 3, 0, 2 and 1 of the quad in T keep slots 41 to 44 through entries 0, 1, 2 and 3 in turn.
    pixels[144 +: 48] = through_entry(block_column[41], block_row[41], 0, 0);
    pixels[0 +: 48] = through_entry(block_column[42], block_row[42], 1, 0);
    pixels[96 +: 48] = through_entry(block_column[43], block_row[43], 2, 0);
    pixels[48 +: 48] = through_entry(block_column[44], block_row[44], 3, 0);
    name = "miss with pixels 3, 0, 2 and 1 on slots 41 to 44 through entries 0 to 3 behind it";
    fills++;
    miss_pair(txd_bench::quad_grid(9, 8 * fresh + 2, 8 * 204 + 2, 1), pixels, 162, name, 1, fills);
    fresh++;
    victim_position(45, {41, 42, 43, 44}, name, fills);

    // The quads in S and T keep neighbouring slots through different pixels and entries: pixel 1 of the quad that
    // misses keeps slot 48 through entry 2 and pixel 2 of the quad in T keeps slot 49 through entry 1, then pixel 0
    // of the quad in T keeps slot 53 through entry 3 and pixel 3 of the quad that misses keeps slot 54 through
    // entry 0, then pixel 2 of each keeps slots 58 and 59 through entries 1 and 2. The other pixels of the quad in
    // T read slots 54, 20 and 44, the first and last differing from the victims 50 and 60 in bits 2 and 4.
    first = txd_bench::quad_grid(9, 8 * fresh + 2, 8 * 204 + 2, 1);
    first[48 +: 48] = through_entry(block_column[48], block_row[48], 2, 0);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(block_column[54], block_row[54], 0, p);
    end
    pixels[96 +: 48] = through_entry(block_column[49], block_row[49], 1, 0);
    name = "miss that keeps slot 48 through pixel 1 and entry 2 with pixel 2 on slot 49 through entry 1 behind it";
    fills++;
    miss_pair(first, pixels, 163, name, 1, fills);
    fresh++;
    victim_position(50, {48, 49, 54}, name, fills);

    first = txd_bench::quad_grid(9, 8 * fresh + 2, 8 * 204 + 2, 1);
    first[144 +: 48] = through_entry(block_column[54], block_row[54], 0, 3);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(block_column[20], block_row[20], 0, p);
    end
    pixels[0 +: 48] = through_entry(block_column[53], block_row[53], 3, 0);
    name = "miss that keeps slot 54 through pixel 3 and entry 0 with pixel 0 on slot 53 through entry 3 behind it";
    fills++;
    miss_pair(first, pixels, 164, name, 1, fills);
    fresh++;
    victim_position(55, {53, 54}, name, fills);

    first = txd_bench::quad_grid(9, 8 * fresh + 2, 8 * 204 + 2, 1);
    first[96 +: 48] = through_entry(block_column[58], block_row[58], 1, 0);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(block_column[44], block_row[44], 0, p);
    end
    pixels[96 +: 48] = through_entry(block_column[59], block_row[59], 2, 0);
    name = "miss that keeps slot 58 through pixel 2 and entry 1 with the same pixel on slot 59 through entry 2 behind it";
    fills++;
    miss_pair(first, pixels, 165, name, 1, fills);
    fresh++;
    victim_position(60, {58, 59, 44}, name, fills);

    // A quad that misses three groups (pixel 0, pixel 1, then pixels 2 and 3) with pixel 3 of the quad in T on slot
    // 1 through entry 1, so that the third pick meets the kept slot: the fills take slots 63, 0 and 2. The other
    // pixels of the quad in T read slot 34 (bit 5 of slot 2).
    first = txd_bench::quad_grid(9, 8 * (fresh + 2) + 2, 8 * 204 + 2, 1);
    first[0 +: 48] = through_entry(fresh, 204, 0, 0);
    first[48 +: 48] = through_entry(fresh + 1, 204, 0, 1);
    for (int p = 0; p < 4; p++) begin
      pixels[48 * p +: 48] = through_entry(block_column[34], block_row[34], 0, p);
    end
    pixels[144 +: 48] = through_entry(block_column[1], block_row[1], 1, 0);
    name = "miss of three groups with pixel 3 on slot 1 behind it";
    fills += 3;
    miss_pair(first, pixels, 166, name, 3, fills);
    fresh += 3;
    victim_position(2, {1, 34}, name, fills);

    // A quad that misses four groups, one for each pixel, with pixel 1 of the quad in T on slot 8 through entry 3,
    // so that the fourth pick meets the kept slot: the fills take slots 5, 6, 7 and 9. The other pixels read slot
    // 13, which differs from slots 5 and 9 in bits 3 and 2.
    for (int p = 0; p < 4; p++) begin
      first[48 * p +: 48] = through_entry(fresh + p, 204, 0, p);
      pixels[48 * p +: 48] = through_entry(block_column[13], block_row[13], 0, p);
    end
    pixels[48 +: 48] = through_entry(block_column[8], block_row[8], 3, 0);
    name = "miss of four groups with pixel 1 on slot 8 behind it";
    fills += 4;
    miss_pair(first, pixels, 167, name, 4, fills);
    fresh += 4;
    victim_position(9, {8, 13}, name, fills);

    // The earlier picks of the last two pairs took slots 63 and 0, then 5, 6 and 7. The groups filled by all seven
    // picks must still be hits, and the fillers evicted by the earlier ones must each be fetched once when read
    // again in the order of the picks. They fill slots 12 to 16.
    for (int q = 0; q < 2; q++) begin
      for (int p = 0; p < 4; p++) begin
        pixels[48 * p +: 48] = through_entry(fresh - 7 + (4 * q + p) % 7, 204, 0, p);
      end
      still_resident(pixels, $sformatf("groups filled by the misses of three and four groups, part %0d", q + 1));
    end
    slots = {63, 0, 5, 6, 7};
    foreach (slots[i]) begin
      fills++;
      fetched_once(txd_bench::quad_grid(9, 8 * block_column[slots[i]] + 2, 8 * block_row[slots[i]] + 2, 1),
                   $sformatf("group evicted from slot %0d read again after the misses of three and four groups",
                             slots[i]), fills);
    end

    // The pointer stands on slot 17. Groups fill the slots in turn from there, so that it comes back to slot 17,
    // and five pairs follow in which the quad in T keeps runs of five to nine slots in a row, the first three with
    // one pick and the last two with a miss of three groups whose second and third picks each meet a run. Quad q
    // of T has its pixels at (run_x[q][p], run_y[q][p]), and run r lays the groups of its entries 4p + w on the
    // slots from run_first[r] in the order of run_entries[r]. Entry 16 is the group that pixels 2 and 3 of the
    // quad that misses hit through entry 1, at column run_shared[q] of group row 236, right of the group that they
    // miss. Pixels that no run uses read the filler on slot 16. The misses of the three groups lie in group row
    // 236 and the single misses in group row 237. Groups of the windows lie in group rows 224 and 225, and the
    // fillers on the other slots in group row 239. A pixel at 8c - 1 reaches columns (or rows) c - 1 and c.
    run_x = '{'{8 * 2 - 1, 8 * 16 + 3, 8 * 4 + 3, 8 * 16 + 5},
              '{8 * 16 + 2, 8 * 7 - 1, 8 * 16 + 4, 8 * 10 - 1},
              '{8 * 13 - 1, 8 * 15 + 3, 8 * 17 + 3, 8 * 19 + 3},
              '{8 * 22 - 1, 8 * 25 - 1, 8 * 28 - 1, 8 * 16 + 5},
              '{8 * 31 - 1, 8 * 34 - 1, 8 * 36 + 3, 8 * 39 - 1}};
    run_y = '{'{8 * 225 - 1, 8 * 239 + 2, 8 * 224 + 3, 8 * 239 + 2},
              '{8 * 239 + 2, 8 * 224 + 3, 8 * 239 + 2, 8 * 225 - 1},
              '{8 * 225 - 1, 8 * 225 - 1, 8 * 224 + 4, 8 * 224 + 5},
              '{8 * 225 - 1, 8 * 224 + 3, 8 * 224 + 4, 8 * 239 + 2},
              '{8 * 225 - 1, 8 * 225 - 1, 8 * 224 + 5, 8 * 224 + 4}};
    run_shared = '{0, 0, 0, 4, 10};
    run_quad = '{0, 1, 2, 3, 3, 4, 4};
    run_first = '{17, 25, 34, 46, 51, 62, 8};
    run_entries[0] = {2, 8, 1, 3, 0};
    run_entries[1] = {13, 5, 14, 12, 4, 15};
    run_entries[2] = {8, 3, 6, 0, 12, 2, 4, 1};
    run_entries[3] = {2, 0, 3, 1};
    run_entries[4] = {5, 16, 8, 4, 9};
    run_entries[5] = {7, 0, 8, 3, 4, 6, 1, 5, 2};
    run_entries[6] = {13, 16, 12};
    for (int s = 0; s < 64; s++) begin
      block_column[s] = s;
      block_row[s] = 239;
    end
    for (int r = 0; r < 7; r++) begin
      for (int i = 0; i < run_entries[r].size(); i++) begin
        slot = (run_first[r] + i) % 64;
        code = run_entries[r][i];
        if (code == 16) begin
          block_column[slot] = run_shared[run_quad[r]];
          block_row[slot] = 236;
        end else begin
          block_column[slot] = (run_x[run_quad[r]][code / 4] + code % 2) / 8;
          block_row[slot] = (run_y[run_quad[r]][code / 4] + code % 4 / 2) / 8;
        end
      end
    end
    for (int k = 0; k < 64; k++) begin
      send_quad(txd_bench::quad_grid(9, 8 * block_column[(17 + k) % 64] + 2, 8 * block_row[(17 + k) % 64] + 2, 1),
                43);
    end
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    fills += 64;
    read_exact(8'h49, 32'(fills), "FILL_COUNT after 64 fills from slot 17");

    // one pick over a run of five, six and eight slots
    for (int q = 0; q < 3; q++) begin
      for (int p = 0; p < 4; p++) begin
        pixels[48 * p +: 48] = pixel(9, run_x[q][p], run_y[q][p], $urandom, $urandom);
      end
      used = '0;
      slots.delete();
      for (int i = 0; i < run_entries[q].size(); i++) begin
        slots.push_back(run_first[q] + i);
        used[run_entries[q][i] / 4] = 1'b1;
      end
      reaching.delete();
      for (int p = 0; p < 4; p++) begin
        if (used[p]) begin
          reaching.push_back(p);
        end
      end
      if (used != 4'b1111) begin
        slots.push_back(16);
      end
      target = run_first[q] + run_entries[q].size();
      name = $sformatf("miss with pixels%s on slots %0d to %0d behind it", number_list(reaching), run_first[q],
                       target - 1);
      fills++;
      miss_pair(txd_bench::quad_grid(9, 8 * q + 2, 8 * 237 + 2, 1), pixels, 170 + q, name, 1, fills);
      victim_position(target, slots, name, fills);
    end

    // A miss of three groups, one for pixel 0, one for pixel 1 and one for pixels 2 and 3, which also hit a group
    // of the second run through entry 1. The first pick takes the pointer's slot, and the second and third must
    // each pass a run: four slots and five, then nine slots across the wrap from slot 63 to 0 and three.
    for (int q = 3; q < 5; q++) begin
      first[0 +: 48] = through_entry(run_shared[q] - 4, 236, 0, 0);
      first[48 +: 48] = through_entry(run_shared[q] - 3, 236, 0, 1);
      for (int p = 2; p < 4; p++) begin
        first[48 * p +: 48] = through_entry(run_shared[q], 236, 1, p);
      end
      for (int p = 0; p < 4; p++) begin
        pixels[48 * p +: 48] = pixel(9, run_x[q][p], run_y[q][p], $urandom, $urandom);
      end
      slots.delete();
      for (int r = 2 * q - 3; r < 2 * q - 1; r++) begin
        for (int i = 0; i < run_entries[r].size(); i++) begin
          slots.push_back((run_first[r] + i) % 64);
        end
      end
      if (q == 3) begin
        slots.push_back(16);
      end
      victims = {(run_first[2 * q - 3] + 63) % 64, (run_first[2 * q - 2] + 63) % 64,
                 (run_first[2 * q - 2] + run_entries[2 * q - 2].size()) % 64};
      name = {$sformatf("miss of three groups on slots%s that keeps slot %0d", number_list(victims),
                        (run_first[2 * q - 2] + 1) % 64),
              $sformatf(" with the quad in T on slots %0d to %0d and %0d to %0d behind it", run_first[2 * q - 3],
                        (run_first[2 * q - 3] + run_entries[2 * q - 3].size() - 1) % 64, run_first[2 * q - 2],
                        (run_first[2 * q - 2] + run_entries[2 * q - 2].size() - 1) % 64)};
      fills += 3;
      miss_pair(first, pixels, 170 + q, name, 3, fills);
      victims_read_back(victims, {run_shared[q] - 4, run_shared[q] - 3, run_shared[q] - 1}, {236, 236, 236}, slots,
                        name, fills);
    end

    long_runs(fills);
    runs_alone_and_in_turn(fills);

    // quads at group corners over 100 groups, so that most hit some groups and miss others
    for (int q = 0; q < 150; q++) begin
      for (int p = 0; p < 4; p++) begin
        pixels[48 * p +: 48] = pixel(9, 8 * random_range(21, 30) + 7 - random_below(2), 8 * random_range(21, 30) + 7
                                     - random_below(2), $urandom, $urandom);
      end
      send_quad(pixels, 44);
    end
    txd_wait::drained(200000);

    // back-to-back quads entering the same new groups, the first missing four groups in one pass
    for (int q = 0; q < 50; q++) begin
      gx = random_range(1, 250);
      gy = random_range(1, 250);
      send_quad(txd_bench::quad_grid(7, 8 * gx + 6, 8 * gy + 6, 1), 41);
      send_quad(txd_bench::quad_grid(7, 8 * gx + 7, 8 * gy + 5, 1), 41);
      send_quad(txd_bench::quad_grid(7, 8 * gx + 2, 8 * gy + 2, 1), 41);
      if (chance(30)) begin
        txd_wait::drained(20000);
      end
    end
    txd_wait::drained(200000);

    // hits on groups just filled between misses, so victims pass slots that waiting quads hold
    recent = txd_bench::group_region(8, 10, 10, 2, 2);
    for (int q = 0; q < 100; q++) begin
      if (q % 20 == 0) begin
        recent = txd_bench::group_region(8, random_range(0, 120), random_range(0, 120), 2, 2);
      end
      send_quad(txd_bench::quad_clean(recent), 42);
      send_quad(txd_bench::quad_grid(8, random_range(0, 1020), random_range(0, 1020), 1), 42);
    end
    txd_wait::drained(200000);

    check_counters();
    l1.pause_percent = 0;
    l1.latency_low = 2;
    l1.latency_high = 8;
    probe(recent);
  endtask

  task automatic run_backpressure();
    region_t regions [$];
    add_surface(1, 512, 512, 0, 0);
    add_surface(2, 256, 1024, 0, 0);
    regions.push_back(txd_bench::group_region(1, 4, 4, 4, 3));
    regions.push_back(txd_bench::group_region(2, 8, 30, 3, 4));
    probe(regions[0]);

    quads.ready_percent = 60;
    quads.stall_percent = 2;
    quads.gap_percent = 20;
    l1.ready_percent = 50;
    l1.stall_percent = 3;
    l1.latency_low = 2;
    l1.latency_high = 20;
    l1.pause_percent = 10;
    for (int q = 0; q < 1200; q++) begin
      send_quad(txd_bench::quad_any(regions), 0);
    end
    txd_wait::drained(200000);
    check_counters();

    quads.ready_percent = 100;
    quads.stall_percent = 0;
    quads.gap_percent = 0;
    l1.ready_percent = 100;
    l1.stall_percent = 0;
    l1.pause_percent = 0;
    probe(regions[1]);
  endtask

  task automatic run_core_reset();
    region_t regions [$];
    int unsigned returned_before;
    logic [31:0] value;
    logic [1:0] status;
    logic [47:0] reply;
    longint answer_edge;

    l1.latency_low = 5;
    l1.latency_high = 30;
    add_surface(1, 512, 512, 0, 0);
    add_surface(2, 256, 256, 0, 0);
    regions.push_back(txd_bench::group_region(1, 4, 4, 4, 3));
    regions.push_back(txd_bench::group_region(2, 8, 12, 3, 4));
    probe(regions[0]);
    accesses_at_reset_start(CORE_PIN);
    set_surface(1, 1, 512, 512);
    set_surface(2, 2, 256, 256);

    for (int r = 0; r < 4; r++) begin
      // random descriptors for the surfaces that no quad uses, for the reset to clear
      for (int s = 0; s < 16; s++) begin
        if (s != 1 && s != 2) begin
          for (int k = 0; k < 3; k++) begin
            ring.write_register(8'(4 * s + k), $urandom);
          end
        end
      end
      returned_before = quads_returned;
      for (int q = 0; q < 200; q++) begin
        send_quad(txd_bench::quad_any(regions), 0);
      end
      while (quads_returned < returned_before + 40) begin
        @(posedge clk);
      end
      case (r)
        0: txd_wait::fill_open(20000);
        1: begin
          // a descriptor write open in the ring when the reset comes
          fork
            ring.write_register(8'h0C, 32'h0010_0020);
          join_none
          while (ring.state != ring.OPEN) begin
            @(posedge ring_clk);
          end
        end
        2: begin
          quads.hold_ready_low = 1;
          while (board_size < 10) begin
            @(posedge clk);
          end
        end
        default: begin
          txd_wait::fill_open(20000);
          repeat (random_below(20)) @(posedge clk);
        end
      endcase

      fork
        core_reset_pulse(real'(random_range(48, 64)));
        begin
          // once the reset surely acts, the source holds one quad for the first ready cycle
          @(negedge rst_n);
          @(posedge clk);
          source_queue.delete();
          source_tags.delete();
          while (core_act_due) begin
            @(clk_edge);
          end
          send_quad(txd_bench::quad_grid(9, random_below(64), random_below(64), 1), 0);
        end
        begin
          // frames past the node and to it, then one a cycle to it until one is taken
          ring.background_percent = 50;
          repeat (2) @(posedge ring_clk);
          ring.exchange(2'd1, 8'h05, $urandom, 4'd1, reply);
          ring.first_taken(2'd0, 8'h04, $urandom, answer_edge);
          ring.background_percent = 0;
        end
      join
      quads.hold_ready_low = 0;
      ring.poll_to_end(status, value);
      while (!quads.ready_seen) begin
        @(posedge clk);
      end
      $display("core reset %0d: first quad taken %0d cycles and first ring frame taken %0d ring cycles after rst_n rose",
               r, quads.first_ready_samples, answer_edge - core_reset_rise_edge - 1);
      if (!quads.first_ready_taken) begin
        fail("bench: no quad was offered in the first ready cycle after the reset");
      end

      // the descriptors again, with no quad in flight, since a half-written surface is no surface; quads may have
      // read these surfaces at base 0 since the reset
      txd_wait::drained(200000);
      for (int a = 0; a < 64; a++) begin
        ring.read_register(8'(a), value);
      end
      for (int c = 0; c < 4; c++) begin
        ring.read_register(8'(8'h48 + c), value);
      end
      set_surface(1, 1, 512, 512);
      set_surface(2, 2, 256, 256);
      ring.write_register(8'h40, 32'h1);
      for (int q = 0; q < 60; q++) begin
        send_quad(txd_bench::quad_any(regions), 0);
      end
      txd_wait::drained(200000);
    end

    core_reset_beats_owed(regions, 0);
    core_reset_beats_owed(regions, 1);
    core_reset_requests(regions);

    // in the test modes each reset pin acts past its synchronizers, so the node refuses at once
    test_mode = 1'b1;
    fork
      core_reset_pulse(64.0);
      begin
        @(negedge rst_n);
        repeat (56) @(posedge clk);
        test_mode = 1'b0;
      end
      begin
        @(negedge rst_n);
        repeat (6) @(posedge ring_clk);
        ring.exchange(2'd0, 8'h04, $urandom, 4'd0, reply);
        ring.exchange(2'd1, 8'h08, $urandom, 4'd0, reply);
      end
    join
    txd_wait::drained(200000);
    repeat (8) @(posedge ring_clk);
    test_mode = 1'b1;
    fork
      ring_reset_pulse(16);
      begin
        @(negedge ring_rst_n);
        repeat (14) @(posedge ring_clk);
        test_mode = 1'b0;
      end
      begin
        @(negedge ring_rst_n);
        repeat (5) @(posedge ring_clk);
        ring.exchange(2'd0, 8'h04, $urandom, 4'd0, reply);
        ring.exchange(2'd1, 8'h08, $urandom, 4'd0, reply);
      end
    join
    repeat (12) @(posedge ring_clk);
    set_surface(1, 1, 512, 512);
    set_surface(2, 2, 256, 256);
    check_counters();
    probe(regions[1]);
  endtask

  // rst_n while the L1 holds unused credits and owes beats of a group read, none of them returned yet (partial = 0)
  // or some (partial = 1). The L1 drops its requests and credits with rst_n, so the block must grant exactly four
  // credits afterwards, and the quad that was dropped must come out bit-exact when it is sent again.
  task automatic core_reset_beats_owed(region_t regions [$], bit partial);
    logic [191:0] pixels;
    logic [31:0] value;
    bit ready;
    int tries;
    int errors_before;

    errors_before = errors;
    l1.latency_low = partial ? 4 : 40;
    l1.latency_high = partial ? 30 : 60;
    force_ready = 1;
    ready = 0;
    for (tries = 0; tries < 20 && !ready; tries++) begin
      txd_wait::quiet(20);
      ring.write_register(8'h40, 32'h1);
      pixels = txd_bench::quad_grid(1 + random_below(2), random_range(0, 250), random_range(0, 250), 1);
      send_quad(pixels, 0);
      for (int waited = 0; waited < 400 && !ready; waited++) begin
        @(clk_edge);
        foreach (l1.queue[i]) begin
          if (legal_beats.exists(l1.queue[i].request) && legal_beats[l1.queue[i].request] > 1 && l1.credits > 0
              && l1.group_partial == partial) begin
            ready = 1;
          end
        end
      end
    end
    if (!ready) begin
      fail($sformatf("bench: no group read owed by the L1 with credits held (partial %0d)", partial));
    end

    // The L1 returns nothing more until the reset. Its model and this task wake on the same edge in either order, so
    // without the hold the last owed beat can be returned before the reset acts, and the case is lost.
    l1.pause_percent = 100;
    fork
      core_reset_pulse(core_reset_shortest + (partial ? 2.0 * random_real() : 0.0));
      begin
        @(posedge clk);
        source_queue.delete();
        source_tags.delete();
      end
    join
    l1.pause_percent = 0;
    if (l1.credits_at_reset == 0 || l1.group_beats_at_reset == 0 || l1.partial_at_reset != partial) begin
      fail($sformatf("bench: at rst_n the L1 held %0d credits and owed %0d group beats, partly returned %0d",
                     l1.credits_at_reset, l1.group_beats_at_reset, l1.partial_at_reset));
    end

    // exactly four credits, with nothing requested since the reset
    repeat (64) @(posedge clk);
    if (l1.credit_pulses != 4 || l1.credits != 4 || group_requests + header_requests != 0) begin
      fail($sformatf("core reset with beats owed: %0d credit pulses, %0d held, %0d requests after the reset",
                     l1.credit_pulses, l1.credits, group_requests + header_requests));
    end
    $display("core reset with %0d credits held and %0d group beats owed (partly returned %0d): %0d credits after it",
             l1.credits_at_reset, l1.group_beats_at_reset, l1.partial_at_reset, l1.credit_pulses);

    set_surface(1, 1, 512, 512);
    set_surface(2, 2, 256, 256);
    for (int c = 0; c < 4; c++) begin
      ring.read_register(8'(8'h48 + c), value);
    end
    send_quad(pixels, 0);
    for (int q = 0; q < 100; q++) begin
      send_quad(txd_bench::quad_any(regions), 0);
    end
    txd_wait::drained(200000);
    $display("core reset with beats owed (partly returned %0d): %0d mismatches", partial, errors - errors_before);
    l1.latency_low = 5;
    l1.latency_high = 30;
  endtask

  // rst_n of the shortest width while the block makes L1 requests. Quad A misses a group of surface 1 and quad B
  // behind it a group of surface 2, so B's header line is asked for once A's fill ends. The fall is swept one cycle
  // at a time from A's first request to past B's, so that requests are taken and credits pulsed just before the
  // fall and between the fall and the act. The L1 model drops them with the pin and fails on any beat or credit
  // from before the act. Afterwards the block must grant exactly four credits and ask for nothing, and A, B and
  // later traffic must be bit-exact with every credit back.
  task automatic core_reset_requests(region_t regions [$]);
    localparam int TRIALS = 44;
    logic [191:0] first;
    logic [191:0] second;
    int requests_before;
    int errors_before;
    int owed_trials;
    int dropped_trials;
    int ignored_trials;
    int late_trials;
    int exact_trials;
    real width;
    real dropped_latest;
    realtime fall_time;

    errors_before = errors;
    l1.latency_low = 3;
    l1.latency_high = 3;
    force_ready = 1;
    owed_trials = 0;
    dropped_trials = 0;
    ignored_trials = 0;
    late_trials = 0;
    exact_trials = 0;
    dropped_latest = 0.0;

    for (int trial = 0; trial < TRIALS; trial++) begin
      txd_wait::quiet(20);
      ring.write_register(8'h40, 32'h1);
      first = txd_bench::quad_grid(1, 8 * random_below(64) + random_below(6), 8 * random_below(64) + random_below(6),
                                   1);
      second = txd_bench::quad_grid(2, 8 * random_below(32) + random_below(6), 8 * random_below(32) + random_below(6),
                                    1);
      width = trial % 2 == 0 ? core_reset_shortest : core_reset_shortest + 2.0 * random_real();

      // PULSE
      requests_before = group_requests + header_requests;
      l1.requests_dropped = 0;
      l1.credits_ignored = 0;
      send_quad(first, 0);
      send_quad(second, 0);
      while (group_requests + header_requests == requests_before) begin
        @(clk_edge);
      end
      repeat (trial) @(posedge clk);
      fork
        core_reset_pulse(width);
        begin
          @(posedge clk);
          source_queue.delete();
          source_tags.delete();
        end
      join
      fall_time = reset_window[CORE_PIN].fall;

      // CREDITS
      repeat (64) @(posedge clk);
      if (l1.credit_pulses != 4 || l1.credits != 4 || group_requests + header_requests != 0) begin
        fail($sformatf("rst_n of %0.2f ns during L1 requests: %0d credit pulses, %0d held, %0d requests after the reset",
                       width, l1.credit_pulses, l1.credits, group_requests + header_requests));
      end
      if (l1.group_beats_at_reset > 0) owed_trials++;
      if (l1.requests_dropped > 0) dropped_trials++;
      if (l1.credits_ignored > 0) ignored_trials++;
      if (width == core_reset_shortest) exact_trials++;
      if (l1.requests_dropped > 0 && l1.last_dropped_time - fall_time > dropped_latest) begin
        dropped_latest = l1.last_dropped_time - fall_time;
      end
      if (l1.requests_dropped > 0 && l1.last_dropped_time - fall_time > 4.0 * ring_period) late_trials++;
      $display("rst_n of %0.2f ns, %0d cycles after the first request: %0d group beats owed, %0d requests and %0d credits dropped, the last request %0.2f ns after the fall",
               width, trial, l1.group_beats_at_reset, l1.requests_dropped, l1.credits_ignored,
               l1.requests_dropped > 0 ? l1.last_dropped_time - fall_time : 0.0);

      // TRAFFIC
      set_surface(1, 1, 512, 512);
      set_surface(2, 2, 256, 256);
      send_quad(first, 0);
      send_quad(second, 0);
      for (int q = 0; q < 4; q++) begin
        send_quad(txd_bench::quad_any(regions), 0);
      end
      txd_wait::quiet(20);
      if (l1.credits != 4 || beats_outstanding != 0) begin
        fail($sformatf("rst_n of %0.2f ns during L1 requests: the L1 holds %0d credits and owes %0d beats with the block idle",
                       width, l1.credits, beats_outstanding));
      end
    end

    // B's header request must come within a cycle of the earliest act (13 ns), or the sweep missed the case. A
    // request later than 16 ns comes only where the act is late, which depends on the ring phase at the fall.
    $display("rst_n during L1 requests: %0d pulses, %0d of exactly %0.0f ns; group beats owed at %0d falls, requests dropped in %0d (the last %0.2f ns after the fall, later than 16 ns in %0d), credits dropped in %0d",
             TRIALS, exact_trials, core_reset_shortest, owed_trials, dropped_trials, dropped_latest, late_trials,
             ignored_trials);
    if (owed_trials == 0 || dropped_trials == 0 || ignored_trials == 0 || dropped_latest < 12.0) begin
      fail("bench: rst_n during L1 requests met no owed group beats, no dropped credit or no request up to the act");
    end
    $display("rst_n during L1 requests: %0d mismatches", errors - errors_before);
    l1.latency_low = 5;
    l1.latency_high = 30;
  endtask

  // a time at least 50 ps from every edge of either clock, which move at their own periods from their last edges
  function automatic realtime clear_of_edges(realtime t);
    realtime last_clk;
    realtime last_ring;
    real since;
    last_clk = clk_edge_time[(clk_edges - 1) % EDGE_HISTORY];
    last_ring = ring_edge_time[(ring_edges - 1) % EDGE_HISTORY];
    for (int tries = 0; tries < 20; tries++) begin
      since = (t - last_clk) - clk_period * $floor((t - last_clk) / clk_period);
      if (since > 0.05 && since < clk_period - 0.05) begin
        since = (t - last_ring) - ring_period * $floor((t - last_ring) / ring_period);
        if (since > 0.05 && since < ring_period - 0.05) begin
          return t;
        end
      end
      t += 0.1;
    end
    return t;
  endfunction

  // RESET STARTS
  // With the core idle, frames to the node are captured at ring edges first to 4 after a reset pin falls, all reads
  // or all writes of surface 12's SURFACE_BASE_LO, with the fall at four phases against both clocks. Under rst_n,
  // quad_in_ready shows the core side's reset, and no frame may be taken from its fall to the third ring edge after
  // its rise. Under ring_rst_n every write answered taken must read back, and a quad must use it.
  task automatic accesses_at_reset_start(int pin);
    localparam int PHASES = 4;
    string pin_name;
    int original;
    int made;
    int resets;
    int taken_before;
    int writes_taken;
    int refused_from [6];
    int taken_again [6];
    int errors_before;
    int j;
    bit write;
    bit write_taken;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] value;
    logic [1:0] status;
    logic [37:0] base;
    logic [47:0] frames [$];
    logic [47:0] answers [$];
    realtime times [$];
    realtime fall_time;
    realtime rise_time;
    real width;
    realtime ready_fell;
    realtime ready_rose;
    realtime taken_time;
    realtime fell_least;
    realtime fell_most;
    realtime rose_least;
    realtime rose_most;
    longint answer_edge;
    region_t region;
    bit forced;

    pin_name = pin == CORE_PIN ? "rst_n" : "ring_rst_n";
    errors_before = errors;
    forced = force_ready;
    force_ready = 1;
    original = txd_bench::layout_of(txd_bench::committed_descriptors()[12].base,
                                    txd_bench::committed_descriptors()[12].header_pitch);
    if (pin == RING_PIN && original < 0) begin
      fail("bench: surface 12 has no layout to move from");
    end
    region = txd_bench::group_region(12, 0, 0, 4, 4);
    made = 0;
    resets = 0;
    taken_before = 0;
    writes_taken = 0;
    fell_least = NEVER;
    fell_most = 0;
    rose_least = NEVER;
    rose_most = 0;
    for (int k = 0; k < 6; k++) begin
      refused_from[k] = 0;
      taken_again[k] = 0;
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int first = 1; first <= 4; first++) begin
          write = kind == 0;
          txd_wait::quiet(4);
          write_must_land = pin == RING_PIN;

          // FRAMES
          // Only the first frame of a run can be taken, since the node is idle before it. Under ring_rst_n a write
          // there moves surface 12 to a new layout, so that a quad can show that it was performed.
          frames.delete();
          written = '0;
          for (j = first; j <= 4; j++) begin
            data = $urandom;
            if (write && j == first && pin == RING_PIN && original >= 0) begin
              base = layouts[original].base;
              base[31:24] = 8'(1 + made);
              base[23:0] = 24'($urandom);
              void'(txd_bench::add_layout(base, layouts[original].pitch_code, layouts[original].tile_rows,
                                          38'(layouts[original].tile_rows * layouts[original].lines_per_row)
                                          + 38'(random_range(16, 4096)), 0, 0));
              made++;
              data = base[31:0];
            end
            if (j == first) begin
              written = data;
            end
            frames.push_back(ring.make_frame(write ? 2'd1 : 2'd0, 8'h31, data, 2'd0, 4'd0));
          end

          // PULSE
          // The run is pushed after ring edge first - 2, counted from the last edge before the fall.
          @(ring_edge);
          fall_time = clear_of_edges($realtime + ring_period + real'(phase) * ring_period / 4.0
                                     + real'(phase + 1) * clk_period / 5.0);
          // rst_n is held for exactly its shortest width in half of the pulses, so the rise keeps the fall's phase
          if (pin == RING_PIN) begin
            width = 16.0 + 8.0 * random_real();
          end else if (first % 2 == 1) begin
            width = core_reset_shortest;
          end else begin
            width = core_reset_shortest + 4.0 * random_real();
          end
          rise_time = clear_of_edges(fall_time + width);
          fork
            begin
              #(fall_time - $realtime);
              if (pin == CORE_PIN) drive_core_reset(1'b0); else drive_ring_reset(1'b0);
              #(rise_time - $realtime);
              if (pin == CORE_PIN) drive_core_reset(1'b1); else drive_ring_reset(1'b1);
            end
            begin
              repeat (first - 1) @(ring_edge);
              ring.send_run(frames, answers, times);

              // ORDER
              write_taken = 0;
              foreach (answers[i]) begin
                j = first + i;
                status = answers[i][41:40];
                if (times[i] != edge_after(1, fall_time, j)) begin
                  fail($sformatf("bench: frame %0d of the run after %s fell was not captured at ring edge %0d", i,
                                 pin_name, j));
                end
                if (j <= 2 && status == 2'd2) begin
                  fail($sformatf("%s: frame %h refused at ring edge %0d after the pin fell, before the third",
                                 pin_name, frames[i], j));
                end
                if (j >= 4 && status != 2'd2) begin
                  fail($sformatf("%s: frame %h answered %0d at ring edge %0d after the pin fell, not refused",
                                 pin_name, frames[i], status, j));
                end
                if (status == 2'd2 && (i == 0 || answers[i - 1][41:40] != 2'd2)) begin
                  refused_from[j]++;
                end
                if (status == 2'd0) begin
                  taken_before++;
                  write_taken = write;
                  if (pin == CORE_PIN && quads.ready_fell_time > fall_time && times[i] > quads.ready_fell_time) begin
                    fail($sformatf("rst_n: frame %h taken at ring edge %0d after the pin fell, %0.3f ns after quad_in_ready fell",
                                   frames[i], j, times[i] - quads.ready_fell_time));
                  end
                end
              end
              ring.first_taken(2'd0, 8'h31, $urandom, answer_edge);
            end
          join
          resets++;
          taken_time = ring.first_taken_time;
          ready_fell = quads.ready_fell_time;
          ready_rose = quads.ready_rose_time;

          // WRITES TAKEN
          // The frame that the node takes first after the reset reads the register back.
          ring.poll_to_end(status, value);
          write_must_land = 0;
          if (pin == RING_PIN && write_taken) begin
            writes_taken++;
            if (status != 2'd3 || value !== written) begin
              fail($sformatf("ring_rst_n: write of %h to SURFACE_BASE_LO of surface 12, taken at ring edge %0d after the pin fell, was not performed (status %0d, %h read)",
                             written, first, status, value));
            end
          end

          // WINDOWS
          if (pin == CORE_PIN) begin
            if (!(ready_fell > fall_time && ready_rose > ready_fell)) begin
              fail($sformatf("rst_n: quad_in_ready did not fall and rise again with the core idle (fell at %0t, rose at %0t, pin at %0t)",
                             ready_fell, ready_rose, fall_time));
            end else begin
              if (ready_fell < reset_window[CORE_PIN].act_first || ready_fell > reset_window[CORE_PIN].act_sure) begin
                fail($sformatf("rst_n: quad_in_ready fell %0.3f ns after the pin, outside %0.3f to %0.3f", ready_fell - fall_time,
                               reset_window[CORE_PIN].act_first - fall_time, reset_window[CORE_PIN].act_sure - fall_time));
              end
              if (ready_rose < reset_window[CORE_PIN].end_first || ready_rose > reset_window[CORE_PIN].end_last) begin
                fail($sformatf("rst_n: quad_in_ready rose %0.3f ns after the pin, outside %0.3f to %0.3f", ready_rose - rise_time,
                               reset_window[CORE_PIN].end_first - rise_time, reset_window[CORE_PIN].end_last - rise_time));
              end
              if (taken_time < edge_after(1, ready_rose, 3)) begin
                fail($sformatf("rst_n: frame taken %0.3f ns after quad_in_ready rose, before the third ring edge",
                               taken_time - ready_rose));
              end else if (taken_time > edge_after(1, ready_rose, 4)) begin
                fail($sformatf("rst_n: first frame taken %0.3f ns after quad_in_ready rose, after the fourth ring edge",
                               taken_time - ready_rose));
              end
              for (int k = 1; k <= 5; k++) begin
                if (taken_time == edge_after(1, ready_rose, k)) taken_again[k]++;
              end
              if (ready_fell - fall_time < fell_least) fell_least = ready_fell - fall_time;
              if (ready_fell - fall_time > fell_most) fell_most = ready_fell - fall_time;
              if (ready_rose - rise_time < rose_least) rose_least = ready_rose - rise_time;
              if (ready_rose - rise_time > rose_most) rose_most = ready_rose - rise_time;
            end
          end else begin
            if (taken_time < reset_window[RING_PIN].take_first || taken_time > reset_window[RING_PIN].take_last) begin
              fail($sformatf("ring_rst_n: first frame taken again %0.3f ns after the pin rose, outside %0.3f to %0.3f",
                             taken_time - rise_time, reset_window[RING_PIN].take_first - rise_time,
                             reset_window[RING_PIN].take_last - rise_time));
            end
            for (int k = 1; k <= 5; k++) begin
              if (taken_time == edge_after(1, reset_window[RING_PIN].end_first, k)) taken_again[k]++;
            end
          end

          // the new base in use
          if (pin == RING_PIN && write_taken) begin
            send_quad(txd_bench::quad_clean(region), 0);
            txd_wait::drained(4000);
          end
        end
      end
    end
    $display("%s with frames from each of ring edges 1 to 4 after the fall: %0d resets, %0d frames taken before the node refused, refused from edge 1 to 4 in %0d, %0d, %0d and %0d",
             pin_name, resets, taken_before, refused_from[1], refused_from[2], refused_from[3], refused_from[4]);
    if (pin == CORE_PIN) begin
      $display("rst_n with the core idle: quad_in_ready fell %0.3f to %0.3f ns after the pin and rose %0.3f to %0.3f ns after its rise; first frame taken at ring edge 3 or 4 after that in %0d and %0d resets",
               fell_least, fell_most, rose_least, rose_most, taken_again[3], taken_again[4]);
    end else begin
      $display("ring_rst_n: %0d writes taken before the node refused, each read back; first frame taken at ring edge 3 or 4 after the earliest end of the core side's reset in %0d and %0d resets",
               writes_taken, taken_again[3], taken_again[4]);
    end
    $display("%s with frames from each of ring edges 1 to 4 after the fall: %0d mismatches", pin_name, errors - errors_before);
    force_ready = forced;
  endtask

  task automatic run_ring_reset();
    region_t regions [$];
    logic [47:0] reply;
    logic [31:0] value;
    logic [1:0] status;
    longint answer_edge;
    int delay;
    int dropped_before;

    add_surface(10, 512, 512, 0, 0);
    add_surface(11, 256, 256, 0, 0);
    add_surface(12, 128, 128, 0, 0);
    regions.push_back(txd_bench::group_region(10, 4, 4, 4, 3));
    regions.push_back(txd_bench::group_region(11, 8, 12, 3, 4));
    probe(regions[0]);
    accesses_at_reset_start(RING_PIN);
    ring.background_percent = 30;
    traffic_on = 1;
    fork
      keep_traffic(regions, 0);
    join_none

    for (int r = 0; r < 6; r++) begin
      delay = random_below(6);
      case (r % 3)
        0: begin
          // a write to a surface that no quad uses, reset while it is open
          ring.exchange(2'd1, 8'h30, 32'h0000_0000 | $urandom, 4'd0, reply);
          repeat (delay) @(posedge ring_clk);
        end
        1: begin
          ring.exchange(2'd0, 8'h29, $urandom, 4'd0, reply);
          repeat (delay) @(posedge ring_clk);
        end
        default: begin
          // a read performed and its result waiting
          ring.exchange(2'd0, 8'h28, $urandom, 4'd0, reply);
          repeat (12) @(posedge ring_clk);
        end
      endcase

      fork
        ring_reset_pulse(random_range(8, 12));
        begin
          // frames past the node and to it, then one a cycle to it until one is taken
          ring.background_percent = 60;
          repeat (2) @(posedge ring_clk);
          ring.exchange(2'd1, 8'h17, 32'h5A5A_0000 + r, 4'd1, reply);
          if (r % 3 == 2) begin
            // the result that waited through the reset is gone
            while (reset_window[RING_PIN].low || ring.edges < ring_reset_rise_edge + 8) begin
              @(posedge ring_clk);
            end
            ring.exchange(2'd2, 8'h00, $urandom, 4'd0, reply);
          end
          ring.first_taken(r == 3 ? 2'd1 : 2'd0, 8'h30, $urandom, answer_edge);
          ring.background_percent = 30;
        end
      join
      $display("ring reset %0d: first frame taken %0d ring cycles after ring_rst_n rose", r,
               answer_edge - ring_reset_rise_edge - 1);
      ring.poll_to_end(status, value);
      ring.read_register(8'h30, value);
      ring.read_register(8'h28, value);
    end

    // the next node takes a write and returns it
    ring.exchange(2'd1, 8'h17, 32'hC0DE_0001, 4'd1, reply);
    repeat (5) @(posedge ring_clk);
    ring.exchange(2'd2, 8'h00, 0, 4'd1, reply);
    ring.exchange(2'd0, 8'h17, 0, 4'd1, reply);
    repeat (5) @(posedge ring_clk);
    ring.exchange(2'd2, 8'h00, 0, 4'd1, reply);
    if (reply[41:40] != 2'd3 || reply[31:0] != 32'hC0DE_0001) begin
      fail($sformatf("the next node returned %h for its register", reply));
    end

    traffic_on = 0;
    ring.background_percent = 0;
    txd_wait::drained(200000);

    // a write still waiting for the core to be quiet is dropped by ring_rst_n
    ring.write_register(8'h40, 32'h1);
    txd_wait::quiet(20);
    l1.pause_percent = 100;
    send_quad(txd_bench::quad_clean(regions[0]), 0);
    txd_wait::fill_open(2000);
    ring.exchange(2'd1, 8'h3D, $urandom | 32'h1, 4'd0, reply);
    if (reply[41:40] != 2'd0) begin
      fail("bench: the write meant to wait for the fill was not taken");
    end
    repeat (4) @(posedge ring_clk);
    ring.exchange(2'd2, 8'h00, $urandom, 4'd0, reply);
    if (reply[41:40] != 2'd1) begin
      fail("bench: the write did not wait for the fill");
    end
    write_stays_waiting = 1;
    dropped_before = ring.writes_dropped;
    ring_reset_pulse(8);
    repeat (8) @(posedge ring_clk);
    write_stays_waiting = 0;
    l1.pause_percent = 0;
    txd_wait::quiet(20);
    if (ring.writes_dropped != dropped_before + 1) begin
      fail("bench: the ring reset did not come while the write waited");
    end
    ring.read_register(8'h3D, value);
    $display("ring reset with a write waiting for a fill: register 3d reads %h afterwards", value);

    for (int a = 40; a < 48; a++) begin
      ring.read_register(8'(a), value);
    end
    short_resets(regions);
    check_counters();
    probe(regions[1]);
  endtask

  // rst_n alone for exactly six ring_clk cycles (24 ns) and then ring_rst_n alone for exactly four (16 ns), the
  // shortest widths allowed, while a descriptor write waits for a fill, after an odd and after an even number of
  // accesses. The last writes before it (a descriptor and a counter clear) and the waiting write must not be
  // performed again: after rst_n every descriptor reads 0, after ring_rst_n the waiting write is dropped, and
  // QUAD_COUNT is judged against the quads returned since its clear. A write is sent one frame a cycle from inside
  // each reset until one is taken.
  task automatic short_resets(region_t regions [$]);
    logic [47:0] reply;
    logic [31:0] value;
    logic [31:0] held;
    logic [1:0] status;
    longint answer_edge;
    bit core;
    int odd;
    int accesses;
    string name;
    real width;
    int errors_before;

    for (int r = 0; r < 4; r++) begin
      core = r < 2;
      width = core ? core_reset_shortest : 4.0 * ring_period;
      odd = r % 2;
      errors_before = errors;
      txd_wait::quiet(20);
      ring.write_register(8'h40, 32'h1);
      ring.write_register(8'h30, $urandom | 32'h1);
      ring.write_register(8'h48, $urandom);
      ring.read_register(8'h30, value);
      if (ring.accesses_since_reset % 2 != odd) begin
        ring.read_register(8'h48, value);
      end
      for (int q = 0; q < 20; q++) begin
        send_quad(txd_bench::quad_clean(regions[0]), 0);
      end
      txd_wait::quiet(20);
      accesses = ring.accesses_since_reset;

      // the waiting write, behind a fill that the L1 holds back; nothing of that part of surface 10 is resident
      l1.pause_percent = 100;
      send_quad(txd_bench::quad_grid(10, random_range(300, 480), random_range(300, 480), 1), 0);
      txd_wait::fill_open(2000);
      held = registers[8'h31] ^ 32'h00FF_00FF;
      ring.exchange(2'd1, 8'h31, held, 4'd0, reply);
      repeat (4) @(posedge ring_clk);
      ring.exchange(2'd2, 8'h00, $urandom, 4'd0, reply);
      if (reply[41:40] != 2'd1) begin
        fail("bench: the write meant to wait for the fill was not open");
      end
      if (accesses % 2 != odd) begin
        fail($sformatf("bench: %0d accesses before the waiting write, wanted an %s number", accesses,
                       odd ? "odd" : "even"));
      end

      write_stays_waiting = !core;
      fork
        if (core) begin
          core_reset_pulse(core_reset_shortest);
        end else begin
          ring_reset_pulse(4);
        end
        begin
          if (core) begin
            @(posedge clk);
            source_queue.delete();
            source_tags.delete();
          end
        end
        begin
          @(posedge ring_clk);
          ring.first_taken(2'd1, 8'h32, 32'h0000_3A05 | ($urandom & 32'h0000_C000), answer_edge);
        end
      join
      write_stays_waiting = 0;
      l1.pause_percent = 0;
      ring.poll_to_end(status, value);
      name = core ? "rst_n" : "ring_rst_n";
      $display("%s low for %0.0f ns after %0d accesses, with a write waiting: first frame taken %0d ring cycles after the rise",
               name, width, accesses, answer_edge - (core ? core_reset_rise_edge : ring_reset_rise_edge) - 1);
      txd_wait::quiet(20);
      for (int a = 8'h30; a < 8'h33; a++) begin
        ring.read_register(8'(a), value);
      end
      ring.read_register(8'h48, value);
      $display("%s low for %0.0f ns: %0d mismatches", name, width, errors - errors_before);
      if (core) begin
        set_surface(10, 1, 512, 512);
        set_surface(11, 2, 256, 256);
      end
    end
  endtask

  task automatic run_registers();
    region_t regions [$];
    logic [47:0] reply;
    logic [31:0] value;
    logic [7:0] address;
    int busy;
    int kind;

    add_surface(14, 512, 512, 0, 0);
    add_surface(15, 256, 256, 0, 0);
    regions.push_back(txd_bench::group_region(14, 4, 4, 4, 3));
    regions.push_back(txd_bench::group_region(15, 8, 12, 3, 4));
    probe(regions[0]);
    ring.background_percent = 20;
    quads.gap_percent = 60;
    traffic_on = 1;
    fork
      keep_traffic(regions, 0);
    join_none

    for (int s = 0; s < 14; s++) begin
      for (int r = 0; r < 3; r++) begin
        ring.write_register(8'(4 * s + r), $urandom);
      end
      for (int r = 0; r < 4; r++) begin
        ring.read_register(8'(4 * s + r), value);
      end
    end
    // reads change nothing, so every descriptor reads the same again
    for (int a = 0; a < 64; a++) begin
      ring.read_register(8'(a), value);
    end
    for (int n = 0; n < 20; n++) begin
      kind = int'(random_below(3));
      case (kind)
        0: address = 8'(4 * random_below(16) + 3);
        1: address = 8'(random_range(8'h41, 8'h47));
        default: address = 8'(random_range(8'h4C, 8'hFF));
      endcase
      ring.write_register(address, $urandom);
      ring.read_register(address, value);
    end
    ring.read_register(8'h40, value);
    for (int c = 0; c < 4; c++) begin
      ring.read_register(8'(8'h48 + c), value);
      ring.write_register(8'(8'h48 + c), $urandom);
      ring.read_register(8'(8'h48 + c), value);
    end

    // an access while a write waits for a slow fill to end is answered busy
    busy = 0;
    l1.latency_low = 150;
    l1.latency_high = 200;
    for (int n = 0; n < 3; n++) begin
      txd_wait::fill_open(20000);
      ring.exchange(2'd1, 8'h41, $urandom, 4'd0, reply);
      if (reply[41:40] == 2'd0) begin
        for (int k = 0; k < 4; k++) begin
          ring.exchange(2'(random_below(3)), 8'(random_range(0, 255)), $urandom, 4'd0, reply);
          if (reply[41:40] == 2'd1) busy++;
        end
        ring.poll_to_end(reply[41:40], value);
      end
    end
    if (busy == 0) begin
      fail("no access was answered busy while a write waited for a fill");
    end
    $display("registers: %0d busy answers while a write waited", busy);
    l1.latency_low = 2;
    l1.latency_high = 8;

    // a poll with nothing open is refused
    ring.exchange(2'd2, 8'h00, $urandom, 4'd0, reply);
    if (reply[41:40] != 2'd2) begin
      fail("a poll with nothing open was not refused");
    end

    traffic_on = 0;
    ring.background_percent = 0;
    quads.gap_percent = 0;
    txd_wait::drained(200000);
    descriptor_write_in_flight();
    write_behind_fills();
    hits_after_writes();
    check_counters();
    for (int c = 0; c < 4; c++) begin
      ring.write_register(8'(8'h48 + c), 0);
    end
    check_counters();
    probe(regions[1]);
  endtask

  // Surface 2 is 4096 x 64 at base A. A write of its size to 256 x 64 is taken while a quad at u = 3000 is sent,
  // and later a write of its base to B while a quad reads one resident group and one missing one. The quad is sent
  // from a few cycles before the taken answer to a few after, so some are in F or T while the write waits. Each
  // result must equal the model under the state before the write or after it; a mix of the two fails.
  task automatic descriptor_write_in_flight();
    int layout [2];
    int trials;
    int in_window;
    int offset;
    int step;
    int delay;
    int histogram [int];
    longint open_cycle [$];
    logic [47:0] reply;
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0] address;
    logic [191:0] pixels;
    logic [1:0] status;
    string text;
    int errors_before;
    descriptor_set_t set;
    group_key_t keys [16];
    int count;
    int gx;
    int gy;
    logic [37:0] old_addresses [$];
    longint resident_cycle;
    int refetched;

    force_ready = 1;
    errors_before = errors;
    refetched = 0;
    layout[0] = txd_bench::new_layout(4096, 64, 0, 0);
    layout[1] = txd_bench::add_layout(layouts[layout[0]].base + (38'd1 << 31), layouts[layout[0]].pitch_code, 4,
                                      38'(4 * layouts[layout[0]].lines_per_row) + 38'(random_range(16, 4096)), 0, 0);
    trials = 24;
    for (int t = 0; t < trials; t++) begin
      set_surface(2, layout[0], 4096, 64);
      // each trial starts with nothing of surface 2 resident
      ring.write_register(8'h40, 32'h1);
      txd_wait::quiet(20);
      for (step = 0; step < 2; step++) begin
        if (step == 0) begin
          address = 8'h08;
          data = {2'b0, 14'd63, 2'b0, 14'd255};
          pixels = txd_bench::quad_grid(2, 3000 + random_below(8), 8 * random_range(0, 7) + 2, 1);
          // The groups at u = 3000 are made resident first. Under the old size the quad hits them, and under the new
          // size it reads column 255, so no quad may fetch them after this point.
          send_quad(pixels, 81);
          txd_wait::quiet(20);
          set = txd_bench::committed_descriptors();
          txd_ref::quad_groups(set, pixels, keys, count);
          old_addresses.delete();
          for (int k = 0; k < count; k++) begin
            gx = int'(keys[k][21:11]);
            gy = int'(keys[k][10:0]);
            old_addresses.push_back(txd_ref::header_line_address(set[2], gx >> 1, gy >> 1));
            old_addresses.push_back(txd_ref::group_address_xy(set[2], gx, gy));
          end
          resident_cycle = cycle;
        end else begin
          // group (31, 0) resident under base A, group (31, 1) missing
          send_quad(txd_bench::quad_grid(2, 250, 2, 1), 81);
          txd_wait::quiet(20);
          address = 8'h09;
          data = layouts[layout[1]].base[31:0];
          pixels = {pixel(2, 253, 8, $urandom, $urandom), pixel(2, 252, 8, $urandom, $urandom),
                    pixel(2, 253, 7, $urandom, $urandom), pixel(2, 252, 7, $urandom, $urandom)};
        end
        delay = random_range(4, 22);
        fork
          begin
            ring.exchange(2'd1, address, data, 4'd0, reply);
            if (reply[41:40] != 2'd0) begin
              fail($sformatf("bench: the descriptor write of trial %0d was answered %0d, not taken", t, reply[41:40]));
            end
            open_cycle.push_back(ring.open_cycle);
          end
          begin
            repeat (delay) @(posedge clk);
            send_quad(pixels, 80);
          end
        join
        ring.poll_to_end(status, value);
        txd_wait::quiet(20);
        if (step == 0) begin
          foreach (old_addresses[a]) begin
            if (request_cycle.exists(old_addresses[a]) && request_cycle[old_addresses[a]] > resident_cycle) begin
              refetched++;
              if (refetched <= 3) begin
                fail($sformatf("size write of trial %0d: %h, resident for the quad at u = 3000 under the old size, fetched again",
                               t, old_addresses[a]));
              end
            end
          end
        end
      end
    end

    in_window = 0;
    foreach (quads.history[i]) begin
      if (quads.history[i].tag == 80 && open_cycle.size() > 0) begin
        offset = int'(quads.history[i].accept_cycle - open_cycle.pop_front());
        histogram[offset] = histogram.exists(offset) ? histogram[offset] + 1 : 1;
        // the taken answer leaves about four cycles after the frame reached the node, and the core sees the
        // request two or three cycles later
        if (offset >= 2 && offset <= 8) begin
          in_window++;
        end
      end
    end
    text = "";
    foreach (histogram[k]) begin
      text = {text, $sformatf(" %0d:%0d", k, histogram[k])};
    end
    $display("descriptor writes with a quad in flight: %0d quads, %0d accepted 2 to 8 cycles after the write reached the node, %0d mismatches; accept offsets%s",
             2 * trials, in_window, errors - errors_before, text);
    $display("size writes: %0d header lines and groups of the old size fetched again after they were made resident",
             refetched);
    if (in_window < 8) begin
      fail($sformatf("bench: only %0d quads were in the front end while a descriptor write waited", in_window));
    end
  endtask

  // Every descriptor word of every surface is written while quads of that surface have left the request buffer.
  // A base word is written while quad 0, which misses two groups of one tile, keeps S busy and quad 1, which misses
  // one group, waits in T behind it. Both quads must use the old base alone, so the scoreboard gives them no choice
  // of the new state, and none of their header lines may be fetched at the new base. Quad 1 makes the last fill
  // before each write, on header lines 0, 2, 4 and so on to 62, and read again afterwards it must fetch its header
  // line at the new base.
  // F clamps a quad as it loads, and no quad loads while a write waits, so an early size write cannot be seen by a
  // quad. The size word is instead written while a paused fill of tile (31, 15) holds it waiting, ring_rst_n drops
  // it, and the old size must read back. Quad 0 keeps off that tile, so that it misses both groups.
  task automatic write_behind_fills();
    int layout;
    int line;
    int tile_x;
    int tile_y;
    int gx;
    int gy;
    int count;
    int dropped_before;
    int errors_before;
    int moved;
    longint start_cycle;
    longint open_cycle;
    logic [191:0] pixels [2];
    logic [37:0] base;
    logic [37:0] line_address;
    logic [7:0] address;
    logic [31:0] data;
    logic [47:0] reply;
    descriptor_set_t set;
    descriptor_set_t next_set;
    group_key_t keys [16];

    start_cycle = cycle;
    errors_before = errors;
    moved = 0;
    for (int s = 0; s < 16; s++) begin
      layout = txd_bench::new_layout(512, 256, 0, 0);
      set_surface(s, layout, 512, 256);

      // size word, dropped while it waits
      address = 8'(4 * s);
      txd_wait::quiet(4);
      l1.pause_percent = 100;
      send_quad(txd_bench::quad_grid(s, 16 * 31 + 2, 16 * 15 + 2, 1), 82);
      txd_wait::fill_open(2000);
      ring.exchange(2'd1, address, {2'b0, 14'(random_range(8, 200)), 2'b0, 14'(random_range(8, 200))}, 4'd0, reply);
      if (reply[41:40] != 2'd0) begin
        fail($sformatf("bench: the size write of surface %0d was answered %0d, not taken", s, reply[41:40]));
      end
      repeat (4) @(posedge ring_clk);
      ring.exchange(2'd2, 8'h00, $urandom, 4'd0, reply);
      if (reply[41:40] != 2'd1) begin
        fail($sformatf("bench: the size write of surface %0d did not wait for the fill", s));
      end
      write_stays_waiting = 1;
      dropped_before = ring.writes_dropped;
      ring_reset_pulse(8);
      repeat (8) @(posedge ring_clk);
      write_stays_waiting = 0;
      l1.pause_percent = 0;
      if (ring.writes_dropped != dropped_before + 1) begin
        fail($sformatf("bench: the ring reset did not come while the size write of surface %0d waited", s));
      end
      read_exact(address, registers[address], $sformatf("size of surface %0d after its waiting write was dropped", s));

      // base words, with quads of the surface in S and T
      for (int word = 1; word < 3; word++) begin
        address = 8'(4 * s + word);
        set = txd_bench::committed_descriptors();
        base = set[s].base;
        if (word == 1) begin
          base[31] = ~base[31];
          data = base[31:0];
        end else begin
          if (layouts.size() >= 63) begin
            fail("bench: no base left for a new layout");
          end
          base[37:32] = 6'(layouts.size() + 1);
          data = {16'h0, set[s].header_pitch, 2'b0, base[37:32]};
        end
        void'(txd_bench::add_layout(base, set[s].header_pitch, 16,
                                    38'(16 * int'(set[s].header_pitch)) + 38'(random_range(16, 4096)), 0, 0));
        tile_x = random_range(0, 30);
        tile_y = random_range(8, 15);
        pixels[0] = {pixel(s, 16 * tile_x + 10, 16 * tile_y + 2, $urandom, $urandom),
                     pixel(s, 16 * tile_x + 2, 16 * tile_y + 2, $urandom, $urandom),
                     pixel(s, 16 * tile_x + 10, 16 * tile_y + 2, $urandom, $urandom),
                     pixel(s, 16 * tile_x + 2, 16 * tile_y + 2, $urandom, $urandom)};
        line = 4 * s + 2 * (word - 1);
        tile_x = 4 * (line % 8) + random_range(0, 3);
        tile_y = line / 8;
        pixels[1] = txd_bench::quad_grid(s, 16 * tile_x + 2, 16 * tile_y + 2, 1);
        txd_wait::quiet(4);
        old_state_only = 1;
        send_quad(pixels[0], 83);
        send_quad(pixels[1], 83);
        txd_wait::fill_open(2000);
        ring.write_register(address, data);
        open_cycle = ring.open_cycle;
        txd_wait::drained(20000);
        old_state_only = 0;

        // the base is read at each fill's lookup, a few cycles before its header line is requested
        next_set = txd_bench::committed_descriptors();
        for (int q = 0; q < 2; q++) begin
          txd_ref::quad_groups(set, pixels[q], keys, count);
          for (int k = 0; k < count; k++) begin
            gx = int'(keys[k][21:11]);
            gy = int'(keys[k][10:0]);
            line_address = txd_ref::header_line_address(set[s], gx >> 1, gy >> 1);
            if (q == 1 && (!request_cycle.exists(line_address) || request_cycle[line_address] < open_cycle + 16)) begin
              fail($sformatf("bench: quad 1 of the write to %h fetched header line %h before the write could wait",
                             address, line_address));
            end
            line_address = txd_ref::header_line_address(next_set[s], gx >> 1, gy >> 1);
            if (request_cycle.exists(line_address)) begin
              moved++;
              fail($sformatf("write to %h behind the fills of quads of surface %0d: header line %h fetched at the new base",
                             address, s, line_address));
            end
          end
        end

        send_quad(pixels[1], 83);
        txd_wait::drained(20000);
        if (!request_cycle.exists(line_address) || request_cycle[line_address] < open_cycle) begin
          fail($sformatf("header cache line %0d, last filled before the write to %h: header line %h not fetched again",
                         line, address, line_address));
        end
      end
    end
    $display("descriptor writes behind fills: 16 size writes dropped, 32 base writes, %0d header lines at the new base, %0d mismatches, %0d cycles",
             moved, errors - errors_before, cycle - start_cycle);
  endtask

  // A conflict-free hit of surface 0, which is wholly resident, is accepted in each of the 20 clk cycles after the
  // taken answer of a write that changes nothing the hit reads: a QUAD_COUNT clear, INVALIDATE with bit 0 clear, an
  // unlisted address, and surface 2's SURFACE_BASE_LO written with its own value. Each write reaches a quiet core,
  // so its hold on the request buffer is two cycles and every hit must be returned within 11 cycles and counted in
  // the hit latency. Each sweep is made at two phases of ring_clk against clk, half a clk cycle apart.
  task automatic hits_after_writes();
    localparam int OFFSETS = 20;
    localparam int PHASES = 2;
    logic [7:0] address [4];
    string name [4];
    int layout;
    int tag;
    int x;
    int y;
    int latency;
    int offset;
    int most [4];
    int counted;
    int errors_before;
    int trials;
    int record;
    string text [4];
    longint sync_edge;
    longint answer_edge;
    longint period_ps;
    longint until_ps;
    longint accept_ps;
    realtime answer_time;
    logic [31:0] data;
    logic [31:0] value;
    logic [47:0] reply;
    logic [191:0] pixels;
    logic [1:0] status;
    schedule_t schedule;
    region_t regions [$];

    address = '{8'h48, 8'h40, 8'h23, 8'h09};
    name = '{"QUAD_COUNT clear", "write of INVALIDATE with bit 0 clear", "write to unlisted address 23",
             "rewrite of SURFACE_BASE_LO of surface 2"};
    errors_before = errors;
    force_ready = 1;
    layout = txd_bench::new_layout(32, 32, 0, 0);
    set_surface(0, layout, 32, 32);
    regions.push_back(txd_bench::group_region(0, 0, 0, 4, 4));
    make_resident(regions);
    ring.read_register(8'h09, value);
    period_ps = longint'(clk_period * 1000.0 + 0.5);
    counted = 0;
    trials = 0;
    for (int w = 0; w < 4; w++) begin
      most[w] = 0;
      text[w] = "";
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int w = 0; w < 4; w++) begin
        for (int k = 1; k <= OFFSETS; k++) begin
          case (w)
            0: data = $urandom;
            1: data = $urandom & ~32'h1;
            2: data = $urandom;
            default: data = registers[8'h09];
          endcase
          x = 8 * random_range(0, 3) + random_range(0, 5);
          y = 8 * random_range(0, 3) + random_range(0, 5);
          pixels = txd_bench::quad_grid(0, x, y, 1);
          schedule = txd_ref::schedule_of(txd_bench::committed_descriptors(), pixels);
          if (schedule.bank_cycles != 1) begin
            fail($sformatf("bench: quad %h of surface 0 takes %0d bank cycles, not 1", pixels, schedule.bank_cycles));
          end
          tag = 1000 + trials;
          txd_wait::quiet(4);

          // the frame is driven at the next ring edge and captured at the one after
          @(ring_edge);
          sync_edge = ring.edges;
          answer_time = $realtime + 2.0 * ring_period;
          fork
            ring.send_frame(2'd1, address[w], data, 4'd0, reply, answer_edge);
            begin
              // the quad is offered after the edge two before the one that must accept it
              forever begin
                @(clk_edge);
                until_ps = longint'($floor((answer_time - $realtime) * 1000.0 + 0.5));
                if (longint'($floor(real'(until_ps) / real'(period_ps))) + longint'(k) == 2) begin
                  send_quad(pixels, tag);
                  break;
                end
              end
            end
          join
          if (reply[41:40] != 2'd0 || answer_edge != sync_edge + 3) begin
            fail($sformatf("bench: %s answered %0d at ring edge %0d, not taken at %0d", name[w], reply[41:40],
                           answer_edge, sync_edge + 3));
          end
          ring.poll_to_end(status, value);
          if (status != 2'd3) begin
            fail($sformatf("%s: poll answered %0d, not done", name[w], status));
          end
          txd_wait::drained(1000);

          record = -1;
          for (int i = quads.history.size() - 1; i >= 0 && record < 0; i--) begin
            if (quads.history[i].tag == tag) begin
              record = i;
            end
          end
          if (record < 0) begin
            fail($sformatf("bench: the hit after the %s of trial %0d was not returned", name[w], trials));
          end else begin
            latency = int'(quads.history[record].first_valid_cycle - quads.history[record].accept_cycle) - 1;
            accept_ps = longint'((edge_time_at[quads.history[record].accept_cycle % HISTORY] - answer_time) * 1000.0
                                 + 0.5);
            offset = accept_ps < 0 ? 0 : int'(accept_ps / period_ps) + 1;
            if (offset != k) begin
              fail($sformatf("bench: the hit after the %s was accepted %0d clk edges after the taken answer, not %0d",
                             name[w], offset, k));
            end
            if (latency > 11) begin
              fail($sformatf("%s, hit accepted %0d cycles after the taken answer at cycle %0d: %0d cycles, above 11",
                             name[w], k, quads.history[record].accept_cycle, latency));
            end
            if (!quads.history[record].eligible) begin
              fail($sformatf("%s, hit accepted %0d cycles after the taken answer at cycle %0d: not counted in the hit latency",
                             name[w], k, quads.history[record].accept_cycle));
            end else begin
              counted++;
            end
            if (latency > most[w]) begin
              most[w] = latency;
            end
            if (phase == 0) begin
              text[w] = {text[w], $sformatf(" %0d", latency)};
            end
          end
          trials++;
        end
      end
      // half a clk cycle later against clk for the next sweep
      @(ring_edge);
      ring_stretch_ns = clk_period / 2.0;
      repeat (2) @(ring_edge);
    end

    for (int w = 0; w < 4; w++) begin
      $display("hits after a %s: at most %0d cycles, at offsets 1 to %0d of the first phase:%s", name[w], most[w],
               OFFSETS, text[w]);
    end
    $display("hits after register writes: %0d trials at %0d phases, %0d counted in the hit latency, %0d mismatches",
             trials, PHASES, counted, errors - errors_before);
  endtask

  task automatic run_invalidate();
    region_t regions [$];
    region_t still;
    region_t moved;
    int still_layout;
    int moved_layout [2];
    int rate_layout;
    int unsigned requests_before;

    l1.latency_low = 10;
    l1.latency_high = 30;
    force_ready = 1;
    add_surface(1, 512, 512, 0, 0);
    add_surface(2, 512, 512, 0, 0);
    still_layout = txd_bench::new_layout(256, 256, 0, 0);
    set_surface(3, still_layout, 256, 256);
    moved_layout[0] = txd_bench::new_layout(256, 256, 0, 0);
    moved_layout[1] = txd_bench::new_layout(256, 256, 0, 0);
    set_surface(4, moved_layout[0], 256, 256);
    regions.push_back(txd_bench::group_region(1, 0, 0, 64, 64));
    regions.push_back(txd_bench::group_region(2, 0, 0, 64, 64));
    still = txd_bench::group_region(3, 2, 2, 4, 4);
    moved = txd_bench::group_region(4, 5, 5, 3, 3);
    make_resident('{still, moved});
    probe(still);

    for (int round = 0; round < 3; round++) begin
      // new texels behind the resident groups of surface 3, then an invalidate during a fill
      for (int q = 0; q < 40; q++) begin
        send_quad(txd_bench::quad_grid(1 + random_below(2), random_range(0, 500), random_range(0, 500), 1), 0);
      end
      txd_bench::remake_layout(still_layout);
      txd_wait::fill_open(20000);
      ring.write_register(8'h40, 32'h0000_0001 | ($urandom << 1));
      for (int q = 0; q < 40; q++) begin
        send_quad(txd_bench::quad_clean(still), 50);
      end
      txd_wait::drained(200000);

      // bit 0 clear drops nothing
      // The quads since the invalidate need not have touched every group of the region, so it is made resident
      // before the write.
      txd_wait::quiet(20);
      for (int q = 0; q < 40; q++) begin
        send_quad(txd_bench::quad_clean(still), 51);
      end
      make_resident('{still});
      ring.write_register(8'h40, 32'hFFFF_FFFE);
      txd_wait::quiet(20);
      requests_before = group_requests + header_requests;
      for (int q = 0; q < 40; q++) begin
        send_quad(txd_bench::quad_clean(still), 51);
      end
      txd_wait::quiet(20);
      if (group_requests + header_requests != requests_before) begin
        fail("an INVALIDATE write with bit 0 clear dropped resident groups");
      end

      // a size change of a surface in use, with quads of either size in flight
      for (int q = 0; q < 120; q++) begin
        send_quad(txd_bench::quad_grid(1, random_range(0, 40), random_range(0, 40), random_range(1, 12)), 52);
      end
      repeat (random_below(100)) @(posedge clk);
      ring.write_register(8'h04, {2'b0, 14'(random_range(8, 40)), 2'b0, 14'(random_range(8, 40))});
      repeat (random_below(100)) @(posedge clk);
      ring.write_register(8'h04, {2'b0, 14'd511, 2'b0, 14'd511});
      txd_wait::drained(200000);

      // surface 4 moved to other texels, which an invalidate makes visible
      set_surface(4, moved_layout[(round + 1) % 2], 256, 256);
      for (int q = 0; q < 30; q++) begin
        send_quad(txd_bench::quad_grid(1, random_range(0, 500), random_range(0, 500), 1), 0);
      end
      txd_wait::fill_open(20000);
      ring.write_register(8'h40, 32'h0000_0001);
      for (int q = 0; q < 40; q++) begin
        send_quad(txd_bench::quad_clean(moved), 53);
      end
      txd_wait::drained(200000);
    end

    // an invalidate taken while one quad fetches its groups one after another
    for (int round = 0; round < 4; round++) begin
      invalidate_in_pass(1, 64 * random_range(0, 6) + 62, 16 * random_range(0, 30) + 14);
    end

    rate_layout = txd_bench::new_layout(256, 256, 1, 0);
    set_surface(5, rate_layout, 256, 256);
    for (int round = 0; round < 3; round++) begin
      invalidate_rate_change(rate_layout, 4 * round + random_range(0, 3));
    end
    for (int round = 0; round < 2; round++) begin
      descriptor_moves(still, moved, moved_layout[round % 2]);
    end
    invalidate_every_line();
    l1.latency_low = 2;
    l1.latency_high = 8;
    last_fill_every_line();
    check_counters();
    probe(still);
  endtask

  // A tile of surface 5 has its header line and group 0 resident, and its line is then rewritten with every tile at
  // three bits a component, at new offsets. After INVALIDATE, quads on group 0 and on group 1 must read three-beat
  // groups at the new offsets, so neither the old header nor the old texels may be used.
  task automatic invalidate_rate_change(int layout, int tile_x);
    int tile_y;
    int errors_before;
    int unsigned requests_before;
    longint done_cycle;
    logic [37:0] address;
    descriptor_set_t set;

    txd_wait::quiet(20);
    errors_before = errors;
    tile_y = random_range(0, 15);
    send_quad(txd_bench::quad_grid(5, 16 * tile_x + 2, 16 * tile_y + 2, 1), 55);
    txd_wait::quiet(20);
    requests_before = group_requests + header_requests;
    send_quad(txd_bench::quad_grid(5, 16 * tile_x + 3, 16 * tile_y + 3, 1), 55);
    txd_wait::quiet(20);
    set = txd_bench::committed_descriptors();
    if (group_requests + header_requests != requests_before
        || txd_ref::tile_header(set[5], tile_x, tile_y) & 64'h1) begin
      fail("bench: the tile of the rate change was not resident at two bits a component");
    end

    layouts[layout].rate_choice = 2;
    txd_bench::make_line(layout, tile_x, tile_y);
    layouts[layout].rate_choice = 1;
    ring.write_register(8'h40, 32'h1);
    done_cycle = cycle;
    send_quad(txd_bench::quad_grid(5, 16 * tile_x + 2, 16 * tile_y + 2, 1), 55);
    send_quad(txd_bench::quad_grid(5, 16 * tile_x + 10, 16 * tile_y + 2, 1), 55);
    txd_wait::quiet(20);
    for (int g = 0; g < 2; g++) begin
      address = txd_ref::group_address_xy(set[5], 2 * tile_x + g, 2 * tile_y);
      if (!(txd_ref::tile_header(set[5], tile_x, tile_y) & 64'h1) || legal_beats[address] != 3) begin
        fail("bench: the rewritten tile is not at three bits a component");
      end
      if (!request_cycle.exists(address) || request_cycle[address] <= done_cycle) begin
        fail($sformatf("rate change: group %0d of tile (%0d, %0d) not fetched as three beats at %h after INVALIDATE", g,
                       tile_x, tile_y, address));
      end
    end
    $display("rate change of tile (%0d, %0d) of surface 5 and INVALIDATE: %0d mismatches", tile_x, tile_y,
             errors - errors_before);
  endtask

  // Every line of the header cache holds a tile of surface 6 when INVALIDATE is written. Each tile read again must
  // fetch its header line, so no single line may stay valid through the invalidate. The lines are refetched in
  // ascending and then, after a second INVALIDATE, in descending order, because a fill that also marks another line
  // valid shows only when that line's tile is read after the fill.
  task automatic invalidate_every_line();
    int unsigned requests_before;
    int column;
    int row;
    int line;
    int wrong;
    string order;

    add_surface(6, 1024, 128, 0, 0);
    txd_wait::quiet(20);
    for (line = 0; line < 64; line++) begin
      column = 64 * (line % 8) + 2;
      row = 16 * (line / 8) + 2;
      send_quad(txd_bench::quad_grid(6, column, row, 1), 58);
      txd_wait::drained(20000);
    end
    txd_wait::quiet(4);
    requests_before = group_requests + header_requests;
    for (line = 0; line < 64; line++) begin
      send_quad(txd_bench::quad_grid(6, 64 * (line % 8) + 3, 16 * (line / 8) + 3, 1), 58);
    end
    txd_wait::drained(20000);
    txd_wait::quiet(4);
    if (group_requests + header_requests != requests_before) begin
      fail("bench: the tiles of surface 6 were not all resident before the invalidate");
    end

    for (int pass = 0; pass < 2; pass++) begin
      order = pass == 0 ? "ascending" : "descending";
      ring.write_register(8'h40, 32'h1);
      wrong = 0;
      for (int step = 0; step < 64; step++) begin
        line = pass == 0 ? step : 63 - step;
        requests_before = header_requests;
        send_quad(txd_bench::quad_grid(6, 64 * (line % 8) + 2, 16 * (line / 8) + 2, 1), 58);
        txd_wait::drained(20000);
        txd_wait::quiet(4);
        if (header_requests - requests_before != 1) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("header cache line %0d, %s order: %0d header lines fetched for its tile after INVALIDATE, not 1",
                           line, order, header_requests - requests_before));
          end
        end
      end
      $display("INVALIDATE with every header line resident, %s order: %0d of 64 lines fetched the header otherwise than once",
               order, wrong);
    end
  endtask

  // For each header line in turn, the last fill before an INVALIDATE is on that line. A valid bit that follows the
  // fill registers rather than the line write would make the line valid again at once, with the tag of that fill,
  // so the same tile read next must fetch its header line.
  task automatic last_fill_every_line();
    int unsigned requests_before;
    int column;
    int row;
    int wrong;
    longint start_cycle;

    start_cycle = cycle;
    txd_wait::quiet(4);
    ring.write_register(8'h40, 32'h1);
    wrong = 0;
    for (int line = 0; line < 64; line++) begin
      column = 64 * (line % 8) + 2;
      row = 16 * (line / 8) + 2;
      send_quad(txd_bench::quad_grid(6, column, row, 1), 59);
      txd_wait::fill_open(2000);
      ring.write_register(8'h40, 32'h1);
      requests_before = header_requests;
      send_quad(txd_bench::quad_grid(6, column + 1, row + 1, 1), 59);
      txd_wait::drained(20000);
      if (header_requests - requests_before != 1) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("header cache line %0d, last filled before INVALIDATE: %0d header lines fetched for its tile, not 1",
                         line, header_requests - requests_before));
        end
      end
    end
    $display("last fill on each header line before INVALIDATE: %0d of 64 tiles fetched the header otherwise than once, %0d cycles",
             wrong, cycle - start_cycle);
  endtask

  // Surface 4 is pointed at another image without INVALIDATE, then its size register is written with the value it
  // holds. Each write must drop the groups and header lines of surface 4 and of no other surface.
  task automatic descriptor_moves(region_t still, region_t moved, int layout);
    logic [31:0] counts_before [2];
    logic [31:0] counts_after [2];
    int unsigned requests_before;
    int unsigned fetched;
    int errors_before;

    // after an invalidate the 25 groups take 25 slots in turn, and the 18 refills of surface 4 the next ones
    txd_wait::quiet(20);
    ring.write_register(8'h40, 32'h1);
    make_resident('{still, moved});
    for (int step = 0; step < 2; step++) begin
      errors_before = errors;
      if (step == 0) begin
        ring.write_register(8'h11, layouts[layout].base[31:0]);
        ring.write_register(8'h12, {16'h0, layouts[layout].pitch_code, 2'b0, layouts[layout].base[37:32]});
      end else begin
        ring.write_register(8'h10, registers[8'h10]);
      end
      requests_before = group_requests;
      for (int q = 0; q < 40; q++) begin
        send_quad(txd_bench::quad_clean(moved), 56);
      end
      txd_wait::quiet(20);
      fetched = group_requests - requests_before;
      if (group_requests == requests_before) begin
        fail($sformatf("descriptor write %0d of surface 4: its quads fetched no group afterwards", step));
      end

      // surface 3 stays resident
      ring.read_register(8'h49, counts_before[0]);
      ring.read_register(8'h4A, counts_before[1]);
      requests_before = group_requests + header_requests;
      for (int q = 0; q < 40; q++) begin
        send_quad(txd_bench::quad_clean(still), 57);
      end
      txd_wait::quiet(20);
      ring.read_register(8'h49, counts_after[0]);
      ring.read_register(8'h4A, counts_after[1]);
      if (group_requests + header_requests != requests_before || counts_after[0] != counts_before[0]
          || counts_after[1] != counts_before[1]) begin
        fail($sformatf("descriptor write %0d of surface 4: surface 3 fetched %0d lines and groups", step,
                       group_requests + header_requests - requests_before));
      end
      $display("descriptor write %0d of surface 4: %0d of its groups fetched, then over quads of surface 3 FILL_COUNT %0d to %0d and HEADER_MISS_COUNT %0d to %0d, %0d mismatches",
               step, fetched, counts_before[0], counts_after[0], counts_before[1], counts_after[1],
               errors - errors_before);
    end
  endtask

  // The quad reads four groups of four tiles on four header lines. The invalidate is taken after its first L1
  // request, so the block can perform it only once the pass has left S with every fill closed. A second copy of
  // the quad, sent after the done answer, must therefore fetch every header line and group again.
  task automatic invalidate_in_pass(int surface, int x, int y);
    logic [191:0] pixels;
    group_key_t keys [16];
    int count;
    int gx;
    int gy;
    longint done_cycle;
    logic [37:0] address [2];
    string what;
    descriptor_set_t set;

    txd_wait::quiet(20);
    ring.write_register(8'h40, 32'h0000_0001);
    txd_wait::quiet(20);
    pixels = txd_bench::quad_grid(surface, x, y, 1);
    send_quad(pixels, 54);
    txd_wait::fill_open(2000);
    ring.write_register(8'h40, 32'h0000_0001);
    done_cycle = cycle;
    txd_wait::quiet(20);
    send_quad(pixels, 54);
    txd_wait::quiet(20);

    set = txd_bench::committed_descriptors();
    txd_ref::quad_groups(set, pixels, keys, count);
    if (count != 4) begin
      fail($sformatf("invalidate in a pass: quad %h reads %0d groups, not 4", pixels, count));
    end
    for (int k = 0; k < count; k++) begin
      gx = int'(keys[k][21:11]);
      gy = int'(keys[k][10:0]);
      address[0] = txd_ref::header_line_address(set[keys[k][25:22]], gx >> 1, gy >> 1);
      address[1] = txd_ref::group_address_xy(set[keys[k][25:22]], gx, gy);
      for (int a = 0; a < 2; a++) begin
        if (!request_cycle.exists(address[a]) || request_cycle[address[a]] <= done_cycle) begin
          what = (a == 0) ? "header line" : "group";
          fail($sformatf("invalidate in a pass: %s %h of quad %h not fetched after the done answer", what,
                         address[a], pixels));
        end
      end
    end
  endtask

  task automatic run_edges();
    int surface;
    int u;
    int v;
    int corner [4];
    logic [191:0] pixels;
    int width [16];
    int height [16];
    int kind;

    force_ready = 1;
    width[0] = 16384;
    height[0] = 16384;
    add_surface(0, 16384, 16384, 0, 0);
    width[1] = 16384;
    height[1] = 16;
    add_surface(1, 16384, 16, 0, 0);
    width[2] = 16;
    height[2] = 16384;
    add_surface(2, 16, 16384, 0, 0);
    width[3] = 13;
    height[3] = 7;
    add_surface(3, 13, 7, 0, 0);
    width[4] = 1;
    height[4] = 1;
    add_surface(4, 1, 1, 0, 0);
    width[5] = 17;
    height[5] = 33;
    add_surface(5, 17, 33, 0, 0);
    // one format each: rate 0 or 1 with two endpoints, two partitions or a constant
    for (int f = 0; f < 6; f++) begin
      width[6 + f] = 64;
      height[6 + f] = 64;
      add_surface(6 + f, 64, 64, 1 + f % 2, 1 + f / 2);
    end
    for (int s = 12; s < 16; s++) begin
      width[s] = 1;
      height[s] = 1;
    end
    corner[0] = 0;
    corner[1] = 1;
    corner[2] = 16382;
    corner[3] = 16383;

    for (int q = 0; q < 400; q++) begin
      pixels = '0;
      for (int p = 0; p < 4; p++) begin
        surface = (q % 3 == 0) ? random_below(16) : (q / 3) % 16;
        kind = int'(random_below(4));
        case (kind)
          0: begin
            u = corner[random_below(4)];
            v = corner[random_below(4)];
          end
          1: begin
            u = random_range(0, 16383);
            v = random_range(0, 16383);
          end
          2: begin
            u = width[surface] - 1 - random_below(2);
            v = height[surface] - 1 - random_below(2);
          end
          default: begin
            u = random_below(unsigned'(width[surface]) + 4);
            v = random_below(unsigned'(height[surface]) + 4);
          end
        endcase
        if (u < 0) u = 0;
        if (v < 0) v = 0;
        if (u > 16383) u = 16383;
        if (v > 16383) v = 16383;
        pixels[48 * p +: 48] = pixel(surface, u, v, chance(20) ? 0 : (chance(20) ? 255 : $urandom),
                                     chance(20) ? 0 : (chance(20) ? 255 : $urandom));
      end
      send_quad(pixels, 0);
      if (q % 50 == 0) begin
        txd_wait::drained(200000);
      end
    end
    txd_wait::drained(200000);
    for (int f = 0; f < 8; f++) begin
      if (texels_by_format[f] == 0) begin
        fail($sformatf("no texel of rate %0d mode %0d was read", f / 4, f % 4));
      end
    end
    $display("edges: texels read by rate and mode: %0d %0d %0d %0d (rate 0), %0d %0d %0d %0d (rate 1)",
             texels_by_format[0], texels_by_format[1], texels_by_format[2], texels_by_format[3],
             texels_by_format[4], texels_by_format[5], texels_by_format[6], texels_by_format[7]);
    check_counters();
    run_window_conflicts();
  endtask

  // Pixel p reads columns with x[1] = p[0] and rows with y[1] = p[1], so the four pixels share no bank and the
  // quad takes one bank cycle wherever their windows lie.
  function automatic logic [191:0] quad_apart(int surface [4], region_t regions [$]);
    logic [191:0] pixels;
    region_t region;
    int x;
    int y;
    for (int p = 0; p < 4; p++) begin
      region = regions[surface[p]];
      x = 4 * random_range((region.x0 + 3) / 4, (region.x1 - 3) / 4) + 2 * (p % 2);
      y = 4 * random_range((region.y0 + 3) / 4, (region.y1 - 3) / 4) + 2 * (p / 2);
      pixels[48 * p +: 48] = pixel(region.surface, x, y, $urandom, $urandom);
    end
    return pixels;
  endfunction

  // the quad of (0,0), (18,0), (0,2) and (18,2), moved by a multiple of four texels, which keeps its banks
  function automatic logic [191:0] quad_far(int surface);
    int x;
    int y;
    x = 4 * random_range(0, 2);
    y = 4 * random_range(0, 2);
    return {pixel(surface, x + 18, y + 2, $urandom, $urandom), pixel(surface, x, y + 2, $urandom, $urandom),
            pixel(surface, x + 18, y, $urandom, $urandom), pixel(surface, x, y, $urandom, $urandom)};
  endfunction

  function automatic logic [191:0] quad_one_cycle(int kind, region_t regions [$]);
    int surface [4];
    int first;
    case (kind)
      0: return quad_far(5);
      1: begin
        first = random_range(0, 3);
        for (int p = 0; p < 4; p++) begin
          surface[p] = (p % 2 == 0) ? first : (first + 1) % 4;
        end
      end
      default: begin
        first = random_range(0, 3);
        for (int p = 0; p < 4; p++) begin
          surface[p] = (first + p) % 4;
        end
      end
    endcase
    return quad_apart(surface, regions);
  endfunction

  task automatic run_window_conflicts();
    region_t regions [$];
    logic [191:0] pixels;
    schedule_t schedule;
    string names [4];
    int latency;
    int most [4];
    int counted [4];
    int sent [4];
    int count [5];
    int kind;
    int far;
    int near;
    int along;
    int across;
    int unsigned requests_before;
    int errors_before;

    force_ready = 1;
    for (int s = 1; s <= 4; s++) begin
      add_surface(s, 128, 128, 0, 0);
      regions.push_back(txd_bench::group_region(s, 2, 2, 3, 3));
    end
    add_surface(5, 128, 128, 0, 0);
    regions.push_back(txd_bench::group_region(5, 0, 0, 4, 2));
    // these surfaces had other texels in the edge cases
    ring.write_register(8'h40, 32'h1);
    make_resident(regions);
    probe(regions[0]);

    // QUADS OF ONE BANK CYCLE ALONE
    names[0] = "one surface, windows apart";
    names[1] = "two surfaces";
    names[2] = "four surfaces";
    names[3] = "four pixels on one texel";
    for (int k = 0; k < 4; k++) begin
      most[k] = 0;
      counted[k] = 0;
      sent[k] = 0;
    end
    errors_before = errors;
    for (int q = 0; q < 24; q++) begin
      kind = q % 4;
      if (q == 0) begin
        pixels = {pixel(5, 18, 2, $urandom, $urandom), pixel(5, 0, 2, $urandom, $urandom),
                  pixel(5, 18, 0, $urandom, $urandom), pixel(5, 0, 0, $urandom, $urandom)};
      end else if (kind == 3) begin
        pixels = {4{pixel(2, 20, 20, 64, 192)}};
      end else begin
        pixels = quad_one_cycle(kind, regions);
      end
      schedule = txd_ref::schedule_of(txd_bench::committed_descriptors(), pixels);
      if (schedule.bank_cycles != 1) begin
        fail($sformatf("bench: quad %h of kind %s takes %0d bank cycles, not 1", pixels, names[kind],
                       schedule.bank_cycles));
      end
      txd_wait::quiet(40);
      send_quad(pixels, 60 + kind);
      txd_wait::drained(1000);
      latency = int'(quads.history[$].first_valid_cycle - quads.history[$].accept_cycle) - 1;
      sent[kind]++;
      if (quads.history[$].eligible) begin
        counted[kind]++;
      end else begin
        fail($sformatf("%s alone: quad accepted at cycle %0d was not a conflict-free hit into an empty block",
                       names[kind], quads.history[$].accept_cycle));
      end
      if (latency > most[kind]) most[kind] = latency;
      if (latency > 11) begin
        fail($sformatf("%s alone: quad %h took %0d cycles, above the hit latency limit of 11", names[kind], pixels,
                       latency));
      end
    end
    for (int k = 0; k < 4; k++) begin
      $display("%s alone: %0d quads of one bank cycle, %0d counted in the hit latency, at most %0d cycles", names[k],
               sent[k], counted[k], most[k]);
    end
    $display("quads of one bank cycle alone: %0d mismatches", errors - errors_before);

    // A STREAM OF THEM
    txd_wait::quiet(20);
    requests_before = group_requests + header_requests;
    for (int q = 0; q < 240; q++) begin
      send_quad(quad_one_cycle(q % 3, regions), 64);
    end
    txd_wait::drained(10000);
    if (group_requests + header_requests != requests_before) begin
      fail($sformatf("quads apart: %0d L1 requests while every group was resident",
                     group_requests + header_requests - requests_before));
    end
    check_accepts(64, "quads apart in a stream");
    check_spacing(64, "quads apart in a stream");

    // Only pixel far reaches a third group row or column, through its second texel, and only pixel near sits one
    // group lower, so the windows differ; each quad still leaves after its own bank cycles.
    for (int q = 0; q < 48; q++) begin
      far = q % 4;
      near = (far + 1 + (q / 4) % 3) % 4;
      for (int p = 0; p < 4; p++) begin
        along = (p == far) ? 31 : ((p == near) ? random_range(16, 22) : random_range(24, 30));
        across = random_range(17, 22);
        pixels[48 * p +: 48] = ((q / 12) % 2 == 0) ? pixel(3, across, along, $urandom, random_range(1, 255))
                                                   : pixel(3, along, across, random_range(1, 255), $urandom);
      end
      send_quad(pixels, 71);
    end
    txd_wait::drained(100000);
    check_spacing(71, "three group rows or columns");

    // streams of each kind
    for (int q = 0; q < 300; q++) begin
      kind = random_below(3);
      case (kind)
        0: pixels = {pixel(random_range(1, 4), random_range(16, 38), random_range(16, 38), $urandom, $urandom),
                     pixel(random_range(1, 4), random_range(16, 38), random_range(16, 38), $urandom, $urandom),
                     pixel(random_range(1, 4), random_range(16, 38), random_range(16, 38), $urandom, $urandom),
                     pixel(random_range(1, 4), random_range(16, 38), random_range(16, 38), $urandom, $urandom)};
        1: pixels = {pixel(3, random_range(16, 38), random_range(16, 38), $urandom, $urandom),
                     pixel(3, random_range(16, 38), random_range(16, 38), $urandom, $urandom),
                     pixel(3, random_range(16, 38), random_range(16, 38), $urandom, $urandom),
                     pixel(3, random_range(16, 38), random_range(16, 38), $urandom, $urandom)};
        default: pixels = txd_bench::quad_clean(regions[random_below(4)]);
      endcase
      send_quad(pixels, 70);
    end
    txd_wait::drained(100000);
    check_spacing(70, "mixed stream");
    for (int k = 0; k < 5; k++) begin
      count[k] = 0;
    end
    foreach (quads.history[i]) begin
      if (quads.history[i].tag == 70) begin
        count[quads.history[i].bank_cycles]++;
      end
    end
    $display("mixed stream: %0d of one bank cycle, %0d of two, %0d of three, %0d of four", count[1], count[2],
             count[3], count[4]);
    check_counters();
  endtask

  task automatic run_soak();
    region_t regions [$];
    logic [31:0] value;
    logic [1:0] status;
    longint answer_edge;
    add_surface(1, 512, 512, 0, 0);
    add_surface(2, 2048, 256, 0, 0);
    add_surface(3, 100, 100, 0, 0);
    regions.push_back(txd_bench::group_region(1, 4, 4, 4, 3));
    regions.push_back(txd_bench::group_region(2, 100, 12, 3, 4));
    regions.push_back(txd_bench::group_region(3, 1, 1, 2, 2));
    probe(regions[0]);
    quads.ready_percent = 85;
    quads.stall_percent = 1;
    quads.gap_percent = 10;
    l1.ready_percent = 70;
    l1.latency_high = 25;
    l1.pause_percent = 10;
    ring.background_percent = 20;
    traffic_on = 1;
    fork
      keep_traffic(regions, 0);
    join_none
    repeat (1500) @(posedge clk);
    ring.write_register(8'h40, 1);
    ring.write_register(8'h04, {2'b0, 14'd60, 2'b0, 14'd50});
    ring.read_register(8'h48, value);
    ring.write_register(8'h04, {2'b0, 14'd511, 2'b0, 14'd511});
    repeat (1500) @(posedge clk);

    // a core reset in mid-traffic; the surfaces are written again before traffic resumes
    traffic_on = 0;
    fork
      core_reset_pulse(48.0);
      begin
        @(posedge clk);
        source_queue.delete();
        source_tags.delete();
      end
      begin
        repeat (6) @(posedge ring_clk);
        ring.first_taken(2'd1, 8'h00, {2'b0, 14'd511, 2'b0, 14'd511}, answer_edge);
      end
    join
    ring.poll_to_end(status, value);
    txd_wait::drained(200000);
    set_surface(1, 1, 512, 512);
    set_surface(2, 2, 2048, 256);
    set_surface(3, 3, 100, 100);
    ring.write_register(8'h40, 32'h1);
    traffic_on = 1;
    fork
      keep_traffic(regions, 0);
    join_none
    repeat (1500) @(posedge clk);
    fork
      ring_reset_pulse(8);
      begin
        repeat (3) @(posedge ring_clk);
        ring.first_taken(2'd0, 8'h04, 0, answer_edge);
      end
    join
    ring.poll_to_end(status, value);

    // the core's registers came through the ring reset unchanged
    for (int a = 0; a < 16; a++) begin
      ring.read_register(8'(a), value);
    end
    repeat (1500) @(posedge clk);
    traffic_on = 0;
    ring.background_percent = 0;
    quads.ready_percent = 100;
    quads.stall_percent = 0;
    quads.gap_percent = 0;
    txd_wait::drained(200000);
    check_counters();
    probe(regions[2]);
  endtask

  // RUN

  initial begin
    int cases;
    #(0.0005);
    seed_process(1);

    cases = txd_bench::check_model_cases("tests/cases/model_cases.txt");
    $display("model: %0d hand-worked cases, %0d failed", cases, errors);
    image.delete();

    // the reset descriptor reads the surface at base 0 with 256 header lines a row
    void'(txd_bench::add_layout(38'd0, 8'd0, 1024, 38'd262208, 0, 0));

    #(0.001);
    repeat (8) @(posedge ring_clk);
    #(0.01);
    drive_ring_reset(1'b1);
    @(posedge clk);
    #(0.01);
    drive_core_reset(1'b1);
    repeat (12) @(posedge ring_clk);

    case (test)
      "workload": run_workload();
      "hits": run_hits();
      "conflicts": run_conflicts();
      "misses": run_misses();
      "backpressure": run_backpressure();
      "evict": run_evict();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "registers": run_registers();
      "invalidate": run_invalidate();
      "edges": run_edges();
      "soak": run_soak();
      default: fail($sformatf("unknown test %s", test));
    endcase

    txd_wait::quiet(20);
    repeat (50) @(posedge clk);
    finish_run();
  end

  task automatic finish_run();
    if (image_gaps > 0) begin
      fail($sformatf("bench: the model read %0d beats that were never written", image_gaps));
    end
    $display("scoreboard: %0d quads bit-exact, %0d dropped by rst_n", quads.quads_checked, quads.quads_dropped);
    $display("through bus: %0d cycles checked", through_checked);
    $display("l1: %0d header and %0d group requests since the last reset", header_requests, group_requests);
    $display("ring: %0d frames and %0d answers passed, answers taken %0d busy %0d refused %0d done %0d",
             ring.frames_passed, ring.answers_passed, ring.answers_by_status[0], ring.answers_by_status[1],
             ring.answers_by_status[2], ring.answers_by_status[3]);
    $display("ring: %0d reads checked, %0d across a reset left unchecked, longest read %0d and write %0d ring cycles",
             ring.reads_checked, ring.reads_unsure, ring.read_open_max, ring.write_open_max);
    if (quads.hit_latency_count == 0) begin
      fail("no conflict-free hit into an empty front end was measured");
    end
    $display("latency: %0d conflict-free hits into an empty front end, largest %0d cycles", quads.hit_latency_count,
             quads.hit_latency_max);
    $display("FIGURE hit_latency_cycles %0d", quads.hit_latency_max);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WATCHDOG

  initial begin
    while (errors < 200) begin
      @(posedge clk);
    end
    fail("stopped after 200 mismatches");
    finish_run();
  end

  initial begin
    #(1000000.0);
    fail("watchdog: the run did not end within 1 ms");
    finish_run();
  end

endmodule
