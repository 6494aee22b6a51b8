module slc_miss_tracker (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             parity_inject,
  input  logic [39:0]      match_id,
  output logic [7:0]       entry_match,
  output logic [7:0]       entry_free,
  output logic [7:0]       entry_pending,
  output logic [7:0]       entry_ready,
  output logic [7:0][32:0] entry_result,
  output logic [7:0][8:0]  entry_bank_set,
  output logic [7:0][4:0]  entry_tag_low,
  output logic             busy,
  input  logic             alloc_valid,
  input  logic [2:0]       alloc_index,
  input  logic [39:0]      alloc_id,
  input  logic [8:0]       alloc_bank_set,
  input  logic [47:4]      alloc_address,
  output logic             fill_req_valid,
  input  logic             fill_req_ready,
  output logic [2:0]       fill_req_tag,
  output logic [47:4]      fill_req_addr,
  input  logic             fill_rsp_valid,
  output logic             fill_rsp_ready,
  input  logic [2:0]       fill_rsp_tag,
  input  logic             fill_rsp_error,
  input  logic [127:0]     fill_rsp_data,
  output logic             broadcast_valid,
  output logic [2:0]       broadcast_index,
  output logic [31:0]      broadcast_word,
  output logic             broadcast_error,
  input  logic             install_bank_busy,
  output logic             install_take,
  output logic             install_forced,
  output logic [8:0]       install_bank_set,
  output logic [33:0]      install_tag_word,
  output logic [31:0]      install_entry_word,
  output logic             event_fill,
  output logic             event_fill_error,
  output logic             event_drop
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] WAIT    = 3'd2;
  localparam logic [2:0] INSTALL = 3'd3;
  localparam logic [2:0] RETIRE  = 3'd4;

  logic [7:0][2:0]  entry_state;
  logic [7:0][39:0] entry_id;
  logic [7:0][47:4] entry_address;

  logic        request_valid;
  logic        request_accept;
  logic [7:0]  request_candidates;
  logic [2:0]  request_next;
  logic        response_accept;
  logic        response_valid;
  logic [2:0]  response_index;
  logic        response_error;
  logic        response_wait;
  logic        response_clk;
  logic [127:0] response_data;
  logic [1:0]  response_word_select;
  logic [39:0] response_id;
  logic [30:0] response_tag;
  logic        install_valid;
  logic [2:0]  install_index;
  logic [2:0]  install_wait;
  logic        install_force;

  // response register, so that the broadcast starts from flops and not from the port
  assign fill_rsp_ready = ~reset & ~install_valid & ~response_valid;
  assign response_accept = fill_rsp_valid & fill_rsp_ready;

  always_ff @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else
      response_valid <= response_accept;
  end

  // the wait check is taken at acceptance, because a request accepted at the same edge turns a stray
  // response's entry to WAIT
  always_ff @(posedge clk) begin
    if (response_accept) begin
      response_index <= fill_rsp_tag;
      response_error <= fill_rsp_error;
      response_wait <= entry_state[fill_rsp_tag] == WAIT;
    end
  end

  slc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_accept),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= fill_rsp_data;
  end

  // broadcast
  assign response_id = entry_id[response_index];
  assign response_word_select = response_id[1:0];

  assign broadcast_valid = response_valid & response_wait;
  assign broadcast_index = response_index;
  assign broadcast_error = response_error;
  assign broadcast_word = response_error ? 32'd0 : response_data[32 * response_word_select +: 32];

  assign event_fill_error = broadcast_valid & response_error;
  assign event_drop = response_valid & ~response_wait;

  // install register
  assign response_tag = response_id[39:9];
  assign install_force = install_wait == 3'd4;
  assign install_take = install_valid & (~install_bank_busy | install_force);
  assign install_forced = install_valid & install_force;

  always_ff @(posedge clk) begin
    if (reset)
      install_valid <= 1'b0;
    else if (broadcast_valid & ~response_error)
      install_valid <= 1'b1;
    else if (install_take)
      install_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (broadcast_valid & ~response_error)
      install_wait <= 3'd0;
    else if (install_valid & ~install_take)
      install_wait <= install_wait + 3'd1;
  end

  // parity_inject flips the first parity bit of every installed tag
  always_ff @(posedge clk) begin
    if (broadcast_valid & ~response_error) begin
      install_index <= response_index;
      install_bank_set <= entry_bank_set[response_index];
      install_tag_word[30:0] <= response_tag;
      install_tag_word[31] <= ^response_tag[10:0] ^ parity_inject;
      install_tag_word[32] <= ^response_tag[21:11];
      install_tag_word[33] <= ^response_tag[30:22];
      install_entry_word <= broadcast_word;
    end
  end

  // fill request register, held stable until accepted
  assign fill_req_valid = request_valid & ~reset;
  assign request_accept = fill_req_valid & fill_req_ready;
  assign event_fill = request_accept;

  always_comb begin
    for (int t = 0; t < 8; t++)
      request_candidates[t] = (entry_state[t] == REQUEST) & ~(request_valid & (fill_req_tag == 3'(t)));
  end

  always_comb begin
    request_next = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (request_candidates[t])
        request_next = 3'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else if (~request_valid | request_accept)
      request_valid <= |request_candidates;
  end

  always_ff @(posedge clk) begin
    if ((~request_valid | request_accept) & |request_candidates) begin
      fill_req_tag <= request_next;
      fill_req_addr <= entry_address[request_next];
    end
  end

  // entries
  for (genvar t = 0; t < 8; t++) begin : g_entry
    logic        allocate;
    logic        respond;
    logic        entry_clk;
    logic        result_clk;
    logic [2:0]  state_q;
    logic [1:0]  retire_q;
    logic [39:0] id_q;
    logic [8:0]  bank_set_q;
    logic [47:4] address_q;
    logic [32:0] result_q;

    assign allocate = alloc_valid & (alloc_index == 3'(t));
    assign respond = broadcast_valid & (response_index == 3'(t));

    slc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    slc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (respond),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge entry_clk) begin
      id_q <= alloc_id;
      bank_set_q <= alloc_bank_set;
      address_q <= alloc_address;
    end

    always_ff @(posedge result_clk) begin
      result_q <= {response_error, broadcast_word};
    end

    // retire lasts three cycles, stalled cycles included
    always_ff @(posedge clk) begin
      if (reset) begin
        state_q <= FREE;
        retire_q <= 2'd0;
      end else begin
        if (state_q == FREE) begin
          if (allocate)
            state_q <= REQUEST;
        end else if (state_q == REQUEST) begin
          if (request_accept & (fill_req_tag == 3'(t)))
            state_q <= WAIT;
        end else if (state_q == WAIT) begin
          if (respond & response_error) begin
            state_q <= RETIRE;
            retire_q <= 2'd2;
          end else if (respond) begin
            state_q <= INSTALL;
          end
        end else if (state_q == INSTALL) begin
          if (install_take & (install_index == 3'(t))) begin
            state_q <= RETIRE;
            retire_q <= 2'd2;
          end
        end else if (retire_q == 2'd0) begin
          state_q <= FREE;
        end else begin
          retire_q <= retire_q - 2'd1;
        end
      end
    end

    assign entry_state[t] = state_q;
    assign entry_id[t] = id_q;
    assign entry_address[t] = address_q;
    assign entry_bank_set[t] = bank_set_q;
    assign entry_tag_low[t] = id_q[13:9];
    assign entry_result[t] = result_q;
    assign entry_match[t] = (state_q != FREE) & (id_q == match_id);
    assign entry_free[t] = state_q == FREE;
    assign entry_pending[t] = (state_q == REQUEST) | (state_q == WAIT);
    assign entry_ready[t] = (state_q == INSTALL) | (state_q == RETIRE);
  end

  assign busy = ~&entry_free;

endmodule
