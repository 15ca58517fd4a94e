`timescale 1ns/1ps

module scan_shift_tb;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         quad_in_valid;
  wire          quad_in_ready;
  logic [191:0] quad_in_pixel;
  wire          quad_out_valid;
  logic         quad_out_ready;
  wire  [127:0] quad_out_texel;
  wire          l1_req_valid;
  logic         l1_req_ready;
  wire  [39:0]  l1_req_data;
  logic         l1_ret_valid;
  logic [255:0] l1_ret_data;
  wire          l1_ret_credit;
  logic [255:0] lsu_in_data;
  logic [15:0]  lsu_in_ctrl;
  wire  [255:0] lsu_out_data;
  wire  [15:0]  lsu_out_ctrl;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  txd dut (.*);

  // Flip-flops of every chain in stitch order, with their D, QN and CLK pins.
  `include "scan_order.svh"

  // STITCH REPORT
  int reported_length [16];
  bit reported_inverted [16];
  bit reported [16];
  int passed;
  int failed;

  task automatic give_up(string reason);
    $display("FAIL report: %s", reason);
    $display("scan_shift: 0 passed, 1 failed");
    $error("scan_shift: the stitch report can't be used");
    $finish;
  endtask

  task automatic read_report(string path);
    int stream;
    string line;
    int index;
    int in_index;
    int out_index;
    int length;
    int inverted;
    int lockups;
    stream = $fopen(path, "r");
    if (stream == 0) begin
      give_up($sformatf("%s can't be opened", path));
    end
    while ($fgets(line, stream)) begin
      if (line.len() == 0 || line[0] == "#" || line.substr(0, 5) == "chain ") begin
        continue;
      end
      if ($sscanf(line, "%d scan_in[%d] scan_out[%d] %d %d %d", index, in_index, out_index, length, inverted, lockups) != 6
          || index < 0 || index > 15 || in_index != index || out_index != index) begin
        give_up($sformatf("this line of %s can't be read: %s", path, line));
      end
      reported_length[index] = length;
      reported_inverted[index] = inverted[0];
      reported[index] = 1;
    end
    $fclose(stream);
    for (int chain = 0; chain < 16; chain++) begin
      if (!reported[chain]) begin
        give_up($sformatf("chain %0d is not in %s", chain, path));
      end
    end
  endtask

  function automatic void result(string check, int faults, string summary);
    if (faults == 0) begin
      $display("PASS %s: %s", check, summary);
      passed++;
    end else begin
      $display("FAIL %s: %0d faults in all", check, faults);
      failed++;
    end
  endfunction

  // CLOCKS
  // In the scan modes the tester drives both clocks from one 100 MHz source.
  logic clock;
  assign clk = clock;
  assign ring_clk = clock;

  task automatic cycle();
    #3 clock = 1'b1;
    #5 clock = 1'b0;
    #2;
  endtask

  // FLUSH
  localparam int FLUSH_CYCLES = 2 * TRACED_LONGEST + 16;
  logic pattern [16][FLUSH_CYCLES];
  logic flushed [16][FLUSH_CYCLES];

  // CAPTURE
  logic loaded_qn [16][TRACED_LONGEST];
  logic capture_d [16][TRACED_LONGEST];
  logic captured_qn [16][TRACED_LONGEST];
  logic captured_clk [16][TRACED_LONGEST];
  logic unloaded [16][TRACED_LONGEST];

  initial begin
    string report_path;
    int seed;
    int faults;
    int changed;
    int clocked;
    int unknown;
    int unclocked;
    int unknown_values;
    int measured;
    bit measured_inverted;
    bit ones;
    bit zeros;

    if (!$value$plusargs("chains=%s", report_path)) begin
      give_up("no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_report(report_path);

    // SHIFT MODE
    clock = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    quad_in_valid = 1'b0;
    quad_in_pixel = '0;
    quad_out_ready = 1'b1;
    l1_req_ready = 1'b1;
    l1_ret_valid = 1'b0;
    l1_ret_data = '0;
    lsu_in_data = '0;
    lsu_in_ctrl = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #10;

    // Each chain gets its own random stream, so that crossed chains show.
    for (int step = 0; step < FLUSH_CYCLES; step++) begin
      for (int chain = 0; chain < 16; chain++) begin
        pattern[chain][step] = 1'($urandom);
        scan_in[chain] = pattern[chain][step];
      end
      cycle();
      for (int chain = 0; chain < 16; chain++) begin
        flushed[chain][step] = scan_out[chain];
      end
    end

    // After step k, scan_out shows the bit given at step k - length + 1.
    faults = 0;
    for (int chain = 0; chain < 16; chain++) begin
      int length;
      length = reported_length[chain];
      ones = 0;
      zeros = 0;
      for (int step = (length > 0 ? length - 1 : 0); step < FLUSH_CYCLES; step++) begin
        if (flushed[chain][step] !== (pattern[chain][step - length + 1] ^ reported_inverted[chain])) begin
          faults++;
        end
        ones |= flushed[chain][step] === 1'b1;
        zeros |= flushed[chain][step] === 1'b0;
      end
      measured = -1;
      for (int delay = 0; delay < FLUSH_CYCLES - 16 && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit match;
          match = 1;
          for (int step = delay; step < FLUSH_CYCLES && match; step++) begin
            match = flushed[chain][step] === (pattern[chain][step - delay] ^ polarity[0]);
          end
          if (match) begin
            measured = delay + 1;
            measured_inverted = polarity[0];
          end
        end
      end
      if (length < 1 || length > FLUSH_CYCLES - 16) begin
        $display("FAIL flush: the stitch report gives chain %0d a length of %0d", chain, length);
        faults++;
      end else if (measured < 0) begin
        $display("FAIL flush: chain %0d gives back no delayed copy of its scan_in", chain);
      end else if (measured != length || measured_inverted != reported_inverted[chain]) begin
        $display("FAIL flush: chain %0d is %0d flip-flops long%s, the stitch report says %0d%s", chain, measured,
                 measured_inverted ? " and inverted" : "", length, reported_inverted[chain] ? " and inverted" : "");
      end else if (!ones || !zeros) begin
        $display("FAIL flush: chain %0d never showed both values", chain);
        faults++;
      end
    end
    result("flush", faults, $sformatf("16 chains flushed with %0d random bits each, lengths and inversion as reported",
                                      FLUSH_CYCLES));

    // CAPTURE
    // One capture edge with scan_en low. A flip-flop whose clock rose must
    // take its D pin, and one behind a closed clock gate keeps its value.
    scan_en = 1'b0;
    #2;
    for (int chain = 0; chain < 16; chain++) begin
      for (int position = 0; position < TRACED_LENGTH[chain]; position++) begin
        loaded_qn[chain][position] = flop_qn[chain][position];
        capture_d[chain][position] = flop_d[chain][position];
      end
    end
    #1 clock = 1'b1;
    #2;
    for (int chain = 0; chain < 16; chain++) begin
      for (int position = 0; position < TRACED_LENGTH[chain]; position++) begin
        captured_qn[chain][position] = flop_qn[chain][position];
        captured_clk[chain][position] = flop_clk[chain][position];
      end
    end
    #3 clock = 1'b0;
    #2;

    faults = 0;
    changed = 0;
    clocked = 0;
    unknown = 0;
    unclocked = 0;
    unknown_values = 0;
    for (int chain = 0; chain < 16; chain++) begin
      for (int position = 0; position < TRACED_LENGTH[chain]; position++) begin
        logic expected;
        if (captured_clk[chain][position] === 1'b1) begin
          expected = ~capture_d[chain][position];
          clocked++;
        end else if (captured_clk[chain][position] === 1'b0) begin
          expected = loaded_qn[chain][position];
          unclocked++;
        end else begin
          unknown++;
          continue;
        end
        if (captured_qn[chain][position] !== expected) begin
          faults++;
          if (faults <= 10) begin
            $display("FAIL capture: chain %0d flip-flop %0d holds %b after capture, its D and clock say %b", chain,
                     position, captured_qn[chain][position], expected);
          end
        end
        if (captured_qn[chain][position] !== loaded_qn[chain][position]) begin
          changed++;
        end
        if ($isunknown(captured_qn[chain][position])) begin
          unknown_values++;
        end
      end
    end
    if (changed == 0) begin
      $display("FAIL capture: no flip-flop changed in the capture cycle");
      faults++;
    end
    result("capture", faults, $sformatf("%0d flip-flops clocked, %0d behind closed gates, %0d with an unknown clock; %0d changed, %0d unknown",
                                        clocked, unclocked, unknown, changed, unknown_values));

    // UNLOAD
    // After m shift edges scan_out shows flip-flop length - 1 - m, through m
    // inverting flip-flops and any inverters behind it.
    scan_en = 1'b1;
    #2;
    for (int step = 0; step < TRACED_LONGEST; step++) begin
      for (int chain = 0; chain < 16; chain++) begin
        unloaded[chain][step] = scan_out[chain];
        scan_in[chain] = 1'($urandom);
      end
      cycle();
    end
    faults = 0;
    for (int chain = 0; chain < 16; chain++) begin
      int chain_faults;
      chain_faults = 0;
      if (TRACED_LENGTH[chain] == 0) begin
        $display("FAIL unload: chain %0d could not be traced in the netlist, so its capture is not judged", chain);
        faults++;
      end
      for (int step = 0; step < TRACED_LENGTH[chain]; step++) begin
        int position;
        position = TRACED_LENGTH[chain] - 1 - step;
        if (unloaded[chain][step] !== (captured_qn[chain][position] ^ step[0] ^ TAIL_INVERSION[chain][position])) begin
          chain_faults++;
        end
      end
      if (chain_faults > 0) begin
        $display("FAIL unload: chain %0d gave %0d of %0d captured bits wrong", chain, chain_faults, TRACED_LENGTH[chain]);
      end
      faults += chain_faults;
    end
    result("unload", faults, "every chain shifted out the state that it captured, in the traced order");

    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan_shift: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
