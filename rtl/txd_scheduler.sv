// Bank scheduler that turns looked-up quads into bank cycles and starts fills on a miss.
module txd_scheduler (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // QUAD FROM TAGS
  input  logic                  t_valid,
  output logic                  t_ready,
  input  logic                  t_held,
  input  logic [3:0][3:0]       t_surface,
  input  logic [3:0][10:0]      t_gx0,
  input  logic [3:0][10:0]      t_gx1,
  input  logic [3:0][10:0]      t_gy0,
  input  logic [3:0][10:0]      t_gy1,
  input  logic [3:0][3:0]       t_touched,
  input  logic [3:0][3:0]       t_column0,
  input  logic [3:0][3:0]       t_column1,
  input  logic [3:0][3:0]       t_row0,
  input  logic [3:0][3:0]       t_row1,
  input  logic [3:0][15:0]      t_frac,
  input  logic [3:0][3:0]       t_hit,
  input  logic [3:0][3:0][5:0]  t_slot,

  // TAG WRITES
  output logic                  tag_write,
  output logic                  tag_set_valid,
  output logic                  tag_clear,
  output logic                  tag_clear_surface,
  output logic [3:0]            tag_clear_id,
  output logic [5:0]            tag_write_slot,
  output logic [3:0]            tag_write_surface,
  output logic [10:0]           tag_write_gx,
  output logic [10:0]           tag_write_gy,

  // REGISTERS
  input  logic                  invalidate,
  input  logic                  surface_clear,
  input  logic [3:0]            surface_clear_id,
  input  logic                  footprint_busy,
  output logic                  front_quiet,
  output logic                  count_conflict,

  // MISS UNIT
  output logic                  fill_valid,
  input  logic                  fill_ready,
  output logic [3:0]            fill_surface,
  output logic [10:0]           fill_gx,
  output logic [10:0]           fill_gy,
  output logic [5:0]            fill_slot,
  output logic                  bank_reads_idle,
  input  logic                  fill_done,

  // OUTPUT QUEUE
  input  logic                  quad_pop,

  // TEXEL STORE
  output logic [7:0]            read_enable,
  output logic [7:0][7:0]       read_word,

  // CROSSBAR
  output logic [15:0]           tap_load,
  output logic [15:0][2:0]      tap_bank,
  output logic [15:0]           tap_half,
  output logic                  quad_done,
  output logic [3:0][15:0]      quad_frac
);

  localparam logic [3:0] CREDITS = 4'd12;

  typedef enum logic [1:0] {
    RUN,
    PICK,
    REQUEST,
    WAIT
  } state_t;

  // S REGISTER
  logic                  s_valid;
  state_t                s_state;
  logic [3:0][3:0]       s_surface;
  logic [3:0][10:0]      s_gx0;
  logic [3:0][10:0]      s_gx1;
  logic [3:0][10:0]      s_gy0;
  logic [3:0][10:0]      s_gy1;
  logic [3:0][3:0]       s_touched;
  logic [3:0][3:0]       s_column0;
  logic [3:0][3:0]       s_column1;
  logic [3:0][3:0]       s_row0;
  logic [3:0][3:0]       s_row1;
  logic [3:0][15:0]      s_frac;
  logic [3:0][3:0]       s_hit;
  logic [3:0][3:0][5:0]  s_slot;
  logic [7:0][3:0]       s_pending;

  // CURRENT QUAD
  // A quad from T is scheduled in the cycle it arrives, so a one-cycle hit never waits in the S register.
  logic                  take;
  logic [3:0][3:0]       current_column0;
  logic [3:0][3:0]       current_column1;
  logic [3:0][3:0]       current_row0;
  logic [3:0][3:0]       current_row1;
  logic [3:0][15:0]      current_frac;
  logic [3:0][3:0][5:0]  current_slot;

  assign t_ready = ~s_valid;
  assign take = t_valid & ~s_valid;

  assign current_column0 = s_valid ? s_column0 : t_column0;
  assign current_column1 = s_valid ? s_column1 : t_column1;
  assign current_row0 = s_valid ? s_row0 : t_row0;
  assign current_row1 = s_valid ? s_row1 : t_row1;
  assign current_frac = s_valid ? s_frac : t_frac;
  assign current_slot = s_valid ? s_slot : t_slot;

  // TEXEL BANKS AND WORDS
  logic [15:0][2:0] texel_bank;
  logic [15:0][7:0] texel_word;
  logic [15:0]      texel_half;
  logic [15:0][3:0] texel_column;
  logic [15:0][3:0] texel_row;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      texel_column[4*p] = current_column0[p];
      texel_column[4*p + 1] = current_column1[p];
      texel_column[4*p + 2] = current_column0[p];
      texel_column[4*p + 3] = current_column1[p];
      texel_row[4*p] = current_row0[p];
      texel_row[4*p + 1] = current_row0[p];
      texel_row[4*p + 2] = current_row1[p];
      texel_row[4*p + 3] = current_row1[p];
    end
    for (int t = 0; t < 16; t++) begin
      texel_bank[t] = {texel_row[t][1:0], texel_column[t][1]};
      texel_word[t] = {current_slot[t/4][{texel_row[t][3], texel_column[t][3]}], texel_row[t][2], texel_column[t][2]};
      texel_half[t] = texel_column[t][0];
    end
  end

  // PIXEL WORD ON EACH BANK
  // A pixel's 2 x 2 footprint has at most one word on a bank, so its texels on one bank can be ORed.
  logic [7:0][3:0]      bank_want;
  logic [7:0][3:0][7:0] pixel_word;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_want[b][p] = 1'b0;
        pixel_word[b][p] = 8'd0;
        for (int c = 0; c < 4; c++) begin
          if (texel_bank[4*p + c] == 3'(b)) begin
            bank_want[b][p] = 1'b1;
            pixel_word[b][p] = pixel_word[b][p] | texel_word[4*p + c];
          end
        end
      end
    end
  end

  // BANK PICK
  logic [7:0][3:0]      pending;
  logic [7:0][3:0][3:0] same_word;   // same_word[b][p][q], p < q only
  logic [7:0][3:0]      lead;
  logic [7:0][3:0]      served;
  logic [7:0]           bank_single;
  logic                 pass_finishing;
  logic [7:0][7:0]      lead_word;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pending[b] = s_valid ? s_pending[b] : bank_want[b];

      same_word[b] = '0;
      for (int p = 0; p < 4; p++) begin
        for (int q = p + 1; q < 4; q++) begin
          same_word[b][p][q] = pixel_word[b][p] == pixel_word[b][q];
        end
      end

      lead[b][0] = pending[b][0];
      lead[b][1] = pending[b][1] & ~pending[b][0];
      lead[b][2] = pending[b][2] & ~|pending[b][1:0];
      lead[b][3] = pending[b][3] & ~|pending[b][2:0];

      bank_single[b] = 1'b1;
      lead_word[b] = 8'd0;
      for (int q = 0; q < 4; q++) begin
        served[b][q] = lead[b][q];
        for (int p = 0; p < q; p++) begin
          served[b][q] = served[b][q] | (lead[b][p] & same_word[b][p][q]);
          bank_single[b] = bank_single[b] & (~pending[b][p] | ~pending[b][q] | same_word[b][p][q]);
        end
        served[b][q] = served[b][q] & pending[b][q];
        lead_word[b] = lead_word[b] | (lead[b][q] ? pixel_word[b][q] : 8'd0);
      end
    end
    pass_finishing = &bank_single;
  end

  // ISSUE
  // Every bank cycle waits for a credit, not only a quad's last one. This keeps the credit test off the
  // word compare path and costs nothing unless all twelve credits are out.
  logic [3:0] credit;
  logic       credit_return;   // quad_pop registered, as the output queue is placed away from S
  logic       credit_ok;
  logic       t_resident;
  logic       issue;
  logic       quad_finishing;
  logic       quad_open;

  assign credit_ok = credit != 4'd0;
  assign t_resident = (t_touched & ~t_hit) == '0;
  assign issue = credit_ok & (s_valid ? (s_state == RUN) : (t_valid & t_resident));
  assign quad_finishing = issue & pass_finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDITS;
      credit_return <= 1'b0;
      quad_open <= 1'b0;
    end else begin
      credit <= credit - 4'(quad_finishing) + 4'(credit_return);
      credit_return <= quad_pop;
      if (issue) begin
        quad_open <= ~quad_finishing;
      end
    end
  end

  // S OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      tap_load <= '0;
      quad_done <= 1'b0;
      count_conflict <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        read_enable[b] <= issue & (|pending[b]);
      end
      for (int t = 0; t < 16; t++) begin
        tap_load[t] <= issue & served[texel_bank[t]][t/4];
      end
      quad_done <= quad_finishing;
      count_conflict <= issue & quad_open;
    end
  end

  logic output_clk;

  txd_clock_gate output_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_word <= lead_word;
    tap_bank <= texel_bank;
    tap_half <= texel_half;
    quad_frac <= current_frac;
  end

  // MISS SEQUENCE
  // Victims are taken round robin. The pointer steps one slot a cycle past slots that the quad in S or
  // the quad in T uses, so the test is 32 small compares instead of a search over 64 slots. Entries are
  // numbered 4p + w, for group w of pixel p's window.
  logic [5:0]  victim;
  logic [3:0]  fill_group;
  logic [15:0] missing;
  logic [3:0]  next_missing;
  logic [15:0] fill_match;
  logic        victim_excluded;
  logic        more_missing;
  logic [1:0]  next_pixel;
  logic [1:0]  next_window;

  assign missing = s_touched & ~s_hit;
  assign next_pixel = next_missing[3:2];
  assign next_window = next_missing[1:0];

  always_comb begin
    next_missing = 4'd15;
    for (int k = 14; k >= 0; k--) begin
      if (missing[k]) begin
        next_missing = 4'(k);
      end
    end

    victim_excluded = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4; w++) begin
        victim_excluded = victim_excluded | (s_hit[p][w] & (s_slot[p][w] == victim));
        victim_excluded = victim_excluded | (t_held & t_hit[p][w] & (t_slot[p][w] == victim));
      end
    end
  end

  // GROUP BEING FILLED
  // Every entry of the quad in S that names the group being filled takes its slot at the fill's end, so a
  // group that several pixels need is fetched once.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4; w++) begin
        fill_match[4*p + w] = missing[4*p + w] & (s_surface[p] == fill_surface)
                            & ((w[0] ? s_gx1[p] : s_gx0[p]) == fill_gx)
                            & ((w[1] ? s_gy1[p] : s_gy0[p]) == fill_gy);
      end
    end
    more_missing = (missing & ~fill_match) != '0;
  end

  // S STATE
  state_t next_state;
  logic   s_valid_next;

  always_comb begin
    next_state = s_state;
    s_valid_next = s_valid;
    if (!s_valid) begin
      next_state = RUN;
      if (take) begin
        s_valid_next = ~(issue & pass_finishing);
        if (!t_resident) begin
          next_state = PICK;
        end
      end
    end else begin
      case (s_state)
        RUN: begin
          if (issue && pass_finishing) begin
            s_valid_next = 1'b0;
          end
        end
        PICK: begin
          if (!victim_excluded) begin
            next_state = REQUEST;
          end
        end
        REQUEST: begin
          if (fill_ready) begin
            next_state = WAIT;
          end
        end
        WAIT: begin
          if (fill_done) begin
            next_state = more_missing ? PICK : RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_state <= RUN;
      victim <= 6'd0;
      fill_valid <= 1'b0;
      tag_write <= 1'b0;
      tag_set_valid <= 1'b0;
      tag_clear <= 1'b0;
      tag_clear_surface <= 1'b0;
      bank_reads_idle <= 1'b0;
    end else begin
      s_valid <= s_valid_next;
      s_state <= next_state;
      tag_clear <= invalidate;
      tag_clear_surface <= surface_clear;
      bank_reads_idle <= s_valid_next & (next_state != RUN);
      tag_write <= 1'b0;
      tag_set_valid <= 1'b0;
      if (s_valid && s_state == PICK) begin
        victim <= victim + 6'd1;
        if (!victim_excluded) begin
          tag_write <= 1'b1;
          fill_valid <= 1'b1;
        end
      end
      if (fill_valid && fill_ready) begin
        fill_valid <= 1'b0;
      end
      if (s_valid && s_state == WAIT && fill_done) begin
        tag_set_valid <= 1'b1;
      end
    end
  end

  // FILL REQUEST
  // The tag write and the fill request share these registers.
  always_ff @(posedge clk) begin
    if (s_valid && s_state == PICK && !victim_excluded) begin
      fill_group <= next_missing;
      fill_slot <= victim;
      fill_surface <= s_surface[next_pixel];
      fill_gx <= next_window[0] ? s_gx1[next_pixel] : s_gx0[next_pixel];
      fill_gy <= next_window[1] ? s_gy1[next_pixel] : s_gy0[next_pixel];
    end
  end

  always_ff @(posedge clk) begin
    if (surface_clear) begin
      tag_clear_id <= surface_clear_id;
    end
  end

  assign tag_write_slot = fill_slot;
  assign tag_write_surface = fill_surface;
  assign tag_write_gx = fill_gx;
  assign tag_write_gy = fill_gy;

  // QUAD HOLD
  logic s_clk;

  txd_clock_gate s_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_surface <= t_surface;
    s_gx0 <= t_gx0;
    s_gx1 <= t_gx1;
    s_gy0 <= t_gy0;
    s_gy1 <= t_gy1;
    s_touched <= t_touched;
    s_column0 <= t_column0;
    s_column1 <= t_column1;
    s_row0 <= t_row0;
    s_row1 <= t_row1;
    s_frac <= t_frac;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s_hit <= t_hit;
      s_slot <= t_slot;
    end else if (s_valid && s_state == WAIT && fill_done) begin
      for (int k = 0; k < 16; k++) begin
        if (fill_match[k]) begin
          s_hit[k/4][k%4] <= 1'b1;
          s_slot[k/4][k%4] <= fill_slot;
        end
      end
    end
    if (take || issue) begin
      for (int b = 0; b < 8; b++) begin
        s_pending[b] <= issue ? pending[b] & ~served[b] : pending[b];
      end
    end
  end

  assign front_quiet = ~footprint_busy & ~t_held & ~s_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(credit_return && credit == CREDITS && !quad_finishing))
        else $error("txd_scheduler: output credit returned above %0d", CREDITS);
      assert (!(fill_done && !(s_valid && s_state == WAIT)))
        else $error("txd_scheduler: fill_done without an open fill");
      assert (!(invalidate && !front_quiet))
        else $error("txd_scheduler: invalidate while a quad is in F, T or S");
      assert (!(surface_clear && !front_quiet))
        else $error("txd_scheduler: descriptor write while a quad is in F, T or S");
      assert (!(s_valid && s_state == WAIT && fill_done && !fill_match[fill_group]))
        else $error("txd_scheduler: the group filled is not one that the quad in S misses");
    end
  end

endmodule
