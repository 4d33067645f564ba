package icache_model;

  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int SETS = 16;
  localparam int WAYS = 4;
  localparam int BEATS = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int LOOKUP_DELAY = 2;
  localparam int ALLOCATE_DELAY = 3;
  localparam int RESPONSE_DELAY = 5;
  localparam int L2_REQUEST_DELAY = 3;

  // a request that has waited this long behind an idle request port is reported
  localparam int L2_REQUEST_PATIENCE = 40;

  typedef logic [32:0] line_t;
  typedef logic [255:0] chunk_t;

  // address fields

  function automatic logic [26:0] address_tag(logic [39:0] address);
    return address[39:13];
  endfunction

  function automatic logic [3:0] address_set(logic [39:0] address);
    return address[12:9];
  endfunction

  function automatic logic [1:0] address_home(logic [39:0] address);
    return address[8:7];
  endfunction

  function automatic logic [1:0] address_chunk(logic [39:0] address);
    return address[6:5];
  endfunction

  function automatic line_t address_line(logic [39:0] address);
    return address[39:7];
  endfunction

  function automatic logic [3:0] line_set(line_t line);
    return line[5:2];
  endfunction

  function automatic logic [39:0] line_address(line_t line, logic [1:0] chunk);
    return {line, chunk, 5'b0};
  endfunction

  // slice map

  function automatic logic [1:0] serving_slice(logic [1:0] home, logic [3:0] enables);
    logic [1:0] slice;
    for (int step = 0; step < SLICES; step++) begin
      slice = home + 2'(step);
      if (enables[slice])
        return slice;
    end
    return home;
  endfunction

  // memory image

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic chunk_t memory_chunk(line_t line, logic [1:0] beat, int unsigned version);
    chunk_t chunk;
    logic [63:0] seed;
    seed = mix64({version[28:0], line, beat});
    for (int word = 0; word < 4; word++)
      chunk[word*64 +: 64] = mix64(seed + 64'(word));
    return chunk;
  endfunction

  // configuration packet

  function automatic logic [255:0] packet_data(logic [3:0] enable_value, bit enable_write,
                                               bit parity_value, bit parity_write,
                                               bit invalidate_all, bit parity_inject);
    logic [255:0] data;
    data = '0;
    data[3:0] = enable_value;
    data[4] = enable_write;
    data[5] = parity_value;
    data[6] = parity_write;
    data[7] = invalidate_all;
    data[8] = parity_inject;
    return data;
  endfunction

  typedef struct packed {
    logic               rst_n;
    logic [3:0]         fetch_valid;
    logic [3:0][39:0]   fetch_addr;
    logic [3:0][7:0]    fetch_warp;
    logic               l2_req_ready;
    logic               l2_req_valid;
    logic [32:0]        l2_req_line;
    logic               fill_valid;
    logic               fill_config;
    logic [32:0]        fill_line;
    logic [1:0]         fill_beat;
    logic [255:0]       fill_data;
    logic [31:0]        memory_version;
  } cycle_inputs_t;

  typedef struct packed {
    logic [3:0]         ready;
    logic [3:0]         resp_valid;
    logic [3:0]         resp_hit;
    logic [3:0][7:0]    resp_warp;
    logic [3:0][255:0]  resp_data;
  } cycle_outputs_t;

  typedef struct {
    longint      serial;
    int          port;
    logic [39:0] address;
    logic [7:0]  warp;
    logic [1:0]  slice;
    longint      transfer;
    longint      head;
    longint      grant;
    bit          uncontended;
    bit          hit;
    bit          try_fill;
    logic [3:0]  parity_ways;
    chunk_t      data;
  } request_t;

  typedef struct {
    logic [26:0] tag;
    logic [1:0]  home;
    bit          valid;
    bit          parity_bad;
  } tag_entry_t;

  typedef struct {
    bit          open;
    line_t       line;
    logic [1:0]  way;
    logic [3:0]  mask;
    bit          dropped;
  } miss_register_t;

  typedef struct {
    line_t       line;
    longint      allocated;
  } l2_request_t;

  typedef struct {
    bit          valid;
    bit          packet;
    line_t       line;
    logic [1:0]  beat;
    chunk_t      data;
    int unsigned version;
  } refill_t;

  class cache_model;

    longint cycle;
    string errors[$];

    // counters
    longint transfers;
    longint responses;
    longint hits;
    longint discarded;
    longint allocations;
    longint l2_taken;
    longint fill_conflicts;
    longint parity_errors;
    longint refused_fills;
    longint serial;

    // rst_n low one and two cycles ago
    bit reset_low_1;
    bit reset_low_2;

    // west column
    request_t ingress[PORTS][$];
    logic [1:0] last_winner[SLICES];
    logic [3:0] west_enables;

    // slices
    request_t flight[$];
    logic [3:0] enables;
    bit parity_enable;
    bit inject_armed[SLICES];
    tag_entry_t tags[SLICES][SETS][WAYS];
    logic [1:0] victim[SLICES][SETS];
    chunk_t store[SLICES][SETS][WAYS][BEATS];
    miss_register_t miss[SLICES][PORTS];

    // fill unit
    refill_t refill;
    l2_request_t l2_pending[SLICES][$];
    bit l2_waiting;
    line_t l2_waiting_line;
    int l2_taken_slice;
    int l2_queued[SLICES];

    // L2 contract
    int unsigned version_floor;

    // per-cycle results for the bench
    request_t answered[PORTS];
    bit answered_valid[PORTS];
    bit allocated_now[SLICES];
    line_t allocated_line[SLICES];
    bit closed_now[SLICES];
    bit written_now[SLICES];

    function new();
      cycle = 0;
      transfers = 0;
      responses = 0;
      hits = 0;
      discarded = 0;
      allocations = 0;
      l2_taken = 0;
      fill_conflicts = 0;
      parity_errors = 0;
      refused_fills = 0;
      serial = 0;
      version_floor = 0;
      reset_low_1 = 1;
      reset_low_2 = 1;
      for (int slice = 0; slice < SLICES; slice++)
        for (int set = 0; set < SETS; set++)
          for (int way = 0; way < WAYS; way++)
            for (int beat = 0; beat < BEATS; beat++)
              store[slice][set][way][beat] = '0;
      clear_state();
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    function void clear_state();
      for (int port = 0; port < PORTS; port++) begin
        ingress[port].delete();
        answered_valid[port] = 0;
      end
      flight.delete();
      enables = 4'b1111;
      west_enables = 4'b1111;
      parity_enable = 1;
      for (int slice = 0; slice < SLICES; slice++) begin
        last_winner[slice] = 2'd3;
        inject_armed[slice] = 0;
        l2_pending[slice].delete();
        allocated_now[slice] = 0;
        allocated_line[slice] = '0;
        closed_now[slice] = 0;
        written_now[slice] = 0;
        for (int set = 0; set < SETS; set++) begin
          victim[slice][set] = 2'd0;
          for (int way = 0; way < WAYS; way++)
            tags[slice][set][way] = '{tag: '0, home: '0, valid: 0, parity_bad: 0};
        end
        for (int port = 0; port < PORTS; port++)
          miss[slice][port] = '{open: 0, line: '0, way: '0, mask: '0, dropped: 0};
      end
      refill = '{valid: 0, packet: 0, line: '0, beat: '0, data: '0, version: 0};
      l2_waiting = 0;
      l2_waiting_line = '0;
      l2_taken_slice = -1;
    endfunction

    // outputs of the current cycle

    function cycle_outputs_t outputs();
      cycle_outputs_t expected;
      expected = '0;
      for (int port = 0; port < PORTS; port++) begin
        expected.ready[port] = !reset_low_2 && ingress[port].size() < QUEUE_DEPTH;
        answered_valid[port] = 0;
      end
      foreach (flight[index]) begin
        if (flight[index].grant + RESPONSE_DELAY == cycle) begin
          int port;
          port = flight[index].port;
          expected.resp_valid[port] = 1;
          expected.resp_hit[port] = flight[index].hit;
          expected.resp_warp[port] = flight[index].warp;
          expected.resp_data[port] = flight[index].hit ? flight[index].data : '0;
          answered[port] = flight[index];
          answered_valid[port] = 1;
        end
      end
      return expected;
    endfunction

    function bit idle();
      for (int port = 0; port < PORTS; port++)
        if (ingress[port].size() != 0)
          return 0;
      if (flight.size() != 0)
        return 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (l2_pending[slice].size() != 0)
          return 0;
        for (int port = 0; port < PORTS; port++)
          if (miss[slice][port].open)
            return 0;
      end
      return 1;
    endfunction

    function int open_registers(int slice);
      int count;
      count = 0;
      for (int port = 0; port < PORTS; port++)
        if (miss[slice][port].open)
          count++;
      return count;
    endfunction

    function bit line_valid(line_t line, int slice);
      logic [3:0] set;
      set = line_set(line);
      for (int way = 0; way < WAYS; way++)
        if (tags[slice][set][way].valid && tags[slice][set][way].tag == line[32:6] &&
            tags[slice][set][way].home == line[1:0])
          return 1;
      return 0;
    endfunction

    // hit data must come from the memory image no older than the last invalidate-all

    function void check_contract(request_t request, int unsigned current_version);
      line_t line;
      logic [1:0] chunk;
      bit found;
      line = address_line(request.address);
      chunk = address_chunk(request.address);
      found = 0;
      for (int unsigned version = version_floor; version <= current_version; version++)
        if (memory_chunk(line, chunk, version) == request.data)
          found = 1;
      if (!found)
        fail($sformatf("port %0d hit on %h holds data of no memory version from %0d to %0d",
                       request.port, request.address, version_floor, current_version));
    endfunction

    // L2 request port, judged against the allocations

    function void check_l2_request(cycle_inputs_t in);
      int chosen;
      l2_taken_slice = -1;
      for (int slice = 0; slice < SLICES; slice++)
        l2_queued[slice] = l2_pending[slice].size();
      if (reset_low_2 || !in.l2_req_valid) begin
        if (in.l2_req_valid)
          fail("l2_req_valid high while reset holds it low");
        if (in.l2_req_line != '0)
          fail($sformatf("l2_req_line %h while l2_req_valid is low", in.l2_req_line));
        if (l2_waiting && !reset_low_2)
          fail($sformatf("request for line %h withdrawn before the hub took it", l2_waiting_line));
        l2_waiting = 0;
        if (!reset_low_2)
          for (int slice = 0; slice < SLICES; slice++)
            if (l2_pending[slice].size() != 0 &&
                l2_pending[slice][0].allocated + L2_REQUEST_PATIENCE < cycle)
              fail($sformatf("line %h allocated in cycle %0d in slice %0d is not requested",
                             l2_pending[slice][0].line, l2_pending[slice][0].allocated, slice));
        return;
      end

      if (l2_waiting && in.l2_req_line != l2_waiting_line)
        fail($sformatf("l2_req_line changed from %h to %h before the hub took it",
                       l2_waiting_line, in.l2_req_line));

      chosen = -1;
      for (int slice = 0; slice < SLICES; slice++)
        if (l2_pending[slice].size() != 0 && l2_pending[slice][0].line == in.l2_req_line &&
            l2_pending[slice][0].allocated + L2_REQUEST_DELAY <= cycle)
          if (chosen < 0 || l2_pending[slice][0].allocated < l2_pending[chosen][0].allocated)
            chosen = slice;
      if (chosen >= 0)
        l2_queued[chosen]--;
      if (chosen < 0)
        fail($sformatf("l2 request for line %h matches no allocation at the head of a slice queue",
                       in.l2_req_line));
      else if (in.l2_req_ready) begin
        void'(l2_pending[chosen].pop_front());
        l2_taken++;
        l2_taken_slice = chosen;
      end

      l2_waiting = !in.l2_req_ready;
      l2_waiting_line = in.l2_req_line;
    endfunction

    // one clock cycle

    function void advance(cycle_inputs_t in);
      int write_port[SLICES];
      int match_port[SLICES];
      bit allocate[SLICES];
      int allocate_port[SLICES];
      line_t allocate_line[SLICES];
      int winner[SLICES];
      bit transfer[PORTS];
      request_t incoming[PORTS];

      check_l2_request(in);

      for (int slice = 0; slice < SLICES; slice++) begin
        write_port[slice] = -1;
        match_port[slice] = -1;
        allocate[slice] = 0;
        allocate_port[slice] = 0;
        allocate_line[slice] = '0;
        winner[slice] = -1;
        allocated_now[slice] = 0;
        closed_now[slice] = 0;
        written_now[slice] = 0;
      end

      // beat in the refill register
      if (refill.valid && !refill.packet)
        for (int slice = 0; slice < SLICES; slice++)
          for (int port = 0; port < PORTS; port++)
            if (match_port[slice] < 0 && miss[slice][port].open && miss[slice][port].line == refill.line) begin
              match_port[slice] = port;
              if (!miss[slice][port].dropped && !miss[slice][port].mask[refill.beat])
                write_port[slice] = port;
            end

      // lookups
      foreach (flight[index]) begin
        if (flight[index].grant + LOOKUP_DELAY == cycle) begin
          int slice;
          logic [3:0] set;
          bit tag_hit;
          int hit_way;
          logic [3:0] parity_ways;
          slice = flight[index].slice;
          set = address_set(flight[index].address);
          tag_hit = 0;
          hit_way = 0;
          parity_ways = '0;
          for (int way = 0; way < WAYS; way++) begin
            if (tags[slice][set][way].valid) begin
              if (!tag_hit && tags[slice][set][way].tag == address_tag(flight[index].address) &&
                  tags[slice][set][way].home == address_home(flight[index].address)) begin
                tag_hit = 1;
                hit_way = way;
              end
              if (parity_enable && tags[slice][set][way].parity_bad)
                parity_ways[way] = 1;
            end
          end
          if (!enables[slice])
            parity_ways = '0;
          if (enables[slice] && tag_hit && write_port[slice] >= 0)
            fill_conflicts++;
          if (parity_ways != 0)
            parity_errors++;
          flight[index].hit = enables[slice] && tag_hit && write_port[slice] < 0 && parity_ways == 0;
          flight[index].data = flight[index].hit ? store[slice][set][hit_way][address_chunk(flight[index].address)] : '0;
          flight[index].try_fill = enables[slice] && parity_ways == 0 && !tag_hit && write_port[slice] < 0;
          flight[index].parity_ways = parity_ways;
          if (flight[index].hit)
            check_contract(flight[index], in.memory_version);
        end
      end

      // fill allocation, one lookup behind
      foreach (flight[index]) begin
        if (flight[index].grant + ALLOCATE_DELAY == cycle && flight[index].try_fill) begin
          int slice;
          int port;
          line_t line;
          logic [1:0] way;
          bit allowed;
          slice = flight[index].slice;
          port = flight[index].port;
          line = address_line(flight[index].address);
          way = victim[slice][line_set(line)];
          // the request shown on the pins has left its slice queue
          allowed = enables[slice] && !miss[slice][port].open && l2_queued[slice] < QUEUE_DEPTH;
          for (int other = 0; other < PORTS; other++) begin
            if (miss[slice][other].open && miss[slice][other].line == line)
              allowed = 0;
            if (miss[slice][other].open && !miss[slice][other].dropped &&
                line_set(miss[slice][other].line) == line_set(line) && miss[slice][other].way == way)
              allowed = 0;
          end
          if (allowed) begin
            allocate[slice] = 1;
            allocate_port[slice] = port;
            allocate_line[slice] = line;
          end else
            refused_fills++;
        end
      end

      // arbitration: oldest head, ties round robin after the last winner
      for (int slice = 0; slice < SLICES; slice++) begin
        int candidates;
        candidates = 0;
        for (int step = 1; step <= PORTS; step++) begin
          int port;
          port = (int'(last_winner[slice]) + step) % PORTS;
          if (ingress[port].size() != 0 && ingress[port][0].slice == slice) begin
            candidates++;
            if (winner[slice] < 0 || ingress[port][0].head < ingress[winner[slice]][0].head)
              winner[slice] = port;
          end
        end
        if (winner[slice] >= 0) begin
          int port;
          port = winner[slice];
          ingress[port][0].uncontended = candidates == 1 && cycle == ingress[port][0].transfer + 1;
        end
      end

      // transfers, mapped with the west copy of the enables
      for (int port = 0; port < PORTS; port++) begin
        transfer[port] = !reset_low_2 && ingress[port].size() < QUEUE_DEPTH && in.fetch_valid[port];
        if (transfer[port]) begin
          incoming[port] = '{serial: serial, port: port, address: in.fetch_addr[port],
                             warp: in.fetch_warp[port],
                             slice: serving_slice(address_home(in.fetch_addr[port]), west_enables),
                             transfer: cycle, head: -1, grant: -1, uncontended: 0, hit: 0,
                             try_fill: 0, parity_ways: '0, data: '0};
          serial++;
          transfers++;
        end
      end

      // end of cycle: beat write, mask and close
      if (refill.valid && !refill.packet)
        for (int slice = 0; slice < SLICES; slice++) begin
          int port;
          port = match_port[slice];
          if (port >= 0 && !miss[slice][port].mask[refill.beat]) begin
            logic [3:0] set;
            set = line_set(miss[slice][port].line);
            if (!miss[slice][port].dropped) begin
              store[slice][set][miss[slice][port].way][refill.beat] = refill.data;
              written_now[slice] = 1;
            end
            miss[slice][port].mask[refill.beat] = 1;
            if (&miss[slice][port].mask) begin
              miss[slice][port].open = 0;
              closed_now[slice] = 1;
              if (!miss[slice][port].dropped)
                tags[slice][set][miss[slice][port].way].valid = 1;
            end
          end
        end

      // end of cycle: allocation
      for (int slice = 0; slice < SLICES; slice++) begin
        if (allocate[slice]) begin
          line_t line;
          logic [3:0] set;
          logic [1:0] way;
          line = allocate_line[slice];
          set = line_set(line);
          way = victim[slice][set];
          tags[slice][set][way] = '{tag: line[32:6], home: line[1:0], valid: 0,
                                    parity_bad: inject_armed[slice]};
          inject_armed[slice] = 0;
          victim[slice][set] = way + 2'd1;
          miss[slice][allocate_port[slice]] = '{open: 1, line: line, way: way, mask: '0, dropped: 0};
          l2_pending[slice].push_back('{line: line, allocated: cycle});
          allocated_now[slice] = 1;
          allocated_line[slice] = line;
          allocations++;
        end
      end

      // end of cycle: parity invalidation, one cycle after the lookup
      foreach (flight[index])
        if (flight[index].grant + ALLOCATE_DELAY == cycle)
          for (int way = 0; way < WAYS; way++)
            if (flight[index].parity_ways[way])
              tags[flight[index].slice][address_set(flight[index].address)][way].valid = 0;

      // end of cycle: configuration packet, after the beats so that its clear wins
      west_enables = enables;
      if (refill.valid && refill.packet) begin
        logic [3:0] new_enables;
        new_enables = enables;
        if (refill.data[4] && refill.data[3:0] != 4'b0000)
          new_enables = refill.data[3:0];
        if (refill.data[7] || new_enables != enables) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            for (int set = 0; set < SETS; set++)
              for (int way = 0; way < WAYS; way++)
                tags[slice][set][way].valid = 0;
            for (int port = 0; port < PORTS; port++)
              if (miss[slice][port].open)
                miss[slice][port].dropped = 1;
          end
        end
        if (refill.data[7])
          version_floor = refill.version;
        if (refill.data[6])
          parity_enable = refill.data[5];
        if (refill.data[8])
          for (int slice = 0; slice < SLICES; slice++)
            inject_armed[slice] = 1;
        enables = new_enables;
      end

      // end of cycle: queues and pipeline
      for (int index = flight.size() - 1; index >= 0; index--)
        if (flight[index].grant + RESPONSE_DELAY <= cycle) begin
          responses++;
          if (flight[index].hit)
            hits++;
          flight.delete(index);
        end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (winner[slice] >= 0) begin
          request_t granted;
          granted = ingress[winner[slice]].pop_front();
          granted.grant = cycle;
          flight.push_back(granted);
          last_winner[slice] = 2'(winner[slice]);
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (transfer[port])
          ingress[port].push_back(incoming[port]);
        if (ingress[port].size() != 0 && ingress[port][0].head < 0)
          ingress[port][0].head = cycle + 1;
      end

      // end of cycle: refill register
      refill = '{valid: in.fill_valid, packet: in.fill_config, line: in.fill_line, beat: in.fill_beat,
                 data: in.fill_data, version: in.memory_version};

      // end of cycle: reset from the region registers
      if (reset_low_2) begin
        for (int port = 0; port < PORTS; port++)
          discarded += ingress[port].size();
        discarded += flight.size();
        clear_state();
      end
      reset_low_2 = reset_low_1;
      reset_low_1 = !in.rst_n;
      cycle++;
    endfunction

  endclass

endpackage
