module slc_config_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_done,
  output logic        write_error,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_error,
  output logic        ctrl_enable,
  output logic        ctrl_parity_inject,
  output logic        invalidate_request,
  output logic [47:4] base_committed,
  output logic [9:0]  desc_index,
  output logic [63:0] desc_data,
  output logic        ctrl_request,
  output logic        base_request,
  output logic        desc_request,
  input  logic        ctrl_ack,
  input  logic        base_ack,
  input  logic        desc_ack,
  input  logic        main_enable,
  input  logic        main_reset,
  input  logic        invalidate_active,
  input  logic        tracker_busy,
  input  logic [31:0] hit_count,
  input  logic [31:0] miss_count,
  input  logic [31:0] fill_count,
  input  logic [31:0] fill_error_count,
  input  logic [31:0] stall_count,
  input  logic [31:0] drop_count
);

  localparam logic [9:0] CTRL = 10'd0;
  localparam logic [9:0] STATUS = 10'd1;
  localparam logic [9:0] BASE_LO = 10'd2;
  localparam logic [9:0] BASE_HI = 10'd3;
  localparam logic [9:0] DESC_INDEX = 10'd4;
  localparam logic [9:0] DESC_DATA_LO = 10'd5;
  localparam logic [9:0] DESC_DATA_HI = 10'd6;
  localparam logic [9:0] DESC_COMMIT = 10'd7;
  localparam logic [9:0] HIT_COUNT = 10'd8;
  localparam logic [9:0] MISS_COUNT = 10'd9;
  localparam logic [9:0] FILL_COUNT = 10'd10;
  localparam logic [9:0] FILL_ERROR_COUNT = 10'd11;
  localparam logic [9:0] STALL_COUNT = 10'd12;
  localparam logic [9:0] DROP_COUNT = 10'd13;

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++)
      merge_bytes[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
  endfunction

  logic [31:4] base_low;
  logic [31:0] desc_data_low;
  logic [31:0] desc_data_high;
  logic [31:0] write_merged_base_low;
  logic [31:0] write_merged_base_high;
  logic [31:0] write_merged_index;
  logic [31:0] write_merged_data_low;
  logic [31:0] write_merged_data_high;
  logic        write_ctrl;
  logic        write_base_high;
  logic        write_desc_commit;
  logic        command;
  logic        command_request;
  logic        command_ack;
  logic        command_start;
  logic        register_write;
  logic        base_low_clock;
  logic        base_committed_clock;
  logic        desc_index_clock;
  logic        desc_data_low_clock;
  logic        desc_data_high_clock;

  // write decode
  assign write_ctrl = write_address == CTRL;
  assign write_base_high = write_address == BASE_HI;
  assign write_desc_commit = write_address == DESC_COMMIT;
  assign write_error = write_address > DROP_COUNT;
  assign command = (|write_strobe) & (write_ctrl | write_base_high | write_desc_commit);
  assign command_request = (write_ctrl & ctrl_request) | (write_base_high & base_request) | (write_desc_commit & desc_request);
  assign command_ack = (write_ctrl & ctrl_ack) | (write_base_high & base_ack) | (write_desc_commit & desc_ack);

  // a command starts only after the previous acknowledge has fallen, so every handshake is four-phase
  assign command_start = write_valid & command & !command_request & !command_ack;
  assign write_done = !command | (command_request & command_ack);
  assign register_write = write_valid & !command & !write_error;

  // control and requests
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      ctrl_parity_inject <= 1'b0;
      invalidate_request <= 1'b0;
      ctrl_request <= 1'b0;
      base_request <= 1'b0;
      desc_request <= 1'b0;
    end else begin
      if (command_start && write_ctrl) begin
        if (write_strobe[0]) begin
          ctrl_enable <= write_data[0];
          ctrl_parity_inject <= write_data[2];
        end
        invalidate_request <= write_data[1];
      end

      if (ctrl_ack)
        ctrl_request <= 1'b0;
      else if (command_start && write_ctrl)
        ctrl_request <= 1'b1;

      if (base_ack)
        base_request <= 1'b0;
      else if (command_start && write_base_high)
        base_request <= 1'b1;

      if (desc_ack)
        desc_request <= 1'b0;
      else if (command_start && write_desc_commit)
        desc_request <= 1'b1;
    end
  end

  // table base
  assign write_merged_base_low = merge_bytes({base_low, 4'b0}, write_data, write_strobe);
  assign write_merged_base_high = merge_bytes({16'b0, base_committed[47:32]}, write_data, write_strobe);

  slc_clock_gate u_base_low_gate (
    .clk         (clk),
    .enable      (reset | (register_write && write_address == BASE_LO)),
    .test_enable (scan_en),
    .gated_clk   (base_low_clock)
  );

  always_ff @(posedge base_low_clock)
    base_low <= reset ? '0 : write_merged_base_low[31:4];

  slc_clock_gate u_base_committed_gate (
    .clk         (clk),
    .enable      (reset | (command_start && write_base_high)),
    .test_enable (scan_en),
    .gated_clk   (base_committed_clock)
  );

  always_ff @(posedge base_committed_clock)
    base_committed <= reset ? '0 : {write_merged_base_high[15:0], base_low};

  // descriptor staging
  assign write_merged_index = merge_bytes({22'b0, desc_index}, write_data, write_strobe);
  assign write_merged_data_low = merge_bytes(desc_data_low, write_data, write_strobe);
  assign write_merged_data_high = merge_bytes(desc_data_high, write_data, write_strobe);

  slc_clock_gate u_desc_index_gate (
    .clk         (clk),
    .enable      (reset | (register_write && write_address == DESC_INDEX)),
    .test_enable (scan_en),
    .gated_clk   (desc_index_clock)
  );

  always_ff @(posedge desc_index_clock)
    desc_index <= reset ? '0 : write_merged_index[9:0];

  slc_clock_gate u_desc_data_low_gate (
    .clk         (clk),
    .enable      (reset | (register_write && write_address == DESC_DATA_LO)),
    .test_enable (scan_en),
    .gated_clk   (desc_data_low_clock)
  );

  always_ff @(posedge desc_data_low_clock)
    desc_data_low <= reset ? '0 : write_merged_data_low;

  slc_clock_gate u_desc_data_high_gate (
    .clk         (clk),
    .enable      (reset | (register_write && write_address == DESC_DATA_HI)),
    .test_enable (scan_en),
    .gated_clk   (desc_data_high_clock)
  );

  always_ff @(posedge desc_data_high_clock)
    desc_data_high <= reset ? '0 : write_merged_data_high;

  assign desc_data = {desc_data_high, desc_data_low};

  // read mux
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_address)
      CTRL:             read_data = {29'b0, ctrl_parity_inject, 1'b0, ctrl_enable};
      STATUS:           read_data = {28'b0, main_reset, tracker_busy, invalidate_active, main_enable};
      BASE_LO:          read_data = {base_low, 4'b0};
      BASE_HI:          read_data = {16'b0, base_committed[47:32]};
      DESC_INDEX:       read_data = {22'b0, desc_index};
      DESC_DATA_LO:     read_data = desc_data_low;
      DESC_DATA_HI:     read_data = desc_data_high;
      DESC_COMMIT:      read_data = '0;
      HIT_COUNT:        read_data = hit_count;
      MISS_COUNT:       read_data = miss_count;
      FILL_COUNT:       read_data = fill_count;
      FILL_ERROR_COUNT: read_data = fill_error_count;
      STALL_COUNT:      read_data = stall_count;
      DROP_COUNT:       read_data = drop_count;
      default:          read_error = 1'b1;
    endcase
  end

endmodule
