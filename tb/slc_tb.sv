`timescale 1ns/1ps

module slc_tb;
  import slc_bench_pkg::*;

  real period_ns;
  int seed;
  string test;
  int max_cycles;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  int cycle;

  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         xlt_valid;
  logic         xlt_ready;
  logic [191:0] xlt_data;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [2:0]   fill_req_tag;
  logic [47:4]  fill_req_addr;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [2:0]   fill_rsp_tag;
  logic         fill_rsp_error;
  logic [127:0] fill_rsp_data;
  logic [527:0] node_in;
  logic [527:0] node_out;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [15:0]  scan_out;

  // stimulus knobs
  bit         chaos;
  // set from the start of the power-up reset until its release: a transfer that leaves the block in the first
  // cycles of that reset comes from the random start state, so the output checks below skip it
  bit         booting;
  int         rec_gap_pct;
  int         xlt_ready_pct;
  int         req_ready_pct;
  int         delay_min;
  int         delay_max;
  int         error_pct;
  bit         hold;
  logic [7:0] release_mask;
  logic [7:0] error_mask;
  int         unexpected_wanted;

  logic [7:0]  pend_mask;
  logic [47:4] pend_addr [8];
  int          fill_requests;
  int          fill_responses;
  int          unexpected_sent;

  mrigal_slc dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .xlt_valid      (xlt_valid),
    .xlt_ready      (xlt_ready),
    .xlt_data       (xlt_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_tag   (fill_req_tag),
    .fill_req_addr  (fill_req_addr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_tag   (fill_rsp_tag),
    .fill_rsp_error (fill_rsp_error),
    .fill_rsp_data  (fill_rsp_data),
    .node_in        (node_in),
    .node_out       (node_out),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  slc_fill_responder fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .chaos             (chaos),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_tag      (fill_req_tag),
    .fill_req_addr     (fill_req_addr),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_ready    (fill_rsp_ready),
    .fill_rsp_tag      (fill_rsp_tag),
    .fill_rsp_error    (fill_rsp_error),
    .fill_rsp_data     (fill_rsp_data),
    .req_ready_pct     (req_ready_pct),
    .delay_min         (delay_min),
    .delay_max         (delay_max),
    .error_pct         (error_pct),
    .hold              (hold),
    .release_mask      (release_mask),
    .error_mask        (error_mask),
    .unexpected_wanted (unexpected_wanted),
    .pend_mask         (pend_mask),
    .pend_addr         (pend_addr),
    .requests          (fill_requests),
    .responses         (fill_responses),
    .unexpected_sent   (unexpected_sent)
  );

  slc_axi_master axi (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  slc_ref_model model (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cycle          (cycle),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .xlt_valid      (xlt_valid),
    .xlt_ready      (xlt_ready),
    .xlt_data       (xlt_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_tag   (fill_req_tag),
    .fill_req_addr  (fill_req_addr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_tag   (fill_rsp_tag),
    .fill_rsp_error (fill_rsp_error),
    .fill_rsp_data  (fill_rsp_data),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // random numbers
  logic [31:0] rng;

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int urand(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic logic [47:0] random_base();
    logic [31:0] hi;
    logic [31:0] lo;
    hi = rnd();
    lo = rnd();
    return {hi[15:0], lo[31:4], 4'd0};
  endfunction

  function automatic bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  // clocks: cfg_clk toggles on every rising edge of clk, in the same step
  initial begin : clocks
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    half = period_ns / 2.0;
    clk = 0;
    cfg_clk = 0;
    cycle = 0;
    forever begin
      #(half);
      cycle = cycle + 1;
      clk = 1;
      cfg_clk = ~cfg_clk;
      #(half);
      clk = 0;
    end
  end

  // record source
  localparam int QN = 8192;
  logic [39:0] q_id [QN];
  int q_head;
  int q_tail;
  logic [23:0] ray_next;
  int rec_accepted;

  // outcome predicted at send time: bit 0 checked, bit 1 served by a fill, bit 2 tag parity error
  logic [2:0]  expect_kind [QN];
  logic [39:0] expect_id [QN];
  bit          expect_word_on [QN];
  logic [31:0] expect_word [QN];

  always @(posedge clk) begin : source
    logic [31:0] r;
    r = rnd();
    if (chaos) begin
      rec_valid <= r[0];
      rec_data <= {rnd(), rnd(), rnd(), rnd()};
    end else if (!(rec_valid && !rec_ready)) begin
      if (rec_valid && rec_ready)
        rec_accepted++;
      if (q_head != q_tail && int'(r % 100) >= rec_gap_pct) begin
        rec_valid <= 1;
        rec_data <= {rnd(), rnd(), ray_next, q_id[q_head % QN]};
        ray_next <= ray_next + 1;
        q_head <= q_head + 1;
      end else
        rec_valid <= 0;
    end
  end

  always @(posedge clk) begin : sink
    logic [31:0] r;
    r = rnd();
    xlt_ready <= chaos ? r[0] : (int'(r % 100) < xlt_ready_pct);
  end

  // output log for the rate figures
  int out_count;
  int out_first;
  int out_last;
  int marker_ray;
  int marker_cycle;
  logic [191:0] out_last_data;

  bit gap_log;
  bit measuring;

  always @(posedge clk) begin : outlog
    if (gap_log && measuring && marker_cycle < 0 && !(xlt_valid && xlt_ready))
      $display("no output at cycle %0d", cycle);
    if (!chaos && !booting && xlt_valid && xlt_ready) begin
      if (out_count == 0)
        out_first = cycle;
      out_count++;
      out_last = cycle;
      out_last_data = xlt_data;
      if (int'(xlt_data[23:0]) == marker_ray)
        marker_cycle = cycle;
    end
  end

  // edges of acceptance and transfer, by queue position
  int accept_at [QN];
  int out_at [QN];

  bit out_miss [QN];
  bit out_parity [QN];
  int response_at [8];

  always @(posedge clk) begin : stamps
    if (!chaos && rec_valid && rec_ready)
      accept_at[int'(rec_data[63:40]) % QN] = cycle;
    if (!chaos && !booting && xlt_valid && xlt_ready) begin
      out_at[int'(xlt_data[23:0]) % QN] = cycle;
      out_miss[int'(xlt_data[23:0]) % QN] = xlt_data[186];
      out_parity[int'(xlt_data[23:0]) % QN] = xlt_data[185];
    end
    if (!chaos && fill_rsp_valid && fill_rsp_ready)
      response_at[fill_rsp_tag] = cycle;
  end

  // the ray ID is the queue position, so it finds the prediction
  always @(posedge clk) begin : outcome
    int k;
    if (!chaos && !booting && xlt_valid && xlt_ready) begin
      k = int'(xlt_data[23:0]) % QN;
      if (expect_kind[k][0] && int'(id_index(expect_id[k])) == watch_set)
        $display("watch %0d ray %0h id %0h predicted %0d%0d observed %0d%0d", cycle, xlt_data[23:0], expect_id[k],
                 expect_kind[k][2], expect_kind[k][1], xlt_data[185], xlt_data[186]);
      if (expect_kind[k][0]) begin
        if (xlt_data[186] != expect_kind[k][1] || xlt_data[185] != expect_kind[k][2])
          model.fail($sformatf("ray %0h id %0h set %0h: replacement predicts bit 186 %0d bit 185 %0d, observed %0d %0d",
                               xlt_data[23:0], expect_id[k], id_index(expect_id[k]), expect_kind[k][1], expect_kind[k][2],
                               xlt_data[186], xlt_data[185]));
        expect_kind[k] = 0;
      end
      if (expect_word_on[k]) begin
        if (xlt_data[119:88] != expect_word[k])
          model.fail($sformatf("ray %0h id %0h: entry word %0h, the cached word is %0h", xlt_data[23:0], expect_id[k],
                               xlt_data[119:88], expect_word[k]));
        expect_word_on[k] = 0;
      end
    end
  end

  int trace_from;
  int trace_to;
  int watch_set;

  always @(posedge clk)
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d rec %0d%0d id %0h bank %0d | xlt %0d%0d ray %0h f%0d | req %0d%0d tag %0d | rsp %0d%0d tag %0d",
               cycle, rec_valid, rec_ready, rec_data[39:0], id_index(rec_data[39:0]) >> 8, xlt_valid, xlt_ready,
               xlt_data[23:0], xlt_data[186], fill_req_valid, fill_req_ready, fill_req_tag, fill_rsp_valid, fill_rsp_ready,
               fill_rsp_tag);

  // node-return bus, two cycles through every reset
  logic [527:0] node_h1;
  logic [527:0] node_h2;
  int node_checked;

  always @(posedge clk) begin : node_bus
    logic [527:0] v;
    if (cycle >= 3) begin
      node_checked++;
      if (node_out !== node_h2)
        model.fail($sformatf("node_out is not node_in of two cycles earlier (rst_n %0d cfg_rst_n %0d)", rst_n, cfg_rst_n));
    end
    node_h2 = node_h1;
    node_h1 = node_in;
    for (int k = 0; k < 17; k++)
      v[32 * k +: 32] = rnd();
    node_in <= v;
  end

  // watchdog
  int last_progress;
  initial begin : watchdog
    int seen;
    seen = 0;
    last_progress = 0;
    forever begin
      @(posedge clk);
      if (model.outputs != seen || xlt_ready_pct == 0) begin
        seen = model.outputs;
        last_progress = cycle;
      end
      if (cycle > max_cycles) begin
        model.fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
        finish_run();
      end
      if (model.last_activity > last_progress)
        last_progress = model.last_activity;
      if (model.axi_activity > last_progress)
        last_progress = model.axi_activity;
      if (cycle - last_progress > 4000) begin
        model.fail($sformatf("watchdog: nothing moved for 4000 cycles, %0d records in the block", model.pend_n));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    $display("records accepted %0d, left %0d (hits %0d, misses %0d), fill requests %0d, cycles %0d, checks %0d",
             model.accepted, model.outputs, model.hits_out, model.misses_out, fill_requests, cycle, model.checks);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0 && model.checks > 0)
      $display("BENCH PASS");
    else begin
      model.fail_summary();
      $display("BENCH FAIL %0d errors, %0d records checked", model.errors, model.checks);
    end
    $finish;
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // identifiers
  int tag_count;

  function automatic logic [39:0] fresh(logic bank, logic [7:0] set);
    logic [31:0] m;
    tag_count++;
    m = mix32(32'(tag_count) ^ 32'(seed << 20));
    return make_id({m[30:16], 16'(tag_count)}, bank, set);
  endfunction

  function automatic logic [39:0] fresh_low(logic bank, logic [7:0] set, logic [3:0] low);
    logic [39:0] id;
    id = fresh(bank, set);
    return make_id({id[39:13], low}, bank, set);
  endfunction

  task automatic send(logic [39:0] id);
    q_id[q_tail % QN] = id;
    expect_kind[q_tail % QN] = 0;
    expect_word_on[q_tail % QN] = 0;
    q_tail++;
  endtask

  function automatic int queued();
    return q_tail - q_head;
  endfunction

  task automatic drain(int limit = 20000);
    int t0;
    t0 = cycle;
    while ((q_head != q_tail || rec_valid || model.pend_n != 0) && cycle - t0 < limit)
      @(posedge clk);
    if (cycle - t0 >= limit)
      model.fail($sformatf("%0d records never left (%0d still queued)", model.pend_n, q_tail - q_head));
    cycles(4);
  endtask

  function automatic logic [47:4] addr_of(logic [39:0] id);
    return model.c_base_committed + id[39:2];
  endfunction

  function automatic int tag_for(logic [39:0] id);
    for (int k = 0; k < 8; k++)
      if (pend_mask[k] && pend_addr[k] == model.c_base_committed + id[39:2])
        return k;
    return -1;
  endfunction

  function automatic int tag_other(logic [39:0] id, int other);
    for (int k = 0; k < 8; k++)
      if (k != other && pend_mask[k] && pend_addr[k] == model.c_base_committed + id[39:2])
        return k;
    return -1;
  endfunction

  task automatic wait_requests(int n, int limit = 400);
    int t0;
    t0 = cycle;
    while (fill_requests < n && cycle - t0 < limit)
      @(posedge clk);
    if (fill_requests < n)
      model.fail($sformatf("expected %0d fill requests, saw %0d", n, fill_requests));
    cycles(2);
  endtask

  // register access; processes running beside each other take turns on the port
  bit axi_busy;

  task automatic axi_lock();
    while (axi_busy)
      @(posedge clk);
    axi_busy = 1;
  endtask

  task automatic wreg_raw(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    bit ok;
    axi.write(addr, data, strb, urand(-2, 2), 0, resp, ok);
  endtask

  task automatic wreg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    axi_lock();
    wreg_raw(addr, data, strb);
    axi_busy = 0;
  endtask

  task automatic rreg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    axi_lock();
    axi.read(addr, data, resp, ok);
    axi_busy = 0;
  endtask

  task automatic read_all();
    logic [31:0] d;
    for (int a = 0; a <= 12'h34; a += 4)
      rreg(12'(a), d);
  endtask

  logic [47:0] base_now;
  logic [63:0] desc_now [DESC_POOL];

  task automatic write_desc(int k, logic [63:0] v);
    axi_lock();
    wreg_raw(REG_DESC_INDEX, {22'd0, desc_pool_index(k)});
    wreg_raw(REG_DESC_DATA_LO, v[31:0]);
    wreg_raw(REG_DESC_DATA_HI, v[63:32]);
    wreg_raw(REG_DESC_COMMIT, 32'd1);
    axi_busy = 0;
    desc_now[k] = v;
  endtask

  task automatic set_base(logic [47:0] b);
    base_now = {b[47:4], 4'd0};
    wreg(REG_BASE_LO, base_now[31:0]);
    wreg(REG_BASE_HI, {16'd0, base_now[47:32]});
  endtask

  task automatic program_block(bit descriptors);
    set_base(random_base());
    if (descriptors)
      for (int k = 0; k < DESC_POOL; k++)
        write_desc(k, {rnd(), rnd()});
    wreg(REG_CTRL, 32'h1);
  endtask

  // resets at their minimum lengths, asserted at a fraction of a clk cycle after an edge
  task automatic reset_pulse(bit main, bit configuration, real phase = 0.3, int length = 8);
    @(posedge clk);
    #(period_ns * phase);
    if (main)
      rst_n = 0;
    if (configuration)
      cfg_rst_n = 0;
    repeat (length) @(posedge clk);
    #(period_ns * phase);
    rst_n = 1;
    cfg_rst_n = 1;
  endtask

  // a later test of a list starts from the resets alone, because random inputs would reach a configured block
  bit started;

  task automatic start(bit descriptors = 1);
    if (!started) begin
      chaos = 1;
      axi.chaos = 1;
      cycles(urand(10, 30));
    end
    started = 1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    cfg_rst_n = 0;
    booting = 1;
    chaos = 0;
    axi.chaos = 0;
    axi.idle();
    rec_valid = 0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    cfg_rst_n = 1;
    booting = 0;
    cycles(4);
    if (descriptors)
      program_block(1);
  endtask

  // warm pools
  logic [39:0] pool [1024];
  int pool_n;

  task automatic make_pool(int n, int per_set, int stride, int offset);
    pool_n = 0;
    for (int i = 0; i < n; i++) begin
      pool[i] = fresh(1'(i % 2), 8'(((i / 2 / per_set) * stride + offset) % 256));
      pool_n++;
    end
  endtask

  task automatic warm_pool();
    for (int i = 0; i < pool_n; i++)
      send(pool[i]);
    drain();
    cycles(16);
  endtask

  function automatic logic [39:0] pool_pick();
    return pool[urand(0, pool_n - 1)];
  endfunction

  task automatic defaults();
    rec_gap_pct = 0;
    xlt_ready_pct = 100;
    req_ready_pct = 100;
    delay_min = 2;
    delay_max = 20;
    error_pct = 0;
    hold = 0;
    release_mask = 0;
    error_mask = 0;
  endtask

  task automatic release_id(logic [39:0] id);
    int t;
    t = tag_for(id);
    if (t < 0) begin
      model.fail($sformatf("no fill request seen for identifier %0h", id));
      for (int k = 0; k < 8; k++)
        $display("  tag %0d pending %0d address %0h (want %0h)", k, pend_mask[k], pend_addr[k], model.c_base_committed + id[39:2]);
    end
    else
      release_mask[t] = 1;
  endtask

  // rate of the outputs between two records
  task automatic measure_stream(int n, logic [39:0] ids [], output int first, output int last, output int count);
    int c0;
    c0 = out_count;
    marker_ray = int'(ray_next) + (q_tail - q_head) + n - 1;
    marker_cycle = -1;
    for (int i = 0; i < n; i++)
      send(ids[i]);
    while (out_count == c0)
      @(posedge clk);
    measuring = 1;
    first = out_last;
    while (marker_cycle < 0)
      @(posedge clk);
    last = marker_cycle;
    measuring = 0;
    count = out_count - c0;
  endtask

  int forks_open;

  task automatic join_all();
    while (forks_open > 0)
      @(posedge clk);
  endtask

  // descriptor writer running beside the traffic
  bit desc_writer_on;
  int desc_writes;

  task automatic desc_writer(int gap_lo, int gap_hi);
    int k;
    while (desc_writer_on) begin
      cycles(urand(gap_lo, gap_hi));
      if (!desc_writer_on)
        break;
      k = urand(0, DESC_POOL - 1);
      write_desc(k, {rnd(), rnd()});
      desc_writes++;
    end
  endtask

  // the sustained workload
  task automatic t_workload();
    logic [39:0] ids [];
    int first;
    int last;
    int count;
    int lat;
    int pct;
    logic [39:0] probe;
    start();
    defaults();

    lat = 0;
    for (int b = 0; b < 2; b++) begin
      probe = fresh(1'(b), 8'(3 + b));
      send(probe);
      drain();
      cycles(16);
      send(probe);
      drain();
      if (model.last_latency != 6)
        model.fail($sformatf("hit latency %0d cycles with an empty window, the specification gives 6", model.last_latency));
      if (model.last_latency > lat)
        lat = model.last_latency;
    end
    $display("FIGURE hit_latency_cycles %0d", lat);

    delay_min = 4;
    delay_max = 40;
    make_pool(256, 1, 37, 11);
    warm_pool();

    ids = new [4000];
    for (int i = 0; i < 4000; i++)
      ids[i] = pool_pick();
    $display("FIGURE hit_phase_start_ns %0d", int'($realtime));
    measure_stream(4000, ids, first, last, count);
    $display("FIGURE hit_phase_end_ns %0d", int'($realtime));
    pct = 100 * count / (last - first + 1);
    $display("FIGURE hit_throughput_pct %0d", pct);
    if (pct < 100)
      model.fail($sformatf("all-hit stream gave %0d records in %0d cycles", count, last - first + 1));

    xlt_ready_pct = 85;
    req_ready_pct = 80;
    delay_min = 2;
    delay_max = 60;
    desc_writer_on = 1;
    forks_open++;
    fork
      begin
        desc_writer(150, 400);
        forks_open--;
      end
    join_none
    for (int i = 0; i < 3000; i++)
      send(chance(12) ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
    drain();
    desc_writer_on = 0;
    join_all();
    cycles(30);
    read_all();
  endtask

  // misses, holds, merges and per-set order
  task automatic t_misses();
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] w [4];
    logic [39:0] d [4];
    logic [39:0] x;
    int o0;
    int r0;
    int order [4];
    int tmp;
    int j;
    logic [39:0] c;
    logic [8:0] newest_set;
    int first;
    int second;
    int due;
    int issued;
    bit waiting;
    start();
    defaults();
    for (int i = 0; i < 4; i++)
      w[i] = fresh(0, 8'(20 + i));
    for (int i = 0; i < 4; i++)
      send(w[i]);
    drain();
    cycles(16);

    // two misses to one empty set, answered in reverse order
    for (int bank = 0; bank < 2; bank++) begin
      a = fresh(1'(bank), 10);
      b = fresh(1'(bank), 10);
      hold = 1;
      release_mask = 0;
      r0 = fill_requests;
      o0 = model.outputs;
      send(a);
      send(b);
      send(a);
      send(w[0]);
      send(b);
      send(w[1]);
      wait_requests(r0 + 2);
      cycles(30);
      if (fill_requests != r0 + 2)
        model.fail($sformatf("two identifiers with merges made %0d fill requests", fill_requests - r0));
      if (bank == 0 && model.outputs != o0 + 2)
        model.fail("hits to other sets did not pass two held misses");
      release_id(b);
      cycles(30);
      if (bank == 0 && model.outputs != o0 + 2)
        model.fail("a record left its set ahead of the first miss");
      release_id(a);
      drain();
      hold = 0;
      cycles(14);
      send(a);
      send(b);
      send(b);
      send(a);
      drain();
    end

    // a hit of the same set right behind a new miss
    for (int gap = 0; gap < 8; gap++) begin
      b = fresh(1'(gap % 2), 8'(160 + gap));
      send(b);
      drain();
      cycles(14);
      a = fresh(1'(gap % 2), 8'(160 + gap));
      hold = 1;
      release_mask = 0;
      r0 = fill_requests;
      send(a);
      for (int i = 0; i < gap; i++)
        send(w[i % 4]);
      send(b);
      send(b);
      wait_requests(r0 + 1);
      cycles(20);
      release_id(a);
      drain();
      hold = 0;
    end

    // four misses to one set must all be kept
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 4; i++)
        d[i] = fresh(1'(bank), 30);
      hold = 1;
      release_mask = 0;
      r0 = fill_requests;
      for (int i = 0; i < 4; i++)
        send(d[i]);
      send(d[0]);
      send(d[2]);
      wait_requests(r0 + 4);
      for (int i = 0; i < 4; i++)
        order[i] = i;
      for (int i = 3; i > 0; i--) begin
        j = urand(0, i);
        tmp = order[i];
        order[i] = order[j];
        order[j] = tmp;
      end
      for (int i = 0; i < 4; i++) begin
        release_id(d[order[i]]);
        cycles(urand(0, 6));
      end
      drain();
      hold = 0;
      cycles(14);
      for (int n = 0; n < 3; n++)
        for (int i = 0; i < 4; i++)
          send(d[(i + n) % 4]);
      drain();
    end

    // merges into one fill
    x = fresh(1, 40);
    hold = 1;
    release_mask = 0;
    r0 = fill_requests;
    for (int i = 0; i < 6; i++) begin
      send(x);
      send(w[i % 4]);
    end
    cycles(40);
    if (fill_requests != r0 + 1)
      model.fail($sformatf("six records of one identifier made %0d fill requests", fill_requests - r0));
    release_id(x);
    drain();
    hold = 0;

    // two identifiers of one 16-byte group
    a = fresh(1, 50);
    b = a ^ 40'd1;
    hold = 1;
    release_mask = 0;
    send(a);
    cycles(30);
    j = tag_other(a, -1);
    send(b);
    cycles(30);
    tmp = tag_other(b, j);
    if (j < 0 || tmp < 0)
      model.fail("two identifiers of one group did not make two fill requests");
    else begin
      release_mask[tmp] = 1;
      cycles(10);
      release_mask[j] = 1;
    end
    drain();
    hold = 0;
    cycles(14);
    send(a);
    send(b);
    drain();

    // A new miss keeps its whole set out of the next select cycle, older records included, so while the
    // records released by an earlier fill of the set are still leaving, the oldest waiting record of another
    // set must take that cycle. The set's identifiers share their low four tag bits, so the reordering
    // change gives the same order.
    for (int variant = 0; variant < 4; variant++) begin
      case (variant)
        0: newest_set = 9'h1ff;
        1: newest_set = 9'h000;
        2: newest_set = 9'h0aa;
        default: newest_set = 9'h155;
      endcase
      a = fresh_low(newest_set[8], newest_set[7:0], 4'(variant));
      b = fresh_low(newest_set[8], newest_set[7:0], 4'(variant));
      c = fresh_low(newest_set[8], newest_set[7:0], 4'(variant));
      x = fresh(~newest_set[8], newest_set[7:0] ^ 8'h5a);
      send(b);
      send(x);
      drain();
      cycles(16);
      hold = 1;
      release_mask = 0;
      r0 = fill_requests;
      first = q_tail;
      send(a);
      for (int i = 0; i < 10; i++)
        send(b);
      wait_requests(r0 + 1);
      cycles(20);
      o0 = fill_responses;
      release_id(a);
      while (fill_responses == o0)
        @(posedge clk);
      send(x);
      send(x);
      second = q_tail;
      send(c);
      send(x);
      send(x);
      hold = 0;
      drain();

      // the second miss enters the window at E3 after its acceptance, so the record issued at E4 moves at E7
      due = accept_at[second % QN] + 7;
      issued = -1;
      waiting = 0;
      for (int q = first; q < q_tail; q++) begin
        if (out_at[q % QN] == due)
          issued = q;
        if (q < second && id_index(q_id[q % QN]) == newest_set && out_at[q % QN] > due)
          waiting = 1;
      end
      if (!waiting)
        model.fail($sformatf("set %0h: no older record of the set was waiting when its second miss entered the window", newest_set));
      else if (issued < 0)
        model.fail($sformatf("set %0h: no record was issued in the select cycle after its second miss", newest_set));
      else if (id_index(q_id[issued % QN]) == newest_set)
        model.fail($sformatf("set %0h: ray %0h of the set was issued in the select cycle after a new miss of the set",
                             newest_set, issued));
    end

    // random traffic, out-of-order fills, four identifiers a set
    make_pool(96, 4, 5, 60);
    rec_gap_pct = 20;
    xlt_ready_pct = 70;
    req_ready_pct = 60;
    delay_min = 1;
    delay_max = 80;
    for (int i = 0; i < 1500; i++)
      send(pool_pick());
    drain();

    // six identifiers a set, so ways are evicted
    make_pool(48, 6, 3, 200);
    delay_max = 30;
    for (int i = 0; i < 800; i++)
      send(pool_pick());
    drain();
    cycles(30);
    read_all();
  endtask

  // tracker full, stall, nearly full tracker
  task automatic t_tracker();
    logic [39:0] m [12];
    logic [39:0] j;
    logic [39:0] k;
    logic [39:0] ids [];
    logic [31:0] stall;
    int r0;
    int first;
    int last;
    int count;
    int pct;
    start();
    defaults();

    // nine and more distinct misses from a cold cache
    for (int i = 0; i < 12; i++)
      m[i] = fresh(1'(i % 2), 8'(70 + i));
    hold = 1;
    release_mask = 0;
    for (int i = 0; i < 12; i++)
      send(m[i]);
    wait_requests(8);
    cycles(40);
    if (fill_requests != 8)
      model.fail($sformatf("%0d fill requests outstanding, the tracker has 8", fill_requests));
    hold = 0;
    delay_min = 0;
    delay_max = 30;
    drain();
    cycles(30);
    read_all();
    rreg(REG_STALL_COUNT, stall);
    if (stall == 0)
      model.fail("STALL_COUNT is 0 after a tracker-full stall");

    // a stall with records behind it while an install waits on their bank
    j = fresh(0, 100);
    k = fresh(1, 101);
    send(j);
    send(k);
    drain();
    cycles(16);
    for (int variant = 0; variant < 4; variant++) begin
      for (int i = 0; i < 9; i++)
        m[i] = fresh(0, 8'(110 + 10 * variant + i));
      hold = 1;
      release_mask = 0;
      r0 = fill_requests;
      for (int i = 0; i < 9; i++)
        send(m[i]);
      if (variant % 2 == 0) begin
        send(m[0]);
        send(j);
      end else begin
        send(j);
        send(m[1]);
      end
      send(k);
      send(m[0]);
      wait_requests(r0 + 8);
      cycles(10 + 3 * variant);
      release_id(m[variant % 2]);
      cycles(2 * variant);
      release_id(m[2]);
      cycles(20);
      hold = 0;
      drain();
    end

    // hits to other sets with seven fills outstanding
    make_pool(200, 1, 1, 0);
    warm_pool();
    hold = 1;
    release_mask = 0;
    r0 = fill_requests;
    for (int i = 0; i < 7; i++)
      send(fresh(1'(i % 2), 8'(200 + i)));
    wait_requests(r0 + 7);
    ids = new [600];
    for (int i = 0; i < 600; i++)
      ids[i] = pool[urand(0, 199)];
    measure_stream(600, ids, first, last, count);
    pct = 100 * count / (last - first + 1);
    $display("FIGURE tracker_busy_hit_rate_pct %0d", pct);
    if (pct < 100)
      model.fail($sformatf("with seven fills outstanding, hits to other sets left %0d in %0d cycles", count, last - first + 1));
    hold = 0;
    drain();
    stall_install_cases();
    cycles(30);
    read_all();
  endtask

  // When fill_rsp_ready rises again, the response before it has been written, so the cycles that a good
  // response waited for its bank are the ready-low cycles beyond the two that a write without waiting takes.
  int rsp_accept_cycle;
  logic [2:0] rsp_accept_tag;
  int rsp_error_cycle;
  bit install_timing_on;
  int install_accepted [8];
  int install_wait [8];
  int install_error_gap [8];

  always @(posedge clk) begin : install_timing
    if (!rst_n) begin
      install_timing_on = 0;
    end else if (fill_rsp_valid && fill_rsp_ready) begin
      rsp_accept_cycle = cycle;
      rsp_accept_tag = fill_rsp_tag;
      if (fill_rsp_error)
        rsp_error_cycle = cycle;
      install_timing_on = !fill_rsp_error;
    end else if (install_timing_on && fill_rsp_ready) begin
      install_accepted[rsp_accept_tag] = rsp_accept_cycle;
      install_wait[rsp_accept_tag] = cycle - rsp_accept_cycle - 3;
      install_error_gap[rsp_accept_tag] = rsp_accept_cycle - rsp_error_cycle;
      install_timing_on = 0;
    end
  end

  // A hit P of bank 0 waits in stage C behind a ninth miss while the tracker is full, and a fill of bank 0
  // returns. Released alone, the install waits for P's repeated reads until it is forced. Released two cycles
  // after an error response frees an entry, it meets P's last repeated read before the stall ends, and must
  // wait one cycle so that P compares against its own set.
  task automatic stall_install_episode(bit after_error, int delay, int episode, output int waited, output int gap);
    logic [39:0] p;
    logic [39:0] m [9];
    logic [31:0] word;
    int k;
    int r0;
    int o0;
    int t0;
    int t1;

    // P cached, and its word taken from its first output
    p = fresh(0, 8'(192 + episode));
    send(p);
    drain();
    word = out_last_data[119:88];
    cycles(16);

    // a full tracker: one fill of bank 0, seven of bank 1
    m[0] = fresh(0, 8'(224 + episode));
    for (int i = 1; i < 9; i++)
      m[i] = fresh(1, 8'(128 + 8 * (episode % 8) + i - 1));
    hold = 1;
    release_mask = 0;
    error_mask = 0;
    r0 = fill_requests;
    for (int i = 0; i < 8; i++)
      send(m[i]);
    wait_requests(r0 + 8);
    cycles(6);

    // the ninth miss stalls in stage M with P right behind it
    k = q_tail % QN;
    accept_at[k] = -1;
    accept_at[(k + 1) % QN] = -1;
    out_at[(k + 1) % QN] = -1;
    send(m[8]);
    send(p);
    k = (k + 1) % QN;
    expect_kind[k] = 3'b001;
    expect_id[k] = p;
    expect_word_on[k] = 1;
    expect_word[k] = word;
    cycles(10);
    if (accept_at[k] < 0 || accept_at[k] != accept_at[(k + QN - 1) % QN] + 1 || out_at[k] >= 0)
      model.fail("stall_install: P did not stay in the lookup stages right behind the ninth miss");

    // each released tag is held again once answered, so that the ninth miss, which takes a freed tag, waits
    t0 = tag_for(m[0]);
    t1 = tag_for(m[1]);
    if (t0 < 0 || t1 < 0) begin
      model.fail("stall_install: no fill request seen for the tracker entries of the case");
      hold = 0;
      drain();
      return;
    end
    install_wait[t0] = -1;
    install_error_gap[t0] = -1;
    if (after_error) begin
      o0 = fill_responses;
      error_mask[t1] = 1;
      release_mask[t1] = 1;
      while (fill_responses == o0)
        @(posedge clk);
      release_mask[t1] = 0;
      error_mask[t1] = 0;
      cycles(delay);
    end
    o0 = fill_responses;
    release_mask[t0] = 1;
    while (fill_responses == o0)
      @(posedge clk);
    release_mask[t0] = 0;
    cycles(12);
    waited = install_wait[t0];
    gap = after_error ? install_error_gap[t0] : -1;
    if (model.debug)
      $display("stall_install: P accepted %0d left %0d, fill accepted %0d, waited %0d", accept_at[k], out_at[k],
               install_accepted[t0], waited);

    // P must still be in the block when the install is written
    if (out_at[k] >= 0 && out_at[k] <= install_accepted[t0] + waited + 2)
      waited = -1;
    hold = 0;
    drain();
    error_mask = 0;
    cycles(16);
  endtask

  task automatic stall_install_cases();
    int waited;
    int gap;
    int forced;
    int deferred;
    int episode;
    defaults();
    delay_min = 0;
    delay_max = 0;
    forced = 0;
    deferred = 0;
    episode = 0;

    for (int i = 0; i < 2; i++) begin
      stall_install_episode(0, 0, episode, waited, gap);
      $display("stall_install episode %0d: fill of bank 0 alone, install waited %0d cycles", episode, waited);
      if (waited == 4)
        forced++;
      episode++;
    end
    for (int delay = 0; delay < 4; delay++) begin
      stall_install_episode(1, delay, episode, waited, gap);
      $display("stall_install episode %0d: fill of bank 0 accepted %0d cycles after an error response, install waited %0d cycles",
               episode, gap, waited);
      if (gap == 2 && waited == 1)
        deferred++;
      episode++;
    end

    $display("stall_install: installs forced past P's repeated reads %0d, installs held to the end of the stall %0d",
             forced, deferred);
    if (forced == 0)
      model.fail("stall_install: no install was forced while P waited in stage C");
    if (deferred == 0)
      model.fail("stall_install: no install met P's last repeated read before the stall ended");
  endtask

  task automatic t_stall_install();
    start();
    stall_install_cases();
    cycles(30);
    read_all();
  endtask

  // fills returning during hit streams, records around an install
  task automatic t_install();
    logic [39:0] ids [];
    int worst;
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    int first;
    int last;
    int count;
    int pct;
    int r0;
    start();
    defaults();

    // pool on even sets, held misses on odd sets, banks strictly alternate
    make_pool(256, 1, 2, 0);
    warm_pool();
    delay_min = 0;
    delay_max = 0;
    worst = 100;
    ids = new [800];
    for (int round = 0; round < 3; round++) begin
      hold = 1;
      release_mask = 0;
      r0 = fill_requests;
      for (int i = 0; i < 8; i++)
        send(fresh(1'(i % 2), 8'(2 * urand(0, 127) + 1)));
      wait_requests(r0 + 8);
      for (int i = 0; i < 800; i++)
        ids[i] = pool[2 * urand(0, 127) + (i % 2)];
      forks_open++;
      fork
        begin
          for (int k = 0; k < 8; k++) begin
            cycles(60 + 10 * round);
            release_mask[k] = 1;
          end
          forks_open--;
        end
      join_none
      measure_stream(800, ids, first, last, count);
      join_all();
      pct = 100 * count / (last - first + 1);
      if (pct < worst)
        worst = pct;
      if (pct < 100)
        model.fail($sformatf("fills returning into both banks: %0d records in %0d cycles", count, last - first + 1));
      drain();
      hold = 0;
    end
    $display("FIGURE install_hit_rate_pct %0d", worst);

    // same identifier and same set around an install
    delay_min = 0;
    delay_max = 0;
    for (int variant = 0; variant < 4; variant++)
      for (int offset = 0; offset < 12; offset++) begin
        y = fresh(1'(offset % 2), 8'(variant * 12 + offset));
        z = fresh(1'(offset % 2), 8'(variant * 12 + offset + 128));
        send(y);
        send(z);
        drain();
        cycles(14);
        x = fresh(1'(offset % 2), 8'(variant * 12 + offset));
        hold = 1;
        release_mask = 0;
        r0 = fill_requests;
        send(x);
        wait_requests(r0 + 1);
        for (int i = 0; i < 30; i++)
          case (variant)
            0: send(x);
            1: send(i % 2 ? y : x);
            2: send(y);
            default: send(i % 3 == 0 ? z : x);
          endcase
        cycles(offset);
        release_id(x);
        drain();
        hold = 0;
      end
    cycles(30);
    read_all();
  endtask

  // fill errors, unexpected responses, parity, invalidate
  task automatic t_errors();
    logic [39:0] x;
    logic [39:0] y;
    logic [31:0] status;
    int r0;
    int polls;
    start();
    defaults();

    // error response with records of its identifier around it
    delay_min = 0;
    delay_max = 0;
    for (int offset = 0; offset < 10; offset++) begin
      x = fresh(1'(offset % 2), 8'(offset));
      hold = 1;
      release_mask = 0;
      r0 = fill_requests;
      send(x);
      send(x);
      wait_requests(r0 + 1);
      for (int i = 0; i < 24; i++)
        send(x);
      cycles(offset);
      error_mask[tag_for(x) & 7] = 1;
      release_id(x);
      cycles(3);
      error_mask = 0;
      hold = 0;
      drain();
      cycles(14);
      send(x);
      drain();
      cycles(14);
      send(x);
      drain();
    end

    // random errors
    make_pool(64, 1, 3, 20);
    delay_min = 1;
    delay_max = 40;
    error_pct = 15;
    xlt_ready_pct = 80;
    for (int i = 0; i < 800; i++)
      send(pool_pick());
    drain();
    error_pct = 0;
    cycles(14);
    for (int i = 0; i < pool_n; i++)
      send(pool[i]);
    drain();
    cycles(30);
    read_all();

    // unexpected responses, quiet and under traffic
    unexpected_wanted += 3;
    cycles(60);
    read_all();
    for (int i = 0; i < 400; i++)
      send(i % 5 == 0 ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
    for (int i = 0; i < 4; i++) begin
      cycles(40);
      unexpected_wanted++;
    end
    drain();
    cycles(40);
    read_all();

    // tag parity
    xlt_ready_pct = 100;
    for (int variant = 0; variant < 2; variant++) begin
      y = fresh(0, 8'(240 + variant));
      x = fresh(0, 8'(240 + variant));
      send(y);
      drain();
      wreg(REG_CTRL, 32'h5);
      cycles(10);
      send(x);
      drain();
      cycles(10);
      wreg(REG_CTRL, 32'h1);
      cycles(14);
      if (variant == 0) begin
        send(y);
        send(y);
      end
      send(x);
      send(x);
      drain();
      cycles(14);
      send(x);
      send(y);
      drain();
    end

    // invalidate with fills outstanding
    make_pool(16, 1, 9, 1);
    warm_pool();
    hold = 1;
    release_mask = 0;
    r0 = fill_requests;
    for (int i = 0; i < 4; i++)
      send(fresh(1'(i % 2), 8'(150 + i)));
    wait_requests(r0 + 4);
    for (int i = 0; i < 8; i++)
      send(pool[i]);
    wreg(REG_CTRL, 32'h3);
    for (int i = 0; i < 8; i++)
      send(pool[i + 8]);
    cycles(20);
    rreg(REG_STATUS, status);
    if (!status[1])
      model.fail("STATUS.invalidate_busy is clear while fills are outstanding");
    hold = 0;
    polls = 0;
    do begin
      rreg(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1])
      model.fail("STATUS.invalidate_busy never cleared");
    drain();
    cycles(14);
    for (int i = 0; i < pool_n; i++)
      send(pool[i]);
    drain();

    // invalidate with nothing outstanding, records waiting at the input
    for (int round = 0; round < 3; round++) begin
      cycles(14);
      for (int i = 0; i < pool_n; i++)
        send(pool[i]);
      cycles(4 + 3 * round);
      wreg(REG_CTRL, 32'h3);
      for (int i = 0; i < pool_n; i++)
        send(pool[i]);
      drain();
    end
    cycles(30);
    read_all();
  endtask

  // back-pressure with descriptor commits
  task automatic t_backpressure();
    logic [39:0] x;
    logic [9:0] k;
    int kk;
    start();
    defaults();
    make_pool(64, 1, 3, 7);
    warm_pool();

    xlt_ready_pct = 50;
    req_ready_pct = 40;
    delay_min = 2;
    delay_max = 50;
    desc_writer_on = 1;
    forks_open++;
    fork
      begin
        desc_writer(20, 80);
        forks_open--;
      end
    join_none
    for (int i = 0; i < 2500; i++)
      send(chance(5) ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
    while (queued() > 1500)
      @(posedge clk);
    xlt_ready_pct = 0;
    cycles(300);
    xlt_ready_pct = 50;
    drain();
    desc_writer_on = 0;
    join_all();

    // one identifier at full rate while its descriptor is rewritten
    xlt_ready_pct = 100;
    req_ready_pct = 100;
    x = pool[5];
    send(x);
    drain();
    k = out_last_data[119:110];
    kk = -1;
    for (int i = 0; i < DESC_POOL; i++)
      if (desc_pool_index(i) == k)
        kk = i;
    for (int i = 0; i < 2000; i++)
      send(x);
    cycles(20);
    for (int n = 0; n < 24; n++) begin
      if (n % 3 == 2 || kk < 0)
        write_desc(urand(0, DESC_POOL - 1), {rnd(), rnd()});
      else
        write_desc(kk, {rnd(), rnd()});
    end
    drain();
    $display("FIGURE desc_commit_cycles_max %0d", model.commit_wait_max);
    cycles(30);
    read_all();
  endtask

  // register map and the table base
  localparam int HIT_TARGET = (1 << 20) + 256;

  task automatic t_config();
    logic [31:0] d;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [39:0] x;
    logic [39:0] y;
    logic [47:0] old_base;
    bit done;
    int r0;
    start(0);
    defaults();

    read_all();
    rreg(12'h038, d);
    rreg(12'h100, d);
    rreg(12'hffc, d);
    wreg(12'h040, 32'hffff_ffff);
    wreg(12'h800, 32'h1234_5678);
    wreg(REG_BASE_LO, 32'hffff_ffff, 4'b0001);
    wreg(REG_BASE_LO, 32'h5a5a_a5a5, 4'b0110);
    wreg(REG_BASE_HI, 32'hffff_1234, 4'b0010);
    wreg(REG_DESC_INDEX, 32'hffff_ffff, 4'b0001);
    wreg(REG_DESC_DATA_LO, 32'h1122_3344, 4'b1010);
    wreg(12'h01A, 32'h5566_7788, 4'b0101);
    wreg(REG_STATUS, 32'hffff_ffff);
    wreg(REG_HIT_COUNT, 32'h55);
    wreg(REG_DROP_COUNT, 32'h55);
    wreg(REG_CTRL, 32'h7, 4'b0000);
    read_all();
    axi.write_read(REG_DESC_DATA_HI, 32'hcafe_f00d, 4'hf, REG_DESC_DATA_HI, d, bresp, rresp);
    if (d != 32'hcafe_f00d)
      model.fail($sformatf("read offered with a write to one register returned %0h, not the written value", d));
    axi.write_read(REG_BASE_LO, 32'h0000_0ff0, 4'hf, REG_BASE_LO, d, bresp, rresp);
    read_all();

    axi.bready_pct = 40;
    program_block(1);
    axi.bready_pct = 100;
    make_pool(32, 1, 7, 2);
    warm_pool();

    // enable cleared with records waiting
    for (int i = 0; i < 200; i++)
      send(pool_pick());
    cycles(40);
    wreg(REG_CTRL, 32'h0);
    cycles(60);
    wreg(REG_CTRL, 32'h1);
    drain();

    // base written as two words while hits flow with the tracker empty
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 300; i++)
        send(pool_pick());
      cycles(20 + round);
      old_base = base_now;
      base_now = random_base();
      wreg(REG_BASE_LO, base_now[31:0]);
      x = fresh(1'(round), 8'(90 + round));
      send(x);
      cycles(30);
      send(pool_pick());
      wreg(REG_BASE_HI, {16'd0, base_now[47:32]});
      y = fresh(1'(round), 8'(95 + round));
      send(y);
      drain();
    end

    // base load under a continuous hit stream, which acceptance must stop for
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 600; i++)
        send(pool_pick());
      cycles(40 + 7 * round);
      set_base(random_base());
      drain();
    end

    // BASE_HI waits for outstanding fills
    hold = 1;
    release_mask = 0;
    r0 = fill_requests;
    x = fresh(0, 120);
    send(x);
    wait_requests(r0 + 1);
    done = 0;
    base_now = random_base();
    wreg(REG_BASE_LO, base_now[31:0]);
    forks_open++;
    fork
      begin
        wreg(REG_BASE_HI, {16'd0, base_now[47:32]});
        done = 1;
        forks_open--;
      end
    join_none
    cycles(80);
    if (done)
      model.fail("BASE_HI answered while a fill was outstanding");
    hold = 0;
    join_all();
    drain();
    send(fresh(1, 121));
    drain();

    // DESC_COMMIT with no strobe commits nothing
    wreg(REG_DESC_INDEX, {22'd0, desc_pool_index(0)});
    wreg(REG_DESC_DATA_LO, 32'hdead_beef);
    wreg(REG_DESC_DATA_HI, 32'hdead_beef);
    wreg(REG_DESC_COMMIT, 32'h1, 4'b0000);
    for (int i = 0; i < 200; i++)
      send(pool_pick());
    drain();
    cycles(30);
    read_all();

    // HIT_COUNT past bit 20, at one hit a cycle
    max_cycles = cycle + 2 * HIT_TARGET;
    warm_pool();
    while (model.cnt_hit + model.pend_n + queued() < HIT_TARGET) begin
      if (queued() < QN / 2)
        send(pool_pick());
      else
        @(posedge clk);
    end
    drain();
    cycles(30);
    rreg(REG_HIT_COUNT, d);
    if (model.cnt_hit <= 1 << 20)
      model.fail($sformatf("the hit stream gave %0d hits, not more than 2^20", model.cnt_hit));
    else if (d != 32'(model.cnt_hit))
      model.fail($sformatf("HIT_COUNT reads %0h after %0h hits", d, model.cnt_hit));
    read_all();
  endtask

  // reset sweeps: kind 0 CTRL, 1 DESC_COMMIT, 2 BASE_HI; which 1 main, 2 configuration, 3 both
  task automatic reset_sweep(int which, int offsets);
    logic [1:0] resp;
    bit ok;
    logic [1:0] resp2;
    bit ok2;
    logic [31:0] d;
    int kind;
    int k;
    bit w_done;
    for (int offset = 0; offset < offsets; offset++)
      for (kind = 0; kind < 3; kind++) begin
        for (int i = 0; i < 60; i++)
          send(chance(10) ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
        cycles(urand(4, 20));
        k = urand(0, DESC_POOL - 1);
        w_done = 0;
        forks_open++;
        fork
          begin
            case (kind)
              0: axi.write(REG_CTRL, 32'h1, 4'hf, urand(-1, 1), 0, resp, ok);
              1: begin
                wreg(REG_DESC_INDEX, {22'd0, desc_pool_index(k)});
                wreg(REG_DESC_DATA_LO, rnd());
                axi.write(REG_DESC_COMMIT, 32'h1, 4'hf, urand(-1, 1), 0, resp, ok);
              end
              default: axi.write(REG_BASE_HI, {16'd0, base_now[47:32]}, 4'hf, urand(-1, 1), 0, resp, ok);
            endcase
            w_done = 1;
            forks_open--;
          end
        join_none
        if (kind == 1)
          cycles(12);
        cycles(offset / 2);
        reset_pulse(which[0], which[1], (offset % 2) ? 0.7 : 0.2);
        if (which[1]) begin
          forks_open++;
          fork
            begin
              axi.write(REG_DESC_DATA_LO, rnd(), 4'hf, 0, 1, resp2, ok2);
              forks_open--;
            end
          join_none
        end
        join_all();
        if (which[0]) begin
          cycles(1);
          if (which == 1 && queued() > 0) begin
            repeat (40) begin
              if (rec_ready)
                break;
              @(posedge clk);
            end
            if (!rec_ready)
              model.fail("rec_ready did not return after a main reset alone");
          end
        end
        if (which[1]) begin
          rreg(REG_CTRL, d);
          if (which == 2) begin
            rreg(REG_STATUS, d);
            if (!d[0] && kind != 0)
              model.fail("STATUS.enable copy lost in a configuration reset alone");
          end
          set_base(base_now);
          wreg(REG_CTRL, 32'h1);
        end
        if (kind == 1)
          write_desc(k, {rnd(), rnd()});
        drain();
      end
  endtask

  task automatic t_main_reset();
    logic [31:0] d;
    start();
    defaults();
    make_pool(64, 1, 3, 5);
    warm_pool();

    // in mid-traffic with fills outstanding
    for (int round = 0; round < 3; round++) begin
      req_ready_pct = 70;
      delay_min = 5;
      delay_max = 60;
      xlt_ready_pct = 70;
      for (int i = 0; i < 300; i++)
        send(chance(20) ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
      cycles(100 + 30 * round);
      reset_pulse(1, 0, 0.4);
      drain();
      cycles(30);
      read_all();
    end

    // STATUS during a longer main reset
    fork
      reset_pulse(1, 0, 0.5, 40);
      begin
        cycles(12);
        rreg(REG_STATUS, d);
      end
    join
    drain();
    defaults();
    reset_sweep(1, 24);
    cycles(30);
    read_all();
  endtask

  task automatic t_cfg_reset();
    logic [31:0] d;
    int r0;
    start();
    defaults();
    make_pool(64, 1, 3, 5);
    warm_pool();

    // fills held by fill_req_ready while the configuration domain resets
    for (int round = 0; round < 3; round++) begin
      req_ready_pct = 0;
      r0 = fill_requests;
      for (int i = 0; i < 40; i++)
        send(i % 8 == 0 ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
      cycles(20 + 7 * round);
      reset_pulse(0, 1, 0.3 + 0.2 * round);
      cycles(6);
      rreg(REG_CTRL, d);
      rreg(REG_BASE_LO, d);
      rreg(REG_STATUS, d);
      if (!d[0])
        model.fail("STATUS.enable copy lost in a configuration reset alone");
      cycles(20);
      req_ready_pct = 100;
      drain();
      set_base(base_now);
      wreg(REG_CTRL, 32'h1);
    end
    defaults();
    reset_sweep(2, 24);
    cycles(30);
    read_all();
  endtask

  task automatic t_both_reset();
    start();
    defaults();
    make_pool(64, 1, 3, 5);
    warm_pool();
    req_ready_pct = 70;
    delay_max = 50;
    for (int i = 0; i < 200; i++)
      send(chance(20) ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
    cycles(90);
    reset_pulse(1, 1, 0.6);
    cycles(4);
    read_all();
    set_base(base_now);
    wreg(REG_CTRL, 32'h1);
    drain();
    defaults();
    reset_sweep(3, 20);
    cycles(30);
    read_all();
  endtask

  // replacement state of every set, kept in acceptance order
  logic [39:0] way_id [512][4];
  logic [3:0]  way_valid [512];
  logic [3:0]  way_bad [512];
  logic [2:0]  way_plru [512];

  function automatic void shadow_reset();
    for (int s = 0; s < 512; s++) begin
      way_valid[s] = 0;
      way_bad[s] = 0;
      way_plru[s] = 0;
    end
  endfunction

  function automatic void shadow_invalidate();
    for (int s = 0; s < 512; s++) begin
      way_valid[s] = 0;
      way_bad[s] = 0;
    end
  endfunction

  function automatic void shadow_touch(int s, logic [1:0] w);
    way_plru[s][0] = ~w[1];
    if (w[1])
      way_plru[s][2] = ~w[0];
    else
      way_plru[s][1] = ~w[0];
  endfunction

  function automatic logic [1:0] shadow_victim(int s);
    for (int w = 0; w < 4; w++)
      if (!way_valid[s][w])
        return 2'(w);
    return {way_plru[s][0], way_plru[s][0] ? way_plru[s][2] : way_plru[s][1]};
  endfunction

  // one lookup and, on a miss, its install; returns {parity error, miss}
  function automatic logic [1:0] shadow_lookup(logic [39:0] id, bit bad);
    int s;
    int hit;
    bit parity;
    logic [1:0] v;
    s = int'(id_index(id));
    parity = |(way_valid[s] & way_bad[s]);
    way_valid[s] = way_valid[s] & ~way_bad[s];
    way_bad[s] = 0;
    hit = -1;
    for (int w = 0; w < 4; w++)
      if (way_valid[s][w] && way_id[s][w] == id)
        hit = w;
    if (hit >= 0) begin
      shadow_touch(s, 2'(hit));
      return {parity, 1'b0};
    end
    v = shadow_victim(s);
    way_id[s][v] = id;
    way_valid[s][v] = 1;
    way_bad[s][v] = bad;
    shadow_touch(s, v);
    return {parity, 1'b1};
  endfunction

  task automatic send_predicted(logic [39:0] id, bit bad = 0);
    int k;
    k = q_tail % QN;
    send(id);
    expect_kind[k] = {shadow_lookup(id, bad), 1'b1};
    expect_id[k] = id;
  endtask

  // visiting order of the sets, either at random or grouped by the low four set bits
  int set_order [512];
  logic [39:0] set_pool [512][6];

  task automatic order_sets(bit by_member);
    int j;
    int tmp;
    int groups [32];
    if (by_member) begin
      for (int g = 0; g < 32; g++)
        groups[g] = g;
      for (int m = 0; m < 16; m++) begin
        for (int g = 31; g > 0; g--) begin
          j = urand(0, g);
          tmp = groups[g];
          groups[g] = groups[j];
          groups[j] = tmp;
        end
        for (int g = 0; g < 32; g++)
          set_order[m * 32 + g] = groups[g] * 16 + m;
      end
    end else begin
      for (int i = 0; i < 512; i++)
        set_order[i] = i;
      for (int i = 511; i > 0; i--) begin
        j = urand(0, i);
        tmp = set_order[i];
        set_order[i] = set_order[j];
        set_order[j] = tmp;
      end
    end
  endtask

  // one record per set in every round, so two records of a set are 512 acceptances apart
  task automatic round_done();
    while (queued() > 1024)
      @(posedge clk);
  endtask

  task automatic renew_pool();
    for (int s = 0; s < 512; s++)
      for (int k = 0; k < 6; k++)
        set_pool[s][k] = fresh(1'(s >> 8), 8'(s));
  endtask

  // the same sequence of six identifiers in every set; letter k stands for identifier k of the set
  task automatic sweep_program(string steps);
    int s;
    for (int step = 0; step < steps.len(); step++) begin
      for (int i = 0; i < 512; i++) begin
        s = set_order[i];
        send_predicted(set_pool[s][steps[step] - "A"]);
      end
      round_done();
    end
  endtask

  task automatic sweep_random(int rounds, int fresh_pct, bit bad = 0);
    int s;
    int k;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 512; i++) begin
        s = set_order[i];
        k = urand(0, 5);
        if (chance(fresh_pct))
          set_pool[s][k] = fresh(1'(s >> 8), 8'(s));
        send_predicted(set_pool[s][k], bad);
      end
      round_done();
    end
  endtask

  // the identifier held in one way of every set, valid or not
  task automatic sweep_ways(int rounds, bit valid_only);
    int s;
    int w;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 512; i++) begin
        s = set_order[i];
        w = (round + (valid_only ? s : 0)) % 4;
        if (valid_only && !way_valid[s][w])
          w = (w + 1) % 4;
        send_predicted(way_id[s][w]);
      end
      round_done();
    end
  endtask

  // every way of every set valid
  task automatic fill_ways();
    bit again;
    do begin
      again = 0;
      for (int s = 0; s < 512; s++)
        if (way_valid[s] != 4'hf) begin
          send_predicted(fresh(1'(s >> 8), 8'(s)));
          again = 1;
        end
      drain();
    end while (again);
    cycles(16);
  endtask

  // A hit of one member is left in stage C while held fills install into other groups, with the output
  // held as well. The hit's way lies in the same half of the tree as the next victim of every target set,
  // so a target that the hit wrongly updates changes its victim, which its next two misses show.
  task automatic stall_episode(int member, bit half, int hit_group, int targets [8], int count);
    logic [39:0] evicted [8];
    int s;
    int r0;
    int o0;

    // held fills into another member of each target group
    hold = 1;
    release_mask = 0;
    r0 = fill_requests;
    for (int k = 0; k < count; k++) begin
      s = targets[k] * 16 + (member ^ 8);
      send_predicted(fresh(1'(s >> 8), 8'(s)));
    end
    wait_requests(r0 + count);

    s = hit_group * 16 + member;
    send_predicted(way_id[s][{half, 1'(rnd())}]);
    cycles(12);

    // installs behind xlt_ready low, with nothing behind the hit
    xlt_ready_pct = 0;
    o0 = fill_responses;
    hold = 0;
    while (fill_responses < o0 + count)
      @(posedge clk);
    cycles(12);
    xlt_ready_pct = 100;
    drain();
    cycles(16);

    // a new identifier takes the predicted victim, which then misses
    for (int k = 0; k < count; k++) begin
      s = targets[k] * 16 + member;
      evicted[k] = way_id[s][shadow_victim(s)];
      send_predicted(fresh(1'(s >> 8), 8'(s)));
    end
    drain();
    cycles(16);
    for (int k = 0; k < count; k++)
      send_predicted(evicted[k]);
    drain();
    cycles(16);
  endtask

  // every set as a target, up to seven groups of one member in each episode
  task automatic sweep_stalls();
    int targets [8];
    int count;
    int tally [2];
    bit half;
    int hit_group;
    int start_group;
    logic [31:0] covered;
    logic [31:0] chosen;

    // every valid way looked up, then the empty ones filled
    sweep_ways(4, 1);
    drain();
    fill_ways();

    for (int member = 0; member < 16; member++) begin
      covered = 0;
      while (covered != '1) begin
        tally[0] = 0;
        tally[1] = 0;
        for (int g = 0; g < 32; g++)
          if (!covered[g])
            tally[way_plru[g * 16 + member][0]]++;
        half = tally[1] > tally[0];
        count = 0;
        chosen = 0;
        for (int g = 0; g < 32; g++)
          if (!covered[g] && way_plru[g * 16 + member][0] == half && count < 7) begin
            targets[count] = g;
            count++;
            chosen[g] = 1;
          end
        start_group = urand(0, 31);
        hit_group = -1;
        for (int k = 0; k < 32 && hit_group < 0; k++)
          if (!chosen[(start_group + k) % 32])
            hit_group = (start_group + k) % 32;
        stall_episode(member, half, hit_group, targets, count);
        covered = covered | chosen;
      end
    end
  endtask

  // victims, hit updates, invalidate and parity clears over all 512 sets
  task automatic t_replacement();
    start();
    defaults();
    delay_min = 0;
    delay_max = 2;
    shadow_reset();

    // from the main reset, a sequence in which any single wrong replacement or valid bit shows
    renew_pool();
    order_sets(0);
    sweep_program("EFACBADFBFBCEBAF");
    drain();

    // sets grouped by member, so installs meet lookups of the same member in other groups
    order_sets(1);
    sweep_random(8, 10);
    drain();

    // invalidate clears every set and keeps the replacement bits
    wreg(REG_CTRL, 32'h3);
    shadow_invalidate();
    order_sets(0);
    sweep_ways(4, 0);
    sweep_ways(2, 1);
    drain();

    // one bad way in every set, cleared by the next lookup of the set
    wreg(REG_CTRL, 32'h5);
    cycles(10);
    sweep_random(1, 100, 1);
    drain();
    wreg(REG_CTRL, 32'h1);
    cycles(14);
    order_sets(1);
    sweep_random(1, 0);
    sweep_ways(3, 1);
    drain();

    // a hit held in stage C while other groups install, for every set
    sweep_stalls();
    cycles(30);
    read_all();
  endtask

  // records whose acceptance and output edges a directed test reads back
  task automatic send_marked(logic [39:0] id, output int slot);
    slot = q_tail % QN;
    accept_at[slot] = -1;
    out_at[slot] = -1;
    send(id);
  endtask

  task automatic wait_out(int slot, int limit = 2000);
    int t0;
    t0 = cycle;
    while (out_at[slot] < 0 && cycle - t0 < limit)
      @(posedge clk);
  endtask

  task automatic release_wait(logic [39:0] id);
    int o0;
    o0 = fill_responses;
    release_id(id);
    while (fill_responses == o0)
      @(posedge clk);
    release_mask = 0;
  endtask

  // The responder presents a released response at the next edge, and the source a queued record at the next
  // edge, so with both done a fifth of a cycle after an edge, record k is accepted offsets[k] edges after the
  // response when nothing stalls. Offsets must rise. The edges reached are read back from the ports.
  task automatic release_against(logic [39:0] id, logic [39:0] records [$], int offsets [$], output int slots [$],
                                 output int response);
    int tag;
    int slot;
    int t0;
    bit waiting;
    tag = tag_for(id);
    slots = {};
    response = -1;
    if (tag < 0) begin
      model.fail($sformatf("no fill request seen for identifier %0h", id));
      return;
    end
    response_at[tag] = -1;
    for (int step = 0; step <= 12 || step <= 12 + offsets[offsets.size() - 1]; step++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      if (step == 12)
        release_mask[tag] = 1;
      foreach (records[k])
        if (step == 12 + offsets[k]) begin
          send_marked(records[k], slot);
          slots.push_back(slot);
        end
    end
    t0 = cycle;
    do begin
      @(posedge clk);
      waiting = response_at[tag] < 0;
      foreach (slots[k])
        if (accept_at[slots[k]] < 0)
          waiting = 1;
    end while (waiting && cycle - t0 < 400);
    release_mask[tag] = 0;
    response = response_at[tag];
    if (waiting)
      model.fail($sformatf("no response of identifier %0h or not every record accepted against it", id));
  endtask

  // one set played in either order of a hit and an install: 0 install then hit, 1 hit then install
  logic [39:0] order_way [2][4];
  logic [3:0]  order_valid [2];
  logic [2:0]  order_bits [2];

  function automatic bit order_step(int m, logic [39:0] id);
    int way;
    bit miss;
    logic [1:0] w;
    way = -1;
    for (int k = 0; k < 4; k++)
      if (order_valid[m][k] && order_way[m][k] == id)
        way = k;
    miss = way < 0;
    if (miss) begin
      for (int k = 3; k >= 0; k--)
        if (!order_valid[m][k])
          way = k;
      if (way < 0)
        way = int'({order_bits[m][0], order_bits[m][0] ? order_bits[m][2] : order_bits[m][1]});
      order_way[m][way] = id;
      order_valid[m][way] = 1;
    end
    w = 2'(way);
    order_bits[m][0] = ~w[1];
    if (w[1])
      order_bits[m][2] = ~w[0];
    else
      order_bits[m][1] = ~w[0];
    return miss;
  endfunction

  function automatic string bits_text(logic [6:0] v);
    string text;
    text = "";
    for (int k = 0; k < 7; k++)
      text = {text, v[k] ? "1" : "0"};
    return text;
  endfunction

  // A to D fill ways 0 to 3 of an empty set, which leaves the tree pointing at way 0. E's fill is released
  // against a hit of B (way 1), with hits of other sets of the bank from the response on to hold the install back.
  // Install then hit puts E into way 0 and G into way 2, hit then install puts E into way 2 and G into way 0,
  // so G, H, B and the probes E, D, A and C give one outcome for each order.
  task automatic race_episode(int episode, int offset, int blockers, logic [39:0] others [4], output int order,
                              output int spacing);
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] e;
    logic [39:0] fill [4];
    logic [39:0] tail [7];
    logic [39:0] records [$];
    int offsets [$];
    int slots [$];
    logic [6:0] seen;
    logic [6:0] predicted [2];
    logic bank;
    logic [7:0] set;
    int response;
    int slot;
    int b_slot;
    int e_slot;
    int r0;
    bank = 1'(episode % 2);
    set = 8'(16 + episode / 2);
    for (int k = 0; k < 4; k++)
      fill[k] = fresh(bank, set);
    a = fill[0];
    b = fill[1];
    e = fresh(bank, set);
    tail[0] = fresh(bank, set);
    tail[1] = fresh(bank, set);
    tail[2] = b;
    tail[3] = e;
    tail[4] = fill[3];
    tail[5] = a;
    tail[6] = fill[2];

    for (int k = 0; k < 4; k++) begin
      send(fill[k]);
      drain();
      cycles(14);
    end
    hold = 1;
    release_mask = 0;
    r0 = fill_requests;
    send_marked(e, e_slot);
    wait_requests(r0 + 1);
    cycles(4);
    records = {};
    offsets = {};
    b_slot = -1;
    for (int k = -8; k <= 8; k++) begin
      if (k == offset) begin
        b_slot = records.size();
        records.push_back(b);
        offsets.push_back(k);
      end else if (k >= -1 && records.size() - (b_slot >= 0 ? 1 : 0) < blockers) begin
        records.push_back(others[records.size() - (b_slot >= 0 ? 1 : 0)]);
        offsets.push_back(k);
      end
    end
    release_against(e, records, offsets, slots, response);
    b_slot = slots[b_slot];
    spacing = accept_at[b_slot] - response;
    hold = 0;
    drain();
    cycles(14);
    if (out_miss[b_slot])
      model.fail($sformatf("replacement_race: set %0h, B of way 1 missed %0d edges after E's response", {bank, set},
                           spacing));
    if (!out_miss[e_slot])
      model.fail($sformatf("replacement_race: set %0h, E hit before it was installed", {bank, set}));

    for (int k = 0; k < 7; k++) begin
      send_marked(tail[k], slot);
      drain();
      cycles(14);
      seen[k] = out_miss[slot];
    end

    for (int m = 0; m < 2; m++) begin
      order_valid[m] = 0;
      order_bits[m] = 0;
      for (int k = 0; k < 4; k++)
        void'(order_step(m, fill[k]));
    end
    void'(order_step(0, e));
    void'(order_step(0, b));
    void'(order_step(1, b));
    void'(order_step(1, e));
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 7; k++)
        predicted[m][k] = order_step(m, tail[k]);

    order = -1;
    for (int m = 1; m >= 0; m--)
      if (seen == predicted[m])
        order = m;
    if (order < 0 || seen[2])
      model.fail($sformatf("replacement_race: set %0h, B accepted %0d edges after E's response behind %0d hits of its bank: G H B E D A C missed %s, install then hit gives %s, hit then install %s",
                           {bank, set}, spacing, blockers, bits_text(seen), bits_text(predicted[0]),
                           bits_text(predicted[1])));
  endtask

  task automatic t_replacement_race();
    logic [39:0] others [2][4];
    int order;
    int spacing;
    int count [2];
    int episode;
    string outcome;
    start();
    defaults();
    delay_min = 0;
    delay_max = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int k = 0; k < 4; k++) begin
        others[bank][k] = fresh(1'(bank), 8'(200 + k));
        send(others[bank][k]);
      end
    drain();
    cycles(16);

    count[0] = 0;
    count[1] = 0;
    episode = 0;
    for (int blockers = 0; blockers <= 4; blockers += 2)
      for (int offset = -4; offset <= 8; offset++) begin
        race_episode(episode, offset, blockers, others[episode % 2], order, spacing);
        outcome = "neither order";
        if (order == 0)
          outcome = "install then hit";
        if (order == 1)
          outcome = "hit then install";
        $display("replacement_race episode %0d: B accepted %0d edges after E's response behind %0d hits, %s",
                 episode, spacing, blockers, outcome);
        if (order >= 0)
          count[order]++;
        episode++;
      end
    $display("replacement_race: %0d episodes, %0d install then hit, %0d hit then install", episode, count[0], count[1]);
    if (count[0] == 0 || count[1] == 0)
      model.fail("replacement_race: the sweep did not reach both orders of the hit and the install");
    cycles(30);
    read_all();
  endtask

  // X1 and X2 are installed with bad parity into ways 0 and 1 of an empty set, Y3 and Y4 with good parity into
  // ways 2 and 3, and the fifth miss Z is answered against a lookup of the set, which is Y3 or, stalled, a new
  // identifier W that finds the tracker full and waits in stage M until Z's response frees an entry. Z sent
  // 20 cycles after its response must hit whichever order the clear and the install took.
  task automatic parity_episode(int episode, int offset, bit stalled);
    logic [39:0] x [5];
    logic [39:0] w;
    logic [39:0] records [$];
    int offsets [$];
    int slots [$];
    string reader;
    logic bank;
    logic [7:0] set;
    int first;
    int response;
    int spacing;
    int z_slot;
    int t0;
    int r0;
    bank = 1'(episode % 2);
    set = 8'(64 + episode / 2);
    for (int k = 0; k < 5; k++)
      x[k] = fresh(bank, set);
    w = fresh(bank, set);

    hold = 1;
    release_mask = 0;
    r0 = fill_requests;
    for (int k = 0; k < 5; k++)
      send(x[k]);
    wait_requests(r0 + 5);
    wreg(REG_CTRL, 32'h5);
    cycles(4);
    release_wait(x[0]);
    release_wait(x[1]);
    cycles(12);
    wreg(REG_CTRL, 32'h1);
    cycles(4);
    release_wait(x[2]);
    release_wait(x[3]);
    cycles(16);

    records = {};
    offsets = {offset};
    reader = "Y3";
    if (stalled)
      reader = "W stalled in stage M";
    if (stalled) begin
      r0 = fill_requests;
      for (int k = 0; k < 7; k++)
        send(fresh(~bank, 8'(160 + 8 * (episode % 4) + k)));
      wait_requests(r0 + 7);
      records.push_back(w);
    end else
      records.push_back(x[2]);
    release_against(x[4], records, offsets, slots, response);
    first = slots[0];
    spacing = accept_at[first] - response;

    t0 = cycle;
    while (stalled && tag_for(w) < 0 && cycle - t0 < 100)
      @(posedge clk);
    while (cycle < response + 18)
      @(posedge clk);
    r0 = fill_requests;
    hold = 0;
    send_marked(x[4], z_slot);
    wait_out(z_slot);
    cycles(4);
    if (out_at[z_slot] < 0)
      model.fail($sformatf("parity_clear_race: set %0h, Z sent 20 cycles after its response never left", {bank, set}));
    else if (out_miss[z_slot] || out_parity[z_slot] || fill_requests != r0)
      model.fail($sformatf("parity_clear_race: set %0h, %s accepted %0d edges after Z's response: Z accepted %0d cycles after its response has bit 186 %0d bit 185 %0d and made %0d fill requests",
                           {bank, set}, reader, spacing,
                           accept_at[z_slot] - response, out_miss[z_slot], out_parity[z_slot],
                           fill_requests - r0));
    drain();
    if (out_miss[first] != stalled || !out_parity[first])
      model.fail($sformatf("parity_clear_race: set %0h, the lookup that read the bad ways has bit 186 %0d bit 185 %0d",
                           {bank, set}, out_miss[first], out_parity[first]));
    $display("parity_clear_race episode %0d: %s accepted %0d edges after Z's response, Z then missed %0d", episode,
             reader, spacing, out_miss[z_slot]);
    cycles(16);
  endtask

  task automatic t_parity_clear_race();
    int stall_offsets [4] = '{-10, -6, -4, -3};
    int episode;
    start();
    defaults();
    delay_min = 0;
    delay_max = 0;
    episode = 0;
    for (int offset = -2; offset <= 3; offset++)
      for (int bank = 0; bank < 2; bank++) begin
        parity_episode(episode, offset, 0);
        episode++;
      end
    foreach (stall_offsets[k])
      for (int bank = 0; bank < 2; bank++) begin
        parity_episode(episode, stall_offsets[k], 1);
        episode++;
      end
    cycles(30);
    read_all();
  endtask

  // port activity from the first edge at which a reset input is low to the second edge after it rises
  bit entry_main_on;
  int entry_main_fall;
  int entry_main_rise;
  string entry_main_seen;
  int entry_main_taken;
  int cfg_cycle;
  bit entry_cfg_on;
  int entry_cfg_fall;
  int entry_cfg_rise;
  string entry_cfg_seen;
  int entry_cfg_taken;

  always @(posedge clk) begin : entry_main_watch
    string active;
    if (entry_main_on && cycle > entry_main_fall && cycle <= entry_main_rise + 2) begin
      active = "";
      if (rec_ready)
        active = {active, " rec_ready"};
      if (xlt_valid)
        active = {active, " xlt_valid"};
      if (fill_req_valid)
        active = {active, " fill_req_valid"};
      if (fill_rsp_ready)
        active = {active, " fill_rsp_ready"};
      if (active != "")
        entry_main_seen = {entry_main_seen, $sformatf(" (edge %0d:%s)", cycle - entry_main_fall, active)};
      entry_main_taken += int'(rec_valid && rec_ready) + int'(xlt_valid && xlt_ready)
                          + int'(fill_req_valid && fill_req_ready) + int'(fill_rsp_valid && fill_rsp_ready);
    end
  end

  always @(posedge cfg_clk) begin : entry_cfg_watch
    string active;
    cfg_cycle++;
    if (entry_cfg_on && cfg_cycle > entry_cfg_fall && cfg_cycle <= entry_cfg_rise + 2) begin
      active = "";
      if (axi_awready)
        active = {active, " axi_awready"};
      if (axi_wready)
        active = {active, " axi_wready"};
      if (axi_arready)
        active = {active, " axi_arready"};
      if (axi_bvalid)
        active = {active, " axi_bvalid"};
      if (axi_rvalid)
        active = {active, " axi_rvalid"};
      if (active != "")
        entry_cfg_seen = {entry_cfg_seen, $sformatf(" (edge %0d:%s)", cfg_cycle - entry_cfg_fall, active)};
      entry_cfg_taken += int'(axi_awvalid && axi_awready) + int'(axi_wvalid && axi_wready)
                         + int'(axi_arvalid && axi_arready) + int'(axi_bvalid && axi_bready)
                         + int'(axi_rvalid && axi_rready);
    end
  end

  // each reset input falls a fraction of its clock's cycle after an edge; edges are counted from that edge
  real entry_phase [4] = '{0.02, 0.25, 0.5, 0.9};
  string entry_phase_name [4] = '{"right after the edge", "early in the cycle", "in the middle of the cycle",
                                  "late in the cycle"};

  task automatic t_reset_entry();
    string access;
    logic [1:0] resp;
    logic [31:0] d;
    bit ok;
    bit offered;
    int outstanding;
    start();
    defaults();
    make_pool(64, 1, 3, 5);
    warm_pool();

    // rst_n alone, with records offered in every cycle, fills outstanding and xlt_ready mostly high
    for (int p = 0; p < 4; p++) begin
      xlt_ready_pct = 85;
      req_ready_pct = 80;
      delay_min = 5;
      delay_max = 40;
      for (int i = 0; i < 200; i++)
        send(chance(25) ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
      cycles(60 + 7 * p);
      entry_main_seen = "";
      entry_main_taken = 0;
      @(posedge clk);
      #(period_ns * entry_phase[p]);
      outstanding = $countones(pend_mask);
      offered = rec_valid;
      rst_n = 0;
      entry_main_fall = cycle;
      entry_main_rise = NEVER;
      entry_main_on = 1;
      repeat (8) @(posedge clk);
      #(period_ns * entry_phase[p]);
      rst_n = 1;
      entry_main_rise = cycle;
      cycles(3);
      entry_main_on = 0;
      $display("reset_entry: rst_n falling %s, %0d fills outstanding, ports active%s", entry_phase_name[p],
               outstanding, entry_main_seen == "" ? " at no edge" : entry_main_seen);
      if (outstanding == 0 || !offered)
        model.fail($sformatf("reset_entry: rst_n falling %s: %0d fills outstanding and rec_valid %0d at the fall",
                             entry_phase_name[p], outstanding, offered));
      if (entry_main_seen != "" || entry_main_taken != 0)
        model.fail($sformatf("reset_entry: rst_n falling %s: ports active at edges counted from the fall%s, %0d transfers taken",
                             entry_phase_name[p], entry_main_seen, entry_main_taken));
      repeat (40) begin
        if (rec_ready)
          break;
        @(posedge clk);
      end
      if (!rec_ready)
        model.fail("reset_entry: rec_ready did not return after a main reset");
      drain();
      cycles(20);
    end

    // cfg_rst_n alone, with the response of a write held by axi_bready low or of a read by axi_rready low
    defaults();
    for (int p = 0; p < 4; p++)
      for (int kind = 0; kind < 2; kind++) begin
        for (int i = 0; i < 60; i++)
          send(pool_pick());
        ok = 0;
        access = "read";
        if (kind == 0)
          access = "write";
        forks_open++;
        fork
          begin
            if (kind == 0) begin
              axi.bready_pct = 0;
              axi.write(REG_DESC_DATA_LO, rnd(), 4'hf, 0, 0, resp, ok);
            end else begin
              axi.rready_hold = 1;
              axi.read(REG_BASE_LO, d, resp, ok);
            end
            forks_open--;
          end
        join_none
        offered = 0;
        repeat (40) begin
          @(posedge cfg_clk);
          if (kind == 0 ? axi_bvalid : axi_rvalid) begin
            offered = 1;
            break;
          end
        end
        repeat (p % 2) @(posedge cfg_clk);
        entry_cfg_seen = "";
        entry_cfg_taken = 0;
        @(posedge cfg_clk);
        #(2.0 * period_ns * entry_phase[p]);
        cfg_rst_n = 0;
        entry_cfg_fall = cfg_cycle;
        entry_cfg_rise = NEVER;
        entry_cfg_on = 1;
        repeat (4) @(posedge cfg_clk);
        #(2.0 * period_ns * entry_phase[p]);
        cfg_rst_n = 1;
        entry_cfg_rise = cfg_cycle;
        repeat (3) @(posedge cfg_clk);
        entry_cfg_on = 0;
        axi.bready_pct = 100;
        axi.rready_hold = 0;
        join_all();
        $display("reset_entry: cfg_rst_n falling %s with a %s response held, ports active%s", entry_phase_name[p],
                 access, entry_cfg_seen == "" ? " at no edge" : entry_cfg_seen);
        if (!offered)
          model.fail($sformatf("reset_entry: cfg_rst_n falling %s: the %s response was never offered",
                               entry_phase_name[p], access));
        if (ok)
          model.fail($sformatf("reset_entry: cfg_rst_n falling %s: the held %s response was taken", entry_phase_name[p],
                               access));
        if (entry_cfg_seen != "" || entry_cfg_taken != 0)
          model.fail($sformatf("reset_entry: cfg_rst_n falling %s with a %s response held: ports active at cfg_clk edges counted from the fall%s, %0d transfers taken",
                               entry_phase_name[p], access, entry_cfg_seen, entry_cfg_taken));
        set_base(base_now);
        wreg(REG_CTRL, 32'h1);
        drain();
      end
    cycles(30);
    read_all();
  endtask

  // everything at random
  task automatic t_random();
    int action;
    logic [31:0] d;
    start();
    defaults();
    make_pool(160, 2, 3, 0);
    warm_pool();
    desc_writer_on = 1;
    forks_open++;
    fork
      begin
        desc_writer(100, 600);
        forks_open--;
      end
    join_none
    for (int episode = 0; episode < 40; episode++) begin
      rec_gap_pct = urand(0, 40);
      xlt_ready_pct = urand(30, 100);
      req_ready_pct = urand(30, 100);
      delay_min = urand(0, 10);
      delay_max = delay_min + urand(0, 80);
      error_pct = chance(30) ? urand(1, 20) : 0;
      for (int i = 0; i < 250; i++)
        send(chance(10) ? fresh(1'(rnd()), 8'(rnd())) : pool_pick());
      cycles(urand(20, 200));
      action = urand(0, 9);
      if (model.debug)
        $display("episode %0d action %0d at %0d", episode, action, cycle);
      case (action)
        0: reset_pulse(1, 0, 0.1 * urand(1, 9));
        1: begin
          desc_writer_on = 0;
          join_all();
          reset_pulse(0, 1, 0.1 * urand(1, 9));
          cycles(4);
          set_base(base_now);
          wreg(REG_CTRL, 32'h1);
          desc_writer_on = 1;
          forks_open++;
          fork
            begin
              desc_writer(100, 600);
              forks_open--;
            end
          join_none
        end
        2: wreg(REG_CTRL, 32'h3);
        3: set_base(random_base());
        4: unexpected_wanted += urand(1, 3);
        5: begin
          make_pool(48, 6, 1, urand(0, 255));
          warm_pool();
        end
        default: ;
      endcase
      if (episode % 8 == 7) begin
        drain();
        cycles(30);
        read_all();
      end
    end
    drain();
    desc_writer_on = 0;
    join_all();
    cycles(30);
    read_all();
  endtask

  initial begin : run
    string names [$];
    int from;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    rng = 32'h1234_5678 ^ 32'(seed * 2654435761);
    for (int k = 0; k < 8; k++)
      void'(rnd());
    fill.reseed(seed);
    axi.reseed(seed);
    max_cycles = 400000;
    rst_n = 1;
    cfg_rst_n = 1;
    chaos = 1;
    booting = 0;
    // the bench's own state starts defined, whatever start state the simulator gives the block
    for (int k = 0; k < QN; k++) begin
      expect_kind[k] = 0;
      expect_word_on[k] = 0;
      accept_at[k] = 0;
      out_at[k] = 0;
    end
    rec_valid = 0;
    rec_data = 0;
    xlt_ready = 0;
    node_in = 0;
    node_h1 = 0;
    node_h2 = 0;
    node_checked = 0;
    q_head = 0;
    q_tail = 0;
    ray_next = 0;
    rec_accepted = 0;
    out_count = 0;
    out_first = 0;
    out_last = 0;
    marker_ray = -1;
    marker_cycle = -1;
    out_last_data = 0;
    tag_count = 0;
    pool_n = 0;
    base_now = 0;
    desc_writer_on = 0;
    desc_writes = 0;
    forks_open = 0;
    axi_busy = 0;
    measuring = 0;
    gap_log = $test$plusargs("gap_log");
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -2;
    if (!$value$plusargs("watch_set=%d", watch_set))
      watch_set = -1;
    unexpected_wanted = 0;
    started = 0;
    defaults();
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    // a comma-separated list runs its tests one after another
    from = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[k]) begin
      if (names.size() > 1)
        $display("test %s at cycle %0d", names[k], cycle);
      // every test is forked into a process of its own, because Verilator compiles one process into one
      // coroutine and a single coroutine holding every test takes the C++ compiler many minutes
      case (names[k])
        "workload": fork t_workload(); join
        "misses": fork t_misses(); join
        "tracker": fork t_tracker(); join
        "stall_install": fork t_stall_install(); join
        "install": fork t_install(); join
        "errors": fork t_errors(); join
        "backpressure": fork t_backpressure(); join
        "config": fork t_config(); join
        "main_reset": fork t_main_reset(); join
        "cfg_reset": fork t_cfg_reset(); join
        "both_reset": fork t_both_reset(); join
        "random": fork t_random(); join
        "replacement": fork t_replacement(); join
        "replacement_race": fork t_replacement_race(); join
        "parity_clear_race": fork t_parity_clear_race(); join
        "reset_entry": fork t_reset_entry(); join
        default: model.fail($sformatf("unknown test %s", names[k]));
      endcase
    end
    if (model.pend_n != 0 || queued() != 0)
      model.fail($sformatf("%0d records still in the block at the end", model.pend_n));
    finish_run();
  end

endmodule
