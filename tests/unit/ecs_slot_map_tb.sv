// Slot map unit test

`timescale 1ns/1ps

module ecs_slot_map_tb #(
  parameter int SLOTS = 1024
);

  localparam int GROUPS    = SLOTS / 32;
  localparam int BANKS     = SLOTS / 256;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FLOWS     = 2048;
  localparam int DELAY     = 4;

  // Insert times are taken relative to now, or to sp when the insert reaches the wheel
  localparam int FROM_NOW = 0;
  localparam int FROM_SP  = 1;

  logic        clk = 1'b0;
  logic        rst;
  logic        run;
  logic        test_enable;
  logic [2:0]  tick;
  logic [19:0] now;
  logic [19:0] sp;
  logic        deq_valid;
  logic [10:0] deq_flow;
  logic        deq_ready;
  logic        ins_valid;
  logic [10:0] ins_flow;
  logic [19:0] ins_time;
  logic        ins_room;
  logic        spill_pulse;

  always #1 clk = ~clk;

  ecs_wheel #(
    .SLOTS (SLOTS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .test_enable (test_enable),
    .tick        (tick),
    .now         (now),
    .sp          (sp),
    .deq_valid   (deq_valid),
    .deq_flow    (deq_flow),
    .deq_ready   (deq_ready),
    .ins_valid   (ins_valid),
    .ins_flow    (ins_flow),
    .ins_time    (ins_time),
    .ins_room    (ins_room),
    .spill_pulse (spill_pulse)
  );

  // Fill counts inside the slot map
  logic [2:0] fill [SLOTS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    for (genvar i = 0; i < 32; i++) begin : gen_slot
      assign fill[g * 32 + i] = dut.u_map.gen_group[g].gen_slot[i].fill;
    end
  end

  // Bank queue depths
  logic [BANKS-1:0] bank_overflow;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_overflow[b] = dut.gen_bank[b].queue_count > 3'd4;
  end

  // Slot map internals used by the checks
  logic [SLOT_BITS-1:0] sp_slot;
  logic [SLOT_BITS-1:0] now_slot;
  logic                 reserving;
  logic [10:0]          reserve_flow;
  logic [SLOT_BITS-1:0] reserve_slot;
  logic                 fire;
  logic                 take_within;
  logic                 take_group;
  logic                 take_now;
  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] next_group_slot;
  logic                 clearing;
  logic [SLOT_BITS-1:0] clear_slot;

  assign sp_slot         = dut.sp_slot;
  assign now_slot        = dut.now_slot;
  assign reserving       = dut.u_map.pick_valid;
  assign reserve_flow    = dut.u_map.pick_flow;
  assign reserve_slot    = dut.u_map.pick_slot;
  assign fire            = dut.u_map.fire;
  assign take_within     = dut.u_map.take_within;
  assign take_group      = dut.u_map.take_group;
  assign take_now        = dut.u_map.take_now;
  assign first_slot      = {dut.u_map.group, dut.u_map.first_index};
  assign next_group_slot = {dut.u_map.next_index, 5'd0};
  assign clearing        = dut.u_map.taken_valid;
  assign clear_slot      = dut.u_map.taken_slot;

  // Reference model
  int model_count [SLOTS];
  int slot_list   [SLOTS][8];
  int slot_size   [SLOTS];
  int flow_time   [FLOWS];
  int flow_slot   [FLOWS];
  bit flow_busy   [FLOWS];
  int out_list    [8][8];
  int out_size    [8];
  bit out_used    [8];
  int out_current;
  int out_position;
  int free_flows  [$];
  int errors               = 0;
  int checked_reservations = 0;
  int spills               = 0;
  int dequeued             = 0;
  int max_lag;
  int last_reserve_slot;
  int test_spills;
  int spill_pulses;

  // Dequeue deadlines of the directed jump test
  int edge_count    = 0;
  int flow_sent     [FLOWS];
  int latency_limit = 0;
  int worst_latency = 0;

  // Pipe stand-in: inserts reach the wheel DELAY cycles after they are sent
  bit pipe_valid  [DELAY];
  int pipe_flow   [DELAY];
  int pipe_offset [DELAY];
  int pipe_mode   [DELAY];
  bit recycle;
  int recycle_offset;
  bit checks_on;

  function automatic int count_value(input logic [2:0] code);
    case (code)
      3'b000: return 0;
      3'b001: return 1;
      3'b011: return 2;
      3'b111: return 3;
      3'b110: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic int slot_gap(input int to, input int from);
    return (to - from + SLOTS) % SLOTS;
  endfunction

  function automatic logic [19:0] time_add(input logic [19:0] base, input int offset);
    return base + 20'(offset);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("  FAIL at %0t: %s", $time, message);
    end
  endtask

  // Slot of a request under the rule: clamp to [sp+1, sp+SLOTS-1], then first slot with room
  function automatic int expected_slot(input logic [19:0] request);
    logic [19:0] ahead;
    int          target;
    int          slot;
    ahead = request - sp;
    if ((ahead == 0) || ahead[19]) begin
      target = (int'(sp_slot) + 1) % SLOTS;
    end else if (ahead >= 20'(SLOTS)) begin
      target = (int'(sp_slot) + SLOTS - 1) % SLOTS;
    end else begin
      target = (int'(sp_slot) + int'(ahead)) % SLOTS;
    end
    for (int k = 0; k < SLOTS; k++) begin
      slot = (target + k) % SLOTS;
      if ((slot != int'(sp_slot)) && (count_value(fill[slot]) < 4)) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int requested_slot(input logic [19:0] request);
    logic [19:0] ahead;
    ahead = request - sp;
    if ((ahead == 0) || ahead[19]) begin
      return (int'(sp_slot) + 1) % SLOTS;
    end
    if (ahead >= 20'(SLOTS)) begin
      return (int'(sp_slot) + SLOTS - 1) % SLOTS;
    end
    return (int'(sp_slot) + int'(ahead)) % SLOTS;
  endfunction

  // Checks and model updates, one per clock edge
  always @(posedge clk) begin
    int next_sp;
    int moved;
    edge_count++;
    if (!rst && checks_on) begin
      // L2: every count is a legal code between 0 and 4 and matches the model
      for (int s = 0; s < SLOTS; s++) begin
        if (count_value(fill[s]) < 0) begin
          fail($sformatf("slot %0d holds an illegal count code %b", s, fill[s]));
        end else if (count_value(fill[s]) != model_count[s]) begin
          fail($sformatf("slot %0d count %0d, model %0d", s, count_value(fill[s]), model_count[s]));
        end
      end

      if (int'(20'(now - sp)) > max_lag) begin
        max_lag = int'(20'(now - sp));
      end
      if (int'(20'(now - sp)) > SLOTS / 2) begin
        fail($sformatf("now - sp = %0d exceeds SLOTS/2", int'(20'(now - sp))));
      end
      if (int'(sp_slot) != int'(sp) % SLOTS) begin
        fail($sformatf("sp slot %0d does not match sp %0d", sp_slot, sp));
      end

      // Service pointer move of this cycle
      next_sp = int'(sp_slot);
      if (take_within) begin
        next_sp = int'(first_slot);
      end else if (take_group) begin
        next_sp = int'(next_group_slot);
      end else if (take_now) begin
        next_sp = int'(now_slot);
      end
      moved = slot_gap(next_sp, int'(sp_slot));
      if (moved > slot_gap(int'(now_slot), int'(sp_slot))) begin
        fail($sformatf("sp moves past now: sp %0d to %0d, now %0d", sp_slot, next_sp, now_slot));
      end

      // O5: sp never passes a used slot
      for (int k = 0; k < moved; k++) begin
        if (slot_size[(int'(sp_slot) + k) % SLOTS] != 0) begin
          fail($sformatf("sp passes used slot %0d moving from %0d to %0d",
                         (int'(sp_slot) + k) % SLOTS, sp_slot, next_sp));
        end
      end

      // Placement against the sp of the reservation cycle, and never at or behind the next sp
      if (reserving) begin
        int want;
        want = expected_slot(20'(flow_time[reserve_flow]));
        checked_reservations++;
        if (want != int'(reserve_slot)) begin
          fail($sformatf("flow %0d for time %0d reserved slot %0d, expected %0d (sp %0d)",
                         reserve_flow, flow_time[reserve_flow], reserve_slot, want, sp));
        end
        if (slot_gap(int'(reserve_slot), int'(sp_slot)) <= moved) begin
          fail($sformatf("slot %0d reserved at or behind the next sp %0d", reserve_slot, next_sp));
        end
        if (want != requested_slot(20'(flow_time[reserve_flow]))) begin
          spills++;
          test_spills++;
        end
      end

      // Dequeue decided this cycle takes the slot's flows in entry order
      if (fire) begin
        int free_list;
        free_list = -1;
        for (int l = 7; l >= 0; l--) begin
          if (!out_used[l]) begin
            free_list = l;
          end
        end
        if (slot_size[next_sp] == 0) begin
          fail($sformatf("dequeue of empty slot %0d", next_sp));
        end else if (free_list < 0) begin
          fail("more than eight dequeues outstanding");
        end else begin
          out_used[free_list] = 1'b1;
          out_size[free_list] = slot_size[next_sp];
          for (int k = 0; k < slot_size[next_sp]; k++) begin
            out_list[free_list][k] = slot_list[next_sp][k];
          end
        end
        slot_size[next_sp] = 0;
      end

      // Reservation and clear take effect at this edge
      if (reserving) begin
        if (model_count[reserve_slot] >= 4) begin
          fail($sformatf("flow %0d written as a fifth entry of slot %0d", reserve_flow, reserve_slot));
        end
        model_count[reserve_slot]++;
        if (slot_size[reserve_slot] < 8) begin
          slot_list[reserve_slot][slot_size[reserve_slot]] = int'(reserve_flow);
          slot_size[reserve_slot]++;
        end
        flow_slot[reserve_flow] = int'(reserve_slot);
        last_reserve_slot = int'(reserve_slot);
      end
      if (clearing) begin
        model_count[clear_slot] = 0;
      end
      if (spill_pulse) begin
        spill_pulses++;
      end

      // A slot's flows leave together and in entry order, each exactly once
      if (deq_valid && deq_ready) begin
        if (out_current < 0) begin
          for (int l = 0; l < 8; l++) begin
            if (out_used[l] && out_list[l][0] == int'(deq_flow)) begin
              out_current  = l;
              out_position = 0;
            end
          end
        end
        if (out_current < 0) begin
          fail($sformatf("flow %0d dequeued but starts no outstanding slot", deq_flow));
        end else begin
          if (out_list[out_current][out_position] != int'(deq_flow)) begin
            fail($sformatf("dequeued flow %0d, expected %0d", deq_flow, out_list[out_current][out_position]));
          end
          out_position++;
          if (out_position == out_size[out_current]) begin
            out_used[out_current] = 1'b0;
            out_current = -1;
          end
        end
        if (!flow_busy[deq_flow]) begin
          fail($sformatf("flow %0d dequeued but not in the wheel", deq_flow));
        end
        flow_busy[deq_flow] = 1'b0;
        dequeued++;
        if (latency_limit > 0) begin
          if (edge_count - flow_sent[deq_flow] > latency_limit) begin
            fail($sformatf("flow %0d dequeued %0d cycles after its insert, limit %0d",
                           deq_flow, edge_count - flow_sent[deq_flow], latency_limit));
          end
          if (edge_count - flow_sent[deq_flow] > worst_latency) begin
            worst_latency = edge_count - flow_sent[deq_flow];
          end
        end
        if (recycle) begin
          pipe_push(int'(deq_flow), recycle_offset, FROM_SP);
        end else begin
          free_flows.push_back(int'(deq_flow));
        end
      end

      // Internal queues never overflow
      if (dut.input_count > 3'd6) begin
        fail("insert queue overflow");
      end
      if (|bank_overflow) begin
        fail("bank queue overflow");
      end
    end
  end

  // Inserts waiting for the pipe stand-in
  int backlog_flow   [$];
  int backlog_offset [$];
  int backlog_mode   [$];

  function automatic void pipe_push(input int flow, input int offset, input int mode);
    backlog_flow.push_back(flow);
    backlog_offset.push_back(offset);
    backlog_mode.push_back(mode);
  endfunction

  // Pipe stand-in: send while ins_room is high, deliver DELAY cycles later.
  // Stimulus changes on the falling edge so that the design samples it at the next rising edge.
  always @(negedge clk) begin
    if (rst) begin
      for (int k = 0; k < DELAY; k++) begin
        pipe_valid[k] = 1'b0;
      end
      ins_valid <= 1'b0;
    end else if (checks_on) begin
      if (pipe_valid[DELAY-1]) begin
        int flow;
        logic [19:0] request;
        flow    = pipe_flow[DELAY-1];
        request = time_add(pipe_mode[DELAY-1] == FROM_SP ? sp : now, pipe_offset[DELAY-1]);
        flow_time[flow] = int'(request);
        flow_sent[flow] = edge_count;
        flow_busy[flow] = 1'b1;
        ins_valid <= 1'b1;
        ins_flow  <= 11'(flow);
        ins_time  <= request;
      end else begin
        ins_valid <= 1'b0;
      end
      for (int k = DELAY - 1; k > 0; k--) begin
        pipe_valid[k]  = pipe_valid[k-1];
        pipe_flow[k]   = pipe_flow[k-1];
        pipe_offset[k] = pipe_offset[k-1];
        pipe_mode[k]   = pipe_mode[k-1];
      end
      pipe_valid[0] = 1'b0;
      if (ins_room && backlog_flow.size() != 0) begin
        pipe_valid[0]  = 1'b1;
        pipe_flow[0]   = backlog_flow.pop_front();
        pipe_offset[0] = backlog_offset.pop_front();
        pipe_mode[0]   = backlog_mode.pop_front();
      end
    end
  end

  // Test steps
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic restart(input logic [2:0] tick_value, input logic run_value);
    rst       <= 1'b1;
    checks_on  = 1'b0;
    run       <= run_value;
    tick      <= tick_value;
    deq_ready <= 1'b1;
    ins_valid <= 1'b0;
    wait_cycles(3);
    for (int s = 0; s < SLOTS; s++) begin
      model_count[s] = 0;
      slot_size[s]   = 0;
    end
    for (int l = 0; l < 8; l++) begin
      out_used[l] = 1'b0;
    end
    out_current = -1;
    free_flows.delete();
    backlog_flow.delete();
    backlog_offset.delete();
    backlog_mode.delete();
    for (int f = 0; f < FLOWS; f++) begin
      flow_busy[f] = 1'b0;
      free_flows.push_back(f);
    end
    recycle       = 1'b0;
    latency_limit = 0;
    max_lag       = 0;
    test_spills   = 0;
    spill_pulses  = 0;
    rst <= 1'b0;
    @(negedge clk);
    checks_on = 1'b1;
    while (!ins_room) begin
      @(negedge clk);
    end
  endtask

  // Wait until every sent insert has been reserved
  task automatic settle();
    while (backlog_flow.size() != 0 || pipe_valid[0] || pipe_valid[1] || pipe_valid[2] || pipe_valid[3]
           || ins_valid || dut.input_count != 0 || dut.u_map.search_count != 0) begin
      @(negedge clk);
    end
    wait_cycles(2);
  endtask

  function automatic int take_flow();
    int index;
    index = $urandom_range(0, free_flows.size() - 1);
    take_flow = free_flows[index];
    free_flows.delete(index);
  endfunction

  task automatic drain(input int limit);
    int waited;
    run       <= 1'b1;
    tick      <= 3'd1;
    deq_ready <= 1'b1;
    recycle    = 1'b0;
    waited     = 0;
    while ((backlog_flow.size() != 0 || in_flight() != 0 || outstanding() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(8);
    if (in_flight() != 0 || outstanding() != 0 || deq_valid) begin
      fail($sformatf("drain left %0d flows in the wheel and %0d slots outstanding", in_flight(), outstanding()));
    end
    if (spill_pulses != test_spills) begin
      fail($sformatf("%0d spill pulses for %0d spilled inserts", spill_pulses, test_spills));
    end
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int l = 0; l < 8; l++) begin
      total += int'(out_used[l]);
    end
    return total;
  endfunction

  function automatic int in_flight();
    int total;
    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      total += int'(flow_busy[f]);
    end
    for (int k = 0; k < DELAY; k++) begin
      total += int'(pipe_valid[k]);
    end
    return total;
  endfunction

  // Activation: insert into an idle wheel, count and bit set at the third edge
  task automatic test_activation();
    int slot;
    int previous;
    $display("activation: count set within 3 edges of ins_valid");
    restart(3'd4, 1'b0);
    checks_on = 1'b0;
    for (int round = 0; round < 2; round++) begin
      logic [19:0] request;
      @(negedge clk);
      request   = round == 0 ? time_add(sp, 5) : time_add(sp, -3);
      slot      = round == 0 ? (int'(sp_slot) + 5) % SLOTS : (int'(sp_slot) + 1) % SLOTS;
      previous  = count_value(fill[slot]);
      ins_valid <= 1'b1;
      ins_flow  <= 11'(100 + round);
      ins_time  <= request;
      @(negedge clk);
      ins_valid <= 1'b0;
      @(negedge clk);
      if (count_value(fill[slot]) != previous || (round == 0 && dut.u_map.group_used[slot / 32])) begin
        fail($sformatf("slot %0d set before the third edge", slot));
      end
      @(negedge clk);
      if (count_value(fill[slot]) != previous + 1 || !dut.u_map.group_used[slot / 32]) begin
        fail($sformatf("slot %0d not set at the third edge (round %0d)", slot, round));
      end
      wait_cycles(4);
    end
  endtask

  // Due order: flows leave in slot order as now passes them
  task automatic test_due_order();
    int order [$];
    int last;
    $display("due order: 300 flows at random times leave in slot order");
    restart(3'd1, 1'b0);
    for (int n = 0; n < 300; n++) begin
      pipe_push(take_flow(), $urandom_range(1, 480), FROM_NOW);
    end
    settle();
    run <= 1'b1;
    last = -1;
    for (int c = 0; c < 2000; c++) begin
      @(negedge clk);
      if (deq_valid && deq_ready) begin
        if (flow_slot[deq_flow] < last) begin
          fail($sformatf("flow %0d of slot %0d left after slot %0d", deq_flow, flow_slot[deq_flow], last));
        end
        last = flow_slot[deq_flow];
      end
    end
    drain(4000);
  endtask

  // L2: a burst into one slot spills forward four at a time
  task automatic test_burst();
    $display("burst: 60 inserts at one time, no count above 4, every flow out once");
    restart(3'd2, 1'b0);
    for (int n = 0; n < 60; n++) begin
      pipe_push(take_flow(), 40, FROM_NOW);
    end
    settle();
    for (int s = 0; s < 15; s++) begin
      if (model_count[(40 + s) % SLOTS] != 4) begin
        fail($sformatf("slot %0d holds %0d after the burst, expected 4", 40 + s, model_count[40 + s]));
      end
    end
    drain(4000);
  endtask

  // O5: inserts behind or at sp land at sp+1 while sp moves
  task automatic test_behind();
    $display("behind: inserts behind sp clamp to sp+1 and are served on this turn");
    restart(3'd1, 1'b1);
    wait_cycles(200);
    for (int n = 0; n < 400; n++) begin
      pipe_push(take_flow(), -$urandom_range(0, 60), FROM_SP);
      if (n % 3 == 0) begin
        pipe_push(take_flow(), $urandom_range(0, 3), FROM_SP);
      end
      wait_cycles($urandom_range(0, 2));
      if (free_flows.size() < 10) begin
        drain(4000);
      end
    end
    drain(4000);
  endtask

  // Slip: with dequeues stopped, now stops SLOTS/2 ahead of sp
  task automatic test_slip();
    $display("slip: now stops at now - sp = SLOTS/2");
    restart(3'd1, 1'b0);
    for (int n = 0; n < 40; n++) begin
      pipe_push(take_flow(), 2 + n / 4, FROM_NOW);
    end
    settle();
    deq_ready <= 1'b0;
    run       <= 1'b1;
    wait_cycles(SLOTS);
    if (int'(20'(now - sp)) != SLOTS / 2) begin
      fail($sformatf("now - sp = %0d after slipping, expected %0d", int'(20'(now - sp)), SLOTS / 2));
    end
    begin
      logic [19:0] held;
      held = now;
      wait_cycles(50);
      if (now != held) begin
        fail("now kept advancing at the slip limit");
      end
    end
    drain(4000);
    if (max_lag != SLOTS / 2) begin
      fail($sformatf("largest lag %0d, expected %0d", max_lag, SLOTS / 2));
    end
  endtask

  // Spill wrap: a full end of window sends the insert to sp+1
  task automatic test_wrap();
    int target;
    $display("wrap: full last slots of the window spill to sp+1");
    restart(3'd1, 1'b0);
    for (int n = 0; n < 12; n++) begin
      pipe_push(take_flow(), SLOTS - 3, FROM_SP);
    end
    settle();
    target = (int'(sp_slot) + 1) % SLOTS;
    pipe_push(take_flow(), SLOTS - 2, FROM_SP);
    settle();
    if (last_reserve_slot != target) begin
      fail($sformatf("wrapped insert reserved slot %0d, expected sp+1 = %0d", last_reserve_slot, target));
    end
    pipe_push(take_flow(), SLOTS + 40, FROM_SP);
    wait_cycles(20);
    drain(6000);
  endtask

  // Insert room: a burst into one bank fills its queue, the insert queue takes the rest
  task automatic test_room();
    int waiting;
    bit dropped;
    $display("room: one-bank burst backs up into the insert queue, ins_room falls, nothing lost");
    restart(3'd1, 1'b0);
    for (int n = 0; n < 60; n++) begin
      pipe_push(take_flow(), BANKS * (1 + n % 30), FROM_SP);
    end
    waiting = 0;
    dropped = 1'b0;
    for (int c = 0; c < 200; c++) begin
      @(negedge clk);
      if (int'(dut.input_count) > waiting) begin
        waiting = int'(dut.input_count);
      end
      dropped = dropped | !ins_room;
    end
    $display("  insert queue reached %0d, ins_room fell: %0d", waiting, dropped);
    if (waiting == 0 || !dropped) begin
      fail("the burst never used the insert queue");
    end
    drain(4000);
  endtask

  // Group change: one idle cycle between the last dequeue of a group and the next group
  task automatic test_group_change();
    int last_fire;
    int gaps;
    $display("group change: at most one idle cycle between groups");
    restart(3'd1, 1'b0);
    for (int g = 0; g < 8; g++) begin
      pipe_push(take_flow(), 20 + 64 * g, FROM_NOW);
    end
    settle();
    deq_ready <= 1'b0;
    run       <= 1'b1;
    wait_cycles(520);
    run       <= 1'b0;
    deq_ready <= 1'b1;
    last_fire = -1;
    gaps      = 0;
    for (int c = 0; c < 40; c++) begin
      @(posedge clk);
      if (fire) begin
        if (last_fire >= 0 && c - last_fire > 2) begin
          fail($sformatf("dequeues %0d cycles apart across a group change", c - last_fire));
        end
        if (last_fire >= 0) begin
          gaps++;
        end
        last_fire = c;
      end
    end
    if (gaps != 4) begin
      fail($sformatf("%0d group changes seen, expected 4", gaps));
    end
    drain(4000);
  endtask

  // Throughput: slots of 3 and 4 flows, every flow reinserted a turn later
  task automatic test_throughput();
    int start;
    int window;
    int out;
    $display("throughput: dequeue rate with 3 to 4 flows per slot and reinserts");
    restart(3'd1, 1'b0);
    for (int s = 0; s < 200; s++) begin
      for (int k = 0; k < 3 + (s % 2); k++) begin
        pipe_push(take_flow(), 1 + s, FROM_NOW);
      end
    end
    settle();
    deq_ready <= 1'b0;
    run       <= 1'b1;
    wait_cycles(220);
    run       <= 1'b0;
    recycle        = 1'b1;
    recycle_offset = SLOTS * 2 / 3;
    deq_ready <= 1'b1;
    wait_cycles(20);
    start  = dequeued;
    window = 400;
    wait_cycles(window);
    out = dequeued - start;
    $display("  %0d flows in %0d cycles (%0d per 1000)", out, window, out * 1000 / window);
    if (out * 100 < window * 85) begin
      fail($sformatf("dequeue rate %0d per 1000 cycles, below 850", out * 1000 / window));
    end
    recycle = 1'b0;
    drain(8000);
  endtask

  // Jump: sp jumps to now next to four full slots while one due or near insert enters the search.
  // Four parked slots fill the dequeue outputs, so sp waits while now runs ahead. Each insert is
  // sent alone, because a second one in the search would fence sp for it.
  task automatic test_jump();
    int targets [3] = '{20, 31, 300};
    int ticks   [2] = '{1, 4};
    int offsets [4] = '{0, -3, 1, 2};
    int modes   [4] = '{FROM_NOW, FROM_NOW, FROM_SP, FROM_SP};
    int start_errors;
    int start_reservations;
    start_errors       = errors;
    start_reservations = checked_reservations;
    $display("jump: sp jumps next to full slots while a due or near insert enters the search");
    foreach (targets[t]) begin
      foreach (ticks[k]) begin
        for (int trial = 0; trial < 4 * 14; trial++) begin
          restart(3'(ticks[k]), 1'b0);
          latency_limit = (targets[t] + 16) * ticks[k] + 200;

          // Park one flow in each of slots 2 to 5, fill the four slots after the target
          for (int s = 2; s <= 5; s++) begin
            pipe_push(take_flow(), s, FROM_SP);
          end
          for (int s = 1; s <= 4; s++) begin
            for (int n = 0; n < 4; n++) begin
              pipe_push(take_flow(), targets[t] + s, FROM_SP);
            end
          end
          settle();

          // Run now to the target with the outputs stopped, then hold it there
          deq_ready <= 1'b0;
          run       <= 1'b1;
          while (now != 20'(targets[t])) begin
            @(negedge clk);
          end
          run <= 1'b0;

          // Release the outputs at cycle 4 and send the insert in cycle 0 to 13
          for (int c = 0; c < 20; c++) begin
            if (c == 4) begin
              deq_ready <= 1'b1;
            end
            if (c == trial / 4) begin
              pipe_push(take_flow(), offsets[trial % 4], modes[trial % 4]);
            end
            @(negedge clk);
          end
          run <= 1'b1;
          drain(4000);
          latency_limit = 0;
        end
      end
    end
    $display("  %0d reservations, %0d errors", checked_reservations - start_reservations, errors - start_errors);
    $display("  longest wait from insert to dequeue %0d cycles", worst_latency);
  endtask

  // Random traffic with every check on
  task automatic test_random(input int cycles);
    $display("random (t=%0t): %0d cycles of mixed inserts, ticks and backpressure", $time, cycles);
    restart(3'($urandom_range(1, 6)), 1'b1);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      deq_ready <= ($urandom_range(0, 9) < 7);
      if (c % 500 == 0) begin
        tick <= 3'($urandom_range(1, 6));
      end
      if (free_flows.size() > 16 && $urandom_range(0, 9) < 6) begin
        int kind;
        kind = $urandom_range(0, 9);
        if (kind < 5) begin
          pipe_push(take_flow(), $urandom_range(1, SLOTS - 1), FROM_SP);
        end else if (kind < 7) begin
          pipe_push(take_flow(), $urandom_range(0, 40), FROM_SP);
        end else if (kind < 8) begin
          pipe_push(take_flow(), -$urandom_range(0, 200), FROM_NOW);
        end else if (kind < 9) begin
          pipe_push(take_flow(), $urandom_range(0, 8), FROM_NOW);
        end else begin
          pipe_push(take_flow(), SLOTS + $urandom_range(0, 3000), FROM_SP);
        end
      end
    end
    drain(20000);
  endtask

  // Reset in mid-traffic leaves every count at zero
  task automatic test_reset();
    $display("reset (t=%0t): reset in mid-traffic clears every count", $time);
    restart(3'd1, 1'b1);
    for (int n = 0; n < 300; n++) begin
      pipe_push(take_flow(), $urandom_range(1, 600), FROM_SP);
    end
    wait_cycles(150);
    restart(3'd1, 1'b1);
    for (int s = 0; s < SLOTS; s++) begin
      if (fill[s] != 3'b000) begin
        fail($sformatf("slot %0d count %b after reset", s, fill[s]));
      end
    end
    if (deq_valid) begin
      fail("dequeue output valid after reset");
    end
    for (int n = 0; n < 100; n++) begin
      pipe_push(take_flow(), $urandom_range(1, 300), FROM_SP);
    end
    drain(4000);
  endtask

  initial begin
    checks_on            = 1'b0;
    test_enable          = 1'b0;
    rst                  = 1'b1;
    run                  = 1'b0;
    tick                 = 3'd4;
    deq_ready            = 1'b1;
    ins_valid            = 1'b0;
    ins_flow             = '0;
    ins_time             = '0;

    // Run the jump sequence alone with +jump_only
    if ($test$plusargs("jump_only")) begin
      test_jump();
    end else begin
      test_activation();
      test_due_order();
      test_burst();
      test_behind();
      test_slip();
      test_wrap();
      test_room();
      test_group_change();
      test_throughput();
      test_reset();
      test_jump();
      test_random(30000);
    end
    $display("%0d reservations checked, %0d spills, %0d flows dequeued", checked_reservations, spills, dequeued);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
