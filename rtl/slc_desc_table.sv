module slc_desc_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         issue_valid,
  input  logic [127:0] issue_record,
  input  logic         space_available,
  output logic         issue_advance,
  output logic         d_valid,
  output logic [191:0] d_output,
  input  logic         desc_write_valid,
  input  logic [9:0]   desc_write_index,
  input  logic [63:0]  desc_write_data,
  output logic         desc_write_done
);

  logic [9:0]       issue_index;
  logic             issue_error;
  logic             issue_reads;
  logic             write_armed;
  logic             write_pending;
  logic [2:0]       write_wait;
  logic             write_force;
  logic             write_conflict;
  logic             write_fire;
  logic [3:0]       macro_read;
  logic [3:0]       macro_write;
  logic [3:0][63:0] desc_read;
  logic [127:0]     d_record;
  logic [63:0]      descriptor;

  assign issue_index = issue_record[119:110];
  assign issue_error = issue_record[120];

  // a descriptor write takes its macro in a cycle when stage d does not read it
  assign issue_reads = issue_valid & space_available & ~issue_error;
  assign write_pending = desc_write_valid & write_armed & ~reset;
  assign write_conflict = issue_reads & (issue_index[1:0] == desc_write_index[1:0]);
  assign write_force = write_wait == 3'd4;
  assign write_fire = write_pending & (~write_conflict | write_force);
  assign issue_advance = issue_valid & space_available & ~(write_pending & write_force & write_conflict);

  // a new request is taken only after desc_write_valid has been seen low
  always_ff @(posedge clk) begin
    if (reset)
      write_armed <= 1'b1;
    else if (write_fire)
      write_armed <= 1'b0;
    else if (~desc_write_valid)
      write_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_wait <= 3'd0;
    else if (write_fire)
      write_wait <= 3'd0;
    else if (write_pending)
      write_wait <= write_wait + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      desc_write_done <= 1'b0;
    else
      desc_write_done <= write_fire;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      macro_read[n] = issue_advance & ~issue_error & (issue_index[1:0] == 2'(n));
      macro_write[n] = write_fire & (desc_write_index[1:0] == 2'(n));
    end
  end

  slc_sram_desc u_desc_0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (macro_read[0] | macro_write[0]),
    .we        (macro_write[0]),
    .addr      (macro_write[0] ? desc_write_index[9:2] : issue_index[9:2]),
    .wdata     (desc_write_data),
    .rdata     (desc_read[0])
  );

  slc_sram_desc u_desc_1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (macro_read[1] | macro_write[1]),
    .we        (macro_write[1]),
    .addr      (macro_write[1] ? desc_write_index[9:2] : issue_index[9:2]),
    .wdata     (desc_write_data),
    .rdata     (desc_read[1])
  );

  slc_sram_desc u_desc_2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (macro_read[2] | macro_write[2]),
    .we        (macro_write[2]),
    .addr      (macro_write[2] ? desc_write_index[9:2] : issue_index[9:2]),
    .wdata     (desc_write_data),
    .rdata     (desc_read[2])
  );

  slc_sram_desc u_desc_3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (macro_read[3] | macro_write[3]),
    .we        (macro_write[3]),
    .addr      (macro_write[3] ? desc_write_index[9:2] : issue_index[9:2]),
    .wdata     (desc_write_data),
    .rdata     (desc_read[3])
  );

  // stage d
  always_ff @(posedge clk) begin
    if (reset)
      d_valid <= 1'b0;
    else
      d_valid <= issue_advance;
  end

  always_ff @(posedge clk) begin
    if (issue_advance)
      d_record <= issue_record;
  end

  // a record with a fill error read no descriptor and leaves with zeros
  assign descriptor = d_record[120] ? 64'd0 : desc_read[d_record[111:110]];
  assign d_output = {d_record[127:120], descriptor, d_record[119:0]};

endmodule
