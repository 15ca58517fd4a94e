// Project's simulation model of the ASAP7 kit macro fakeram_256x64, in place of the kit's.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        unknown_control;

  // An enabled edge with an unknown enable, write or address spoils every word, since the macro promises nothing then.
  assign unknown_control = (ce_in === 1'bx) || (ce_in === 1'b1 && ((we_in === 1'bx) || ((^addr_in) === 1'bx)));

  // ARRAY
  always_ff @(posedge clk) begin
    if (unknown_control) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ PORT
  // The kit's model ORs a write into the old word and shows data after a write. Here a write stores wd_in, and
  // rd_out is unknown after every edge without a read, so a bench catches any use of a bank output out of turn.
  always_ff @(posedge clk) begin
    if (!unknown_control && ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
