// Register ring node and the ring side of the register access handshake.
module txd_ring_node (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_ring,

  // RING FRAMES
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // ACCESS TO THE CORE DOMAIN
  output logic         access_request,
  output logic         access_write,
  output logic [7:0]   access_address,
  output logic [31:0]  access_wdata,
  input  logic         access_ack,
  input  logic [31:0]  access_rdata
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_POLL = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  localparam logic [1:0] STATUS_TAKEN = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd3;

  logic [31:0] frame_data;
  logic [7:0]  frame_address;
  logic [1:0]  frame_kind;
  logic [3:0]  frame_hop;

  logic        ack_seen;
  logic        result_valid;
  logic [31:0] access_data;

  logic        in_reset;
  logic        access_open;
  logic        addressed;
  logic        poll;
  logic        access_kind;
  logic        answer_done;
  logic        take;
  logic        collect;
  logic        ack_arrived;
  logic [1:0]  answer_status;
  logic [47:0] frame_next;

  // FRAME FIELDS
  assign frame_data = ring_in_data[31:0];
  assign frame_address = ring_in_data[39:32];
  assign frame_kind = ring_in_data[43:42];
  assign frame_hop = ring_in_data[47:44];

  // ACKNOWLEDGE SYNCHRONIZER
  // The node sees the true level after either reset.
  txd_sync u_ack_sync (
    .clk (clk),
    .d   (access_ack),
    .q   (ack_seen)
  );

  // ACCESS STATE
  // The access stays open until the acknowledge is seen low again, also after a reset.
  assign in_reset = rst | core_rst_ring;
  assign access_open = access_request | ack_seen;
  assign addressed = frame_kind != KIND_ANSWER && frame_hop == 4'd0;
  assign poll = frame_kind == KIND_POLL;
  assign access_kind = frame_kind == KIND_READ || frame_kind == KIND_WRITE;

  always_comb begin
    if (in_reset) begin
      answer_status = STATUS_REFUSED;
    end else if (access_open) begin
      answer_status = STATUS_BUSY;
    end else if (poll) begin
      answer_status = result_valid ? STATUS_DONE : STATUS_REFUSED;
    end else begin
      answer_status = STATUS_TAKEN;
    end
  end

  assign answer_done = poll && answer_status == STATUS_DONE;
  assign take = ring_in_valid && addressed && access_kind && answer_status == STATUS_TAKEN;
  assign collect = ring_in_valid && addressed && answer_done;
  assign ack_arrived = access_request & ack_seen;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      access_request <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (take) begin
        access_request <= 1'b1;
      end else if (ack_arrived) begin
        access_request <= 1'b0;
      end
      if (ack_arrived) begin
        result_valid <= 1'b1;
      end else if (collect) begin
        result_valid <= 1'b0;
      end
    end
  end

  // HELD ACCESS
  // The write data stays here until the acknowledge arrives, then a read's data replaces it.
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= frame_kind == KIND_WRITE;
      access_address <= frame_address;
    end
    if (take) begin
      access_data <= frame_data;
    end else if (ack_arrived && !access_write) begin
      access_data <= access_rdata;
    end
  end

  assign access_wdata = access_data;

  // FRAME PATH
  always_comb begin
    frame_next = ring_in_data;
    if (addressed) begin
      frame_next[43:42] = KIND_ANSWER;
      frame_next[41:40] = answer_status;
      if (answer_done) begin
        frame_next[31:0] = access_data;
      end
    end else if (frame_kind != KIND_ANSWER) begin
      frame_next[47:44] = frame_hop - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= frame_next;
  end

endmodule
