--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -791,7 +791,7 @@
     // two misses to one empty set, answered in reverse order
     for (int bank = 0; bank < 2; bank++) begin
       a = fresh(1'(bank), 10);
-      b = fresh(1'(bank), 10);
+      b = fresh_low(1'(bank), 10, a[12:9]);
       hold = 1;
       release_mask = 0;
       r0 = fill_requests;
@@ -2774,6 +2774,935 @@
     read_all();
   endtask
 
+  // Reordering revision: a group is the bank and set with identifier bits 12:9. Each case below checks the
+  // transfer edge of its records, taken from the ports: a record presented at edge N moves at N + 1 with
+  // xlt_ready high, and a held record is released at the edge after its miss's response is accepted.
+  int rsp_at [8];
+  int ready_back;
+  bit ready_wait;
+  int group_checks;
+  int broadcast_merged;
+  int broadcast_other;
+
+  always @(posedge clk) begin : response_edges
+    if (fill_rsp_valid && fill_rsp_ready)
+      rsp_at[fill_rsp_tag] = cycle;
+  end
+
+  // first edge after a main reset at which a record can be taken
+  always @(posedge clk) begin : ready_edge
+    if (!rst_n)
+      ready_wait = 1;
+    else if (ready_wait && rec_ready) begin
+      ready_back = cycle;
+      ready_wait = 0;
+    end
+  end
+
+  function automatic logic [39:0] fresh_group(logic bank, logic [7:0] set, logic [4:0] low);
+    logic [39:0] id;
+    id = fresh(bank, set);
+    return make_id({id[39:14], low}, bank, set);
+  endfunction
+
+  function automatic bit same_group(logic [39:0] a, logic [39:0] b);
+    return id_index(a) == id_index(b) && a[12:9] == b[12:9];
+  endfunction
+
+  // queue position of the record, with its stamps cleared
+  function automatic int send_at(logic [39:0] id);
+    int q;
+    q = q_tail;
+    accept_at[q % QN] = -1;
+    out_at[q % QN] = -1;
+    q_id[q % QN] = id;
+    expect_kind[q % QN] = 0;
+    expect_word_on[q % QN] = 0;
+    q_tail++;
+    return q;
+  endfunction
+
+  // some identifiers cached, and old enough to hit
+  task automatic cache(logic [39:0] ids [$]);
+    foreach (ids[k])
+      send(ids[k]);
+    drain();
+    cycles(16);
+  endtask
+
+  // release one held fill and return the edge at which its response is taken
+  task automatic answer(logic [39:0] id, output int at);
+    answer_tag(tag_for(id), at);
+  endtask
+
+  task automatic answer_tag(int t, output int at);
+    int t0;
+    at = -1;
+    if (t < 0) begin
+      model.fail("directed: no fill request is pending for the miss");
+      return;
+    end
+    rsp_at[t] = -1;
+    release_mask[t] = 1;
+    t0 = cycle;
+    while (rsp_at[t] < 0 && cycle - t0 < 100)
+      @(posedge clk);
+    release_mask[t] = 0;
+    at = rsp_at[t];
+    if (at < 0)
+      model.fail($sformatf("directed: the fill of tag %0d was never answered", t));
+  endtask
+
+  task automatic check_edge(string name, int q, int due, string what);
+    group_checks++;
+    $display("%s: ray %0h %s, accepted %0d, moved %0d, due %0d", name, q, what, accept_at[q % QN], out_at[q % QN], due);
+    if (out_at[q % QN] != due)
+      model.fail($sformatf("%s: ray %0h %s moved at %0d, due at %0d", name, q, what, out_at[q % QN], due));
+  endtask
+
+  task automatic check_waiting(string name, int q, string what);
+    group_checks++;
+    $display("%s: ray %0h %s, accepted %0d, still waiting at %0d", name, q, what, accept_at[q % QN], cycle);
+    if (out_at[q % QN] >= 0)
+      model.fail($sformatf("%s: ray %0h %s moved at %0d while its miss was outstanding", name, q, what, out_at[q % QN]));
+  endtask
+
+  // records released together leave oldest first, one an edge, from the fifth edge after the response
+  task automatic check_released(string name, int qs [$], int at, string what);
+    int due;
+    due = at + 5;
+    foreach (qs[k]) begin
+      if (accept_at[qs[k] % QN] + 7 > due)
+        due = accept_at[qs[k] % QN] + 7;
+      check_edge(name, qs[k], due, what);
+      due++;
+    end
+  endtask
+
+  // one set and a pair of groups for each variant, so that every bit of the compare is the only difference once
+  function automatic logic [8:0] variant_set(int variant);
+    case (variant % 4)
+      0: return 9'h000;
+      1: return 9'h1ff;
+      2: return 9'h0aa;
+      default: return 9'h155;
+    endcase
+  endfunction
+
+  function automatic logic [3:0] variant_low(int variant);
+    return 4'(variant * 5 + 3);
+  endfunction
+
+  // a hit of another group of the set passes a held miss
+  task automatic t_group_pass();
+    logic [39:0] a;
+    logic [39:0] h;
+    logic [8:0] s;
+    logic [3:0] low;
+    int q_a [2];
+    int q_h [3];
+    int r0;
+    int at;
+    start();
+    defaults();
+    delay_min = 0;
+    delay_max = 0;
+    for (int variant = 0; variant < 8; variant++) begin
+      s = variant_set(variant);
+      low = variant_low(variant);
+      h = fresh_low(s[8], s[7:0], low ^ 4'(1 << (variant % 4)));
+      cache('{h});
+      hold = 1;
+      release_mask = 0;
+      r0 = fill_requests;
+      a = fresh_low(s[8], s[7:0], low);
+      q_a[0] = send_at(a);
+      q_h[0] = send_at(h);
+      q_a[1] = send_at(a);
+      q_h[1] = send_at(h);
+      q_h[2] = send_at(h);
+      wait_requests(r0 + 1);
+      cycles(10);
+      foreach (q_h[k])
+        check_edge("group_pass", q_h[k], accept_at[q_h[k] % QN] + 7,
+                   $sformatf("hit of group %0h past the miss of group %0h", h[12:9], low));
+      foreach (q_a[k])
+        check_waiting("group_pass", q_a[k], "of the miss");
+      answer(a, at);
+      drain();
+      check_released("group_pass", '{q_a[0], q_a[1]}, at, "of the miss");
+      hold = 0;
+    end
+    $display("group_pass: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // a record of the miss's set and bits 12:9 waits for that miss alone, whatever its bit 13
+  task automatic t_group_hold();
+    logic [39:0] a;
+    logic [39:0] b;
+    logic [39:0] c;
+    logic [39:0] d;
+    logic [8:0] s;
+    logic [3:0] low;
+    int q_a [2];
+    int q_b [2];
+    int q_c;
+    int q_d;
+    int r0;
+    int at;
+    start();
+    defaults();
+    delay_min = 0;
+    delay_max = 0;
+    for (int variant = 0; variant < 8; variant++) begin
+      s = variant_set(variant);
+      low = variant_low(variant);
+      a = fresh_low(s[8], s[7:0], low);
+      b = fresh_low(s[8], s[7:0], low ^ 4'(1 << (variant % 4)));
+      c = fresh_group(s[8], s[7:0], {~a[13], low});
+      d = fresh_low(s[8], s[7:0], b[12:9]);
+      cache('{c, d});
+      hold = 1;
+      release_mask = 0;
+      r0 = fill_requests;
+      q_a[0] = send_at(a);
+      q_b[0] = send_at(b);
+      q_c = send_at(c);
+      q_d = send_at(d);
+      q_a[1] = send_at(a);
+      q_b[1] = send_at(b);
+      wait_requests(r0 + 2);
+      cycles(10);
+      check_waiting("group_hold", q_c, "of the first miss's group");
+      check_waiting("group_hold", q_d, "of the second miss's group");
+
+      // either miss answered first, the other group stays held
+      if (variant % 2 == 0) begin
+        answer(a, at);
+        cycles(12);
+        check_released("group_hold", '{q_a[0], q_c, q_a[1]}, at, "released by the first miss");
+        check_waiting("group_hold", q_d, "of the second miss's group");
+        answer(b, at);
+        cycles(12);
+        check_released("group_hold", '{q_b[0], q_d, q_b[1]}, at, "released by the second miss");
+      end else begin
+        answer(b, at);
+        cycles(12);
+        check_released("group_hold", '{q_b[0], q_d, q_b[1]}, at, "released by the second miss");
+        check_waiting("group_hold", q_c, "of the first miss's group");
+        answer(a, at);
+        cycles(12);
+        check_released("group_hold", '{q_a[0], q_c, q_a[1]}, at, "released by the first miss");
+      end
+      drain();
+      hold = 0;
+    end
+    $display("group_hold: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // two misses of one group keep their order when the second is answered first, and other groups pass both
+  task automatic t_group_order();
+    logic [39:0] a;
+    logic [39:0] b;
+    logic [39:0] c;
+    logic [39:0] m [4];
+    logic [39:0] h [4];
+    logic [8:0] s;
+    logic [3:0] low;
+    int q_a [2];
+    int q_b [2];
+    int q_c [2];
+    int q_g [4][$];
+    int at;
+    int r0;
+    int order [4];
+    int j;
+    int tmp;
+    int g;
+    start();
+    defaults();
+    delay_min = 0;
+    delay_max = 0;
+    for (int variant = 0; variant < 8; variant++) begin
+      s = variant_set(variant);
+      low = variant_low(variant);
+      a = fresh_low(s[8], s[7:0], low);
+      b = fresh_group(s[8], s[7:0], {~a[13], low});
+      c = fresh_low(s[8], s[7:0], low ^ 4'(1 << (variant % 4)));
+      cache('{c});
+      hold = 1;
+      release_mask = 0;
+      r0 = fill_requests;
+      q_a[0] = send_at(a);
+      q_b[0] = send_at(b);
+      q_c[0] = send_at(c);
+      q_a[1] = send_at(a);
+      q_b[1] = send_at(b);
+      q_c[1] = send_at(c);
+      wait_requests(r0 + 2);
+      cycles(10);
+      foreach (q_c[k])
+        check_edge("group_order", q_c[k], accept_at[q_c[k] % QN] + 7, "hit of another group past both misses");
+      answer(b, at);
+      cycles(12);
+      foreach (q_b[k])
+        check_waiting("group_order", q_b[k], "of the second miss, answered first");
+      answer(a, at);
+      cycles(12);
+      check_released("group_order", '{q_a[0], q_b[0], q_a[1], q_b[1]}, at, "of the group, released by the first miss");
+      drain();
+      hold = 0;
+    end
+
+    // four groups of one set, each behind its own miss, answered in random order far enough apart that each
+    // group leaves on its own edges
+    for (int round = 0; round < 8; round++) begin
+      s = variant_set(round);
+      for (int g = 0; g < 4; g++) begin
+        h[g] = fresh_low(s[8], s[7:0], 4'(g * 4 + round));
+        q_g[g] = {};
+      end
+      cache('{h[0], h[1], h[2], h[3]});
+      hold = 1;
+      release_mask = 0;
+      r0 = fill_requests;
+      for (int g = 0; g < 4; g++)
+        m[g] = fresh_low(s[8], s[7:0], 4'(g * 4 + round));
+      for (int i = 0; i < 3; i++)
+        for (int g = 0; g < 4; g++)
+          q_g[g].push_back(send_at(i == 1 ? h[g] : m[g]));
+      wait_requests(r0 + 4);
+      cycles(10);
+      for (int g = 0; g < 4; g++)
+        order[g] = g;
+      for (int g = 3; g > 0; g--) begin
+        j = urand(0, g);
+        tmp = order[g];
+        order[g] = order[j];
+        order[j] = tmp;
+      end
+      for (int k = 0; k < 4; k++) begin
+        g = order[k];
+        answer(m[g], at);
+        cycles(12);
+        check_released("group_order", q_g[g], at, $sformatf("of group %0h, answered %0d of 4", m[g][12:9], k + 1));
+        for (int i = k + 1; i < 4; i++)
+          for (int n = 0; n < 3; n++)
+            check_waiting("group_order", q_g[order[i]][n], $sformatf("of group %0h, not yet answered", m[order[i]][12:9]));
+      end
+      drain();
+      hold = 0;
+    end
+    $display("group_order: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // A new miss keeps its group, older records included, out of the next select cycle, which issues the oldest
+  // waiting record of another group of the same set. That record is presented at the sixth edge after the miss.
+  task automatic newest_episode(string name, int variant, bit flip13);
+    logic [39:0] a;
+    logic [39:0] b;
+    logic [39:0] c;
+    logic [39:0] y;
+    logic [8:0] s;
+    logic [3:0] low;
+    int q_y [4];
+    int q_c;
+    int first;
+    int due;
+    int at;
+    int r0;
+    int earlier;
+    int later;
+    int waiting;
+    s = variant_set(variant);
+    low = variant_low(variant);
+    b = fresh_low(s[8], s[7:0], low);
+    y = fresh_low(s[8], s[7:0], low ^ 4'(1 << (variant % 4)));
+    cache('{b, y});
+
+    // a backlog of the group, released by one fill
+    delay_min = 0;
+    delay_max = 0;
+    hold = 1;
+    release_mask = 0;
+    r0 = fill_requests;
+    a = fresh_low(s[8], s[7:0], low);
+    first = send_at(a);
+    for (int i = 0; i < 12; i++)
+      void'(send_at(b));
+    wait_requests(r0 + 1);
+    cycles(20);
+    answer(a, at);
+
+    // a new miss of the group while the backlog leaves
+    c = fresh_group(s[8], s[7:0], {flip13 ? ~b[13] : b[13], low});
+    cycles(2);
+    delay_min = 30;
+    delay_max = 30;
+    hold = 0;
+    q_y[0] = send_at(y);
+    q_y[1] = send_at(y);
+    q_c = send_at(c);
+    q_y[2] = send_at(y);
+    q_y[3] = send_at(y);
+    drain();
+
+    due = accept_at[q_c % QN] + 7;
+    earlier = -1;
+    later = -1;
+    waiting = 0;
+    for (int q = first; q < q_c; q++) begin
+      if (out_at[q % QN] == due - 1)
+        earlier = q;
+      if (out_at[q % QN] == due + 1)
+        later = q;
+      if (same_group(q_id[q % QN], c) && out_at[q % QN] > due)
+        waiting++;
+    end
+    group_checks++;
+    $display("%s: set %0h group %0h, miss accepted %0d with bit 13 %0s, %0d older records of its group still waiting at %0d",
+             name, s, low, accept_at[q_c % QN], flip13 ? "changed" : "equal", waiting, due);
+    if (waiting == 0)
+      model.fail($sformatf("%s: set %0h: no older record of the group waited when its new miss entered", name, s));
+    check_edge(name, q_y[0], due, $sformatf("oldest waiting record of group %0h", y[12:9]));
+    group_checks++;
+    if (earlier < 0 || later < 0 || !same_group(q_id[earlier % QN], c) || !same_group(q_id[later % QN], c))
+      model.fail($sformatf("%s: set %0h: the group did not leave on both sides of the skipped cycle", name, s));
+  endtask
+
+  task automatic t_group_newest();
+    start();
+    defaults();
+    for (int variant = 0; variant < 8; variant++)
+      newest_episode("group_newest", variant, variant >= 4);
+    $display("group_newest: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // Records of a held miss's group enter the window on each side of its response, one of them in the
+  // broadcast cycle; records of another bank follow, so that the install finds its bank free.
+  task automatic t_group_broadcast();
+    logic [39:0] a;
+    logic [39:0] h;
+    logic [39:0] x;
+    logic [39:0] pick;
+    logic [8:0] s;
+    int q_g [$];
+    int r0;
+    int at;
+    int entered;
+    string kind;
+    start();
+    defaults();
+    delay_min = 0;
+    delay_max = 0;
+    broadcast_merged = 0;
+    broadcast_other = 0;
+    for (int pattern = 0; pattern < 4; pattern++)
+      for (int offset = 0; offset < 8; offset++) begin
+        s = variant_set(pattern * 8 + offset);
+        s[7:0] = s[7:0] ^ 8'(offset);
+        h = fresh_group(s[8], s[7:0], 5'(pattern * 9 + offset));
+        x = fresh(~s[8], s[7:0]);
+        cache('{h, x});
+        hold = 1;
+        release_mask = 0;
+        r0 = fill_requests;
+        a = fresh_low(s[8], s[7:0], h[12:9]);
+        q_g = {};
+        q_g.push_back(send_at(a));
+        wait_requests(r0 + 1);
+        cycles(10);
+        for (int i = 0; i < offset + 3; i++) begin
+          case (pattern)
+            0: pick = a;
+            1: pick = h;
+            2: pick = (i % 2) ? h : a;
+            default: pick = (i % 3 == 0) ? h : a;
+          endcase
+          q_g.push_back(send_at(pick));
+        end
+        for (int i = 0; i < 6; i++)
+          void'(send_at(x));
+        cycles(offset);
+        answer(a, at);
+        drain();
+        check_released("group_broadcast", q_g, at, "of the miss's group");
+        entered = -1;
+        foreach (q_g[k])
+          if (accept_at[q_g[k] % QN] + 3 == at + 1)
+            entered = q_g[k];
+        if (entered >= 0) begin
+          if (q_id[entered % QN] == a) begin
+            broadcast_merged++;
+            kind = "merged";
+          end else begin
+            broadcast_other++;
+            kind = "another identifier";
+          end
+          $display("group_broadcast: pattern %0d offset %0d, ray %0h (%s) entered the window in the broadcast cycle, edge %0d",
+                   pattern, offset, entered, kind, at + 1);
+        end
+        hold = 0;
+      end
+    group_checks++;
+    $display("group_broadcast: records entering in the broadcast cycle, merged %0d, other identifiers of the group %0d",
+             broadcast_merged, broadcast_other);
+    if (broadcast_merged == 0 || broadcast_other == 0)
+      model.fail("group_broadcast: the sweep did not place both kinds of record in the broadcast cycle");
+    $display("group_broadcast: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // Each reset at its minimum length, with misses of two groups of one set held and hits of a third group
+  // streaming past. The main reset is asserted at a different edge around the response of the first miss, and
+  // the stream must resume at the first edge with rec_ready high; both misses are then made again and answered
+  // in the other order. Through a configuration reset alone the hits keep passing and both groups stay held.
+  task automatic t_group_resets();
+    logic [39:0] a;
+    logic [39:0] b;
+    logic [39:0] h;
+    logic [8:0] s;
+    logic [3:0] low;
+    int q_a [2];
+    int q_b [2];
+    int q_h [$];
+    int r0;
+    int at;
+    int t;
+    int resumed;
+    int tag_a;
+    int tag_b;
+    bit main;
+    bit configuration;
+    string name;
+    start();
+    defaults();
+    delay_min = 0;
+    delay_max = 0;
+    for (int which = 1; which <= 3; which++)
+      for (int offset = 0; offset < 4; offset++) begin
+        main = which[0];
+        configuration = which[1];
+        name = which == 1 ? "main" : which == 2 ? "configuration" : "both";
+        s = variant_set(offset + which);
+        low = variant_low(offset + 4 * which);
+        h = fresh_low(s[8], s[7:0], ~low);
+        cache('{h});
+        hold = 1;
+        release_mask = 0;
+        r0 = fill_requests;
+        a = fresh_low(s[8], s[7:0], low);
+        b = fresh_low(s[8], s[7:0], low ^ 4'(1 << offset));
+        q_a[0] = send_at(a);
+        q_b[0] = send_at(b);
+        q_a[1] = send_at(a);
+        q_b[1] = send_at(b);
+        wait_requests(r0 + 2);
+        cycles(8);
+        tag_a = tag_for(a);
+        tag_b = tag_for(b);
+
+        q_h = {};
+        for (int i = 0; i < 24; i++)
+          q_h.push_back(send_at(h));
+        t = main ? tag_a : -1;
+        if (t >= 0) begin
+          rsp_at[t] = -1;
+          release_mask[t] = 1;
+        end
+        cycles(offset);
+        reset_pulse(main, configuration, 0.3);
+        release_mask = 0;
+        at = t >= 0 ? rsp_at[t] : -1;
+        if (main)
+          $display("group_resets: %s reset asserted %0d edges after the release of the first miss, response at %0d",
+                   name, offset, at);
+
+        if (!main) begin
+          // the main domain goes on as without the reset
+          cycles(40);
+          foreach (q_h[k])
+            check_edge("group_resets", q_h[k], accept_at[q_h[k] % QN] + 7, "hit of a third group");
+          foreach (q_a[k])
+            check_waiting("group_resets", q_a[k], "of the first group");
+          // the table base now reads 0, so the pending requests are found by the tags taken before the reset
+          answer_tag(tag_a, at);
+          cycles(12);
+          check_released("group_resets", '{q_a[0], q_a[1]}, at, "of the first group");
+          foreach (q_b[k])
+            check_waiting("group_resets", q_b[k], "of the second group");
+          answer_tag(tag_b, at);
+          drain();
+          check_released("group_resets", '{q_b[0], q_b[1]}, at, "of the second group");
+          set_base(base_now);
+          wreg(REG_CTRL, 32'h1);
+        end else begin
+          // records in the block are lost and the cache is empty, so the stream misses once and merges
+          hold = 0;
+          if (configuration) begin
+            cycles(4);
+            set_base(base_now);
+            wreg(REG_CTRL, 32'h1);
+          end
+          drain();
+          resumed = -1;
+          foreach (q_h[k])
+            if (accept_at[q_h[k] % QN] > 0 && (resumed < 0 || accept_at[q_h[k] % QN] < resumed)
+                && accept_at[q_h[k] % QN] >= ready_back)
+              resumed = accept_at[q_h[k] % QN];
+          group_checks++;
+          $display("group_resets: after the %s reset rec_ready rose at %0d, the stream resumed at %0d", name, ready_back,
+                   resumed);
+          if (resumed != ready_back)
+            model.fail($sformatf("group_resets: after the %s reset the first record was taken at %0d, rec_ready rose at %0d",
+                                 name, resumed, ready_back));
+
+          // both misses again, answered in the other order
+          hold = 1;
+          release_mask = 0;
+          r0 = fill_requests;
+          q_a[0] = send_at(a);
+          q_b[0] = send_at(b);
+          q_a[1] = send_at(a);
+          q_b[1] = send_at(b);
+          wait_requests(r0 + 2);
+          cycles(8);
+          answer(b, at);
+          cycles(12);
+          check_released("group_resets", '{q_b[0], q_b[1]}, at, "of the second group, answered first");
+          foreach (q_a[k])
+            check_waiting("group_resets", q_a[k], "of the first group");
+          answer(a, at);
+          drain();
+          check_released("group_resets", '{q_a[0], q_a[1]}, at, "of the first group");
+        end
+        hold = 0;
+        cycles(16);
+      end
+    $display("group_resets: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // grouping field of every transfer, by queue position
+  logic [4:0] out_field [QN];
+
+  always @(posedge clk) begin : fields
+    if (!chaos && !booting && xlt_valid && xlt_ready)
+      out_field[int'(xlt_data[23:0]) % QN] = xlt_data[191:187];
+  end
+
+  function automatic int miss_group(int variant, int k);
+    return variant < 12 ? (k + variant / 6) % 2 : (k / 2 + variant) % 2;
+  endfunction
+
+  // Misses of two groups of one set follow each other one to three cycles apart while released records of both
+  // groups leave, so the newest-miss register must load at every allocation. The select cycle after each
+  // allocation issues the oldest waiting record of the other group. The groups alternate at every miss in the
+  // first 12 variants and at every second miss in the last 6.
+  task automatic t_newest_miss_alternate_groups();
+    logic [39:0] h [2];
+    logic [39:0] m [2];
+    logic [39:0] x;
+    logic [8:0] s;
+    logic [3:0] low [2];
+    int tag [2];
+    int at [2];
+    int oldest [2];
+    int q_m [4];
+    int first;
+    int backlog_end;
+    int gap;
+    int g;
+    int due;
+    int skipped;
+    int unchecked;
+    int r0;
+    int t0;
+    start();
+    defaults();
+    skipped = 0;
+    unchecked = 0;
+    for (int variant = 0; variant < 18; variant++) begin
+      s = variant_set(variant);
+      low[0] = variant_low(variant);
+      low[1] = low[0] ^ 4'(1 << (variant % 4));
+      gap = 1 + variant % 3;
+      for (int k = 0; k < 2; k++)
+        h[k] = fresh_low(s[8], s[7:0], low[k]);
+      x = fresh(~s[8], s[7:0]);
+      cache('{h[0], h[1], x});
+
+      // a backlog of both groups, each held by its own miss, with more of group 0, which is answered first
+      delay_min = 0;
+      delay_max = 0;
+      hold = 1;
+      release_mask = 0;
+      r0 = fill_requests;
+      for (int k = 0; k < 2; k++)
+        m[k] = fresh_low(s[8], s[7:0], low[k]);
+      first = send_at(m[0]);
+      void'(send_at(m[1]));
+      void'(send_at(h[0]));
+      for (int i = 0; i < 8; i++)
+        void'(send_at(h[i % 2]));
+      backlog_end = q_tail;
+      wait_requests(r0 + 2);
+      cycles(10);
+
+      // group 0 answered, then group 1 with new misses of the two groups in turn right behind
+      for (int k = 0; k < 2; k++) begin
+        tag[k] = tag_for(m[k]);
+        if (tag[k] < 0)
+          model.fail("newest_miss_alternate_groups: no fill request is pending for a backlog miss");
+      end
+      answer_tag(tag[0], at[0]);
+      if (tag[1] >= 0) begin
+        rsp_at[tag[1]] = -1;
+        release_mask[tag[1]] = 1;
+      end
+      for (int k = 0; k < 4; k++) begin
+        q_m[k] = send_at(fresh_low(s[8], s[7:0], low[miss_group(variant, k)]));
+        for (int i = 1; i < gap; i++)
+          void'(send_at(x));
+      end
+      t0 = cycle;
+      while (tag[1] >= 0 && rsp_at[tag[1]] < 0 && cycle - t0 < 100)
+        @(posedge clk);
+      release_mask = 0;
+      at[1] = tag[1] >= 0 ? rsp_at[tag[1]] : -1;
+      cycles(30);
+      hold = 0;
+      drain();
+
+      // a backlog record is eligible from the fifth edge after its group's response
+      for (int k = 0; k < 4; k++) begin
+        g = miss_group(variant, k);
+        due = accept_at[q_m[k] % QN] + 7;
+        for (int j = 0; j < 2; j++) begin
+          oldest[j] = -1;
+          for (int q = first; q < backlog_end; q++)
+            if (oldest[j] < 0 && same_group(q_id[q % QN], m[j]) && out_at[q % QN] >= due && at[j] >= 0 && due >= at[j] + 5)
+              oldest[j] = q;
+        end
+        $display("newest_miss_alternate_groups: variant %0d gap %0d, miss %0d of group %0h accepted %0d, responses %0d %0d, oldest waiting %0h %0h",
+                 variant, gap, k, low[g], accept_at[q_m[k] % QN], at[0], at[1], oldest[0], oldest[1]);
+        if (oldest[1 - g] < 0)
+          unchecked++;
+        else begin
+          check_edge("newest_miss_alternate_groups", oldest[1 - g], due,
+                     $sformatf("oldest waiting record of group %0h, in the select cycle after a miss of group %0h", low[1 - g], low[g]));
+          if (oldest[g] >= 0 && oldest[g] < oldest[1 - g])
+            skipped++;
+        end
+      end
+    end
+    group_checks++;
+    $display("newest_miss_alternate_groups: %0d select cycles passed over an older record of the miss's group, %0d not judged",
+             skipped, unchecked);
+    if (skipped < 18)
+      model.fail($sformatf("newest_miss_alternate_groups: only %0d select cycles had an older record of the new miss's group waiting",
+                           skipped));
+    $display("newest_miss_alternate_groups: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // A record of the miss's set and bits 12:9 waits behind it whatever its bit 13, at window entry and in the
+  // select cycle after the allocation. One changed bit of 12:9 makes another group.
+  task automatic t_group_bit13();
+    logic [39:0] x;
+    logic [39:0] y;
+    logic [39:0] z;
+    logic [8:0] s;
+    logic [3:0] low;
+    int q_x [2];
+    int q_y [2];
+    int q_z;
+    int r0;
+    int at;
+    start();
+    defaults();
+    for (int variant = 0; variant < 8; variant++) begin
+      delay_min = 0;
+      delay_max = 0;
+      s = variant_set(variant);
+      low = variant_low(variant);
+      x = fresh_group(s[8], s[7:0], {variant[0], low});
+      y = fresh_group(s[8], s[7:0], {~variant[0], low});
+      z = fresh_group(s[8], s[7:0], {variant[0], low ^ 4'(1 << (variant % 4))});
+      cache('{y, z});
+      hold = 1;
+      release_mask = 0;
+      r0 = fill_requests;
+      q_x[0] = send_at(x);
+      q_y[0] = send_at(y);
+      q_z = send_at(z);
+      q_x[1] = send_at(x);
+      q_y[1] = send_at(y);
+      wait_requests(r0 + 1);
+      cycles(10);
+      check_edge("group_bit13", q_z, accept_at[q_z % QN] + 7, "with bit 13 equal and one bit of 12:9 changed");
+      foreach (q_y[k])
+        check_waiting("group_bit13", q_y[k], "with bit 13 changed");
+      answer(x, at);
+      cycles(12);
+      check_released("group_bit13", '{q_x[0], q_y[0], q_x[1], q_y[1]}, at, "of the miss's group");
+      group_checks++;
+      if (out_field[q_y[0] % QN] == out_field[q_x[0] % QN])
+        model.fail($sformatf("group_bit13: ray %0h carries the grouping field %0h of its miss", q_y[0], out_field[q_y[0] % QN]));
+      hold = 0;
+      drain();
+      newest_episode("group_bit13", variant, 1);
+    end
+    $display("group_bit13: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // The output's grouping field is not the order group. A hit of another set, or of the miss's set number in
+  // the other bank, with the miss's field passes it, and so does a hit of the miss's set whose field differs in
+  // bit 9, while one whose field differs in bit 13 waits behind it. The first variant is bank 0 set 5, field 3
+  // against set 9 and field 19.
+  task automatic t_group_other_set();
+    logic [39:0] m;
+    logic [39:0] other_set;
+    logic [39:0] other_bank;
+    logic [39:0] y;
+    logic [39:0] w;
+    logic [8:0] s;
+    logic [8:0] t;
+    logic [4:0] field;
+    int q_m [2];
+    int q_y [2];
+    int q_pass [4];
+    int r0;
+    int at;
+    start();
+    defaults();
+    delay_min = 0;
+    delay_max = 0;
+    for (int variant = 0; variant < 8; variant++) begin
+      if (variant == 0) begin
+        s = 9'd5;
+        t = 9'd9;
+        field = 5'd3;
+      end else begin
+        s = variant_set(variant) ^ 9'(variant * 37);
+        t = s ^ 9'(1 << (variant % 8));
+        field = 5'(variant * 7 + 1);
+      end
+      m = fresh_group(s[8], s[7:0], field);
+      other_set = fresh_group(t[8], t[7:0], field);
+      other_bank = fresh_group(~s[8], s[7:0], field);
+      y = fresh_group(s[8], s[7:0], field ^ 5'h10);
+      w = fresh_group(s[8], s[7:0], field ^ 5'h01);
+      cache('{other_set, other_bank, y, w});
+      hold = 1;
+      release_mask = 0;
+      r0 = fill_requests;
+      q_m[0] = send_at(m);
+      q_y[0] = send_at(y);
+      q_pass[0] = send_at(other_set);
+      q_pass[1] = send_at(other_bank);
+      q_m[1] = send_at(m);
+      q_y[1] = send_at(y);
+      q_pass[2] = send_at(other_set);
+      q_pass[3] = send_at(w);
+      wait_requests(r0 + 1);
+      cycles(10);
+      foreach (q_pass[k]) begin
+        check_edge("group_other_set", q_pass[k], accept_at[q_pass[k] % QN] + 7,
+                   $sformatf("with grouping field %0h in set %0h", q_id[q_pass[k] % QN][13:9], id_index(q_id[q_pass[k] % QN])));
+        group_checks++;
+        if (out_field[q_pass[k] % QN] != q_id[q_pass[k] % QN][13:9])
+          model.fail($sformatf("group_other_set: ray %0h left with grouping field %0h, expected %0h", q_pass[k],
+                               out_field[q_pass[k] % QN], q_id[q_pass[k] % QN][13:9]));
+      end
+      foreach (q_y[k])
+        check_waiting("group_other_set", q_y[k], $sformatf("of the miss's set with grouping field %0h", field ^ 5'h10));
+      answer(m, at);
+      cycles(12);
+      check_released("group_other_set", '{q_m[0], q_y[0], q_m[1], q_y[1]}, at, "of the miss's group");
+      group_checks++;
+      if (out_field[q_y[0] % QN] != (field ^ 5'h10) || out_field[q_m[0] % QN] != field)
+        model.fail($sformatf("group_other_set: the miss and its group left with grouping fields %0h and %0h, expected %0h and %0h",
+                             out_field[q_m[0] % QN], out_field[q_y[0] % QN], field, field ^ 5'h10));
+      hold = 0;
+      drain();
+    end
+    $display("group_other_set: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
+  // Misses A then B of one group with different identifiers, a hit C of another group of the set, and A answered
+  // last: C leaves before both, and B with the later records of the group waits for A.
+  task automatic t_two_misses_one_group();
+    logic [39:0] a;
+    logic [39:0] b;
+    logic [39:0] c;
+    logic [39:0] g;
+    logic [8:0] s;
+    logic [3:0] low;
+    int q_a [2];
+    int q_b [2];
+    int q_c [2];
+    int q_g;
+    int r0;
+    int at;
+    int at_b;
+    start();
+    defaults();
+    delay_min = 0;
+    delay_max = 0;
+    for (int variant = 0; variant < 8; variant++) begin
+      s = variant_set(variant);
+      low = variant_low(variant);
+      a = fresh_low(s[8], s[7:0], low);
+      b = fresh_group(s[8], s[7:0], {variant < 4 ? a[13] : ~a[13], low});
+      c = fresh_low(s[8], s[7:0], low ^ 4'(1 << (variant % 4)));
+      g = fresh_low(s[8], s[7:0], low);
+      cache('{c, g});
+      hold = 1;
+      release_mask = 0;
+      r0 = fill_requests;
+      q_a[0] = send_at(a);
+      q_b[0] = send_at(b);
+      q_c[0] = send_at(c);
+      q_g = send_at(g);
+      q_b[1] = send_at(b);
+      q_c[1] = send_at(c);
+      q_a[1] = send_at(a);
+      wait_requests(r0 + 2);
+      cycles(10);
+      foreach (q_c[k])
+        check_edge("two_misses_one_group", q_c[k], accept_at[q_c[k] % QN] + 7, "of another group of the set");
+      answer(b, at_b);
+      cycles(12);
+      foreach (q_b[k])
+        check_waiting("two_misses_one_group", q_b[k], "of the second miss, answered first");
+      check_waiting("two_misses_one_group", q_g, "of the group, behind both misses");
+      answer(a, at);
+      cycles(12);
+      check_released("two_misses_one_group", '{q_a[0], q_b[0], q_g, q_b[1], q_a[1]}, at, "of the group, released by the first miss");
+      hold = 0;
+      drain();
+    end
+    $display("two_misses_one_group: %0d edge checks", group_checks);
+    cycles(30);
+    read_all();
+  endtask
+
   initial begin : run
     string names [$];
     int from;
@@ -2832,6 +3761,8 @@
       watch_set = -1;
     unexpected_wanted = 0;
     started = 0;
+    ready_wait = 0;
+    ready_back = -1;
     defaults();
     $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
 
@@ -2845,6 +3776,7 @@
     foreach (names[k]) begin
       if (names.size() > 1)
         $display("test %s at cycle %0d", names[k], cycle);
+      group_checks = 0;
       // every test is forked into a process of its own, because Verilator compiles one process into one
       // coroutine and a single coroutine holding every test takes the C++ compiler many minutes
       case (names[k])
@@ -2864,6 +3796,16 @@
         "replacement_race": fork t_replacement_race(); join
         "parity_clear_race": fork t_parity_clear_race(); join
         "reset_entry": fork t_reset_entry(); join
+        "group_pass": fork t_group_pass(); join
+        "group_hold": fork t_group_hold(); join
+        "group_order": fork t_group_order(); join
+        "group_newest": fork t_group_newest(); join
+        "group_broadcast": fork t_group_broadcast(); join
+        "group_resets": fork t_group_resets(); join
+        "newest_miss_alternate_groups": fork t_newest_miss_alternate_groups(); join
+        "group_bit13": fork t_group_bit13(); join
+        "group_other_set": fork t_group_other_set(); join
+        "two_misses_one_group": fork t_two_misses_one_group(); join
         default: model.fail($sformatf("unknown test %s", names[k]));
       endcase
     end
