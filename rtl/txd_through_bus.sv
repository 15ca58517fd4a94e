// Load-store return bus carried across the block in two register stages.
module txd_through_bus (
  input  logic         clk,
  input  logic [255:0] lsu_in_data,
  input  logic [15:0]  lsu_in_ctrl,
  output logic [255:0] lsu_out_data,
  output logic [15:0]  lsu_out_ctrl
);

  // The bus belongs to the load-store unit, so neither stage has a reset or a clock gate.
  logic [255:0] west_data;
  logic [15:0]  west_ctrl;

  // WEST STAGE
  always_ff @(posedge clk) begin
    west_data <= lsu_in_data;
    west_ctrl <= lsu_in_ctrl;
  end

  // EAST STAGE
  always_ff @(posedge clk) begin
    lsu_out_data <= west_data;
    lsu_out_ctrl <= west_ctrl;
  end

endmodule
