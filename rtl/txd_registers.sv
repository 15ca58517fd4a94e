// Core side of the register access handshake, with descriptors and counters.
module txd_registers (
  input  logic               clk,
  input  logic               rst,
  input  logic               ring_rst_core,
  input  logic               scan_en,

  // ACCESS FROM THE RING NODE
  input  logic               access_request,
  input  logic               access_write,
  input  logic [7:0]         access_address,
  input  logic [31:0]        access_wdata,
  output logic               access_ack,
  output logic [31:0]        access_rdata,

  // QUIET HANDSHAKE
  output logic               hold_requests,
  input  logic               front_quiet,
  input  logic               fill_open,
  output logic               invalidate,
  output logic               surface_clear,      // a descriptor write, for one cycle
  output logic [3:0]         surface_clear_id,

  // EVENTS
  input  logic               quad_pop,
  input  logic               count_fill,
  input  logic               count_header_miss,
  input  logic               count_conflict,

  // DESCRIPTORS
  output logic [15:0][13:0]  surface_width_m1,
  output logic [15:0][13:0]  surface_height_m1,
  output logic [15:0][37:0]  surface_base,
  output logic [15:0][7:0]   surface_pitch
);

  localparam logic [7:0] ADDRESS_INVALIDATE = 8'h40;
  localparam logic [7:0] ADDRESS_QUAD_COUNT = 8'h48;
  localparam logic [7:0] ADDRESS_FILL_COUNT = 8'h49;
  localparam logic [7:0] ADDRESS_HEADER_MISS_COUNT = 8'h4A;
  localparam logic [7:0] ADDRESS_CONFLICT_COUNT = 8'h4B;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    START,
    WAIT_QUIET,
    WRITE,
    ACK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request_seen;
  logic        take;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic [31:0] write_value;
  logic [31:0] read_value;
  logic [31:0] quad_count;
  logic [31:0] fill_count;
  logic [31:0] header_miss_count;
  logic [31:0] conflict_count;
  logic        write_quad_count;
  logic        write_fill_count;
  logic        write_header_miss_count;
  logic        write_conflict_count;

  // REQUEST SYNCHRONIZER
  // After either reset the wait for a low request sees the true level.
  txd_sync u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_seen)
  );

  // HANDSHAKE STATE
  // A ring reset abandons an access that has not reached its write cycle, and after
  // either reset the core waits for the request to fall before it takes another one.
  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOW: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_seen) begin
          state_next = START;
        end
      end
      START: begin
        state_next = command_write ? WAIT_QUIET : ACK;
      end
      WAIT_QUIET: begin
        if (front_quiet && !fill_open) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        state_next = ACK;
      end
      ACK: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
    if (ring_rst_core) begin
      state_next = WAIT_LOW;
    end
  end

  assign take = state == IDLE && state_next == START;

  // The hold starts with WAIT_QUIET: a quad that leaves the request buffer at the end of START is in F when
  // WAIT_QUIET first tests for quiet. A write into a quiet core holds the buffer for two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      access_ack <= 1'b0;
      hold_requests <= 1'b0;
      invalidate <= 1'b0;
      surface_clear <= 1'b0;
    end else begin
      state <= state_next;
      access_ack <= state_next == ACK;
      hold_requests <= state_next == WAIT_QUIET || state_next == WRITE;
      invalidate <= state_next == WRITE && command_address == ADDRESS_INVALIDATE && command_data[0];
      surface_clear <= state_next == WRITE && command_address[7:6] == 2'd0 && command_address[1:0] != 2'd3;
    end
  end

  assign surface_clear_id = command_address[5:2];

  // HELD COMMAND
  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= access_write;
      command_address <= access_address;
      command_data <= access_wdata;
    end
  end

  // READ
  always_comb begin
    read_value = 32'd0;
    if (command_address[7:6] == 2'd0) begin
      case (command_address[1:0])
        2'd0: begin
          read_value[13:0] = surface_width_m1[command_address[5:2]];
          read_value[29:16] = surface_height_m1[command_address[5:2]];
        end
        2'd1: begin
          read_value = surface_base[command_address[5:2]][31:0];
        end
        2'd2: begin
          read_value[5:0] = surface_base[command_address[5:2]][37:32];
          read_value[15:8] = surface_pitch[command_address[5:2]];
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end else begin
      case (command_address)
        ADDRESS_QUAD_COUNT: read_value = quad_count;
        ADDRESS_FILL_COUNT: read_value = fill_count;
        ADDRESS_HEADER_MISS_COUNT: read_value = header_miss_count;
        ADDRESS_CONFLICT_COUNT: read_value = conflict_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      access_rdata <= read_value;
    end
  end

  // DESCRIPTORS
  // Reset opens every descriptor clock gate and drives zero on the shared write value.
  assign write_value = rst ? 32'd0 : command_data;

  for (genvar surface = 0; surface < 16; surface++) begin : g_surface
    logic        size_clk;
    logic        base_low_clk;
    logic        base_high_clk;
    logic [13:0] width_m1;
    logic [13:0] height_m1;
    logic [31:0] base_low;
    logic [5:0]  base_high;
    logic [7:0]  pitch;

    txd_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (rst | (state == WRITE && command_address == 8'(4 * surface + 0))),
      .test_enable (scan_en),
      .gated_clk   (size_clk)
    );

    txd_clock_gate u_base_low_gate (
      .clk         (clk),
      .enable      (rst | (state == WRITE && command_address == 8'(4 * surface + 1))),
      .test_enable (scan_en),
      .gated_clk   (base_low_clk)
    );

    txd_clock_gate u_base_high_gate (
      .clk         (clk),
      .enable      (rst | (state == WRITE && command_address == 8'(4 * surface + 2))),
      .test_enable (scan_en),
      .gated_clk   (base_high_clk)
    );

    always_ff @(posedge size_clk) begin
      width_m1 <= write_value[13:0];
      height_m1 <= write_value[29:16];
    end

    always_ff @(posedge base_low_clk) begin
      base_low <= write_value;
    end

    always_ff @(posedge base_high_clk) begin
      base_high <= write_value[5:0];
      pitch <= write_value[15:8];
    end

    assign surface_width_m1[surface] = width_m1;
    assign surface_height_m1[surface] = height_m1;
    assign surface_base[surface] = {base_high, base_low};
    assign surface_pitch[surface] = pitch;
  end

  // COUNTERS
  // A write clears a counter, and an event in the same cycle counts after the clear.
  assign write_quad_count = state == WRITE && command_address == ADDRESS_QUAD_COUNT;
  assign write_fill_count = state == WRITE && command_address == ADDRESS_FILL_COUNT;
  assign write_header_miss_count = state == WRITE && command_address == ADDRESS_HEADER_MISS_COUNT;
  assign write_conflict_count = state == WRITE && command_address == ADDRESS_CONFLICT_COUNT;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_count <= 32'd0;
      fill_count <= 32'd0;
      header_miss_count <= 32'd0;
      conflict_count <= 32'd0;
    end else begin
      quad_count <= (write_quad_count ? 32'd0 : quad_count) + 32'(quad_pop);
      fill_count <= (write_fill_count ? 32'd0 : fill_count) + 32'(count_fill);
      header_miss_count <= (write_header_miss_count ? 32'd0 : header_miss_count) + 32'(count_header_miss);
      conflict_count <= (write_conflict_count ? 32'd0 : conflict_count) + 32'(count_conflict);
    end
  end

endmodule
