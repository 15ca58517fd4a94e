// Register ring master, a model of the next node, and the frame and answer checks.
module txd_tb_ring (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import txd_ref_pkg::*;
  import txd_tb_pkg::*;

  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] POLL = 2'd2;
  localparam logic [1:0] ANSWER = 2'd3;

  localparam logic [1:0] TAKEN = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  localparam int READ_CYCLES = 6;   // taken answer to the read, 3 for the synchronizer and 3 to perform it

  typedef enum int {IDLE, OPEN} node_state_t;

  // SETTINGS

  int background_percent;   // chance of a frame for other nodes in a cycle with nothing queued

  // FRAMES

  logic [47:0] to_send [$];
  int          to_send_id [$];
  int          next_id;
  logic [47:0] replies [int];
  longint      reply_edge [int];
  realtime     reply_time [int];   // the ring edge that captured the frame
  int          driving_id;
  realtime     first_taken_time;   // capture edge of the frame that first_taken found

  bit          captured_valid;
  logic [47:0] captured_frame;
  int          captured_id;
  bit          captured_strict;
  bit          captured_maybe;
  bit          captured_ring_entry;
  bit          captured_core_entry;
  longint      captured_lower [4];   // counter bounds and clk cycle when the frame reached the node
  longint      captured_cycle;
  realtime     captured_time;
  longint      edges;

  // NODE MODEL

  node_state_t state;
  logic [1:0]  open_kind;
  logic [7:0]  open_register;
  logic [31:0] open_value;
  longint      open_edge;
  longint      open_cycle;
  realtime     open_time;      // ring edge of the taken answer
  bit          open_unsure;
  longint      lower_at_taken [4];
  int          accesses_since_reset;

  // FIGURES

  int answers_by_status [4];
  int frames_passed;
  int answers_passed;
  int reads_unsure;
  int reads_checked;
  int reads_timed;
  int writes_dropped;
  int read_open_max;
  int write_open_max;

  // NEXT NODE

  int          next_state;   // 0 idle, 1 open, 2 result waiting
  int          next_countdown;
  logic [1:0]  next_kind;
  logic [7:0]  next_register;
  logic [31:0] next_value;
  logic [31:0] next_registers [256];

  initial begin
    background_percent = 0;
    next_id = 1;
    driving_id = 0;
    first_taken_time = 0;
    captured_valid = 0;
    captured_frame = '0;
    captured_id = 0;
    captured_strict = 0;
    captured_maybe = 0;
    captured_ring_entry = 0;
    captured_core_entry = 0;
    captured_cycle = 0;
    captured_time = 0;
    for (int c = 0; c < 4; c++) begin
      captured_lower[c] = 0;
    end
    edges = 0;
    state = IDLE;
    open_kind = READ;
    open_register = '0;
    open_value = '0;
    open_edge = 0;
    open_cycle = 0;
    open_time = 0;
    open_unsure = 0;
    accesses_since_reset = 0;
    for (int s = 0; s < 4; s++) begin
      answers_by_status[s] = 0;
      lower_at_taken[s] = 0;
    end
    frames_passed = 0;
    answers_passed = 0;
    reads_unsure = 0;
    reads_checked = 0;
    reads_timed = 0;
    writes_dropped = 0;
    read_open_max = 0;
    write_open_max = 0;
    next_state = 0;
    next_countdown = 0;
    next_kind = READ;
    next_register = '0;
    next_value = '0;
    for (int a = 0; a < 256; a++) begin
      next_registers[a] = '0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [47:0] make_frame(logic [1:0] kind, logic [7:0] address, logic [31:0] data,
                                             logic [1:0] status, logic [3:0] hop);
    return {hop, kind, status, address, data};
  endfunction

  // SEQUENCER CALLS

  // Jobs from the sequencer run one at a time in a server process, so that the protocol code exists once.
  localparam int JOB_FRAME = 0;
  localparam int JOB_ACCESS = 1;
  localparam int JOB_POLL = 2;
  localparam int JOB_FIRST = 3;

  // one frame, and what came back for it
  task automatic exchange(logic [1:0] kind, logic [7:0] address, logic [31:0] data, logic [3:0] hop,
                          output logic [47:0] reply);
    longint answer_edge;
    txd_wait::ring_job(JOB_FRAME, kind, address, data, hop, reply, answer_edge);
  endtask

  // opens an access and polls it to its end: done, or refused after a reset
  task automatic access(logic [1:0] kind, logic [7:0] address, logic [31:0] data, output logic [1:0] status,
                        output logic [31:0] value);
    logic [47:0] reply;
    longint answer_edge;
    txd_wait::ring_job(JOB_ACCESS, kind, address, data, 4'd0, reply, answer_edge);
    status = reply[41:40];
    value = reply[31:0];
  endtask

  task automatic poll_to_end(output logic [1:0] status, output logic [31:0] value);
    logic [47:0] reply;
    longint answer_edge;
    txd_wait::ring_job(JOB_POLL, POLL, 8'h00, 32'h0, 4'd0, reply, answer_edge);
    status = reply[41:40];
    value = reply[31:0];
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    access(WRITE, address, data, status, value);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    access(READ, address, $urandom, status, value);
  endtask

  // one frame a cycle to this node until one is taken; gives the ring edge of that answer
  task automatic first_taken(logic [1:0] kind, logic [7:0] address, logic [31:0] data, output longint answer_edge);
    logic [47:0] reply;
    txd_wait::ring_job(JOB_FIRST, kind, address, data, 4'd0, reply, answer_edge);
  endtask

  // SERVER

  task automatic send_frame(logic [1:0] kind, logic [7:0] address, logic [31:0] data, logic [3:0] hop,
                            output logic [47:0] reply, output longint answer_edge);
    int id;
    int waited;
    id = next_id;
    next_id++;
    to_send.push_back(make_frame(kind, address, data, 2'd0, hop));
    to_send_id.push_back(id);
    waited = 0;
    reply = '0;
    answer_edge = -1;
    while (!replies.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("ring frame %0d never came back", id));
        return;
      end
    end
    reply = replies[id];
    answer_edge = reply_edge[id];
    replies.delete(id);
    reply_edge.delete(id);
    reply_time.delete(id);
  endtask

  task automatic serve_poll(output logic [47:0] reply);
    longint answer_edge;
    for (int tries = 0; tries < 3000; tries++) begin
      send_frame(POLL, 8'($urandom), $urandom, 4'd0, reply, answer_edge);
      if (reply[41:40] == DONE || reply[41:40] == REFUSED) begin
        return;
      end
      repeat (random_below(3)) @(posedge ring_clk);
    end
    fail("ring access never done");
  endtask

  task automatic serve_access(ring_job_t job, output logic [47:0] reply);
    longint answer_edge;
    for (int tries = 0; tries < 3000; tries++) begin
      send_frame(job.frame_kind, job.address, job.data, 4'd0, reply, answer_edge);
      if (reply[41:40] == TAKEN) begin
        serve_poll(reply);
        return;
      end
      repeat (1 + random_below(3)) @(posedge ring_clk);
    end
    fail($sformatf("ring access to register %h never taken", job.address));
  endtask

  // Frames to this node driven at consecutive ring edges from the next one, outside the job server, which must be
  // idle. Gives each answer and the time of the ring edge that captured its frame.
  task automatic send_run(logic [47:0] frames [$], output logic [47:0] answers [$], output realtime times [$]);
    int ids [$];
    int waited;
    answers.delete();
    times.delete();
    foreach (frames[i]) begin
      ids.push_back(next_id);
      to_send.push_back(frames[i]);
      to_send_id.push_back(next_id);
      next_id++;
    end
    waited = 0;
    while (!replies.exists(ids[ids.size() - 1]) && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    foreach (ids[i]) begin
      if (!replies.exists(ids[i])) begin
        fail($sformatf("ring frame %0d never came back", ids[i]));
        answers.push_back('0);
        times.push_back(NEVER);
      end else begin
        answers.push_back(replies[ids[i]]);
        times.push_back(reply_time[ids[i]]);
        replies.delete(ids[i]);
        reply_edge.delete(ids[i]);
        reply_time.delete(ids[i]);
      end
    end
  endtask

  task automatic serve_first(ring_job_t job, output logic [47:0] reply, output longint answer_edge);
    int ids [$];
    int id;
    answer_edge = -1;
    reply = '0;
    for (int n = 0; n < 400 && answer_edge < 0; n++) begin
      id = next_id;
      next_id++;
      to_send.push_back(make_frame(job.frame_kind, job.address, job.data, 2'd0, 4'd0));
      to_send_id.push_back(id);
      ids.push_back(id);
      @(posedge ring_clk);
      while (ids.size() > 0 && replies.exists(ids[0])) begin
        if (replies[ids[0]][41:40] == TAKEN && answer_edge < 0) begin
          answer_edge = reply_edge[ids[0]];
          reply = replies[ids[0]];
          first_taken_time = reply_time[ids[0]];
        end
        replies.delete(ids[0]);
        reply_edge.delete(ids[0]);
        reply_time.delete(ids[0]);
        void'(ids.pop_front());
      end
    end
    repeat (4) @(posedge ring_clk);
    foreach (ids[i]) begin
      replies.delete(ids[i]);
      reply_edge.delete(ids[i]);
      reply_time.delete(ids[i]);
    end
    if (answer_edge < 0) begin
      fail("no ring frame was taken after the reset");
    end
  endtask

  initial begin
    ring_job_t job;
    logic [47:0] reply;
    longint answer_edge;
    #(0.001);
    seed_process(6);
    forever begin
      while (ring_jobs.size() == 0) begin
        @(posedge ring_clk);
      end
      job = ring_jobs[0];
      answer_edge = -1;
      case (job.kind)
        JOB_FRAME: send_frame(job.frame_kind, job.address, job.data, job.hop, reply, answer_edge);
        JOB_ACCESS: serve_access(job, reply);
        JOB_POLL: serve_poll(reply);
        default: serve_first(job, reply, answer_edge);
      endcase
      ring_job_reply[ring_jobs_done] = reply;
      ring_job_edge[ring_jobs_done] = answer_edge;
      void'(ring_jobs.pop_front());
      ring_jobs_done++;
    end
  end

  // NODE MODEL

  function automatic bit is_descriptor(logic [7:0] address);
    return address < 8'h40 && address[1:0] != 2'd3;
  endfunction

  function automatic void open_access(logic [1:0] kind, logic [7:0] address, logic [31:0] data);
    state = OPEN;
    accesses_since_reset++;
    open_kind = kind;
    open_register = address;
    open_value = data;
    open_edge = edges;
    open_cycle = captured_cycle;
    open_time = captured_time;
    open_unsure = 0;
    for (int c = 0; c < 4; c++) begin
      lower_at_taken[c] = captured_lower[c];
    end
    if (kind == WRITE && is_descriptor(address)) begin
      write_open = 1;
      open_address = address;
      open_data = data;
    end
    state_epoch++;
  endfunction

  function automatic void commit_write();
    int c;
    if (is_descriptor(open_register)) begin
      registers[open_register] = open_value & register_mask(open_register);
      register_unsure[open_register] = 0;
      surface_drop_start[open_register[5:2]] = open_cycle;
      surface_drop_done[open_register[5:2]] = cycle;
    end else if (open_register == 8'h40 && open_value[0]) begin
      drop_start_cycle = open_cycle;
      drop_done_cycle = cycle;
    end else if (is_counter(open_register)) begin
      c = int'(open_register - 8'h48);
      counter_zero_low[c] = lower_at_taken[c];
      counter_zero_high[c] = counter_upper(c);
    end
    write_open = 0;
    state_epoch++;
  endfunction

  // the open write never reached its write cycle, so the ring reset dropped it
  function automatic void dropped_write();
    writes_dropped++;
    write_open = 0;
    state_epoch++;
  endfunction

  // the open write may or may not have been performed
  function automatic void unsure_write();
    int c;
    if (is_descriptor(open_register)) begin
      register_other[open_register] = open_value & register_mask(open_register);
      register_unsure[open_register] = 1;
    end else if (is_counter(open_register)) begin
      c = int'(open_register - 8'h48);
      counter_zero_high[c] = counter_upper(c);
    end
    write_open = 0;
    state_epoch++;
  endfunction

  function automatic void check_read(logic [31:0] value);
    longint low;
    longint high;
    longint bound;
    int c;
    logic [31:0] expected;
    if (open_unsure) begin
      reads_unsure++;
      return;
    end
    reads_checked++;
    if (is_counter(open_register)) begin
      c = int'(open_register - 8'h48);
      low = lower_at_taken[c] - counter_zero_high[c];
      high = counter_upper(c) - counter_zero_low[c];
      // The core sees the request two to three clk cycles after the taken answer and reads at once, so the value
      // holds no quad returned more than READ_CYCLES later. A value taken when the acknowledge comes back through
      // the node's synchronizer would be two ring cycles late.
      if (c == 0) begin
        bound = returned_by(open_time + real'(READ_CYCLES) * clk_period);
        if (bound >= 0 && bound - counter_zero_low[c] < high) begin
          high = bound - counter_zero_low[c];
          reads_timed++;
        end
      end
      if (low < 0) begin
        low = 0;
      end
      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("counter %h read %0d, outside %0d to %0d", open_register, value, low, high));
      end
      return;
    end
    expected = is_descriptor(open_register) ? registers[open_register] : 32'h0;
    if (is_descriptor(open_register) && register_unsure[open_register] && value === register_other[open_register]) begin
      registers[open_register] = value;
      register_unsure[open_register] = 0;
      return;
    end
    if (value !== expected) begin
      fail($sformatf("register %h read %h, expected %h", open_register, value, expected));
    end
    register_unsure[open_register] = 0;
  endfunction

  // answer of this node to a read, write or poll, against the node model
  function automatic void judge_answer(logic [47:0] request, logic [47:0] reply, bit strict, bit maybe);
    logic [1:0] kind;
    logic [1:0] status;
    string name;
    kind = request[43:42];
    status = reply[41:40];
    name = $sformatf("answer %h to %h", reply, request);
    answers_by_status[status]++;

    if (reply[47:42] !== {4'd0, ANSWER} || reply[39:32] !== request[39:32]) begin
      fail($sformatf("%s: kind, hop or address changed", name));
    end
    if (status != DONE && reply[31:0] !== request[31:0]) begin
      fail($sformatf("%s: data changed", name));
    end
    if (strict) begin
      if (status != REFUSED) begin
        fail($sformatf("%s: the node is in reset and must refuse", name));
      end
      return;
    end
    if (maybe && status == REFUSED) begin
      return;
    end
    if (maybe) begin
      open_unsure = 1;
    end

    case (state)
      IDLE: begin
        if (kind == POLL) begin
          if (status != REFUSED) fail($sformatf("%s: poll with nothing open must be refused", name));
        end else if (status == TAKEN) begin
          open_access(kind, request[39:32], request[31:0]);
        end else begin
          fail($sformatf("%s: an idle node must take an access", name));
        end
      end

      OPEN: begin
        if (kind == POLL && status == DONE) begin
          if (open_kind == WRITE) begin
            if (reply[31:0] !== open_value) begin
              fail($sformatf("%s: done with %h, the data written was %h", name, reply[31:0], open_value));
            end
            commit_write();
            if (edges - open_edge > write_open_max) write_open_max = int'(edges - open_edge);
          end else begin
            check_read(reply[31:0]);
            if (edges - open_edge > read_open_max) read_open_max = int'(edges - open_edge);
          end
          state = IDLE;
        end else if (kind != POLL && status == TAKEN) begin
          // the result was waiting and is dropped
          if (open_kind == WRITE) begin
            commit_write();
          end
          open_access(kind, request[39:32], request[31:0]);
        end else if (status == BUSY) begin
          if (open_kind == READ && !open_unsure && edges - open_edge > 16) begin
            fail($sformatf("%s: a read still open %0d ring cycles after it was taken", name, edges - open_edge));
          end
        end else begin
          fail($sformatf("%s: not an answer for an open access", name));
        end
      end
    endcase
  endfunction

  // RESET WINDOWS

  // A frame captured at this edge meets the node normally, either way, or refusing. Each reset is applied to the node
  // model at the first capture at which the node surely refuses, or once its window has passed.
  function automatic void reset_windows(output bit strict, output bit maybe, output bit ring_entry,
                                        output bit core_entry);
    int side [2];
    bit entry [2];
    for (int p = 0; p < 2; p++) begin
      side[p] = node_side(p, $realtime);
      entry[p] = node_entry_due[p] && (side[p] == 2 || (!reset_window[p].low && $realtime >= reset_window[p].take_last));
      if (entry[p]) begin
        node_entry_due[p] = 0;
      end
    end
    strict = side[0] == 2 || side[1] == 2;
    maybe = !strict && (side[0] == 1 || side[1] == 1);
    core_entry = entry[CORE_PIN];
    ring_entry = entry[RING_PIN];
  endfunction

  // MONITOR AND DRIVER

  always @(posedge ring_clk) begin
    logic [47:0] expected;
    logic [47:0] passed;
    logic [47:0] frame;
    bit strict;
    bit maybe;
    bit ring_entry;
    bit core_entry;

    edges++;
    if (edges == 1) begin
      seed_process(5);
    end

    // CHECK THE FRAME CAPTURED AT THE EDGE BEFORE
    if (edges >= 3) begin
      if (captured_ring_entry || captured_core_entry) begin
        accesses_since_reset = 0;
      end
      // A write that the node took before it refused reaches the core side well before the reset does. rst_n
      // clears the registers anyway, so only ring_rst_n decides what the write left.
      if (captured_ring_entry && state == OPEN && open_kind == WRITE) begin
        if (write_stays_waiting) begin
          dropped_write();
        end else if (write_must_land) begin
          commit_write();
        end else begin
          unsure_write();
        end
      end
      if (captured_ring_entry || captured_core_entry) begin
        state = IDLE;
      end
      if (state == OPEN && (captured_strict || captured_maybe)) begin
        open_unsure = 1;
      end
      if (state == OPEN && edges - open_edge == 4000) begin
        fail($sformatf("ring access to register %h open for 4000 ring cycles", open_register));
      end

      if (ring_out_valid !== captured_valid) begin
        fail($sformatf("ring_out_valid is %b, the frame path had %b", ring_out_valid, captured_valid));
      end else if (captured_valid) begin
        if ($isunknown(ring_out_data)) begin
          fail("ring_out_data is unknown while valid");
        end else if (captured_frame[43:42] == ANSWER) begin
          answers_passed++;
          if (ring_out_data !== captured_frame) begin
            fail($sformatf("answer %h left the node as %h", captured_frame, ring_out_data));
          end
        end else if (captured_frame[47:44] != 4'd0) begin
          frames_passed++;
          expected = captured_frame;
          expected[47:44] = captured_frame[47:44] - 4'd1;
          if (ring_out_data !== expected) begin
            fail($sformatf("frame %h for a later node left the node as %h", captured_frame, ring_out_data));
          end
        end else begin
          judge_answer(captured_frame, ring_out_data, captured_strict, captured_maybe);
        end
      end

      // the next node, which returns every frame to the master
      if (next_state == 1) begin
        next_countdown--;
        if (next_countdown == 0) begin
          next_state = 2;
          if (next_kind == WRITE) begin
            next_registers[next_register] = next_value;
          end else begin
            next_value = next_registers[next_register];
          end
        end
      end
      if (ring_out_valid === 1'b1 && captured_valid) begin
        frame = ring_out_data;
        passed = frame;
        if (frame[43:42] != ANSWER && frame[47:44] != 4'd0) begin
          passed[47:44] = frame[47:44] - 4'd1;
        end else if (frame[43:42] != ANSWER) begin
          passed[43:42] = ANSWER;
          if (frame[43:42] == POLL) begin
            passed[41:40] = (next_state == 2) ? DONE : ((next_state == 1) ? BUSY : REFUSED);
            if (next_state == 2) begin
              passed[31:0] = next_value;
              next_state = 0;
            end
          end else if (next_state == 1) begin
            passed[41:40] = BUSY;
          end else begin
            passed[41:40] = TAKEN;
            next_state = 1;
            next_countdown = 3;
            next_kind = frame[43:42];
            next_register = frame[39:32];
            next_value = frame[31:0];
          end
        end
        if (captured_id != 0) begin
          replies[captured_id] = (captured_frame[43:42] != ANSWER && captured_frame[47:44] == 4'd0) ? frame : passed;
          reply_edge[captured_id] = edges;
          reply_time[captured_id] = captured_time;
        end
      end
    end

    // CAPTURE
    reset_windows(strict, maybe, ring_entry, core_entry);
    captured_valid = ring_in_valid;
    captured_frame = ring_in_data;
    captured_id = driving_id;
    captured_strict = strict;
    captured_maybe = maybe;
    captured_ring_entry = ring_entry;
    captured_core_entry = core_entry;
    captured_cycle = cycle;
    captured_time = $realtime;
    for (int c = 0; c < 4; c++) begin
      captured_lower[c] = counter_lower(c);
    end

    // NEXT FRAME
    if (to_send.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= to_send.pop_front();
      driving_id = to_send_id.pop_front();
    end else if (chance(background_percent)) begin
      // frames for nodes further on, and answers on their way back
      if (chance(50)) begin
        frame = make_frame(2'(random_below(3)), 8'($urandom), $urandom, 2'd0, 4'(random_range(2, 15)));
      end else begin
        frame = make_frame(ANSWER, 8'($urandom), $urandom, 2'($urandom), 4'($urandom));
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= frame;
      driving_id = 0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {48{1'b1}} & 48'($urandom);
      driving_id = 0;
    end
    -> ring_edge;
  end

endmodule
