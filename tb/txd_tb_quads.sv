// Quad source, filtered-quad sink and in-order scoreboard.
module txd_tb_quads (
  input  logic         clk,
  input  logic         rst_n,
  output logic         quad_in_valid,
  input  logic         quad_in_ready,
  output logic [191:0] quad_in_pixel,
  input  logic         quad_out_valid,
  output logic         quad_out_ready,
  input  logic [127:0] quad_out_texel
);
  import txd_ref_pkg::*;
  import txd_tb_pkg::*;

  // SETTINGS

  int gap_percent;      // chance the source idles in a cycle when it is free
  int ready_percent;    // quad_out_ready high in this share of cycles
  int stall_percent;    // chance a cycle starts a long stretch of quad_out_ready low
  bit hold_ready_low;   // quad_out_ready held low

  // SCOREBOARD

  typedef struct {
    logic [191:0]      pixels;
    logic [127:0]      expected [3];
    int                choices;
    int                tag;
    longint            accept_cycle;
    longint            first_valid_cycle;
    int                bank_cycles;          // under the descriptors at its accept
    bit                clean;                // one bank cycle under every state that it may see
    bit                eligible;
    int                requests_at_accept;
    longint            ready_from;           // accept of the oldest quad in flight, itself included
    int                conflict_low;
    logic [37:0]       addresses [$];
    logic [37:0]       groups [$];
    logic [37:0]       group_lines [$];
    longint            group_drop_after [$];  // the group and its header line must have been fetched after this cycle
  } entry_t;

  typedef struct packed {
    int     tag;
    longint accept_cycle;
    longint first_valid_cycle;
    longint output_cycle;
    int     bank_cycles;
    bit     eligible;
  } record_t;

  entry_t       board [$];
  record_t      history [$];
  int           current_tag;

  // FIGURES

  int     hit_latency_max;
  int     hit_latency_count;
  int     quads_checked;
  int     quads_dropped;
  longint fill_wait_sum;      // group request to the first output that reads the group
  longint fill_block_sum;     // last beat of the group to that output
  int     fill_block_max;
  int     fill_count;

  // STATE

  longint last_ready_low_cycle;
  int     high_samples;     // samples of rst_n high since it rose
  int     core_state;       // core_side of rst_n in the cycle just ended
  realtime ready_fell_time; // the clk edges after which quad_in_ready last fell and rose
  realtime ready_rose_time;
  bit     ready_sampled;
  bit     out_held;
  logic [127:0] out_held_texel;
  bit     ready_seen;
  int     first_ready_samples;  // samples from the rise of rst_n to the first ready
  bit     first_ready_taken;    // a quad was offered in that cycle
  int     stall_left;
  int     epoch_seen;
  bit     seeded;

  initial begin
    gap_percent = 0;
    ready_percent = 100;
    stall_percent = 0;
    hold_ready_low = 0;
    force_ready = 0;
    board_size = 0;
    source_valid = 0;
    current_tag = 0;
    hit_latency_max = -1;
    hit_latency_count = 0;
    quads_checked = 0;
    quads_dropped = 0;
    fill_wait_sum = 0;
    fill_block_sum = 0;
    fill_block_max = 0;
    fill_count = 0;
    last_ready_low_cycle = 0;
    high_samples = 0;
    core_state = 0;
    ready_fell_time = 0;
    ready_rose_time = 0;
    ready_sampled = 0;
    out_held = 0;
    out_held_texel = '0;
    ready_seen = 1;
    first_ready_samples = 0;
    first_ready_taken = 0;
    stall_left = 0;
    epoch_seen = 0;
    seeded = 0;
    quad_in_valid = 1'b0;
    quad_in_pixel = '0;
    quad_out_ready = 1'b0;
  end

  // ENTRIES

  function automatic void add_needs(ref entry_t entry, input descriptor_set_t set);
    group_key_t keys [16];
    int count;
    int gx;
    int gy;
    logic [37:0] group;
    logic [37:0] line;
    txd_ref::quad_groups(set, entry.pixels, keys, count);
    for (int k = 0; k < count; k++) begin
      gx = int'(keys[k][21:11]);
      gy = int'(keys[k][10:0]);
      line = txd_ref::header_line_address(set[keys[k][25:22]], gx >> 1, gy >> 1);
      group = txd_ref::group_address_xy(set[keys[k][25:22]], gx, gy);
      entry.addresses.push_back(line);
      entry.addresses.push_back(group);
      entry.groups.push_back(group);
      entry.group_lines.push_back(line);
      entry.group_drop_after.push_back(drop_after(keys[k][25:22]));
      needed[line] = needed.exists(line) ? needed[line] + 1 : 1;
      needed[group] = needed.exists(group) ? needed[group] + 1 : 1;
    end
  endfunction

  function automatic void release_needs(ref entry_t entry);
    foreach (entry.addresses[i]) begin
      needed[entry.addresses[i]]--;
    end
  endfunction

  function automatic void add_choice(ref entry_t entry, input descriptor_set_t set);
    schedule_t schedule;
    txd_bench::make_quad(set, entry.pixels);
    entry.expected[entry.choices] = txd_ref::filter_quad(set, entry.pixels);
    entry.choices++;
    add_needs(entry, set);
    schedule = txd_ref::schedule_of(set, entry.pixels);
    if (int'(schedule.bank_cycles) - 1 < entry.conflict_low) begin
      entry.conflict_low = int'(schedule.bank_cycles) - 1;
    end
    if (schedule.bank_cycles != 1) begin
      entry.clean = 0;
    end
    conflict_high += unsigned'(int'(schedule.bank_cycles) - 1);
  endfunction

  function automatic entry_t accept(logic [191:0] pixels, int tag);
    entry_t entry;
    schedule_t schedule;
    bit ahead_clear;
    int requests;
    descriptor_set_t set;
    set = txd_bench::committed_descriptors();
    entry.pixels = pixels;
    entry.choices = 0;
    entry.tag = tag;
    entry.accept_cycle = cycle;
    entry.first_valid_cycle = -1;
    entry.conflict_low = 1000;
    entry.clean = 1;
    add_choice(entry, set);
    if (write_open) begin
      add_choice(entry, txd_bench::pending_descriptors());
    end
    schedule = txd_ref::schedule_of(set, pixels);
    entry.bank_cycles = int'(schedule.bank_cycles);

    // HIT LATENCY CONDITIONS
    // These stand for F, T and S being empty at the accept: every quad still in flight is a hit of one bank cycle
    // and was accepted at least four cycles earlier, since a hit leaves S at the third edge after its accept, and
    // no L1 request has been made since the oldest of them was accepted. The rest is judged at the output.
    requests = int'(group_requests + header_requests);
    ahead_clear = 1;
    foreach (board[i]) begin
      if (!board[i].clean || board[i].accept_cycle > cycle - 4 || board[i].requests_at_accept != requests) begin
        ahead_clear = 0;
      end
    end
    entry.eligible = ahead_clear && beats_outstanding == 0;
    entry.requests_at_accept = requests;
    entry.ready_from = board.size() > 0 ? board[0].accept_cycle : cycle;
    quads_accepted++;
    return entry;
  endfunction

  function automatic void retire(ref entry_t entry, input logic [127:0] texel);
    bit match;
    int latency;
    record_t record;
    match = 0;
    for (int c = 0; c < entry.choices; c++) begin
      if (texel === entry.expected[c]) begin
        match = 1;
      end
    end
    if (!match) begin
      fail($sformatf("quad accepted at cycle %0d: pixels %h gave %h, expected %h", entry.accept_cycle, entry.pixels,
                     texel, entry.expected[0]));
    end
    quads_checked++;
    quads_returned++;
    conflict_low += unsigned'(entry.conflict_low);
    release_needs(entry);

    // the first output that reads a group proves its fill complete; with two states it is not known which it read
    foreach (entry.groups[i]) begin
      if (entry.choices > 1) begin
        break;
      end
      if (fills_waiting.exists(entry.groups[i]) && fills_waiting[entry.groups[i]] > 0) begin
        fills_confirmed += unsigned'(fills_waiting[entry.groups[i]]);
        fills_waiting[entry.groups[i]] = 0;
        if (fill_request_cycle.exists(entry.groups[i]) && fill_last_beat_cycle.exists(entry.groups[i])) begin
          fill_wait_sum += cycle - fill_request_cycle[entry.groups[i]];
          fill_block_sum += cycle - fill_last_beat_cycle[entry.groups[i]];
          if (cycle - fill_last_beat_cycle[entry.groups[i]] > fill_block_max) begin
            fill_block_max = int'(cycle - fill_last_beat_cycle[entry.groups[i]]);
          end
          fill_count++;
        end
      end
      if (entry.group_drop_after[i] > 0
          && (!request_cycle.exists(entry.groups[i]) || request_cycle[entry.groups[i]] < entry.group_drop_after[i])) begin
        fail($sformatf("quad accepted at cycle %0d read group %h without fetching it after a reset, an invalidate or a descriptor write",
                       entry.accept_cycle, entry.groups[i]));
      end
      if (entry.group_drop_after[i] > 0 && (!request_cycle.exists(entry.group_lines[i])
                                            || request_cycle[entry.group_lines[i]] < entry.group_drop_after[i])) begin
        fail($sformatf("quad accepted at cycle %0d read group %h with header line %h kept through a reset, an invalidate or a descriptor write",
                       entry.accept_cycle, entry.groups[i], entry.group_lines[i]));
      end
    end

    // a hit fetches nothing, and nothing ahead of it waited at the output
    latency = int'(entry.first_valid_cycle - entry.accept_cycle) - 1;
    entry.eligible = entry.eligible && entry.clean && last_ready_low_cycle <= entry.ready_from
                     && entry.requests_at_accept == int'(group_requests + header_requests);
    if (entry.eligible) begin
      hit_latency_count++;
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      if (latency > 11) begin
        fail($sformatf("conflict-free hit accepted at cycle %0d took %0d cycles", entry.accept_cycle, latency));
      end
    end

    record.tag = entry.tag;
    record.accept_cycle = entry.accept_cycle;
    record.first_valid_cycle = entry.first_valid_cycle;
    record.output_cycle = cycle;
    record.bank_cycles = entry.bank_cycles;
    record.eligible = entry.eligible;
    history.push_back(record);
  endfunction

  // MONITOR AND DRIVER

  always @(posedge clk) begin
    entry_t entry;
    bit accepted;
    bit returned;
    descriptor_set_t pending;
    logic [255:0] junk;

    if (!seeded) begin
      seed_process(3);
      seeded = 1;
    end
    high_samples = rst_n ? high_samples + 1 : 0;
    core_state = core_side(CORE_PIN, $realtime);

    // RESET ACTS
    // From here the reset has surely acted: every quad in flight is gone, and so are the registers, the counters,
    // the resident groups and the L1's requests.
    if (core_act_due && core_state == 2) begin
      core_act_due = 0;
      reset_acted = 1;
      quads_dropped += board.size();
      while (board.size() > 0) begin
        entry = board.pop_front();
        release_needs(entry);
      end
      out_held = 0;
      ready_seen = 0;
      core_reset_model();
      core_reset_counts();
      drop_start_cycle = cycle;
      drop_done_cycle = cycle;
    end

    // either state for quads in flight when a descriptor write is taken
    if (state_epoch != epoch_seen) begin
      epoch_seen = state_epoch;
      if (write_open && !old_state_only) begin
        pending = txd_bench::pending_descriptors();
        foreach (board[i]) begin
          if (board[i].choices < 3) begin
            entry = board[i];
            add_choice(entry, pending);
            board[i] = entry;
          end
        end
      end
    end

    if (reset_acted) begin
      if (quad_in_ready !== 1'b0 && quad_in_ready !== 1'b1) begin
        fail("quad_in_ready is unknown");
      end
      if (quad_out_valid !== 1'b0 && quad_out_valid !== 1'b1) begin
        fail("quad_out_valid is unknown");
      end
    end

    // RESET WINDOWS
    if (core_state == 2) begin
      if (quad_in_ready === 1'b1) begin
        fail("quad_in_ready high while the reset acts");
      end
      if (quad_out_valid === 1'b1) begin
        fail("quad_out_valid high while the reset acts");
      end
    end
    if (reset_acted && ready_sampled && quad_in_ready === 1'b0) begin
      ready_fell_time = clk_edge_time[(clk_edges - 2) % EDGE_HISTORY];
    end
    if (reset_acted && !ready_sampled && quad_in_ready === 1'b1) begin
      ready_rose_time = clk_edge_time[(clk_edges - 2) % EDGE_HISTORY];
    end
    ready_sampled = quad_in_ready === 1'b1;
    if (quad_in_ready === 1'b1 && !ready_seen) begin
      ready_seen = 1;
      first_ready_samples = high_samples;
      first_ready_taken = quad_in_valid;
    end
    if (!ready_seen && high_samples == 64) begin
      fail("quad_in_ready did not rise within 64 cycles of the reset");
    end

    // INPUT TRANSFER
    accepted = quad_in_valid && quad_in_ready === 1'b1;
    if (accepted) begin
      entry = accept(quad_in_pixel, current_tag);
      board.push_back(entry);
    end

    // OUTPUT TRANSFER
    if (quad_out_valid === 1'b1 && board.size() > 0 && board[0].first_valid_cycle < 0) begin
      board[0].first_valid_cycle = cycle;
    end
    // Outputs before the first reset has acted come from an unknown start and are not judged.
    if (reset_acted && out_held && core_state == 0) begin
      if (quad_out_valid !== 1'b1) begin
        fail("quad_out_valid fell before its transfer");
      end else if (quad_out_texel !== out_held_texel) begin
        fail("quad_out_texel changed while valid and not ready");
      end
    end
    returned = reset_acted && quad_out_valid === 1'b1 && quad_out_ready;
    if (returned) begin
      if (board.size() == 0) begin
        fail($sformatf("filtered quad %h with no quad outstanding", quad_out_texel));
      end else begin
        entry = board.pop_front();
        retire(entry, quad_out_texel);
      end
    end
    out_held = quad_out_valid === 1'b1 && !quad_out_ready;
    out_held_texel = quad_out_texel;
    if (!quad_out_ready) begin
      last_ready_low_cycle = cycle;
    end

    // NEXT REQUEST
    if (!(quad_in_valid && !accepted)) begin
      if (source_queue.size() > 0 && !chance(gap_percent)) begin
        quad_in_valid <= 1'b1;
        quad_in_pixel <= source_queue.pop_front();
        current_tag = source_tags.pop_front();
        source_valid = 1;
      end else begin
        source_valid = 0;
        quad_in_valid <= 1'b0;
        junk = random_beat();
        quad_in_pixel <= junk[191:0];
      end
    end

    // NEXT READY
    if (force_ready) begin
      quad_out_ready <= 1'b1;
    end else if (hold_ready_low) begin
      quad_out_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      quad_out_ready <= 1'b0;
    end else if (chance(stall_percent)) begin
      stall_left = random_range(20, 120);
      quad_out_ready <= 1'b0;
    end else begin
      quad_out_ready <= chance(ready_percent);
    end

    returned_at[cycle % HISTORY] = quads_returned;
    edge_time_at[cycle % HISTORY] = $realtime;
    edge_cycle_at[cycle % HISTORY] = cycle;

    board_size = board.size();
    -> clk_edge;
  end

endmodule

