module slc_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic [127:0]      write_record,
  input  logic [8:0]        write_bank_set,
  input  logic [2:0]        write_tracker_index,
  input  logic              write_word_ready,
  input  logic              write_allocated,
  input  logic [7:0]        tracker_pending,
  input  logic [7:0][8:0]   tracker_bank_set,
  input  logic [7:0][4:0]   tracker_tag_low,
  input  logic              broadcast_valid,
  input  logic [2:0]        broadcast_index,
  input  logic [31:0]       broadcast_word,
  input  logic              broadcast_error,
  input  logic              issue_advance,
  output logic              issue_valid,
  output logic [127:0]      issue_record,
  output logic              entry_release
);

  localparam int DEPTH = WINDOW_DEPTH;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_word_ready;
  logic [DEPTH-1:0][7:0]   entry_hold;
  logic [DEPTH-1:0][127:0] entry_record;
  logic [DEPTH-1:0][8:0]   entry_bank_set;
  logic [DEPTH-1:0][4:0]   entry_tag_low;
  logic [DEPTH-1:0]        entry_age [DEPTH];

  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] newest_match;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick;
  logic [7:0]       enter_hold;
  logic [7:0]       broadcast_hold;
  logic             issue_ready;
  logic             issue_load;
  logic [127:0]     pick_record;

  // hold matching and newest miss
  slc_hold_match #(
    .WINDOW_DEPTH (DEPTH)
  ) u_hold_match (
    .clk                 (clk),
    .reset               (reset),
    .enter_bank_set      (write_bank_set),
    .enter_tag_low       (write_record[127:123]),
    .enter_allocated     (write_allocated),
    .tracker_pending     (tracker_pending),
    .tracker_bank_set    (tracker_bank_set),
    .tracker_tag_low     (tracker_tag_low),
    .entry_bank_set      (entry_bank_set),
    .entry_tag_low       (entry_tag_low),
    .enter_hold          (enter_hold),
    .newest_match        (newest_match)
  );

  always_comb begin
    broadcast_hold = '0;
    broadcast_hold[broadcast_index] = broadcast_valid;
  end

  // free slot
  always_comb begin
    write_slot = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        write_slot = '0;
        write_slot[e] = 1'b1;
      end
    end
  end

  // select loop
  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      eligible[e] = entry_valid[e] & entry_word_ready[e] & ~|entry_hold[e] & ~newest_match[e];
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      pick[e] = eligible[e];
      for (int f = 0; f < DEPTH; f++) begin
        if (f < e)
          pick[e] = pick[e] & ~(eligible[f] & entry_age[f][e]);
        else if (f > e)
          pick[e] = pick[e] & ~(eligible[f] & ~entry_age[e][f]);
      end
    end
  end

  always_comb begin
    pick_record = '0;
    for (int e = 0; e < DEPTH; e++)
      pick_record = pick_record | ({128{pick[e]}} & entry_record[e]);
  end

  // issue register
  assign issue_ready = ~issue_valid | issue_advance;
  assign issue_load = |eligible & issue_ready;
  assign entry_release = issue_load;

  always_ff @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else if (issue_load)
      issue_valid <= 1'b1;
    else if (issue_advance)
      issue_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (issue_load)
      issue_record <= pick_record;
  end

  // age matrix, upper triangle, set when e is older than f
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int f = 0; f < DEPTH; f++) begin
        if (f > e && write_valid && write_slot[e])
          entry_age[e][f] <= 1'b0;
        else if (f > e && write_valid && write_slot[f])
          entry_age[e][f] <= 1'b1;
      end
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         allocate;
    logic         take;
    logic         record_clk;
    logic         word_clk;
    logic [94:0]  static_q;
    logic [32:0]  word_q;
    logic [8:0]   bank_set_q;
    logic [2:0]   tracker_index_q;
    logic         valid_q;
    logic         word_ready_q;
    logic [7:0]   hold_q;

    assign allocate = write_valid & write_slot[e];
    assign take = broadcast_valid & valid_q & ~word_ready_q & (tracker_index_q == broadcast_index);

    slc_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    slc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (allocate | take),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge record_clk) begin
      static_q <= {write_record[127:121], write_record[87:0]};
      bank_set_q <= write_bank_set;
      tracker_index_q <= write_tracker_index;
    end

    always_ff @(posedge word_clk) begin
      if (allocate)
        word_q <= write_record[120:88];
      else
        word_q <= {broadcast_error, broadcast_word};
    end

    always_ff @(posedge clk) begin
      if (reset)
        valid_q <= 1'b0;
      else if (allocate)
        valid_q <= 1'b1;
      else if (issue_load & pick[e])
        valid_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (allocate)
        word_ready_q <= write_word_ready;
      else if (take)
        word_ready_q <= 1'b1;
    end

    // a broadcast in the same cycle clears its index, so no bit is left for a fill that has passed
    always_ff @(posedge clk) begin
      if (allocate)
        hold_q <= enter_hold & ~broadcast_hold;
      else
        hold_q <= hold_q & ~broadcast_hold;
    end

    assign entry_record[e] = {static_q[94:88], word_q, static_q[87:0]};
    assign entry_bank_set[e] = bank_set_q;
    assign entry_tag_low[e] = static_q[94:90];
    assign entry_valid[e] = valid_q;
    assign entry_word_ready[e] = word_ready_q;
    assign entry_hold[e] = hold_q;
  end

endmodule
