`timescale 1ns/1ps

module reset_known_tb;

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

  // CLOCKS
  // The ring clock starts off the core clock's edges, since the two are
  // asynchronous.
  localparam int RESET_RING_CYCLES = 10;
  localparam int CORE_CYCLES = 200;
  localparam int RING_CYCLES = 50;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // CORE OUTPUTS
  // Both resets are held for ten ring cycles, forty core cycles, then
  // released. From the release of rst_n on, the core's control outputs are
  // sampled before every rising clk edge.
  int core_unknown [4];
  int core_first [4];
  string core_names [4] = '{"quad_in_ready", "quad_out_valid", "l1_req_valid", "l1_ret_credit"};
  int ring_unknown;
  int ring_first;
  bit core_done;
  bit ring_done;
  int ready_cycle;
  int credit_pulses;

  initial begin
    logic [3:0] outputs;
    core_unknown = '{default: 0};
    core_first = '{default: -1};
    ready_cycle = -1;
    credit_pulses = 0;
    wait (rst_n === 1'b1);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge clk);
      outputs = {l1_ret_credit, l1_req_valid, quad_out_valid, quad_in_ready};
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (outputs[bit_index] !== 1'b0 && outputs[bit_index] !== 1'b1) begin
          core_unknown[bit_index]++;
          if (core_first[bit_index] < 0) begin
            core_first[bit_index] = cycle;
          end
        end
      end
      if (quad_in_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      credit_pulses += l1_ret_credit === 1'b1;
    end
    core_done = 1;
  end

  // RING OUTPUT
  // ring_in_valid is known from the start, and ring_out_valid follows it one
  // ring cycle later whatever the reset does.
  initial begin
    ring_unknown = 0;
    ring_first = -1;
    wait (ring_rst_n === 1'b1);
    for (int cycle = 0; cycle < RING_CYCLES; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        ring_unknown++;
        if (ring_first < 0) begin
          ring_first = cycle;
        end
      end
    end
    ring_done = 1;
  end

  // STIMULUS
  initial begin
    int failed;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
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

    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    wait (core_done && ring_done);
    $display("reset_known: quad_in_ready first high in cycle %0d, l1_ret_credit high in %0d cycles", ready_cycle,
             credit_pulses);
    failed = 0;
    for (int index = 0; index < 4; index++) begin
      if (core_unknown[index] > 0) begin
        $display("FAIL %s: unknown in %0d of %0d clk cycles after rst_n rose, first in cycle %0d", core_names[index],
                 core_unknown[index], CORE_CYCLES, core_first[index]);
        failed++;
      end else begin
        $display("PASS %s: 0 or 1 in all %0d clk cycles after rst_n rose", core_names[index], CORE_CYCLES);
      end
    end
    if (ring_unknown > 0) begin
      $display("FAIL ring_out_valid: unknown in %0d of %0d ring_clk cycles after ring_rst_n rose, first in cycle %0d",
               ring_unknown, RING_CYCLES, ring_first);
      failed++;
    end else begin
      $display("PASS ring_out_valid: 0 or 1 in all %0d ring_clk cycles after ring_rst_n rose", RING_CYCLES);
    end
    $display("reset_known: %0d passed, %0d failed", 5 - failed, failed);
    if (failed > 0) begin
      $error("reset_known: %0d outputs were unknown", failed);
    end
    $finish;
  end

endmodule
