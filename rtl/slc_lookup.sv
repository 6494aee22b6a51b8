module slc_lookup (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             rec_valid,
  output logic             rec_ready,
  input  logic [127:0]     rec_data,
  input  logic             enable,
  input  logic             accept_hold,
  input  logic             invalidate_busy,
  input  logic             invalidate_clear,
  input  logic             credit_available,
  input  logic [47:4]      table_base,
  output logic             accept,
  output logic             lookup_empty,
  output logic [39:0]      match_id,
  input  logic [7:0]       entry_match,
  input  logic [7:0]       entry_free,
  input  logic [7:0]       entry_ready,
  input  logic [7:0][32:0] entry_result,
  input  logic             broadcast_valid,
  input  logic [2:0]       broadcast_index,
  input  logic [31:0]      broadcast_word,
  input  logic             broadcast_error,
  output logic             alloc_valid,
  output logic [2:0]       alloc_index,
  output logic [39:0]      alloc_id,
  output logic [8:0]       alloc_bank_set,
  output logic [47:4]      alloc_address,
  output logic             install_bank_busy,
  input  logic             install_take,
  input  logic             install_forced,
  input  logic [8:0]       install_bank_set,
  input  logic [33:0]      install_tag_word,
  input  logic [31:0]      install_entry_word,
  output logic             write_valid,
  output logic [127:0]     write_record,
  output logic [8:0]       write_bank_set,
  output logic [2:0]       write_tracker_index,
  output logic             write_word_ready,
  output logic             event_hit,
  output logic             event_miss,
  output logic             event_stall
);

  logic             a_valid;
  logic [127:0]     a_data;
  logic [8:0]       a_fold;
  logic [8:0]       a_bank_set;
  logic [47:4]      a_address;
  logic             a_advance;

  logic             h_valid;
  logic             h_fresh;
  logic [127:0]     h_data;
  logic [8:0]       h_bank_set;
  logic [47:4]      h_address;
  logic             h_advance;
  logic             h_stay;
  logic [3:0]       h_valid_ways;
  logic [3:0]       h_hit;
  logic [3:0]       h_parity_error;
  logic [3:0][31:0] h_word;

  logic             c_valid;
  logic [127:0]     c_data;
  logic [8:0]       c_bank_set;
  logic [47:4]      c_address;
  logic [3:0]       c_hit;
  logic [3:0]       c_parity_error;
  logic [3:0]       c_installed;
  logic [3:0][31:0] c_word;
  logic [7:0]       c_match;
  logic [7:0]       c_match_alloc;
  logic             c_same_id;
  logic             c_advance;

  logic             hit;
  logic [1:0]       hit_way;
  logic [31:0]      hit_word;
  logic [7:0]       merge_vector;
  logic [7:0]       alloc_vector;
  logic             merge;
  logic [2:0]       merge_index;
  logic             merge_ready;
  logic [32:0]      merge_result;
  logic             merge_broadcast;
  logic [32:0]      write_result;
  logic             m_block;

  logic             reader_valid;
  logic             reader_bank;
  logic [8:0]       reader_bank_set;
  logic             busy_stalled;
  logic             busy_flowing;
  logic             read_blocked;
  logic             a_read_blocked;
  logic             read_done;
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0]       install_victim;
  logic [3:0]       install_ways;
  logic [33:0]      tag_read [2][4];
  logic [31:0]      entry_read [2][4];

  // hash and request address
  assign a_fold = a_data[17:9] ^ a_data[26:18] ^ a_data[35:27] ^ {5'd0, a_data[39:36]};
  assign a_bank_set = a_data[8:0] ^ a_fold;
  assign a_address = table_base + 44'(a_data[39:2]);

  // pipeline control
  assign m_block = c_valid & ~hit & ~merge & ~|entry_free;
  assign c_advance = c_valid & ~m_block;
  assign h_advance = h_valid & h_fresh & (~c_valid | c_advance);
  assign h_stay = h_valid & ~h_advance;

  // a record held in h reads its set again, so its macro data is never older than one cycle
  assign reader_valid = h_stay | a_valid;
  assign reader_bank_set = h_stay ? h_bank_set : a_bank_set;
  assign reader_bank = reader_bank_set[8];
  assign read_blocked = install_forced & (install_bank_set[8] == reader_bank);
  assign read_done = reader_valid & ~read_blocked;

  // the reader's claim on the install bank, split on m_block so that only the last mux is late
  assign busy_stalled = h_valid ? (h_bank_set[8] == install_bank_set[8]) : (a_valid & (a_bank_set[8] == install_bank_set[8]));
  assign busy_flowing = (h_valid & ~h_fresh) ? (h_bank_set[8] == install_bank_set[8]) : (a_valid & (a_bank_set[8] == install_bank_set[8]));
  assign install_bank_busy = m_block ? busy_stalled : busy_flowing;
  assign a_advance = a_valid & ~h_stay & ~read_blocked;

  // the same rule as a_advance, written with m_block low so that only m_block is late
  assign a_read_blocked = install_forced & (install_bank_set[8] == a_bank_set[8]);
  assign rec_ready = enable & ~reset & ~invalidate_busy & ~accept_hold & credit_available & ~m_block & (~a_valid | (~(h_valid & ~h_fresh) & ~a_read_blocked));
  assign accept = rec_valid & rec_ready;
  assign lookup_empty = ~a_valid & ~h_valid & ~c_valid;

  // stage registers
  always_ff @(posedge clk) begin
    if (reset)
      a_valid <= 1'b0;
    else if (accept)
      a_valid <= 1'b1;
    else if (a_advance)
      a_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept)
      a_data <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h_valid <= 1'b0;
      h_fresh <= 1'b0;
    end else begin
      h_valid <= a_advance | h_stay;
      h_fresh <= a_advance | (h_stay & ~read_blocked);
    end
  end

  always_ff @(posedge clk) begin
    if (a_advance) begin
      h_data <= a_data;
      h_bank_set <= a_bank_set;
      h_address <= a_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      c_valid <= 1'b0;
    else
      c_valid <= h_advance | m_block;
  end

  always_ff @(posedge clk) begin
    if (h_advance) begin
      c_data <= h_data;
      c_bank_set <= h_bank_set;
      c_address <= h_address;
      c_hit <= h_hit;
      c_parity_error <= h_parity_error;
      c_word <= h_word;
      c_match <= entry_match;
      c_match_alloc <= alloc_vector;
      c_same_id <= h_data[39:0] == c_data[39:0];
    end
  end

  // The parity clear at the end of stage m must spare every way that an install wrote into the record's set
  // after its read, so the ways written at the edge into m and at each edge of a stall are collected here.
  // An install at the edge of the clear itself keeps its line in the set state.
  always_comb begin
    install_ways = '0;
    install_ways[install_victim] = install_take;
  end

  always_ff @(posedge clk) begin
    if (h_advance)
      c_installed <= install_ways & {4{install_bank_set == h_bank_set}};
    else
      c_installed <= c_installed | (install_ways & {4{install_bank_set == c_bank_set}});
  end

  // tag compare and parity beside the macros
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [33:0] tag_word;
      logic        parity_good;
      tag_word = tag_read[h_bank_set[8]][w];
      parity_good = ~^{tag_word[31], tag_word[10:0]} & ~^{tag_word[32], tag_word[21:11]} & ~^{tag_word[33], tag_word[30:22]};
      h_hit[w] = h_valid_ways[w] & parity_good & (tag_word[30:0] == h_data[39:9]);
      h_parity_error[w] = h_valid_ways[w] & ~parity_good;
      h_word[w] = entry_read[h_bank_set[8]][w];
    end
  end

  // way select and tracker match
  assign hit = |c_hit;

  always_comb begin
    hit_way = 2'd0;
    hit_word = '0;
    for (int w = 0; w < 4; w++) begin
      if (c_hit[w])
        hit_way = 2'(w);
      hit_word = hit_word | ({32{c_hit[w]}} & c_word[w]);
    end
  end

  // the identifier match is formed a cycle early against the tracker, so stage m drops the entries
  // freed since then and adds the entry that the record ahead allocated as this one moved up
  assign match_id = h_data[39:0];
  assign merge_vector = ~entry_free & (c_match | (c_match_alloc & {8{c_same_id}}));
  assign merge = |merge_vector;
  assign merge_ready = |(merge_vector & entry_ready);
  assign merge_broadcast = broadcast_valid & merge_vector[broadcast_index];

  always_comb begin
    merge_index = 3'd0;
    merge_result = '0;
    for (int t = 0; t < 8; t++) begin
      if (merge_vector[t])
        merge_index = 3'(t);
      merge_result = merge_result | ({33{merge_vector[t]}} & entry_result[t]);
    end
  end

  always_comb begin
    alloc_index = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (entry_free[t])
        alloc_index = 3'(t);
    end
  end

  assign alloc_valid = c_advance & ~hit & ~merge;

  always_comb begin
    alloc_vector = '0;
    alloc_vector[alloc_index] = alloc_valid;
  end
  assign alloc_id = c_data[39:0];
  assign alloc_bank_set = c_bank_set;
  assign alloc_address = c_address;

  // window write
  // a match on a tracker entry takes priority over a hit, so every record of a fill leaves with its word
  always_comb begin
    if (merge_ready)
      write_result = merge_result;
    else if (merge_broadcast)
      write_result = {broadcast_error, broadcast_word};
    else if (hit & ~merge)
      write_result = {1'b0, hit_word};
    else
      write_result = '0;
  end

  assign write_valid = c_advance;
  assign write_record = {c_data[13:9], ~hit, |c_parity_error, write_result, c_data[127:40]};
  assign write_bank_set = c_bank_set;
  assign write_tracker_index = merge ? merge_index : alloc_index;
  assign write_word_ready = merge ? (merge_ready | merge_broadcast) : hit;

  assign event_hit = c_advance & hit;
  assign event_miss = c_advance & ~hit;
  assign event_stall = m_block;

  // valid bits and replacement state
  slc_set_state u_set_state (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lookup_bank_set  (h_bank_set),
    .lookup_valid     (h_valid_ways),
    .update_valid     (c_advance & (hit | |c_parity_error)),
    .update_bank_set  (c_bank_set),
    .update_hit       (hit),
    .update_way       (hit_way),
    .update_clear     (c_parity_error & ~c_installed),
    .install_write    (install_take),
    .install_bank_set (install_bank_set),
    .install_victim   (install_victim),
    .invalidate_clear (invalidate_clear)
  );

  // one install write or one set read per bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_done & (reader_bank == 1'(b));
      bank_write[b] = install_take & (install_bank_set[8] == 1'(b));
      bank_address[b] = bank_write[b] ? install_bank_set[7:0] : reader_bank_set[7:0];
    end
  end

  slc_sram_tag u_tag_b0_w0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[0] | (bank_write[0] & (install_victim == 2'd0))),
    .we        (bank_write[0] & (install_victim == 2'd0)),
    .addr      (bank_address[0]),
    .wdata     (install_tag_word),
    .rdata     (tag_read[0][0])
  );

  slc_sram_entry u_entry_b0_w0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[0] | (bank_write[0] & (install_victim == 2'd0))),
    .we        (bank_write[0] & (install_victim == 2'd0)),
    .addr      (bank_address[0]),
    .wdata     (install_entry_word),
    .rdata     (entry_read[0][0])
  );

  slc_sram_tag u_tag_b0_w1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[0] | (bank_write[0] & (install_victim == 2'd1))),
    .we        (bank_write[0] & (install_victim == 2'd1)),
    .addr      (bank_address[0]),
    .wdata     (install_tag_word),
    .rdata     (tag_read[0][1])
  );

  slc_sram_entry u_entry_b0_w1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[0] | (bank_write[0] & (install_victim == 2'd1))),
    .we        (bank_write[0] & (install_victim == 2'd1)),
    .addr      (bank_address[0]),
    .wdata     (install_entry_word),
    .rdata     (entry_read[0][1])
  );

  slc_sram_tag u_tag_b0_w2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[0] | (bank_write[0] & (install_victim == 2'd2))),
    .we        (bank_write[0] & (install_victim == 2'd2)),
    .addr      (bank_address[0]),
    .wdata     (install_tag_word),
    .rdata     (tag_read[0][2])
  );

  slc_sram_entry u_entry_b0_w2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[0] | (bank_write[0] & (install_victim == 2'd2))),
    .we        (bank_write[0] & (install_victim == 2'd2)),
    .addr      (bank_address[0]),
    .wdata     (install_entry_word),
    .rdata     (entry_read[0][2])
  );

  slc_sram_tag u_tag_b0_w3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[0] | (bank_write[0] & (install_victim == 2'd3))),
    .we        (bank_write[0] & (install_victim == 2'd3)),
    .addr      (bank_address[0]),
    .wdata     (install_tag_word),
    .rdata     (tag_read[0][3])
  );

  slc_sram_entry u_entry_b0_w3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[0] | (bank_write[0] & (install_victim == 2'd3))),
    .we        (bank_write[0] & (install_victim == 2'd3)),
    .addr      (bank_address[0]),
    .wdata     (install_entry_word),
    .rdata     (entry_read[0][3])
  );

  slc_sram_tag u_tag_b1_w0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[1] | (bank_write[1] & (install_victim == 2'd0))),
    .we        (bank_write[1] & (install_victim == 2'd0)),
    .addr      (bank_address[1]),
    .wdata     (install_tag_word),
    .rdata     (tag_read[1][0])
  );

  slc_sram_entry u_entry_b1_w0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[1] | (bank_write[1] & (install_victim == 2'd0))),
    .we        (bank_write[1] & (install_victim == 2'd0)),
    .addr      (bank_address[1]),
    .wdata     (install_entry_word),
    .rdata     (entry_read[1][0])
  );

  slc_sram_tag u_tag_b1_w1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[1] | (bank_write[1] & (install_victim == 2'd1))),
    .we        (bank_write[1] & (install_victim == 2'd1)),
    .addr      (bank_address[1]),
    .wdata     (install_tag_word),
    .rdata     (tag_read[1][1])
  );

  slc_sram_entry u_entry_b1_w1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[1] | (bank_write[1] & (install_victim == 2'd1))),
    .we        (bank_write[1] & (install_victim == 2'd1)),
    .addr      (bank_address[1]),
    .wdata     (install_entry_word),
    .rdata     (entry_read[1][1])
  );

  slc_sram_tag u_tag_b1_w2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[1] | (bank_write[1] & (install_victim == 2'd2))),
    .we        (bank_write[1] & (install_victim == 2'd2)),
    .addr      (bank_address[1]),
    .wdata     (install_tag_word),
    .rdata     (tag_read[1][2])
  );

  slc_sram_entry u_entry_b1_w2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[1] | (bank_write[1] & (install_victim == 2'd2))),
    .we        (bank_write[1] & (install_victim == 2'd2)),
    .addr      (bank_address[1]),
    .wdata     (install_entry_word),
    .rdata     (entry_read[1][2])
  );

  slc_sram_tag u_tag_b1_w3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[1] | (bank_write[1] & (install_victim == 2'd3))),
    .we        (bank_write[1] & (install_victim == 2'd3)),
    .addr      (bank_address[1]),
    .wdata     (install_tag_word),
    .rdata     (tag_read[1][3])
  );

  slc_sram_entry u_entry_b1_w3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (bank_read[1] | (bank_write[1] & (install_victim == 2'd3))),
    .we        (bank_write[1] & (install_victim == 2'd3)),
    .addr      (bank_address[1]),
    .wdata     (install_entry_word),
    .rdata     (entry_read[1][3])
  );

endmodule
