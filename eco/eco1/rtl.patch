diff --git a/rtl/ecs_credit_emitter.sv b/rtl/ecs_credit_emitter.sv
index 788976c..4557adb 100644
--- a/rtl/ecs_credit_emitter.sv
+++ b/rtl/ecs_credit_emitter.sv
@@ -14,6 +14,13 @@ module ecs_credit_emitter (
   input  logic [10:0]       credit_flow,
   input  logic              credit_last,
   output logic [47:0]       port_full,
+  output logic [47:0]       port_paced,
+
+  input  logic              scale_raise,
+  input  logic              scale_count,
+  input  logic              wheel_lagging,
+  output logic [47:0][2:0]  scale_m,
+  output logic [47:0][2:0]  scale_e,
 
   input  logic [47:0][11:0] port_interval,
 
@@ -36,6 +43,7 @@ module ecs_credit_emitter (
   logic [PORTS-1:0] pick;
   logic             pick_valid;
   logic [11:0]      head [PORTS];
+  logic [PORTS-1:0] scale_raised;
 
   // Port pacers and credit queues
   for (genvar p = 0; p < PORTS; p++) begin : g_port
@@ -91,6 +99,7 @@ module ecs_credit_emitter (
         read_pointer  <= '0;
         ready[p]      <= 1'b0;
         port_full[p]  <= 1'b0;
+        port_paced[p] <= 1'b1;
       end else begin
         tokens        <= tokens_next;
         occupancy     <= occupancy_next;
@@ -98,6 +107,64 @@ module ecs_credit_emitter (
         read_pointer  <= read_pointer_next;
         ready[p]      <= (write_pointer_next != read_pointer_next) & (tokens_next != 3'd0) & ~xoff[p];
         port_full[p]  <= full_next;
+        // Treat one token as none, because a credit already in flight to a full queue takes it.
+        // A port at interval 0 or 1 never falls below three tokens.
+        port_paced[p] <= tokens_next <= 3'd1;
+      end
+    end
+
+    // Port scale
+    // P3 asks for a raise when it refuses a flow while the port holds one token or none, or asks
+    // to count the refusal at s = 1. The 32nd refusal counted since a token last found no credit
+    // queued or in flight at s = 1 raises the scale too. Only the first raise between two credits
+    // of the port counts, and a credit sent in the same cycle still clears the flag after the
+    // raise. A token that finds no credit queued or in flight lowers the scale if another token is
+    // unused, if s is below 2 or if the wheel lags, and clears the count if s is 1.
+    logic [4:0] refusal_count;
+    logic       port_hit;
+    logic       count_full;
+    logic       raise_hit;
+    logic       idle_token;
+    logic       lower_hit;
+
+    assign port_hit   = credit_port == 6'(p);
+    assign count_full = refusal_count == 5'd31;
+    assign raise_hit  = (scale_raise | (scale_count & count_full)) & port_hit & ~scale_raised[p];
+    assign idle_token = tick & (occupancy == 3'd0) & ~xoff[p];
+    assign lower_hit  = idle_token & ((tokens != 3'd0) | (scale_e[p] == 3'd0) | wheel_lagging);
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        refusal_count <= '0;
+      end else if (idle_token & (scale_m[p] == 3'd0) & (scale_e[p] == 3'd0)) begin
+        refusal_count <= '0;
+      end else if (scale_count & port_hit & ~count_full) begin
+        refusal_count <= refusal_count + 5'd1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        scale_m[p]      <= '0;
+        scale_e[p]      <= '0;
+        scale_raised[p] <= 1'b0;
+      end else begin
+        if (raise_hit) begin
+          if (scale_m[p] != 3'd7) begin
+            scale_m[p] <= scale_m[p] + 3'd1;
+          end else if (scale_e[p] != 3'd7) begin
+            scale_m[p] <= 3'd0;
+            scale_e[p] <= scale_e[p] + 3'd1;
+          end
+        end else if (lower_hit) begin
+          if (scale_m[p] != 3'd0) begin
+            scale_m[p] <= scale_m[p] - 3'd1;
+          end else if (scale_e[p] != 3'd0) begin
+            scale_m[p] <= 3'd7;
+            scale_e[p] <= scale_e[p] - 3'd1;
+          end
+        end
+        scale_raised[p] <= (scale_raised[p] | raise_hit) & ~pick[p];
       end
     end
 
diff --git a/rtl/ecs_finish_pipe.sv b/rtl/ecs_finish_pipe.sv
index 35f0c50..64b8724 100644
--- a/rtl/ecs_finish_pipe.sv
+++ b/rtl/ecs_finish_pipe.sv
@@ -31,6 +31,15 @@ module ecs_finish_pipe #(
   output logic [10:0] credit_flow,
   output logic        credit_last,
   input  logic [47:0] port_full,
+  input  logic [47:0] xoff,
+  input  logic [47:0] port_paced,
+  input  logic [47:0][2:0] scale_m,
+  input  logic [47:0][2:0] scale_e,
+  input  logic        cr_ready,
+  input  logic [47:0][11:0] port_interval,
+  output logic        scale_raise,
+  output logic        scale_count,
+  output logic        wheel_lagging,
   output logic        refusal_pulse,
 
   input  logic        tbl_valid,
@@ -258,6 +267,7 @@ module ecs_finish_pipe #(
   // Flow banks
   logic [95:0]      write_data;
   logic [7:0][95:0] bank_data;
+  logic [7:0][31:0] bank_config;
   logic             write_config;
   logic             write_state;
   logic [7:0]       write_row;
@@ -277,10 +287,76 @@ module ecs_finish_pipe #(
       .write_state  (write_state & (~run | (p3_bank == 3'(b)))),
       .write_row    (write_row),
       .write_data   (write_data),
-      .read_data    (bank_data[b])
+      .read_data    (bank_data[b]),
+      .config_early (bank_config[b])
     );
   end
 
+  // P2 scaled step
+  // Form weight_step x (8 + m) << e / 8 in sixteenths of a slot from the macro's configuration
+  // word, so that P3 takes it from a register. A scale change after P2 reaches only the next
+  // operation of the port.
+  logic [63:0][2:0] port_mantissa;
+  logic [63:0][2:0] port_exponent;
+  logic [31:0]      early_config;
+  logic [12:0]      early_weight_step;
+  logic [5:0]       early_port;
+  logic [2:0]       mantissa;
+  logic [2:0]       exponent;
+  logic [16:0]      scale_product;
+  logic [23:0]      scale_shifted;
+  logic [13:0]      scaled_step;
+  logic [13:0]      p3_step;
+  logic             p3_scaled;
+  logic             p3_below_slot;
+  logic [63:0][9:0] port_token_slots;
+  logic [9:0]       token_slots;
+  logic [9:0]       p3_token_slots;
+
+  assign early_config      = bank_config[p2_bank];
+  assign early_weight_step = early_config[12:0];
+  assign early_port        = early_config[29:24];
+
+  // Read the port scale, s = 1 for ports 48 to 63
+  assign port_mantissa = {48'd0, scale_m};
+  assign port_exponent = {48'd0, scale_e};
+  assign mantissa      = port_mantissa[early_port];
+  assign exponent      = port_exponent[early_port];
+
+  // Take a quarter of the port interval as the token interval in slots, exact at TICK 4
+  for (genvar q = 0; q < 64; q++) begin : g_token_slots
+    if (q < 48) begin : g_port
+      assign port_token_slots[q] = (port_interval[q][11:2] == 10'd0) ? 10'd1 : port_interval[q][11:2];
+    end else begin : g_none
+      assign port_token_slots[q] = 10'd1;
+    end
+  end
+
+  assign token_slots = port_token_slots[early_port];
+
+  // Multiply by 8 + m with three shifted copies, then shift by e and saturate at 14 bits
+  assign scale_product = (17'(early_weight_step) << 3)
+                       + (mantissa[2] ? 17'(early_weight_step) << 2 : 17'd0)
+                       + (mantissa[1] ? 17'(early_weight_step) << 1 : 17'd0)
+                       + (mantissa[0] ? 17'(early_weight_step) : 17'd0);
+  assign scale_shifted = 24'(scale_product) << exponent;
+  assign scaled_step   = (scale_shifted[23:16] != 8'd0) ? 14'h3FFF : scale_shifted[15:2];
+
+  // Note s above 1 and a weight step below one slot beside it, for the refusal's put-back
+  always_ff @(posedge p3_clk) begin
+    if (rst) begin
+      p3_step        <= '0;
+      p3_scaled      <= 1'b0;
+      p3_below_slot  <= 1'b0;
+      p3_token_slots <= '0;
+    end else begin
+      p3_step        <= scaled_step;
+      p3_scaled      <= (mantissa != 3'd0) | (exponent != 3'd0);
+      p3_below_slot  <= early_weight_step[12:3] == 10'd0;
+      p3_token_slots <= token_slots;
+    end
+  end
+
   // P3 flow words
   logic [95:0] flow_data;
 
@@ -394,7 +470,7 @@ module ecs_finish_pipe #(
   logic [23:0] finish_granted;
   logic [19:0] eligible_granted;
 
-  assign step             = {weight_step, 1'b0};
+  assign step             = p3_step;
   assign finish_stepped   = finish + 24'(step);
   assign reset_stepped    = {sp, 4'd0} + 24'(step);
   assign finish_granted   = keep_finish ? finish_stepped : reset_stepped;
@@ -431,12 +507,72 @@ module ecs_finish_pipe #(
   assign step_whole     = 11'((15'(finish[3:0]) + 15'(step)) >> 4);
   assign granted_margin = 13'(finish_ahead[10:0]) + 13'(step_whole) - 13'(shaper_interval) - 13'd1;
   assign granted_later  = granted_margin >= 13'sd0;
-  assign step_later     = 11'(weight_step[12:3]) > shaper_interval;
+  assign step_later     = 11'(step[13:4]) > shaper_interval;
   assign finish_later   = finish_ahead[10:0] > eligible_ahead;
 
+  // Note a wheel that lags now by 3/8 of a turn or more. The engine then cannot serve every due
+  // flow, so each refusal takes an operation that a grant could have used.
+  logic [19:0] wheel_behind;
+
+  assign wheel_behind = now - sp;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      wheel_lagging <= 1'b0;
+    end else begin
+      wheel_lagging <= wheel_behind >= 20'(SLOTS * 3 / 8);
+    end
+  end
+
+  // Choose the put-back of a refusal ahead of the final select, because it depends on no
+  // flow-bank field except the port and the backoff. Ports 48 to 63 count as stopped, so their
+  // flows take the doubling backoff and raise no scale.
+  logic [63:0] stopped_ports;
+  logic [63:0] paced_ports;
+  logic        port_stopped;
+  logic        port_limited;
+  logic        wait_step;
+  logic [19:0] token_times [8];
+  logic [19:0] time_next_slot;
+  logic [19:0] time_step;
+  logic [19:0] time_token;
+  logic [19:0] time_paced;
+  logic [19:0] time_refused;
+
+  assign stopped_ports  = {16'hFFFF, xoff};
+  assign paced_ports    = {16'd0, port_paced};
+  assign port_stopped   = stopped_ports[port];
+  assign port_limited   = paced_ports[port];
+  assign time_next_slot = sp + 20'd1;
+
+  // Cap the paced wait at 256 slots, the longest doubling backoff. A step that the scale has
+  // saturated near 1,023 slots would otherwise cost each refusal a whole turn of the wheel.
+  assign time_step      = sp + ((step[13:12] != 2'b00) ? 20'd256 : 20'(step[11:4]));
+
+  // At s = 1 wait one token interval, doubled on each refusal in a row, at most 256 slots. Add
+  // every wait to sp ahead of the code, as for the backoff. Code 7 takes the backoff's time.
+  for (genvar code = 0; code < 8; code++) begin : g_token
+    if (code < 7) begin : g_double
+      logic [16:0] token_wait;
+
+      assign token_wait        = 17'(p3_token_slots) << code;
+      assign token_times[code] = sp + ((token_wait > 17'd256) ? 20'd256 : 20'(token_wait));
+    end else begin : g_longest
+      assign token_times[code] = backoff_times[code];
+    end
+  end
+
+  assign time_token     = token_times[backoff];
+
+  // A paced port waits one scaled step above s = 1 or while the wheel lags. A step below one
+  // slot takes the doubling backoff.
+  assign wait_step      = (p3_scaled | wheel_lagging) & ~p3_below_slot;
+  assign time_paced     = wait_step ? time_step : p3_below_slot ? time_backoff : time_token;
+  assign time_refused   = port_limited ? time_paced : time_next_slot;
+
   always_comb begin
     if (p3_kind == OP_SCHEDULE && refuse) begin
-      insert_time = time_backoff;
+      insert_time = port_stopped ? time_backoff : time_refused;
     end else if (p3_kind == OP_SCHEDULE && grant) begin
       if (keep_finish ? granted_later : step_later) begin
         insert_time = finish_granted[23:4];
@@ -510,6 +646,20 @@ module ecs_finish_pipe #(
   assign grant_valid = p3_valid & (p3_kind == OP_SCHEDULE) & grant;
   assign grant_port  = port;
 
+  // Raise the scale of a port that its pacer limits
+  // The emitter takes the port from credit_port, which carries the refused flow's port in P4. At
+  // s = 1 a flow refused twice in a row before asks for a raise, after waits of one and two token
+  // intervals, unless the wheel lags. Any other refusal at s = 1 asks the emitter to count it.
+  logic paced_refusal;
+  logic raise_now;
+  logic raise_request;
+  logic count_request;
+
+  assign paced_refusal = p3_valid & (p3_kind == OP_SCHEDULE) & refuse & ~port_stopped & port_limited & cr_ready;
+  assign raise_now     = p3_scaled | wheel_lagging | backoff[2] | backoff[1];
+  assign raise_request = paced_refusal & raise_now;
+  assign count_request = paced_refusal & ~raise_now;
+
   // P4 write-back, credit and insert
   logic        p4_clk;
   logic [10:0] p4_flow;
@@ -538,11 +688,15 @@ module ecs_finish_pipe #(
       ins_valid     <= 1'b0;
       credit_valid  <= 1'b0;
       refusal_pulse <= 1'b0;
+      scale_raise   <= 1'b0;
+      scale_count   <= 1'b0;
       tbl_done      <= 1'b0;
     end else begin
       ins_valid     <= p3_valid & insert;
       credit_valid  <= grant_valid;
       refusal_pulse <= p3_valid & (p3_kind == OP_SCHEDULE) & refuse;
+      scale_raise   <= raise_request;
+      scale_count   <= count_request;
       tbl_done      <= p3_valid & p3_kind[1];
     end
   end
diff --git a/rtl/ecs_flow_bank.sv b/rtl/ecs_flow_bank.sv
index 7ce649c..6136d46 100644
--- a/rtl/ecs_flow_bank.sv
+++ b/rtl/ecs_flow_bank.sv
@@ -13,7 +13,8 @@ module ecs_flow_bank (
   input  logic [7:0]  write_row,
   input  logic [95:0] write_data,
 
-  output logic [95:0] read_data
+  output logic [95:0] read_data,
+  output logic [31:0] config_early
 );
 
   logic        ce_config;
@@ -66,6 +67,9 @@ module ecs_flow_bank (
     .rdata (state_word)
   );
 
+  // Pass the configuration word on a cycle ahead of read_data, for P2
+  assign config_early = config_word;
+
   // Capture read data the cycle after the read, and clear it a cycle later.
   // Only the bank read for the operation in P3 then holds a nonzero word, so the
   // pipeline merges the eight banks with a plain OR and needs no bank select.
diff --git a/rtl/ecs_top.sv b/rtl/ecs_top.sv
index 6cfb3ed..f69b4ea 100644
--- a/rtl/ecs_top.sv
+++ b/rtl/ecs_top.sv
@@ -101,6 +101,14 @@ module ecs_top #(
   logic [10:0] credit_flow;
   logic        credit_last;
   logic [47:0] port_full;
+  logic [47:0] xoff;
+  logic [47:0] port_paced;
+  logic [47:0][2:0] scale_m;
+  logic [47:0][2:0] scale_e;
+  logic        scale_raise;
+  logic        scale_count;
+  logic        wheel_lagging;
+  logic [47:0][11:0] port_interval;
   logic        refusal_pulse;
   logic        tbl_valid;
   logic        tbl_write;
@@ -139,6 +147,15 @@ module ecs_top #(
     .credit_flow   (credit_flow),
     .credit_last   (credit_last),
     .port_full     (port_full),
+    .xoff          (xoff),
+    .port_paced    (port_paced),
+    .scale_m       (scale_m),
+    .scale_e       (scale_e),
+    .cr_ready      (cr_ready),
+    .port_interval (port_interval),
+    .scale_raise   (scale_raise),
+    .scale_count   (scale_count),
+    .wheel_lagging (wheel_lagging),
     .refusal_pulse (refusal_pulse),
     .tbl_valid     (tbl_valid),
     .tbl_write     (tbl_write),
@@ -175,8 +192,6 @@ module ecs_top #(
   );
 
   // Credit emitter
-  logic [47:0]       xoff;
-  logic [47:0][11:0] port_interval;
   logic              credit_sent_pulse;
 
   ecs_credit_emitter u_emitter (
@@ -191,6 +206,12 @@ module ecs_top #(
     .credit_flow       (credit_flow),
     .credit_last       (credit_last),
     .port_full         (port_full),
+    .port_paced        (port_paced),
+    .scale_raise       (scale_raise),
+    .scale_count       (scale_count),
+    .wheel_lagging     (wheel_lagging),
+    .scale_m           (scale_m),
+    .scale_e           (scale_e),
     .port_interval     (port_interval),
     .cr_valid          (cr_valid),
     .cr_data           (cr_data),
