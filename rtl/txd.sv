// Texture decompressor and bilinear filter of one shader core's texture unit.
module txd #(
  parameter int NUM_DECODERS = 2
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // QUAD REQUEST
  input  logic         quad_in_valid,
  output logic         quad_in_ready,
  input  logic [191:0] quad_in_pixel,

  // FILTERED QUAD
  output logic         quad_out_valid,
  input  logic         quad_out_ready,
  output logic [127:0] quad_out_texel,

  // L1 REQUEST AND RETURN
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [39:0]  l1_req_data,
  input  logic         l1_ret_valid,
  input  logic [255:0] l1_ret_data,
  output logic         l1_ret_credit,

  // THROUGH BUS
  input  logic [255:0] lsu_in_data,
  input  logic [15:0]  lsu_in_ctrl,
  output logic [255:0] lsu_out_data,
  output logic [15:0]  lsu_out_ctrl,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  // Each reset pin is synchronized into ring_clk, where the ring node refuses accesses from the next ring edge on.
  // The core domain takes each reset from the node's view, two ring_clk cycles later and through a synchronizer
  // into clk: rst_n resets the core domain, ring_rst_n the core side of the register handshake. So the node refuses
  // before the core side enters reset, and a write that it took before refusing reaches its write cycle in a quiet
  // core first. The release passes in one ring_clk cycle. The node's view of each reset also holds until the core side is seen
  // out of reset again, so the node takes no access before the core side can perform it. In the scan modes the raw
  // pins reach the logic past the synchronizers, so that the scan controls reset.
  logic       rst_n_ring;
  logic       ring_rst_n_ring;
  logic [1:0] core_rst_delay;
  logic [1:0] ring_rst_delay;
  logic       core_rst_seen;
  logic       ring_rst_seen;
  logic       core_rst_back;
  logic       ring_rst_back;
  logic       core_rst;
  logic       core_rst_ring;
  logic       ring_rst;
  logic       ring_rst_core;

  txd_sync u_sync_core_rst_ring (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (rst_n_ring)
  );

  txd_sync u_sync_ring_rst (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_ring)
  );

  // No reset: each stage follows the synchronized pin.
  always_ff @(posedge ring_clk) begin
    core_rst_delay <= {core_rst_delay[0] & ~rst_n_ring, ~rst_n_ring};
    ring_rst_delay <= {ring_rst_delay[0] & ~ring_rst_n_ring, ~ring_rst_n_ring};
  end

  txd_sync u_sync_core_rst (
    .clk (clk),
    .d   (core_rst_delay[1]),
    .q   (core_rst_seen)
  );

  txd_sync u_sync_ring_rst_core (
    .clk (clk),
    .d   (ring_rst_delay[1]),
    .q   (ring_rst_seen)
  );

  txd_sync u_sync_core_rst_back (
    .clk (ring_clk),
    .d   (core_rst_seen),
    .q   (core_rst_back)
  );

  txd_sync u_sync_ring_rst_back (
    .clk (ring_clk),
    .d   (ring_rst_seen),
    .q   (ring_rst_back)
  );

  assign core_rst = test_mode ? ~rst_n : core_rst_seen;
  assign core_rst_ring = test_mode ? ~rst_n : ~rst_n_ring | core_rst_back;
  assign ring_rst = test_mode ? ~ring_rst_n : ~ring_rst_n_ring | ring_rst_back;
  assign ring_rst_core = test_mode ? ~ring_rst_n : ring_rst_seen;

  // REGISTER RING
  logic              access_request;
  logic              access_write;
  logic [7:0]        access_address;
  logic [31:0]       access_wdata;
  logic              access_ack;
  logic [31:0]       access_rdata;
  logic              hold_requests;
  logic              front_quiet;
  logic              fill_open;
  logic              invalidate;
  logic              surface_clear;
  logic [3:0]        surface_clear_id;
  logic              quad_pop;
  logic              count_fill;
  logic              count_header_miss;
  logic              count_conflict;
  logic [15:0][13:0] surface_width_m1;
  logic [15:0][13:0] surface_height_m1;
  logic [15:0][37:0] surface_base;
  logic [15:0][7:0]  surface_pitch;

  txd_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .core_rst_ring  (core_rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  txd_registers u_registers (
    .clk               (clk),
    .rst               (core_rst),
    .ring_rst_core     (ring_rst_core),
    .scan_en           (scan_en),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .hold_requests     (hold_requests),
    .front_quiet       (front_quiet),
    .fill_open         (fill_open),
    .invalidate        (invalidate),
    .surface_clear     (surface_clear),
    .surface_clear_id  (surface_clear_id),
    .quad_pop          (quad_pop),
    .count_fill        (count_fill),
    .count_header_miss (count_header_miss),
    .count_conflict    (count_conflict),
    .surface_width_m1  (surface_width_m1),
    .surface_height_m1 (surface_height_m1),
    .surface_base      (surface_base),
    .surface_pitch     (surface_pitch)
  );

  // REQUEST AND FOOTPRINT
  logic              request_valid;
  logic              request_ready;
  logic [191:0]      request_pixel;
  logic              pass_valid;
  logic              pass_ready;
  logic [3:0][3:0]   pass_surface;
  logic [3:0][10:0]  pass_gx0;
  logic [3:0][10:0]  pass_gx1;
  logic [3:0][10:0]  pass_gy0;
  logic [3:0][10:0]  pass_gy1;
  logic [3:0][3:0]   pass_touched;
  logic [3:0][3:0]   pass_column0;
  logic [3:0][3:0]   pass_column1;
  logic [3:0][3:0]   pass_row0;
  logic [3:0][3:0]   pass_row1;
  logic [3:0][15:0]  pass_frac;
  logic              footprint_busy;

  txd_request u_request (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .quad_in_valid (quad_in_valid),
    .quad_in_ready (quad_in_ready),
    .quad_in_pixel (quad_in_pixel),
    .hold_requests (hold_requests),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_pixel (request_pixel)
  );

  txd_footprint u_footprint (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .surface_width_m1  (surface_width_m1),
    .surface_height_m1 (surface_height_m1),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_pixel     (request_pixel),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass_surface      (pass_surface),
    .pass_gx0          (pass_gx0),
    .pass_gx1          (pass_gx1),
    .pass_gy0          (pass_gy0),
    .pass_gy1          (pass_gy1),
    .pass_touched      (pass_touched),
    .pass_column0      (pass_column0),
    .pass_column1      (pass_column1),
    .pass_row0         (pass_row0),
    .pass_row1         (pass_row1),
    .pass_frac         (pass_frac),
    .footprint_busy    (footprint_busy)
  );

  // TAGS
  logic              t_valid;
  logic              t_ready;
  logic              t_held;
  logic [3:0][3:0]   t_surface;
  logic [3:0][10:0]  t_gx0;
  logic [3:0][10:0]  t_gx1;
  logic [3:0][10:0]  t_gy0;
  logic [3:0][10:0]  t_gy1;
  logic [3:0][3:0]   t_touched;
  logic [3:0][3:0]   t_column0;
  logic [3:0][3:0]   t_column1;
  logic [3:0][3:0]   t_row0;
  logic [3:0][3:0]   t_row1;
  logic [3:0][15:0]  t_frac;
  logic [3:0][3:0]   t_hit;
  logic [3:0][3:0][5:0] t_slot;
  logic              tag_write;
  logic              tag_set_valid;
  logic              tag_clear;
  logic              tag_clear_surface;
  logic [3:0]        tag_clear_id;
  logic [5:0]        tag_write_slot;
  logic [3:0]        tag_write_surface;
  logic [10:0]       tag_write_gx;
  logic [10:0]       tag_write_gy;

  txd_tags u_tags (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass_surface      (pass_surface),
    .pass_gx0          (pass_gx0),
    .pass_gx1          (pass_gx1),
    .pass_gy0          (pass_gy0),
    .pass_gy1          (pass_gy1),
    .pass_touched      (pass_touched),
    .pass_column0      (pass_column0),
    .pass_column1      (pass_column1),
    .pass_row0         (pass_row0),
    .pass_row1         (pass_row1),
    .pass_frac         (pass_frac),
    .t_valid           (t_valid),
    .t_ready           (t_ready),
    .t_held            (t_held),
    .t_surface         (t_surface),
    .t_gx0             (t_gx0),
    .t_gx1             (t_gx1),
    .t_gy0             (t_gy0),
    .t_gy1             (t_gy1),
    .t_touched         (t_touched),
    .t_column0         (t_column0),
    .t_column1         (t_column1),
    .t_row0            (t_row0),
    .t_row1            (t_row1),
    .t_frac            (t_frac),
    .t_hit             (t_hit),
    .t_slot            (t_slot),
    .tag_write         (tag_write),
    .tag_set_valid     (tag_set_valid),
    .tag_write_slot    (tag_write_slot),
    .tag_write_surface (tag_write_surface),
    .tag_write_gx      (tag_write_gx),
    .tag_write_gy      (tag_write_gy),
    .tag_clear         (tag_clear),
    .tag_clear_surface (tag_clear_surface),
    .tag_clear_id      (tag_clear_id)
  );

  // BANK SCHEDULER
  logic              fill_valid;
  logic              fill_ready;
  logic [3:0]        fill_surface;
  logic [10:0]       fill_gx;
  logic [10:0]       fill_gy;
  logic [5:0]        fill_slot;
  logic              bank_reads_idle;
  logic              fill_done;
  logic [7:0]        read_enable;
  logic [7:0][7:0]   read_word;
  logic [15:0]       tap_load;
  logic [15:0][2:0]  tap_bank;
  logic [15:0]       tap_half;
  logic              quad_done;
  logic [3:0][15:0]  quad_frac;

  txd_scheduler u_scheduler (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .t_valid           (t_valid),
    .t_ready           (t_ready),
    .t_held            (t_held),
    .t_surface         (t_surface),
    .t_gx0             (t_gx0),
    .t_gx1             (t_gx1),
    .t_gy0             (t_gy0),
    .t_gy1             (t_gy1),
    .t_touched         (t_touched),
    .t_column0         (t_column0),
    .t_column1         (t_column1),
    .t_row0            (t_row0),
    .t_row1            (t_row1),
    .t_frac            (t_frac),
    .t_hit             (t_hit),
    .t_slot            (t_slot),
    .tag_write         (tag_write),
    .tag_set_valid     (tag_set_valid),
    .tag_clear         (tag_clear),
    .tag_clear_surface (tag_clear_surface),
    .tag_clear_id      (tag_clear_id),
    .tag_write_slot    (tag_write_slot),
    .tag_write_surface (tag_write_surface),
    .tag_write_gx      (tag_write_gx),
    .tag_write_gy      (tag_write_gy),
    .invalidate        (invalidate),
    .surface_clear     (surface_clear),
    .surface_clear_id  (surface_clear_id),
    .footprint_busy    (footprint_busy),
    .front_quiet       (front_quiet),
    .count_conflict    (count_conflict),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_surface      (fill_surface),
    .fill_gx           (fill_gx),
    .fill_gy           (fill_gy),
    .fill_slot         (fill_slot),
    .bank_reads_idle   (bank_reads_idle),
    .fill_done         (fill_done),
    .quad_pop          (quad_pop),
    .read_enable       (read_enable),
    .read_word         (read_word),
    .tap_load          (tap_load),
    .tap_bank          (tap_bank),
    .tap_half          (tap_half),
    .quad_done         (quad_done),
    .quad_frac         (quad_frac)
  );

  // MISS UNIT AND DECODERS
  logic [NUM_DECODERS-1:0]         block_valid;
  logic                            block_rate;
  logic [NUM_DECODERS-1:0][1:0]    block_mode;
  logic [NUM_DECODERS-1:0][191:0]  block_data;
  logic [5:0]                      block_slot;
  logic [NUM_DECODERS-1:0][1:0]    block_index;
  logic [NUM_DECODERS-1:0]         row_valid;
  logic [NUM_DECODERS-1:0][1:0]    row_index;
  logic [NUM_DECODERS-1:0][5:0]    row_slot;
  logic [NUM_DECODERS-1:0][1:0]    row_block;
  logic [NUM_DECODERS-1:0][127:0]  row_texels;

  txd_miss #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_miss (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_surface      (fill_surface),
    .fill_gx           (fill_gx),
    .fill_gy           (fill_gy),
    .fill_slot         (fill_slot),
    .bank_reads_idle   (bank_reads_idle),
    .fill_done         (fill_done),
    .fill_open         (fill_open),
    .invalidate        (invalidate),
    .surface_clear     (surface_clear),
    .surface_clear_id  (surface_clear_id),
    .surface_base      (surface_base),
    .surface_pitch     (surface_pitch),
    .count_fill        (count_fill),
    .count_header_miss (count_header_miss),
    .l1_req_valid      (l1_req_valid),
    .l1_req_ready      (l1_req_ready),
    .l1_req_data       (l1_req_data),
    .l1_ret_valid      (l1_ret_valid),
    .l1_ret_data       (l1_ret_data),
    .l1_ret_credit     (l1_ret_credit),
    .block_valid       (block_valid),
    .block_rate        (block_rate),
    .block_mode        (block_mode),
    .block_data        (block_data),
    .block_slot        (block_slot),
    .block_index       (block_index)
  );

  for (genvar decoder = 0; decoder < NUM_DECODERS; decoder++) begin : g_decoder
    txd_decoder #(
      .DECODER_INDEX (decoder)
    ) u_decoder (
      .clk         (clk),
      .rst         (core_rst),
      .block_valid (block_valid[decoder]),
      .block_rate  (block_rate),
      .block_mode  (block_mode[decoder]),
      .block_data  (block_data[decoder]),
      .block_slot  (block_slot),
      .block_index (block_index[decoder]),
      .row_valid   (row_valid[decoder]),
      .row_index   (row_index[decoder]),
      .row_slot    (row_slot[decoder]),
      .row_block   (row_block[decoder]),
      .row_texels  (row_texels[decoder])
    );
  end

  // TEXEL STORE, CROSSBAR, FILTER AND OUTPUT
  logic [7:0][63:0]   bank_data;
  logic [15:0][31:0]  tap_texel;
  logic               quad_valid;
  logic [3:0][15:0]   tap_frac;
  logic               filtered_valid;
  logic [127:0]       filtered_texel;

  txd_texel_store #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_texel_store (
    .clk         (clk),
    .rst         (core_rst),
    .read_enable (read_enable),
    .read_word   (read_word),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_slot    (row_slot),
    .row_block   (row_block),
    .row_texels  (row_texels),
    .bank_data   (bank_data)
  );

  txd_crossbar u_crossbar (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .tap_load   (tap_load),
    .tap_bank   (tap_bank),
    .tap_half   (tap_half),
    .quad_done  (quad_done),
    .quad_frac  (quad_frac),
    .bank_data  (bank_data),
    .tap_texel  (tap_texel),
    .quad_valid (quad_valid),
    .tap_frac   (tap_frac)
  );

  txd_filter u_filter (
    .clk            (clk),
    .rst            (core_rst),
    .tap_texel      (tap_texel),
    .quad_valid     (quad_valid),
    .quad_frac      (tap_frac),
    .filtered_valid (filtered_valid),
    .filtered_texel (filtered_texel)
  );

  txd_output u_output (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .filtered_valid (filtered_valid),
    .filtered_texel (filtered_texel),
    .quad_out_valid (quad_out_valid),
    .quad_out_ready (quad_out_ready),
    .quad_out_texel (quad_out_texel),
    .quad_pop       (quad_pop)
  );

  // THROUGH BUS
  txd_through_bus u_through_bus (
    .clk          (clk),
    .lsu_in_data  (lsu_in_data),
    .lsu_in_ctrl  (lsu_in_ctrl),
    .lsu_out_data (lsu_out_data),
    .lsu_out_ctrl (lsu_out_ctrl)
  );

  // SCAN
  // The chains are stitched after placement; until then their outputs are low.
  assign scan_out = '0;

endmodule
