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

endmodule
