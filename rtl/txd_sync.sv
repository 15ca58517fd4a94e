// Two-stage synchronizer for one signal from another clock domain.
module txd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_last;

  // No reset: every input is a level that the receiving side must see as it is,
  // including the reset pins themselves.
  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_last <= stage_first;
  end

  assign q = stage_last;

endmodule
