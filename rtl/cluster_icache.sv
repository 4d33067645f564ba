module cluster_icache #(
  parameter int LINES_PER_SLICE = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         fetch0_valid,
  output logic         fetch0_ready,
  input  logic [39:0]  fetch0_addr,
  input  logic [7:0]   fetch0_warp,
  input  logic         fetch1_valid,
  output logic         fetch1_ready,
  input  logic [39:0]  fetch1_addr,
  input  logic [7:0]   fetch1_warp,
  input  logic         fetch2_valid,
  output logic         fetch2_ready,
  input  logic [39:0]  fetch2_addr,
  input  logic [7:0]   fetch2_warp,
  input  logic         fetch3_valid,
  output logic         fetch3_ready,
  input  logic [39:0]  fetch3_addr,
  input  logic [7:0]   fetch3_warp,

  output logic         resp0_valid,
  output logic         resp0_hit,
  output logic [7:0]   resp0_warp,
  output logic [255:0] resp0_data,
  output logic         resp1_valid,
  output logic         resp1_hit,
  output logic [7:0]   resp1_warp,
  output logic [255:0] resp1_data,
  output logic         resp2_valid,
  output logic         resp2_hit,
  output logic [7:0]   resp2_warp,
  output logic [255:0] resp2_data,
  output logic         resp3_valid,
  output logic         resp3_hit,
  output logic [7:0]   resp3_warp,
  output logic [255:0] resp3_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [32:0]  l2_req_line,

  input  logic         l2_fill_valid,
  input  logic         l2_fill_config,
  input  logic [32:0]  l2_fill_line,
  input  logic [1:0]   l2_fill_beat,
  input  logic [255:0] l2_fill_data
);

  // reset pipeline
  logic       reset_pin_q;
  logic       reset_west_q;
  logic       reset_north_q;
  logic       reset_east_q;
  logic [3:0] reset_slice_q;

  always_ff @(posedge clk) begin
    reset_pin_q <= !rst_n;
    reset_west_q <= reset_pin_q;
    reset_north_q <= reset_pin_q;
    reset_east_q <= reset_pin_q;
    reset_slice_q <= {4{reset_pin_q}};
  end

  assign scan_out = 8'b0;

  // fetch ports
  logic [3:0]        fetch_valid;
  logic [3:0]        fetch_ready;
  logic [3:0][39:0]  fetch_addr;
  logic [3:0][7:0]   fetch_warp;

  assign fetch_valid = {fetch3_valid, fetch2_valid, fetch1_valid, fetch0_valid};
  assign fetch_addr = {fetch3_addr, fetch2_addr, fetch1_addr, fetch0_addr};
  assign fetch_warp = {fetch3_warp, fetch2_warp, fetch1_warp, fetch0_warp};
  assign fetch0_ready = fetch_ready[0];
  assign fetch1_ready = fetch_ready[1];
  assign fetch2_ready = fetch_ready[2];
  assign fetch3_ready = fetch_ready[3];

  // ingress queues
  logic [3:0]        slice_enable;
  logic [3:0]        slice_enable_west;
  logic [3:0]        head_valid;
  logic [3:0]        head_new;
  logic [3:0][1:0]   head_slice;
  logic [3:0][39:5]  head_addr;
  logic [3:0][7:0]   head_warp;
  logic [3:0]        pop;

  ingress_queue u_queue0 (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_west_q),
    .reset_early(reset_pin_q),
    .slice_enable(slice_enable_west),
    .fetch_valid(fetch_valid[0]),
    .fetch_ready(fetch_ready[0]),
    .fetch_addr(fetch_addr[0][39:5]),
    .fetch_warp(fetch_warp[0]),
    .head_valid(head_valid[0]),
    .head_new(head_new[0]),
    .head_slice(head_slice[0]),
    .head_addr(head_addr[0]),
    .head_warp(head_warp[0]),
    .pop(pop[0])
  );

  ingress_queue u_queue1 (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_west_q),
    .reset_early(reset_pin_q),
    .slice_enable(slice_enable_west),
    .fetch_valid(fetch_valid[1]),
    .fetch_ready(fetch_ready[1]),
    .fetch_addr(fetch_addr[1][39:5]),
    .fetch_warp(fetch_warp[1]),
    .head_valid(head_valid[1]),
    .head_new(head_new[1]),
    .head_slice(head_slice[1]),
    .head_addr(head_addr[1]),
    .head_warp(head_warp[1]),
    .pop(pop[1])
  );

  ingress_queue u_queue2 (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_west_q),
    .reset_early(reset_pin_q),
    .slice_enable(slice_enable_west),
    .fetch_valid(fetch_valid[2]),
    .fetch_ready(fetch_ready[2]),
    .fetch_addr(fetch_addr[2][39:5]),
    .fetch_warp(fetch_warp[2]),
    .head_valid(head_valid[2]),
    .head_new(head_new[2]),
    .head_slice(head_slice[2]),
    .head_addr(head_addr[2]),
    .head_warp(head_warp[2]),
    .pop(pop[2])
  );

  ingress_queue u_queue3 (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_west_q),
    .reset_early(reset_pin_q),
    .slice_enable(slice_enable_west),
    .fetch_valid(fetch_valid[3]),
    .fetch_ready(fetch_ready[3]),
    .fetch_addr(fetch_addr[3][39:5]),
    .fetch_warp(fetch_warp[3]),
    .head_valid(head_valid[3]),
    .head_new(head_new[3]),
    .head_slice(head_slice[3]),
    .head_addr(head_addr[3]),
    .head_warp(head_warp[3]),
    .pop(pop[3])
  );

  // request crossbar
  logic [3:0]        slice_req_valid;
  logic [3:0][1:0]   slice_req_port;
  logic [3:0][39:5]  slice_req_addr;
  logic [3:0][7:0]   slice_req_warp;

  request_crossbar u_request_crossbar (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_west_q),
    .slice_enable(slice_enable),
    .slice_enable_west(slice_enable_west),
    .head_valid(head_valid),
    .head_new(head_new),
    .head_slice(head_slice),
    .head_addr(head_addr),
    .head_warp(head_warp),
    .pop(pop),
    .slice_req_valid(slice_req_valid),
    .slice_req_port(slice_req_port),
    .slice_req_addr(slice_req_addr),
    .slice_req_warp(slice_req_warp)
  );

  // cache slices
  logic              parity_enable;
  logic              drop_fills;
  logic              parity_inject;
  logic              fill_valid;
  logic [32:0]       fill_line;
  logic [1:0]        fill_beat;
  logic [255:0]      fill_data;
  logic [3:0]        slice_l2_req_valid;
  logic [3:0][32:0]  slice_l2_req_line;
  logic [3:0]        slice_l2_req_taken;
  logic [3:0]        slice_out_valid;
  logic [3:0][1:0]   slice_out_port;
  logic [3:0]        slice_out_hit;
  logic [3:0][7:0]   slice_out_warp;
  logic [3:0][255:0] slice_out_data;

  cache_slice #(
    .SLICE(0),
    .LINES_PER_SLICE(LINES_PER_SLICE)
  ) u_slice0 (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_slice_q[0]),
    .req_valid(slice_req_valid[0]),
    .req_port(slice_req_port[0]),
    .req_addr(slice_req_addr[0]),
    .req_warp(slice_req_warp[0]),
    .slice_enabled(slice_enable[0]),
    .parity_enable(parity_enable),
    .drop_fills(drop_fills),
    .parity_inject(parity_inject),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .l2_req_valid(slice_l2_req_valid[0]),
    .l2_req_line(slice_l2_req_line[0]),
    .l2_req_taken(slice_l2_req_taken[0]),
    .out_valid(slice_out_valid[0]),
    .out_port(slice_out_port[0]),
    .out_hit(slice_out_hit[0]),
    .out_warp(slice_out_warp[0]),
    .out_data(slice_out_data[0])
  );

  cache_slice #(
    .SLICE(1),
    .LINES_PER_SLICE(LINES_PER_SLICE)
  ) u_slice1 (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_slice_q[1]),
    .req_valid(slice_req_valid[1]),
    .req_port(slice_req_port[1]),
    .req_addr(slice_req_addr[1]),
    .req_warp(slice_req_warp[1]),
    .slice_enabled(slice_enable[1]),
    .parity_enable(parity_enable),
    .drop_fills(drop_fills),
    .parity_inject(parity_inject),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .l2_req_valid(slice_l2_req_valid[1]),
    .l2_req_line(slice_l2_req_line[1]),
    .l2_req_taken(slice_l2_req_taken[1]),
    .out_valid(slice_out_valid[1]),
    .out_port(slice_out_port[1]),
    .out_hit(slice_out_hit[1]),
    .out_warp(slice_out_warp[1]),
    .out_data(slice_out_data[1])
  );

  cache_slice #(
    .SLICE(2),
    .LINES_PER_SLICE(LINES_PER_SLICE)
  ) u_slice2 (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_slice_q[2]),
    .req_valid(slice_req_valid[2]),
    .req_port(slice_req_port[2]),
    .req_addr(slice_req_addr[2]),
    .req_warp(slice_req_warp[2]),
    .slice_enabled(slice_enable[2]),
    .parity_enable(parity_enable),
    .drop_fills(drop_fills),
    .parity_inject(parity_inject),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .l2_req_valid(slice_l2_req_valid[2]),
    .l2_req_line(slice_l2_req_line[2]),
    .l2_req_taken(slice_l2_req_taken[2]),
    .out_valid(slice_out_valid[2]),
    .out_port(slice_out_port[2]),
    .out_hit(slice_out_hit[2]),
    .out_warp(slice_out_warp[2]),
    .out_data(slice_out_data[2])
  );

  cache_slice #(
    .SLICE(3),
    .LINES_PER_SLICE(LINES_PER_SLICE)
  ) u_slice3 (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_slice_q[3]),
    .req_valid(slice_req_valid[3]),
    .req_port(slice_req_port[3]),
    .req_addr(slice_req_addr[3]),
    .req_warp(slice_req_warp[3]),
    .slice_enabled(slice_enable[3]),
    .parity_enable(parity_enable),
    .drop_fills(drop_fills),
    .parity_inject(parity_inject),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .l2_req_valid(slice_l2_req_valid[3]),
    .l2_req_line(slice_l2_req_line[3]),
    .l2_req_taken(slice_l2_req_taken[3]),
    .out_valid(slice_out_valid[3]),
    .out_port(slice_out_port[3]),
    .out_hit(slice_out_hit[3]),
    .out_warp(slice_out_warp[3]),
    .out_data(slice_out_data[3])
  );

  // return crossbar
  logic [3:0]        resp_valid;
  logic [3:0]        resp_hit;
  logic [3:0][7:0]   resp_warp;
  logic [3:0][255:0] resp_data;

  return_crossbar u_return_crossbar (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_east_q),
    .slice_out_valid(slice_out_valid),
    .slice_out_port(slice_out_port),
    .slice_out_hit(slice_out_hit),
    .slice_out_warp(slice_out_warp),
    .slice_out_data(slice_out_data),
    .resp_valid(resp_valid),
    .resp_hit(resp_hit),
    .resp_warp(resp_warp),
    .resp_data(resp_data)
  );

  assign resp0_valid = resp_valid[0];
  assign resp0_hit = resp_hit[0];
  assign resp0_warp = resp_warp[0];
  assign resp0_data = resp_data[0];
  assign resp1_valid = resp_valid[1];
  assign resp1_hit = resp_hit[1];
  assign resp1_warp = resp_warp[1];
  assign resp1_data = resp_data[1];
  assign resp2_valid = resp_valid[2];
  assign resp2_hit = resp_hit[2];
  assign resp2_warp = resp_warp[2];
  assign resp2_data = resp_data[2];
  assign resp3_valid = resp_valid[3];
  assign resp3_hit = resp_hit[3];
  assign resp3_warp = resp_warp[3];
  assign resp3_data = resp_data[3];

  // fill unit
  fill_unit u_fill_unit (
    .clk(clk),
    .scan_enable(scan_enable),
    .reset(reset_north_q),
    .reset_early(reset_pin_q),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_config(l2_fill_config),
    .l2_fill_line(l2_fill_line),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .slice_l2_req_valid(slice_l2_req_valid),
    .slice_l2_req_line(slice_l2_req_line),
    .slice_l2_req_taken(slice_l2_req_taken),
    .fill_valid(fill_valid),
    .fill_line(fill_line),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .slice_enable(slice_enable),
    .parity_enable(parity_enable),
    .drop_fills(drop_fills),
    .parity_inject(parity_inject)
  );

endmodule
