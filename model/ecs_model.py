#!/usr/bin/env python3
"""Egress credit scheduler reference model."""

import argparse
import os
import random
from collections import deque

SLOTS = 1024
FLOWS = 2048
PORTS = 48
ENTRIES = 4
QUEUE = 4
TOKENS = 4
BALANCE_MAX = 65535
BACKOFF_MAX = 7
IDLE, ACTIVE, PAUSED = 0, 1, 2


def message(flow, state, backlog):
    return flow | state << 11 | backlog << 13


class Flow:
    def __init__(self):
        self.step = 0           # weight_step, eighths of a slot
        self.shaper = 0         # shaper_interval, slots
        self.port = 0
        self.state = IDLE
        self.balance = 0
        self.finish = 0         # F, sixteenths of a slot
        self.eligible = 0       # E, slots
        self.in_wheel = False
        self.backoff = 0


class Scheduler:
    """Slot-level model of the wheel with simple pipeline and emitter timing.

    Times are unbounded integers (no 20-bit wrap). An operation takes effect
    in the cycle that it enters the pipeline, so the model has no pipeline
    hazards. Operations enter at ops_per_cycle on average, status at most one
    in four while schedule operations wait. A grant reaches its port queue
    grant_delay cycles after it is made and counts against the queue at once.
    """

    def __init__(self, tick=4, ops_per_cycle=0.85, grant_delay=7):
        self.tick = tick
        self.ops_per_cycle = ops_per_cycle
        self.grant_delay = grant_delay
        self.flows = [Flow() for _ in range(FLOWS)]
        self.wheel = [[] for _ in range(SLOTS)]
        self.now = 0
        self.sp = 0
        self.cycle = 0
        self.budget = 0.0
        self.since_status = 0
        self.intake = deque()
        self.schedule_ops = deque()
        self.interval = [1] * PORTS
        self.tokens = [TOKENS] * PORTS
        self.timer = [0] * PORTS
        self.queues = [deque() for _ in range(PORTS)]
        self.in_flight = deque()
        self.held = [0] * PORTS
        self.xoff = [False] * PORTS
        self.output = deque()
        self.round_robin = 0
        self.ready = True
        self.credits = []
        self.spills = 0
        self.refusals = 0
        self.illegal = 0

    # configuration and messages
    def configure(self, flow, step, shaper, port):
        entry = self.flows[flow]
        entry.step, entry.shaper, entry.port = step, shaper, port

    def send(self, word):
        if (word >> 11) & 3 == 3 or word >> 29:
            self.illegal += 1
        else:
            self.intake.append((word & 0x7FF, (word >> 11) & 3, (word >> 13) & 0xFFFF))

    # tag rules
    def refresh(self, flow):
        if flow.finish > (self.sp + SLOTS) << 4:
            flow.finish = self.sp << 4
        if flow.eligible > self.now + flow.shaper:
            flow.eligible = self.now
        flow.finish = max(flow.finish, self.sp << 4)
        flow.eligible = max(flow.eligible, self.now)

    def insert(self, number, target):
        target = min(max(target, self.sp + 1), self.sp + SLOTS - 1)
        for slot in list(range(target, self.sp + SLOTS)) + list(range(self.sp + 1, target)):
            entries = self.wheel[slot % SLOTS]
            if len(entries) < ENTRIES:
                entries.append(number)
                self.spills += slot != target
                return
        raise AssertionError("wheel full")

    def status(self, number, state, backlog):
        # an active or paused message adds to the balance, an idle one clears it
        flow = self.flows[number]
        flow.state = state
        flow.balance = 0 if state == IDLE else min(flow.balance + backlog, BALANCE_MAX)
        if state == ACTIVE and flow.balance and not flow.in_wheel:
            self.refresh(flow)
            flow.in_wheel = True
            self.insert(number, max(flow.finish >> 4, self.sp + flow.eligible - self.now, self.sp + 1))

    def serve(self, number):
        flow = self.flows[number]
        self.refresh(flow)
        if flow.state != ACTIVE or flow.balance == 0:
            flow.in_wheel = False
        elif flow.eligible > self.now or flow.finish >> 4 > self.sp:
            self.insert(number, max(flow.finish >> 4, self.sp + flow.eligible - self.now))
        elif flow.port >= PORTS or self.held[flow.port] >= QUEUE:
            # ports 48 to 63 refuse like a full queue; backoff code 7 waits SLOTS - 256 slots
            # plus the low byte of the flow number
            self.refusals += 1
            wait = SLOTS - 256 + number % 256 if flow.backoff == BACKOFF_MAX else 4 << flow.backoff
            self.insert(number, self.sp + wait)
            flow.backoff = min(flow.backoff + 1, BACKOFF_MAX)
        else:
            flow.balance -= 1
            self.held[flow.port] += 1
            self.in_flight.append((self.cycle + self.grant_delay, (number, flow.port, flow.balance == 0)))
            flow.finish = max(flow.finish, self.sp << 4) + (flow.step << 1)
            flow.eligible = self.now + flow.shaper
            flow.backoff = 0
            if flow.balance:
                self.insert(number, max(flow.finish >> 4, self.sp + flow.shaper))
            else:
                flow.in_wheel = False

    # one core cycle
    def step(self):
        if self.cycle % self.tick == self.tick - 1 and self.now - self.sp < SLOTS // 2:
            self.now += 1
        if len(self.schedule_ops) < ENTRIES:
            self.dequeue()
        self.dispatch()
        self.emit()
        self.cycle += 1

    def dequeue(self):
        for slot in range(self.sp, self.now + 1):
            entries = self.wheel[slot % SLOTS]
            if entries:
                self.sp = slot
                self.schedule_ops.extend(entries)
                self.wheel[slot % SLOTS] = []
                return
        self.sp = self.now

    def dispatch(self):
        self.budget = min(self.budget + self.ops_per_cycle, 2.0)
        if self.budget < 1.0:
            return
        if self.intake and (not self.schedule_ops or self.since_status >= 3):
            self.status(*self.intake.popleft())
            self.since_status = 0
        elif self.schedule_ops:
            self.serve(self.schedule_ops.popleft())
            self.since_status += 1
        else:
            return
        self.budget -= 1.0

    def emit(self):
        while self.in_flight and self.in_flight[0][0] <= self.cycle:
            credit = self.in_flight.popleft()[1]
            self.queues[credit[1]].append(credit)
        for port in range(PORTS):
            if self.interval[port] <= 1:
                self.tokens[port] = TOKENS
            else:
                self.timer[port] += 1
                if self.timer[port] >= self.interval[port]:
                    self.timer[port] = 0
                    self.tokens[port] = min(self.tokens[port] + 1, TOKENS)
        if self.output and self.ready:
            self.credits.append((self.cycle,) + self.output.popleft())
        if len(self.output) < 2:
            for offset in range(PORTS):
                port = (self.round_robin + offset) % PORTS
                if self.queues[port] and self.tokens[port] and not self.xoff[port]:
                    self.output.append(self.queues[port].popleft())
                    self.held[port] -= 1
                    self.tokens[port] -= 1
                    self.round_robin = (port + 1) % PORTS
                    break

    # running the cases
    def run(self, cycles, hook=None):
        for _ in range(cycles):
            if hook:
                hook(self)
            self.step()

    def run_until_idle(self, limit, hook=None):
        for _ in range(limit):
            if hook:
                hook(self)
            self.step()
            busy = self.intake or self.schedule_ops or self.output or self.in_flight or any(self.queues)
            if not busy and not any(f.in_wheel for f in self.flows):
                return
        raise AssertionError("model did not drain in %d cycles" % limit)

    def count(self, flows, start=0, end=None):
        end = self.cycle if end is None else end
        return sum(1 for c, f, _, _ in self.credits if f in flows and start <= c < end)

    def gaps(self, flow):
        times = [c for c, f, _, _ in self.credits if f == flow]
        return [b - a for a, b in zip(times, times[1:])]


def per_mille(part, whole):
    return (1000 * part + whole // 2) // whole if whole else 0


# cases
def bank_order(index):
    # the nth flow when flows are taken in order of flow[2:0]
    index %= FLOWS
    return index % 256 * 8 + index // 256


def stream(model, order):
    # activate every flow, then keep the intake full of re-activations; return the cycle at which all are active
    state = {"next": 0, "done": None}

    def feed(m):
        while len(m.intake) < 4:
            number = state["next"]
            backlog = 0xFFFF if number < FLOWS else 0xF000
            m.send(message(order(number) % FLOWS, ACTIVE, backlog))
            state["next"] += 1
        if state["done"] is None and state["next"] >= FLOWS + 4:
            state["done"] = m.cycle

    while state["done"] is None:
        model.run(1, feed)
    return state["done"], feed


def case_workload(order=lambda index: index):
    model = Scheduler(tick=4)
    for flow in range(FLOWS):
        model.configure(flow, 3840 if flow < 1024 else 7680, 0, flow % PORTS)
    for port in range(PORTS):
        model.interval[port] = 24
    done, feed = stream(model, order)
    start = done + 5000
    model.run(start + 4096 - model.cycle, feed)
    class_a = model.count(range(1024), start)
    total = model.count(range(FLOWS), start)
    per_flow = [0] * FLOWS
    for cycle, flow, _, _ in model.credits:
        if cycle >= done:
            per_flow[flow] += 1
    return [
        ("class A share of credits in the window, per mille", per_mille(class_a, total)),
        ("credits per 1,000 cycles in the window", total * 1000 // 4096),
        ("fewest credits of a flow after activation", min(per_flow)),
        ("cycles from the last activation to the window", 5000),
    ]


def case_workload_bank():
    return case_workload(bank_order)


def case_blocked():
    step, settle, window = 850, 24000, 3 * 850 * 4
    model = Scheduler(tick=4)
    for flow in range(FLOWS):
        model.configure(flow, 8 * step, 0, flow % PORTS)
    model.xoff = [port % 2 == 1 for port in range(PORTS)]
    done, feed = stream(model, lambda index: index)
    start = done + settle
    model.run(start + window - model.cycle, feed)
    open_flows = [flow for flow in range(FLOWS) if flow % PORTS % 2 == 0]
    return [
        ("credits of the flows on open ports per 1,000 cycles in the window",
         model.count(open_flows, start) * 1000 // window),
        ("their demand per 1,000 cycles", len(open_flows) * 1000 // (4 * step)),
        ("weight step of every flow, slots", step),
        ("cycles from the last activation to the window", settle),
        ("cycles in the window", window),
    ]


def case_overload():
    model = Scheduler(tick=1)
    for index in range(20):
        model.configure(500 + index, 80 if index < 10 else 160, 0, index)
        model.send(message(500 + index, ACTIVE, 4000))
    model.run(1500 + 4000)
    fast = model.count(range(500, 510), 1500, 5500)
    total = model.count(range(500, 520), 1500, 5500)
    for index in range(20):
        model.send(message(500 + index, IDLE, 0))
    model.run(300)
    model.interval[30] = 12
    for flow, port, backlog in [(520, 20, 200), (521, 21, 200)] + [(530 + i, 30, 15) for i in range(4)]:
        model.configure(flow, 8, 0, port)
        model.send(message(flow, ACTIVE, backlog))
    model.run_until_idle(20000)
    return [
        ("step 10 class share of credits, per mille", per_mille(fast, total)),
        ("longest credit gap of flows 520 and 521, cycles", max(max(model.gaps(f)) for f in (520, 521))),
        ("longest credit gap of flows 530 to 533, cycles", max(max(model.gaps(f)) for f in range(530, 534))),
    ]


def case_pacing():
    model = Scheduler(tick=4)
    model.interval[7] = 16
    for flow, step in [(20, 32), (21, 64), (22, 64)]:
        model.configure(flow, step, 0, 7)
        model.send(message(flow, ACTIVE, 3000))
    model.configure(30, 8, 20, 8)
    model.send(message(30, ACTIVE, 30))
    model.run(400 + 4800)
    shares = [model.count([f], 400, 5200) for f in (20, 21, 22)]
    port_total = sum(shares)
    spacing = model.gaps(30)
    figures = [("flow %d share of port 7, per mille" % f, per_mille(s, port_total))
               for f, s in zip((20, 21, 22), shares)]
    figures += [("port 7 credits in 4,800 cycles", port_total),
                ("shortest credit gap of shaped flow 30, cycles", min(spacing)),
                ("mean credit gap of shaped flow 30, cycles", sum(spacing) // len(spacing))]
    for flow in (20, 21, 22):
        model.send(message(flow, IDLE, 0))
    model.run_until_idle(10000)
    for port, interval, first, backlog in [(9, 0, 40, 120), (10, 3, 50, 60), (11, 1, 60, 60)]:
        model.interval[port] = interval
        for flow in range(first, first + 8):
            model.configure(flow, 1, 0, port)
            model.send(message(flow, ACTIVE, backlog))
        begin = model.cycle
        model.run_until_idle(20000)
        times = [c for c, f, _, _ in model.credits if c >= begin]
        figures.append(("port %d credits per 1,000 cycles" % port,
                        len(times) * 1000 // (times[-1] - times[0] + 1)))
    return figures


def case_activation():
    model = Scheduler(tick=4)
    model.run(40)
    model.configure(100, 256, 0, 5)
    sp = model.sp
    model.send(message(100, ACTIVE, 3))
    model.run(2)
    slot = next(s for s in range(SLOTS) if 100 in model.wheel[(sp + s) % SLOTS])
    model.run_until_idle(1000)
    gaps = model.gaps(100)
    return [
        ("slots from sp to the first insert", slot),
        ("weight step of flow 100, slots", model.flows[100].step // 8),
        ("credit gap after the first credit, slots", gaps[-1] // model.tick),
    ]


def case_spill():
    model = Scheduler(tick=1)
    for index in range(12):
        model.configure(450 + index, 8, 2047, 20 + index % 4)
        model.send(message(450 + index, ACTIVE, 1))
    model.run_until_idle(1000)
    first = model.spills
    model.tick = 6
    for index in range(12):
        model.send(message(450 + index, ACTIVE, 1))
    model.run(40)
    second = model.spills
    model.tick = 1
    for index in range(32):
        model.configure(400 + index, 1, 0, index % 16)
        model.send(message(400 + index, ACTIVE, 130))
    model.run_until_idle(20000)
    counts = [model.count([f]) for f in range(400, 432)] + [model.count([f]) for f in range(450, 462)]
    return [
        ("spills while the shaped flows start", first),
        ("spills while the shaped flows restart at TICK 6", second - first),
        ("spills in the whole case", model.spills),
        ("shortest gap between the two credits of a shaped flow, cycles",
         min(model.gaps(f)[0] for f in range(450, 462))),
        ("longest credit gap of the flows at step 1/8, cycles",
         max(max(model.gaps(f)) for f in range(400, 432))),
    ] + [("credits of flow %d" % f, c) for f, c in zip(list(range(400, 432)) + list(range(450, 462)), counts)]


def case_xoff():
    model = Scheduler(tick=4)
    for port in range(PORTS):
        model.configure(200 + port, 128, 0, port)
        model.send(message(200 + port, ACTIVE, 40))
    pattern = [(300, 0), (800, 0x555555555555), (300, 0), (800, 0xAAAAAAAAAAAA), (300, 0), (600, (1 << 48) - 1)]
    for cycles, bits in pattern:
        model.xoff = [bool(bits >> p & 1) for p in range(PORTS)]
        model.run(cycles)

    # idle every flow while its port is off, release, then restore the rest of its backlog
    for port in range(PORTS):
        model.send(message(200 + port, IDLE, 0))
    model.run(80)
    held = [model.count([200 + p]) for p in range(PORTS)]
    model.xoff = [False] * PORTS
    model.run_until_idle(20000)
    queued = min(model.count([200 + p]) - held[p] for p in range(PORTS))
    for port in range(PORTS):
        model.send(message(200 + port, ACTIVE, 40 - model.count([200 + port])))
    model.run_until_idle(20000)
    for index in range(4):
        model.configure(250 + index, 1, 0, 5)
        model.send(message(250 + index, ACTIVE, 200))
    model.run(100)
    for _ in range(10):
        model.xoff[5] = True
        model.run(40)
        model.xoff[5] = False
        model.run(40)
    model.run_until_idle(20000)
    flows = [200 + p for p in range(PORTS)] + [250, 251, 252, 253]
    return [("refusals", model.refusals), ("fewest credits a port held while off", queued)] + \
        [("credits of flow %d" % f, model.count([f])) for f in flows]


def case_backpressure():
    model = Scheduler(tick=4)
    for index in range(96):
        model.configure(300 + index, 256, 0, index % PORTS)
        model.send(message(300 + index, ACTIVE, 30))
    for cycles, ready in [(1500, True), (800, False), (1500, True)]:
        model.ready = ready
        model.run(cycles)
    model.run_until_idle(20000)
    return [("refusals", model.refusals)] + [("credits of flow %d" % (300 + i), model.count([300 + i]))
                                              for i in range(96)]


def case_status():
    model = Scheduler(tick=4)
    for flow, port in [(350, 0), (351, 0), (352, 0), (353, 0), (354, 1), (355, 2), (356, 50), (340, 6)]:
        model.configure(flow, 8, 40 if flow == 340 else 0, port)
    model.configure(330, 0, 0, 7)
    for word in [message(350, 3, 5), message(351, ACTIVE, 5) | 1 << 29, message(352, ACTIVE, 5) | 1 << 30,
                 message(353, ACTIVE, 5) | 1 << 31, message(353, 3, 5) | 1 << 29,
                 message(354, ACTIVE, 5), message(354, ACTIVE, 100) | 1 << 30,
                 message(355, ACTIVE, 0), message(356, ACTIVE, 5)]:
        model.send(word)
    model.run(2000)
    for _ in range(40):
        seen = len(model.credits)
        model.send(message(330, ACTIVE, 1))
        while len(model.credits) == seen:
            model.run(1)
    for _ in range(6):
        seen = len(model.credits)
        model.send(message(340, ACTIVE, 1))
        while len(model.credits) == seen:
            model.run(1)
        model.run(20)
    model.run(500)
    flows = [350, 351, 352, 353, 354, 355, 356, 330, 340]
    return [("illegal messages", model.illegal),
            ("shortest credit gap of trickle flow 340, cycles", min(model.gaps(340)))] + \
        [("credits of flow %d" % f, model.count([f])) for f in flows]


def case_retries():
    step, settle, window = 860, 45000, 15000
    model = Scheduler(tick=4)
    for flow in range(FLOWS):
        model.configure(flow, 8 * step, 0, flow % PORTS)
    model.xoff = [port % 4 < 3 for port in range(PORTS)]
    chooser = random.Random(7)
    order = list(range(FLOWS))
    chooser.shuffle(order)

    # activate in random order, then keep the intake full of requests of 1 to random flows
    state = {"next": 0}

    def feed(m):
        while len(m.intake) < 4:
            if state["next"] < FLOWS:
                m.send(message(order[state["next"]], ACTIVE, 0xFFFF))
            else:
                m.send(message(chooser.randrange(FLOWS), ACTIVE, 1))
            state["next"] += 1

    model.run(settle, feed)
    refusals = model.refusals
    lag = 0
    for _ in range(window // 100):
        model.run(100, feed)
        lag = max(lag, model.now - model.sp)
    open_flows = [flow for flow in range(FLOWS) if flow % PORTS % 4 == 3]
    received = model.count(open_flows, settle)
    demand = len(open_flows) * window // (4 * step)
    return [
        ("credits of the flows on open ports per 1,000 cycles in the window", received * 1000 // window),
        ("their demand per 1,000 cycles", len(open_flows) * 1000 // (4 * step)),
        ("their credits per mille of demand", per_mille(received, demand)),
        ("refusals per 1,000 slots in the window", (model.refusals - refusals) * 4000 // window),
        ("largest now - sp in the window, slots", lag),
        ("weight step of every flow, slots", step),
        ("cycles from the first activation to the window", settle),
        ("cycles in the window", window),
    ]


CASES = {
    "workload": case_workload,
    "overload": case_overload,
    "pacing": case_pacing,
    "activation": case_activation,
    "spill": case_spill,
    "xoff": case_xoff,
    "backpressure": case_backpressure,
    "status": case_status,
    "workload_bank": case_workload_bank,
    "blocked": case_blocked,
    "retries": case_retries,
}


def write(name, figures, folder):
    tag = 0xEC5C0000 + list(CASES).index(name)
    lines = ["// Generated by python3 model/ecs_model.py --write; do not edit",
             "// Expected figures of the %s run, one per line" % name,
             "%08x   // case tag" % tag]
    lines += ["%08x   // %s" % (value, text) for text, value in figures]
    with open(os.path.join(folder, name + ".mem"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Egress credit scheduler reference model")
    parser.add_argument("--case", choices=list(CASES), action="append")
    parser.add_argument("--write", action="store_true", help="write tests/cases/NAME.mem for each case")
    args = parser.parse_args()
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in args.case or list(CASES):
        figures = CASES[name]()
        print("case %s" % name)
        for text, value in figures:
            print("  %-62s %d" % (text, value))
        if args.write:
            write(name, figures, folder)


if __name__ == "__main__":
    main()
