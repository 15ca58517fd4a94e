// Output queue of filtered quads in front of the shader core.
module txd_output (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // RESULT AT V
  input  logic          filtered_valid,
  input  logic [127:0]  filtered_texel,

  // FILTERED QUAD PORT
  output logic          quad_out_valid,
  input  logic          quad_out_ready,
  output logic [127:0]  quad_out_texel,

  // CREDIT AND COUNT
  output logic          quad_pop
);

  // The head register is the twelfth entry.
  localparam int STORE_DEPTH = 11;

  logic [STORE_DEPTH-1:0][127:0] store;
  logic [3:0]                    read_index;
  logic [3:0]                    write_index;
  logic [3:0]                    store_count;
  logic                          store_empty;
  logic                          store_full;
  logic                          head_load;
  logic                          store_take;
  logic                          store_put;
  logic                          pop;
  logic                          head_clk;
  logic [127:0]                  stored_head;
  logic [127:0]                  head_next;

  // POP AND HEAD LOAD
  // Keep quad_out_ready to one gate in front of the head clock gate and a few control flops.
  assign pop = quad_out_valid & quad_out_ready;
  assign head_load = quad_out_valid ? quad_out_ready : filtered_valid;

  assign store_empty = store_count == 4'd0;
  assign store_full = store_count == 4'(STORE_DEPTH);
  assign store_take = head_load & !store_empty;
  assign store_put = filtered_valid & !(head_load & store_empty);

  // HEAD
  // The select covers the eleven entries alone, so that the unused index values
  // read 0 rather than past the end of the store.
  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (read_index == 4'(entry)) begin
        stored_head = store[entry];
      end
    end
  end

  assign head_next = store_empty ? filtered_texel : stored_head;

  txd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    quad_out_texel <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_out_valid <= 1'b0;
      quad_pop <= 1'b0;
    end else begin
      if (head_load) begin
        quad_out_valid <= !store_empty | filtered_valid;
      end
      quad_pop <= pop;
    end
  end

  // STORE
  // Every arriving quad is written at write_index, which is always a free entry, so the
  // entry enables do not depend on quad_out_ready. The index moves only if the quad stays.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] texel;

    txd_clock_gate u_gate (
      .clk         (clk),
      .enable      (filtered_valid & (write_index == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      texel <= filtered_texel;
    end

    assign store[entry] = texel;
  end

  // INDICES
  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= 4'd0;
      write_index <= 4'd0;
      store_count <= 4'd0;
    end else begin
      if (store_take) begin
        read_index <= (read_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      if (store_put) begin
        write_index <= (write_index == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      store_count <= store_count + 4'(store_put) - 4'(store_take);
    end
  end

  // OVERFLOW CHECK
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(filtered_valid && store_full && !pop)) else $error("output queue overflow");
    end
  end

endmodule
