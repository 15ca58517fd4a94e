// Crossbar from the eight bank outputs into the sixteen filter taps.
module txd_crossbar (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // SCHEDULE AT S
  input  logic [15:0]        tap_load,
  input  logic [15:0][2:0]   tap_bank,
  input  logic [15:0]        tap_half,
  input  logic               quad_done,
  input  logic [3:0][15:0]   quad_frac,

  // BANK OUTPUTS AFTER R
  input  logic [7:0][63:0]   bank_data,

  // TAPS AT X
  output logic [15:0][31:0]  tap_texel,
  output logic               quad_valid,
  output logic [3:0][15:0]   tap_frac
);

  logic [15:0]       load_b;
  logic [15:0][2:0]  bank_b;
  logic [15:0]       half_b;
  logic              done_b;
  logic [3:0][15:0]  frac_b;

  logic [15:0]       load_r;
  logic [15:0][2:0]  bank_r;
  logic [15:0]       half_r;
  logic              done_r;
  logic [3:0][15:0]  frac_r;

  // B AND R STAGES
  always_ff @(posedge clk) begin
    load_b <= tap_load;
    bank_b <= tap_bank;
    half_b <= tap_half;
    frac_b <= quad_frac;
    load_r <= load_b;
    bank_r <= bank_b;
    half_r <= half_b;
    frac_r <= frac_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_b <= 1'b0;
      done_r <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      done_b <= quad_done;
      done_r <= done_b;
      quad_valid <= done_r;
    end
  end

  // X STAGE
  always_ff @(posedge clk) begin
    tap_frac <= frac_r;
  end

  // A tap keeps its texel until it is loaded again, because a quad can gather its
  // texels over several bank cycles. Gating each tap's clock avoids 512 hold muxes.
  for (genvar tap = 0; tap < 16; tap++) begin : g_tap
    logic [63:0] word;
    logic        tap_clk;
    logic [31:0] texel;

    assign word = bank_data[bank_r[tap]];

    txd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_r[tap]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      texel <= half_r[tap] ? word[63:32] : word[31:0];
    end

    assign tap_texel[tap] = texel;
  end

endmodule
