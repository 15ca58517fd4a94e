// Footprint stage that clamps each pixel's texels and splits the quad into window passes.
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

  // PASS TO TAGS
  output logic                  pass_valid,
  input  logic                  pass_ready,
  output logic [3:0]            pass_surface,
  output logic [10:0]           pass_gx0,
  output logic [10:0]           pass_gx1,   // pass_gx0 + 1
  output logic [10:0]           pass_gy0,
  output logic [10:0]           pass_gy1,   // pass_gy0 + 1
  output logic [3:0]            pass_touched,
  output logic [3:0]            pass_mask,
  output logic [3:0][3:0]       pass_column0,   // {window column, x0[2:0]} of each pixel
  output logic [3:0][3:0]       pass_column1,
  output logic [3:0][3:0]       pass_row0,      // {window row, y0[2:0]}
  output logic [3:0][3:0]       pass_row1,
  output logic [3:0][15:0]      pass_frac,      // {v_frac, u_frac}
  output logic                  pass_last,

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

  // WINDOW TEST
  // Pairwise tests on the x0 and y0 groups replace a minimum tree, to keep the stage short. A quad fits one
  // window when no two groups differ by more than one and no pixel whose x1 or y1 crosses into the next
  // group sits in the upper group.
  logic [3:0][3:0] step_x;   // step_x[p][q]: gx[p] == gx[q] + 1
  logic [3:0][3:0] step_y;
  logic [3:0][3:0] same_x;
  logic [3:0][3:0] same_y;
  logic [3:0]      upper_x;
  logic [3:0]      upper_y;
  logic            span_x_ok;
  logic            span_y_ok;
  logic            same_surface;
  logic            one_pass;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        step_x[p][q] = (gx[p] == gx_plus[q][10:0]) & ~gx_plus[q][11];
        step_y[p][q] = (gy[p] == gy_plus[q][10:0]) & ~gy_plus[q][11];
        same_x[p][q] = gx[p] == gx[q];
        same_y[p][q] = gy[p] == gy[q];
      end
    end

    span_x_ok = 1'b1;
    span_y_ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (p < q) begin
          span_x_ok = span_x_ok & (same_x[p][q] | step_x[p][q] | step_x[q][p]);
          span_y_ok = span_y_ok & (same_y[p][q] | step_y[p][q] | step_y[q][p]);
        end
        if (p != q) begin
          span_x_ok = span_x_ok & ~(carry_x[p] & step_x[p][q]);
          span_y_ok = span_y_ok & ~(carry_y[p] & step_y[p][q]);
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      upper_x[p] = |step_x[p];
      upper_y[p] = |step_y[p];
    end

    same_surface = (surface[1] == surface[0]) & (surface[2] == surface[0]) & (surface[3] == surface[0]);
    one_pass = same_surface & span_x_ok & span_y_ok;
  end

  // WINDOW ORIGIN PIXEL
  logic [1:0] origin_x;
  logic [1:0] origin_y;

  always_comb begin
    origin_x = 2'd3;
    origin_y = 2'd3;
    for (int p = 2; p >= 0; p--) begin
      if (!upper_x[p]) begin
        origin_x = 2'(p);
      end
      if (!upper_y[p]) begin
        origin_y = 2'(p);
      end
    end
  end

  // F REGISTER
  logic                  f_valid;
  logic [1:0]            f_count;
  logic                  f_one_pass;
  logic [1:0]            f_origin_x;
  logic [1:0]            f_origin_y;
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
  logic [3:0]            f_upper_x;
  logic [3:0]            f_upper_y;
  logic [3:0][15:0]      f_frac;

  logic load;
  logic pass_taken;
  logic f_clk;

  assign request_ready = ~f_valid | (pass_ready & pass_last);
  assign load = request_valid & request_ready;
  assign pass_taken = pass_valid & pass_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      f_count <= 2'd0;
    end else begin
      if (load) begin
        f_valid <= 1'b1;
        f_count <= 2'd0;
      end else if (pass_taken) begin
        f_valid <= ~pass_last;
        f_count <= f_count + 2'd1;
      end
    end
  end

  txd_clock_gate f_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_one_pass <= one_pass;
    f_origin_x <= origin_x;
    f_origin_y <= origin_y;
    f_surface <= surface;
    f_frac <= frac;
    f_carry_x <= carry_x;
    f_carry_y <= carry_y;
    f_upper_x <= upper_x;
    f_upper_y <= upper_y;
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

  // PASS SELECT
  // One-pass quads take their window from the lowest pixel in each direction, and a split quad takes
  // pixel f_count's own window.
  logic [1:0] window_x;
  logic [1:0] window_y;

  assign window_x = f_one_pass ? f_origin_x : f_count;
  assign window_y = f_one_pass ? f_origin_y : f_count;

  assign pass_valid = f_valid;
  assign pass_surface = f_surface[f_count];
  assign pass_gx0 = f_gx[window_x];
  assign pass_gx1 = f_gx_plus[window_x];
  assign pass_gy0 = f_gy[window_y];
  assign pass_gy1 = f_gy_plus[window_y];
  assign pass_frac = f_frac;
  assign pass_last = f_one_pass | (f_count == 2'd3);

  // OFFSETS AND TOUCHED GROUPS
  always_comb begin
    pass_touched = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      pass_mask[p] = f_one_pass | (f_count == 2'(p));
      pass_column0[p] = {f_one_pass & f_upper_x[p], f_x0_low[p]};
      pass_column1[p] = {(f_one_pass & f_upper_x[p]) | f_carry_x[p], f_x1_low[p]};
      pass_row0[p] = {f_one_pass & f_upper_y[p], f_y0_low[p]};
      pass_row1[p] = {(f_one_pass & f_upper_y[p]) | f_carry_y[p], f_y1_low[p]};
      if (pass_mask[p]) begin
        pass_touched[{pass_row0[p][3], pass_column0[p][3]}] = 1'b1;
        pass_touched[{pass_row0[p][3], pass_column1[p][3]}] = 1'b1;
        pass_touched[{pass_row1[p][3], pass_column0[p][3]}] = 1'b1;
        pass_touched[{pass_row1[p][3], pass_column1[p][3]}] = 1'b1;
      end
    end
  end

endmodule
