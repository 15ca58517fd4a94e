// Two-entry skid buffer in front of the footprint stage.
module txd_request (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // QUAD REQUEST PORT
  input  logic         quad_in_valid,
  output logic         quad_in_ready,
  input  logic [191:0] quad_in_pixel,

  // REGISTER WRITE HOLD
  input  logic         hold_requests,

  // TO FOOTPRINT
  output logic         request_valid,
  input  logic         request_ready,
  output logic [191:0] request_pixel
);

  // BUFFER STATE
  logic         buffer_ready;
  logic         head_valid;
  logic         skid_valid;
  logic [191:0] head_pixel;
  logic [191:0] skid_pixel;

  logic         accept;
  logic         pop;
  logic         head_valid_next;
  logic         skid_valid_next;

  // PORT HANDSHAKE
  // The synchronized reset masks the ready flop so that no quad is taken in the first cycle of a reset.
  assign quad_in_ready = buffer_ready & ~rst;
  assign accept = quad_in_valid & quad_in_ready;

  assign request_valid = head_valid & ~hold_requests;
  assign request_pixel = head_pixel;
  assign pop = request_valid & request_ready;

  // OCCUPANCY
  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (pop) begin
      head_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      head_valid_next = 1'b1;
      skid_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      buffer_ready <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      buffer_ready <= ~skid_valid_next;
    end
  end

  // ENTRY DATA
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  assign head_load = pop ? (skid_valid | accept) : (accept & ~head_valid);
  assign skid_load = accept & head_valid & ~pop;

  txd_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  txd_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_pixel <= skid_valid ? skid_pixel : quad_in_pixel;
  end

  always_ff @(posedge skid_clk) begin
    skid_pixel <= quad_in_pixel;
  end

endmodule
