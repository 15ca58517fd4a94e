// Miss unit that fetches a group of blocks from the L1 and sends it to the decoders.
module txd_miss #(
  parameter int NUM_DECODERS = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // FILL
  input  logic                           fill_valid,
  output logic                           fill_ready,
  input  logic [3:0]                     fill_surface,
  input  logic [10:0]                    fill_gx,
  input  logic [10:0]                    fill_gy,
  input  logic [5:0]                     fill_slot,
  input  logic                           bank_reads_idle,
  output logic                           fill_done,
  output logic                           fill_open,

  // REGISTERS
  input  logic                           invalidate,
  input  logic                           surface_clear,
  input  logic [3:0]                     surface_clear_id,
  input  logic [15:0][37:0]              surface_base,
  input  logic [15:0][7:0]               surface_pitch,
  output logic                           count_fill,
  output logic                           count_header_miss,

  // L1
  output logic                           l1_req_valid,
  input  logic                           l1_req_ready,
  output logic [39:0]                    l1_req_data,
  input  logic                           l1_ret_valid,
  input  logic [255:0]                   l1_ret_data,
  output logic                           l1_ret_credit,

  // BLOCKS
  output logic [NUM_DECODERS-1:0]        block_valid,
  output logic                           block_rate,
  output logic [NUM_DECODERS-1:0][1:0]   block_mode,
  output logic [NUM_DECODERS-1:0][191:0] block_data,
  output logic [5:0]                     block_slot,
  output logic [NUM_DECODERS-1:0][1:0]   block_index
);

  localparam int ROUNDS = (4 + NUM_DECODERS - 1) / NUM_DECODERS;
  localparam logic LAST_ROUND = 1'(ROUNDS - 1);

  // The last round's rows are in the banks seven cycles after its block: two decoder stages, four rows and the B
  // stage. fill_done follows the last SRAM write edge.
  localparam logic [2:0] DRAIN_LAST = 3'd6;

  // Decoders that take a block in round r.
  function automatic logic [NUM_DECODERS-1:0] round_mask(input int round_number);
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      round_mask[decoder] = round_number * NUM_DECODERS + decoder < 4;
    end
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP,
    LINE_PRODUCT,
    LINE_SUM,
    LINE_REQUEST,
    LINE_WAIT,
    LINE_WRITE,
    HEADER_READ,
    HEADER_CAPTURE,
    GROUP_SUM,
    GROUP_REQUEST,
    GROUP_WAIT,
    DISPATCH,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  step;
  logic        round;
  logic [1:0]  entries_freed;

  // FILL REGISTERS
  logic [3:0]  surface;
  logic [10:0] group_x;
  logic [10:0] group_y;
  logic [9:0]  tile_x;
  logic [9:0]  tile_y;
  logic [1:0]  group_in_tile;
  logic [5:0]  line;
  logic [15:0] tile_tag;

  always_ff @(posedge clk) begin
    if (state == IDLE && fill_valid && fill_ready) begin
      surface <= fill_surface;
      group_x <= fill_gx;
      group_y <= fill_gy;
      block_slot <= fill_slot;
    end
  end

  assign tile_x = group_x[10:1];
  assign tile_y = group_y[10:1];
  assign group_in_tile = {group_y[0], group_x[0]};
  assign line = {tile_y[2:0], tile_x[4:2]};
  assign tile_tag = {surface, tile_y[9:3], tile_x[9:5]};

  // HEADER TAGS
  logic [63:0][15:0] line_tag;
  logic [63:0]       line_valid;
  logic              header_hit;
  logic              line_filled;

  assign header_hit = line_valid[line] && line_tag[line] == tile_tag;
  assign line_filled = state == LINE_WRITE && step == 3'd3;

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      line_valid <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (surface_clear && line_tag[i][15:12] == surface_clear_id) begin
          line_valid[i] <= 1'b0;
        end else if (line_filled && line == 6'(i)) begin
          line_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_filled) begin
      line_tag[line] <= tile_tag;
    end
  end

  // HEADER LINE ADDRESS
  logic [37:0] base;
  logic [7:0]  pitch;
  logic        pitch_full;        // header_pitch 0 means 256
  logic [17:0] line_product;

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      base <= surface_base[surface];
      pitch <= surface_pitch[surface];
      pitch_full <= surface_pitch[surface] == 8'd0;
    end
    if (state == LINE_PRODUCT) begin
      line_product <= pitch_full ? {tile_y, 8'd0} : 18'(tile_y * pitch);
    end
  end

  // RETURN BUFFER
  // Entries 0 to 2 take a group's beats in order and entry 3 takes a header line. Requests go out one at a time,
  // each once the entries of the one before are free, so a group always starts in entry 0 and needs no rotation.
  logic [255:0] entry [4];
  logic [1:0]   beat_count;
  logic [1:0]   group_beats;
  logic [2:0]   credit_count;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [255:0] entry_data;

    if (index == 3) begin : g_line
      assign entry_write = l1_ret_valid && state == LINE_WAIT;
    end else begin : g_group
      assign entry_write = l1_ret_valid && state == GROUP_WAIT && beat_count == 2'(index);
    end

    txd_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= l1_ret_data;
    end

    assign entry[index] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (state == LINE_SUM || state == GROUP_SUM) begin
      beat_count <= 2'd0;
    end else if (l1_ret_valid) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  // CREDITS
  // Reset leaves four credits to send, one a cycle, so the L1 count starts from zero with every entry free.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 3'd4;
      l1_ret_credit <= 1'b0;
    end else begin
      credit_count <= credit_count - 3'(credit_count != 3'd0) + 3'(entries_freed);
      l1_ret_credit <= credit_count != 3'd0;
    end
  end

  // HEADER CACHE
  logic         cache_enable;
  logic         cache_write;
  logic [7:0]   cache_address;
  logic [3:0][63:0] line_headers;
  logic [63:0]  cache_read_data;

  assign line_headers = entry[3];
  assign cache_enable = state == LINE_WRITE || state == HEADER_READ;
  assign cache_write = state == LINE_WRITE;
  assign cache_address = {line, cache_write ? step[1:0] : tile_x[1:0]};

  txd_sram_256x64 u_header_cache (
    .clk        (clk),
    .enable     (cache_enable),
    .write      (cache_write),
    .address    (cache_address),
    .write_data (line_headers[step[1:0]]),
    .read_data  (cache_read_data)
  );

  // TILE HEADER
  logic        header_rate;
  logic [7:0]  group_modes;
  logic [30:0] header_offset;

  always_ff @(posedge clk) begin
    if (state == HEADER_CAPTURE) begin
      header_rate <= cache_read_data[0];
      group_modes <= cache_read_data[8 * group_in_tile + 1 +: 8];
      header_offset <= cache_read_data[63:33];
    end
  end

  assign group_beats = header_rate ? 2'd3 : 2'd2;
  assign block_rate = header_rate;

  // L1 REQUEST
  logic [3:0]  group_step;
  logic [37:0] line_address;
  logic [37:0] group_address;

  assign group_step = 4'(group_in_tile) * (header_rate ? 4'd3 : 4'd2);
  assign line_address = base + 38'(line_product) + 38'(tile_x[9:2]);
  assign group_address = base + 38'(header_offset) + 38'(group_step);

  always_ff @(posedge clk) begin
    if (state == LINE_SUM) begin
      l1_req_data <= {2'd0, line_address};
    end else if (state == GROUP_SUM) begin
      l1_req_data <= {header_rate ? 2'd2 : 2'd1, group_address};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_req_valid <= 1'b0;
    end else if (state == LINE_SUM || state == GROUP_SUM) begin
      l1_req_valid <= 1'b1;
    end else if (l1_req_ready) begin
      l1_req_valid <= 1'b0;
    end
  end

  // BLOCK SELECT
  // The decoders register these straight from the entries, so the selection is a stage of its own. Bits 191:128 are
  // unused at rate 0 and are left as the rate 1 bits, which saves a mux.
  logic [767:0] group_bits;

  assign group_bits = {entry[2], entry[1], entry[0]};

  always_comb begin
    for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
      block_data[decoder] = '0;
      block_mode[decoder] = 2'd0;
      block_index[decoder] = 2'd0;
      for (int round_number = 0; round_number < ROUNDS; round_number++) begin
        if (round == 1'(round_number) && round_number * NUM_DECODERS + decoder < 4) begin
          block_index[decoder] = 2'(round_number * NUM_DECODERS + decoder);
          block_mode[decoder] = group_modes[2 * (round_number * NUM_DECODERS + decoder) +: 2];
          block_data[decoder][191:128] = group_bits[192 * (round_number * NUM_DECODERS + decoder) + 128 +: 64];
          if (header_rate) begin
            block_data[decoder][127:0] = group_bits[192 * (round_number * NUM_DECODERS + decoder) +: 128];
          end else begin
            block_data[decoder][127:0] = group_bits[128 * (round_number * NUM_DECODERS + decoder) +: 128];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= '0;
    end else if (state == GROUP_WAIT && state_next == DISPATCH) begin
      block_valid <= round_mask(0);
    end else if (ROUNDS > 1 && state == DISPATCH && step == 3'd3) begin
      block_valid <= round_mask(1);
    end else begin
      block_valid <= '0;
    end
  end

  if (ROUNDS > 1) begin : g_rounds
    always_ff @(posedge clk) begin
      if (state == GROUP_WAIT) begin
        round <= 1'b0;
      end else if (state == DISPATCH && step == 3'd3) begin
        round <= 1'b1;
      end
    end
  end else begin : g_one_round
    assign round = 1'b0;
  end

  // SEQUENCE
  always_comb begin
    state_next = state;
    entries_freed = 2'd0;
    case (state)
      IDLE: begin
        if (fill_valid && fill_ready) begin
          state_next = LOOKUP;
        end
      end
      LOOKUP: begin
        state_next = header_hit ? HEADER_READ : LINE_PRODUCT;
      end
      LINE_PRODUCT: begin
        state_next = LINE_SUM;
      end
      LINE_SUM: begin
        state_next = LINE_REQUEST;
      end
      LINE_REQUEST: begin
        if (l1_req_ready) begin
          state_next = LINE_WAIT;
        end
      end
      LINE_WAIT: begin
        if (beat_count != 2'd0) begin
          state_next = LINE_WRITE;
        end
      end
      LINE_WRITE: begin
        if (step == 3'd3) begin
          state_next = HEADER_READ;
          entries_freed = 2'd1;
        end
      end
      HEADER_READ: begin
        state_next = HEADER_CAPTURE;
      end
      HEADER_CAPTURE: begin
        state_next = GROUP_SUM;
      end
      GROUP_SUM: begin
        state_next = GROUP_REQUEST;
      end
      GROUP_REQUEST: begin
        if (l1_req_ready) begin
          state_next = GROUP_WAIT;
        end
      end
      GROUP_WAIT: begin
        if (beat_count == group_beats && bank_reads_idle) begin
          state_next = DISPATCH;
        end
      end
      DISPATCH: begin
        if (round == LAST_ROUND) begin
          state_next = DRAIN;
          entries_freed = group_beats;
        end
      end
      DRAIN: begin
        if (step == DRAIN_LAST) begin
          state_next = DONE;
        end
      end
      DONE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= 3'd0;
    end else begin
      state <= state_next;
      if (state_next != state || (state == DISPATCH && step == 3'd3)) begin
        step <= 3'd0;
      end else if (state == LINE_WRITE || state == DISPATCH || state == DRAIN) begin
        step <= step + 3'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
      fill_open <= 1'b0;
      fill_done <= 1'b0;
      count_header_miss <= 1'b0;
    end else begin
      fill_ready <= state_next == IDLE;
      fill_open <= state_next != IDLE;
      fill_done <= state_next == DONE;
      count_header_miss <= state == LOOKUP && !header_hit;
    end
  end

  assign count_fill = fill_done;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!l1_ret_valid || (state == LINE_WAIT && beat_count == 2'd0) || (state == GROUP_WAIT && beat_count != group_beats))
        else $error("txd_miss: return beat without a request");
      assert (credit_count <= 3'd4)
        else $error("txd_miss: more than four credits");
    end
  end

endmodule
