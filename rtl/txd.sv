// Texture decompressor and bilinear filter of one shader core's texture unit.
module txd #(
  parameter int NUM_DECODERS = 4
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

endmodule
