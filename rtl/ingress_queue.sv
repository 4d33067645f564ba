module ingress_queue (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        reset,
  input  logic        reset_early,
  input  logic [3:0]  slice_enable,
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [39:5] fetch_addr,
  input  logic [7:0]  fetch_warp,
  output logic        head_valid,
  output logic        head_new,
  output logic [1:0]  head_slice,
  output logic [39:5] head_addr,
  output logic [7:0]  head_warp,
  input  logic        pop
);

  logic [3:0]         occupied;       // thermometer code of the fill level
  logic [3:0]         write_select;
  logic [3:0]         read_select;
  logic [3:0][39:5]   entry_addr;
  logic [3:0][7:0]    entry_warp;
  logic [3:0][1:0]    entry_slice;

  // slice map, one serving slice per home value
  logic [3:0][1:0]    serving_by_home;
  logic [3:0][1:0]    candidate;
  logic [1:0]         fetch_slice;

  // candidates are kept unsigned, since a signed index of -1 reads as unknown
  always_comb begin
    for (int home = 0; home < 4; home++) begin
      serving_by_home[home] = home[1:0];
      for (int step = 3; step >= 0; step--) begin
        candidate[home] = home[1:0] + step[1:0];
        if (slice_enable[candidate[home]])
          serving_by_home[home] = candidate[home];
      end
    end
  end

  assign fetch_slice = serving_by_home[fetch_addr[8:7]];

  // next state
  logic push;
  logic grow;
  logic shrink;
  logic full_next;
  logic head_valid_next;

  assign push = fetch_valid & fetch_ready;
  assign grow = push & !pop;
  assign shrink = pop & !push;
  assign full_next = !pop & (occupied[3] | (occupied[2] & push));
  assign head_valid_next = push | occupied[1] | (occupied[0] & !pop);
  assign head_valid = occupied[0];

  // control bank
  logic control_enable;
  logic control_clk;

  assign control_enable = reset | reset_early | fetch_ready | head_valid;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    fetch_ready <= !reset_early & (reset | !full_next);
    if (reset) begin
      occupied <= 4'b0000;
      write_select <= 4'b0001;
      read_select <= 4'b0001;
      head_new <= 1'b0;
    end
    else begin
      if (grow)
        occupied <= {occupied[2:0], 1'b1};
      else if (shrink)
        occupied <= {1'b0, occupied[3:1]};
      if (push)
        write_select <= {write_select[2:0], write_select[3]};
      if (pop)
        read_select <= {read_select[2:0], read_select[3]};
      head_new <= head_valid_next & (pop | !head_valid);
    end
  end

  // entries
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic [39:5] addr_q;
    logic [7:0]  warp_q;
    logic [1:0]  slice_q;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(fetch_ready & write_select[index]),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fetch_valid) begin
        addr_q <= fetch_addr;
        warp_q <= fetch_warp;
        slice_q <= fetch_slice;
      end
    end

    assign entry_addr[index] = addr_q;
    assign entry_warp[index] = warp_q;
    assign entry_slice[index] = slice_q;
  end

  // head read, one-hot select
  always_comb begin
    head_slice = '0;
    head_addr = '0;
    head_warp = '0;
    for (int index = 0; index < 4; index++) begin
      head_slice |= entry_slice[index] & {2{read_select[index]}};
      head_addr |= entry_addr[index] & {35{read_select[index]}};
      head_warp |= entry_warp[index] & {8{read_select[index]}};
    end
  end

endmodule
