diff --git a/model/ecs_model.py b/model/ecs_model.py
index 2de9f1e..e086eab 100644
--- a/model/ecs_model.py
+++ b/model/ecs_model.py
@@ -14,6 +14,10 @@ QUEUE = 4
 TOKENS = 4
 BALANCE_MAX = 65535
 BACKOFF_MAX = 7
+EXPONENT_MAX = 7
+WAIT_MAX = 256
+LAG = SLOTS * 3 // 8
+COUNTED = 32
 IDLE, ACTIVE, PAUSED = 0, 1, 2
 
 
@@ -37,17 +41,24 @@ class Flow:
 class Scheduler:
     """Slot-level model of the wheel with simple pipeline and emitter timing.
 
-    Times are unbounded integers (no 20-bit wrap). An operation takes effect
-    in the cycle that it enters the pipeline, so the model has no pipeline
-    hazards. Operations enter at ops_per_cycle on average, status at most one
-    in four while schedule operations wait. A grant reaches its port queue
-    grant_delay cycles after it is made and counts against the queue at once.
+    Times are unbounded integers (no 20-bit wrap). A dequeued slot's flows
+    reach P0 wheel_read cycles after the slot is taken, and every operation
+    takes effect pipe_depth cycles after P0, in P3, against the sp and now of
+    that cycle. Operations run in order, so the model has no pipeline hazards.
+    They enter at ops_per_cycle on average, status at most one in four while
+    schedule operations wait. A grant counts against its port queue at once
+    and reaches it grant_delay cycles later. P3 sees the port scale of the
+    cycle before (P2), and a raise takes effect two cycles after P3.
     """
 
-    def __init__(self, tick=4, ops_per_cycle=0.85, grant_delay=7):
+    def __init__(self, tick=4, ops_per_cycle=0.85, grant_delay=2, phase=0, wheel_read=3, pipe_depth=3):
         self.tick = tick
         self.ops_per_cycle = ops_per_cycle
         self.grant_delay = grant_delay
+        self.wheel_read = wheel_read
+        self.pipe_depth = pipe_depth
+        self.pipe = deque()             # operations from P0 to P3
+        self.raises = deque()           # raise requests from P3 to the emitter
         self.flows = [Flow() for _ in range(FLOWS)]
         self.wheel = [[] for _ in range(SLOTS)]
         self.now = 0
@@ -59,7 +70,14 @@ class Scheduler:
         self.schedule_ops = deque()
         self.interval = [1] * PORTS
         self.tokens = [TOKENS] * PORTS
-        self.timer = [0] * PORTS
+        self.timer = [phase] * PORTS
+        self.polls = [0] * PORTS
+        self.mantissa = [0] * PORTS     # port scale (8 + m) << e / 8
+        self.exponent = [0] * PORTS
+        self.raised = [False] * PORTS   # scale raised since the port's last credit
+        self.counted = [0] * PORTS      # paced refusals since a token found the queue empty at s = 1
+        self.scale_seen = [(0, 0)] * PORTS     # port scale as P2 read it
+        self.scale_last = [(0, 0)] * PORTS
         self.queues = [deque() for _ in range(PORTS)]
         self.in_flight = deque()
         self.held = [0] * PORTS
@@ -119,32 +137,112 @@ class Scheduler:
             flow.in_wheel = False
         elif flow.eligible > self.now or flow.finish >> 4 > self.sp:
             self.insert(number, max(flow.finish >> 4, self.sp + flow.eligible - self.now))
-        elif flow.port >= PORTS or self.held[flow.port] >= QUEUE:
-            # ports 48 to 63 refuse like a full queue; backoff code 7 waits SLOTS - 256 slots
-            # plus the low byte of the flow number
+        elif flow.port >= PORTS or self.xoff[flow.port] and self.held[flow.port] >= QUEUE:
+            # ports 48 to 63 refuse like a port under fc_xoff; backoff code 7 waits SLOTS - 256
+            # slots plus the low byte of the flow number
             self.refusals += 1
             wait = SLOTS - 256 + number % 256 if flow.backoff == BACKOFF_MAX else 4 << flow.backoff
             self.insert(number, self.sp + wait)
             flow.backoff = min(flow.backoff + 1, BACKOFF_MAX)
+        elif self.held[flow.port] >= QUEUE:
+            self.refuse(number, flow)
         else:
-            flow.balance -= 1
-            self.held[flow.port] += 1
-            self.in_flight.append((self.cycle + self.grant_delay, (number, flow.port, flow.balance == 0)))
-            flow.finish = max(flow.finish, self.sp << 4) + (flow.step << 1)
-            flow.eligible = self.now + flow.shaper
-            flow.backoff = 0
-            if flow.balance:
-                self.insert(number, max(flow.finish >> 4, self.sp + flow.shaper))
-            else:
-                flow.in_wheel = False
+            self.grant(number, flow)
+
+    def scaled(self, flow):
+        # weight step times (8 + m) << e / 8, saturated at 14 bits
+        mantissa, exponent = self.scale_seen[flow.port]
+        step = (flow.step << 1) * (8 + mantissa) << exponent >> 3
+        return min(step, (SLOTS << 4) - 1)
+
+    def refuse(self, number, flow):
+        port = flow.port
+        self.refusals += 1
+        self.polls[port] += 1
+        code = flow.backoff
+        flow.backoff = min(flow.backoff + 1, BACKOFF_MAX)
+
+        # a port that holds two tokens or more drains within the grant delay, so the flow retries in
+        # the next slot
+        if self.tokens[port] > 1:
+            self.insert(number, self.sp + 1)
+            return
+
+        # the pacer limits the port: ask for a raise, which counts once per credit sent, above s = 1,
+        # while the wheel lags by 3/8 of a turn or more, or from a flow refused twice in a row before;
+        # ask the emitter to count any other refusal
+        scaled = self.scale_seen[port] != (0, 0)
+        lagging = self.lagging()
+        if self.ready:
+            self.raises.append((self.cycle + 2, port, scaled or lagging or code >= 2))
+
+        # a step below one slot backs off as under fc_xoff; above s = 1 or with the wheel lagging wait
+        # one scaled step, at most 256 slots; otherwise wait a quarter of the port interval, doubled
+        # on each refusal in a row
+        if (scaled or lagging) and flow.step >= 8:
+            wait = min(self.scaled(flow) >> 4, WAIT_MAX)
+        elif code == BACKOFF_MAX:
+            wait = SLOTS - 256 + number % 256
+        elif flow.step < 8:
+            wait = 4 << code
+        else:
+            wait = min(max(self.interval[port] >> 2, 1) << code, WAIT_MAX)
+        self.insert(number, self.sp + wait)
+
+    def grant(self, number, flow):
+        port = flow.port
+        flow.balance -= 1
+        self.held[port] += 1
+        self.in_flight.append((self.cycle + self.grant_delay, (number, port, flow.balance == 0)))
+        flow.finish = max(flow.finish, self.sp << 4) + self.scaled(flow)
+        flow.eligible = self.now + flow.shaper
+        flow.backoff = 0
+        if flow.balance:
+            self.insert(number, max(flow.finish >> 4, self.sp + flow.shaper))
+        else:
+            flow.in_wheel = False
+
+    # port scale
+    def lagging(self):
+        return self.now - self.sp >= LAG
+
+    def raise_scale(self, port):
+        self.raised[port] = True
+        if self.mantissa[port] < 7:
+            self.mantissa[port] += 1
+        elif self.exponent[port] < EXPONENT_MAX:
+            self.mantissa[port] = 0
+            self.exponent[port] += 1
+
+    def lower_scale(self, port):
+        if self.mantissa[port]:
+            self.mantissa[port] -= 1
+        elif self.exponent[port]:
+            self.mantissa[port] = 7
+            self.exponent[port] -= 1
 
     # one core cycle
     def step(self):
+        # P2 reads the scale a cycle ahead of P3, and a raise requested in P3 lands two cycles later
+        self.scale_seen = self.scale_last
+        self.scale_last = list(zip(self.mantissa, self.exponent))
+        # and the 32nd refusal counted since a token last found the queue empty at s = 1 raises too
+        while self.raises and self.raises[0][0] <= self.cycle:
+            _, port, raising = self.raises.popleft()
+            if not raising and self.counted[port] < COUNTED - 1:
+                self.counted[port] += 1
+            elif not self.raised[port]:
+                self.raise_scale(port)
         if self.cycle % self.tick == self.tick - 1 and self.now - self.sp < SLOTS // 2:
             self.now += 1
         if len(self.schedule_ops) < ENTRIES:
             self.dequeue()
         self.dispatch()
+
+        # P3: rules and tags against the current sp and now
+        while self.pipe and self.pipe[0][0] <= self.cycle:
+            _, work, args = self.pipe.popleft()
+            work(*args)
         self.emit()
         self.cycle += 1
 
@@ -153,7 +251,7 @@ class Scheduler:
             entries = self.wheel[slot % SLOTS]
             if entries:
                 self.sp = slot
-                self.schedule_ops.extend(entries)
+                self.schedule_ops.extend((self.cycle + self.wheel_read, number) for number in entries)
                 self.wheel[slot % SLOTS] = []
                 return
         self.sp = self.now
@@ -162,11 +260,12 @@ class Scheduler:
         self.budget = min(self.budget + self.ops_per_cycle, 2.0)
         if self.budget < 1.0:
             return
-        if self.intake and (not self.schedule_ops or self.since_status >= 3):
-            self.status(*self.intake.popleft())
+        waiting = self.schedule_ops and self.schedule_ops[0][0] <= self.cycle
+        if self.intake and (not waiting or self.since_status >= 3):
+            self.pipe.append((self.cycle + self.pipe_depth, self.status, self.intake.popleft()))
             self.since_status = 0
-        elif self.schedule_ops:
-            self.serve(self.schedule_ops.popleft())
+        elif waiting:
+            self.pipe.append((self.cycle + self.pipe_depth, self.serve, (self.schedule_ops.popleft()[1],)))
             self.since_status += 1
         else:
             return
@@ -183,6 +282,15 @@ class Scheduler:
                 self.timer[port] += 1
                 if self.timer[port] >= self.interval[port]:
                     self.timer[port] = 0
+
+                    # a token that finds no credit queued or in flight lowers the scale if another
+                    # token is unused, if s is below 2 or if the wheel lags, and clears the count of
+                    # refusals if s is 1
+                    if self.held[port] == 0 and not self.xoff[port]:
+                        if (self.mantissa[port], self.exponent[port]) == (0, 0):
+                            self.counted[port] = 0
+                        if self.tokens[port] or self.exponent[port] == 0 or self.lagging():
+                            self.lower_scale(port)
                     self.tokens[port] = min(self.tokens[port] + 1, TOKENS)
         if self.output and self.ready:
             self.credits.append((self.cycle,) + self.output.popleft())
@@ -193,6 +301,7 @@ class Scheduler:
                     self.output.append(self.queues[port].popleft())
                     self.held[port] -= 1
                     self.tokens[port] -= 1
+                    self.raised[port] = False
                     self.round_robin = (port + 1) % PORTS
                     break
 
@@ -208,7 +317,7 @@ class Scheduler:
             if hook:
                 hook(self)
             self.step()
-            busy = self.intake or self.schedule_ops or self.output or self.in_flight or any(self.queues)
+            busy = self.intake or self.schedule_ops or self.pipe or self.output or self.in_flight or any(self.queues)
             if not busy and not any(f.in_wheel for f in self.flows):
                 return
         raise AssertionError("model did not drain in %d cycles" % limit)
@@ -222,6 +331,13 @@ class Scheduler:
         return [b - a for a, b in zip(times, times[1:])]
 
 
+PHASE = [0]
+
+
+def scheduler(tick):
+    return Scheduler(tick=tick, phase=PHASE[0])
+
+
 def per_mille(part, whole):
     return (1000 * part + whole // 2) // whole if whole else 0
 
@@ -252,7 +368,7 @@ def stream(model, order):
 
 
 def case_workload(order=lambda index: index):
-    model = Scheduler(tick=4)
+    model = scheduler(4)
     for flow in range(FLOWS):
         model.configure(flow, 3840 if flow < 1024 else 7680, 0, flow % PORTS)
     for port in range(PORTS):
@@ -280,26 +396,41 @@ def case_workload_bank():
 
 def case_blocked():
     step, settle, window = 850, 24000, 3 * 850 * 4
-    model = Scheduler(tick=4)
+    model = scheduler(4)
     for flow in range(FLOWS):
         model.configure(flow, 8 * step, 0, flow % PORTS)
+    short = [0, 48, 96, 144]
+    for flow in short:
+        model.configure(flow, 32, 0, 0)
+    model.interval[0] = 64
     model.xoff = [port % 2 == 1 for port in range(PORTS)]
     done, feed = stream(model, lambda index: index)
     start = done + settle
+    polls = model.polls[0]
     model.run(start + window - model.cycle, feed)
-    open_flows = [flow for flow in range(FLOWS) if flow % PORTS % 2 == 0]
+    polls = model.polls[0] - polls
+
+    # count the flows of port 0 over four windows, so that each gets some 60 credits
+    model.run(3 * window, feed)
+    open_flows = [flow for flow in range(FLOWS) if flow % PORTS % 2 == 0 and flow not in short]
+    short_credits = [model.count([flow], start) for flow in short]
     return [
         ("credits of the flows on open ports per 1,000 cycles in the window",
-         model.count(open_flows, start) * 1000 // window),
+         model.count(open_flows, start, start + window) * 1000 // window),
         ("their demand per 1,000 cycles", len(open_flows) * 1000 // (4 * step)),
         ("weight step of every flow, slots", step),
         ("cycles from the last activation to the window", settle),
         ("cycles in the window", window),
-    ]
+        ("polls of full port 0 in the window", polls),
+        ("credits of port 0 in the window", model.count(range(0, FLOWS, PORTS), start, start + window)),
+        ("credits of the four short-step flows in four windows", sum(short_credits)),
+        ("credits of the long-step flows of port 0 in four windows",
+         model.count(range(192, FLOWS, PORTS), start)),
+    ] + [("credits of flow %d in four windows" % flow, count) for flow, count in zip(short, short_credits)]
 
 
 def case_overload():
-    model = Scheduler(tick=1)
+    model = scheduler(1)
     for index in range(20):
         model.configure(500 + index, 80 if index < 10 else 160, 0, index)
         model.send(message(500 + index, ACTIVE, 4000))
@@ -322,14 +453,17 @@ def case_overload():
 
 
 def case_pacing():
-    model = Scheduler(tick=4)
+    model = scheduler(4)
     model.interval[7] = 16
     for flow, step in [(20, 32), (21, 64), (22, 64)]:
         model.configure(flow, step, 0, 7)
         model.send(message(flow, ACTIVE, 3000))
     model.configure(30, 8, 20, 8)
     model.send(message(30, ACTIVE, 30))
-    model.run(400 + 4800)
+    model.run(400)
+    polls = model.polls[7]
+    model.run(4800)
+    polls = model.polls[7] - polls
     shares = [model.count([f], 400, 5200) for f in (20, 21, 22)]
     port_total = sum(shares)
     spacing = model.gaps(30)
@@ -351,16 +485,199 @@ def case_pacing():
         times = [c for c, f, _, _ in model.credits if c >= begin]
         figures.append(("port %d credits per 1,000 cycles" % port,
                         len(times) * 1000 // (times[-1] - times[0] + 1)))
+    figures.append(("polls of port 7 in 4,800 cycles", polls))
+    figures += [("polls of port %d" % port, model.polls[port]) for port in (9, 10, 11)]
+    return figures
+
+
+def case_shares():
+    # weights 4:2:1 at steps of 4, 8 and 16 slots on port 12, which gets a token every 8 cycles
+    flows = [(60 + index, step, 0) for index, step in enumerate([32, 32, 32, 64, 64, 64, 128, 128])]
+    flows += [(68, 32, 200), (69, 64, 150)]
+    model = scheduler(4)
+    model.interval[12] = 8
+    for flow, step, shaper in flows:
+        model.configure(flow, step, shaper, 12)
+        model.send(message(flow, ACTIVE, 60000))
+    for index in range(8):
+        model.configure(80 + index, 128, 0, 13 + index)
+        model.send(message(80 + index, ACTIVE, 60000))
+    warm, window = 400, 40000
+    model.run(warm)
+    polls = model.polls[12]
+    model.run(window)
+    polls = model.polls[12] - polls
+    counts = [model.count([flow], warm) for flow, _, _ in flows]
+    total = sum(counts)
+
+    # count a shaped flow at its shaper rate and share the rest by weight
+    shaped = sum(window // (4 * shaper) for _, _, shaper in flows if shaper)
+    units = sum(256 // step for _, step, shaper in flows if not shaper)
+    figures = [("credits of port 12 in the window", total),
+               ("polls of port 12 in the window", polls),
+               ("credits of the flows on open ports 13 to 20", model.count(range(80, 88), warm))]
+    for (flow, step, shaper), count in zip(flows, counts):
+        if shaper:
+            share = window // (4 * shaper)
+        else:
+            share = (total - shaped) * (256 // step) // units
+        figures += [("credits of flow %d" % flow, count), ("weighted share of flow %d" % flow, share)]
+    return figures
+
+
+def worked_example(held):
+    # Integration notes, section "Worked example": 43 flows at 860 slots on ports 0 to 31, 42 at 840
+    # on the rest
+    settle, window = 20000, 50000
+    model = scheduler(4)
+    for flow in range(FLOWS):
+        model.configure(flow, 0x1AE0 if flow % PORTS < 32 else 0x1A40, 0, flow % PORTS)
+    model.interval = [78] * PORTS
+    model.xoff = [held and port % 2 == 0 for port in range(PORTS)]
+    done, feed = stream(model, lambda index: index)
+    start = done + settle
+    model.run(start - model.cycle, feed)
+    refusals = model.refusals
+    model.run(window, feed)
+    counted = set(flow for flow in range(FLOWS) if not model.xoff[flow % PORTS])
+    return [
+        ("credits of the flows on open ports per 1,000 cycles in the window",
+         model.count(counted, start) * 1000 // window),
+        ("their demand per 1,000 cycles", round(sum(2000 / model.flows[flow].step for flow in counted))),
+        ("cycles from the last activation to the window", settle),
+        ("cycles in the window", window),
+        ("refusals in the window", model.refusals - refusals),
+    ]
+
+
+def case_worked():
+    return worked_example(False)
+
+
+def case_worked_xoff():
+    return worked_example(True)
+
+
+def case_worked_grouped():
+    # the worked example with each port's flows numbered consecutively, activated in random order,
+    # then requests of 1 to random flows
+    settle, window = 20000, 50000
+    model = scheduler(4)
+    ports = [flow // 43 if flow < 43 * 32 else 32 + (flow - 43 * 32) // 42 for flow in range(FLOWS)]
+    for flow in range(FLOWS):
+        model.configure(flow, 0x1AE0 if ports[flow] < 32 else 0x1A40, 0, ports[flow])
+    model.interval = [78] * PORTS
+    chooser = random.Random(11)
+    order = list(range(FLOWS))
+    chooser.shuffle(order)
+    state = {"next": 0}
+
+    def feed(m):
+        while len(m.intake) < 4:
+            if state["next"] < FLOWS:
+                m.send(message(order[state["next"]], ACTIVE, 0xFFFF))
+            else:
+                m.send(message(chooser.randrange(FLOWS), ACTIVE, 1))
+            state["next"] += 1
+
+    model.run(settle, feed)
+    refusals = model.refusals
+    model.run(window, feed)
+    return [
+        ("credits per 1,000 cycles in the window", model.count(range(FLOWS), settle) * 1000 // window),
+        ("demand per 1,000 cycles", round(sum(2000 / flow.step for flow in model.flows))),
+        ("cycles from the first activation to the window", settle),
+        ("cycles in the window", window),
+        ("refusals in the window", model.refusals - refusals),
+    ]
+
+
+def case_worked_port():
+    # 43 flows of the worked example alone on port 0, counted for 100,000 cycles after 20,000
+    model = scheduler(4)
+    model.interval[0] = 78
+    flows = range(0, 43 * PORTS, PORTS)
+    for flow in flows:
+        model.configure(flow, 0x1AE0, 0, 0)
+        model.send(message(flow, ACTIVE, 65535))
+    model.run(120000)
+    return [
+        ("credits of the 43 flows in 100,000 cycles", model.count(flows, 20000)),
+        ("their rate in 100,000 cycles", 43 * 100000 // (4 * 860)),
+        ("refusals", model.refusals),
+    ]
+
+
+def case_subslot():
+    # the blocked run with 57 flows of the held ports moved to port 0 at steps of 0 to 7/8 slot
+    step, settle, window = 850, 24000, 3 * 850 * 4
+    model = scheduler(4)
+    for flow in range(FLOWS):
+        model.configure(flow, 8 * step, 0, flow % PORTS)
+    short = [0, 48, 96, 144]
+    for flow in short:
+        model.configure(flow, 32, 0, 0)
+    moved = [flow for flow in range(FLOWS) if flow % PORTS % 2 == 1][:57]
+    for index, flow in enumerate(moved):
+        model.configure(flow, index % 8, 0, 0)
+    model.interval[0] = 64
+    model.xoff = [port % 2 == 1 for port in range(PORTS)]
+    done, feed = stream(model, lambda index: index)
+    start = done + settle
+    model.run(start - model.cycle, feed)
+    behind = []
+
+    def watch(m):
+        feed(m)
+        behind.append(m.now - m.sp)
+
+    model.run(window, watch)
+    open_flows = set(flow for flow in range(FLOWS) if flow % PORTS % 2 == 0) - set(short)
+    return [
+        ("credits of the flows on open ports per 1,000 cycles in the window",
+         model.count(open_flows, start, start + window) * 1000 // window),
+        ("their demand per 1,000 cycles", len(open_flows) * 1000 // (4 * step)),
+        ("weight step of every flow, slots", step),
+        ("cycles from the last activation to the window", settle),
+        ("cycles in the window", window),
+        ("credits of port 0 in the window", model.count(range(0, FLOWS, PORTS), start, start + window)
+         + model.count(moved, start, start + window)),
+        ("mean of now - sp in the window, slots", sum(behind) // len(behind)),
+    ]
+
+
+def case_overfill():
+    # three unshaped flows at weights 2:1:1 on port 9, which gets a token every 24 cycles, at steps
+    # of 9.625 and 19.25 slots (1.25 times its rate) and of 8.625 and 17.125 slots (1.4 times),
+    # counted over 40,000 cycles from 6,000 cycles after their messages
+    settle, window = 6000, 40000
+    figures = []
+    for short, long_, demand in [(77, 154, 125), (69, 137, 140)]:
+        model = scheduler(4)
+        model.interval[9] = 24
+        flows = [(200, short), (201, long_), (202, long_)]
+        for flow, step in flows:
+            model.configure(flow, step, 0, 9)
+            model.send(message(flow, ACTIVE, 65535))
+        model.run(settle)
+        refusals = model.refusals
+        model.run(window)
+        counts = [model.count([flow], settle) for flow, _ in flows]
+        total = sum(counts)
+        figures += [("port 9 credits in the window at %d%% of its rate" % demand, total)]
+        figures += [("per mille of flow %d at %d%%" % (flow, demand), per_mille(count, total))
+                    for (flow, _), count in zip(flows, counts)]
+        figures += [("refusals in the window at %d%%" % demand, model.refusals - refusals)]
     return figures
 
 
 def case_activation():
-    model = Scheduler(tick=4)
+    model = scheduler(4)
     model.run(40)
     model.configure(100, 256, 0, 5)
     sp = model.sp
     model.send(message(100, ACTIVE, 3))
-    model.run(2)
+    model.run(2 + model.pipe_depth)
     slot = next(s for s in range(SLOTS) if 100 in model.wheel[(sp + s) % SLOTS])
     model.run_until_idle(1000)
     gaps = model.gaps(100)
@@ -372,7 +689,7 @@ def case_activation():
 
 
 def case_spill():
-    model = Scheduler(tick=1)
+    model = scheduler(1)
     for index in range(12):
         model.configure(450 + index, 8, 2047, 20 + index % 4)
         model.send(message(450 + index, ACTIVE, 1))
@@ -401,7 +718,7 @@ def case_spill():
 
 
 def case_xoff():
-    model = Scheduler(tick=4)
+    model = scheduler(4)
     for port in range(PORTS):
         model.configure(200 + port, 128, 0, port)
         model.send(message(200 + port, ACTIVE, 40))
@@ -437,7 +754,7 @@ def case_xoff():
 
 
 def case_backpressure():
-    model = Scheduler(tick=4)
+    model = scheduler(4)
     for index in range(96):
         model.configure(300 + index, 256, 0, index % PORTS)
         model.send(message(300 + index, ACTIVE, 30))
@@ -450,7 +767,7 @@ def case_backpressure():
 
 
 def case_status():
-    model = Scheduler(tick=4)
+    model = scheduler(4)
     for flow, port in [(350, 0), (351, 0), (352, 0), (353, 0), (354, 1), (355, 2), (356, 50), (340, 6)]:
         model.configure(flow, 8, 40 if flow == 340 else 0, port)
     model.configure(330, 0, 0, 7)
@@ -532,6 +849,13 @@ CASES = {
     "workload_bank": case_workload_bank,
     "blocked": case_blocked,
     "retries": case_retries,
+    "shares": case_shares,
+    "worked": case_worked,
+    "worked_xoff": case_worked_xoff,
+    "worked_port": case_worked_port,
+    "subslot": case_subslot,
+    "worked_grouped": case_worked_grouped,
+    "overfill": case_overfill,
 }
 
 
@@ -549,7 +873,9 @@ def main():
     parser = argparse.ArgumentParser(description="Egress credit scheduler reference model")
     parser.add_argument("--case", choices=list(CASES), action="append")
     parser.add_argument("--write", action="store_true", help="write tests/cases/NAME.mem for each case")
+    parser.add_argument("--phase", type=int, default=0, help="start value of every port pacer's timer, cycles")
     args = parser.parse_args()
+    PHASE[0] = args.phase
     folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
     for name in args.case or list(CASES):
         figures = CASES[name]()
