module cluster_icache_tb;
  import icache_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clock

  logic clk = 1'b0;

  initial begin
    real period_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // design under test

  logic               rst_n = 1'b0;
  logic               scan_enable = 1'b0;
  logic [7:0]         scan_in = '0;
  wire  [7:0]         scan_out;
  logic [3:0]         fetch_valid = '0;
  wire  [3:0]         fetch_ready;
  logic [3:0][39:0]   fetch_addr = '0;
  logic [3:0][7:0]    fetch_warp = '0;
  wire  [3:0]         resp_valid;
  wire  [3:0]         resp_hit;
  wire  [3:0][7:0]    resp_warp;
  wire  [3:0][255:0]  resp_data;
  wire                l2_req_valid;
  logic               l2_req_ready = 1'b0;
  wire  [32:0]        l2_req_line;
  logic               l2_fill_valid = 1'b0;
  logic               l2_fill_config = 1'b0;
  logic [32:0]        l2_fill_line = '0;
  logic [1:0]         l2_fill_beat = '0;
  logic [255:0]       l2_fill_data = '0;

  cluster_icache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fetch0_valid   (fetch_valid[0]),
    .fetch0_ready   (fetch_ready[0]),
    .fetch0_addr    (fetch_addr[0]),
    .fetch0_warp    (fetch_warp[0]),
    .fetch1_valid   (fetch_valid[1]),
    .fetch1_ready   (fetch_ready[1]),
    .fetch1_addr    (fetch_addr[1]),
    .fetch1_warp    (fetch_warp[1]),
    .fetch2_valid   (fetch_valid[2]),
    .fetch2_ready   (fetch_ready[2]),
    .fetch2_addr    (fetch_addr[2]),
    .fetch2_warp    (fetch_warp[2]),
    .fetch3_valid   (fetch_valid[3]),
    .fetch3_ready   (fetch_ready[3]),
    .fetch3_addr    (fetch_addr[3]),
    .fetch3_warp    (fetch_warp[3]),
    .resp0_valid    (resp_valid[0]),
    .resp0_hit      (resp_hit[0]),
    .resp0_warp     (resp_warp[0]),
    .resp0_data     (resp_data[0]),
    .resp1_valid    (resp_valid[1]),
    .resp1_hit      (resp_hit[1]),
    .resp1_warp     (resp_warp[1]),
    .resp1_data     (resp_data[1]),
    .resp2_valid    (resp_valid[2]),
    .resp2_hit      (resp_hit[2]),
    .resp2_warp     (resp_warp[2]),
    .resp2_data     (resp_data[2]),
    .resp3_valid    (resp_valid[3]),
    .resp3_hit      (resp_hit[3]),
    .resp3_warp     (resp_warp[3]),
    .resp3_data     (resp_data[3]),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_line    (l2_req_line),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_config (l2_fill_config),
    .l2_fill_line   (l2_fill_line),
    .l2_fill_beat   (l2_fill_beat),
    .l2_fill_data   (l2_fill_data)
  );

  // run state

  cache_model model;
  string test_name = "workload";
  string test_names[$];
  int unsigned seed = 1;
  longint cycle = 0;
  longint cycle_limit = 30000;
  longint check_from = 3;
  int errors = 0;
  bit own_line_check = 1'b0;
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void report(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    if (limit <= 1)
      return 0;
    return int'(value[47:16] % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic void shuffle_beats(ref int order[4]);
    for (int beat = 3; beat > 0; beat--) begin
      int other;
      int swap;
      other = random_below(beat + 1);
      swap = order[beat];
      order[beat] = order[other];
      order[other] = swap;
    end
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // tag numbers are spread over all 27 bits to drive every tag bit of the request path both
  // ways, and the map is one to one
  logic [26:0] tag_salt = '0;

  function automatic logic [26:0] spread_tag(int tag);
    logic [26:0] value;
    value = 27'(tag) * 27'h2f0_b5a3;
    value ^= value >> 11;
    return value ^ tag_salt;
  endfunction

  function automatic line_t make_line(int tag, int set, int home);
    return {spread_tag(tag), 4'(set), 2'(home)};
  endfunction

  // fetch side

  typedef struct {
    logic [39:0] address;
    logic [7:0]  warp;
    longint      not_before;
    int          agent_warp;
    int          ticket;
  } fetch_t;

  typedef struct {
    logic [39:0] address;
    logic [7:0]  warp;
    longint      transfer;
    int          agent_warp;
    int          ticket;
  } accepted_t;

  fetch_t send_queue[PORTS][$];
  accepted_t accepted[PORTS][$];
  int next_ticket = 0;
  bit ticket_hit[int];
  longint ticket_cycle[int];
  longint ticket_transfer[int];
  bit ticket_lost[int];

  // reset as driven and as seen by the design
  bit reset_drive = 1'b1;
  bit reset_low_1 = 1'b1;
  bit reset_low_2 = 1'b1;
  longint reset_start = 0;
  longint reset_end = 0;
  longint last_reset_acted = 2;

  // measurements
  int latency_max = 0;
  int uncontended_count = 0;
  longint slice_grants[SLICES][$];
  int slice_grant_ports[SLICES][$];
  longint port_last_grant[PORTS];
  int fairness_worst = 0;
  longint responses_seen = 0;
  longint hits_seen = 0;
  longint transfers_seen = 0;
  int all_hit_run = 0;
  bit window_open = 1'b0;
  longint window_responses = 0;
  longint window_misses = 0;
  bit ready_low_seen[PORTS];

  // warp agents

  typedef struct {
    bit          active;
    bit          busy;
    bit          looping;
    logic [39:0] pc;
    logic [39:0] start;
    logic [39:0] stop;
    int          line_step;
    int          replays;
    int          fetches;
  } warp_t;

  localparam int WARPS = 4;

  warp_t warps[PORTS][WARPS];
  int warp_count[PORTS];
  int warp_pointer[PORTS];
  bit agents_on = 1'b0;
  int jump_percent = 0;
  int idle_percent = 0;
  int replay_bound = 0;
  int replay_worst = 0;
  longint fetches_done = 0;

  // random addresses for the stress runs
  int tag_pool = 8;
  int tag_base = 32'h40;
  int set_pool = 16;
  logic [3:0] home_mask = 4'b1111;

  function automatic logic [39:0] random_address();
    int home;
    home = random_below(4);
    while (!home_mask[home])
      home = random_below(4);
    return line_address(make_line(tag_base + random_below(tag_pool), random_below(set_pool), home),
                        2'(random_below(4)));
  endfunction

  // workload stream
  bit stream_on = 1'b0;
  int stream_lines = 32;
  longint stream_step = 0;

  function automatic line_t workload_line(int port, longint step);
    line_t base;
    base = make_line(32'h100 + port, port < 2 ? 0 : 8, port);
    return base + line_t'((step / 4) % stream_lines);
  endfunction

  // L2 model

  typedef logic [34:0] fill_key_t;

  typedef struct {
    line_t       line;
    logic [1:0]  beat;
    longint      due;
    bit          counted;
    fill_key_t   key;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    longint       at;
  } packet_t;

  beat_t beat_list[$];
  beat_t extra_list[$];
  packet_t packet_list[$];
  int l2_ready_percent = 100;
  int l2_latency_min = 4;
  int l2_latency_max = 12;
  int l2_spread = 4;
  bit l2_in_order = 1'b0;
  int unsigned memory_version = 0;
  int inflight[fill_key_t];
  int inflight_epoch[fill_key_t];
  bit inflight_crossed[fill_key_t];
  int epoch = 0;
  logic [3:0] channel_enables = 4'b1111;
  int takes_of[line_t];
  longint last_take_cycle[line_t];
  int beats_sent[line_t];
  longint last_beat_cycle[line_t];
  int pause_after[line_t];
  longint l2_takes = 0;
  longint packets_sent = 0;
  longint last_packet_cycle = -1;
  bit pause_first_of_home = 1'b0;
  int pause_home = 0;
  line_t paused_line = '0;
  bit paused_line_valid = 1'b0;
  bit beats_held = 1'b0;

  function automatic void send_packet(logic [255:0] data);
    packet_list.push_back('{data: data, at: cycle + 1});
  endfunction

  function automatic void send_packet_at(logic [255:0] data, longint at);
    packet_list.push_back('{data: data, at: at});
  endfunction

  function automatic void change_memory();
    memory_version++;
    send_packet(packet_data(4'b0000, 0, 0, 0, 1, 0));
  endfunction

  function automatic void l2_take(line_t line, int slice);
    int latency;
    int order[4];
    fill_key_t key;
    key = {2'(slice < 0 ? 0 : slice), line};
    l2_takes++;
    last_take_cycle[line] = cycle;
    if (takes_of.exists(line))
      takes_of[line]++;
    else
      takes_of[line] = 1;
    // a second request while the hub owes beats of the first is an error, unless a reset
    // or an enable change came between them or another slice's beats of the line could
    // have closed the register early
    for (int other = 0; other < SLICES; other++) begin
      fill_key_t other_key;
      other_key = {2'(other), line};
      if (other_key != key && inflight.exists(other_key) && inflight[other_key] > 0) begin
        inflight_crossed[other_key] = 1'b1;
        inflight_crossed[key] = 1'b1;
      end
    end
    if (inflight.exists(key) && inflight[key] > 0) begin
      if (inflight_epoch[key] == epoch && !inflight_crossed[key])
        report($sformatf("line %h requested again while its fill in slice %0d is open", line, slice));
      inflight[key] += 4;
    end else begin
      inflight[key] = 4;
      inflight_epoch[key] = epoch;
      if (!inflight_crossed.exists(key))
        inflight_crossed[key] = 1'b0;
    end
    if (pause_first_of_home && !paused_line_valid && int'(line[1:0]) == pause_home) begin
      paused_line = line;
      paused_line_valid = 1'b1;
      pause_after[line] = (beats_sent.exists(line) ? beats_sent[line] : 0) + 2;
    end
    latency = random_range(l2_latency_min, l2_latency_max);
    for (int beat = 0; beat < 4; beat++)
      order[beat] = beat;
    if (!l2_in_order)
      shuffle_beats(order);
    for (int index = 0; index < 4; index++)
      beat_list.push_back('{line: line, beat: 2'(order[index]),
                            due: cycle + latency + index + (l2_in_order ? 0 : random_below(l2_spread + 1)),
                            counted: 1'b1, key: key});
  endfunction

  function automatic bit beat_paused(line_t line);
    if (!pause_after.exists(line))
      return 1'b0;
    return (beats_sent.exists(line) ? beats_sent[line] : 0) >= pause_after[line];
  endfunction

  // one transfer on the refill channel
  function automatic void l2_refill(output logic valid, output logic packet, output line_t line,
                                    output logic [1:0] beat, output logic [255:0] data);
    int chosen;
    int candidates;
    valid = 1'b0;
    packet = 1'b0;
    line = line_t'(random64());
    beat = 2'(random_below(4));
    data = {random64(), random64(), random64(), random64()};

    if (packet_list.size() != 0 && packet_list[0].at <= cycle) begin
      valid = 1'b1;
      packet = 1'b1;
      data = packet_list[0].data;
      void'(packet_list.pop_front());

      // a line may be requested again by the slice that takes over its home
      if (data[4] && data[3:0] != 4'b0000 && data[3:0] != channel_enables) begin
        channel_enables = data[3:0];
        epoch++;
      end
      packets_sent++;
      last_packet_cycle = cycle;
      return;
    end

    if (extra_list.size() != 0 && extra_list[0].due <= cycle) begin
      valid = 1'b1;
      line = extra_list[0].line;
      beat = extra_list[0].beat;
      data = memory_chunk(line, beat, memory_version);
      void'(extra_list.pop_front());
      return;
    end

    chosen = -1;
    candidates = 0;
    if (beats_held)
      return;
    foreach (beat_list[index]) begin
      if (beat_list[index].due <= cycle && !beat_paused(beat_list[index].line)) begin
        if (l2_in_order) begin
          if (chosen < 0 || beat_list[index].due < beat_list[chosen].due)
            chosen = index;
        end else begin
          candidates++;
          if (random_below(candidates) == 0)
            chosen = index;
        end
      end
    end
    if (chosen < 0)
      return;

    valid = 1'b1;
    line = beat_list[chosen].line;
    beat = beat_list[chosen].beat;
    data = memory_chunk(line, beat, memory_version);
    if (beats_sent.exists(line))
      beats_sent[line]++;
    else
      beats_sent[line] = 1;
    last_beat_cycle[line] = cycle;
    for (int slice = 0; slice < SLICES; slice++)
      if (2'(slice) != beat_list[chosen].key[34:33] && model.open_registers(slice) != 0)
        for (int port = 0; port < PORTS; port++)
          if (model.miss[slice][port].open && model.miss[slice][port].line == line)
            inflight_crossed[{2'(slice), line}] = 1'b1;
    if (beat_list[chosen].counted && inflight.exists(beat_list[chosen].key)) begin
      inflight[beat_list[chosen].key]--;
      if (inflight[beat_list[chosen].key] == 0)
        inflight_crossed[beat_list[chosen].key] = 1'b0;
    end
    beat_list.delete(chosen);
  endfunction

  // the hub drops every beat it still owes for a line
  function automatic int l2_withdraw(line_t line);
    int count;
    count = 0;
    for (int index = beat_list.size() - 1; index >= 0; index--)
      if (beat_list[index].line == line) begin
        if (beat_list[index].counted && inflight.exists(beat_list[index].key)) begin
          inflight[beat_list[index].key]--;
          if (inflight[beat_list[index].key] == 0)
            inflight_crossed[beat_list[index].key] = 1'b0;
        end
        beat_list.delete(index);
        count++;
      end
    return count;
  endfunction

  function automatic bit l2_quiet();
    return beat_list.size() == 0 && extra_list.size() == 0 && packet_list.size() == 0;
  endfunction

  // checks against the model, every output in every cycle

  function automatic void compare_outputs(cycle_outputs_t expected);
    for (int port = 0; port < PORTS; port++) begin
      if (fetch_ready[port] !== expected.ready[port])
        report($sformatf("fetch%0d_ready %b, expected %b", port, fetch_ready[port], expected.ready[port]));
      if (resp_valid[port] !== expected.resp_valid[port])
        report($sformatf("resp%0d_valid %b, expected %b", port, resp_valid[port], expected.resp_valid[port]));
      if (resp_hit[port] !== expected.resp_hit[port])
        report($sformatf("resp%0d_hit %b, expected %b (valid %b, address %h)", port, resp_hit[port],
                         expected.resp_hit[port], expected.resp_valid[port],
                         model.answered_valid[port] ? model.answered[port].address : 40'h0));
      if (resp_warp[port] !== expected.resp_warp[port])
        report($sformatf("resp%0d_warp %h, expected %h", port, resp_warp[port], expected.resp_warp[port]));
      if (resp_data[port] !== expected.resp_data[port])
        report($sformatf("resp%0d_data %h..%h, expected %h..%h", port, resp_data[port][255:224],
                         resp_data[port][31:0], expected.resp_data[port][255:224],
                         expected.resp_data[port][31:0]));
    end
    // scan_out is not checked: it is tied low in the RTL and the synthesised
    // netlist, and carries the last flop of each chain once the chains are
    // stitched, so no value holds for every netlist. The project's scan-shift
    // check covers the stitched chains.
  endfunction

  // response bookkeeping and the bench's own checks

  function automatic void warp_answer(int port, int index, bit hit);
    if (index < 0 || index >= warp_count[port])
      return;
    warps[port][index].busy = 1'b0;
    if (!hit) begin
      warps[port][index].replays++;
      if (replay_bound > 0 && warps[port][index].replays == replay_bound + 1)
        report($sformatf("port %0d warp %0d replayed %h more than %0d times", port, index,
                         warps[port][index].pc, replay_bound));
      return;
    end
    if (warps[port][index].replays > replay_worst)
      replay_worst = warps[port][index].replays;
    warps[port][index].replays = 0;
    warps[port][index].fetches++;
    fetches_done++;
    if (jump_percent > 0 && chance(jump_percent)) begin
      warps[port][index].pc = random_address();
      return;
    end
    if (warps[port][index].pc[6:5] == 2'b11)
      warps[port][index].pc = warps[port][index].pc + 40'(32 + (warps[port][index].line_step - 1) * 128);
    else
      warps[port][index].pc = warps[port][index].pc + 40'd32;
    if (warps[port][index].pc >= warps[port][index].stop) begin
      if (warps[port][index].looping)
        warps[port][index].pc = warps[port][index].start;
      else
        warps[port][index].active = 1'b0;
    end
  endfunction

  function automatic void take_response(int port);
    accepted_t request;
    int slice;
    longint grant;
    longint head;
    int others;
    if (accepted[port].size() == 0) begin
      report($sformatf("response on port %0d with no request outstanding", port));
      return;
    end
    request = accepted[port].pop_front();
    responses_seen++;
    if (resp_hit[port])
      hits_seen++;
    if (window_open) begin
      window_responses++;
      if (!resp_hit[port])
        window_misses++;
    end
    ticket_hit[request.ticket] = resp_hit[port];
    ticket_cycle[request.ticket] = cycle;

    // independent of the model: a hit carries its own line at the current memory version
    if (own_line_check && resp_hit[port] &&
        resp_data[port] !== memory_chunk(address_line(request.address), address_chunk(request.address),
                                         memory_version))
      report($sformatf("hit on %h at port %0d returned data other than its own line's current data",
                       request.address, port));

    // latency of uncontended requests, pin to pin
    if (model.answered_valid[port] && model.answered[port].uncontended) begin
      int latency;
      latency = int'(cycle - request.transfer);
      uncontended_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != 6)
        report($sformatf("uncontended request on port %0d answered after %0d cycles", port, latency));
    end

    // a head waits for at most three grants to other ports
    grant = cycle - RESPONSE_DELAY;
    head = request.transfer + 1;
    if (port_last_grant[port] + 1 > head)
      head = port_last_grant[port] + 1;
    port_last_grant[port] = grant;
    if (model.answered_valid[port]) begin
      slice = model.answered[port].slice;
      others = 0;
      foreach (slice_grants[slice][index])
        if (slice_grants[slice][index] >= head && slice_grants[slice][index] < grant &&
            slice_grant_ports[slice][index] != port)
          others++;
      if (others > fairness_worst)
        fairness_worst = others;
      if (others > 3)
        report($sformatf("port %0d waited %0d grants to other ports on slice %0d", port, others, slice));
      slice_grants[slice].push_back(grant);
      slice_grant_ports[slice].push_back(port);
      if (slice_grants[slice].size() > 32) begin
        void'(slice_grants[slice].pop_front());
        void'(slice_grant_ports[slice].pop_front());
      end
    end

    warp_answer(port, request.agent_warp, resp_hit[port]);
  endfunction

  function automatic void discard_outstanding();
    for (int port = 0; port < PORTS; port++) begin
      foreach (accepted[port][index]) begin
        ticket_lost[accepted[port][index].ticket] = 1'b1;
        if (accepted[port][index].agent_warp >= 0 && accepted[port][index].agent_warp < warp_count[port])
          warps[port][accepted[port][index].agent_warp].busy = 1'b0;
      end
      accepted[port].delete();
      port_last_grant[port] = -10;
    end
    channel_enables = 4'b1111;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_grants[slice].delete();
      slice_grant_ports[slice].delete();
    end
    epoch++;
  endfunction

  // next fetches of the agents

  function automatic void plan_fetches();
    for (int port = 0; port < PORTS; port++) begin
      if (stream_on && send_queue[port].size() == 0) begin
        line_t line;
        line = workload_line(port, stream_step);
        send_queue[port].push_back('{address: line_address(line, 2'(stream_step % 4)),
                                     warp: random64()[7:0],
                                     not_before: cycle + 1, agent_warp: -1, ticket: next_ticket});
        next_ticket++;
      end
      if (agents_on && send_queue[port].size() == 0 && !(idle_percent > 0 && chance(idle_percent))) begin
        for (int step = 0; step < warp_count[port]; step++) begin
          int index;
          index = (warp_pointer[port] + step) % warp_count[port];
          if (warps[port][index].active && !warps[port][index].busy) begin
            send_queue[port].push_back('{address: warps[port][index].pc, warp: random64()[7:0],
                                         not_before: cycle + 1, agent_warp: index, ticket: next_ticket});
            next_ticket++;
            warps[port][index].busy = 1'b1;
            warp_pointer[port] = (index + 1) % warp_count[port];
            break;
          end
        end
      end
    end
    if (stream_on)
      stream_step++;
  endfunction

  // one cycle, at the falling edge

  function automatic void cycle_work();
    cycle_inputs_t inputs;
    cycle_outputs_t expected;
    logic fill_valid;
    logic fill_config;
    line_t fill_line;
    logic [1:0] fill_beat;
    logic [255:0] fill_data;
    bit all_hit;

    // inputs of this cycle
    rst_n = !reset_drive;
    for (int port = 0; port < PORTS; port++) begin
      if (send_queue[port].size() != 0 && send_queue[port][0].not_before <= cycle) begin
        fetch_valid[port] = 1'b1;
        fetch_addr[port] = send_queue[port][0].address;
        fetch_warp[port] = send_queue[port][0].warp;
      end else begin
        fetch_valid[port] = 1'b0;
        fetch_addr[port] = random64()[39:0];
        fetch_warp[port] = random64()[7:0];
      end
    end
    l2_req_ready = chance(l2_ready_percent);
    l2_refill(fill_valid, fill_config, fill_line, fill_beat, fill_data);
    l2_fill_valid = fill_valid;
    l2_fill_config = fill_config;
    l2_fill_line = fill_line;
    l2_fill_beat = fill_beat;
    l2_fill_data = fill_data;

    // outputs of this cycle
    expected = model.outputs();
    if (cycle >= check_from) begin
      compare_outputs(expected);
      if (reset_low_2 && fetch_ready != 4'b0000)
        report($sformatf("fetch_ready %b while the design is in reset", fetch_ready));
    end

    inputs = '{rst_n: rst_n, fetch_valid: fetch_valid, fetch_addr: fetch_addr, fetch_warp: fetch_warp,
               l2_req_ready: l2_req_ready, l2_req_valid: cycle >= check_from ? l2_req_valid : 1'b0,
               l2_req_line: cycle >= check_from ? l2_req_line : 33'h0,
               fill_valid: fill_valid, fill_config: fill_config, fill_line: fill_line,
               fill_beat: fill_beat, fill_data: fill_data, memory_version: memory_version};
    model.advance(inputs);
    while (model.errors.size() != 0)
      report(model.errors.pop_front());

    if (cycle >= check_from) begin
      // transfers
      for (int port = 0; port < PORTS; port++) begin
        if (fetch_valid[port] && !fetch_ready[port])
          ready_low_seen[port] = 1'b1;
        if (fetch_valid[port] && fetch_ready[port]) begin
          fetch_t item;
          item = send_queue[port].pop_front();
          accepted[port].push_back('{address: item.address, warp: item.warp, transfer: cycle,
                                     agent_warp: item.agent_warp, ticket: item.ticket});
          ticket_transfer[item.ticket] = cycle;
          transfers_seen++;
        end
      end

      // responses
      all_hit = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (resp_valid[port])
          take_response(port);
        if (!(resp_valid[port] && resp_hit[port]))
          all_hit = 1'b0;
      end
      all_hit_run = all_hit ? all_hit_run + 1 : 0;

      // hub
      if (l2_req_valid && l2_req_ready)
        l2_take(l2_req_line, model.l2_taken_slice);
    end

    // reset acts at the end of this cycle
    if (reset_low_2) begin
      discard_outstanding();
      last_reset_acted = cycle;
    end
    reset_low_2 = reset_low_1;
    reset_low_1 = !rst_n;

    plan_fetches();
    cycle++;
  endfunction

  // the test thread waits for the cycle's work, so that this code exists once
  event cycle_done;

  always @(negedge clk) begin
    cycle_work();
    if (cycle > cycle_limit) begin
      report($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      tick();
  endtask

  // directed steps

  function automatic int fetch(int port, logic [39:0] address, int warp = -1, longint not_before = 0);
    int ticket;
    ticket = next_ticket;
    next_ticket++;
    send_queue[port].push_back('{address: address, warp: warp < 0 ? random64()[7:0] : 8'(warp),
                                 not_before: not_before, agent_warp: -1, ticket: ticket});
    return ticket;
  endfunction

  task automatic wait_answer(int ticket, output bit hit, input int limit = 400);
    int waited;
    waited = 0;
    while (!ticket_hit.exists(ticket) && !ticket_lost.exists(ticket) && waited < limit) begin
      tick();
      waited++;
    end
    if (!ticket_hit.exists(ticket)) begin
      report($sformatf("fetch %0d not answered within %0d cycles", ticket, limit));
      hit = 1'b0;
    end else
      hit = ticket_hit[ticket];
  endtask

  // fetch until a hit, replaying misses like a core
  task automatic fetch_until_hit(int port, logic [39:0] address, input int limit = 40);
    bit hit;
    int tries;
    hit = 1'b0;
    tries = 0;
    while (!hit && tries < limit) begin
      wait_answer(fetch(port, address), hit);
      tries++;
    end
    if (!hit)
      report($sformatf("port %0d fetch %h missed %0d times", port, address, limit));
  endtask

  task automatic expect_fetch(int port, logic [39:0] address, bit want_hit, string what);
    bit hit;
    wait_answer(fetch(port, address), hit);
    if (hit != want_hit)
      report($sformatf("%s: fetch %h on port %0d was a %s", what, address, port, hit ? "hit" : "miss"));
  endtask

  task automatic wait_takes(line_t line, int count, string what, input int limit = 300);
    int waited;
    waited = 0;
    while ((takes_of.exists(line) ? takes_of[line] : 0) < count && waited < limit) begin
      tick();
      waited++;
    end
    if ((takes_of.exists(line) ? takes_of[line] : 0) < count)
      report($sformatf("%s: line %h not requested from the L2 (%0d requests)", what, line,
                       takes_of.exists(line) ? takes_of[line] : 0));
  endtask

  task automatic wait_beats(line_t line, int count, input int limit = 300);
    int waited;
    waited = 0;
    while ((beats_sent.exists(line) ? beats_sent[line] : 0) < count && waited < limit) begin
      tick();
      waited++;
    end
    if ((beats_sent.exists(line) ? beats_sent[line] : 0) < count)
      report($sformatf("beat %0d of line %h never sent", count, line));
  endtask

  task automatic wait_packets_sent(input int limit = 100);
    int waited;
    waited = 0;
    while (packet_list.size() != 0 && waited < limit) begin
      tick();
      waited++;
    end
  endtask

  task automatic wait_idle(input int limit = 3000);
    int waited;
    bit quiet;
    waited = 0;
    quiet = 1'b0;
    while (!quiet && waited < limit) begin
      tick();
      waited++;
      quiet = model.idle() && l2_quiet();
      for (int port = 0; port < PORTS; port++)
        if (send_queue[port].size() != 0 || accepted[port].size() != 0)
          quiet = 1'b0;
    end
    if (!quiet)
      report($sformatf("traffic not drained within %0d cycles", limit));
    run(4);
  endtask

  task automatic apply_reset(int length);
    reset_drive = 1'b1;
    reset_start = cycle;
    run(length);
    reset_drive = 1'b0;
    reset_end = cycle;
  endtask

  function automatic void set_warp(int port, int index, logic [39:0] start, int bytes,
                                   bit looping, int line_step = 1);
    warps[port][index] = '{active: 1'b1, busy: 1'b0, looping: looping, pc: start, start: start,
                           stop: start + 40'(bytes * line_step), line_step: line_step, replays: 0,
                           fetches: 0};
    if (warp_count[port] < index + 1)
      warp_count[port] = index + 1;
  endfunction

  function automatic void random_warps(int count);
    for (int port = 0; port < PORTS; port++) begin
      warp_count[port] = 0;
      for (int index = 0; index < count; index++)
        set_warp(port, index, random_address(), 1 << 20, 1'b0);
    end
  endfunction

  function automatic void stop_agents();
    agents_on = 1'b0;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < WARPS; index++)
        warps[port][index].active = 1'b0;
  endfunction

  function automatic bit warps_done();
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < warp_count[port]; index++)
        if (warps[port][index].active)
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_warps(input int limit = 5000);
    int waited;
    waited = 0;
    while (!warps_done() && waited < limit) begin
      tick();
      waited++;
    end
    if (!warps_done())
      report($sformatf("warps did not finish their code within %0d cycles", limit));
  endtask

  function automatic void l2_setup(int ready_percent, int latency_min, int latency_max, int spread,
                                   bit in_order);
    l2_ready_percent = ready_percent;
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_spread = spread;
    l2_in_order = in_order;
  endfunction

  function automatic logic [255:0] random_packet();
    logic [3:0] enable_value;
    enable_value = 4'(random_below(16));
    return packet_data(enable_value, chance(40), chance(50), chance(25), chance(30), chance(15));
  endfunction

  // workload: four ports on four slices every cycle

  task automatic test_workload();
    longint window_start;
    longint window_cycles;
    l2_setup(100, 4, 12, 3, 1'b0);
    stream_on = 1'b1;
    while (all_hit_run < 160 && cycle < 4000)
      tick();
    if (all_hit_run < 160)
      report("workload did not reach all hits");
    window_open = 1'b1;
    window_start = cycle;
    window_responses = 0;
    window_misses = 0;
    run(2000);
    window_open = 1'b0;
    window_cycles = cycle - window_start;
    $display("FIGURE fetches_per_kcycle %0d", window_responses * 1000 / window_cycles);
    if (window_misses != 0)
      report($sformatf("%0d misses in the steady-state window", window_misses));
    stream_on = 1'b0;
    wait_idle();
  endtask

  // contention and age order

  task automatic expect_order(int tickets[4], int order[$], string what);
    for (int rank = 1; rank < order.size(); rank++)
      if (ticket_cycle[tickets[order[rank]]] != ticket_cycle[tickets[order[rank - 1]]] + 1)
        report($sformatf("%s: port %0d answered in cycle %0d, port %0d in cycle %0d", what,
                         order[rank - 1], ticket_cycle[tickets[order[rank - 1]]], order[rank],
                         ticket_cycle[tickets[order[rank]]]));
  endtask

  task automatic test_contention();
    int tickets[4];
    longint start;
    bit hit;

    // tie on slice 0 after reset: port 3 won last
    start = cycle + 2;
    for (int port = 0; port < PORTS; port++)
      tickets[port] = fetch(port, line_address(make_line(32'h300 + port, 1, 0), 2'd0), -1, start);
    wait_answer(tickets[3], hit);
    run(4);
    expect_order(tickets, '{0, 1, 2, 3}, "tie after reset");
    if (ticket_cycle[tickets[0]] != start + 6)
      report($sformatf("first of a tie answered in cycle %0d, expected %0d", ticket_cycle[tickets[0]], start + 6));

    // port 1 wins slice 1 alone, then a tie there starts at port 2
    wait_answer(fetch(1, line_address(make_line(32'h310, 2, 1), 2'd0)), hit);
    start = cycle + 2;
    for (int port = 0; port < PORTS; port++)
      tickets[port] = fetch(port, line_address(make_line(32'h320 + port, 2, 1), 2'd1), -1, start);
    run(14);
    expect_order(tickets, '{2, 3, 0, 1}, "tie after port 1 won");

    // three heads of one age beat a younger head
    start = cycle + 2;
    for (int port = 1; port < PORTS; port++)
      tickets[port] = fetch(port, line_address(make_line(32'h330 + port, 3, 2), 2'd2), -1, start);
    tickets[0] = fetch(0, line_address(make_line(32'h330, 3, 2), 2'd2), -1, start + 1);
    run(16);
    if (ticket_cycle[tickets[0]] != start + 9)
      report($sformatf("younger head answered in cycle %0d, expected %0d", ticket_cycle[tickets[0]], start + 9));

    // older head of one port waits behind its own queue
    start = cycle + 2;
    for (int index = 0; index < 3; index++)
      void'(fetch(0, line_address(make_line(32'h340, index, 3), 2'd0), -1, start));
    tickets[1] = fetch(1, line_address(make_line(32'h341, 5, 3), 2'd0), -1, start + 1);
    run(16);
    wait_idle();

    // random traffic on two slices, mostly hits
    l2_setup(70, 3, 20, 6, 1'b0);
    tag_pool = 3;
    set_pool = 4;
    home_mask = 4'b0011;
    random_warps(4);
    jump_percent = 20;
    agents_on = 1'b1;
    run(1200);
    home_mask = 4'b0100;
    random_warps(2);
    run(600);
    home_mask = 4'b1111;
    tag_pool = 4;
    random_warps(3);
    run(600);
    stop_agents();
    wait_idle();
  endtask

  // back-to-back fetches of one warp

  task automatic test_backtoback();
    int tickets[$];
    bit hit;
    line_t line;

    // warm two lines so that the bursts hit
    for (int index = 0; index < 8; index++)
      fetch_until_hit(0, line_address(make_line(32'h500, 4, 0) + line_t'(index), 2'd0));
    wait_idle();

    // eight chunks across two slices, one port
    tickets.delete();
    for (int chunk = 0; chunk < 8; chunk++)
      tickets.push_back(fetch(0, line_address(make_line(32'h500, 4, 0), 2'd0) + 40'(32 * chunk), 8'h11));
    run(20);
    for (int index = 0; index < 8; index++) begin
      if (!ticket_hit.exists(tickets[index]) || !ticket_hit[tickets[index]])
        report($sformatf("burst fetch %0d did not hit", index));
      else if (ticket_cycle[tickets[index]] != ticket_transfer[tickets[index]] + 6)
        report($sformatf("burst fetch %0d answered after %0d cycles", index,
                         ticket_cycle[tickets[index]] - ticket_transfer[tickets[index]]));
      if (index > 0 && ticket_transfer[tickets[index]] != ticket_transfer[tickets[index - 1]] + 1)
        report($sformatf("burst fetch %0d not accepted back to back", index));
    end

    // eight lines in four slices from port 2
    tickets.delete();
    for (int index = 0; index < 8; index++)
      tickets.push_back(fetch(2, line_address(make_line(32'h500, 4, 0) + line_t'(index), 2'd3), 8'h22));
    run(20);
    for (int index = 1; index < 8; index++)
      if (ticket_cycle[tickets[index]] != ticket_cycle[tickets[index - 1]] + 1)
        report($sformatf("port 2 fetch %0d not answered back to back", index));

    // port 0 queue fills while three ports keep slice 1 busy
    for (int port = 0; port < PORTS; port++)
      ready_low_seen[port] = 1'b0;
    for (int index = 0; index < 16; index++)
      for (int port = 1; port < PORTS; port++)
        void'(fetch(port, line_address(make_line(32'h500, 4, 1), 2'(index)), 8'h40 + port));
    for (int index = 0; index < 12; index++)
      void'(fetch(0, line_address(make_line(32'h500, 4, 1), 2'(index)), 8'h33));
    wait_idle();
    if (!ready_low_seen[0])
      report("fetch0_ready never fell while its queue was full");

    // same slice, one warp, nothing else
    tickets.delete();
    line = make_line(32'h500, 4, 2);
    for (int index = 0; index < 4; index++)
      tickets.push_back(fetch(3, line_address(line, 2'(index)), 8'h44));
    run(14);
    for (int index = 1; index < 4; index++)
      if (ticket_cycle[tickets[index]] != ticket_cycle[tickets[index - 1]] + 1)
        report($sformatf("port 3 fetch %0d on one slice not answered back to back", index));

    // bursty random traffic
    l2_setup(80, 2, 10, 3, 1'b0);
    tag_pool = 5;
    set_pool = 2;
    random_warps(4);
    jump_percent = 10;
    idle_percent = 30;
    agents_on = 1'b1;
    run(1500);
    stop_agents();
    idle_percent = 0;
    wait_idle();
  endtask

  // misses and fills

  task automatic test_fills();
    l2_setup(60, 2, 40, 8, 1'b0);
    tag_pool = 10;
    set_pool = 3;
    random_warps(4);
    jump_percent = 25;
    agents_on = 1'b1;
    run(1500);
    change_memory();
    l2_setup(100, 1, 6, 2, 1'b0);
    run(800);
    change_memory();
    l2_setup(30, 10, 30, 12, 1'b0);
    tag_pool = 16;
    set_pool = 16;
    random_warps(4);
    run(1200);
    stop_agents();
    wait_idle();
  endtask

  // configuration packets

  task automatic test_config();
    line_t line;
    bit hit;

    l2_setup(100, 3, 8, 2, 1'b0);

    // inverted parity reaches the checker
    send_packet(packet_data(4'b0000, 0, 0, 0, 0, 1));
    wait_packets_sent();
    run(3);
    line = make_line(32'h600, 2, 1);
    expect_fetch(0, line_address(line, 2'd0), 1'b0, "parity line first fetch");
    wait_idle();
    expect_fetch(0, line_address(line, 2'd1), 1'b0, "line with inverted parity");
    run(2);
    expect_fetch(1, line_address(line, 2'd1), 1'b0, "line invalidated by a parity error");
    wait_idle();
    expect_fetch(2, line_address(line, 2'd3), 1'b1, "line refilled after a parity error");

    // with checking off the bad parity is ignored
    send_packet(packet_data(4'b0000, 0, 0, 1, 0, 1));
    wait_packets_sent();
    run(3);
    line = make_line(32'h601, 2, 1);
    fetch_until_hit(3, line_address(line, 2'd2));
    expect_fetch(3, line_address(line, 2'd0), 1'b1, "bad parity with checking off");
    send_packet(packet_data(4'b0000, 0, 1, 1, 0, 0));
    wait_packets_sent();
    run(3);
    expect_fetch(3, line_address(line, 2'd0), 1'b0, "bad parity once checking is on");
    wait_idle();

    // a packet that disables every slice still invalidates
    line = make_line(32'h602, 7, 3);
    fetch_until_hit(1, line_address(line, 2'd0));
    send_packet(packet_data(4'b0000, 1, 0, 0, 1, 0));
    wait_packets_sent();
    run(3);
    expect_fetch(1, line_address(line, 2'd0), 1'b0, "invalidate in an all-disable packet");
    wait_idle();
    fetch_until_hit(1, line_address(line, 2'd0));

    // writing the current enables changes nothing
    send_packet(packet_data(4'b1111, 1, 0, 0, 0, 0));
    wait_packets_sent();
    run(3);
    expect_fetch(1, line_address(line, 2'd1), 1'b1, "enable write without a change");

    // a disabled slice's lines move to the next slice
    send_packet(packet_data(4'b1101, 1, 0, 0, 0, 0));
    wait_packets_sent();
    run(3);
    line = make_line(32'h603, 3, 1);
    fetch_until_hit(2, line_address(line, 2'd0));
    send_packet(packet_data(4'b1111, 1, 0, 0, 0, 0));
    wait_packets_sent();
    run(3);
    expect_fetch(2, line_address(line, 2'd0), 1'b0, "line after re-enable");
    wait_idle();

    // packets in traffic
    l2_setup(70, 2, 16, 5, 1'b0);
    tag_pool = 6;
    set_pool = 6;
    random_warps(4);
    jump_percent = 20;
    agents_on = 1'b1;
    for (int round = 0; round < 24; round++) begin
      run(random_range(20, 120));
      if (chance(30))
        change_memory();
      else
        send_packet(random_packet());
    end
    send_packet(packet_data(4'b1111, 1, 1, 1, 0, 0));
    run(200);
    stop_agents();
    wait_idle();
  endtask

  // reset in mid-traffic

  task automatic test_reset();
    int lengths[6] = '{1, 2, 3, 5, 1, 4};
    int tickets[4];
    bit hit;

    l2_setup(70, 2, 20, 6, 1'b0);
    tag_pool = 6;
    set_pool = 4;
    random_warps(3);
    jump_percent = 20;
    agents_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      run(random_range(80, 250));
      if (round == 3)
        send_packet(packet_data(4'b1011, 1, 0, 0, 0, 0));
      if (round == 4)
        send_packet(packet_data(4'b0000, 0, 0, 0, 1, 1));

      // transfers in the first two cycles of reset are discarded, then every port holds a
      // fetch on its own slice until the first cycle that accepts again
      reset_drive = 1'b1;
      reset_start = cycle;
      for (int step = 0; step < 8; step++) begin
        if (step == lengths[round]) begin
          reset_drive = 1'b0;
          reset_end = cycle;
        end
        if (step == 2) begin
          agents_on = 1'b0;
          for (int port = 0; port < PORTS; port++) begin
            foreach (send_queue[port][index])
              if (send_queue[port][index].agent_warp >= 0)
                warps[port][send_queue[port][index].agent_warp].busy = 1'b0;
            send_queue[port].delete();
            tickets[port] = fetch(port, line_address(make_line(32'h700 + round, port, port), 2'(port)),
                                  8'h80 + port);
          end
        end
        tick();
      end
      for (int port = 0; port < PORTS; port++) begin
        if (!ticket_transfer.exists(tickets[port]) || ticket_transfer[tickets[port]] != reset_end + 2)
          report($sformatf("port %0d: first fetch after reset accepted in cycle %0d, reset ended in cycle %0d",
                           port, ticket_transfer.exists(tickets[port]) ? ticket_transfer[tickets[port]] : -1,
                           reset_end));
      end
      for (int port = 0; port < PORTS; port++) begin
        wait_answer(tickets[port], hit);
        if (ticket_cycle[tickets[port]] != reset_end + 8)
          report($sformatf("port %0d: first fetch after reset answered in cycle %0d, expected %0d", port,
                           ticket_cycle[tickets[port]], reset_end + 8));
      end
      agents_on = 1'b1;
    end
    stop_agents();
    wait_idle();

    // the arbiters' last winners return to port 3 while no head requests them
    for (int slice = 0; slice < SLICES; slice++)
      wait_answer(fetch(slice % 3, line_address(make_line(32'h780 + slice, 0, slice), 2'd0)), hit);
    wait_idle();
    apply_reset(2);
    run(3);
    for (int slice = 0; slice < SLICES; slice++) begin
      longint start;
      start = cycle + 2;
      for (int port = 0; port < PORTS; port++)
        tickets[port] = fetch(port, line_address(make_line(32'h790 + port, 1, slice), 2'd0), -1, start);
      run(16);
      expect_order(tickets, '{0, 1, 2, 3}, $sformatf("tie on slice %0d after reset", slice));
    end
    wait_idle();

    // a one-cycle reset while the hub holds off and a second request waits in a slice queue
    l2_setup(0, 2, 8, 2, 1'b0);
    void'(fetch(0, line_address(make_line(32'h7a0, 2, 0), 2'd0)));
    void'(fetch(1, line_address(make_line(32'h7a1, 6, 0), 2'd0)));
    run(12);
    if (model.l2_pending[0].size() != 2)
      report($sformatf("%0d requests waiting in slice 0 before the reset, expected 2", model.l2_pending[0].size()));
    apply_reset(1);
    l2_ready_percent = 100;
    run(8);
    wait_idle();

    // short resets while every stage of every slice holds a hit
    l2_setup(100, 2, 8, 2, 1'b0);
    stream_lines = 2;
    stream_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      int waited;
      waited = 0;
      while (all_hit_run < 8 && waited < 400) begin
        tick();
        waited++;
      end
      if (all_hit_run < 8)
        report("stream did not reach four hits a cycle before a reset");
      run(random_below(4));
      apply_reset(round % 3 == 2 ? 2 : 1);
    end
    stream_on = 1'b0;
    stream_lines = 32;
    wait_idle();

    // refill beats while the block is in reset
    reset_beats(32'h7c0, '{0, 2, 0, 3, 1, 2, 0, 3}, 1'b1, 1'b1);
    reset_beats(32'h7d0, '{0}, 1'b1, 1'b0);
    reset_beats(32'h7e0, '{2}, 1'b0, 1'b0);
  endtask

  // Line n gets early[n] beats before the reset and the rest, with repeats if asked, in cycles
  // a + 1 to r + 1. The memory changes after the reset, so a beat taken in it shows as stale data.
  task automatic reset_beats(int tag, int early[$], bit repeats, bit with_packet);
    line_t lines[$];
    int ports[$];
    int takes[$];
    int tickets[$];
    beat_t stale[$];
    int slots;
    bit hit;

    // open fills, partly answered
    l2_setup(100, 2, 6, 2, 1'b0);
    foreach (early[index]) begin
      line_t line;
      line = make_line(tag + index, 3 + index / SLICES, index % SLICES);
      lines.push_back(line);
      ports.push_back((index + index / SLICES) % PORTS);
      takes.push_back(takes_of.exists(line) ? takes_of[line] : 0);
      pause_after[line] = (beats_sent.exists(line) ? beats_sent[line] : 0) + early[index];
      void'(fetch(ports[index], line_address(line, 2'd0)));
    end
    foreach (lines[index]) begin
      wait_takes(lines[index], takes[index] + 1, "fill before a reset");
      wait_beats(lines[index], early[index]);
    end
    run(4);

    // the hub's owed beats move into the reset window, repeats optional
    reset_drive = 1'b1;
    reset_start = cycle;
    foreach (lines[index]) begin
      bit owed[BEATS];
      int order[BEATS];
      for (int beat = 0; beat < BEATS; beat++) begin
        owed[beat] = 1'b0;
        order[beat] = beat;
      end
      foreach (beat_list[entry])
        if (beat_list[entry].line == lines[index])
          owed[beat_list[entry].beat] = 1'b1;
      void'(l2_withdraw(lines[index]));
      pause_after.delete(lines[index]);
      shuffle_beats(order);
      foreach (order[step])
        if (owed[order[step]] || repeats)
          stale.push_back('{line: lines[index], beat: 2'(order[step]), due: 0, counted: 1'b0, key: '0});
    end
    slots = stale.size() + (with_packet ? 1 : 0);
    foreach (stale[index]) begin
      stale[index].due = reset_start + 1 + index;
      extra_list.push_back(stale[index]);
    end
    if (with_packet)
      send_packet_at(packet_data(4'b0001, 1, 0, 1, 0, 0), reset_start + slots);

    // last transfer of the window lands in cycle r + 1
    run(slots > 1 ? slots - 1 : 1);
    reset_drive = 1'b0;
    reset_end = cycle;
    run(2);
    if (extra_list.size() != 0 || packet_list.size() != 0)
      report($sformatf("reset window: %0d beats and %0d packets left after cycle r + 1", extra_list.size(),
                       packet_list.size()));

    // new data behind the same lines
    change_memory();
    wait_packets_sent();
    run(3);
    own_line_check = 1'b1;
    foreach (lines[index])
      tickets.push_back(fetch(ports[index], line_address(lines[index], 2'd1)));
    foreach (tickets[index]) begin
      wait_answer(tickets[index], hit);
      if (hit)
        report($sformatf("line %h hit after a reset before the hub answered it again", lines[index]));
    end
    foreach (lines[index]) begin
      wait_takes(lines[index], takes[index] + 2, "fetch after beats in reset");
      for (int chunk = 0; chunk < BEATS; chunk++)
        fetch_until_hit(ports[index], line_address(lines[index], 2'(chunk)));
      if (takes_of[lines[index]] != takes[index] + 2)
        report($sformatf("line %h requested %0d times around a reset, expected 2", lines[index],
                         takes_of[lines[index]] - takes[index]));
    end
    wait_idle();
    own_line_check = 1'b0;
  endtask

  // design review findings

  task automatic review_stale_beats();
    line_t line_a;
    line_t line_b;
    line_t line_c;
    line_t line_d;
    int tickets[$];
    bit hit;

    // reset between beats 1 and 2 of a fill, with the L2 not reset
    l2_setup(100, 5, 5, 0, 1'b1);
    line_a = make_line(32'h900, 5, 1);
    line_b = make_line(32'h901, 5, 1);
    pause_after[line_a] = 2;
    pause_after[line_b] = 0;
    void'(fetch(0, line_address(line_a, 2'd0)));
    wait_beats(line_a, 2);
    apply_reset(3);
    void'(fetch(0, line_address(line_b, 2'd0)));
    wait_takes(line_b, 1, "miss after reset");
    pause_after.delete(line_a);
    wait_beats(line_a, 4);
    run(2);
    pause_after.delete(line_b);
    wait_idle();
    for (int chunk = 0; chunk < 4; chunk++)
      expect_fetch(chunk, line_address(line_b, 2'(chunk)), 1'b1, "line filled while stale beats arrived");

    // stray beat with no fill open, under hits
    line_c = make_line(32'h902, 6, 1);
    tickets.delete();
    for (int index = 0; index < 12; index++)
      tickets.push_back(fetch(index % 4, line_address(line_b, 2'(index % 4))));
    extra_list.push_back('{line: line_c, beat: 2'd1, due: cycle + 4, counted: 1'b0, key: '0});
    extra_list.push_back('{line: line_b, beat: 2'd2, due: cycle + 6, counted: 1'b0, key: '0});
    run(20);
    foreach (tickets[index])
      if (!ticket_hit.exists(tickets[index]) || !ticket_hit[tickets[index]])
        report($sformatf("hit %0d around a stray beat missed", index));

    // repeated beat during a fill
    line_d = make_line(32'h903, 5, 1);
    pause_after[line_d] = 1;
    void'(fetch(2, line_address(line_d, 2'd0)));
    wait_beats(line_d, 1);
    extra_list.push_back('{line: line_d, beat: 2'd0, due: cycle + 1, counted: 1'b0, key: '0});
    tickets.delete();
    for (int index = 0; index < 8; index++)
      tickets.push_back(fetch(index % 2, line_address(line_b, 2'(index % 4))));
    run(3);
    pause_after.delete(line_d);
    wait_idle();
    for (int chunk = 0; chunk < 4; chunk++)
      expect_fetch(3, line_address(line_d, 2'(chunk)), 1'b1, "line after a repeated beat");
    expect_fetch(1, line_address(line_b, 2'd3), 1'b1, "line beside a repeated beat");
  endtask

  task automatic review_single_requests();
    // back-to-back misses in two slices with the hub always ready
    l2_setup(100, 6, 10, 3, 1'b0);
    for (int port = 0; port < PORTS; port++) begin
      warp_count[port] = 0;
      for (int index = 0; index < 2; index++)
        set_warp(port, index, line_address(make_line(32'ha00 + port * 4 + index, 0, port % 2), 2'd0),
                 2048, 1'b0, 2);
    end
    jump_percent = 0;
    agents_on = 1'b1;
    wait_warps();
    agents_on = 1'b0;
    wait_idle();
    if (model.l2_taken != l2_takes)
      report($sformatf("the hub took %0d requests, the model expected %0d", l2_takes, model.l2_taken));
  endtask

  task automatic review_packet_sweep();
    line_t line;
    int serial;
    serial = 0;
    l2_setup(100, 5, 5, 0, 1'b1);
    for (int kind = 0; kind < 2; kind++) begin
      for (int gap = -4; gap <= 4; gap++) begin
        logic [255:0] packet;
        packet = kind == 0 ? packet_data(4'b0000, 0, 0, 0, 1, 0) : packet_data(4'b1110, 1, 0, 0, 0, 0);
        line = make_line(32'hb00 + serial, 9, 2);
        serial++;
        if (gap < 0)
          pause_after[line] = 3;
        void'(fetch(1, line_address(line, 2'd0)));
        if (gap >= 0) begin
          wait_beats(line, 4);
          send_packet_at(packet, last_beat_cycle[line] + 1 + gap);
          wait_packets_sent();
        end else begin
          wait_beats(line, 3);
          send_packet(packet);
          wait_packets_sent();
          run(-gap - 1);
          pause_after.delete(line);
          wait_beats(line, 4);
        end
        run(3);
        expect_fetch(1, line_address(line, 2'd0), 1'b0, $sformatf("packet %0d gap %0d", kind, gap));
        wait_takes(line, 2, $sformatf("packet %0d gap %0d", kind, gap));
        wait_idle();
        expect_fetch(1, line_address(line, 2'd1), 1'b1, $sformatf("refill after packet %0d gap %0d", kind, gap));
        if (kind == 1) begin
          send_packet(packet_data(4'b1111, 1, 0, 0, 0, 0));
          wait_packets_sent();
          run(3);
        end
      end
    end
  endtask

  // counterexamples of the protocol model
  task automatic review_protocol_cases();
    line_t line;
    longint last_beat;
    longint packet_cycle;
    int first;
    int second;
    bit hit;

    // C1: a replay looked up in the cycle of the last beat's write opens no fill
    l2_setup(100, 8, 8, 0, 1'b1);
    line = make_line(32'he00, 3, 1);
    void'(fetch(0, line_address(line, 2'd0)));
    wait_takes(line, 1, "C1 first miss");
    last_beat = last_take_cycle[line] + 8 + 3;
    first = fetch(0, line_address(line, 2'd1), -1, last_beat - 2);
    second = fetch(1, line_address(line, 2'd2), -1, last_beat - 1);
    wait_answer(second, hit);
    if (!ticket_hit.exists(first) || ticket_hit[first])
      report("C1: replay in the cycle of the last beat was not a miss");
    if (!hit)
      report("C1: fetch one cycle after the last beat missed");
    run(20);
    if (takes_of[line] != 1)
      report($sformatf("C1: line %h requested %0d times", line, takes_of[line]));
    wait_idle();

    // C3: a lookup in cycle p + 1 still returns the data of before the packet
    line = make_line(32'he01, 3, 2);
    fetch_until_hit(2, line_address(line, 2'd0));
    wait_idle();
    memory_version++;
    packet_cycle = cycle + 8;
    send_packet_at(packet_data(4'b0000, 0, 0, 0, 1, 0), packet_cycle);
    first = fetch(2, line_address(line, 2'd1), -1, packet_cycle - 2);
    second = fetch(3, line_address(line, 2'd1), -1, packet_cycle - 1);
    wait_answer(second, hit);
    if (!ticket_hit.exists(first) || !ticket_hit[first])
      report("C3: lookup in the packet's cycle p + 1 did not hit");
    if (hit)
      report("C3: lookup in cycle p + 2 hit");
    wait_idle();
    fetch_until_hit(3, line_address(line, 2'd1));
  endtask

  // directed miss cases
  function automatic void case_result(string name, int errors_before);
    if (errors == errors_before)
      $display("passed: %s", name);
    else
      $display("failed: %s (%0d errors)", name, errors - errors_before);
  endfunction

  // a slow hub and a fresh reset for each case
  task automatic case_start(output int errors_before);
    errors_before = errors;
    l2_setup(100, 4, 8, 2, 1'b0);
    apply_reset(2);
    run(3);
  endtask

  function automatic string cycle_offset(string base, int offset);
    return $sformatf("%s %s %0d", base, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // replay a miss until it hits, then expect the line's request count to be exactly requests
  task automatic complete_miss(int port, line_t line, int limit, int requests, string what);
    bit hit;
    int tries;
    int taken;
    hit = 1'b0;
    tries = 0;
    while (!hit && tries < limit) begin
      wait_answer(fetch(port, line_address(line, 2'(tries))), hit);
      tries++;
    end
    taken = takes_of.exists(line) ? takes_of[line] : 0;
    if (!hit && taken < requests)
      report($sformatf("%s: line %h not requested from the L2 within %0d fetches on port %0d", what, line,
                       tries, port));
    else if (!hit)
      report($sformatf("%s: line %h requested but still a miss after %0d fetches on port %0d", what, line,
                       tries, port));
    else if (taken != requests)
      report($sformatf("%s: line %h requested %0d times, expected %0d", what, line, taken, requests));
  endtask

  task automatic review_victim_held();
    string name;
    int errors_before;
    int set;
    line_t held;
    line_t filled[3];
    line_t refused;

    name = "victim way held by an open miss";
    case_start(errors_before);
    set = 11;
    if (model.victim[0][set] != 2'd0)
      report($sformatf("%s: pointer of slice 0 set %0d at way %0d after reset", name, set, model.victim[0][set]));

    // port 0 opens way 0 and the hub holds its beats
    held = make_line(32'h1200, set, 0);
    pause_after[held] = 0;
    expect_fetch(0, line_address(held, 2'd0), 1'b0, {name, ": first fetch of A"});
    wait_takes(held, 1, name);

    // port 1 fills ways 1 to 3, which brings the pointer back to way 0
    for (int index = 0; index < 3; index++) begin
      filled[index] = make_line(32'h1201 + index, set, 0);
      complete_miss(1, filled[index], 10, 1, $sformatf("%s: line %0d of port 1", name, index + 1));
    end

    // way 0 is still being filled, so E opens nothing
    refused = make_line(32'h1204, set, 0);
    for (int chunk = 0; chunk < 4; chunk++)
      expect_fetch(1, line_address(refused, 2'(chunk)), 1'b0, {name, ": E while A is outstanding"});
    run(10);
    if (takes_of.exists(refused))
      report($sformatf("%s: E (%h) requested while A was outstanding", name, refused));
    for (int index = 0; index < 3; index++)
      expect_fetch(1, line_address(filled[index], 2'(index)), 1'b1, {name, ": filled line after E was refused"});

    // A completes in way 0, then E takes the way
    pause_after.delete(held);
    wait_beats(held, 4);
    run(2);
    for (int chunk = 0; chunk < 4; chunk++)
      expect_fetch(0, line_address(held, 2'(chunk)), 1'b1, {name, ": A after its beats"});
    complete_miss(1, refused, 10, 1, {name, ": E after A completed"});
    expect_fetch(1, line_address(refused, 2'd3), 1'b1, {name, ": E after its fill"});
    wait_idle();
    case_result(name, errors_before);
  endtask

  task automatic review_enable_change();
    string name;
    int errors_before;
    line_t line;

    name = "slice-enable change during a miss";
    case_start(errors_before);

    // X opens port 0's register in slice 1 while slice 0 is off
    send_packet(packet_data(4'b1110, 1, 0, 0, 0, 0));
    wait_packets_sent();
    run(3);
    line = make_line(32'h1400, 2, 0);
    pause_after[line] = 0;
    expect_fetch(0, line_address(line, 2'd0), 1'b0, {name, ": X with slice 0 off"});
    wait_takes(line, 1, name);
    if (!(model.miss[1][0].open && model.miss[1][0].line == line))
      report($sformatf("%s: X (%h) did not open port 0's register in slice 1", name, line));

    // slice 0 back on, then X's beats close the dropped register
    send_packet(packet_data(4'b1111, 1, 0, 0, 0, 0));
    wait_packets_sent();
    run(3);
    pause_after.delete(line);
    wait_beats(line, 4);
    run(2);
    complete_miss(0, make_line(32'h1401, 3, 1), 10, 1, {name, ": Y after X's beats"});
    wait_idle();

    // X waits behind three older heads on slice 1, so its lookup is five cycles after its transfer
    for (int offset = -6; offset <= 2; offset++) begin
      string what;
      longint packet_cycle;
      int serial;
      int ticket;
      bit hit;
      serial = offset + 6;
      what = {name, ", ", cycle_offset("X queued from cycle p", offset)};
      send_packet(packet_data(4'b1110, 1, 0, 0, 0, 0));
      wait_packets_sent();
      run(3);
      line = make_line(32'h1410 + serial, 4, 0);
      packet_cycle = cycle + 10;
      for (int port = 1; port < PORTS; port++)
        void'(fetch(port, line_address(make_line(32'h1420 + serial * 4 + port, 8 + port, 1), 2'd0), -1,
                    packet_cycle + offset - 1));
      ticket = fetch(0, line_address(line, 2'd0), -1, packet_cycle + offset);
      send_packet_at(packet_data(4'b1111, 1, 0, 0, 0, 0), packet_cycle);
      wait_answer(ticket, hit);
      if (hit)
        report($sformatf("%s: X (%h) hit", what, line));
      if (!ticket_transfer.exists(ticket) || ticket_transfer[ticket] != packet_cycle + offset ||
          ticket_cycle[ticket] != packet_cycle + offset + 8)
        report($sformatf("%s: X transferred in cycle %0d and answered in cycle %0d, expected %0d and %0d", what,
                         ticket_transfer.exists(ticket) ? ticket_transfer[ticket] : -1, ticket_cycle[ticket],
                         packet_cycle + offset, packet_cycle + offset + 8));

      // slice 1 is enabled in X's lookup and allocation cycles, so X is requested
      wait_takes(line, 1, what);
      wait_beats(line, 4);
      run(2);
      complete_miss(0, make_line(32'h1430 + serial, 3, 1), 10, 1, {what, ": Y after X's beats"});
      wait_idle();
    end
    case_result(name, errors_before);
  endtask

  task automatic review_reset_miss();
    string name;
    string variants[3];
    int errors_before;
    int order[4];

    name = "reset during an outstanding miss";
    variants = '{"beats from cycle a", "beats from cycle a + 1", "beats cancelled"};
    order = '{2, 0, 3, 1};
    errors_before = errors;
    l2_setup(100, 4, 8, 2, 1'b0);
    for (int variant = 0; variant < 3; variant++) begin
      string what;
      line_t line;
      int ticket;
      bit hit;
      what = {name, ", ", variants[variant]};
      line = make_line(32'h1300 + variant, 7, 0);
      pause_after[line] = 0;
      expect_fetch(0, line_address(line, 2'd0), 1'b0, {what, ": first fetch"});
      wait_takes(line, 1, what);
      run(2);

      // the old beats go out while rst_n is low, with the memory as it was before the reset
      if (l2_withdraw(line) != 4)
        report($sformatf("%s: the L2 model did not hold four beats of %h", what, line));
      pause_after.delete(line);
      if (variant < 2)
        for (int index = 0; index < 4; index++)
          extra_list.push_back('{line: line, beat: 2'(order[index]), due: cycle + variant + index,
                                 counted: 1'b0, key: '0});
      apply_reset(6);
      memory_version++;

      ticket = fetch(0, line_address(line, 2'd1), -1, cycle);
      wait_answer(ticket, hit);
      if (!ticket_transfer.exists(ticket) || ticket_transfer[ticket] != reset_end + 2)
        report($sformatf("%s: fetch after reset transferred in cycle %0d, reset ended in cycle %0d", what,
                         ticket_transfer.exists(ticket) ? ticket_transfer[ticket] : -1, reset_end));
      if (hit)
        report($sformatf("%s: first fetch of %h after reset hit", what, line));
      complete_miss(0, line, 10, 2, {what, ": refill after reset"});
      wait_idle();
    end
    case_result(name, errors_before);
  endtask

  task automatic review_queue_full();
    string name;
    int errors_before;
    int set;
    line_t lines[4];
    line_t extra;
    int tickets[$];
    int waited;
    bit hit;

    name = "slice queue full after an enable change";
    case_start(errors_before);
    set = 6;
    for (int port = 0; port < PORTS; port++) begin
      lines[port] = make_line(32'h1500 + port, set, 0);
      pause_after[lines[port]] = 0;
    end
    extra = make_line(32'h1504, set, 0);

    // slice 0 off: A0 to A3 open in slice 1, the hub takes A0 and then stalls
    send_packet(packet_data(4'b1110, 1, 0, 0, 0, 0));
    wait_packets_sent();
    run(3);
    expect_fetch(0, line_address(lines[0], 2'd0), 1'b0, {name, ": A0 with slice 0 off"});
    wait_takes(lines[0], 1, name);
    l2_ready_percent = 0;
    tickets.delete();
    for (int port = 1; port < PORTS; port++)
      tickets.push_back(fetch(port, line_address(lines[port], 2'd0)));
    foreach (tickets[index]) begin
      wait_answer(tickets[index], hit);
      if (hit)
        report($sformatf("%s: A%0d hit with slice 0 off", name, index + 1));
    end
    run(4);
    if (!(l2_req_valid && l2_req_line == lines[1]))
      report($sformatf("%s: the stalled hub is not shown A1 (valid %b, line %h)", name, l2_req_valid,
                       l2_req_line));

    // every slice on: A0 to A3 open again in slice 0 and fill its queue
    send_packet(packet_data(4'b1111, 1, 0, 0, 0, 0));
    wait_packets_sent();
    run(3);
    tickets.delete();
    for (int port = 0; port < PORTS; port++)
      tickets.push_back(fetch(port, line_address(lines[port], 2'd1), -1, cycle + 2));
    foreach (tickets[index]) begin
      wait_answer(tickets[index], hit);
      if (hit)
        report($sformatf("%s: A%0d hit in slice 0 before any fill", name, index));
    end
    run(4);
    if (model.l2_pending[0].size() != 4)
      report($sformatf("%s: %0d requests waiting in slice 0, expected 4", name, model.l2_pending[0].size()));

    // the beats of the hub's A0 request close both A0 registers while slice 0's request still waits
    pause_after.delete(lines[0]);
    wait_beats(lines[0], 4);
    run(2);
    pause_after[lines[0]] = 4;
    expect_fetch(0, line_address(lines[0], 2'd2), 1'b1, {name, ": A0 after the hub's beats"});

    // E names A0's way, and only the full queue refuses it
    for (int chunk = 0; chunk < 3; chunk++)
      expect_fetch(0, line_address(extra, 2'(chunk)), 1'b0, {name, ": E with slice 0's queue full"});
    expect_fetch(1, line_address(lines[0], 2'd3), 1'b1, {name, ": A0 after E was refused"});
    if (model.victim[0][set] != 2'd0 || model.miss[0][0].open)
      report($sformatf("%s: E is not refused by the queue alone in the model", name));

    // the hub resumes and takes slice 0's orphaned A0 request
    pause_after[extra] = 0;
    l2_ready_percent = 100;
    waited = 0;
    while ((takes_of.exists(lines[0]) ? takes_of[lines[0]] : 0) < 2 && waited < 100) begin
      tick();
      waited++;
    end
    if (takes_of[lines[0]] != 2)
      report($sformatf("%s: slice 0's A0 request not taken (%0d requests of A0)", name, takes_of[lines[0]]));

    // its beats write nothing, so back-to-back hits on A0 in slice 0 go on around them
    tickets.delete();
    for (int index = 0; index < 12; index++)
      tickets.push_back(fetch(1, line_address(lines[0], 2'(index)), -1, cycle + 1));
    run(3);
    pause_after.delete(lines[0]);
    wait_beats(lines[0], 8);
    foreach (tickets[index]) begin
      wait_answer(tickets[index], hit);
      if (!hit)
        report($sformatf("%s: A0 missed in cycle %0d among the orphaned beats", name, ticket_cycle[tickets[index]]));
    end

    // E opens now, and the orphaned beats of A1 to A3 arrive while E's fill is open
    waited = 0;
    while (!takes_of.exists(extra) && waited < 10) begin
      wait_answer(fetch(0, line_address(extra, 2'd3)), hit);
      if (hit)
        report($sformatf("%s: E hit before its beats", name));
      waited++;
    end
    if (!takes_of.exists(extra))
      report($sformatf("%s: E not requested within %0d fetches once slice 0's queue had room", name, waited));
    for (int port = 1; port < PORTS; port++) begin
      pause_after.delete(lines[port]);
      wait_beats(lines[port], 8);
    end
    run(2);
    expect_fetch(0, line_address(extra, 2'd0), 1'b0, {name, ": E after the orphaned beats"});
    pause_after.delete(extra);
    complete_miss(0, extra, 10, 1, {name, ": E"});
    for (int port = 1; port < PORTS; port++) begin
      expect_fetch(port, line_address(lines[port], 2'(port)), 1'b1, $sformatf("%s: A%0d after its fills", name, port));
      if (takes_of[lines[port]] != 2)
        report($sformatf("%s: A%0d requested %0d times, expected 2", name, port, takes_of[lines[port]]));
    end
    wait_idle();
    case_result(name, errors_before);
  endtask

  task automatic test_review();
    review_protocol_cases();
    wait_idle();
    review_stale_beats();
    wait_idle();
    review_single_requests();
    review_packet_sweep();
    wait_idle();
    own_line_check = 1'b1;
    review_victim_held();
    review_enable_change();
    review_reset_miss();
    review_queue_full();
    own_line_check = 1'b0;
  endtask

  // each slice disabled in turn

  task automatic test_disable();
    line_t line;
    l2_setup(80, 4, 16, 4, 1'b0);
    replay_bound = 24;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        warp_count[port] = 0;
        for (int index = 0; index < 2; index++)
          set_warp(port, index, line_address(make_line(32'hc00 + slice, (port * 2 + index) * 2, 0), 2'd0),
                   1024, 1'b0);
      end
      jump_percent = 0;
      pause_first_of_home = 1'b1;
      pause_home = slice;
      paused_line_valid = 1'b0;
      agents_on = 1'b1;
      while (!(paused_line_valid && beats_sent.exists(paused_line) && beats_sent[paused_line] >= 2) &&
             !warps_done())
        tick();
      if (!paused_line_valid)
        report($sformatf("no fill started in slice %0d", slice));
      send_packet(packet_data(4'b1111 & ~(4'b0001 << slice), 1, 0, 0, 0, 0));
      wait_packets_sent();
      pause_first_of_home = 1'b0;
      if (paused_line_valid)
        pause_after.delete(paused_line);
      wait_warps();
      agents_on = 1'b0;
      wait_idle();

      send_packet(packet_data(4'b1111, 1, 0, 0, 0, 0));
      wait_packets_sent();
      run(3);
      line = make_line(32'hcf0 + slice, 1, slice);
      expect_fetch(0, line_address(line, 2'd0), 1'b0, $sformatf("new line in re-enabled slice %0d", slice));
      wait_takes(line, 1, $sformatf("re-enabled slice %0d", slice));
      wait_idle();
      expect_fetch(0, line_address(line, 2'd0), 1'b1, $sformatf("fill in re-enabled slice %0d", slice));
    end
    $display("replays per fetch: at most %0d", replay_worst);
  endtask

  // misses from every port to one slice, fixed L2 latency

  task automatic test_replay();
    l2_setup(100, 12, 12, 0, 1'b1);
    replay_bound = 8;
    for (int port = 0; port < PORTS; port++) begin
      warp_count[port] = 0;
      set_warp(port, 0, line_address(make_line(32'hd00 + port, port * 4, 2), 2'd0), 2048, 1'b0, 4);
    end
    jump_percent = 0;
    agents_on = 1'b1;
    wait_warps();
    agents_on = 1'b0;
    wait_idle();
    $display("replays per fetch: at most %0d", replay_worst);
  endtask

  // fetch each line from its port until it hits

  task automatic touch_lines(line_t lines[$], int ports[$], input int limit = 4000);
    int tickets[$];
    int left;
    int waited;
    foreach (lines[index])
      tickets.push_back(-1);
    left = lines.size();
    waited = 0;
    while (left > 0 && waited < limit) begin
      foreach (lines[index]) begin
        if (tickets[index] == -2)
          continue;
        if (tickets[index] >= 0 && ticket_hit.exists(tickets[index]) && ticket_hit[tickets[index]]) begin
          tickets[index] = -2;
          left--;
        end else if (tickets[index] == -1 || ticket_hit.exists(tickets[index]) ||
                     ticket_lost.exists(tickets[index]))
          tickets[index] = fetch(ports[index], line_address(lines[index], 2'(random_below(4))));
      end
      tick();
      waited++;
    end
    if (left > 0)
      report($sformatf("%0d of %0d lines never hit within %0d cycles", left, lines.size(), limit));
  endtask

  function automatic line_t resident_line(int slice, int set, int way);
    return {model.tags[slice][set][way].tag, 4'(set), model.tags[slice][set][way].home};
  endfunction

  // refill beats are held while probes run, because a beat written in a lookup cycle turns
  // the lookup into a miss and would hide the state of the ways
  task automatic wait_probes(input int limit = 1000);
    int waited;
    bit busy;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < limit) begin
      tick();
      waited++;
      busy = 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (send_queue[port].size() != 0 || accepted[port].size() != 0)
          busy = 1'b1;
    end
    if (busy)
      report($sformatf("probes not answered within %0d cycles", limit));
    beats_held = 1'b0;
    wait_idle();
  endtask

  // one fetch of every way of every set
  task automatic probe_all_ways();
    beats_held = 1'b1;
    for (int way = 0; way < WAYS; way++)
      for (int slice = 0; slice < SLICES; slice++)
        for (int set = 0; set < SETS; set++)
          void'(fetch((set + way) % PORTS, line_address(resident_line(slice, set, way), 2'(way))));
    wait_probes();
  endtask

  // invalidate-all, one refill per set into its pointer's way, then the other three ways
  task automatic refill_after_invalidate();
    line_t lines[$];
    int ports[$];

    send_packet(packet_data(4'b0000, 0, 0, 0, 1, 0));
    wait_packets_sent();
    run(3);
    for (int slice = 0; slice < SLICES; slice++)
      for (int set = 0; set < SETS; set++) begin
        lines.push_back(resident_line(slice, set, model.victim[slice][set]));
        ports.push_back(set % PORTS);
      end
    touch_lines(lines, ports);
    wait_idle();

    // the first probe takes the pointer's way, and its open fill keeps the port's later
    // probes in that slice from allocating, so every probe sees the ways as the refill left them
    beats_held = 1'b1;
    for (int slice = 0; slice < SLICES; slice++)
      for (int set = 0; set < SETS; set++)
        for (int step = 0; step < 3; step++)
          void'(fetch(set % PORTS, line_address(resident_line(slice, set, 2'(model.victim[slice][set] + step)),
                                                2'(step))));
    wait_probes();
  endtask

  task automatic test_ways();
    line_t lines[$];
    int ports[$];
    line_t held[SLICES];
    line_t refused[SLICES];
    int held_set;

    // four lines in every set of every slice, then a fifth
    l2_setup(100, 1, 4, 2, 1'b0);
    for (int way = 0; way < WAYS; way++)
      for (int slice = 0; slice < SLICES; slice++)
        for (int set = 0; set < SETS; set++) begin
          lines.push_back(make_line(32'h1000 + way, set, slice));
          ports.push_back(way);
        end
    touch_lines(lines, ports);
    wait_idle();
    probe_all_ways();
    lines.delete();
    ports.delete();
    for (int slice = 0; slice < SLICES; slice++)
      for (int set = 0; set < SETS; set++) begin
        lines.push_back(make_line(32'h1004, set, slice));
        ports.push_back((set + slice) % PORTS);
      end
    touch_lines(lines, ports);
    wait_idle();
    probe_all_ways();

    // stale tags left by invalidate-all, around refills into each way of a set
    refill_after_invalidate();
    refill_after_invalidate();

    // a miss whose victim way is still being filled, with each port holding the fill
    for (int holder = 0; holder < PORTS; holder++) begin
      held_set = 3 + holder * 4;
      for (int slice = 0; slice < SLICES; slice++) begin
        held[slice] = make_line(32'h1100 + holder, held_set, slice);
        refused[slice] = make_line(32'h1110 + holder, held_set, slice);
        pause_after[held[slice]] = 0;
        void'(fetch(holder, line_address(held[slice], 2'd0)));
      end
      for (int slice = 0; slice < SLICES; slice++)
        wait_takes(held[slice], 1, "held fill");
      lines.delete();
      ports.delete();
      for (int other = 1; other < PORTS; other++)
        for (int slice = 0; slice < SLICES; slice++) begin
          lines.push_back(make_line(32'h1120 + holder * 4 + other, held_set, slice));
          ports.push_back((holder + other) % PORTS);
        end
      touch_lines(lines, ports);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (model.miss[slice][holder].way != model.victim[slice][held_set])
          report($sformatf("slice %0d set %0d: the pointer does not name the held way", slice, held_set));
        expect_fetch((holder + 1) % PORTS, line_address(refused[slice], 2'd1), 1'b0, "victim way being filled");
      end
      run(10);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (takes_of.exists(refused[slice]))
          report($sformatf("line %h requested while its victim way was being filled", refused[slice]));
        pause_after.delete(held[slice]);
      end
      lines.delete();
      ports.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        lines.push_back(held[slice]);
        ports.push_back(holder);
      end
      touch_lines(lines, ports);
      wait_idle();
    end
  endtask

  // everything at once
  // everything at once

  task automatic test_random();
    l2_setup(random_range(40, 100), 1, 30, 8, 1'b0);
    tag_pool = random_range(3, 12);
    set_pool = random_range(1, 16);
    random_warps(random_range(1, 4));
    jump_percent = 30;
    idle_percent = 10;
    agents_on = 1'b1;
    for (int round = 0; round < 16; round++) begin
      run(random_range(30, 200));
      case (random_below(6))
        0: change_memory();
        1: send_packet(random_packet());
        2: begin
          apply_reset(random_range(1, 5));
        end
        3: l2_setup(random_range(20, 100), random_range(1, 10), random_range(10, 40), random_below(10), chance(30));
        4: begin
          tag_pool = random_range(2, 16);
          set_pool = random_range(1, 16);
          random_warps(random_range(1, 4));
        end
        default: send_packet(packet_data(4'(random_range(1, 15)), 1, 1, 1, chance(50), 0));
      endcase
    end
    send_packet(packet_data(4'b1111, 1, 1, 1, 0, 0));
    run(100);
    stop_agents();
    idle_percent = 0;
    wait_idle();
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) ^ 64'h5bd1_e995_0000_0000);
    tag_salt = random64()[26:0];
    model = new();
    for (int port = 0; port < PORTS; port++) begin
      warp_count[port] = 0;
      warp_pointer[port] = 0;
      port_last_grant[port] = -10;
      ready_low_seen[port] = 1'b0;
      for (int index = 0; index < WARPS; index++)
        warps[port][index] = '{active: 1'b0, busy: 1'b0, looping: 1'b0, pc: '0, start: '0, stop: '0,
                               line_step: 1, replays: 0, fetches: 0};
    end

    reset_drive = 1'b1;
    run(5);
    reset_drive = 1'b0;
    run(3);

    // a run may name several tests, separated by commas
    test_names.delete();
    begin
      int first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ",") begin
          test_names.push_back(test_name.substr(first, index - 1));
          first = index + 1;
        end
    end
    foreach (test_names[index]) begin
      case (test_names[index])
        "workload":    test_workload();
        "contention":  test_contention();
        "backtoback":  test_backtoback();
        "fills":       test_fills();
        "config":      test_config();
        "reset":       test_reset();
        "review":      test_review();
        "disable":     test_disable();
        "replay":      test_replay();
        "ways":        test_ways();
        "random":      test_random();
        default:       report($sformatf("unknown test %s", test_names[index]));
      endcase
      wait_idle();
    end

    // nothing accepted may be left without an answer
    for (int port = 0; port < PORTS; port++)
      if (accepted[port].size() != 0)
        report($sformatf("port %0d has %0d requests without a response", port, accepted[port].size()));
    if (!model.idle())
      report("model not idle at the end of the run");

    $display("test %s seed %0d: %0d cycles, %0d transfers, %0d responses, %0d hits, %0d discarded by reset",
             test_name, seed, cycle, transfers_seen, responses_seen, hits_seen, model.discarded);
    $display("model: %0d allocations, %0d L2 requests, %0d refused fills, %0d fill conflicts, %0d parity errors",
             model.allocations, model.l2_taken, model.refused_fills, model.fill_conflicts, model.parity_errors);
    $display("arbitration: at most %0d grants to other ports before a head", fairness_worst);
    if (uncontended_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    finish_run();
  end

endmodule
