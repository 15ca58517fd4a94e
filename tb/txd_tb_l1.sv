// Texture L1 model: returns image beats in request order under return credits.
module txd_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l1_req_valid,
  output logic         l1_req_ready,
  input  logic [39:0]  l1_req_data,
  output logic         l1_ret_valid,
  output logic [255:0] l1_ret_data,
  input  logic         l1_ret_credit
);
  import txd_ref_pkg::*;
  import txd_tb_pkg::*;

  // SETTINGS

  int ready_percent;       // l1_req_ready high in this share of cycles
  int stall_percent;       // chance a cycle starts a long stretch of l1_req_ready low
  int pause_percent;       // chance of no beat in a cycle that could have one
  int latency_low;         // request to first beat, in cycles
  int latency_high;

  // STATE

  typedef struct {
    logic [37:0] address;
    logic [37:0] request;
    logic        last;
    longint      due;
    realtime     taken;    // clk edge of the request's transfer
  } beat_t;

  beat_t  queue [$];
  int     credits;
  realtime credit_times [$];     // clk edge of each credit held, oldest first
  int     stall_left;
  bit     request_held;
  logic [39:0] request_data_held;
  bit     returning;
  int     credit_pulses;       // pulses since the last rise of rst_n
  longint last_credit_cycle;
  int     high_samples;
  longint last_due;
  bit     seeded;
  bit     group_partial;         // some beats of a group returned, the rest owed
  int     credits_at_reset;      // credits held, beats of group reads owed and a group half returned, at the last
  int     group_beats_at_reset;  // sample of rst_n low after a high one
  bit     partial_at_reset;
  int     requests_dropped;      // transfers while rst_n is low
  int     credits_ignored;       // credit pulses while rst_n is low
  realtime last_dropped_time;    // clk edge of the last transfer dropped

  initial begin
    ready_percent = 100;
    stall_percent = 0;
    pause_percent = 0;
    latency_low = 2;
    latency_high = 8;
    credits = 0;
    stall_left = 0;
    request_held = 0;
    request_data_held = '0;
    returning = 0;
    credit_pulses = 0;
    last_credit_cycle = 0;
    high_samples = 0;
    last_due = 0;
    seeded = 0;
    group_partial = 0;
    credits_at_reset = 0;
    group_beats_at_reset = 0;
    partial_at_reset = 0;
    requests_dropped = 0;
    credits_ignored = 0;
    last_dropped_time = 0.0;
    l1_req_ready = 1'b0;
    l1_ret_valid = 1'b0;
    l1_ret_data = '0;
  end

  // MONITOR AND DRIVER

  always @(posedge clk) begin
    logic [37:0] address;
    int beats;
    beat_t beat;
    bit transfer;

    if (!seeded) begin
      seed_process(4);
      seeded = 1;
    end
    if (core_side(CORE_PIN, $realtime) == 2) begin
      if (l1_req_valid === 1'b1) begin
        fail("l1_req_valid high while the reset acts");
      end
      if (l1_ret_credit === 1'b1) begin
        fail("l1_ret_credit high while the reset acts");
      end
    end
    if (!rst_n) begin
      if (high_samples > 0) begin
        credits_at_reset = credits;
        group_beats_at_reset = 0;
        foreach (queue[i]) begin
          if (legal_beats.exists(queue[i].request) && legal_beats[queue[i].request] > 1) begin
            group_beats_at_reset++;
          end
        end
        partial_at_reset = group_partial;
      end
      if (l1_req_valid === 1'b1 && l1_req_ready) begin
        requests_dropped++;
        last_dropped_time = $realtime;
      end
      if (l1_ret_credit === 1'b1) begin
        credits_ignored++;
      end

      // the L1 drops its requests and credits with rst_n
      group_partial = 0;
      queue.delete();
      credits = 0;
      credit_times.delete();
      beats_outstanding = 0;
      request_held = 0;
      returning = 0;
      credit_pulses = 0;
      high_samples = 0;
      last_due = 0;
      l1_ret_valid <= 1'b0;
      l1_ret_data <= random_beat();
      l1_req_ready <= chance(50);
    end else begin
      high_samples++;

      if (reset_acted && (l1_req_valid !== 1'b0 && l1_req_valid !== 1'b1)) begin
        fail("l1_req_valid is unknown");
      end
      if (reset_acted && (l1_ret_credit !== 1'b0 && l1_ret_credit !== 1'b1)) begin
        fail("l1_ret_credit is unknown");
      end

      // CREDITS
      if (l1_ret_credit === 1'b1) begin
        if (before_act($realtime)) begin
          fail("l1_ret_credit counted after rst_n rose, before the reset acted");
        end
        credits++;
        credit_times.push_back($realtime);
        credit_pulses++;
        if (credit_pulses >= 2 && credit_pulses <= 4 && last_credit_cycle != cycle - 1) begin
          fail($sformatf("reset credit %0d came %0d cycles after the one before", credit_pulses,
                         cycle - last_credit_cycle));
        end
        last_credit_cycle = cycle;
        if (credits > 4) begin
          fail($sformatf("the L1 holds %0d credits, more than the four return entries", credits));
        end
      end
      if (credit_pulses < 4 && high_samples == 64) begin
        fail($sformatf("only %0d credits within 64 cycles of the reset", credit_pulses));
      end

      // BEAT TAKEN IN THE CYCLE JUST ENDED
      if (returning) begin
        beats_outstanding--;
        last_beat_cycle = cycle;
      end

      // REQUEST
      transfer = (l1_req_valid === 1'b1) && l1_req_ready;
      if (reset_acted && request_held && l1_req_valid !== 1'b1) begin
        fail("l1_req_valid fell before its transfer");
      end
      if (reset_acted && request_held && l1_req_valid === 1'b1 && l1_req_data !== request_data_held) begin
        fail("l1_req_data changed while valid and not ready");
      end
      if (reset_acted && l1_req_valid === 1'b1 && $isunknown(l1_req_data)) begin
        fail("l1_req_data is unknown while valid");
      end
      request_held = (l1_req_valid === 1'b1) && !l1_req_ready;
      request_data_held = l1_req_data;

      if (transfer) begin
        address = l1_req_data[37:0];
        beats = int'(l1_req_data[39:38]) + 1;
        if (before_act($realtime)) begin
          fail($sformatf("L1 request at %h taken after rst_n rose, before the reset acted", address));
        end
        check_request(address, beats);
        last_request_cycle = cycle;
        request_cycle[address] = cycle;
        beats_outstanding += beats;
        if (beats_outstanding > 4) begin
          fail($sformatf("%0d beats requested and not returned, more than the four return entries",
                         beats_outstanding));
        end
        for (int b = 0; b < beats; b++) begin
          beat.address = address + 38'(b);
          beat.request = address;
          beat.last = (b == beats - 1);
          beat.taken = $realtime;
          beat.due = cycle + longint'(random_range(latency_low, latency_high));
          if (beat.due <= last_due) begin
            beat.due = last_due + 1;
          end
          last_due = beat.due;
          queue.push_back(beat);
        end
      end

      // NEXT BEAT
      returning = 0;
      if (queue.size() > 0 && queue[0].due <= cycle && credits > 0 && !chance(pause_percent)) begin
        beat = queue.pop_front();
        if (stale(beat.taken)) begin
          fail($sformatf("beat %h returned for the request at %h, taken at %0t before the last rst_n acted", beat.address,
                         beat.request, beat.taken));
        end
        if (stale(credit_times[0])) begin
          fail($sformatf("beat %h returned on a credit granted at %0t, before the last rst_n acted", beat.address,
                         credit_times[0]));
        end
        credits--;
        void'(credit_times.pop_front());
        returning = 1;
        l1_ret_valid <= 1'b1;
        l1_ret_data <= read_beat(beat.address);
        if (beat.last && legal_beats.exists(beat.request) && legal_beats[beat.request] > 1) begin
          fill_last_beat_cycle[beat.request] = cycle + 1;
        end
        group_partial = !beat.last && legal_beats.exists(beat.request) && legal_beats[beat.request] > 1;
      end else begin
        l1_ret_valid <= 1'b0;
        l1_ret_data <= random_beat();
      end

      // NEXT READY
      if (stall_left > 0) begin
        stall_left--;
        l1_req_ready <= 1'b0;
      end else if (chance(stall_percent)) begin
        stall_left = random_range(10, 60);
        l1_req_ready <= 1'b0;
      end else begin
        l1_req_ready <= chance(ready_percent);
      end
    end
  end

  // RESET ORDER
  // Whether the reset of the last fall of rst_n had surely acted is judged from its window. A request or credit
  // at or before the last edge at which it may still act belongs to the block's state before the reset.

  function automatic bit before_act(realtime t);
    return reset_window[CORE_PIN].fall < t && t <= reset_window[CORE_PIN].act_sure;
  endfunction

  function automatic bit stale(realtime taken);
    return taken <= reset_window[CORE_PIN].act_sure && $realtime > reset_window[CORE_PIN].act_sure;
  endfunction

  // REQUEST CHECKS

  function automatic void check_request(logic [37:0] address, int beats);
    logic [37:0] line;
    if (beats > 3) begin
      fail($sformatf("L1 request for %0d beats at %h", beats, address));
      return;
    end
    if (!legal_beats.exists(address)) begin
      fail($sformatf("L1 request at %h, neither a header line nor a group of any surface", address));
      return;
    end
    if (legal_beats[address] != beats) begin
      fail($sformatf("L1 request for %0d beats at %h, where %0d are due", beats, address, legal_beats[address]));
    end
    if (!needed.exists(address) || needed[address] <= 0) begin
      fail($sformatf("L1 request at %h, which no quad in flight reads", address));
    end

    if (beats == 1) begin
      header_requests++;
      if (header_waiting.exists(address)) begin
        header_waiting[address]++;
      end else begin
        header_waiting[address] = 1;
      end
      return;
    end

    group_requests++;
    if (fills_waiting.exists(address)) begin
      fills_waiting[address]++;
    end else begin
      fills_waiting[address] = 1;
    end
    fill_request_cycle[address] = cycle;

    // a group address comes from its header, so the header line was fetched and counted before it
    line = line_of_group[address];
    if (header_waiting.exists(line) && header_waiting[line] > 0) begin
      headers_confirmed += unsigned'(header_waiting[line]);
      header_waiting[line] = 0;
    end
    if (drop_done_cycle > 0 && cycle > drop_done_cycle
        && (!request_cycle.exists(line) || request_cycle[line] < drop_start_cycle)) begin
      fail($sformatf("group %h fetched with a header line kept through an invalidate or reset", address));
    end
  endfunction

endmodule
