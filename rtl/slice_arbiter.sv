module slice_arbiter (
  input  logic            clk,
  input  logic            scan_enable,
  input  logic            reset,
  input  logic [3:0]      request,
  input  logic [3:0][3:0] older,
  output logic [3:0]      grant
);

  logic [1:0] last_winner;

  // round robin order, first after the last winner
  logic [3:0][1:0] rank;
  logic [3:0][3:0] ahead;

  always_comb begin
    for (int port = 0; port < 4; port++)
      rank[port] = 2'(port) - last_winner - 2'd1;
  end

  // ahead[j][i]: head j wins over head i
  always_comb begin
    for (int other = 0; other < 4; other++) begin
      for (int port = 0; port < 4; port++)
        ahead[other][port] = older[other][port] | (!older[port][other] & (rank[other] < rank[port]));
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      grant[port] = request[port];
      for (int other = 0; other < 4; other++) begin
        if (other != port && request[other] && ahead[other][port])
          grant[port] = 1'b0;
      end
    end
  end

  // last winner
  logic winner_clk;

  clock_gate u_winner_gate (
    .clk(clk),
    .enable(reset | (|request)),
    .test_enable(scan_enable),
    .gated_clk(winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (reset)
      last_winner <= 2'd3;
    else
      last_winner <= {grant[3] | grant[2], grant[3] | grant[1]};
  end

endmodule
