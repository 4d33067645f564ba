module request_crossbar (
  input  logic              clk,
  input  logic              scan_enable,
  input  logic              reset,
  input  logic [3:0]        slice_enable,
  output logic [3:0]        slice_enable_west,
  input  logic [3:0]        head_valid,
  input  logic [3:0]        head_new,
  input  logic [3:0][1:0]   head_slice,
  input  logic [3:0][39:5]  head_addr,
  input  logic [3:0][7:0]   head_warp,
  output logic [3:0]        pop,
  output logic [3:0]        slice_req_valid,
  output logic [3:0][1:0]   slice_req_port,
  output logic [3:0][39:5]  slice_req_addr,
  output logic [3:0][7:0]   slice_req_warp
);

  // west copy of the slice enables
  logic enable_copy_clk;

  clock_gate u_enable_copy_gate (
    .clk(clk),
    .enable(reset | (slice_enable != slice_enable_west)),
    .test_enable(scan_enable),
    .gated_clk(enable_copy_clk)
  );

  always_ff @(posedge enable_copy_clk) begin
    if (reset)
      slice_enable_west <= 4'b1111;
    else
      slice_enable_west <= slice_enable;
  end

  // age matrix
  logic [3:0][3:0] age;
  logic [3:0][3:0] older;
  logic            age_clk;

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (first == second)
          older[first][second] = 1'b0;
        else if (head_new[first])
          older[first][second] = 1'b0;
        else if (head_new[second])
          older[first][second] = head_valid[first];
        else
          older[first][second] = age[first][second];
      end
    end
  end

  clock_gate u_age_gate (
    .clk(clk),
    .enable(reset | (|head_new)),
    .test_enable(scan_enable),
    .gated_clk(age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (reset)
      age <= '0;
    else
      age <= older;
  end

  // arbitration, one arbiter per slice
  logic [3:0][3:0] request;
  logic [3:0][3:0] grant;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar port = 0; port < 4; port++) begin : g_port
      assign request[slice][port] = head_valid[port] & (head_slice[port] == 2'(slice));
    end

    slice_arbiter u_arbiter (
      .clk(clk),
      .scan_enable(scan_enable),
      .reset(reset),
      .request(request[slice]),
      .older(older),
      .grant(grant[slice])
    );
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      pop[port] = 1'b0;
      for (int slice = 0; slice < 4; slice++)
        pop[port] |= grant[slice][port];
    end
  end

  // slice request registers
  for (genvar slice = 0; slice < 4; slice++) begin : g_request
    logic        request_clk;
    logic [39:5] select_addr;
    logic [7:0]  select_warp;
    logic        valid_q;
    logic [1:0]  port_q;
    logic [39:5] addr_q;
    logic [7:0]  warp_q;

    always_comb begin
      select_addr = '0;
      select_warp = '0;
      for (int port = 0; port < 4; port++) begin
        select_addr |= head_addr[port] & {35{grant[slice][port]}};
        select_warp |= head_warp[port] & {8{grant[slice][port]}};
      end
    end

    clock_gate u_request_gate (
      .clk(clk),
      .enable(reset | valid_q | (|request[slice])),
      .test_enable(scan_enable),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      valid_q <= !reset & (|grant[slice]);
      port_q <= {grant[slice][3] | grant[slice][2], grant[slice][3] | grant[slice][1]};
      addr_q <= select_addr;
      warp_q <= select_warp;
    end

    assign slice_req_valid[slice] = valid_q;
    assign slice_req_port[slice] = port_q;
    assign slice_req_addr[slice] = addr_q;
    assign slice_req_warp[slice] = warp_q;
  end

endmodule
