module slc_hold_match #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [8:0]                   enter_bank_set,
  input  logic [4:0]                   enter_tag_low,
  input  logic                         enter_allocated,
  input  logic [7:0]                   tracker_pending,
  input  logic [7:0][8:0]              tracker_bank_set,
  input  logic [7:0][4:0]              tracker_tag_low,
  input  logic [WINDOW_DEPTH-1:0][8:0] entry_bank_set,
  input  logic [WINDOW_DEPTH-1:0][4:0] entry_tag_low,
  output logic [7:0]                   enter_hold,
  output logic [WINDOW_DEPTH-1:0]      newest_match
);

  logic       newest_valid;
  logic [8:0] newest_bank_set;

  // pending misses of the entering record's set
  always_comb begin
    for (int t = 0; t < 8; t++)
      enter_hold[t] = tracker_pending[t] & (tracker_bank_set[t] == enter_bank_set);
  end

  // newest miss
  always_ff @(posedge clk) begin
    if (reset)
      newest_valid <= 1'b0;
    else
      newest_valid <= enter_allocated;
  end

  always_ff @(posedge clk) begin
    if (enter_allocated) begin
      newest_bank_set <= enter_bank_set;
    end
  end

  // every record of the newest miss's set, older ones included, sits out one select cycle
  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++)
      newest_match[e] = newest_valid & (entry_bank_set[e] == newest_bank_set);
  end

endmodule
