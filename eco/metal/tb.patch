--- a/tb/slc_axi_master.sv
+++ b/tb/slc_axi_master.sv
@@ -247,6 +247,97 @@
     end
   endtask
 
+  // The second access is offered as soon as the first has been taken on every channel, so it waits on the
+  // first one's response and is taken with no idle cycle between them. R is held by axi_rready low for
+  // rready_wait cycles.
+  task automatic back_to_back(input bit read_first, input logic [11:0] waddr, input logic [31:0] data,
+                              input logic [3:0] strb, input logic [11:0] raddr, input int rready_wait,
+                              output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp,
+                              output bit ok);
+    int a0;
+    int r_waited;
+    bit aw_done;
+    bit w_done;
+    bit ar_done;
+    bit b_done;
+    bit r_done;
+    a0 = aborts;
+    r_waited = 0;
+    aw_done = 0;
+    w_done = 0;
+    ar_done = 0;
+    b_done = 0;
+    r_done = 0;
+    ok = 0;
+    bresp = 2'b11;
+    rresp = 2'b11;
+    rdata = 0;
+    @(posedge cfg_clk);
+    #(DRIVE);
+    axi_bready <= 1;
+    axi_rready <= rready_wait == 0;
+    if (read_first) begin
+      axi_arvalid <= 1;
+      axi_araddr <= raddr;
+    end else begin
+      axi_awvalid <= 1;
+      axi_awaddr <= waddr;
+      axi_wvalid <= 1;
+      axi_wdata <= data;
+      axi_wstrb <= strb;
+    end
+    while (!(b_done && r_done)) begin
+      @(posedge cfg_clk);
+      aw_taken = axi_awvalid && axi_awready;
+      w_taken = axi_wvalid && axi_wready;
+      ar_taken = axi_arvalid && axi_arready;
+      b_taken = axi_bvalid && axi_bready;
+      r_taken = axi_rvalid && axi_rready;
+      if (b_taken && aw_done && w_done) begin
+        b_done = 1;
+        bresp = axi_bresp;
+      end
+      if (r_taken && ar_done) begin
+        r_done = 1;
+        rdata = axi_rdata;
+        rresp = axi_rresp;
+      end
+      if (axi_rvalid && !axi_rready)
+        r_waited++;
+      #(DRIVE);
+      if (aborts != a0) begin
+        idle();
+        return;
+      end
+      if (aw_taken) begin
+        aw_done = 1;
+        axi_awvalid <= 0;
+      end
+      if (w_taken) begin
+        w_done = 1;
+        axi_wvalid <= 0;
+      end
+      if (ar_taken) begin
+        ar_done = 1;
+        axi_arvalid <= 0;
+      end
+      if (r_waited >= rready_wait)
+        axi_rready <= 1;
+      if (read_first && ar_done && !aw_done && !axi_awvalid) begin
+        axi_awvalid <= 1;
+        axi_awaddr <= waddr;
+        axi_wvalid <= 1;
+        axi_wdata <= data;
+        axi_wstrb <= strb;
+      end
+      if (!read_first && aw_done && w_done && !ar_done && !axi_arvalid) begin
+        axi_arvalid <= 1;
+        axi_araddr <= raddr;
+      end
+    end
+    ok = 1;
+  endtask
+
   initial begin
     state = 32'h2545_f491;
     aborts = 0;
--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -2774,6 +2774,255 @@
     read_all();
   endtask
 
+  // access errors: STATUS and the counters answer SLVERR to writes, DESC_COMMIT to reads
+  localparam logic [1:0] RESP_OKAY = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
+  function automatic logic [11:0] read_only_reg(int k);
+    return (k % 7 == 0) ? REG_STATUS : REG_HIT_COUNT + 12'(4 * (k % 7 - 1));
+  endfunction
+
+  task automatic access_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int skew, logic [1:0] want);
+    logic [1:0] resp;
+    bit ok;
+    axi_lock();
+    axi.write(addr, data, strb, skew, 0, resp, ok);
+    axi_busy = 0;
+    if (!ok || resp != want)
+      model.fail($sformatf("access_errors: write to %03h strobes %b skew %0d answered %0d, expected %0d", addr, strb, skew,
+                           resp, want));
+  endtask
+
+  task automatic access_read(logic [11:0] addr, logic [1:0] want, output logic [31:0] data);
+    logic [1:0] resp;
+    bit ok;
+    axi_lock();
+    axi.read(addr, data, resp, ok);
+    axi_busy = 0;
+    if (!ok || resp != want || (want == RESP_SLVERR && data != 0))
+      model.fail($sformatf("access_errors: read of %03h answered %0d data %0h, expected %0d", addr, resp, data, want));
+  endtask
+
+  task automatic access_pair(bit read_first, logic [11:0] waddr, logic [31:0] data, logic [11:0] raddr, int rready_wait,
+                             logic [1:0] want_b, logic [1:0] want_r, output logic [31:0] rdata);
+    logic [1:0] bresp;
+    logic [1:0] rresp;
+    bit ok;
+    axi_lock();
+    axi.back_to_back(read_first, waddr, data, 4'hf, raddr, rready_wait, bresp, rdata, rresp, ok);
+    axi_busy = 0;
+    if (!ok || bresp != want_b || rresp != want_r || (want_r == RESP_SLVERR && rdata != 0))
+      model.fail($sformatf("access_errors: %s of %03h and %03h answered B %0d R %0d data %0h, expected B %0d R %0d",
+                           read_first ? "read and write" : "write and read", waddr, raddr, bresp, rresp, rdata, want_b,
+                           want_r));
+  endtask
+
+  task automatic t_access_errors();
+    logic [31:0] snapshot [7];
+    logic [31:0] d;
+    logic [31:0] v;
+    logic [1:0] bresp;
+    logic [1:0] rresp;
+    logic [1:0] resp;
+    logic [11:0] a;
+    bit ok;
+    int r0;
+    int t0;
+    int kind;
+    int offset;
+    int read_drops;
+    start();
+    defaults();
+    make_pool(32, 1, 5, 3);
+    warm_pool();
+
+    // every counter away from zero: a tracker-full stall, an error response and two unexpected responses
+    hold = 1;
+    release_mask = 0;
+    r0 = fill_requests;
+    for (int i = 0; i < 10; i++)
+      send(fresh(1'(i % 2), 8'(200 + i)));
+    wait_requests(r0 + 8);
+    cycles(20);
+    error_mask = 8'h01;
+    hold = 0;
+    drain();
+    error_mask = 0;
+    unexpected_wanted += 2;
+    while (unexpected_sent < unexpected_wanted)
+      @(posedge clk);
+    for (int i = 0; i < 100; i++)
+      send(pool_pick());
+    drain();
+    cycles(30);
+    for (int k = 0; k < 7; k++) begin
+      access_read(read_only_reg(k), RESP_OKAY, snapshot[k]);
+      if (snapshot[k] == 0)
+        model.fail($sformatf("access_errors: %03h reads 0 before it is written", read_only_reg(k)));
+    end
+
+    // every read-only register with full and with zero strobes
+    for (int k = 0; k < 7; k++) begin
+      a = read_only_reg(k);
+      access_write(a, ~snapshot[k], 4'hf, 0, RESP_SLVERR);
+      access_write(a, 32'h0, 4'hf, 0, RESP_SLVERR);
+      access_write(a, 32'hffff_ffff, 4'h0, 0, RESP_SLVERR);
+      access_read(a, RESP_OKAY, d);
+      if (d != snapshot[k])
+        model.fail($sformatf("access_errors: %03h read %0h before its writes and %0h after", a, snapshot[k], d));
+    end
+    access_write(12'h006, 32'hffff_ffff, 4'hf, 0, RESP_SLVERR);
+    access_write(12'h037, 32'h0, 4'hf, 0, RESP_SLVERR);
+    access_write(12'h01D, 32'h1, 4'h0, 0, RESP_OKAY);
+    read_all();
+
+    // the cache and the counters go on as before
+    for (int i = 0; i < 100; i++)
+      send(pool_pick());
+    drain();
+    cycles(30);
+    for (int k = 0; k < 7; k++)
+      access_read(read_only_reg(k), RESP_OKAY, d);
+
+    // address before, with and after the data, with B held at random
+    axi.bready_pct = 40;
+    for (int skew = -3; skew <= 3; skew++) begin
+      access_write(read_only_reg(skew + 3), rnd(), 4'hf, skew, RESP_SLVERR);
+      access_write(REG_DESC_DATA_LO, rnd(), 4'hf, skew, RESP_OKAY);
+      access_read(REG_DESC_DATA_LO, RESP_OKAY, d);
+    end
+    access_write(REG_CTRL, 32'h0, 4'b0010, 2, RESP_OKAY);
+    axi.bready_pct = 100;
+
+    // DESC_COMMIT reads 0 with SLVERR whatever the staging registers hold
+    access_write(REG_DESC_DATA_HI, 32'hffff_ffff, 4'hf, 0, RESP_OKAY);
+    access_read(REG_DESC_COMMIT, RESP_SLVERR, d);
+    access_read(12'h01F, RESP_SLVERR, d);
+    axi.write_read(REG_STATUS, 32'hffff_ffff, 4'hf, REG_DESC_COMMIT, d, bresp, rresp);
+    if (bresp != RESP_SLVERR || rresp != RESP_SLVERR || d != 0)
+      model.fail($sformatf("access_errors: STATUS write and DESC_COMMIT read in one cycle answered %0d and %0d data %0h",
+                           bresp, rresp, d));
+
+    // back to back under a hit stream: each second access waits on the first one's response
+    for (int i = 0; i < 400; i++)
+      send(pool_pick());
+    cycles(10);
+    access_pair(0, REG_HIT_COUNT, 32'h0, REG_HIT_COUNT, 0, RESP_SLVERR, RESP_OKAY, d);
+    access_pair(0, REG_STATUS, 32'h0, REG_DESC_COMMIT, 3, RESP_SLVERR, RESP_SLVERR, d);
+    v = rnd();
+    access_pair(0, REG_DESC_DATA_HI, v, REG_DESC_COMMIT, 0, RESP_OKAY, RESP_SLVERR, d);
+    v = rnd();
+    access_pair(0, REG_DESC_DATA_HI, v, REG_DESC_DATA_HI, 2, RESP_OKAY, RESP_OKAY, d);
+    if (d != v)
+      model.fail($sformatf("access_errors: DESC_DATA_HI read %0h straight after a write of %0h", d, v));
+    access_pair(0, 12'h040, 32'hffff_ffff, REG_DROP_COUNT, 0, RESP_SLVERR, RESP_OKAY, d);
+    access_pair(0, REG_DESC_COMMIT, 32'h1, REG_DESC_COMMIT, 1, RESP_OKAY, RESP_SLVERR, d);
+    access_pair(1, REG_STALL_COUNT, 32'h0, REG_DESC_COMMIT, 2, RESP_SLVERR, RESP_SLVERR, d);
+    access_pair(1, REG_DESC_DATA_LO, rnd(), REG_DESC_COMMIT, 0, RESP_OKAY, RESP_SLVERR, d);
+    access_pair(1, REG_STATUS, 32'hffff_ffff, REG_STATUS, 0, RESP_SLVERR, RESP_OKAY, d);
+    access_pair(1, REG_BASE_LO, base_now[31:0], REG_BASE_LO, 0, RESP_OKAY, RESP_OKAY, d);
+
+    // an error and an OKAY answer in consecutive cycles, both ways
+    axi_lock();
+    axi.write(REG_MISS_COUNT, 32'h0, 4'hf, 0, 0, resp, ok);
+    if (resp != RESP_SLVERR)
+      model.fail($sformatf("access_errors: MISS_COUNT write answered %0d", resp));
+    axi.write(REG_DESC_INDEX, {22'd0, desc_pool_index(0)}, 4'hf, 0, 1, resp, ok);
+    if (resp != RESP_OKAY)
+      model.fail($sformatf("access_errors: DESC_INDEX write straight after an error answered %0d", resp));
+    axi.write(REG_FILL_COUNT, 32'h0, 4'hf, 0, 1, resp, ok);
+    if (resp != RESP_SLVERR)
+      model.fail($sformatf("access_errors: FILL_COUNT write straight after an OKAY answered %0d", resp));
+    axi_busy = 0;
+    drain();
+    write_desc(DESC_POOL - 1, {rnd(), rnd()});
+    write_desc(0, {rnd(), rnd()});
+
+    // cfg_rst_n while an access that would answer SLVERR is open: AW taken and W held back, W taken and AW held
+    // back, B held by axi_bready low, and a DESC_COMMIT read at six offsets
+    read_drops = 0;
+    for (int episode = 0; episode < 12; episode++) begin
+      kind = (episode < 6) ? episode % 3 : 3;
+      offset = (episode < 6) ? episode / 3 : episode - 6;
+      for (int i = 0; i < 60; i++)
+        send(pool_pick());
+      cycles(urand(4, 12));
+      ok = 0;
+      resp = 2'b11;
+      axi.bready_pct = (kind == 2) ? 0 : 100;
+      forks_open++;
+      fork
+        begin
+          case (kind)
+            0: axi.write(read_only_reg(episode), rnd(), 4'hf, 8, 0, resp, ok);
+            1: axi.write(read_only_reg(episode), rnd(), 4'hf, -8, 0, resp, ok);
+            2: axi.write(read_only_reg(episode), rnd(), 4'hf, 0, 0, resp, ok);
+            default: axi.read(REG_DESC_COMMIT, d, resp, ok);
+          endcase
+          forks_open--;
+        end
+      join_none
+      t0 = cycle;
+      case (kind)
+        0: while (!model.aw_got && cycle - t0 < 40) @(posedge clk);
+        1: while (!model.w_got && cycle - t0 < 40) @(posedge clk);
+        2: while (!model.b_seen && cycle - t0 < 40) @(posedge clk);
+        default: ;
+      endcase
+      if (cycle - t0 >= 40)
+        model.fail($sformatf("access_errors: the access of kind %0d never reached the cycle chosen for the reset", kind));
+      cycles(offset);
+      reset_pulse(0, 1, (episode % 2) ? 0.7 : 0.2);
+      axi.bready_pct = 100;
+      join_all();
+      if (ok && resp != RESP_SLVERR)
+        model.fail($sformatf("access_errors: access of kind %0d answered %0d around a configuration reset", kind, resp));
+      if (ok && kind != 3)
+        model.fail($sformatf("access_errors: access of kind %0d was answered although the reset came while it was open",
+                             kind));
+      if (!ok && kind == 3)
+        read_drops++;
+
+      // an access offered in the first cycle after the reset ends, then the block configured again
+      axi_lock();
+      axi.write(read_only_reg(episode + 1), rnd(), 4'hf, 0, 1, resp, ok);
+      axi_busy = 0;
+      if (!ok || resp != RESP_SLVERR)
+        model.fail($sformatf("access_errors: first write after a configuration reset answered %0d", resp));
+      access_read(REG_DESC_COMMIT, RESP_SLVERR, d);
+      access_read(REG_CTRL, RESP_OKAY, d);
+      set_base(base_now);
+      wreg(REG_CTRL, 32'h1);
+      access_write(REG_DESC_DATA_LO, rnd(), 4'hf, 0, RESP_OKAY);
+      drain();
+    end
+    if (read_drops == 0)
+      model.fail("access_errors: the configuration reset never came while the DESC_COMMIT read was open");
+
+    // rst_n alone during accesses to read-only registers and DESC_COMMIT
+    for (int episode = 0; episode < 3; episode++) begin
+      for (int i = 0; i < 60; i++)
+        send(chance(20) ? fresh(1'(i % 2), 8'(rnd())) : pool_pick());
+      cycles(urand(20, 40));
+      fork
+        reset_pulse(1, 0, 0.3 + 0.2 * episode);
+        begin
+          cycles(episode);
+          access_write(read_only_reg(episode), rnd(), 4'hf, 0, RESP_SLVERR);
+          access_read(REG_DESC_COMMIT, RESP_SLVERR, d);
+          access_write(read_only_reg(episode + 3), rnd(), 4'h0, 0, RESP_SLVERR);
+          access_read(REG_STATUS, RESP_OKAY, d);
+        end
+      join
+      drain();
+      cycles(30);
+      for (int k = 0; k < 7; k++)
+        access_read(read_only_reg(k), RESP_OKAY, d);
+    end
+    cycles(30);
+    read_all();
+  endtask
+
   initial begin : run
     string names [$];
     int from;
@@ -2864,6 +3113,7 @@
         "replacement_race": fork t_replacement_race(); join
         "parity_clear_race": fork t_parity_clear_race(); join
         "reset_entry": fork t_reset_entry(); join
+        "access_errors": fork t_access_errors(); join
         default: model.fail($sformatf("unknown test %s", names[k]));
       endcase
     end
