`timescale 1ns/1ps

module slc_ref_model
  import slc_bench_pkg::*;
(
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  int           cycle,

  input  logic         rec_valid,
  input  logic         rec_ready,
  input  logic [127:0] rec_data,

  input  logic         xlt_valid,
  input  logic         xlt_ready,
  input  logic [191:0] xlt_data,

  input  logic         fill_req_valid,
  input  logic         fill_req_ready,
  input  logic [2:0]   fill_req_tag,
  input  logic [47:4]  fill_req_addr,

  input  logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  input  logic [2:0]   fill_rsp_tag,
  input  logic         fill_rsp_error,
  input  logic [127:0] fill_rsp_data,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [31:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rvalid,
  input  logic         axi_rready
);

  localparam int NREC = 4096;
  localparam int NID = 16384;
  localparam int NFILL = 16384;
  localparam int NVER = 8;
  localparam int NDVER = 8;
  localparam int NHIST = 4096;

  int errors;
  int checks;
  bit debug;

  // at most three messages of each kind, so one fault does not hide the others
  string fail_kind [64];
  int fail_seen [64];
  int fail_kinds;

  task automatic fail_summary();
    for (int k = 0; k < fail_kinds; k++)
      $display("  %0d x %s", fail_seen[k], fail_kind[k]);
  endtask

  task automatic fail(string what);
    string kind;
    int k;
    errors++;
    kind = what;
    for (int i = 0; i + 1 < what.len(); i++)
      if (what[i] == ":" && what[i + 1] == " ") begin
        kind = what.substr(i + 2, what.len() - 1);
        break;
      end
    begin
      string bare;
      bare = "";
      for (int i = 0; i < kind.len() && bare.len() < 40; i++)
        if (kind[i] < "0" || kind[i] > "9")
          bare = {bare, kind.substr(i, i)};
      kind = bare;
    end
    for (k = 0; k < fail_kinds; k++)
      if (fail_kind[k] == kind)
        break;
    if (k == fail_kinds && fail_kinds < 64) begin
      fail_kind[k] = kind;
      fail_seen[k] = 0;
      fail_kinds++;
    end
    if (k < 64) begin
      fail_seen[k]++;
      if (fail_seen[k] <= 3)
        $display("BENCH FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // arming and resets
  bit main_armed;
  bit cfg_armed;
  int main_fall;
  int main_rise;
  bit main_flush_due;
  int cfg_fall;
  int cfg_rise;
  bit cfg_flush_due;
  int gen;
  int last_main_flush;

  // records
  bit          r_valid [NREC];
  logic [39:0] r_id [NREC];
  logic [23:0] r_ray [NREC];
  logic [63:0] r_payload [NREC];
  int          r_tacc [NREC];
  int          r_gen [NREC];
  int          r_seq [NREC];
  int          r_idx [NREC];
  int pend_list [256];
  int pend_n;

  int set_acc [512];
  int set_out [512];
  int set_cnt [512];
  int set_cnt_gen [512];
  bit set_evict [512];
  int set_cor_fill [512];
  int set_cor_disc [512];
  int set_cor_gen [512];

  // identifiers seen
  logic [39:0] id_key [NID];
  bit          id_used [NID];
  int          id_last_fill [NID];
  int          id_served [NID];
  int          id_served_gen [NID];
  int          id_cnt_gen [NID];
  int id_n;

  // fills
  logic [39:0]  f_id [NFILL];
  logic [47:4]  f_addr [NFILL];
  int           f_gen [NFILL];
  int           f_tpres [NFILL];
  int           f_ths [NFILL];
  int           f_trsp [NFILL];
  bit           f_err [NFILL];
  logic [127:0] f_data [NFILL];
  int           f_corrupt [NFILL];
  int           f_prev [NFILL];
  int           f_serial [NFILL];
  int fill_n;
  int tag_fill [8];
  int tag_done [8];
  int ser_fill [NFILL];
  bit req_pending;
  logic [2:0] req_tag_q;
  logic [47:4] req_addr_q;
  bit stall_hist [NHIST];
  bit stall_ever;

  // main-domain copies, versioned: 0 enable, 1 parity_inject, 2 table base
  logic [47:0] v_val [3][NVER];
  int v_h [3][NVER];
  int v_b [3][NVER];
  int v_n [3];

  // descriptor table, versioned
  logic [63:0] d_val [1024][NDVER];
  int d_h [1024][NDVER];
  int d_b [1024][NDVER];
  int d_n [1024];

  // configuration registers as software sees them
  bit          c_enable;
  bit          c_parity;
  logic [31:4] c_base_lo;
  logic [15:0] c_base_hi;
  logic [47:4] c_base_committed;
  logic [9:0]  c_dindex;
  logic [31:0] c_dlo;
  logic [31:0] c_dhi;

  // AXI monitor
  bit          aw_got;
  logic [11:0] aw_addr_q;
  int          aw_t;
  bit          w_got;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  int          w_t;
  bit          wr_taken;
  int          wr_h;
  int          wr_kind;
  int          wr_ver [3];
  int          wr_dver;
  int          wr_didx;
  bit          wr_inval;
  bit          wr_main_reset;
  bit          wr_fill_seen;
  bit          b_seen;
  int          b_first;
  logic [1:0]  b_resp_q;
  bit          ar_got;
  logic [11:0] ar_addr_q;
  int          ar_t;
  bit          r_seen;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;

  // invalidate
  bit inval_wait;
  int inval_gen;
  int inval_b;

  // expected counters
  int cnt_hit;
  int cnt_miss;
  int cnt_fill;
  int cnt_ferr;
  int cnt_drop;
  int last_activity;
  int axi_activity;

  // output presentation
  bit xlt_hold;
  logic [191:0] xlt_q;
  int xlt_tpres;

  // figures and probes for the bench
  int outputs;
  int hits_out;
  int misses_out;
  int last_latency;
  int last_out_cycle;
  int accepted;
  int last_read_data;
  int commit_wait_max;

  function automatic int idx_of(logic [39:0] id);
    int h;
    h = int'(mix32(id[31:0] ^ {24'd0, id[39:32]}) % NID);
    while (id_used[h] && id_key[h] != id)
      h = (h + 1) % NID;
    if (!id_used[h]) begin
      id_used[h] = 1;
      id_key[h] = id;
      id_last_fill[h] = -1;
      id_served[h] = -1;
      id_served_gen[h] = -1;
      id_cnt_gen[h] = -1;
      id_n++;
    end
    return h;
  endfunction

  // versions of the main-domain copies
  function automatic void ver_push(int q, logic [47:0] v, int h, int b);
    int k;
    k = v_n[q] % NVER;
    v_val[q][k] = v;
    v_h[q][k] = h;
    v_b[q][k] = b;
    v_n[q]++;
  endfunction

  function automatic bit ver_ok(int q, int j, int t);
    if (t < v_h[q][j % NVER])
      return 0;
    for (int k = j + 1; k < v_n[q]; k++)
      if (t > v_b[q][k % NVER])
        return 0;
    return 1;
  endfunction

  function automatic int ver_first(int q);
    return (v_n[q] > NVER) ? v_n[q] - NVER : 0;
  endfunction

  // 0 or 1 when every allowed version agrees, 2 otherwise
  function automatic int ver_bit(int q, int t);
    bit any0;
    bit any1;
    any0 = 0;
    any1 = 0;
    for (int j = ver_first(q); j < v_n[q]; j++)
      if (ver_ok(q, j, t)) begin
        if (v_val[q][j % NVER][0])
          any1 = 1;
        else
          any0 = 1;
      end
    if (any1 && !any0)
      return 1;
    if (any0 && !any1)
      return 0;
    return 2;
  endfunction

  function automatic bit base_ok(logic [47:4] base, int t);
    bit found;
    found = 0;
    for (int j = ver_first(2); j < v_n[2]; j++)
      if (ver_ok(2, j, t)) begin
        found = 1;
        if (v_val[2][j % NVER][47:4] == base)
          return 1;
      end
    return !found;
  endfunction

  function automatic void desc_push(int k, logic [63:0] v, int h, int b);
    int s;
    s = d_n[k] % NDVER;
    d_val[k][s] = v;
    d_h[k][s] = h;
    d_b[k][s] = b;
    d_n[k]++;
  endfunction

  function automatic int desc_check(int k, logic [63:0] v, int tacc, int tpres);
    int first;
    bit any;
    bit excluded;
    if (d_n[k] == 0)
      return 2;
    first = (d_n[k] > NDVER) ? d_n[k] - NDVER : 0;
    any = 0;
    for (int j = first; j < d_n[k]; j++) begin
      excluded = (tpres < d_h[k][j % NDVER]);
      for (int m = j + 1; m < d_n[k]; m++)
        if (tacc > d_b[k][m % NDVER])
          excluded = 1;
      if (!excluded) begin
        any = 1;
        if (d_val[k][j % NDVER] == v)
          return 0;
      end
    end
    return any ? 1 : 0;
  endfunction

  function automatic logic [31:0] lane_of(logic [127:0] data, logic [1:0] k);
    return data[32 * k +: 32];
  endfunction

  function automatic bit stall_near(int t);
    for (int k = t; k <= t + 3; k++)
      if (k <= cycle && k > cycle - NHIST && stall_hist[((k % NHIST) + NHIST) % NHIST])
        return 1;
    return 0;
  endfunction

  function automatic int fills_in_flight();
    int n;
    n = 0;
    for (int k = 0; k < 8; k++)
      if (tag_fill[k] >= 0)
        n++;
    return n;
  endfunction

  function automatic bit may_allocate(int slot);
    int lf;
    lf = id_last_fill[r_idx[slot]];
    if (lf < 0 || f_gen[lf] != r_gen[slot])
      return 1;
    if (f_trsp[lf] < 0)
      return 0;
    return f_err[lf] || f_corrupt[lf] != 0 || may_evict(int'(id_index(r_id[slot])), r_gen[slot]);
  endfunction

  // more than four identifiers since the last clear, or a clear since the record
  function automatic bit may_evict(int s, int g);
    return set_cnt_gen[s] != g || set_evict[s];
  endfunction

  function automatic bit quiet_since(int t);
    return pend_n == 0 && fills_in_flight() == 0 && last_activity < t && !req_pending;
  endfunction

  // main reset takes effect
  task automatic main_flush();
    for (int k = 0; k < pend_n; k++)
      r_valid[pend_list[k]] = 0;
    pend_n = 0;
    for (int s = 0; s < 512; s++)
      set_out[s] = set_acc[s];
    for (int k = 0; k < 8; k++) begin
      tag_fill[k] = -1;
      tag_done[k] = LONG_AGO;
    end
    req_pending = 0;
    xlt_hold = 0;
    inval_wait = 0;
    gen++;
    cnt_hit = 0;
    cnt_miss = 0;
    cnt_fill = 0;
    cnt_ferr = 0;
    cnt_drop = 0;
    stall_ever = 0;
    last_main_flush = cycle;
    last_activity = cycle;
    if (wr_taken)
      wr_main_reset = 1;
    if (!main_armed) begin
      main_armed = 1;
      for (int q = 0; q < 3; q++)
        ver_push(q, 0, LONG_AGO, LONG_AGO);
    end
  endtask

  // main reset ends: copies reload from the committed values
  task automatic main_reload();
    bit ctrl_pending;
    bit base_pending;
    ctrl_pending = wr_taken && wr_kind == 0 && wr_ver[0] >= 0;
    base_pending = wr_taken && wr_kind == 3 && wr_ver[2] >= 0;
    if (!ctrl_pending) begin
      ver_push(0, {47'd0, c_enable}, main_rise, main_rise);
      ver_push(1, {47'd0, c_parity}, main_rise, main_rise);
    end
    if (!base_pending)
      ver_push(2, {c_base_committed, 4'd0}, main_rise, main_rise);
  endtask

  task automatic cfg_flush();
    if (wr_taken) begin
      for (int q = 0; q < 3; q++)
        if (wr_ver[q] >= 0)
          v_b[q][wr_ver[q] % NVER] = b_seen ? b_first : NEVER;
      if (wr_dver >= 0)
        d_b[wr_didx][wr_dver % NDVER] = b_seen ? b_first : NEVER;
    end
    aw_got = 0;
    w_got = 0;
    wr_taken = 0;
    b_seen = 0;
    ar_got = 0;
    r_seen = 0;
    c_enable = 0;
    c_parity = 0;
    c_base_lo = 0;
    c_base_hi = 0;
    c_base_committed = 0;
    c_dindex = 0;
    c_dlo = 0;
    c_dhi = 0;
    cfg_armed = 1;
  endtask

  // record accepted
  task automatic on_accept();
    int slot;
    int ix;
    int s;
    slot = int'(rec_data[51:40]);
    if (r_valid[slot]) begin
      fail($sformatf("bench: ray slot %0d still in use", slot));
      return;
    end
    ix = idx_of(rec_data[39:0]);
    s = int'(id_index(rec_data[39:0]));
    r_valid[slot] = 1;
    r_id[slot] = rec_data[39:0];
    r_ray[slot] = rec_data[63:40];
    r_payload[slot] = rec_data[127:64];
    r_tacc[slot] = cycle;
    r_gen[slot] = gen;
    r_seq[slot] = set_acc[s];
    r_idx[slot] = ix;
    set_acc[s]++;
    if (pend_n < 256) begin
      pend_list[pend_n] = slot;
      pend_n++;
    end else
      fail("bench: more than 256 records in flight");
    if (set_cnt_gen[s] != gen) begin
      set_cnt_gen[s] = gen;
      set_cnt[s] = 0;
      set_evict[s] = 0;
    end
    if (id_cnt_gen[ix] != gen) begin
      id_cnt_gen[ix] = gen;
      set_cnt[s]++;
      if (set_cnt[s] > 4)
        set_evict[s] = 1;
    end
    if (ver_bit(0, cycle) == 0)
      fail($sformatf("record %0h accepted while enable is 0", rec_data[63:40]));
    if (inval_wait || cycle == inval_b)
      fail($sformatf("record %0h accepted while an invalidate waits for its fills", rec_data[63:40]));
    accepted++;
    last_activity = cycle;
  endtask

  // fill request first presented: find the miss that made it
  task automatic on_request();
    int f;
    int best;
    int slot;
    int ix;
    int lf;
    bit ok;
    logic [39:0] id;
    f = fill_n % NFILL;
    fill_n++;
    best = -1;
    for (int k = 0; k < pend_n; k++) begin
      slot = pend_list[k];
      id = r_id[slot];
      ix = r_idx[slot];
      if (r_gen[slot] != gen && !(inval_gen == gen && r_gen[slot] == gen - 1))
        continue;
      ok = 0;
      for (int j = ver_first(2); j < v_n[2]; j++)
        if (ver_ok(2, j, r_tacc[slot]) && v_val[2][j % NVER][47:4] + id[39:2] == fill_req_addr)
          ok = 1;
      if (!ok)
        continue;
      lf = id_last_fill[ix];
      if (lf >= 0 && f_gen[lf] == r_gen[slot]) begin
        if (f_trsp[lf] < 0)
          continue;
        if (!f_err[lf] && f_corrupt[lf] == 0 && !may_evict(int'(id_index(id)), r_gen[slot]))
          continue;
        if (f_err[lf] && r_tacc[slot] <= f_trsp[lf] && !stall_near(r_tacc[slot]))
          continue;
      end
      // after an invalidate, a miss of the new state is likelier than a late one of the old
      if (best < 0 || r_gen[slot] > r_gen[best] || (r_gen[slot] == r_gen[best] && r_tacc[slot] < r_tacc[best]))
        best = slot;
    end
    f_addr[f] = fill_req_addr;
    f_tpres[f] = cycle - 1;
    f_ths[f] = -1;
    f_trsp[f] = -1;
    f_err[f] = 0;
    f_data[f] = 0;
    f_corrupt[f] = 0;
    f_serial[f] = -1;
    if (best < 0) begin
      fail($sformatf("fill request tag %0d address %0h answers no miss that may request it (a second fill of an identifier, or a wrong base)",
                     fill_req_tag, fill_req_addr));
      f_id[f] = 0;
      f_gen[f] = -1;
      f_prev[f] = -1;
    end else begin
      ix = r_idx[best];
      f_id[f] = r_id[best];
      f_gen[f] = r_gen[best];
      f_prev[f] = id_last_fill[ix];
      id_last_fill[ix] = f;
    end
    if (tag_fill[fill_req_tag] >= 0)
      fail($sformatf("fill request reuses tag %0d while it is outstanding", fill_req_tag));
    if (wr_taken && wr_kind == 3)
      wr_fill_seen = 1;
    tag_fill[fill_req_tag] = f;
    last_activity = cycle;
    if (debug)
      $display("request cyc %0d tag %0d address %0h for %0h", cycle, fill_req_tag, fill_req_addr, f_id[f]);
  endtask

  task automatic on_response();
    int f;
    int serial;
    int s;
    int p0;
    int p1;
    f = tag_fill[fill_rsp_tag];
    last_activity = cycle;
    if (debug)
      $display("response cyc %0d tag %0d error %0d serial %0d fill %0d%s", cycle, fill_rsp_tag, fill_rsp_error,
               fill_rsp_data[21:2], f, (f < 0 || f_ths[f] < 0 || f_ths[f] == cycle) ? " dropped" : "");
    if (f < 0 || f_ths[f] < 0 || f_ths[f] == cycle) begin
      cnt_drop++;
      return;
    end
    f_trsp[f] = cycle;
    f_err[f] = fill_rsp_error;
    f_data[f] = fill_rsp_data;
    tag_fill[fill_rsp_tag] = -1;
    tag_done[fill_rsp_tag] = cycle;
    if (fill_rsp_error) begin
      cnt_ferr++;
      return;
    end
    serial = int'(fill_rsp_data[21:2]);
    f_serial[f] = serial;
    ser_fill[serial % NFILL] = f;
    p0 = ver_bit(1, cycle);
    p1 = ver_bit(1, cycle + 8);
    if (p0 == 1 && p1 == 1)
      f_corrupt[f] = 1;
    else if (p0 != 0 || p1 != 0)
      f_corrupt[f] = 2;
    if (f_corrupt[f] != 0 && f_gen[f] >= 0) begin
      s = int'(id_index(f_id[f]));
      set_cor_fill[s] = f;
      set_cor_disc[s] = -1;
      set_cor_gen[s] = f_gen[f];
    end
  endtask

  // translated record leaves
  task automatic on_output(logic [191:0] d, int tpres);
    int slot;
    int ix;
    int g;
    int t;
    int s;
    int sf;
    int serial;
    int f;
    int h;
    int cf;
    int dk;
    int dc;
    bit ns;
    bit hit;
    logic [39:0] id;
    logic [23:0] ray;
    string tagline;

    ray = d[23:0];
    slot = int'(ray[11:0]);
    outputs++;
    last_activity = cycle;
    last_out_cycle = cycle;
    if (!r_valid[slot] || r_ray[slot] != ray) begin
      fail($sformatf("output with ray %0h that no pending record carries", ray));
      return;
    end
    checks++;
    id = r_id[slot];
    ix = r_idx[slot];
    g = r_gen[slot];
    t = r_tacc[slot];
    s = int'(id_index(id));
    ns = !stall_near(t);
    hit = !d[186];
    tagline = $sformatf("ray %0h id %0h accepted %0d", ray, id, t);
    last_latency = tpres - t;

    r_valid[slot] = 0;
    for (int k = 0; k < pend_n; k++)
      if (pend_list[k] == slot) begin
        pend_list[k] = pend_list[pend_n - 1];
        pend_n--;
        break;
      end

    if (d[87:24] != r_payload[slot])
      fail($sformatf("%s: payload %0h, expected %0h", tagline, d[87:24], r_payload[slot]));
    if (d[191:187] != id[13:9])
      fail($sformatf("%s: grouping bits %0h, expected %0h", tagline, d[191:187], id[13:9]));
    if (r_seq[slot] != set_out[s])
      fail($sformatf("%s: left out of order in set %0h (position %0d, next due %0d)", tagline, s, r_seq[slot], set_out[s]));
    set_out[s] = r_seq[slot] + 1;
    if (hit)
      begin cnt_hit++; hits_out++; end
    else
      begin cnt_miss++; misses_out++; end

    // which fill the record carries
    sf = -1;
    if (d[184]) begin
      if (d[183:88] != 0)
        fail($sformatf("%s: fill error with nonzero bits 183:88", tagline));
      if (!d[186])
        fail($sformatf("%s: fill error without the served-by-a-fill bit", tagline));
      f = id_last_fill[ix];
      while (f >= 0 && f_gen[f] >= g) begin
        if (f_gen[f] == g && f_err[f] && f_trsp[f] >= 0 && t <= f_trsp[f] + 11)
          sf = f;
        f = f_prev[f];
      end
      if (sf < 0) begin
        fail($sformatf("%s: fill error with no error response of its identifier in reach", tagline));
        return;
      end
    end else begin
      serial = int'(d[109:90]);
      f = ser_fill[serial % NFILL];
      if (f < 0 || f_serial[f] != serial || f_trsp[f] < 0) begin
        fail($sformatf("%s: entry word %0h comes from no accepted fill response", tagline, d[119:88]));
        return;
      end
      if (f_id[f][39:2] != id[39:2] || d[89:88] != id[1:0]) begin
        fail($sformatf("%s: entry word %0h belongs to identifier %0h", tagline, d[119:88], {f_id[f][39:2], d[89:88]}));
        return;
      end
      if (f_id[f] != id || f_gen[f] != g) begin
        fail($sformatf("%s: entry word %0h from a fill of an earlier cache state (fill of %0h, state %0d, record state %0d)",
                       tagline, d[119:88], f_id[f], f_gen[f], g));
        return;
      end
      if (d[119:88] != lane_of(f_data[f], id[1:0]))
        fail($sformatf("%s: entry word %0h, fill gave %0h", tagline, d[119:88], lane_of(f_data[f], id[1:0])));
      sf = f;
    end

    // order of fills within an identifier
    if (id_served_gen[ix] == g && id_served[ix] >= 0 && f_tpres[sf] < f_tpres[id_served[ix]])
      fail($sformatf("%s: carries an older fill than an earlier record of its identifier", tagline));
    id_served[ix] = sf;
    id_served_gen[ix] = g;
    f = id_last_fill[ix];
    while (f >= 0 && f != sf && f_gen[f] >= g) begin
      if (f_gen[f] == g && f_tpres[f] < t && f_tpres[f] > f_tpres[sf] && !(f_trsp[sf] >= 0 && t <= f_trsp[sf] + 11))
        fail($sformatf("%s: accepted after a newer fill of its identifier was requested (cycle %0d) but carries an older one",
                       tagline, f_tpres[f]));
      f = f_prev[f];
    end
    f = f_prev[sf];
    if (ns && f >= 0 && f_gen[f] == g && f_tpres[f] <= t && (f_trsp[f] < 0 || t <= f_trsp[f] - 4))
      fail($sformatf("%s: accepted while fill %0d of its identifier was outstanding but did not merge into it", tagline, f));

    if (hit) begin
      if (f_corrupt[sf] == 1)
        fail($sformatf("%s: hit on a way that was written with bad parity", tagline));
      if (tpres <= f_trsp[sf])
        fail($sformatf("%s: hit presented before its fill response (cycle %0d)", tagline, f_trsp[sf]));
      if (ns && t <= f_trsp[sf] - 4)
        fail($sformatf("%s: reported as a hit although it was looked up before its fill arrived (response %0d)",
                       tagline, f_trsp[sf]));
    end else if (t > f_trsp[sf] + 11 && f_trsp[sf] >= 0) begin
      fail($sformatf("%s: served by a fill whose response was accepted at %0d, 12 or more cycles earlier",
                     tagline, f_trsp[sf]));
    end

    // must hit: installed 12 or more cycles before acceptance
    h = -1;
    f = id_last_fill[ix];
    while (f >= 0 && f_gen[f] >= g) begin
      if (f_gen[f] == g && h < 0 && f_trsp[f] >= 0 && f_trsp[f] + 12 <= t)
        h = f;
      f = f_prev[f];
    end
    if (h >= 0 && !f_err[h] && f_corrupt[h] == 0 && !may_evict(s, g)) begin
      if (!hit || sf != h)
        fail($sformatf("%s: installed at %0d, so it must hit with that word (bit 186 %0d, carries fill %0d of %0d answered at %0d, set count %0d state %0d of %0d)",
                       tagline, f_trsp[h], d[186], sf, h, f_trsp[sf], set_cnt[s], set_cnt_gen[s], g));
    end

    // tag parity
    cf = (set_cor_gen[s] == g) ? set_cor_fill[s] : -1;
    if (d[185]) begin
      if (cf < 0 || tpres <= f_trsp[cf])
        fail($sformatf("%s: tag parity error reported with no bad way in its set", tagline));
      else if (set_cor_disc[s] >= 0 && t > set_cor_disc[s] + 3)
        fail($sformatf("%s: tag parity error reported after the bad way was cleared at %0d", tagline, set_cor_disc[s]));
      else if (set_cor_disc[s] < 0)
        set_cor_disc[s] = t;
    end else if (cf >= 0 && f_corrupt[cf] == 1 && set_cor_disc[s] < 0 && t >= f_trsp[cf] + 12 && ns
                 && !may_evict(s, g)) begin
      fail($sformatf("%s: read a way with bad parity and did not report it", tagline));
    end

    // descriptor
    if (!d[184]) begin
      dk = int'(d[119:110]);
      dc = desc_check(dk, d[183:120], t, tpres);
      if (dc == 2)
        fail($sformatf("%s: descriptor index %0d was never loaded", tagline, dk));
      else if (dc == 1)
        fail($sformatf("%s: descriptor %0h at index %0d is neither the old nor the new value its timing allows (presented %0d)",
                       tagline, d[183:120], dk, tpres));
    end
  endtask

  // register reads
  function automatic bit in_main_reset_window(int from, int to);
    if (!rst_n)
      return 1;
    return main_fall <= to && main_rise + 4 >= from;
  endfunction

  task automatic check_read(logic [11:0] addr, logic [31:0] data, logic [1:0] resp);
    int word;
    int vb;
    bit quiet;
    word = int'(addr[11:2]);
    last_read_data = int'(data);
    if (word > 13) begin
      if (resp != 2'b10 || data != 0)
        fail($sformatf("read of unmapped %03h answered %0d data %0h, expected SLVERR and 0", addr, resp, data));
      return;
    end
    if (resp != 2'b00)
      fail($sformatf("read of %03h answered %0d", addr, resp));
    quiet = quiet_since(ar_t - 20) && !in_main_reset_window(ar_t - 20, cycle) && last_main_flush < ar_t - 20;
    case (word)
      0: if (data[2:0] != {c_parity, 1'b0, c_enable})
           fail($sformatf("CTRL reads %0h, expected enable %0d parity_inject %0d", data, c_enable, c_parity));
      1: begin
        vb = ver_bit(0, ar_t - 8);
        if (vb != 2 && vb == ver_bit(0, cycle) && !in_main_reset_window(ar_t - 30, cycle) && data[0] != vb[0])
          fail($sformatf("STATUS enable copy reads %0d, expected %0d", data[0], vb));
        if (inval_wait && !data[1])
          fail("STATUS shows no invalidate busy while the invalidate waits for fills");
        if (quiet && data[2])
          fail("STATUS shows a fill outstanding with none outstanding");
        for (int k = 0; k < 8; k++)
          if (tag_fill[k] >= 0 && f_ths[tag_fill[k]] >= 0 && f_ths[tag_fill[k]] <= ar_t - 4 && !data[2])
            fail("STATUS shows no fill outstanding while one is");
        if (!rst_n && main_fall <= ar_t - 6 && !data[3])
          fail("STATUS does not show the main domain in reset");
        if (rst_n && main_rise <= ar_t - 10 && main_fall < main_rise && data[3])
          fail("STATUS shows the main domain in reset after it left");
      end
      2: if (data[31:0] != {c_base_lo, 4'd0})
           fail($sformatf("BASE_LO reads %0h, expected %0h", data, {c_base_lo, 4'd0}));
      3: if (data[15:0] != c_base_hi)
           fail($sformatf("BASE_HI reads %0h, expected %0h", data[15:0], c_base_hi));
      4: if (data[9:0] != c_dindex)
           fail($sformatf("DESC_INDEX reads %0h, expected %0h", data[9:0], c_dindex));
      5: if (data != c_dlo)
           fail($sformatf("DESC_DATA_LO reads %0h, expected %0h", data, c_dlo));
      6: if (data != c_dhi)
           fail($sformatf("DESC_DATA_HI reads %0h, expected %0h", data, c_dhi));
      7: if (data != 0)
           fail($sformatf("DESC_COMMIT reads %0h", data));
      8: if (quiet && data != 32'(cnt_hit))
           fail($sformatf("HIT_COUNT reads %0d, expected %0d", data, cnt_hit));
      9: if (quiet && data != 32'(cnt_miss))
           fail($sformatf("MISS_COUNT reads %0d, expected %0d", data, cnt_miss));
      10: if (quiet && data != 32'(cnt_fill))
           fail($sformatf("FILL_COUNT reads %0d, expected %0d", data, cnt_fill));
      11: if (quiet && data != 32'(cnt_ferr))
           fail($sformatf("FILL_ERROR_COUNT reads %0d, expected %0d", data, cnt_ferr));
      12: if (quiet && ((!stall_ever && data != 0) || data > 32'(cycle - last_main_flush)))
           fail($sformatf("STALL_COUNT reads %0d, more than the stalls possible", data));
      13: if (quiet && data != 32'(cnt_drop))
           fail($sformatf("DROP_COUNT reads %0d, expected %0d", data, cnt_drop));
      default: ;
    endcase
  endtask

  // write taken on both channels
  task automatic on_write();
    int word;
    logic [31:0] m;
    word = int'(aw_addr_q[11:2]);
    wr_taken = 1;
    wr_h = (aw_t > w_t) ? aw_t : w_t;
    wr_kind = (word > 13) ? 14 : word;
    wr_ver[0] = -1;
    wr_ver[1] = -1;
    wr_ver[2] = -1;
    wr_dver = -1;
    wr_inval = 0;
    wr_main_reset = !rst_n || in_main_reset_window(wr_h, wr_h);
    m = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
    case (word)
      0: if (w_strb_q != 0) begin
        if (w_strb_q[0]) begin
          c_enable = w_data_q[0];
          c_parity = w_data_q[2];
        end
        wr_ver[0] = v_n[0];
        ver_push(0, {47'd0, c_enable}, wr_h, NEVER);
        wr_ver[1] = v_n[1];
        ver_push(1, {47'd0, c_parity}, wr_h, NEVER);
        wr_inval = w_data_q[1];
      end
      2: c_base_lo = (c_base_lo & ~m[31:4]) | (w_data_q[31:4] & m[31:4]);
      3: begin
        c_base_hi = (c_base_hi & ~m[15:0]) | (w_data_q[15:0] & m[15:0]);
        if (w_strb_q != 0) begin
          wr_fill_seen = fills_in_flight() > 0 || req_pending;
          for (int k = 0; k < 8; k++)
            if (tag_done[k] + 12 >= wr_h)
              wr_fill_seen = 1;
          c_base_committed = {c_base_hi, c_base_lo};
          wr_ver[2] = v_n[2];
          ver_push(2, {c_base_committed, 4'd0}, wr_h, NEVER);
        end
      end
      4: c_dindex = (c_dindex & ~m[9:0]) | (w_data_q[9:0] & m[9:0]);
      5: c_dlo = (c_dlo & ~m) | (w_data_q & m);
      6: c_dhi = (c_dhi & ~m) | (w_data_q & m);
      7: if (w_strb_q != 0) begin
        wr_didx = int'(c_dindex);
        wr_dver = d_n[wr_didx];
        desc_push(wr_didx, {c_dhi, c_dlo}, wr_h, NEVER);
      end
      default: ;
    endcase
  endtask

  task automatic on_bresp();
    int waited;
    bit main_side;
    if (!wr_taken) begin
      fail("write response before both address and data were taken");
      return;
    end
    wr_taken = 0;
    main_side = (wr_kind == 0 || wr_kind == 3 || wr_kind == 7);
    if (wr_kind == 14) begin
      if (b_resp_q != 2'b10)
        fail($sformatf("write to unmapped %03h answered %0d, expected SLVERR", aw_addr_q, b_resp_q));
    end else if (b_resp_q != 2'b00)
      fail($sformatf("write to %03h answered %0d", aw_addr_q, b_resp_q));
    waited = (b_first - wr_h) / 2;
    if (!main_side) begin
      if (b_first != wr_h + 2)
        fail($sformatf("write to %03h answered %0d cfg_clk cycles after it was taken, expected 1 (aw %0d w %0d b %0d)", aw_addr_q, waited, aw_t, w_t, b_first));
    end else if ((wr_ver[0] >= 0 || wr_dver >= 0 || (wr_ver[2] >= 0 && !wr_fill_seen)) && !wr_main_reset
                 && !in_main_reset_window(wr_h - 8, b_first)) begin
      if (waited > 12)
        fail($sformatf("write to %03h answered %0d cfg_clk cycles after it was taken, more than 12", aw_addr_q, waited));
      if (wr_kind == 7 && waited > commit_wait_max)
        commit_wait_max = waited;
    end
    for (int q = 0; q < 3; q++)
      if (wr_ver[q] >= 0)
        v_b[q][wr_ver[q] % NVER] = cycle;
    if (wr_dver >= 0)
      d_b[wr_didx][wr_dver % NDVER] = cycle;
    if (wr_kind == 3 && wr_ver[2] >= 0)
      for (int k = 0; k < 8; k++)
        if (tag_fill[k] >= 0 && f_ths[tag_fill[k]] >= 0 && f_ths[tag_fill[k]] <= wr_h)
          fail($sformatf("BASE_HI answered while fill tag %0d, outstanding at the write, has not returned", k));
    if (debug && wr_inval)
      $display("invalidate answered at %0d, taken at %0d, %0d fills in flight", cycle, wr_h, fills_in_flight());
    if (wr_inval && !wr_main_reset) begin
      inval_b = cycle;
      gen++;
      inval_gen = gen;
      inval_wait = fills_in_flight() > 0;
    end
  endtask

  // every edge of clk; cfg_clk rises with every other one
  always @(posedge clk) begin : monitor
    bit cfg_edge;
    bit main_quiet;
    bit cfg_quiet;
    int busy;
    // cfg_clk rises on the odd edges of clk, and its value in this step depends on process order
    cfg_edge = cycle[0];

    if (main_flush_due && cycle >= main_fall + 4) begin
      main_flush_due = 0;
      main_flush();
    end
    if (cfg_edge && cfg_flush_due && cycle >= cfg_fall + 8) begin
      cfg_flush_due = 0;
      cfg_flush();
    end

    main_quiet = main_armed && (!rst_n ? (cycle >= main_fall + 4) : (main_fall < main_rise && cycle <= main_rise + 2));
    if (!main_armed && !rst_n && cycle >= main_fall + 4)
      main_quiet = 1;
    cfg_quiet = (!cfg_rst_n ? (cycle >= cfg_fall + 8) : (cfg_fall < cfg_rise && cycle <= cfg_rise + 4 && cfg_armed));

    // ports idle in reset
    if (main_quiet && (rec_ready || xlt_valid || fill_req_valid || fill_rsp_ready))
      fail($sformatf("main domain in reset but rec_ready %0d xlt_valid %0d fill_req_valid %0d fill_rsp_ready %0d",
                     rec_ready, xlt_valid, fill_req_valid, fill_rsp_ready));
    if (cfg_edge && cfg_quiet && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("configuration domain in reset but awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));

    // configuration port
    if (debug && (axi_arvalid || axi_arready || axi_rvalid || axi_awvalid || axi_bvalid))
      $display("axi cyc %0d edge %0d ar %0d%0d r %0d%0d aw %0d%0d w %0d%0d b %0d%0d", cycle, cfg_edge, axi_arvalid, axi_arready,
               axi_rvalid, axi_rready, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready);
    if (cfg_edge && cfg_armed && !cfg_quiet) begin
      if (b_seen && axi_bvalid && axi_bresp != b_resp_q)
        fail("axi_bresp changed while axi_bvalid waited");
      if (b_seen && !axi_bvalid && cfg_rst_n)
        fail("axi_bvalid dropped before the transfer");
      if (r_seen && axi_rvalid && (axi_rdata != r_data_q || axi_rresp != r_resp_q))
        fail("read data changed while axi_rvalid waited");
      if (r_seen && !axi_rvalid && cfg_rst_n)
        fail("axi_rvalid dropped before the transfer");

      if (axi_bvalid && !b_seen) begin
        b_seen = 1;
        b_first = cycle;
        b_resp_q = axi_bresp;
      end
      if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready))
        axi_activity = cycle;
      if (axi_bvalid && axi_bready) begin
        b_seen = 0;
        on_bresp();
      end
      if (axi_rvalid && !r_seen) begin
        r_seen = 1;
        r_data_q = axi_rdata;
        r_resp_q = axi_rresp;
      end
      if (axi_rvalid && axi_rready) begin
        r_seen = 0;
        if (!ar_got)
          fail($sformatf("read data without a read address (last address at %0d)", ar_t));
        else
          check_read(ar_addr_q, axi_rdata, axi_rresp);
        ar_got = 0;
      end

      if (axi_awvalid && axi_awready) begin
        if (aw_got || wr_taken)
          fail("write address taken while a write was still open");
        aw_got = 1;
        aw_addr_q = axi_awaddr;
        aw_t = cycle;
      end
      if (axi_wvalid && axi_wready) begin
        if (w_got || wr_taken)
          fail("write data taken while a write was still open");
        w_got = 1;
        w_data_q = axi_wdata;
        w_strb_q = axi_wstrb;
        w_t = cycle;
      end
      if (aw_got && w_got) begin
        aw_got = 0;
        w_got = 0;
        on_write();
      end
      if (axi_arvalid && axi_arready) begin
        if (ar_got)
          fail("read address taken while a read was still open");
        ar_got = 1;
        ar_addr_q = axi_araddr;
        ar_t = cycle;
      end
    end

    if (main_armed && !main_quiet) begin
      // tracker occupancy, for the stall allowance; a pending record that may still allocate counts as busy,
      // because an allocation is seen only when its request reaches the port
      busy = 0;
      for (int k = 0; k < 8; k++)
        if (tag_fill[k] >= 0 || tag_done[k] + 10 >= cycle)
          busy++;
      for (int k = 0; k < pend_n; k++)
        if (may_allocate(pend_list[k]))
          busy++;
      stall_hist[cycle % NHIST] = (busy >= 8);
      if (busy >= 8)
        stall_ever = 1;
      if (inval_wait && fills_in_flight() == 0)
        inval_wait = 0;

      // translated output; a valid may drop without its transfer once the reset input is low
      if (xlt_hold && rst_n) begin
        if (!xlt_valid)
          fail("xlt_valid dropped before the transfer");
        else if (xlt_data != xlt_q)
          fail("xlt_data changed while xlt_valid waited for xlt_ready");
      end
      if (xlt_valid) begin
        if (!xlt_hold) begin
          xlt_tpres = cycle - 1;
          xlt_q = xlt_data;
        end
        if (xlt_ready) begin
          on_output(xlt_data, xlt_tpres);
          xlt_hold = 0;
        end else
          xlt_hold = 1;
      end else
        xlt_hold = 0;

      // fill request
      if (req_pending && rst_n) begin
        if (!fill_req_valid)
          fail("fill_req_valid dropped before the transfer");
        else if (fill_req_tag != req_tag_q || fill_req_addr != req_addr_q)
          fail($sformatf("fill request changed while waiting (tag %0d to %0d, address %0h to %0h)",
                         req_tag_q, fill_req_tag, req_addr_q, fill_req_addr));
      end
      if (fill_req_valid) begin
        if (!req_pending) begin
          req_tag_q = fill_req_tag;
          req_addr_q = fill_req_addr;
          on_request();
        end
        if (fill_req_ready) begin
          req_pending = 0;
          if (tag_fill[fill_req_tag] >= 0)
            f_ths[tag_fill[fill_req_tag]] = cycle;
          cnt_fill++;
          last_activity = cycle;
        end else
          req_pending = 1;
      end else
        req_pending = 0;

      // fill response
      if (fill_rsp_valid && fill_rsp_ready)
        on_response();

      // record input
      if (rec_valid && rec_ready)
        on_accept();
    end

  end

  always @(negedge rst_n) begin
    main_fall = cycle;
    main_flush_due = 1;
  end

  always @(posedge rst_n) begin
    main_rise = cycle;
    if (main_armed)
      main_reload();
  end

  always @(negedge cfg_rst_n) begin
    cfg_fall = cycle;
    cfg_flush_due = 1;
  end

  always @(posedge cfg_rst_n)
    cfg_rise = cycle;

  initial begin
    errors = 0;
    checks = 0;
    fail_kinds = 0;
    debug = $test$plusargs("debug");
    main_armed = 0;
    cfg_armed = 0;
    main_fall = LONG_AGO;
    main_rise = LONG_AGO;
    main_flush_due = 0;
    cfg_fall = LONG_AGO;
    cfg_rise = LONG_AGO;
    cfg_flush_due = 0;
    gen = 0;
    inval_gen = -1;
    inval_b = LONG_AGO;
    last_main_flush = 0;
    pend_n = 0;
    id_n = 0;
    fill_n = 0;
    req_pending = 0;
    xlt_hold = 0;
    inval_wait = 0;
    aw_got = 0;
    w_got = 0;
    wr_taken = 0;
    wr_main_reset = 0;
    b_seen = 0;
    ar_got = 0;
    r_seen = 0;
    outputs = 0;
    hits_out = 0;
    misses_out = 0;
    accepted = 0;
    last_latency = -1;
    last_out_cycle = 0;
    last_activity = 0;
    axi_activity = 0;
    commit_wait_max = 0;
    stall_ever = 0;
    for (int k = 0; k < NREC; k++)
      r_valid[k] = 0;
    for (int k = 0; k < NID; k++)
      id_used[k] = 0;
    for (int k = 0; k < NFILL; k++)
      ser_fill[k] = -1;
    for (int k = 0; k < NHIST; k++)
      stall_hist[k] = 0;
    for (int k = 0; k < 8; k++) begin
      tag_fill[k] = -1;
      tag_done[k] = LONG_AGO;
    end
    for (int s = 0; s < 512; s++) begin
      set_acc[s] = 0;
      set_out[s] = 0;
      set_cnt[s] = 0;
      set_cnt_gen[s] = -1;
      set_evict[s] = 0;
      set_cor_fill[s] = -1;
      set_cor_disc[s] = -1;
      set_cor_gen[s] = -1;
    end
    for (int k = 0; k < 1024; k++)
      d_n[k] = 0;
    for (int q = 0; q < 3; q++)
      v_n[q] = 0;
    c_enable = 0;
    c_parity = 0;
    c_base_lo = 0;
    c_base_hi = 0;
    c_base_committed = 0;
    c_dindex = 0;
    c_dlo = 0;
    c_dhi = 0;
  end

endmodule
