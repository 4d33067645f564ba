`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 40;
  localparam int FILL_LATENCY = 6;
  localparam int WATCHDOG = 1000;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  logic [3:0] fetch_valid = '0;
  logic [3:0][39:0] fetch_addr = '0;
  logic [3:0][7:0] fetch_warp = '0;
  wire [3:0] fetch_ready;

  wire [3:0] resp_valid;
  wire [3:0] resp_hit;
  wire [3:0][7:0] resp_warp;
  wire [3:0][255:0] resp_data;

  wire l2_req_valid;
  logic l2_req_ready = 1'b1;
  wire [32:0] l2_req_line;
  logic l2_fill_valid = 1'b0;
  logic l2_fill_config = 1'b0;
  logic [32:0] l2_fill_line = '0;
  logic [1:0] l2_fill_beat = '0;
  logic [255:0] l2_fill_data = '0;

  always #0.5 clk = !clk;

  cluster_icache dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fetch0_valid(fetch_valid[0]), .fetch0_ready(fetch_ready[0]),
    .fetch0_addr(fetch_addr[0]), .fetch0_warp(fetch_warp[0]),
    .fetch1_valid(fetch_valid[1]), .fetch1_ready(fetch_ready[1]),
    .fetch1_addr(fetch_addr[1]), .fetch1_warp(fetch_warp[1]),
    .fetch2_valid(fetch_valid[2]), .fetch2_ready(fetch_ready[2]),
    .fetch2_addr(fetch_addr[2]), .fetch2_warp(fetch_warp[2]),
    .fetch3_valid(fetch_valid[3]), .fetch3_ready(fetch_ready[3]),
    .fetch3_addr(fetch_addr[3]), .fetch3_warp(fetch_warp[3]),
    .resp0_valid(resp_valid[0]), .resp0_hit(resp_hit[0]),
    .resp0_warp(resp_warp[0]), .resp0_data(resp_data[0]),
    .resp1_valid(resp_valid[1]), .resp1_hit(resp_hit[1]),
    .resp1_warp(resp_warp[1]), .resp1_data(resp_data[1]),
    .resp2_valid(resp_valid[2]), .resp2_hit(resp_hit[2]),
    .resp2_warp(resp_warp[2]), .resp2_data(resp_data[2]),
    .resp3_valid(resp_valid[3]), .resp3_hit(resp_hit[3]),
    .resp3_warp(resp_warp[3]), .resp3_data(resp_data[3]),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_config(l2_fill_config),
    .l2_fill_line(l2_fill_line),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data)
  );

  // cycle n ends with rising edge n, and rst_n is low from time 0, so a = 0
  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // unknown outputs, sampled mid-cycle
  int unknown = 0;
  int reported = 0;

  task automatic judge(input string name, input logic value, input int from);
    if (cycle >= from && $isunknown(value)) begin
      unknown++;
      if (reported < REPORT_LIMIT)
        $display("xcheck: %s is %b in cycle a + %0d", name, value, cycle);
      reported++;
    end
  endtask

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      judge($sformatf("fetch%0d_ready", port), fetch_ready[port], 2);
      judge($sformatf("resp%0d_valid", port), resp_valid[port], 3);
      judge($sformatf("resp%0d_hit", port), resp_hit[port], 3);
    end
    judge("l2_req_valid", l2_req_valid, 2);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      judge($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index], 3);
  end

  // scan_out tie-off, the chains are stitched only in the flow
  int scan_nonzero = 0;

  always @(negedge clk) begin
    if (cycle >= 3 && scan_out !== 8'b0) begin
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (scan_out[bit_index] !== 1'b0)
          scan_nonzero++;
      if (reported < REPORT_LIMIT)
        $display("xcheck: scan_out is %b in cycle a + %0d, not 0", scan_out, cycle);
      reported++;
    end
  end

  // activity
  int accepted = 0;
  int responses = 0;
  int hits = 0;
  int requests = 0;

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (resp_valid[port] === 1'b1) begin
        responses++;
        if (resp_hit[port] === 1'b1)
          hits++;
      end
    end
  end

  // l2 model, four beats in order after a fixed latency
  logic [32:0] pending_line [$];
  logic [1:0] pending_beat [$];
  int pending_due [$];

  always @(negedge clk) begin
    l2_fill_valid <= 1'b0;
    l2_fill_line <= '0;
    l2_fill_beat <= '0;
    l2_fill_data <= '0;
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      requests++;
      for (int beat = 0; beat < 4; beat++) begin
        pending_line.push_back(l2_req_line);
        pending_beat.push_back(2'(beat));
        pending_due.push_back(cycle + FILL_LATENCY + beat);
      end
    end
    if (pending_line.size() > 0 && pending_due[0] <= cycle) begin
      l2_fill_valid <= 1'b1;
      l2_fill_line <= pending_line[0];
      l2_fill_beat <= pending_beat[0];
      l2_fill_data <= {8{32'(pending_line[0])}};
      void'(pending_line.pop_front());
      void'(pending_beat.pop_front());
      void'(pending_due.pop_front());
    end
  end

  // one fetch, held until the port is ready
  task automatic fetch(input int port, input logic [39:0] address);
    @(negedge clk);
    fetch_valid[port] = 1'b1;
    fetch_addr[port] = address;
    fetch_warp[port] = 8'(16 * port + accepted);
    while (fetch_ready[port] !== 1'b1)
      @(negedge clk);
    accepted++;
    @(negedge clk);
    fetch_valid[port] = 1'b0;
    fetch_addr[port] = '0;
    fetch_warp[port] = '0;
  endtask

  function automatic logic [39:0] line_address(input int home, input int chunk);
    return 40'h51_2340_0000 | 40'(home << 7) | 40'(chunk << 5);
  endfunction

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // one miss per port, each on its own slice
    fork
      fetch(0, line_address(0, 0));
      fetch(1, line_address(1, 0));
      fetch(2, line_address(2, 0));
      fetch(3, line_address(3, 0));
    join
    repeat (40) @(negedge clk);

    // replays and neighbouring chunks, then all ports on slice 0
    fork
      begin fetch(0, line_address(0, 0)); fetch(0, line_address(0, 1)); fetch(0, line_address(0, 2)); end
      begin fetch(1, line_address(1, 0)); fetch(1, line_address(1, 3)); fetch(1, line_address(0, 2)); end
      begin fetch(2, line_address(2, 0)); fetch(2, line_address(2, 1)); fetch(2, line_address(0, 2)); end
      begin fetch(3, line_address(3, 0)); fetch(3, line_address(3, 2)); fetch(3, line_address(0, 2)); end
    join
    repeat (30) @(negedge clk);

    $display("xcheck: %0d cycles, %0d fetches, %0d responses, %0d hits, %0d l2 requests",
             cycle, accepted, responses, hits, requests);
    $display("FIGURE xcheck_unknown_outputs %0d", unknown);
    if (accepted == 0 || responses != accepted || hits == 0 || hits == responses || requests == 0)
      $display("XCHECK FAIL: the fetches were not all answered with both hits and misses");
    else if (unknown != 0)
      $display("XCHECK FAIL: %0d unknown output samples", unknown);
    else if (scan_nonzero != 0)
      $display("XCHECK FAIL: %0d scan_out bit samples not 0", scan_nonzero);
    else
      $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("XCHECK FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
