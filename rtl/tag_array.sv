module tag_array #(
  parameter int SETS = 16,
  parameter int KEY_BITS = 29
) (
  input  logic                       clk,
  input  logic                       scan_enable,
  input  logic                       reset,

  input  logic [SETS-1:0]            lookup_select,
  input  logic [KEY_BITS-1:0]        lookup_key,
  input  logic                       parity_check,
  output logic [1:0]                 way_match,
  output logic [1:0]                 way_parity_error,

  input  logic [SETS-1:0][1:0]       write_entry,
  input  logic [KEY_BITS:0]          write_value,

  input  logic                       valid_enable,
  input  logic                       clear_all,
  input  logic [SETS-1:0][1:0]       valid_set,
  input  logic [SETS-1:0][1:0]       valid_clear
);

  // tag entries, {key, parity}
  logic [SETS-1:0][1:0][KEY_BITS:0] entry;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar way = 0; way < 2; way++) begin : g_way
      logic              entry_clk;
      logic [KEY_BITS:0] entry_q;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(write_entry[set][way]),
        .test_enable(scan_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_q <= write_value;

      assign entry[set][way] = entry_q;
    end
  end

  // valid bits
  logic [SETS-1:0][1:0] valid;
  logic                 valid_clk;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_enable),
    .gated_clk(valid_clk)
  );

  // a clear wins over a set on the same edge
  always_ff @(posedge valid_clk) begin
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < 2; way++)
        valid[set][way] <= !reset & !clear_all & !valid_clear[set][way] & (valid_set[set][way] | valid[set][way]);
    end
  end

  // lookup, one-hot set select
  logic [1:0][KEY_BITS:0] read_entry;
  logic [1:0]             read_valid;

  always_comb begin
    read_entry = '0;
    read_valid = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < 2; way++) begin
        read_entry[way] |= entry[set][way] & {(KEY_BITS + 1){lookup_select[set]}};
        read_valid[way] |= valid[set][way] & lookup_select[set];
      end
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_compare
    assign way_match[way] = read_valid[way] & (read_entry[way][KEY_BITS:1] == lookup_key);
    assign way_parity_error[way] = read_valid[way] & parity_check & (^read_entry[way]);
  end

endmodule
