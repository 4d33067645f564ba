module cache_slice #(
  parameter int SLICE = 0,
  parameter int LINES_PER_SLICE = 64
) (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         reset,

  input  logic         req_valid,
  input  logic [1:0]   req_port,
  input  logic [39:5]  req_addr,
  input  logic [7:0]   req_warp,

  input  logic         slice_enabled,
  input  logic         parity_enable,
  input  logic         drop_fills,
  input  logic         parity_inject,

  input  logic         fill_valid,
  input  logic [32:0]  fill_line,
  input  logic [1:0]   fill_beat,
  input  logic [255:0] fill_data,

  output logic         l2_req_valid,
  output logic [32:0]  l2_req_line,
  input  logic         l2_req_taken,

  output logic         out_valid,
  output logic [1:0]   out_port,
  output logic         out_hit,
  output logic [7:0]   out_warp,
  output logic [255:0] out_data
);

  localparam int SETS = LINES_PER_SLICE / 4;
  localparam int SET_BITS = $clog2(SETS);
  localparam int KEY_BITS = 33 - SET_BITS;

  // lookup register
  logic                lookup_valid;
  logic [1:0]          lookup_port;
  logic [39:5]         lookup_addr;
  logic [7:0]          lookup_warp;
  logic [SETS-1:0]     lookup_select;
  logic [SETS-1:0]     request_select;
  logic                lookup_control_clk;
  logic                lookup_data_clk;

  always_comb begin
    for (int set = 0; set < SETS; set++)
      request_select[set] = req_addr[9 +: SET_BITS] == SET_BITS'(set);
  end

  clock_gate u_lookup_control_gate (
    .clk(clk),
    .enable(reset | lookup_valid | req_valid),
    .test_enable(scan_enable),
    .gated_clk(lookup_control_clk)
  );

  always_ff @(posedge lookup_control_clk) begin
    lookup_valid <= !reset & req_valid;
    lookup_port <= req_port;
  end

  clock_gate u_lookup_data_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(scan_enable),
    .gated_clk(lookup_data_clk)
  );

  always_ff @(posedge lookup_data_clk) begin
    lookup_addr <= req_addr;
    lookup_warp <= req_warp;
    lookup_select <= request_select;
  end

  // miss registers
  logic [3:0]          miss_open;
  logic [3:0]          miss_dropped;
  logic [3:0][3:0]     miss_mask;
  logic [3:0][32:0]    miss_line;
  logic [3:0][1:0]     miss_way;

  // refill match, in parallel with the tag read
  logic [3:0]          beat_select;
  logic [3:0]          fill_match;
  logic [3:0]          fill_new;
  logic [3:0]          fill_write_port;
  logic [3:0]          fill_complete;
  logic                fill_write;
  logic                fill_finish;
  logic [SET_BITS-1:0] fill_set;
  logic [1:0]          fill_way;

  always_comb begin
    for (int beat = 0; beat < 4; beat++)
      beat_select[beat] = fill_beat == 2'(beat);
  end

  always_comb begin
    fill_set = '0;
    fill_way = '0;
    fill_finish = 1'b0;
    for (int port = 0; port < 4; port++) begin
      fill_match[port] = fill_valid & miss_open[port] & (miss_line[port] == fill_line);
      fill_new[port] = fill_match[port] & !(|(miss_mask[port] & beat_select));
      fill_write_port[port] = fill_new[port] & !miss_dropped[port];
      fill_complete[port] = &(miss_mask[port] | beat_select);
      fill_set |= miss_line[port][2 +: SET_BITS] & {SET_BITS{fill_write_port[port]}};
      fill_way |= miss_way[port] & {2{fill_write_port[port]}};
      fill_finish |= fill_write_port[port] & fill_complete[port];
    end
  end

  // writes are held off during reset, because the miss registers may still hold lines from before it
  assign fill_write = !reset & (|fill_write_port);

  // tag lookup
  logic [KEY_BITS-1:0] lookup_key;
  logic                parity_check;
  logic [3:0]          way_match;
  logic [3:0]          way_parity_error;
  logic                tag_hit;
  logic                parity_error;
  logic                read_hit;
  logic                lookup_hit;
  logic                lookup_try;
  logic [1:0]          hit_way;

  assign lookup_key = {lookup_addr[39:9 + SET_BITS], lookup_addr[8:7]};
  assign parity_check = parity_enable & slice_enabled;

  // tag write and valid update, decided in stage D
  logic [SETS-1:0][3:0] write_entry;
  logic [KEY_BITS:0]    write_value;
  logic                 valid_enable;
  logic [SETS-1:0][3:0] valid_set;
  logic [SETS-1:0][3:0] valid_clear;

  logic [SETS-1:0][1:0] write_entry_north;
  logic [SETS-1:0][1:0] write_entry_south;
  logic [SETS-1:0][1:0] valid_set_north;
  logic [SETS-1:0][1:0] valid_set_south;
  logic [SETS-1:0][1:0] valid_clear_north;
  logic [SETS-1:0][1:0] valid_clear_south;

  tag_array #(
    .SETS(SETS),
    .KEY_BITS(KEY_BITS)
  ) u_tags_north (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset),
    .lookup_select(lookup_select),
    .lookup_key(lookup_key),
    .parity_check(parity_check),
    .way_match(way_match[1:0]),
    .way_parity_error(way_parity_error[1:0]),
    .write_entry(write_entry_north),
    .write_value(write_value),
    .valid_enable(valid_enable),
    .clear_all(drop_fills),
    .valid_set(valid_set_north),
    .valid_clear(valid_clear_north)
  );

  tag_array #(
    .SETS(SETS),
    .KEY_BITS(KEY_BITS)
  ) u_tags_south (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset),
    .lookup_select(lookup_select),
    .lookup_key(lookup_key),
    .parity_check(parity_check),
    .way_match(way_match[3:2]),
    .way_parity_error(way_parity_error[3:2]),
    .write_entry(write_entry_south),
    .write_value(write_value),
    .valid_enable(valid_enable),
    .clear_all(drop_fills),
    .valid_set(valid_set_south),
    .valid_clear(valid_clear_south)
  );

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      write_entry_north[set] = write_entry[set][1:0];
      write_entry_south[set] = write_entry[set][3:2];
      valid_set_north[set] = valid_set[set][1:0];
      valid_set_south[set] = valid_set[set][3:2];
      valid_clear_north[set] = valid_clear[set][1:0];
      valid_clear_south[set] = valid_clear[set][3:2];
    end
  end

  // hit decision
  assign tag_hit = |way_match;
  assign parity_error = |way_parity_error;
  assign read_hit = lookup_valid & slice_enabled & tag_hit & !parity_error;
  assign lookup_hit = read_hit & !fill_write;
  assign lookup_try = lookup_valid & slice_enabled & !tag_hit & !parity_error & !fill_write;
  assign hit_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};

  // macro port, a fill write wins over the read
  logic [SET_BITS-1:0] lookup_set;
  logic                macro_enable;
  logic [7:0]          macro_address;
  logic [255:0]        read_data;

  assign lookup_set = lookup_addr[9 +: SET_BITS];
  assign macro_enable = fill_write | read_hit;
  assign macro_address = fill_write ? {fill_set, fill_way, fill_beat} : {lookup_set, hit_way, lookup_addr[6:5]};

  data_ram u_ram_west (
    .clk(clk),
    .chip_enable(macro_enable),
    .write_enable(fill_write),
    .address(macro_address),
    .write_data(fill_data[127:0]),
    .read_data(read_data[127:0])
  );

  data_ram u_ram_east (
    .clk(clk),
    .chip_enable(macro_enable),
    .write_enable(fill_write),
    .address(macro_address),
    .write_data(fill_data[255:128]),
    .read_data(read_data[255:128])
  );

  // result register
  logic                result_valid;
  logic [1:0]          result_port;
  logic                result_hit;
  logic                result_try;
  logic [3:0]          result_parity;
  logic [7:0]          result_warp;
  logic [32:0]         result_line;
  logic [SETS-1:0]     result_select;
  logic                result_control_clk;
  logic                result_data_clk;

  clock_gate u_result_control_gate (
    .clk(clk),
    .enable(reset | result_valid | lookup_valid),
    .test_enable(scan_enable),
    .gated_clk(result_control_clk)
  );

  always_ff @(posedge result_control_clk) begin
    result_valid <= !reset & lookup_valid;
    result_port <= lookup_port;
    result_hit <= !reset & lookup_hit;
    result_try <= !reset & lookup_try;
    result_parity <= way_parity_error & {4{!reset & lookup_valid}};
  end

  clock_gate u_result_data_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(scan_enable),
    .gated_clk(result_data_clk)
  );

  always_ff @(posedge result_data_clk) begin
    result_warp <= lookup_warp;
    result_line <= lookup_addr[39:7];
    result_select <= lookup_select;
  end

  // slice output register
  logic out_control_clk;
  logic out_data_clk;

  clock_gate u_out_control_gate (
    .clk(clk),
    .enable(reset | out_valid | result_valid),
    .test_enable(scan_enable),
    .gated_clk(out_control_clk)
  );

  always_ff @(posedge out_control_clk) begin
    out_valid <= !reset & result_valid;
    out_port <= result_port & {2{result_valid}};
    out_hit <= !reset & result_hit;
    out_warp <= result_warp & {8{result_valid}};
  end

  // the return crossbar zeroes the data of a miss, so the bank loads on hits only
  clock_gate u_out_data_gate (
    .clk(clk),
    .enable(result_hit),
    .test_enable(scan_enable),
    .gated_clk(out_data_clk)
  );

  always_ff @(posedge out_data_clk)
    out_data <= read_data;

  // victim pointers
  logic [SETS-1:0][1:0] victim_pointer;
  logic [1:0]           victim;
  logic                 pointer_clk;

  always_comb begin
    victim = '0;
    for (int set = 0; set < SETS; set++)
      victim |= victim_pointer[set] & {2{result_select[set]}};
  end

  // allocation checks
  logic [3:0] port_select;
  logic       line_busy;
  logic       victim_busy;
  logic       port_busy;
  logic [2:0] waiting;
  logic       queue_full;
  logic       allocate;

  always_comb begin
    line_busy = 1'b0;
    victim_busy = 1'b0;
    for (int port = 0; port < 4; port++) begin
      port_select[port] = result_port == 2'(port);
      line_busy |= miss_open[port] & (miss_line[port] == result_line);
      victim_busy |= miss_open[port] & !miss_dropped[port] & (miss_way[port] == victim)
                     & (miss_line[port][2 +: SET_BITS] == result_line[2 +: SET_BITS]);
    end
  end

  assign port_busy = |(miss_open & port_select);
  assign queue_full = waiting[2];
  assign allocate = result_try & slice_enabled & !port_busy & !queue_full & !line_busy & !victim_busy;

  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(reset | allocate),
    .test_enable(scan_enable),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (reset)
        victim_pointer[set] <= 2'd0;
      else if (result_select[set])
        victim_pointer[set] <= victim + 2'd1;
    end
  end

  // parity inject
  logic armed;
  logic armed_clk;

  clock_gate u_armed_gate (
    .clk(clk),
    .enable(reset | armed | parity_inject),
    .test_enable(scan_enable),
    .gated_clk(armed_clk)
  );

  always_ff @(posedge armed_clk)
    armed <= !reset & (parity_inject | (armed & !allocate));

  // tag write and valid bits
  logic [KEY_BITS-1:0] result_key;

  assign result_key = {result_line[32:2 + SET_BITS], result_line[1:0]};
  assign write_value = {result_key, (^result_key) ^ armed};

  logic [SETS-1:0] fill_select;

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      fill_select[set] = fill_set == SET_BITS'(set);
      for (int way = 0; way < 4; way++) begin
        write_entry[set][way] = allocate & result_select[set] & (victim == 2'(way));
        valid_set[set][way] = fill_finish & fill_select[set] & (fill_way == 2'(way));
        valid_clear[set][way] = write_entry[set][way] | (result_select[set] & result_parity[way]);
      end
    end
  end

  assign valid_enable = reset | drop_fills | allocate | fill_finish | (|result_parity);

  // miss register lines
  for (genvar port = 0; port < 4; port++) begin : g_miss
    logic        line_clk;
    logic [32:0] line_q;
    logic [1:0]  way_q;

    clock_gate u_line_gate (
      .clk(clk),
      .enable(allocate & port_select[port]),
      .test_enable(scan_enable),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= result_line;
      way_q <= victim;
    end

    assign miss_line[port] = line_q;
    assign miss_way[port] = way_q;
  end

  // miss register state
  logic miss_clk;

  clock_gate u_miss_gate (
    .clk(clk),
    .enable(reset | allocate | (|miss_open)),
    .test_enable(scan_enable),
    .gated_clk(miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (reset) begin
        miss_open[port] <= 1'b0;
        miss_dropped[port] <= 1'b0;
        miss_mask[port] <= 4'b0000;
      end
      else if (allocate & port_select[port]) begin
        miss_open[port] <= 1'b1;
        miss_dropped[port] <= drop_fills;
        miss_mask[port] <= 4'b0000;
      end
      else begin
        miss_open[port] <= miss_open[port] & !(fill_new[port] & fill_complete[port]);
        miss_dropped[port] <= miss_dropped[port] | (drop_fills & miss_open[port]);
        if (fill_new[port])
          miss_mask[port] <= miss_mask[port] | beat_select;
      end
    end
  end

  // requests waiting in the fill unit queue
  logic waiting_clk;

  clock_gate u_waiting_gate (
    .clk(clk),
    .enable(reset | result_valid | (|waiting)),
    .test_enable(scan_enable),
    .gated_clk(waiting_clk)
  );

  // l2_req_taken comes from l2_req_ready through two gates, so it only selects between precomputed counts
  logic [2:0] waiting_kept;
  logic [2:0] waiting_left;

  assign waiting_kept = allocate ? waiting + 3'd1 : waiting;
  assign waiting_left = allocate ? waiting : waiting - 3'd1;

  always_ff @(posedge waiting_clk) begin
    if (reset)
      waiting <= 3'd0;
    else
      waiting <= l2_req_taken ? waiting_left : waiting_kept;
  end

  // L2 request register
  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(reset | l2_req_valid | result_valid),
    .test_enable(scan_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_req_valid <= !reset & allocate;
    l2_req_line <= result_line & {33{!reset & allocate}};
  end

endmodule
