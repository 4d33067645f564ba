module fill_unit (
  input  logic              clk,
  input  logic              scan_enable,
  input  logic              reset,
  input  logic              reset_early,

  output logic              l2_req_valid,
  input  logic              l2_req_ready,
  output logic [32:0]       l2_req_line,

  input  logic              l2_fill_valid,
  input  logic              l2_fill_config,
  input  logic [32:0]       l2_fill_line,
  input  logic [1:0]        l2_fill_beat,
  input  logic [255:0]      l2_fill_data,

  input  logic [3:0]        slice_l2_req_valid,
  input  logic [3:0][32:0]  slice_l2_req_line,
  output logic [3:0]        slice_l2_req_taken,

  output logic              fill_valid,
  output logic [32:0]       fill_line,
  output logic [1:0]        fill_beat,
  output logic [255:0]      fill_data,
  output logic [3:0]        slice_enable,
  output logic              parity_enable,
  output logic              drop_fills,
  output logic              parity_inject
);

  // refill register
  // the channel has no backpressure, so the valid flags load in every cycle
  // and the data bank is gated only by reset
  logic packet_valid;
  logic refill_data_clk;

  always_ff @(posedge clk) begin
    fill_valid <= !reset & l2_fill_valid & !l2_fill_config;
    packet_valid <= !reset & l2_fill_valid & l2_fill_config;
  end

  clock_gate u_refill_data_gate (
    .clk(clk),
    .enable(!reset),
    .test_enable(scan_enable),
    .gated_clk(refill_data_clk)
  );

  always_ff @(posedge refill_data_clk) begin
    if (l2_fill_valid) begin
      fill_line <= l2_fill_line;
      fill_beat <= l2_fill_beat;
      fill_data <= l2_fill_data;
    end
  end

  // configuration packet
  logic [3:0] enable_value;
  logic       enable_write;
  logic       parity_value;
  logic       parity_write;
  logic       invalidate_all;
  logic [3:0] next_enable;
  logic       config_clk;

  assign enable_value = fill_data[3:0];
  assign enable_write = fill_data[4] & (enable_value != 4'b0000);
  assign parity_value = fill_data[5];
  assign parity_write = fill_data[6];
  assign invalidate_all = fill_data[7];
  assign next_enable = enable_write ? enable_value : slice_enable;

  assign drop_fills = packet_valid & (invalidate_all | (next_enable != slice_enable));
  assign parity_inject = packet_valid & fill_data[8];

  clock_gate u_config_gate (
    .clk(clk),
    .enable(reset | packet_valid),
    .test_enable(scan_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      slice_enable <= 4'b1111;
      parity_enable <= 1'b1;
    end
    else begin
      slice_enable <= next_enable;
      if (parity_write)
        parity_enable <= parity_value;
    end
  end

  // request queues, one per slice
  logic [3:0]        queue_valid;
  logic [3:0][32:0]  queue_head;
  logic              output_load;
  logic [3:0]        pop;

  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    logic [3:0]       write_select;
    logic [3:0]       read_select;
    logic [3:0]       occupied;
    logic [3:0][32:0] entry;
    logic             control_clk;

    for (genvar index = 0; index < 4; index++) begin : g_entry
      logic        entry_clk;
      logic [32:0] entry_q;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(slice_l2_req_valid[slice] & write_select[index]),
        .test_enable(scan_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_q <= slice_l2_req_line[slice];

      assign entry[index] = entry_q;
    end

    clock_gate u_control_gate (
      .clk(clk),
      .enable(reset | slice_l2_req_valid[slice] | occupied[0]),
      .test_enable(scan_enable),
      .gated_clk(control_clk)
    );

    // occupied is a thermometer code of the fill level
    always_ff @(posedge control_clk) begin
      if (reset) begin
        write_select <= 4'b0001;
        read_select <= 4'b0001;
        occupied <= 4'b0000;
      end
      else begin
        if (slice_l2_req_valid[slice])
          write_select <= {write_select[2:0], write_select[3]};
        if (pop[slice])
          read_select <= {read_select[2:0], read_select[3]};
        if (slice_l2_req_valid[slice] & !pop[slice])
          occupied <= {occupied[2:0], 1'b1};
        else if (pop[slice] & !slice_l2_req_valid[slice])
          occupied <= {1'b0, occupied[3:1]};
      end
    end

    always_comb begin
      queue_head[slice] = '0;
      for (int index = 0; index < 4; index++)
        queue_head[slice] |= entry[index] & {33{read_select[index]}};
    end

    assign queue_valid[slice] = occupied[0];
  end

  // round robin over the queues, starting after the last slice served
  logic [1:0]       last_served;
  logic [3:0]       chosen;
  logic [1:0]       chosen_slice;
  logic [1:0]       candidate;
  logic [32:0]      chosen_line;

  always_comb begin
    chosen = '0;
    chosen_slice = last_served;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_served + step[1:0];
      if (queue_valid[candidate])
        chosen_slice = candidate;
    end
    if (|queue_valid)
      chosen[chosen_slice] = 1'b1;
    chosen_line = '0;
    for (int slice = 0; slice < 4; slice++)
      chosen_line |= queue_head[slice] & {33{chosen[slice]}};
  end

  // l2_req_ready is not registered first, so it only enables loads and pops.
  // The output leaves reset one cycle before the queues, so it must not load
  // a head that the queues' own reset is clearing on the same edge.
  assign output_load = !reset_early & !reset & (!l2_req_valid | l2_req_ready);
  assign pop = chosen & {4{output_load}};
  assign slice_l2_req_taken = pop;

  // request output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(reset_early | l2_req_valid | (|queue_valid)),
    .test_enable(scan_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset_early) begin
      l2_req_valid <= 1'b0;
      l2_req_line <= '0;
    end
    else if (output_load) begin
      l2_req_valid <= |queue_valid;
      l2_req_line <= chosen_line;
    end
  end

  logic served_clk;

  clock_gate u_served_gate (
    .clk(clk),
    .enable(reset | (|queue_valid)),
    .test_enable(scan_enable),
    .gated_clk(served_clk)
  );

  always_ff @(posedge served_clk) begin
    if (reset)
      last_served <= 2'd3;
    else if (output_load & (|queue_valid))
      last_served <= chosen_slice;
  end

endmodule
