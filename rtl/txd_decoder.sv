// Block decoder that writes one row of four RGBA8 texels a cycle.
module txd_decoder #(
  parameter int DECODER_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,

  // BLOCK
  input  logic         block_valid,
  input  logic         block_rate,
  input  logic [1:0]   block_mode,
  input  logic [191:0] block_data,
  input  logic [5:0]   block_slot,
  input  logic [1:0]   block_index,

  // ROW
  output logic         row_valid,
  output logic [1:0]   row_index,
  output logic [5:0]   row_slot,
  output logic [1:0]   row_block,
  output logic [127:0] row_texels
);

  localparam logic [1:0] ROW_OFFSET = 2'(DECODER_INDEX);

  // RGBA4444 to RGBA8.
  function automatic logic [31:0] expand(input logic [15:0] colour);
    for (int channel = 0; channel < 4; channel++) begin
      expand[8 * channel +: 8] = {2{colour[4 * channel +: 4]}};
    end
  endfunction

  // HELD BLOCK
  logic         held_rate;
  logic [1:0]   held_mode;
  logic [191:0] held_data;
  logic [5:0]   held_slot;
  logic [1:0]   held_index;
  logic         busy;
  logic [1:0]   phase;

  always_ff @(posedge clk) begin
    if (block_valid) begin
      held_rate <= block_rate;
      held_mode <= block_mode;
      held_data <= block_data;
      held_slot <= block_slot;
      held_index <= block_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= 2'd0;
    end else if (block_valid) begin
      busy <= 1'b1;
      phase <= 2'd0;
    end else if (busy) begin
      busy <= phase != 2'd3;
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && block_valid) begin
      assert (!busy || phase == 2'd3) else $error("txd_decoder: block before the last row of the previous one");
    end
  end

  // ROW FIELDS
  logic [1:0]       select_row;
  logic [3:0][11:0] index_rows;       // two endpoints, colour or both
  logic [3:0][11:0] alpha_rows;       // two endpoints at rate 1, alpha
  logic [3:0][11:0] narrow_index_rows;
  logic [3:0][11:0] wide_index_rows;
  logic [3:0][3:0]  narrow_partition_rows;
  logic [3:0][3:0]  wide_partition_rows;

  assign select_row = phase + ROW_OFFSET;
  assign index_rows = held_data[111:64];
  assign alpha_rows = held_data[159:112];
  assign narrow_index_rows = held_data[127:80];
  assign wide_index_rows = held_data[191:144];
  assign narrow_partition_rows = held_data[79:64];
  assign wide_partition_rows = held_data[143:128];

  // OPERAND SELECT
  logic [63:0] pair0;
  logic [63:0] pair1;
  logic [3:0]  partition;
  logic [11:0] colour_index;
  logic [11:0] alpha_index;

  always_comb begin
    pair0 = held_data[63:0];
    pair1 = held_data[127:64];
    partition = 4'd0;
    colour_index = 12'd0;
    alpha_index = 12'd0;
    case (held_mode)
      2'd0: begin
        colour_index = index_rows[select_row];
        alpha_index = held_rate ? alpha_rows[select_row] : index_rows[select_row];
      end
      2'd1: begin
        if (held_rate) begin
          partition = wide_partition_rows[select_row];
          colour_index = wide_index_rows[select_row];
        end else begin
          pair0 = {expand(held_data[31:16]), expand(held_data[15:0])};
          pair1 = {expand(held_data[63:48]), expand(held_data[47:32])};
          partition = narrow_partition_rows[select_row];
          colour_index = narrow_index_rows[select_row];
        end
        alpha_index = colour_index;
      end
      // Constant, and the reserved mode with it: weight 0 gives end0 exactly.
      default: begin
      end
    endcase
  end

  // STAGE A
  // Slot and block travel with the row, because the next block can replace the held one before this one's last row
  // has left.
  logic        a_valid;
  logic [1:0]  a_row;
  logic [5:0]  a_slot;
  logic [1:0]  a_block;
  logic [63:0] a_pair0;
  logic [63:0] a_pair1;
  logic [3:0]  a_partition;
  logic [11:0] a_colour_index;
  logic [11:0] a_alpha_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      a_row <= select_row;
      a_slot <= held_slot;
      a_block <= held_index;
      a_pair0 <= pair0;
      a_pair1 <= pair1;
      a_partition <= partition;
      a_colour_index <= colour_index;
      a_alpha_index <= alpha_index;
    end
  end

  // INTERPOLATION
  // Index i weighs end1 by w = i0 + 2 i1 + 5 i2 and end0 by 8 - w, which is that sum over the complement of i.
  // The blend is therefore m0 + 2 m1 + 5 m2, where mj is end1 if bit j of i is set and end0 if not, so three muxes
  // and one adder replace the two products.
  logic [1:0][7:0][10:0] five_times;   // per pair and endpoint channel, shared by the row
  logic [127:0]          texels;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      five_times[0][channel] = {1'b0, a_pair0[8 * channel +: 8], 2'b00} + 11'(a_pair0[8 * channel +: 8]);
      five_times[1][channel] = {1'b0, a_pair1[8 * channel +: 8], 2'b00} + 11'(a_pair1[8 * channel +: 8]);
    end
  end

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      for (int channel = 0; channel < 4; channel++) begin
        logic [2:0]  index;
        logic [7:0]  end0;
        logic [7:0]  end1;
        logic [10:0] sum;
        index = channel == 3 ? a_alpha_index[3 * x +: 3] : a_colour_index[3 * x +: 3];
        end0 = a_partition[x] ? a_pair1[8 * channel +: 8] : a_pair0[8 * channel +: 8];
        end1 = a_partition[x] ? a_pair1[32 + 8 * channel +: 8] : a_pair0[32 + 8 * channel +: 8];
        sum = 11'(index[0] ? end1 : end0);
        sum = sum + {2'b00, index[1] ? end1 : end0, 1'b0};
        sum = sum + five_times[a_partition[x]][channel + 4 * int'(index[2])];
        sum = sum + 11'd4;
        texels[32 * x + 8 * channel +: 8] = sum[10:3];
      end
    end
  end

  // ROW OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      row_index <= a_row;
      row_slot <= a_slot;
      row_block <= a_block;
      row_texels <= texels;
    end
  end

endmodule
