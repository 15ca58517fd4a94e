// Footprint stage that clamps each pixel's texels and finds each pixel's window of groups.
module txd_footprint (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // SURFACE SIZES
  input  logic [15:0][13:0]     surface_width_m1,
  input  logic [15:0][13:0]     surface_height_m1,

  // FROM REQUEST BUFFER
  input  logic                  request_valid,
  output logic                  request_ready,
  input  logic [191:0]          request_pixel,

  // QUAD TO TAGS
  output logic                  pass_valid,
  input  logic                  pass_ready,
  output logic [3:0][3:0]       pass_surface,
  output logic [3:0][10:0]      pass_gx0,
  output logic [3:0][10:0]      pass_gx1,   // pass_gx0 + 1
  output logic [3:0][10:0]      pass_gy0,
  output logic [3:0][10:0]      pass_gy1,   // pass_gy0 + 1
  output logic [3:0][3:0]       pass_touched,
  output logic [3:0][3:0]       pass_column0,   // {window column, x0[2:0]} of each pixel
  output logic [3:0][3:0]       pass_column1,
  output logic [3:0][3:0]       pass_row0,      // {window row, y0[2:0]}
  output logic [3:0][3:0]       pass_row1,
  output logic [3:0][15:0]      pass_frac,      // {v_frac, u_frac}

  output logic                  footprint_busy
);

  // PIXEL FIELDS
  logic [3:0][13:0] u;
  logic [3:0][13:0] v;
  logic [3:0][15:0] frac;
  logic [3:0][3:0]  surface;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      u[p] = request_pixel[48*p +: 14];
      v[p] = request_pixel[48*p + 14 +: 14];
      frac[p] = request_pixel[48*p + 28 +: 16];
      surface[p] = request_pixel[48*p + 44 +: 4];
    end
  end

  // CLAMP
  logic [3:0][13:0] width_m1;
  logic [3:0][13:0] height_m1;
  logic [3:0]       x_inside;
  logic [3:0]       y_inside;
  logic [3:0][13:0] x0;
  logic [3:0][13:0] y0;
  logic [3:0][2:0]  x1_low;
  logic [3:0][2:0]  y1_low;
  logic [3:0]       carry_x;
  logic [3:0]       carry_y;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      width_m1[p] = surface_width_m1[surface[p]];
      height_m1[p] = surface_height_m1[surface[p]];
      x_inside[p] = u[p] < width_m1[p];
      y_inside[p] = v[p] < height_m1[p];
      x0[p] = x_inside[p] ? u[p] : width_m1[p];
      y0[p] = y_inside[p] ? v[p] : height_m1[p];
      x1_low[p] = x_inside[p] ? u[p][2:0] + 3'd1 : width_m1[p][2:0];
      y1_low[p] = y_inside[p] ? v[p][2:0] + 3'd1 : height_m1[p][2:0];
      carry_x[p] = x_inside[p] & (&u[p][2:0]);
      carry_y[p] = y_inside[p] & (&v[p][2:0]);
    end
  end

  // GROUPS
  logic [3:0][10:0] gx;
  logic [3:0][10:0] gy;
  logic [3:0][11:0] gx_plus;
  logic [3:0][11:0] gy_plus;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      gx[p] = x0[p][13:3];
      gy[p] = y0[p][13:3];
      gx_plus[p] = {1'b0, gx[p]} + 12'd1;
      gy_plus[p] = {1'b0, gy[p]} + 12'd1;
    end
  end

  // F REGISTER
  logic                  f_valid;
  logic [3:0][3:0]       f_surface;
  logic [3:0][10:0]      f_gx;
  logic [3:0][10:0]      f_gy;
  logic [3:0][10:0]      f_gx_plus;
  logic [3:0][10:0]      f_gy_plus;
  logic [3:0][2:0]       f_x0_low;
  logic [3:0][2:0]       f_x1_low;
  logic [3:0][2:0]       f_y0_low;
  logic [3:0][2:0]       f_y1_low;
  logic [3:0]            f_carry_x;
  logic [3:0]            f_carry_y;
  logic [3:0][15:0]      f_frac;

  logic load;
  logic f_clk;

  assign request_ready = ~f_valid | pass_ready;
  assign load = request_valid & request_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else if (request_ready) begin
      f_valid <= request_valid;
    end
  end

  txd_clock_gate f_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_surface <= surface;
    f_frac <= frac;
    f_carry_x <= carry_x;
    f_carry_y <= carry_y;
    for (int p = 0; p < 4; p++) begin
      f_gx[p] <= gx[p];
      f_gy[p] <= gy[p];
      f_gx_plus[p] <= gx_plus[p][10:0];
      f_gy_plus[p] <= gy_plus[p][10:0];
      f_x0_low[p] <= x0[p][2:0];
      f_y0_low[p] <= y0[p][2:0];
      f_x1_low[p] <= x1_low[p];
      f_y1_low[p] <= y1_low[p];
    end
  end

  assign footprint_busy = f_valid;

  // PIXEL WINDOWS
  // A pixel touches its window's second column or row only when its footprint crosses into the next group.
  assign pass_valid = f_valid;
  assign pass_surface = f_surface;
  assign pass_gx0 = f_gx;
  assign pass_gx1 = f_gx_plus;
  assign pass_gy0 = f_gy;
  assign pass_gy1 = f_gy_plus;
  assign pass_frac = f_frac;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pass_column0[p] = {1'b0, f_x0_low[p]};
      pass_column1[p] = {f_carry_x[p], f_x1_low[p]};
      pass_row0[p] = {1'b0, f_y0_low[p]};
      pass_row1[p] = {f_carry_y[p], f_y1_low[p]};
      pass_touched[p][0] = 1'b1;
      pass_touched[p][1] = f_carry_x[p];
      pass_touched[p][2] = f_carry_y[p];
      pass_touched[p][3] = f_carry_x[p] & f_carry_y[p];
    end
  end

endmodule
