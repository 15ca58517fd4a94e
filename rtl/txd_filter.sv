// Bilinear filter of four pixels, horizontal then vertical, with one rounding.
module txd_filter (
  input  logic               clk,
  input  logic               rst,

  // TAPS AT X
  input  logic [15:0][31:0]  tap_texel,
  input  logic               quad_valid,
  input  logic [3:0][15:0]   quad_frac,

  // RESULT AT V
  output logic               filtered_valid,
  output logic [127:0]       filtered_texel
);

  logic                   valid_h;
  logic [3:0][7:0]        weight_v_h;
  logic [3:0][3:0][15:0]  top_h;
  logic [3:0][3:0][16:0]  step_h;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_h <= 1'b0;
      filtered_valid <= 1'b0;
    end else begin
      valid_h <= quad_valid;
      filtered_valid <= valid_h;
    end
  end

  // Each blend is written as x0 * 256 + (x1 - x0) * w, which equals x0 * (256 - w) + x1 * w
  // exactly and needs one multiplier instead of two. The H stage also forms b - a, so that
  // the V stage is a single multiply and add.
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    logic [7:0] weight_u;

    assign weight_u = quad_frac[pixel][7:0];

    always_ff @(posedge clk) begin
      weight_v_h[pixel] <= quad_frac[pixel][15:8];
    end

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      logic [7:0]         texel_00;
      logic [7:0]         texel_10;
      logic [7:0]         texel_01;
      logic [7:0]         texel_11;
      logic signed [8:0]  top_step;
      logic signed [8:0]  left_step;
      logic signed [9:0]  cross_step;
      logic signed [16:0] top_delta;
      logic signed [17:0] cross_delta;
      logic signed [24:0] vertical_delta;

      // HORIZONTAL
      assign texel_00 = tap_texel[4 * pixel + 0][8 * channel +: 8];
      assign texel_10 = tap_texel[4 * pixel + 1][8 * channel +: 8];
      assign texel_01 = tap_texel[4 * pixel + 2][8 * channel +: 8];
      assign texel_11 = tap_texel[4 * pixel + 3][8 * channel +: 8];

      assign top_step = $signed({1'b0, texel_10}) - $signed({1'b0, texel_00});
      assign left_step = $signed({1'b0, texel_01}) - $signed({1'b0, texel_00});
      assign cross_step = $signed({1'b0, texel_11}) - $signed({1'b0, texel_01}) - top_step;
      assign top_delta = top_step * $signed({1'b0, weight_u});
      assign cross_delta = cross_step * $signed({1'b0, weight_u});

      always_ff @(posedge clk) begin
        top_h[pixel][channel] <= 16'({1'b0, texel_00, 8'd0} + top_delta);
        step_h[pixel][channel] <= 17'({left_step, 8'd0} + cross_delta);
      end

      // VERTICAL AND ROUNDING
      assign vertical_delta = $signed(step_h[pixel][channel]) * $signed({1'b0, weight_v_h[pixel]});

      always_ff @(posedge clk) begin
        filtered_texel[32 * pixel + 8 * channel +: 8] <= 8'(({1'b0, top_h[pixel][channel], 8'd0} + 25'h0008000 + vertical_delta) >> 16);
      end
    end
  end

endmodule
