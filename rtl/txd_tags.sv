// Tag stage with the 64 group tags, looking up every pixel's window of a quad in one cycle.
module txd_tags (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // QUAD FROM FOOTPRINT
  input  logic                  pass_valid,
  output logic                  pass_ready,
  input  logic [3:0][3:0]       pass_surface,
  input  logic [3:0][10:0]      pass_gx0,
  input  logic [3:0][10:0]      pass_gx1,
  input  logic [3:0][10:0]      pass_gy0,
  input  logic [3:0][10:0]      pass_gy1,
  input  logic [3:0][3:0]       pass_touched,
  input  logic [3:0][3:0]       pass_column0,
  input  logic [3:0][3:0]       pass_column1,
  input  logic [3:0][3:0]       pass_row0,
  input  logic [3:0][3:0]       pass_row1,
  input  logic [3:0][15:0]      pass_frac,

  // QUAD TO SCHEDULER
  output logic                  t_valid,     // a quad may move to S in this cycle
  input  logic                  t_ready,
  output logic                  t_held,      // T holds a quad, looked up or not
  output logic [3:0][3:0]       t_surface,
  output logic [3:0][10:0]      t_gx0,
  output logic [3:0][10:0]      t_gx1,
  output logic [3:0][10:0]      t_gy0,
  output logic [3:0][10:0]      t_gy1,
  output logic [3:0][3:0]       t_touched,
  output logic [3:0][3:0]       t_column0,
  output logic [3:0][3:0]       t_column1,
  output logic [3:0][3:0]       t_row0,
  output logic [3:0][3:0]       t_row1,
  output logic [3:0][15:0]      t_frac,
  output logic [3:0][3:0]       t_hit,       // touched groups only
  output logic [3:0][3:0][5:0]  t_slot,

  // TAG WRITES
  input  logic                  tag_write,        // write the tag with its valid bit clear
  input  logic                  tag_set_valid,
  input  logic [5:0]            tag_write_slot,
  input  logic [3:0]            tag_write_surface,
  input  logic [10:0]           tag_write_gx,
  input  logic [10:0]           tag_write_gy,
  input  logic                  tag_clear,
  input  logic                  tag_clear_surface,
  input  logic [3:0]            tag_clear_id
);

  // TAG ARRAY
  // Each entry has its own clock gate, since its fields change only at a fill start.
  logic [63:0][3:0]  tag_surface;
  logic [63:0][10:0] tag_gx;
  logic [63:0][10:0] tag_gy;
  logic [63:0]       tag_valid;
  logic [63:0]       entry_write;
  logic [63:0]       entry_clk;

  for (genvar i = 0; i < 64; i++) begin : entry
    assign entry_write[i] = tag_write & (tag_write_slot == 6'(i));

    txd_clock_gate gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [3:0]  surface;
    logic [10:0] gx;
    logic [10:0] gy;

    always_ff @(posedge entry_clk[i]) begin
      surface <= tag_write_surface;
      gx <= tag_write_gx;
      gy <= tag_write_gy;
    end

    assign tag_surface[i] = surface;
    assign tag_gx[i] = gx;
    assign tag_gy[i] = gy;
  end

  always_ff @(posedge clk) begin
    if (rst || tag_clear) begin
      tag_valid <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (entry_write[i] || (tag_clear_surface && tag_surface[i] == tag_clear_id)) begin
          tag_valid[i] <= 1'b0;
        end else if (tag_set_valid && tag_write_slot == 6'(i)) begin
          tag_valid[i] <= 1'b1;
        end
      end
    end
  end

  // T CONTROL
  // A lookup registered at an edge where the tags changed is stale, so the quad in T looks up again
  // before it may leave. A quad never leaves in a cycle with a tag write either.
  logic t_stale;
  logic tag_change;
  logic t_advance;
  logic t_load;

  assign tag_change = tag_write | tag_set_valid | tag_clear | tag_clear_surface;
  assign t_valid = t_held & ~t_stale & ~tag_change;
  assign t_advance = t_valid & t_ready;
  assign pass_ready = ~t_held | t_advance;
  assign t_load = pass_valid & pass_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_held <= 1'b0;
      t_stale <= 1'b0;
    end else begin
      t_held <= t_load | (t_held & ~t_advance);
      t_stale <= tag_change;
    end
  end

  // LOOKUP WINDOWS
  logic [3:0][3:0]  lookup_surface;
  logic [3:0][10:0] lookup_gx0;
  logic [3:0][10:0] lookup_gx1;
  logic [3:0][10:0] lookup_gy0;
  logic [3:0][10:0] lookup_gy1;
  logic [3:0][3:0]  lookup_touched;

  assign lookup_surface = t_load ? pass_surface : t_surface;
  assign lookup_gx0 = t_load ? pass_gx0 : t_gx0;
  assign lookup_gx1 = t_load ? pass_gx1 : t_gx1;
  assign lookup_gy0 = t_load ? pass_gy0 : t_gy0;
  assign lookup_gy1 = t_load ? pass_gy1 : t_gy1;
  assign lookup_touched = t_load ? pass_touched : t_touched;

  // COMPARE
  // For each pixel, every entry compares both columns, both rows and the surface once, and the pixel's four
  // groups share the results.
  logic [3:0][63:0]      column0_match;
  logic [3:0][63:0]      column1_match;
  logic [3:0][63:0]      row0_match;
  logic [3:0][63:0]      row1_match;
  logic [3:0][63:0]      surface_match;
  logic [3:0][3:0][63:0] group_match;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 64; i++) begin
        column0_match[p][i] = tag_gx[i] == lookup_gx0[p];
        column1_match[p][i] = tag_gx[i] == lookup_gx1[p];
        row0_match[p][i] = tag_gy[i] == lookup_gy0[p];
        row1_match[p][i] = tag_gy[i] == lookup_gy1[p];
        surface_match[p][i] = tag_valid[i] & (tag_surface[i] == lookup_surface[p]);
        group_match[p][0][i] = surface_match[p][i] & column0_match[p][i] & row0_match[p][i];
        group_match[p][1][i] = surface_match[p][i] & column1_match[p][i] & row0_match[p][i];
        group_match[p][2][i] = surface_match[p][i] & column0_match[p][i] & row1_match[p][i];
        group_match[p][3][i] = surface_match[p][i] & column1_match[p][i] & row1_match[p][i];
      end
    end
  end

  // ENCODE
  // At most one entry matches a group, so the slot number is the OR of the matching indices.
  logic [3:0][3:0]      lookup_hit;
  logic [3:0][3:0][5:0] lookup_slot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4; w++) begin
        lookup_hit[p][w] = lookup_touched[p][w] & (|group_match[p][w]);
        lookup_slot[p][w] = 6'd0;
        for (int i = 0; i < 64; i++) begin
          if (group_match[p][w][i]) begin
            lookup_slot[p][w] = lookup_slot[p][w] | 6'(i);
          end
        end
      end
    end
  end

  // T REGISTER
  logic t_clk;

  always_ff @(posedge clk) begin
    if (t_load || t_stale) begin
      t_hit <= lookup_hit;
      t_slot <= lookup_slot;
    end
  end

  txd_clock_gate t_gate (
    .clk         (clk),
    .enable      (t_load),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_surface <= pass_surface;
    t_gx0 <= pass_gx0;
    t_gx1 <= pass_gx1;
    t_gy0 <= pass_gy0;
    t_gy1 <= pass_gy1;
    t_touched <= pass_touched;
    t_column0 <= pass_column0;
    t_column1 <= pass_column1;
    t_row0 <= pass_row0;
    t_row1 <= pass_row1;
    t_frac <= pass_frac;
  end

  // DUPLICATE TAG CHECK
  // No two valid slots hold one group. The function compares every pair of slots without a branch and returns the
  // first pair that holds one group, with bit 12 set, or zero. It is called only by the assertion, so synthesis
  // makes no logic of it.
  function automatic logic [12:0] first_repeat();
    logic [12:0] found;
    logic        same;
    logic [26:0] key [64];
    for (int i = 0; i < 64; i++) begin
      key[i] = {tag_valid[i], tag_surface[i], tag_gx[i], tag_gy[i]};
    end
    found = '0;
    for (int i = 0; i < 63; i++) begin
      for (int j = i + 1; j < 64; j++) begin
        same = key[i][26] & (key[i] == key[j]);
        found = found | ({13{same & ~found[12]}} & {1'b1, 6'(i), 6'(j)});
      end
    end
    return found;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (first_repeat() == '0)
        else $error("txd_tags: slots %0d and %0d hold the same group",
                    first_repeat() >> 6 & 13'h3f,
                    first_repeat() & 13'h3f);
    end
  end

endmodule
