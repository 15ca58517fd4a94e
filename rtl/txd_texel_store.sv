// Eight banks of decoded texels with their own address and data registers.
module txd_texel_store #(
  parameter int NUM_DECODERS = 4
) (
  input  logic                              clk,
  input  logic                              rst,

  // READS AT S
  input  logic [7:0]                        read_enable,
  input  logic [7:0][7:0]                   read_word,

  // ROW WRITES
  input  logic [NUM_DECODERS-1:0]           row_valid,
  input  logic [NUM_DECODERS-1:0][1:0]      row_index,
  input  logic [NUM_DECODERS-1:0][5:0]      row_slot,
  input  logic [NUM_DECODERS-1:0][1:0]      row_block,
  input  logic [NUM_DECODERS-1:0][127:0]    row_texels,

  // BANK OUTPUTS
  output logic [7:0][63:0]                  bank_data
);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (row_valid == '0 || read_enable == '0) else $error("txd_texel_store: bank read during a fill");
      for (int first = 0; first < NUM_DECODERS; first++) begin
        for (int second = first + 1; second < NUM_DECODERS; second++) begin
          assert (!(row_valid[first] && row_valid[second] && row_index[first] == row_index[second]))
            else $error("txd_texel_store: two decoders on one row");
        end
      end
    end
  end

  // BANKS
  // Bank {r, h} holds row r of a block, texels 2h and 2h + 1.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        write_hit;
    logic [7:0]  write_word;
    logic [63:0] write_texels;
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_write_data;

    // Decoders write different rows, so at most one select is high.
    always_comb begin
      write_hit = 1'b0;
      write_word = 8'd0;
      write_texels = 64'd0;
      for (int decoder = 0; decoder < NUM_DECODERS; decoder++) begin
        logic select;
        select = row_valid[decoder] && row_index[decoder] == 2'(bank / 2);
        write_hit = write_hit | select;
        write_word = write_word | ({8{select}} & {row_slot[decoder], row_block[decoder]});
        write_texels = write_texels | ({64{select}} & row_texels[decoder][64 * (bank % 2) +: 64]);
      end
    end

    // STAGE B
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
      end else begin
        bank_enable <= write_hit || read_enable[bank];
        bank_write <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit || read_enable[bank]) begin
        bank_address <= write_hit ? write_word : read_word[bank];
      end
      if (write_hit) begin
        bank_write_data <= write_texels;
      end
    end

    txd_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_data[bank])
    );
  end

endmodule
