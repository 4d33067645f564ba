module return_crossbar (
  input  logic              clk,
  input  logic              scan_enable,
  input  logic              reset,
  input  logic [3:0]        slice_out_valid,
  input  logic [3:0][1:0]   slice_out_port,
  input  logic [3:0]        slice_out_hit,
  input  logic [3:0][7:0]   slice_out_warp,
  input  logic [3:0][255:0] slice_out_data,
  output logic [3:0]        resp_valid,
  output logic [3:0]        resp_hit,
  output logic [3:0][7:0]   resp_warp,
  output logic [3:0][255:0] resp_data
);

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [3:0]   select;
    logic [3:0]   select_data;
    logic         next_hit;
    logic [7:0]   next_warp;
    logic [255:0] next_data;
    logic         response_clk;
    logic         valid_q;
    logic         hit_q;
    logic [7:0]   warp_q;
    logic [255:0] data_q;

    // data is selected only on a hit, so that a miss returns zero data
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign select[slice] = slice_out_valid[slice] & (slice_out_port[slice] == 2'(port));
      assign select_data[slice] = select[slice] & slice_out_hit[slice];
    end

    always_comb begin
      next_hit = 1'b0;
      next_warp = '0;
      next_data = '0;
      for (int slice = 0; slice < 4; slice++) begin
        next_hit |= select_data[slice];
        next_warp |= slice_out_warp[slice] & {8{select[slice]}};
        next_data |= slice_out_data[slice] & {256{select_data[slice]}};
      end
    end

    clock_gate u_response_gate (
      .clk(clk),
      .enable(reset | valid_q | (|select)),
      .test_enable(scan_enable),
      .gated_clk(response_clk)
    );

    always_ff @(posedge response_clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        hit_q <= 1'b0;
        warp_q <= '0;
        data_q <= '0;
      end
      else begin
        valid_q <= |select;
        hit_q <= next_hit;
        warp_q <= next_warp;
        data_q <= next_data;
      end
    end

    assign resp_valid[port] = valid_q;
    assign resp_hit[port] = hit_q;
    assign resp_warp[port] = warp_q;
    assign resp_data[port] = data_q;
  end

endmodule
