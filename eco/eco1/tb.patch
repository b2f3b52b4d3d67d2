diff --git a/tb/ecs_tb.sv b/tb/ecs_tb.sv
index 6365f12..6f1f382 100644
--- a/tb/ecs_tb.sv
+++ b/tb/ecs_tb.sv
@@ -40,6 +40,34 @@ module ecs_tb;
   // stop takes hold and two in the output register.
   localparam int XOFF_CREDITS = 4;
   localparam int XOFF_CYCLES = 8;
+  // Bench against model at full ports
+  localparam int SHARE_PER_MILLE = 15;
+  localparam int SHARE_PERCENT = 5;
+  localparam int SHARE_CREDITS = 3;
+  localparam int MEAN_PERCENT = 15;
+  localparam int PORT_PERCENT = 12;
+  localparam int POLLS_PER_CREDIT = 2;
+  // Worked example and its single port: at least 99% of the rate that the flows ask. Flows that
+  // share slots are served late and lose more than the one slot per credit of a flow alone, by
+  // how much depends on the order of their activation.
+  localparam int WORKED_PER_KCYCLE = 594;
+  localparam int WORKED_PORT_PER_MILLE = 990;
+  // Workload activated in bank order, in the window of 4,096 cycles from 5,000 cycles after the
+  // last activation: at least 0.64 credits a cycle, as release 1.0
+  localparam int BANK_ORDER_PER_KCYCLE = 640;
+  localparam int DEMAND_PER_MILLE = 970;
+  // Overfilled port: cycles before and in the window
+  localparam int OVERFILL_SETTLE = 6000;
+  localparam int OVERFILL_CYCLES = 40000;
+  // One flow at a step of two slots on each port in turn, against a token every 40 cycles
+  localparam int LONE_STEP = 16;
+  localparam int LONE_INTERVAL = 40;
+  localparam int LONE_SETTLE = 3000;
+  localparam int LONE_CYCLES = 1024;
+  // Step 10 class under overload, per mille. The window is fixed because the model serves
+  // against a later sp than the RTL and sits about 20 per mille below it.
+  localparam int OVERLOAD_LOW = 600;
+  localparam int OVERLOAD_HIGH = 680;
   localparam int INIT_CYCLES = 256;
   localparam int INIT_EARLY = 6;
   localparam int INIT_LATE = 40;
@@ -811,13 +839,25 @@ module ecs_tb;
       fail($sformatf("%s: flow %0d got %0d credits, expected %0d", name, flow, flow_credits[flow], expected));
   endtask
 
-  // Read an expected-figure file of the reference model
+  // Wait +delay cycles (0 by default) before an activation, so that runs of one case can start at
+  // other times against the pacers and the wheel
+  task automatic start_delay();
+    int delay;
+    delay = 0;
+    void'($value$plusargs("delay=%d", delay));
+    cycles(delay);
+  endtask
+
+  // Read an expected-figure file of the reference model from +cases (tests/cases/ by default)
   task automatic load_figures(input string name, input int tag);
+    string folder;
+    folder = "tests/cases/";
+    void'($value$plusargs("cases=%s", folder));
     for (int i = 0; i < 128; i++)
       figure[i] = 32'hFFFF_FFFF;
-    $readmemh({"tests/cases/", name, ".mem"}, figure);
+    $readmemh({folder, name, ".mem"}, figure);
     if (figure[0] !== 32'hEC5C_0000 + 32'(tag))
-      fail($sformatf("tests/cases/%s.mem missing or stale (tag %h)", name, figure[0]));
+      fail($sformatf("%s%s.mem missing or stale (tag %h)", folder, name, figure[0]));
   endtask
 
   // Reset sequence of the APB domain
@@ -1001,8 +1041,12 @@ module ecs_tb;
     int total;
     int mean_gap;
     int rates[3];
+    int shares[3];
     int longest;
+    longint warm_start;
+    int port_start;
     logic [31:0] data;
+    logic [31:0] refusals;
     load_figures("pacing", 2);
     wait_ready();
     set_interval(7, 16);
@@ -1016,7 +1060,12 @@ module ecs_tb;
     send(21, ACTIVE, 3000);
     send(22, ACTIVE, 3000);
     send(30, ACTIVE, 30);
-    cycles(400);
+
+    // Read REFUSAL_COUNT inside the warm-up, so that the ports tested later keep their timing
+    warm_start = cycle;
+    port_start = port_credits[7];
+    apb_read(REFUSAL_COUNT, refusals);
+    cycles(400 - int'(cycle - warm_start));
     for (int i = 0; i < 3; i++)
       window[i] = flow_credits[20 + i];
     cycles(4800);
@@ -1025,14 +1074,24 @@ module ecs_tb;
       window[i] = flow_credits[20 + i] - window[i];
       total += window[i];
     end
+    for (int i = 0; i < 3; i++)
+      shares[i] = total > 0 ? (1000 * window[i] + total / 2) / total : 0;
     note($sformatf("port 7 sent %0d credits in 4,800 cycles: flows 20, 21, 22 got %0d, %0d, %0d (model %0d, %0d, %0d per mille)",
                    total, window[0], window[1], window[2], figure[1], figure[2], figure[3]));
+    note($sformatf("port 7 shares %0d, %0d, %0d per mille", shares[0], shares[1], shares[2]));
     if (total * 10 < int'(figure[4]) * 9)
       fail($sformatf("port 7 sent %0d credits, below 90%% of its %0d tokens", total, figure[4]));
     for (int i = 0; i < 3; i++)
       if (window[i] * 10 < total)
         fail($sformatf("flow %0d starves on its oversubscribed port: %0d of %0d credits", 20 + i, window[i], total));
 
+    // Compare the weighted shares with the model
+    for (int i = 0; i < 3; i++)
+      if (shares[i] < int'(figure[1 + i]) - SHARE_PER_MILLE || shares[i] > int'(figure[1 + i]) + SHARE_PER_MILLE)
+        fail($sformatf("flow %0d has %0d per mille of port 7, model %0d", 20 + i, shares[i], figure[1 + i]));
+    if (window[0] <= window[1] || window[0] <= window[2])
+      fail($sformatf("flow 20 at twice the weight got %0d credits against %0d and %0d", window[0], window[1], window[2]));
+
     // Shaped flow
     check_count(30, 30, "shaped flow");
     mean_gap = int'(flow_last[30] - flow_first[30]) / 29;
@@ -1041,8 +1100,12 @@ module ecs_tb;
     if (flow_min_gap[30] < int'(figure[5]) - 4 || mean_gap < int'(figure[6]) - 2 || mean_gap > int'(figure[6]) + 4)
       fail("shaped flow 30 does not keep its shaper interval");
     apb_read(REFUSAL_COUNT, data);
+    note($sformatf("port 7 refused %0d services for %0d credits from the warm-up to the end of the window (model %0d polls in the window)",
+                   data - refusals, port_credits[7] - port_start, figure[10]));
     if (data == 0)
       fail("REFUSAL_COUNT is zero with port 7 oversubscribed");
+    if (data - refusals > 32'(POLLS_PER_CREDIT * (port_credits[7] - port_start)))
+      fail($sformatf("port 7 refused %0d services for %0d credits", data - refusals, port_credits[7] - port_start));
     for (int i = 0; i < 3; i++)
       send(20 + i, IDLE, 0);
     drain(4000);
@@ -1147,6 +1210,199 @@ module ecs_tb;
       if (span < 7 * (256 + 7 * p) - 10 || span > 12 * (256 + 7 * p))
         fail($sformatf("port %0d at interval %0d sent 12 credits over %0d cycles", p, 256 + 7 * p, span));
     end
+
+    test_shares();
+    test_scale();
+    test_overfill();
+    test_worked_port();
+    test_worked_grouped();
+  endtask
+
+  // Ten flows at weights 4:2:1 on port 12, paced to a token every 8 cycles, two of them
+  // shaped, beside eight flows on open ports 13 to 20
+  task automatic test_shares();
+    int flows[10] = '{60, 61, 62, 63, 64, 65, 66, 67, 68, 69};
+    int steps[10] = '{4, 4, 4, 8, 8, 8, 16, 16, 4, 8};
+    int shapers[10] = '{0, 0, 0, 0, 0, 0, 0, 0, 200, 150};
+    int window_cycles;
+    int counts[10];
+    int open_start;
+    int open_credits;
+    int open_allowed;
+    int total;
+    int shaped;
+    int units;
+    int worst;
+    logic [31:0] refusals[2];
+    load_figures("shares", 11);
+    window_cycles = 40000;
+    note("ten flows at weights 4:2:1 on port 12 at an interval of 8 cycles, eight flows on open ports 13 to 20");
+    set_interval(12, 8);
+    for (int p = 13; p <= 20; p++)
+      set_interval(p, 1);
+    for (int i = 0; i < 10; i++)
+      configure(flows[i], 8 * steps[i], shapers[i], 12);
+    for (int i = 0; i < 8; i++)
+      configure(80 + i, 8 * 16, 0, 13 + i);
+    flush();
+    for (int i = 0; i < 10; i++)
+      send(flows[i], ACTIVE, 60000);
+    for (int i = 0; i < 8; i++)
+      send(80 + i, ACTIVE, 60000);
+    cycles(400);
+
+    // Count over the window
+    for (int i = 0; i < 10; i++)
+      counts[i] = -flow_credits[flows[i]];
+    open_start = 0;
+    for (int i = 0; i < 8; i++)
+      open_start += flow_credits[80 + i];
+    apb_read(REFUSAL_COUNT, refusals[0]);
+    cycles(window_cycles);
+    apb_read(REFUSAL_COUNT, refusals[1]);
+    total = 0;
+    for (int i = 0; i < 10; i++) begin
+      counts[i] += flow_credits[flows[i]];
+      total += counts[i];
+    end
+    open_credits = -open_start;
+    for (int i = 0; i < 8; i++)
+      open_credits += flow_credits[80 + i];
+    note($sformatf("port 12 sent %0d credits in %0d cycles with %0d refusals (model %0d credits, %0d polls)",
+                   total, window_cycles, refusals[1] - refusals[0], figure[1], figure[2]));
+    note($sformatf("flows on ports 13 to 20 got %0d credits (model %0d)", open_credits, figure[3]));
+
+    // Compare each flow with the model
+    for (int i = 0; i < 10; i++) begin
+      int expected;
+      int allowed;
+      expected = int'(figure[4 + 2 * i]);
+      allowed = max_int(SHARE_CREDITS, expected * SHARE_PERCENT / 100);
+      note($sformatf("flow %0d (step %0d slots, shaper %0d): %0d credits (model %0d)",
+                     flows[i], steps[i], shapers[i], counts[i], expected));
+      if (counts[i] < expected - allowed || counts[i] > expected + allowed)
+        fail($sformatf("flow %0d got %0d credits on port 12, model %0d", flows[i], counts[i], expected));
+    end
+
+    // A shaped flow gets its shaper rate, the others share the rest by weight
+    shaped = 0;
+    units = 0;
+    for (int i = 0; i < 10; i++)
+      if (shapers[i] > 0)
+        shaped += window_cycles / (4 * shapers[i]);
+      else
+        units += 16 / steps[i];
+    worst = 0;
+    for (int i = 0; i < 10; i++) begin
+      int share;
+      share = shapers[i] > 0 ? window_cycles / (4 * shapers[i]) : (total - shaped) * (16 / steps[i]) / units;
+      if (share > 0)
+        worst = max_int(worst, (counts[i] > share ? counts[i] - share : share - counts[i]) * 1000 / share);
+      if (share <= 0 || (counts[i] - share) * 100 > 15 * share || (share - counts[i]) * 100 > 15 * share)
+        fail($sformatf("flow %0d got %0d credits against its weighted share of %0d", flows[i], counts[i], share));
+    end
+    note($sformatf("largest deviation of a flow on port 12 from its share %0d per mille", worst));
+    if (refusals[1] - refusals[0] > 32'(POLLS_PER_CREDIT * total))
+      fail($sformatf("port 12 refused %0d services for %0d credits", refusals[1] - refusals[0], total));
+
+    // Compare the open ports with the model. Each of their credits comes a slot after its step,
+    // because sp has moved on by P3, so they stay near 94% of their demand of 5,000.
+    open_allowed = max_int(SHARE_CREDITS, int'(figure[3]) * SHARE_PERCENT / 100);
+    if (open_credits < int'(figure[3]) - open_allowed || open_credits > int'(figure[3]) + open_allowed)
+      fail($sformatf("flows on open ports 13 to 20 got %0d credits, model %0d", open_credits, figure[3]));
+
+    for (int i = 0; i < 10; i++)
+      send(flows[i], IDLE, 0);
+    for (int i = 0; i < 8; i++)
+      send(80 + i, IDLE, 0);
+    drain(4000);
+  endtask
+
+  // Raise each port's scale with sixteen flows, then leave one of them and watch the scale come
+  // back down. One port at a time, because REFUSAL_COUNT counts the refusals of every port.
+  task automatic test_scale();
+    int keeper;
+    int count;
+    int port_start;
+    int port_sent;
+    int polls;
+    int slowest;
+    int late;
+    int worst_polls;
+    int fewest_late;
+    int shortest_slow;
+    longint idle_cycle;
+    longint last_stamp;
+    logic [31:0] refusals[2];
+    keeper = 1100;
+    worst_polls = 0;
+    fewest_late = 1000;
+    shortest_slow = 1000000;
+    note("every port in turn: sixteen flows at 16 slots against a token every 32 cycles, then one");
+    for (int p = 0; p < PORTS; p++) begin
+      set_interval(p, 32);
+      for (int f = 0; f < 16; f++)
+        configure(keeper + f, 8 * 16, 0, p);
+      flush();
+      for (int f = 0; f < 16; f++)
+        send(keeper + f, ACTIVE, f == 0 ? 200 : 60);
+
+      // Count polls per credit once the scale has climbed near 8
+      cycles(1000);
+      port_start = port_credits[p];
+      apb_read(REFUSAL_COUNT, refusals[0]);
+      cycles(1024);
+      apb_read(REFUSAL_COUNT, refusals[1]);
+      port_sent = port_credits[p] - port_start;
+      polls = int'(refusals[1] - refusals[0]);
+      worst_polls = max_int(worst_polls, port_sent > 0 ? 100 * polls / port_sent : 100000);
+      if (port_sent * 10 < 9 * 32)
+        fail($sformatf("port %0d sent %0d credits for 32 tokens with sixteen flows", p, port_sent));
+      if (polls > POLLS_PER_CREDIT * port_sent)
+        fail($sformatf("port %0d refused %0d services for %0d credits with sixteen flows", p, polls, port_sent));
+
+      // Hold the port to the specification's 0.5 refusals per credit once its scale has settled
+      if (2 * polls > port_sent)
+        fail($sformatf("port %0d refused %0d services for %0d credits with its scale settled, above 0.5 per credit", p, polls, port_sent));
+
+      // Leave the keeper alone and time its credits
+      for (int f = 1; f < 16; f++)
+        send(keeper + f, IDLE, 0);
+      wait_sent(200);
+      idle_cycle = cycle;
+      count = flow_credits[keeper];
+      last_stamp = idle_cycle + 256;
+      slowest = 0;
+      late = 0;
+      while (cycle < idle_cycle + 3072) begin
+        cycles(1);
+        if (flow_credits[keeper] != count) begin
+          count = flow_credits[keeper];
+          if (cycle > idle_cycle + 256 && cycle <= idle_cycle + 1024) begin
+            slowest = max_int(slowest, int'(cycle - last_stamp));
+            last_stamp = cycle;
+          end
+          if (cycle > idle_cycle + 2048)
+            late++;
+        end
+      end
+      shortest_slow = min_int(shortest_slow, slowest);
+      fewest_late = min_int(fewest_late, late);
+      // Expect one wait of more than two steps, because the scale comes down one step a token
+      if (slowest < 128)
+        fail($sformatf("port %0d: flow %0d waited at most %0d cycles between credits after the others left, so its scale was never raised",
+                       p, keeper, slowest));
+      // Allow two of the sixteen steps for the phase of the window and the wheel
+      if (late < 14)
+        fail($sformatf("port %0d: flow %0d got %0d credits in 1,024 cycles at a step of 64 cycles, so its scale stayed raised",
+                       p, keeper, late));
+      note($sformatf("port %0d: %0d refusals for %0d credits, longest wait %0d cycles, %0d credits at the end",
+                     p, polls, port_sent, slowest, late));
+      send(keeper, IDLE, 0);
+      drain(4000);
+    end
+    note($sformatf("most polls per 100 credits %0d, shortest slow wait %0d cycles, fewest late credits %0d",
+                   worst_polls, shortest_slow, fewest_late));
   endtask
 
   // fc_xoff on groups of ports
@@ -1378,8 +1634,8 @@ module ecs_tb;
       window[i / 10] += flow_credits[500 + i];
     share = window[0] * 1000 / (window[0] + window[1]);
     note($sformatf("step 10 class share %0d per mille of %0d credits (model %0d)", share, window[0] + window[1], figure[1]));
-    if (share < int'(figure[1]) - 40 || share > int'(figure[1]) + 40)
-      fail($sformatf("weights lost under overload: share %0d per mille", share));
+    if (share < OVERLOAD_LOW || share > OVERLOAD_HIGH)
+      fail($sformatf("weights lost under overload: share %0d per mille, outside %0d to %0d", share, OVERLOAD_LOW, OVERLOAD_HIGH));
     for (int i = 0; i < 20; i++) begin
       if (flow_max_gap[500 + i] > 300)
         fail($sformatf("flow %0d waited %0d cycles between credits under overload", 500 + i, flow_max_gap[500 + i]));
@@ -1562,6 +1818,7 @@ module ecs_tb;
   task automatic test_status();
     int flows[9] = '{350, 351, 352, 353, 354, 355, 356, 330, 340};
     int paused_at[4];
+    logic [31:0] refusals[2];
     load_figures("status", 7);
     wait_ready();
     for (int i = 0; i < 4; i++)
@@ -1595,6 +1852,16 @@ module ecs_tb;
     check_state(356, ACTIVE, 5, -1, "port 50");
     apb_check(ILLEGAL_COUNT, figure[1], "ILLEGAL_COUNT");
 
+    // Count the retries of the flow on port 50, the only flow left in the wheel. Its backoff has
+    // passed 256 slots, so it is refused at most once in 250 slots.
+    apb_read(REFUSAL_COUNT, refusals[0]);
+    cycles(1000);
+    apb_read(REFUSAL_COUNT, refusals[1]);
+    note($sformatf("flow 356 on port 50 refused %0d times in 1,000 cycles", refusals[1] - refusals[0]));
+    if (refusals[1] - refusals[0] > 2)
+      fail($sformatf("flow 356 on port 50 refused %0d times in 1,000 cycles, not on the doubling backoff",
+                     refusals[1] - refusals[0]));
+
     // A second request while credits of the first wait in a held port queue
     note("second request while fc_xoff holds four credits of flow 370 in its port queue");
     configure(370, 8, 0, 24);
@@ -2729,6 +2996,7 @@ module ecs_tb;
     note($sformatf("activate every flow in %s order, then keep the intake busy", order == "bank" ? "bank (flow[2:0])" : "flow"));
     stream_activated = -1;
     stream_index = 0;
+    start_delay();
     stream_on = 1;
     while (stream_activated < 0)
       cycles(1);
@@ -2784,6 +3052,8 @@ module ecs_tb;
     note($sformatf("model rate %0d credits per 1,000 cycles", figure[2]));
     if (rate < 600)
       fail($sformatf("sustained rate %0d credits per 1,000 cycles, below the specification's 600", rate));
+    if (order == "bank" && rate < BANK_ORDER_PER_KCYCLE)
+      fail($sformatf("bank-order rate %0d credits per 1,000 cycles, below %0d", rate, BANK_ORDER_PER_KCYCLE));
     if (share < int'(figure[1]) - 30 || share > int'(figure[1]) + 30)
       fail($sformatf("weight classes share %0d per mille, model %0d", share, figure[1]));
     if (fewest < int'(figure[3]))
@@ -2793,16 +3063,27 @@ module ecs_tb;
       fail($sformatf("ILLEGAL_COUNT %0d, bench accepted %0d illegal messages", data, illegal_total));
   endtask
 
-  // Every flow active while fc_xoff holds half of the ports for the whole window
+  // Every flow active while fc_xoff holds half of the ports for the whole window, and open
+  // port 0 made full by four flows at a step of 4 slots
   task automatic test_blocked();
+    int short_flows[4] = '{0, 48, 96, 144};
     int settle_cycles;
     int window_cycles;
+    int turn_cycles;
     int step;
     int open_flows;
     int received;
     int expected;
     int share;
-    logic [31:0] refusals[2];
+    int port_start;
+    int port_window;
+    int port_turns;
+    int counts[4];
+    int mean;
+    int xoff_flows;
+    int polls;
+    longint refusal_start;
+    logic [31:0] refusals[5];
     logic [31:0] spills[2];
     load_figures("blocked", 9);
     step = int'(figure[3]);
@@ -2817,31 +3098,42 @@ module ecs_tb;
     end
     table_next = 0;
     flush();
+    note("flows 0, 48, 96 and 144 at step 4 slots on port 0 at an interval of 64 cycles");
+    for (int i = 0; i < 4; i++)
+      configure(short_flows[i], 32, 0, 0);
+    set_interval(0, 64);
 
     note("hold the 24 odd ports in fc_xoff, activate every flow, then keep the intake busy");
     xoff_request = 48'hAAAA_AAAA_AAAA;
     stream_activated = -1;
     stream_index = 0;
+    start_delay();
     stream_on = 1;
     while (stream_activated < 0)
       cycles(1);
     note($sformatf("all flows active; measuring after %0d cycles", settle_cycles));
     cycles(settle_cycles);
 
-    // Count the credits of the flows on open ports over the window
+    // Count the credits of the long-step flows on open ports over the window
     open_flows = 0;
     received = 0;
     for (int f = 0; f < FLOWS; f++)
-      if (flow_port[f] % 2 == 0) begin
+      if (flow_port[f] % 2 == 0 && !(f % PORTS == 0 && f < 4 * PORTS)) begin
         open_flows++;
         received -= flow_credits[f];
       end
+    for (int i = 0; i < 4; i++)
+      counts[i] = -flow_credits[short_flows[i]];
+    port_start = port_credits[0];
+    port_turns = port_credits[0];
     apb_read(REFUSAL_COUNT, refusals[0]);
+    refusal_start = apb_setup_cycle;
     apb_read(SPILL_COUNT, spills[0]);
     cycles(window_cycles);
     for (int f = 0; f < FLOWS; f++)
-      if (flow_port[f] % 2 == 0)
+      if (flow_port[f] % 2 == 0 && !(f % PORTS == 0 && f < 4 * PORTS))
         received += flow_credits[f];
+    port_window = port_credits[0] - port_start;
     apb_read(REFUSAL_COUNT, refusals[1]);
     apb_read(SPILL_COUNT, spills[1]);
 
@@ -2855,8 +3147,375 @@ module ecs_tb;
     note($sformatf("%0d open flows got %0d credits in %0d cycles against a demand of %0d (model %0d per 1,000 cycles)",
                    open_flows, received, window_cycles, expected, figure[1]));
     note($sformatf("%0d refusals and %0d spills in the window", refusals[1] - refusals[0], spills[1] - spills[0]));
+    note($sformatf("port 0 sent %0d credits in the window (model %0d)", port_window, figure[7]));
     if (share < 970)
       fail($sformatf("flows of the open ports got %0d per mille of their demand, below 970", share));
+    if (port_window * 100 < int'(figure[7]) * (100 - PORT_PERCENT) || port_window * 100 > int'(figure[7]) * (100 + PORT_PERCENT))
+      fail($sformatf("port 0 sent %0d credits in the window, model %0d", port_window, figure[7]));
+
+    // Count the four short-step flows over four windows
+    cycles(3 * window_cycles);
+    mean = 0;
+    for (int i = 0; i < 4; i++) begin
+      counts[i] += flow_credits[short_flows[i]];
+      mean += counts[i];
+    end
+    mean /= 4;
+    note($sformatf("flows 0, 48, 96, 144 got %0d, %0d, %0d, %0d credits in %0d cycles (model %0d, %0d, %0d, %0d)",
+                   counts[0], counts[1], counts[2], counts[3], 4 * window_cycles, figure[10], figure[11], figure[12], figure[13]));
+    for (int i = 0; i < 4; i++)
+      if (mean == 0 || (counts[i] - mean) * 100 > MEAN_PERCENT * mean || (mean - counts[i]) * 100 > MEAN_PERCENT * mean)
+        fail($sformatf("flow %0d got %0d credits on port 0, the mean of the four is %0d", short_flows[i], counts[i], mean));
+
+    // REFUSAL_COUNT also counts the retries of the 1,024 flows held by fc_xoff, about one a slot.
+    // Take both counts over exactly ten turns of 1,023 slots, first with port 0 full and then with
+    // the four flows at the long step, which leaves port 0 below its rate, and take the difference
+    // as the polls of port 0.
+    turn_cycles = 10 * 1023 * 4;
+    while (cycle < refusal_start + turn_cycles)
+      cycles(1);
+    port_turns = port_credits[0] - port_turns;
+    apb_read(REFUSAL_COUNT, refusals[2]);
+    note("flows 0, 48, 96 and 144 back at the long step, so that only the fc_xoff retries are refused");
+    for (int i = 0; i < 4; i++)
+      configure(short_flows[i], 8 * step, 0, 0);
+    flush();
+    cycles(2 * 1023 * 4);
+    apb_read(REFUSAL_COUNT, refusals[3]);
+    refusal_start = apb_setup_cycle;
+    while (cycle < refusal_start + turn_cycles)
+      cycles(1);
+    apb_read(REFUSAL_COUNT, refusals[4]);
+    xoff_flows = 0;
+    for (int f = 0; f < FLOWS; f++)
+      if (flow_port[f] % 2 == 1)
+        xoff_flows++;
+    polls = int'(refusals[2] - refusals[0]) - int'(refusals[4] - refusals[3]);
+    $display("FIGURE blocked_port0_polls_per_kcredit %0d", port_turns > 0 ? polls * 1000 / port_turns : -1);
+    note($sformatf("%0d refusals in %0d cycles with port 0 full, %0d without (%0d flows held by fc_xoff)",
+                   refusals[2] - refusals[0], turn_cycles, refusals[4] - refusals[3], xoff_flows));
+    note($sformatf("port 0 polled %0d times for %0d credits", polls, port_turns));
+    if (port_turns == 0 || polls > POLLS_PER_CREDIT * port_turns)
+      fail($sformatf("port 0 refused %0d services for %0d credits", polls, port_turns));
+  endtask
+
+  // Integration notes, section "Worked example": every port at interval 78, 43 flows at 860 slots
+  // on ports 0 to 31 and 42 at 840 slots on the rest, all active, with the even ports held or not
+  task automatic test_worked(input bit held);
+    string name;
+    int settle_cycles;
+    int window_cycles;
+    int received;
+    int rate;
+    int share;
+    logic [31:0] refusals[2];
+    name = "worked";
+    if (held)
+      name = "worked_xoff";
+    load_figures(name, held ? 13 : 12);
+    settle_cycles = int'(figure[3]);
+    window_cycles = int'(figure[4]);
+    wait_ready();
+    note("worked example: every port at interval 78, flows at 860 slots on ports 0 to 31 and 840 on 32 to 47");
+    for (int p = 0; p < PORTS; p++)
+      set_interval(p, 78);
+    apb_write(TABLE_ADDR, 0);
+    for (int f = 0; f < FLOWS; f++) begin
+      apb_write(TABLE_DATA, config_word(f % PORTS < 32 ? 16'h1AE0 : 16'h1A40, 0, f % PORTS));
+      flow_port[f] = f % PORTS;
+    end
+    table_next = 0;
+    flush();
+    if (held) begin
+      note("hold the 24 even ports in fc_xoff");
+      xoff_request = 48'h5555_5555_5555;
+    end
+    stream_activated = -1;
+    stream_index = 0;
+    start_delay();
+    stream_on = 1;
+    while (stream_activated < 0)
+      cycles(1);
+    note($sformatf("all flows active; measuring after %0d cycles", settle_cycles));
+    cycles(settle_cycles);
+
+    // Count the flows of the open ports over the window
+    received = 0;
+    for (int f = 0; f < FLOWS; f++)
+      if (!held || f % 2 == 1)
+        received -= flow_credits[f];
+    apb_read(REFUSAL_COUNT, refusals[0]);
+    cycles(window_cycles);
+    apb_read(REFUSAL_COUNT, refusals[1]);
+    for (int f = 0; f < FLOWS; f++)
+      if (!held || f % 2 == 1)
+        received += flow_credits[f];
+    rate = received * 1000 / window_cycles;
+    share = rate * 1000 / int'(figure[2]);
+    $display("FIGURE %s_credits_per_kcycle %0d", name, rate);
+    note($sformatf("%0d credits per 1,000 cycles against a demand of %0d (model %0d), %0d refusals in %0d cycles (model %0d)",
+                   rate, figure[2], figure[1], refusals[1] - refusals[0], window_cycles, figure[5]));
+    if (!held && rate < WORKED_PER_KCYCLE)
+      fail($sformatf("worked example sustains %0d credits per 1,000 cycles, below %0d", rate, WORKED_PER_KCYCLE));
+    if (held && share < DEMAND_PER_MILLE)
+      fail($sformatf("open ports got %0d per mille of their demand, below %0d", share, DEMAND_PER_MILLE));
+  endtask
+
+  // The worked example with the flows of each port numbered consecutively, activated in random
+  // order, and requests of 1 to random flows behind them. Also the last step of the pacing run.
+  task automatic test_worked_grouped();
+    int settle_cycles;
+    int window_cycles;
+    int order[FLOWS];
+    longint start_cycle;
+    int received;
+    int rate;
+    logic [31:0] refusals[2];
+    load_figures("worked_grouped", 16);
+    settle_cycles = int'(figure[3]);
+    window_cycles = int'(figure[4]);
+    wait_ready();
+    note("worked example with flows 0 to 42 on port 0, 43 to 85 on port 1 and so on");
+    for (int p = 0; p < PORTS; p++)
+      set_interval(p, 78);
+    apb_write(TABLE_ADDR, 0);
+    for (int f = 0; f < FLOWS; f++) begin
+      flow_port[f] = f < 43 * 32 ? f / 43 : 32 + (f - 43 * 32) / 42;
+      apb_write(TABLE_DATA, config_word(flow_port[f] < 32 ? 16'h1AE0 : 16'h1A40, 0, flow_port[f]));
+    end
+    table_next = 0;
+    flush();
+
+    // Shuffle the activation order
+    for (int f = 0; f < FLOWS; f++)
+      order[f] = f;
+    for (int f = FLOWS - 1; f > 0; f--) begin
+      int other;
+      int swap;
+      other = int'(random32() % (f + 1));
+      swap = order[f];
+      order[f] = order[other];
+      order[other] = swap;
+    end
+
+    note("activate every flow in random order, then requests of 1 to random flows");
+    start_cycle = cycle;
+    for (int f = 0; f < FLOWS; f++)
+      send(order[f], ACTIVE, 16'hFFFF);
+    chatter_on = 1;
+    cycles(settle_cycles);
+    note($sformatf("measuring from %0d cycles after the first activation", settle_cycles));
+
+    // Count every flow's credits and the refusals over the window
+    received = 0;
+    for (int f = 0; f < FLOWS; f++)
+      received -= flow_credits[f];
+    apb_read(REFUSAL_COUNT, refusals[0]);
+    while (cycle < start_cycle + settle_cycles + window_cycles)
+      cycles(1);
+    for (int f = 0; f < FLOWS; f++)
+      received += flow_credits[f];
+    apb_read(REFUSAL_COUNT, refusals[1]);
+    rate = received * 1000 / window_cycles;
+    $display("FIGURE worked_grouped_credits_per_kcycle %0d", rate);
+    $display("FIGURE worked_grouped_refusals %0d", refusals[1] - refusals[0]);
+    note($sformatf("%0d credits per 1,000 cycles against a demand of %0d (model %0d), %0d refusals in %0d cycles (model %0d)",
+                   rate, figure[2], figure[1], refusals[1] - refusals[0], window_cycles, figure[5]));
+    if (rate < WORKED_PER_KCYCLE)
+      fail($sformatf("worked example with grouped flows sustains %0d credits per 1,000 cycles, below %0d", rate, WORKED_PER_KCYCLE));
+    chatter_on = 0;
+  endtask
+
+  // Three unshaped flows at weights 2:1:1 on port 9, paced to a token every 24 cycles, that ask
+  // 1.25 and 1.4 times its rate. Each runs three times, with the messages sent 0, 7 and 13
+  // cycles after the flows' configuration, so that the pacer's phase differs. Also a step of the
+  // pacing run.
+  task automatic test_overfill();
+    int steps[2][2] = '{'{77, 154}, '{69, 137}};
+    int demand[2] = '{125, 140};
+    int offsets[3] = '{0, 7, 13};
+    int shares[3] = '{500, 250, 250};
+    int counts[3];
+    int total;
+    int tokens;
+    int share;
+    int port_start;
+    int port_sent;
+    int polls;
+    int worst;
+    int fewest;
+    logic [31:0] refusals[2];
+    logic [31:0] lone_start;
+    load_figures("overfill", 17);
+    wait_ready();
+    tokens = OVERFILL_CYCLES / 24;
+    for (int level = 0; level < 2; level++) begin
+      for (int run = 0; run < 3; run++) begin
+        note($sformatf("flows 200 to 202 at %0d and %0d eighths of a slot on port 9 at interval 24 (%0d%% of its rate), messages after %0d cycles",
+                       steps[level][0], steps[level][1], demand[level], offsets[run]));
+        set_interval(9, 24);
+        configure(200, steps[level][0], 0, 9);
+        configure(201, steps[level][1], 0, 9);
+        configure(202, steps[level][1], 0, 9);
+        flush();
+        cycles(offsets[run]);
+        for (int i = 0; i < 3; i++)
+          send(200 + i, ACTIVE, 65535);
+        wait_sent(200);
+        cycles(OVERFILL_SETTLE);
+
+        // Count each flow's credits and the refusals over the window
+        for (int i = 0; i < 3; i++)
+          counts[i] = -flow_credits[200 + i];
+        apb_read(REFUSAL_COUNT, refusals[0]);
+        cycles(OVERFILL_CYCLES);
+        apb_read(REFUSAL_COUNT, refusals[1]);
+        total = 0;
+        for (int i = 0; i < 3; i++) begin
+          counts[i] += flow_credits[200 + i];
+          total += counts[i];
+        end
+        note($sformatf("port 9 sent %0d credits for %0d tokens: flows 200, 201, 202 got %0d, %0d, %0d, with %0d refusals (model %0d credits, %0d, %0d, %0d per mille, %0d refusals)",
+                       total, tokens, counts[0], counts[1], counts[2], refusals[1] - refusals[0], figure[1 + 5 * level],
+                       figure[2 + 5 * level], figure[3 + 5 * level], figure[4 + 5 * level], figure[5 + 5 * level]));
+        if (total * 10 < tokens * 9)
+          fail($sformatf("port 9 sent %0d credits, below 90%% of its %0d tokens", total, tokens));
+
+        // Hold each flow within 15% of its weighted share
+        for (int i = 0; i < 3; i++) begin
+          share = total > 0 ? (1000 * counts[i] + total / 2) / total : 0;
+          $display("FIGURE overfill_%0d_%0d_flow_%0d_per_mille %0d", demand[level], offsets[run], 200 + i, share);
+          if ((share - shares[i]) * 100 > 15 * shares[i] || (shares[i] - share) * 100 > 15 * shares[i])
+            fail($sformatf("flow %0d has %0d per mille of port 9 at %0d%% of its rate, weighted share %0d",
+                           200 + i, share, demand[level], shares[i]));
+        end
+        for (int i = 0; i < 3; i++)
+          send(200 + i, IDLE, 0);
+        drain(4000);
+      end
+    end
+    set_interval(9, 1);
+
+    // A flow that asks more than its port's rate is refused at most once between two of its
+    // credits at s = 1, so its backoff code stays below 2 and only the port's count of refusals
+    // raises the scale, at the 32nd refusal. Once the scale has settled, the port refuses at most
+    // 0.5 services per credit. One port at a time, because REFUSAL_COUNT counts the refusals of
+    // every port.
+    note($sformatf("every port in turn: flow 210 at a step of %0d eighths of a slot against a token every %0d cycles",
+                   LONE_STEP, LONE_INTERVAL));
+    worst = 0;
+    fewest = 1 << 30;
+    for (int p = 0; p < PORTS; p++) begin
+      set_interval(p, LONE_INTERVAL);
+      configure(210, LONE_STEP, 0, p);
+      flush();
+      apb_read(REFUSAL_COUNT, lone_start);
+      send(210, ACTIVE, 65535);
+      wait_sent(200);
+      cycles(LONE_SETTLE);
+      port_start = port_credits[p];
+      apb_read(REFUSAL_COUNT, refusals[0]);
+      fewest = min_int(fewest, int'(refusals[0] - lone_start));
+      if (refusals[0] - lone_start < 32)
+        fail($sformatf("port %0d refused %0d services before its scale settled, fewer than the 32 at s = 1 that raise it",
+                       p, refusals[0] - lone_start));
+      cycles(LONE_CYCLES);
+      apb_read(REFUSAL_COUNT, refusals[1]);
+      port_sent = port_credits[p] - port_start;
+      polls = int'(refusals[1] - refusals[0]);
+      worst = max_int(worst, port_sent > 0 ? 100 * polls / port_sent : 100000);
+      if (port_sent * 10 < 9 * (LONE_CYCLES / LONE_INTERVAL))
+        fail($sformatf("port %0d sent %0d credits for %0d tokens to one flow", p, port_sent, LONE_CYCLES / LONE_INTERVAL));
+      if (2 * polls > port_sent)
+        fail($sformatf("port %0d refused %0d services for %0d credits of one flow, so its scale stayed at 1", p, polls, port_sent));
+      send(210, IDLE, 0);
+      drain(4000);
+      set_interval(p, 1);
+    end
+    note($sformatf("one flow per port: fewest refusals before the scale settled %0d, most refusals per 100 credits after %0d",
+                   fewest, worst));
+  endtask
+
+  // The 43 flows of a port of the worked example alone on port 0, after they settle. Also a step
+  // of the pacing run.
+  task automatic test_worked_port();
+    int received;
+    load_figures("worked_port", 14);
+    wait_ready();
+    received = -port_credits[0];
+    note("43 flows at 860 slots on port 0 at interval 78, counted for 100,000 cycles after 20,000");
+    set_interval(0, 78);
+    for (int i = 0; i < 43; i++)
+      configure(PORTS * i, 16'h1AE0, 0, 0);
+    flush();
+    start_delay();
+    for (int i = 0; i < 43; i++)
+      send(PORTS * i, ACTIVE, 65535);
+    wait_sent(200);
+    cycles(20000);
+    received = -port_credits[0];
+    cycles(100000);
+    received += port_credits[0];
+    $display("FIGURE worked_port_per_mille %0d", received * 1000 / int'(figure[2]));
+    note($sformatf("port 0 sent %0d credits in 100,000 cycles against a rate of %0d (model %0d)", received, figure[2], figure[1]));
+    if (received * 1000 < int'(figure[2]) * WORKED_PORT_PER_MILLE)
+      fail($sformatf("43 flows got %0d credits of their rate of %0d", received, figure[2]));
+
+    for (int i = 0; i < 43; i++)
+      send(PORTS * i, IDLE, 0);
+    drain(4000);
+  endtask
+
+  // The blocked run's ports with 57 flows of the held ports moved to port 0 at steps below one slot
+  task automatic test_subslot();
+    int moved;
+    int received;
+    int open_flows;
+    int share;
+    load_figures("subslot", 15);
+    wait_ready();
+    note("blocked run with 57 flows at steps of 0 to 7/8 slot on port 0");
+    apb_write(TABLE_ADDR, 0);
+    moved = 0;
+    for (int f = 0; f < FLOWS; f++) begin
+      flow_port[f] = (f % PORTS % 2 == 1 && moved < 57) || (f % PORTS == 0) ? 0 : f % PORTS;
+      if (f % PORTS % 2 == 1 && moved < 57) begin
+        apb_write(TABLE_DATA, config_word(moved % 8, 0, 0));
+        moved++;
+      end
+      else
+        apb_write(TABLE_DATA, config_word(f % PORTS == 0 && f < 4 * PORTS ? 32 : 8 * int'(figure[3]), 0, f % PORTS));
+    end
+    table_next = 0;
+    flush();
+    set_interval(0, 64);
+    xoff_request = 48'hAAAA_AAAA_AAAA;
+    stream_activated = -1;
+    stream_index = 0;
+    start_delay();
+    stream_on = 1;
+    while (stream_activated < 0)
+      cycles(1);
+    cycles(int'(figure[4]));
+
+    // Count the long-step flows on open ports
+    open_flows = 0;
+    received = 0;
+    for (int f = 0; f < FLOWS; f++)
+      if (f % PORTS % 2 == 0 && !(f % PORTS == 0 && f < 4 * PORTS)) begin
+        open_flows++;
+        received -= flow_credits[f];
+      end
+    cycles(int'(figure[5]));
+    for (int f = 0; f < FLOWS; f++)
+      if (f % PORTS % 2 == 0 && !(f % PORTS == 0 && f < 4 * PORTS))
+        received += flow_credits[f];
+    share = received * 1000 / (open_flows * int'(figure[5]) / (4 * int'(figure[3])));
+    $display("FIGURE subslot_open_share_per_mille %0d", share);
+    note($sformatf("%0d open flows got %0d credits in %0d cycles, %0d per mille of their demand (model %0d per 1,000 cycles against %0d)",
+                   open_flows, received, figure[5], share, figure[1], figure[2]));
+    if (share < DEMAND_PER_MILLE)
+      fail($sformatf("open ports got %0d per mille of their demand beside flows below one slot, below %0d", share, DEMAND_PER_MILLE));
   endtask
 
   // Every flow active while fc_xoff holds three ports in four, with status traffic at its budget.
@@ -3032,6 +3691,7 @@ module ecs_tb;
     longint limit_ns;
     cycle = 0;
     random_state = 32'h1234_5678;
+    void'($value$plusargs("seed=%h", random_state));
     rst_n = 0;
     presetn = 0;
     rst_low = 0;
@@ -3080,8 +3740,11 @@ module ecs_tb;
     void'($value$plusargs("max_errors=%d", max_errors));
     case (test_name)
       "workload": limit_ns = 200000;
-      "blocked": limit_ns = 300000;
-      "retries": limit_ns = 300000;
+      "blocked", "retries", "worked", "worked_xoff", "subslot": limit_ns = 300000;
+      "worked_grouped": limit_ns = 300000;
+      "worked_port": limit_ns = 200000;
+      "pacing": limit_ns = 2000000;
+      "overfill": limit_ns = 400000;
       "core_reset", "apb_reset": limit_ns = 400000;
       "overload": limit_ns = 120000;
       default: limit_ns = 60000;
@@ -3121,6 +3784,11 @@ module ecs_tb;
       "apb_reset": test_apb_reset();
       "blocked": test_blocked();
       "retries": test_retries();
+      "worked", "worked_xoff": test_worked(test_name == "worked_xoff");
+      "worked_port": test_worked_port();
+      "worked_grouped": test_worked_grouped();
+      "overfill": test_overfill();
+      "subslot": test_subslot();
       "early": test_early();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
