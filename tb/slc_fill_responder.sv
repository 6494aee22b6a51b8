`timescale 1ns/1ps

module slc_fill_responder
  import slc_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  input  bit           chaos,

  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [2:0]   fill_req_tag,
  input  logic [47:4]  fill_req_addr,

  output logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  output logic [2:0]   fill_rsp_tag,
  output logic         fill_rsp_error,
  output logic [127:0] fill_rsp_data,

  input  int           req_ready_pct,
  input  int           delay_min,
  input  int           delay_max,
  input  int           error_pct,
  input  bit           hold,
  input  logic [7:0]   release_mask,
  input  logic [7:0]   error_mask,
  input  int           unexpected_wanted,

  output logic [7:0]   pend_mask,
  output logic [47:4]  pend_addr [8],
  output int           requests,
  output int           responses,
  output int           unexpected_sent
);

  logic [31:0] state;
  int due [8];
  int serial;
  logic rsp_valid_q;

  function automatic logic [31:0] rnd();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic reseed(int s);
    state = 32'h9e37_79b9 ^ 32'(s * 7919 + 17);
  endtask

  function automatic int pick_delay();
    if (delay_max <= delay_min)
      return delay_min;
    return delay_min + int'(rnd() % 32'(delay_max - delay_min + 1));
  endfunction

  function automatic logic [127:0] data_for(int n);
    return {fill_word(n, 3), fill_word(n, 2), fill_word(n, 1), fill_word(n, 0)};
  endfunction

  assign fill_rsp_valid = rsp_valid_q && (rst_n || chaos);

  always @(posedge clk) begin : respond
    int cand [8];
    int n;
    int k;
    logic [2:0] t;
    logic [31:0] r;
    r = rnd();
    if (chaos) begin
      fill_req_ready <= r[0];
      rsp_valid_q <= r[1];
      fill_rsp_tag <= r[4:2];
      fill_rsp_error <= r[5];
      fill_rsp_data <= {rnd(), rnd(), rnd(), rnd()};
      pend_mask <= 0;
    end else if (!rst_n) begin
      rsp_valid_q <= 0;
      pend_mask <= 0;
      fill_req_ready <= (rnd() % 100) < 32'(req_ready_pct);
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        pend_mask[fill_req_tag] <= 1;
        pend_addr[fill_req_tag] <= fill_req_addr;
        due[fill_req_tag] = cycle + pick_delay();
        requests++;
      end
      fill_req_ready <= (rnd() % 100) < 32'(req_ready_pct);

      if (rsp_valid_q && fill_rsp_ready) begin
        rsp_valid_q <= 0;
        responses++;
      end

      if (!rsp_valid_q || fill_rsp_ready) begin
        n = 0;
        for (k = 0; k < 8; k++)
          if (pend_mask[k] && due[k] <= cycle && (!hold || release_mask[k])
              && !(rsp_valid_q && fill_rsp_tag == 3'(k)))
            begin cand[n] = k; n++; end
        if (unexpected_sent < unexpected_wanted) begin
          t = r[2:0];
          if (!pend_mask[t] && !(fill_req_valid && fill_req_tag == t)) begin
            rsp_valid_q <= 1;
            fill_rsp_tag <= t;
            fill_rsp_error <= 0;
            fill_rsp_data <= data_for(serial);
            serial++;
            unexpected_sent++;
            n = 0;
          end
        end
        if (n > 0) begin
          t = 3'(cand[int'(rnd() % 32'(n))]);
          rsp_valid_q <= 1;
          fill_rsp_tag <= t;
          fill_rsp_error <= error_mask[t] || ((rnd() % 100) < 32'(error_pct));
          fill_rsp_data <= data_for(serial);
          serial++;
          pend_mask[t] <= 0;
        end
      end
    end
  end

  initial begin
    state = 32'h9e37_79b9;
    serial = 1;
    requests = 0;
    responses = 0;
    unexpected_sent = 0;
    rsp_valid_q = 0;
    fill_req_ready = 0;
    fill_rsp_tag = 0;
    fill_rsp_error = 0;
    fill_rsp_data = 0;
    pend_mask = 0;
    for (int k = 0; k < 8; k++) begin
      due[k] = 0;
      pend_addr[k] = 0;
    end
  end

endmodule
