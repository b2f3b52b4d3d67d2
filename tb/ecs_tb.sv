// Egress credit scheduler testbench

module ecs_tb;

  // Design sizes and register map
  localparam int FLOWS = 2048;
  localparam int PORTS = 48;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SCRATCH = 12'h004;
  localparam logic [11:0] BRIDGE_STATUS = 12'h008;
  localparam logic [11:0] TICK = 12'h100;
  localparam logic [11:0] CORE_STATUS = 12'h104;
  localparam logic [11:0] NOW = 12'h108;
  localparam logic [11:0] SP = 12'h10C;
  localparam logic [11:0] TABLE_ADDR = 12'h110;
  localparam logic [11:0] TABLE_DATA = 12'h114;
  localparam logic [11:0] CREDIT_COUNT = 12'h118;
  localparam logic [11:0] ILLEGAL_COUNT = 12'h11C;
  localparam logic [11:0] REFUSAL_COUNT = 12'h120;
  localparam logic [11:0] SPILL_COUNT = 12'h124;
  localparam logic [11:0] XOFF_LOW = 12'h128;
  localparam logic [11:0] XOFF_HIGH = 12'h12C;
  localparam logic [11:0] PORT_INTERVAL = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h0EC5_0100;

  // Message states
  localparam int IDLE = 0;
  localparam int ACTIVE = 1;
  localparam int PAUSED = 2;

  // Allowances of the checks
  // A message can overtake at most this many credits of its flow that were
  // granted before it: the port queue (4), the output register (2) and grants
  // made while the message waits in the intake.
  localparam int INFLIGHT = 8;
  // Credits a port may show at the pins over its pacing: four tokens, two in
  // the output register and one for the unknown phase of the pacer.
  localparam int PACE_BURST = 7;
  // Credits of a port after its fc_xoff bit rises: two releases before the
  // stop takes hold and two in the output register.
  localparam int XOFF_CREDITS = 4;
  localparam int XOFF_CYCLES = 8;
  localparam int INIT_CYCLES = 256;
  localparam int INIT_EARLY = 6;
  localparam int INIT_LATE = 40;
  localparam int FS_QUIET = 64;
  localparam int APB_TIMEOUT = 400;
  localparam int ACTIVATION_PIPE = 20;
  localparam real SKEW_NS = 0.02;

  // Ports
  logic clk;
  logic rst_n;
  logic fs_valid;
  logic [31:0] fs_data;
  logic fs_ready;
  logic cr_valid;
  logic [31:0] cr_data;
  logic cr_ready;
  logic [47:0] fc_xoff;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  ecs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fs_valid(fs_valid),
    .fs_data(fs_data),
    .fs_ready(fs_ready),
    .cr_valid(cr_valid),
    .cr_data(cr_data),
    .cr_ready(cr_ready),
    .fc_xoff(fc_xoff),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int errors = 0;
  longint cycle;
  logic [31:0] random_state;

  // Core-side requests from the test program
  logic [31:0] message_queue[$];
  int ready_mode;
  int ready_percent;
  logic [47:0] xoff_request;
  logic fs_valid_next;
  logic [31:0] fs_data_next;
  logic cr_ready_next;
  logic [47:0] fc_xoff_next;

  // Core reset tracking
  int rst_low;
  int rst_high;
  logic [2:0] rst_history = 0;
  bit core_in_reset = 0;
  bit core_started;
  bit core_ready;

  // Scoreboard of every flow
  int flow_port[FLOWS];
  logic [15:0] flow_mask[FLOWS];
  int flow_seen[FLOWS];
  int flow_balance[FLOWS];
  int flow_marks[FLOWS][$];
  bit flow_open[FLOWS];
  int flow_stop[FLOWS];
  int flow_credits[FLOWS];
  longint flow_accept[FLOWS];
  longint flow_first[FLOWS];
  longint flow_last[FLOWS];
  int flow_min_gap[FLOWS];
  int flow_max_gap[FLOWS];
  int outstanding;
  int seq_expected;
  longint credit_total;
  longint last_credit_cycle;
  longint illegal_total;
  bit cr_hold;
  logic [31:0] cr_hold_data;
  int fs_quiet;

  // Ports: pacing, fc_xoff and counts
  int port_interval[PORTS];
  int port_bucket[PORTS];
  int port_timer[PORTS];
  int port_credits[PORTS];
  int xoff_age[PORTS];
  int xoff_count[PORTS];
  bit xoff_ready[PORTS];

  // Workload stream of status messages
  bit stream_on;
  int stream_index;
  longint stream_activated;
  bit stream_bank_order = 0;
  bit chatter_on = 0;

  // APB state
  bit apb_busy;
  longint apb_setup_cycle;
  int prst_low;
  int prst_high;
  logic [2:0] prst_history = 0;
  bit apb_started;
  int table_next;

  // Expected figures written by the reference model
  logic [31:0] figure[0:127];

  event core_sample;
  event apb_sample;
  event apb_setup;

  // Extra low time of pclk, which moves pclk against clk
  real pclk_shift_ns = 0.0;

  // Report, and stop at the error limit (+max_errors, 5 by default)
  int max_errors = 5;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, text);
    if (errors == max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("[cycle %0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int max_int(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_int(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic bit listed(input logic [11:0] address);
    if (address == ID || address == SCRATCH || address == BRIDGE_STATUS)
      return 1;
    if (address >= TICK && address <= XOFF_HIGH)
      return 1;
    return address >= PORT_INTERVAL && address < PORT_INTERVAL + 12'(4 * PORTS);
  endfunction

  // True when later is at most span slots after earlier, or up to two slots before it
  function automatic bit slots_close(input logic [31:0] earlier, input logic [31:0] later, input int span);
    logic [19:0] difference;
    difference = later[19:0] - earlier[19:0];
    return difference <= 20'(span) || difference >= 20'hFFFFE;
  endfunction

  function automatic logic [31:0] message(input int flow, input int state, input int backlog);
    return 32'(flow) | (32'(state) << 11) | (32'(backlog) << 13);
  endfunction

  function automatic logic [31:0] config_word(input int step, input int shaper, input int port);
    return 32'(step) | (32'(shaper) << 13) | (32'(port) << 24);
  endfunction

  // Flow of the workload stream's nth message, in flow order or in order of flow[2:0]
  function automatic int stream_flow(input int index);
    index = index % FLOWS;
    return stream_bank_order ? (index % 256) * 8 + index / 256 : index;
  endfunction

  // Clocks, with a sampling event just ahead of each rising edge
  real period_ns;
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0 - SKEW_NS);
      ->core_sample;
      #(SKEW_NS);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #3.3;
    forever begin
      #(5.0 - SKEW_NS + pclk_shift_ns);
      ->apb_sample;
      #(SKEW_NS);
      pclk = 1;
      #5.0;
      pclk = 0;
    end
  end

  // Scoreboard. An active or paused message adds its backlog to the balance and an idle
  // message clears it, so each flow counts the credits it requested (flow_balance) and
  // received (flow_seen) since its last idle message. Credits granted before that message
  // may still arrive, and bit k of flow_mask keeps each count that they can have. A credit
  // can be the last one only where its count reaches the requests of some message
  // (flow_marks). A flow paused or on no port stops by flow_stop credits.
  function automatic int flow_cap(input int flow, input int k);
    if (flow_open[flow])
      return k + flow_balance[flow];
    return max_int(k, min_int(k + flow_balance[flow], flow_stop[flow]));
  endfunction

  function automatic int remaining(input int flow);
    int best;
    best = 0;
    for (int k = 0; k <= INFLIGHT; k++)
      if (flow_mask[flow][k])
        best = max_int(best, flow_cap(flow, k) - flow_seen[flow]);
    return best;
  endfunction

  function automatic bit flow_settled(input int flow, input int k);
    if (flow_open[flow])
      return flow_seen[flow] == k + flow_balance[flow];
    return flow_seen[flow] >= k && flow_seen[flow] <= flow_cap(flow, k);
  endfunction

  function automatic bit flow_done(input int flow);
    for (int k = 0; k <= INFLIGHT; k++)
      if (flow_mask[flow][k] && flow_settled(flow, k))
        return 1;
    return 0;
  endfunction

  function automatic bit flow_mark(input int flow, input int count);
    foreach (flow_marks[flow][i])
      if (flow_marks[flow][i] == count)
        return 1;
    return 0;
  endfunction

  function automatic void clear_flow(input int flow);
    flow_mask[flow] = 16'h1;
    flow_seen[flow] = 0;
    flow_balance[flow] = 0;
    flow_marks[flow].delete();
    flow_open[flow] = 0;
    flow_stop[flow] = 0;
  endfunction

  function automatic void clear_stats();
    for (int f = 0; f < FLOWS; f++) begin
      flow_credits[f] = 0;
      flow_first[f] = -1;
      flow_last[f] = -1;
      flow_min_gap[f] = 1 << 30;
      flow_max_gap[f] = 0;
    end
    for (int p = 0; p < PORTS; p++)
      port_credits[p] = 0;
  endfunction

  function automatic void clear_core();
    for (int f = 0; f < FLOWS; f++) begin
      clear_flow(f);
      flow_port[f] = 0;
      flow_accept[f] = -1;
    end
    clear_stats();
    for (int p = 0; p < PORTS; p++) begin
      port_interval[p] = 1;
      port_bucket[p] = PACE_BURST;
      port_timer[p] = 0;
    end
    outstanding = 0;
    seq_expected = 0;
    credit_total = 0;
    illegal_total = 0;
    cr_hold = 0;
    core_ready = 0;
    table_next = -1;
  endfunction

  // Take every flow whose credits are complete as having none left in flight
  function automatic void settle();
    outstanding = 0;
    for (int f = 0; f < FLOWS; f++) begin
      for (int k = 0; k <= INFLIGHT; k++)
        if (flow_mask[f][k] && flow_settled(f, k)) begin
          flow_mask[f] = 16'h1 << k;
          break;
        end
      if (!flow_open[f])
        flow_stop[f] = flow_seen[f];
      outstanding += remaining(f);
    end
  endfunction

  function automatic void take_message(input logic [31:0] word);
    int flow;
    int state;
    int left;
    flow = int'(word[10:0]);
    state = int'(word[12:11]);
    if (state == 3 || word[31:29] != 0) begin
      illegal_total++;
      return;
    end
    left = remaining(flow);
    outstanding -= left;
    if (state == IDLE) begin
      clear_flow(flow);
      flow_mask[flow] = 16'((1 << (min_int(left, INFLIGHT) + 1)) - 1);
    end
    else begin
      flow_balance[flow] += int'(word[28:13]);
      if (word[28:13] != 0)
        flow_marks[flow].push_back(flow_balance[flow]);
      if (state == ACTIVE && flow_port[flow] < PORTS)
        flow_open[flow] = 1;
      else if (flow_open[flow]) begin
        flow_open[flow] = 0;
        flow_stop[flow] = flow_seen[flow] + INFLIGHT;
      end
    end
    outstanding += remaining(flow);
    flow_accept[flow] = cycle;
  endfunction

  function automatic void take_credit(input logic [31:0] word);
    int flow;
    int port;
    int seen;
    bit last;
    bit ok;
    logic [15:0] mask;
    flow = int'(word[10:0]);
    port = int'(word[16:11]);
    last = word[17];
    if (int'(word[31:18]) != seq_expected)
      fail($sformatf("credit seq %0d, expected %0d", word[31:18], seq_expected));
    seq_expected = (seq_expected + 1) % 16384;
    if (port >= PORTS || port != flow_port[flow])
      fail($sformatf("credit of flow %0d on port %0d, configured port %0d", flow, port, flow_port[flow]));

    // Keep the counts of earlier credits that explain this one
    seen = flow_seen[flow] + 1;
    mask = 0;
    for (int k = 0; k <= INFLIGHT; k++)
      if (flow_mask[flow][k]) begin
        if (seen <= k)
          ok = 1;
        else if (last)
          ok = seen <= flow_cap(flow, k) && flow_mark(flow, seen - k);
        else
          ok = seen <= flow_cap(flow, k) && seen - k < flow_balance[flow];
        mask[k] = ok;
      end
    outstanding -= remaining(flow);
    if (mask == 0) begin
      fail($sformatf("credit of flow %0d (last %0d) beyond its balance: credit %0d against %0d requested since its last idle message",
                     flow, last, seen, flow_balance[flow]));
      mask = flow_mask[flow];
    end
    flow_mask[flow] = mask;
    flow_seen[flow] = seen;
    outstanding += remaining(flow);

    // Statistics
    if (flow_last[flow] >= 0) begin
      flow_min_gap[flow] = min_int(flow_min_gap[flow], int'(cycle - flow_last[flow]));
      flow_max_gap[flow] = max_int(flow_max_gap[flow], int'(cycle - flow_last[flow]));
    end
    else
      flow_first[flow] = cycle;
    flow_last[flow] = cycle;
    flow_credits[flow]++;
    port_credits[port]++;
    credit_total++;
    last_credit_cycle = cycle;

    // Pacing and fc_xoff
    if (port < PORTS) begin
      if (port_interval[port] > 1) begin
        if (port_bucket[port] == 0)
          fail($sformatf("port %0d sends faster than its interval of %0d cycles", port, port_interval[port]));
        else
          port_bucket[port]--;
      end
      if (xoff_age[port] > 0) begin
        xoff_count[port]++;
        if (xoff_count[port] > XOFF_CREDITS)
          fail($sformatf("port %0d sent %0d credits after its fc_xoff bit rose", port, xoff_count[port]));
        if (xoff_ready[port] && xoff_age[port] > XOFF_CYCLES)
          fail($sformatf("port %0d sent a credit %0d cycles after its fc_xoff bit rose", port, xoff_age[port]));
      end
    end
  endfunction

  // Core-side monitor and drivers, sampled just before each rising edge
  always @(core_sample) begin
    bit taken;
    taken = 0;
    cycle++;
    if (!rst_n) begin
      rst_low++;
      rst_high = 0;
    end
    else begin
      rst_high++;
      rst_low = 0;
    end
    // The reset acts from the second edge after the pin is seen low, however short the
    // pulse, and the outputs must be low from then on. Credits taken before that count.
    rst_history = {rst_history[1:0], !rst_n};
    if (rst_history[2] && !core_in_reset) begin
      core_started = 1;
      clear_core();
    end
    core_in_reset = rst_history[2];

    if (core_started) begin
      // Reset and initialisation
      if (core_in_reset && fs_ready)
        fail("fs_ready high during core reset");
      if (core_in_reset && cr_valid)
        fail("cr_valid high during core reset");
      if (rst_high > 0 && !core_ready) begin
        if (fs_ready) begin
          if (rst_high <= 2 + INIT_CYCLES - INIT_EARLY)
            fail($sformatf("fs_ready rose %0d cycles after rst_n, before initialisation ended", rst_high));
          else
            core_ready = 1;
        end
        else if (rst_high == 2 + INIT_CYCLES + INIT_LATE)
          fail("fs_ready not raised after initialisation");
      end

      // Flow-status handshake
      taken = fs_valid && fs_ready;
      if (taken) begin
        take_message(fs_data);
        if (message_queue.size() > 0)
          void'(message_queue.pop_front());
      end
      fs_quiet = fs_valid ? 0 : fs_quiet + 1;
      if (core_ready && rst_low == 0 && fs_quiet > FS_QUIET && !fs_ready)
        fail("fs_ready low with an empty intake");

      // Credit output
      if (cr_hold && !core_in_reset && (!cr_valid || cr_data != cr_hold_data))
        fail($sformatf("credit %h withdrawn or changed before cr_ready (rst_n low for %0d edges)", cr_hold_data, rst_low));
      cr_hold = cr_valid && !cr_ready && !core_in_reset;
      cr_hold_data = cr_data;
      if (cr_valid && outstanding == 0 && !core_in_reset)
        fail($sformatf("cr_valid with no credit outstanding (cr_data %h)", cr_data));
      if (cr_valid && cr_ready && !core_in_reset)
        take_credit(cr_data);

      // Port pacers and fc_xoff ages as the pins show them
      for (int p = 0; p < PORTS; p++) begin
        if (port_interval[p] > 1) begin
          port_timer[p]++;
          if (port_timer[p] >= port_interval[p]) begin
            port_timer[p] = 0;
            port_bucket[p] = min_int(port_bucket[p] + 1, PACE_BURST);
          end
        end
        if (fc_xoff[p]) begin
          if (xoff_age[p] == 0) begin
            xoff_count[p] = 0;
            xoff_ready[p] = 1;
          end
          xoff_age[p]++;
          if (!cr_ready)
            xoff_ready[p] = 0;
        end
        else
          xoff_age[p] = 0;
      end
    end

    // Keep the workload's status stream going
    if (stream_on && message_queue.size() < 2) begin
      if (stream_index < FLOWS)
        message_queue.push_back(message(stream_flow(stream_index), ACTIVE, 16'hFFFF));
      else if (stream_index % 64 == 63)
        message_queue.push_back(message(stream_flow(stream_index), 3, 16'hF000));
      else
        message_queue.push_back(message(stream_flow(stream_index), ACTIVE, 16'hF000));
      stream_index++;
    end
    // Requests of 1 to random flows behind whatever is queued
    if (chatter_on && message_queue.size() < 2)
      message_queue.push_back(message(int'(random32() % FLOWS), ACTIVE, 1));
    if (stream_on && stream_activated < 0 && taken && int'(fs_data[10:0]) == stream_flow(FLOWS - 1) && stream_index >= FLOWS)
      stream_activated = cycle;

    // Inputs for the next edge
    if (message_queue.size() > 0) begin
      fs_valid_next = 1;
      fs_data_next = message_queue[0];
    end
    else begin
      fs_valid_next = 0;
      fs_data_next = random32();
    end
    case (ready_mode)
      0: cr_ready_next = 0;
      1: cr_ready_next = 1;
      default: cr_ready_next = random32() % 100 < ready_percent;
    endcase
    fc_xoff_next = xoff_request;
  end

  always @(negedge clk) begin
    fs_valid = fs_valid_next;
    fs_data = fs_data_next;
    cr_ready = cr_ready_next;
    fc_xoff = fc_xoff_next;
  end

  // APB monitor
  always @(apb_sample) begin
    if (!presetn) begin
      prst_low++;
      prst_high = 0;
    end
    else begin
      prst_high++;
      prst_low = 0;
    end
    prst_history = {prst_history[1:0], !presetn};
    if (prst_history[2])
      apb_started = 1;
    if (apb_started && apb_pready && prst_history[2])
      fail("apb_pready high during APB reset");
  end

  // Idle bus between accesses
  always @(negedge pclk) begin
    if (!apb_busy) begin
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = random32() % 2 == 1;
      apb_paddr = 12'(random32());
      apb_pwdata = random32();
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output int waits);
    apb_busy = 1;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(apb_sample);
    apb_setup_cycle = cycle;
    ->apb_setup;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(apb_sample);
      if (apb_pready)
        break;
      waits++;
      if (waits == APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1, address, data, rdata, error, waits);
    if (error)
      fail($sformatf("write of %h to %h completed with pslverr", data, address));
    if (address < 12'h100 && waits != 0)
      fail($sformatf("write to APB register %h took %0d wait states", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(0, address, 0, data, error, waits);
    if (error)
      fail($sformatf("read of %h completed with pslverr", address));
    if (address < 12'h100 && waits != 0)
      fail($sformatf("read of APB register %h took %0d wait states", address, waits));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(write, address, data, rdata, error, waits);
    if (!error)
      fail($sformatf("%s of %h completed without pslverr", write ? "Write" : "Read", address));
  endtask

  // Register and table access
  task automatic set_tick(input int value);
    apb_write(TICK, value);
    apb_check(TICK, value, "TICK");
  endtask

  task automatic set_interval(input int port, input int value);
    apb_write(PORT_INTERVAL + 12'(4 * port), value);
    apb_check(PORT_INTERVAL + 12'(4 * port), value, "PORT_INTERVAL");
    port_interval[port] = value;
    port_bucket[port] = PACE_BURST;
    port_timer[port] = 0;
  endtask

  task automatic configure(input int flow, input int step, input int shaper, input int port);
    if (table_next != flow)
      apb_write(TABLE_ADDR, flow);
    apb_write(TABLE_DATA, config_word(step, shaper, port));
    flow_port[flow] = port;
    table_next = (flow + 1) % FLOWS;
  endtask

  // Wait until every earlier write has reached the core
  task automatic flush();
    logic [31:0] data;
    apb_read(TABLE_ADDR, data);
    if (table_next >= 0 && data !== 32'(table_next))
      fail($sformatf("TABLE_ADDR reads %h after auto-increment, expected %h", data, table_next));
  endtask

  task automatic table_read(input int flow, input int word, output logic [31:0] data);
    apb_write(TABLE_ADDR, flow | (word << 16));
    apb_read(TABLE_DATA, data);
    table_next = -1;
  endtask

  // Check a flow's state, balance and, unless in_wheel is -1, in_wheel with a backoff of zero
  task automatic check_state(input int flow, input int state, input int balance, input int in_wheel, input string name);
    logic [31:0] word;
    table_read(flow, 0, word);
    if (int'(word[31:30]) != state)
      fail($sformatf("%s: flow %0d state reads %0d, expected %0d", name, flow, word[31:30], state));
    table_read(flow, 2, word);
    if (int'(word[27:12]) != balance)
      fail($sformatf("%s: flow %0d balance reads %0d, expected %0d", name, flow, word[27:12], balance));
    if (in_wheel >= 0 && (int'(word[28]) != in_wheel || word[31:29] != 0))
      fail($sformatf("%s: flow %0d in_wheel %0d backoff %0d, expected %0d and 0",
                     name, flow, word[28], word[31:29], in_wheel));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(core_sample);
  endtask

  task automatic send(input int flow, input int state, input int backlog);
    message_queue.push_back(message(flow, state, backlog));
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (message_queue.size() > 0) begin
      @(core_sample);
      waited++;
      if (waited == limit) begin
        fail("messages not accepted");
        return;
      end
    end
  endtask

  function automatic int flows_not_done(input bit show);
    int count;
    count = 0;
    for (int f = 0; f < FLOWS; f++)
      if (!flow_done(f)) begin
        if (show && count < 4)
          $display("  flow %0d: %0d credits against %0d requested since its last idle message", f, flow_seen[f], flow_balance[f]);
        count++;
      end
    return count;
  endfunction

  // Wait until every flow has its credits and the output has been quiet a while
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    forever begin
      cycles(16);
      waited += 16;
      if (message_queue.size() == 0 && cycle - last_credit_cycle > 200 && !cr_valid) begin
        if (flows_not_done(0) == 0)
          break;
      end
      if (waited >= limit) begin
        fail($sformatf("%0d flows still owed credits after %0d cycles", flows_not_done(1), limit));
        return;
      end
    end
    settle();
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int polls;
    while (!core_ready)
      @(core_sample);
    polls = 0;
    do begin
      apb_read(BRIDGE_STATUS, data);
      polls++;
      if (polls == 40) begin
        fail("BRIDGE_STATUS never showed the core ready");
        break;
      end
    end while (data[0] !== 1'b1);
  endtask

  task automatic check_count(input int flow, input int expected, input string name);
    if (flow_credits[flow] != expected)
      fail($sformatf("%s: flow %0d got %0d credits, expected %0d", name, flow, flow_credits[flow], expected));
  endtask

  // Read an expected-figure file of the reference model
  task automatic load_figures(input string name, input int tag);
    for (int i = 0; i < 128; i++)
      figure[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, ".mem"}, figure);
    if (figure[0] !== 32'hEC5C_0000 + 32'(tag))
      fail($sformatf("tests/cases/%s.mem missing or stale (tag %h)", name, figure[0]));
  endtask

  // Reset sequence of the APB domain
  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn = 0;
    repeat (length) @(negedge pclk);
    presetn = 1;
  endtask

  // Activation latency and credit spacing of a lone flow
  task automatic test_activation();
    int ticks[3] = '{4, 1, 6};
    int step;
    int latency;
    int gap;
    logic [31:0] word1;
    logic [31:0] word2;
    int finish;
    int eligible;
    load_figures("activation", 3);
    step = int'(figure[2]);
    wait_ready();
    for (int i = 0; i < 3; i++) begin
      int flow;
      flow = 100 + i;
      set_tick(ticks[i]);
      configure(flow, 8 * step, 0, 5 + i);
      flush();
      cycles(50);
      send(flow, ACTIVE, 3);
      drain(4000);
      latency = int'(flow_first[flow] - flow_accept[flow]);
      gap = int'(flow_last[flow] - flow_first[flow]) - flow_min_gap[flow];
      note($sformatf("TICK %0d: first credit %0d cycles after the handshake, gaps %0d and %0d cycles",
                     ticks[i], latency, gap, flow_min_gap[flow]));
      if (latency > 10 + int'(figure[1]) * ticks[i] + ACTIVATION_PIPE)
        fail($sformatf("first credit %0d cycles after activation at TICK %0d", latency, ticks[i]));
      for (int g = 0; g < 2; g++) begin
        gap = g == 0 ? flow_min_gap[flow] : flow_max_gap[flow];
        if (gap < int'(figure[3]) * ticks[i] - 2 || gap > (int'(figure[3]) + 2) * ticks[i] + 24)
          fail($sformatf("credit gap %0d cycles at TICK %0d, weight step %0d slots", gap, ticks[i], step));
      end
      check_count(flow, 3, "activation");
    end

    // A lone flow at steps of 37 slots and of 1 slot meets every slot position,
    // and with nothing else in the wheel none of its inserts may spill.
    note("lone flows at steps of 37 slots and 1 slot, TICK 1");
    set_tick(1);
    configure(110, 8 * 37, 0, 8);
    configure(111, 8, 0, 9);
    flush();
    send(110, ACTIVE, 64);
    drain(6000);
    send(111, ACTIVE, 64);
    drain(3000);
    note($sformatf("flow 110 gaps %0d to %0d, flow 111 gaps %0d to %0d cycles",
                   flow_min_gap[110], flow_max_gap[110], flow_min_gap[111], flow_max_gap[111]));
    if (flow_min_gap[110] < 37 - 2 || flow_max_gap[110] > 37 + 2 + 24)
      fail("flow 110 at step 37 slots does not keep its spacing");
    if (flow_max_gap[111] > 1 + 2 + 24)
      fail("flow 111 at step 1 slot waited too long between credits");

    // A shaper longer than the wheel holds the flow for 1,500 slots per credit
    note("lone flow shaped to 1,500 slots, TICK 1");
    configure(112, 8, 1500, 10);
    flush();
    send(112, ACTIVE, 3);
    drain(5000);
    note($sformatf("flow 112 gaps %0d and %0d cycles", flow_min_gap[112], flow_max_gap[112]));
    if (flow_min_gap[112] < 1500 - 2 || flow_max_gap[112] > 1500 + 2 + 24)
      fail("flow 112 shaped to 1,500 slots does not keep its spacing");
    set_tick(6);

    // Tags of the last flow after its final credit
    table_read(102, 1, word1);
    table_read(102, 2, word2);
    finish = int'(word1[23:4]);
    eligible = int'({word2[11:0], word1[31:24]});
    note($sformatf("flow 102 finish %0d.%0d, eligible %0d", finish, word1[3:0], eligible));
    if (((finish - eligible) & 20'hFFFFF) > step || ((finish - eligible) & 20'hFFFFF) < step - 3)
      fail($sformatf("flow 102 finish time %0d and eligible time %0d differ by other than its step", finish, eligible));
    check_state(102, ACTIVE, 0, 0, "activation");
    apb_check(CREDIT_COUNT, 9 + 128 + 3, "CREDIT_COUNT");
    apb_check(SPILL_COUNT, 0, "SPILL_COUNT");
    apb_check(REFUSAL_COUNT, 0, "REFUSAL_COUNT");
    apb_check(ILLEGAL_COUNT, 0, "ILLEGAL_COUNT");

    // A shaper of SLOTS puts each insert one slot past the window end, which
    // must be clamped to sp + 1023 and never counted as a spill. TICK 6 keeps sp
    // still between the grant and the clamp, and the shaper of 1,025 slots
    // covers a move of sp by one slot.
    note("lone flows shaped to 1,024 and 1,025 slots, TICK 6");
    set_tick(6);
    configure(113, 8, 1024, 11);
    configure(114, 8, 1025, 12);
    flush();
    send(113, ACTIVE, 3);
    send(114, ACTIVE, 3);
    drain(16000);
    for (int i = 0; i < 2; i++) begin
      int flow;
      flow = 113 + i;
      note($sformatf("flow %0d gaps %0d and %0d cycles", flow, flow_min_gap[flow], flow_max_gap[flow]));
      if (flow_min_gap[flow] < 6 * (1024 + i) - 12 || flow_max_gap[flow] > 6 * (1024 + i + 2) + 24)
        fail($sformatf("flow %0d shaped to %0d slots does not keep its spacing", flow, 1024 + i));
    end
    apb_check(SPILL_COUNT, 0, "SPILL_COUNT after the flows shaped to a whole turn");
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");

    // A flow that comes back before its finish time is inserted at that time. Eight
    // unshaped flows at steps 8 slots apart therefore land in eight slots of their own,
    // and none of them may spill.
    note("eight flows re-activated ahead of their finish times, TICK 6");
    reactivate_ahead(120, 0, 13, "re-activation");

    // Shaped to 20 slots, the same flows come back eligible long before their finish
    // times, so each is inserted at its own finish slot and none of them may spill.
    note("eight flows shaped to 20 slots re-activated ahead of both tags, TICK 6");
    reactivate_ahead(130, 20, 21, "shaped re-activation");

    // A flow re-activated ahead of both tags is inserted at the later one, its finish
    // slot 120 slots on, and not at its eligible slot 30 slots on. Paused right after,
    // it must still be in the wheel between the two and leave only at its finish slot.
    note("flow re-activated ahead of both tags and paused stays in the wheel until its finish slot, TICK 6");
    configure(140, 8 * 120, 30, 30);
    flush();
    clear_stats();
    send(140, ACTIVE, 1);
    for (int waited = 0; waited < 400 && flow_credits[140] < 1; waited++)
      cycles(1);
    send(140, ACTIVE, 1);
    send(140, PAUSED, 0);
    wait_sent(100);
    cycles(6 * 60);
    check_state(140, PAUSED, 1, 1, "paused between its eligible and finish slots");
    cycles(6 * 100);
    check_state(140, PAUSED, 1, 0, "paused past its finish slot");
    check_count(140, 1, "paused after re-activation");
  endtask

  // Give eight flows one credit each, activate them again at once, and check that none
  // spills and each gets its second credit one step later
  task automatic reactivate_ahead(int first, int shaper, int first_port, string label);
    logic [31:0] spills;
    for (int i = 0; i < 8; i++)
      configure(first + i, 8 * (60 + 8 * i), shaper, first_port + i);
    flush();
    clear_stats();
    for (int i = 0; i < 8; i++)
      send(first + i, ACTIVE, 1);
    wait_sent(100);
    for (int waited = 0; waited < 400; waited++) begin
      bit all_in;
      all_in = 1;
      for (int i = 0; i < 8; i++)
        all_in &= flow_credits[first + i] == 1;
      if (all_in)
        break;
      cycles(1);
    end
    apb_read(SPILL_COUNT, spills);
    for (int i = 0; i < 8; i++)
      send(first + i, ACTIVE, 1);
    drain(4000);
    apb_check(SPILL_COUNT, spills, $sformatf("SPILL_COUNT after the %s", label));
    for (int i = 0; i < 8; i++) begin
      int flow;
      flow = first + i;
      check_count(flow, 2, label);
      if (flow_min_gap[flow] < 6 * (60 + 8 * i) - 12 || flow_min_gap[flow] > 6 * (60 + 8 * i + 2) + 24)
        fail($sformatf("flow %0d (%s, shaper %0d) at step %0d slots got its credits %0d cycles apart",
                       flow, label, shaper, 60 + 8 * i, flow_min_gap[flow]));
    end
  endtask

  // Oversubscribed port, shaped flow and the pacing of every port
  task automatic test_pacing();
    int window[3];
    int total;
    int mean_gap;
    int rates[3];
    int longest;
    logic [31:0] data;
    load_figures("pacing", 2);
    wait_ready();
    set_interval(7, 16);
    configure(20, 32, 0, 7);
    configure(21, 64, 0, 7);
    configure(22, 64, 0, 7);
    configure(30, 8, 20, 8);
    flush();
    note("port 7 asked for twice its rate, flow 30 shaped to 20 slots");
    send(20, ACTIVE, 3000);
    send(21, ACTIVE, 3000);
    send(22, ACTIVE, 3000);
    send(30, ACTIVE, 30);
    cycles(400);
    for (int i = 0; i < 3; i++)
      window[i] = flow_credits[20 + i];
    cycles(4800);
    total = 0;
    for (int i = 0; i < 3; i++) begin
      window[i] = flow_credits[20 + i] - window[i];
      total += window[i];
    end
    note($sformatf("port 7 sent %0d credits in 4,800 cycles: flows 20, 21, 22 got %0d, %0d, %0d (model %0d, %0d, %0d per mille)",
                   total, window[0], window[1], window[2], figure[1], figure[2], figure[3]));
    if (total * 10 < int'(figure[4]) * 9)
      fail($sformatf("port 7 sent %0d credits, below 90%% of its %0d tokens", total, figure[4]));
    for (int i = 0; i < 3; i++)
      if (window[i] * 10 < total)
        fail($sformatf("flow %0d starves on its oversubscribed port: %0d of %0d credits", 20 + i, window[i], total));

    // Shaped flow
    check_count(30, 30, "shaped flow");
    mean_gap = int'(flow_last[30] - flow_first[30]) / 29;
    note($sformatf("flow 30 credit gaps: shortest %0d, mean %0d cycles (model %0d, %0d)",
                   flow_min_gap[30], mean_gap, figure[5], figure[6]));
    if (flow_min_gap[30] < int'(figure[5]) - 4 || mean_gap < int'(figure[6]) - 2 || mean_gap > int'(figure[6]) + 4)
      fail("shaped flow 30 does not keep its shaper interval");
    apb_read(REFUSAL_COUNT, data);
    if (data == 0)
      fail("REFUSAL_COUNT is zero with port 7 oversubscribed");
    for (int i = 0; i < 3; i++)
      send(20 + i, IDLE, 0);
    drain(4000);

    // Intervals 0, 3 and 1 on ports 9, 10 and 11
    for (int i = 0; i < 3; i++) begin
      int port;
      int rate;
      longint begin_cycle;
      longint end_cycle;
      port = 9 + i;
      set_interval(port, i == 0 ? 0 : i == 1 ? 3 : 1);
      for (int f = 0; f < 8; f++)
        configure(40 + 10 * i + f, 1, 0, port);
      flush();
      for (int f = 0; f < 8; f++)
        send(40 + 10 * i + f, ACTIVE, i == 0 ? 120 : 60);
      drain(6000);
      begin_cycle = flow_first[40 + 10 * i];
      end_cycle = flow_last[40 + 10 * i];
      for (int f = 1; f < 8; f++) begin
        if (flow_first[40 + 10 * i + f] < begin_cycle)
          begin_cycle = flow_first[40 + 10 * i + f];
        if (flow_last[40 + 10 * i + f] > end_cycle)
          end_cycle = flow_last[40 + 10 * i + f];
      end
      rates[i] = int'(longint'(port_credits[port]) * 1000 / (end_cycle - begin_cycle + 1));
      note($sformatf("port %0d at interval %0d: %0d credits per 1,000 cycles (model %0d)",
                     port, port_interval[port], rates[i], figure[7 + i]));
    end

    // Intervals 0 and 1 both give a token every cycle, and interval 3 is kept
    // unless the port's own limit at interval 1 is lower.
    if (rates[0] * 10 < rates[2] * 9 || rates[0] * 10 > rates[2] * 11)
      fail($sformatf("port at interval 0 reaches %0d credits per 1,000 cycles, at interval 1 %0d", rates[0], rates[2]));
    if (rates[1] * 10 < min_int(333, rates[2]) * 9)
      fail($sformatf("port at interval 3 reaches only %0d credits per 1,000 cycles", rates[1]));

    // Every port at interval 3, two at a time. Twelve flows of a port at a step of 27
    // slots each, started 2 cycles apart at TICK 1, ask for about one credit in three
    // cycles, which is what the port's tokens allow.
    note("every port at interval 3 with twelve flows asking for about its rate");
    set_tick(1);
    longest = 0;
    for (int p = 0; p < PORTS; p += 2) begin
      for (int k = 0; k < 2; k++) begin
        set_interval(p + k, 3);
        for (int f = 0; f < 12; f++)
          configure(300 + 12 * (p + k) + f, 8 * 27, 0, p + k);
      end
      flush();
      for (int f = 0; f < 12; f++) begin
        for (int k = 0; k < 2; k++)
          send(300 + 12 * (p + k) + f, ACTIVE, 10);
        cycles(2);
      end
      drain(4000);
      for (int k = 0; k < 2; k++) begin
        longint begin_cycle;
        longint end_cycle;
        int span;
        begin_cycle = flow_first[300 + 12 * (p + k)];
        end_cycle = flow_last[300 + 12 * (p + k)];
        for (int f = 0; f < 12; f++) begin
          int flow;
          flow = 300 + 12 * (p + k) + f;
          check_count(flow, 10, "interval 3");
          if (flow_first[flow] < begin_cycle)
            begin_cycle = flow_first[flow];
          if (flow_last[flow] > end_cycle)
            end_cycle = flow_last[flow];
        end
        span = int'(end_cycle - begin_cycle);
        longest = max_int(longest, span);
        if (span > 420)
          fail($sformatf("port %0d at interval 3 took %0d cycles for 120 credits", p + k, span));
      end
    end
    note($sformatf("longest span of 120 credits of a port at interval 3: %0d cycles", longest));
    set_tick(4);

    // Every port paced at its own interval of 256 to 585 cycles, well below
    // what its flow asks for. Up to four held tokens go at once, the rest one
    // an interval.
    note("every port at an interval of 256 + 7p cycles with 12 credits to send");
    for (int p = 0; p < PORTS; p++)
      apb_write(PORT_INTERVAL + 12'(4 * p), 256 + 7 * p);
    for (int p = 0; p < PORTS; p++)
      configure(120 + p, 1, 0, p);
    flush();
    for (int p = 0; p < PORTS; p++) begin
      port_interval[p] = 256 + 7 * p;
      port_bucket[p] = PACE_BURST;
      port_timer[p] = 0;
    end
    for (int p = 0; p < PORTS; p++)
      send(120 + p, ACTIVE, 12);
    drain(12 * 585 + 1000);
    for (int p = 0; p < PORTS; p++) begin
      longint span;
      span = flow_last[120 + p] - flow_first[120 + p];
      if (span < 7 * (256 + 7 * p) - 10 || span > 12 * (256 + 7 * p))
        fail($sformatf("port %0d at interval %0d sent 12 credits over %0d cycles", p, 256 + 7 * p, span));
    end
  endtask

  // fc_xoff on groups of ports
  task automatic test_xoff();
    logic [47:0] patterns[3] = '{48'h5555_5555_5555, 48'hAAAA_AAAA_AAAA, 48'hFFFF_FFFF_FFFF};
    int lengths[3] = '{800, 800, 600};
    logic [31:0] refusals_before;
    logic [31:0] refusals_after;
    load_figures("xoff", 5);
    wait_ready();
    for (int p = 0; p < PORTS; p++)
      configure(200 + p, 128, 0, p);
    flush();
    for (int p = 0; p < PORTS; p++)
      send(200 + p, ACTIVE, 40);
    cycles(300);
    for (int i = 0; i < 3; i++) begin
      note($sformatf("fc_xoff %h", patterns[i]));
      apb_read(REFUSAL_COUNT, refusals_before);
      xoff_request = patterns[i];
      cycles(20);
      apb_check(XOFF_LOW, patterns[i][31:0], "XOFF_LOW");
      apb_check(XOFF_HIGH, 32'(patterns[i][47:32]), "XOFF_HIGH");
      cycles(lengths[i] - 200);
      apb_read(REFUSAL_COUNT, refusals_after);
      if (refusals_after == refusals_before)
        fail("no refusals while ports were held off");
      if (i == 2) begin
        note("make every flow idle while its port is held off");
        for (int p = 0; p < PORTS; p++)
          send(200 + p, IDLE, 0);
        wait_sent(400);
        cycles(20);
      end
      xoff_request = 0;
      cycles(300);
    end

    // Each port held exactly a full queue of grants, which are sent after the message
    drain(2000);
    for (int p = 0; p < PORTS; p++)
      if (flow_seen[200 + p] != int'(figure[2]))
        fail($sformatf("port %0d sent %0d credits granted before its flow went idle, expected a full queue of %0d",
                       p, flow_seen[200 + p], figure[2]));
    for (int p = 0; p < PORTS; p++)
      send(200 + p, ACTIVE, 40 - flow_credits[200 + p]);

    // Short pulses on the outer ports
    note("fc_xoff pulses on ports 0 and 47");
    for (int i = 0; i < 20; i++) begin
      xoff_request = 48'h8000_0000_0001;
      cycles(6);
      xoff_request = 0;
      cycles(30);
    end
    drain(20000);

    // A saturated port shows how soon fc_xoff takes hold
    note("fc_xoff on port 5 while it sends a credit every cycle");
    for (int i = 0; i < 4; i++)
      configure(250 + i, 1, 0, 5);
    flush();
    for (int i = 0; i < 4; i++)
      send(250 + i, ACTIVE, 200);
    cycles(100);
    for (int i = 0; i < 10; i++) begin
      xoff_request = 48'h20;
      cycles(40);
      xoff_request = 0;
      cycles(40);
    end
    drain(20000);
    for (int p = 0; p < PORTS; p++)
      check_count(200 + p, int'(figure[3 + p]), "xoff");
    for (int i = 0; i < 4; i++)
      check_count(250 + i, int'(figure[51 + i]), "xoff");
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");
    apb_check(XOFF_LOW, 0, "XOFF_LOW");
    apb_check(XOFF_HIGH, 0, "XOFF_HIGH");
  endtask

  // cr_ready held low and toggled
  task automatic test_backpressure();
    logic [31:0] data;
    load_figures("backpressure", 6);
    wait_ready();
    for (int i = 0; i < 96; i++)
      configure(300 + i, 256, 0, i % PORTS);
    flush();
    for (int i = 0; i < 96; i++)
      send(300 + i, ACTIVE, 30);
    note("cr_ready random at 50%");
    ready_mode = 2;
    ready_percent = 50;
    cycles(1500);
    note("cr_ready low");
    ready_mode = 0;
    cycles(800);
    apb_read(REFUSAL_COUNT, data);
    if (data == 0)
      fail("REFUSAL_COUNT is zero after 800 cycles of cr_ready low");
    note($sformatf("REFUSAL_COUNT %0d (model %0d over the case)", data, figure[1]));
    note("cr_ready random at 25%");
    ready_mode = 2;
    ready_percent = 25;
    cycles(1500);
    ready_mode = 1;
    drain(20000);
    for (int i = 0; i < 96; i++)
      check_count(300 + i, int'(figure[2 + i]), "backpressure");
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");
  endtask

  // Full slots, spills and the second pass of the spill search
  task automatic test_spill();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] total;
    int longest;
    load_figures("spill", 4);
    wait_ready();

    // Four flows started together at TICK 6 land in one slot and move on
    // together, so the slots that they reach fill up to four. With no fifth
    // flow in the wheel no slot may spill.
    note("four flows at step 35 slots fill slot after slot to four");
    for (int i = 0; i < 4; i++)
      configure(470 + i, 8 * 35, 0, 12 + i);
    flush();
    set_tick(6);
    for (int i = 0; i < 4; i++)
      send(470 + i, ACTIVE, 700);
    wait_sent(100);
    cycles(20);
    set_tick(1);
    drain(36000);
    for (int i = 0; i < 4; i++) begin
      check_count(470 + i, 700, "step 35 slots");
      if (flow_min_gap[470 + i] < 35 - 2)
        fail($sformatf("flow %0d at step 35 slots got credits %0d cycles apart", 470 + i, flow_min_gap[470 + i]));
    end
    note($sformatf("flows 470 to 473: gaps %0d to %0d cycles", flow_min_gap[470], flow_max_gap[470]));
    apb_check(SPILL_COUNT, 0, "SPILL_COUNT with four flows a slot");

    set_tick(1);
    for (int i = 0; i < 12; i++)
      configure(450 + i, 8, 2047, 20 + i % 4);
    flush();
    note("12 flows shaped to 2,047 slots take one credit each");
    for (int i = 0; i < 12; i++)
      send(450 + i, ACTIVE, 1);
    drain(2000);
    apb_read(SPILL_COUNT, first);

    // Restart them together at TICK 6 so that they all ask for the last slot of the horizon
    set_tick(6);
    note("restart them together at TICK 6");
    for (int i = 0; i < 12; i++)
      send(450 + i, ACTIVE, 1);
    wait_sent(200);
    cycles(60);
    apb_read(SPILL_COUNT, second);
    note($sformatf("spills %0d at the start and %0d at the restart (model %0d and %0d)",
                   first, second - first, figure[1], figure[2]));
    set_tick(1);

    // Hammer one slot with 32 flows at step 1/8
    for (int i = 0; i < 32; i++)
      configure(400 + i, 1, 0, i % 16);
    flush();
    note("32 flows at step 1/8 slot fill every slot of the wheel in turn");
    for (int i = 0; i < 32; i++)
      send(400 + i, ACTIVE, 130);
    drain(20000);
    apb_read(SPILL_COUNT, total);
    note($sformatf("SPILL_COUNT %0d (model %0d)", total, figure[3]));
    if (total <= second)
      fail("SPILL_COUNT did not rise while 32 flows competed for each slot");
    longest = 0;
    for (int i = 0; i < 32; i++)
      longest = max_int(longest, flow_max_gap[400 + i]);
    note($sformatf("longest credit gap of the step 1/8 flows %0d cycles (model %0d)", longest, figure[5]));
    if (longest > 4 * int'(figure[5]) + 100)
      fail($sformatf("a flow in full slots waited %0d cycles between credits", longest));
    for (int i = 0; i < 12; i++) begin
      if (flow_min_gap[450 + i] < 2047 - 16)
        fail($sformatf("shaped flow %0d got credits %0d cycles apart, under its 2,047 slots", 450 + i, flow_min_gap[450 + i]));
    end
    for (int i = 0; i < 32; i++)
      check_count(400 + i, int'(figure[6 + i]), "spill");
    for (int i = 0; i < 12; i++)
      check_count(450 + i, int'(figure[38 + i]), "spill");
  endtask

  // Demand above capacity at TICK 1, then short steps and refusals
  task automatic test_overload();
    int window[2];
    int share;
    int mean;
    logic [31:0] sp_value;
    logic [31:0] now_value;
    int lag;
    logic [31:0] spills_start;
    int worst_late;
    int probe_worst;
    int worst_early;
    load_figures("overload", 1);
    wait_ready();
    set_tick(1);
    for (int i = 0; i < 20; i++)
      configure(500 + i, i < 10 ? 80 : 160, 0, i);
    flush();
    note("10 flows at step 10 and 10 at step 20, 1.5 credits a slot");
    for (int i = 0; i < 20; i++)
      send(500 + i, ACTIVE, 4000);
    cycles(1500);
    clear_stats();
    cycles(2000);
    apb_read(SP, sp_value);
    apb_read(NOW, now_value);
    lag = int'((now_value - sp_value) & 32'hFFFFF);
    note($sformatf("NOW - SP = %0d slots", lag));
    if (lag < 480 || lag > 600)
      fail($sformatf("NOW - SP is %0d under overload, expected the wheel to slip at 512", lag));
    cycles(2000);
    window[0] = 0;
    window[1] = 0;
    for (int i = 0; i < 20; i++)
      window[i / 10] += flow_credits[500 + i];
    share = window[0] * 1000 / (window[0] + window[1]);
    note($sformatf("step 10 class share %0d per mille of %0d credits (model %0d)", share, window[0] + window[1], figure[1]));
    if (share < int'(figure[1]) - 40 || share > int'(figure[1]) + 40)
      fail($sformatf("weights lost under overload: share %0d per mille", share));
    for (int i = 0; i < 20; i++) begin
      if (flow_max_gap[500 + i] > 300)
        fail($sformatf("flow %0d waited %0d cycles between credits under overload", 500 + i, flow_max_gap[500 + i]));
      mean = window[i / 10] / 10;
      if (flow_credits[500 + i] * 5 < mean * 4 || flow_credits[500 + i] * 5 > mean * 6)
        fail($sformatf("flow %0d got %0d credits, its class mean is %0d", 500 + i, flow_credits[500 + i], mean));
    end
    for (int i = 0; i < 20; i++)
      send(500 + i, IDLE, 0);
    drain(4000);

    // Short steps and a refusing port with a wheel that catches up with now
    note("flows at step 1 slot, four of them refused by port 30");
    set_interval(30, 12);
    configure(520, 8, 0, 20);
    configure(521, 8, 0, 21);
    for (int i = 0; i < 4; i++)
      configure(530 + i, 8, 0, 30);
    flush();
    clear_stats();
    send(520, ACTIVE, 200);
    send(521, ACTIVE, 200);
    for (int i = 0; i < 4; i++)
      send(530 + i, ACTIVE, 15);
    drain(20000);
    note($sformatf("longest gaps: flows 520 and 521 %0d, flows 530 to 533 %0d cycles (model %0d, %0d)",
                   max_int(flow_max_gap[520], flow_max_gap[521]),
                   max_int(max_int(flow_max_gap[530], flow_max_gap[531]), max_int(flow_max_gap[532], flow_max_gap[533])),
                   figure[2], figure[3]));
    for (int i = 0; i < 6; i++) begin
      int flow;
      flow = i < 2 ? 520 + i : 528 + i;
      if (flow_max_gap[flow] > (flow < 530 ? 200 : 1500))
        fail($sformatf("flow %0d waited %0d cycles between credits", flow, flow_max_gap[flow]));
    end

    // Sixteen flows at step 4 slots fill every slot to exactly four. Once the spills of
    // their activation have settled no insert may spill again, and no flow may wait much
    // over its step while they march round the wheel one and a quarter times.
    note("16 flows at step 4 slots fill every slot to four for 1.25 turns, TICK 6");
    set_interval(30, 1);
    set_tick(6);
    for (int i = 0; i < 16; i++)
      configure(540 + i, 32, 0, 32 + i);
    flush();
    clear_stats();
    for (int i = 0; i < 16; i++)
      send(540 + i, ACTIVE, 320);
    for (int waited = 0; waited < 2000 && flow_credits[555] < 4; waited += 8)
      cycles(8);
    apb_read(SPILL_COUNT, spills_start);
    clear_stats();
    drain(30000);
    for (int i = 0; i < 16; i++)
      if (flow_max_gap[540 + i] > 6 * (4 + 2) + 24)
        fail($sformatf("flow %0d at step 4 slots waited %0d cycles between credits", 540 + i, flow_max_gap[540 + i]));
    note($sformatf("flows 540 to 555: gaps %0d to %0d cycles", flow_min_gap[540], flow_max_gap[540]));
    apb_check(SPILL_COUNT, spills_start, "SPILL_COUNT with every slot at four");
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");

    // A flow activated among them spills to the next slot with room, which is never
    // more than a few slots past sp. Four flows take single credits in turn while the
    // marching flows go round twice more.
    note("single credits of four more flows in turn among the 16 flows, TICK 6");
    for (int i = 0; i < 4; i++)
      configure(560 + i, 8, 0, 28 + i);
    flush();
    clear_stats();
    for (int i = 0; i < 16; i++)
      send(540 + i, ACTIVE, 512);
    probe_worst = 0;
    for (int k = 0; k < 2400 && flow_credits[540] < 500; k++) begin
      int flow;
      flow = 560 + k % 4;
      for (int waited = 0; waited < 2000 && flow_credits[flow] < k / 4; waited++)
        cycles(1);
      if (k >= 4)
        probe_worst = max_int(probe_worst, int'(flow_last[flow] - flow_accept[flow]));
      send(flow, ACTIVE, 1);
      cycles(8 + random32() % 8);
    end
    drain(12000);
    note($sformatf("flows 560 to 563 took %0d credits, the slowest %0d cycles after its message",
                   flow_credits[560] + flow_credits[561] + flow_credits[562] + flow_credits[563], probe_worst));
    if (probe_worst > 10 + 6 * 8 + ACTIVATION_PIPE)
      fail($sformatf("a flow activated among full slots waited %0d cycles for its credit", probe_worst));

    // Flows at steps of 100 to 599 slots spread over the whole wheel at about 1.8 a
    // slot. Spills and the lag of sp move a credit by far less than a quarter turn, and
    // a flow that is lost or left behind sp waits a whole turn.
    note("512 flows at steps of 100 to 599 slots for 1.5 turns, TICK 4");
    set_tick(4);
    for (int i = 0; i < 512; i++)
      configure(600 + i, 8 * (100 + i * 37 % 500), 0, i % PORTS);
    flush();
    clear_stats();
    for (int i = 0; i < 512; i++) begin
      send(600 + i, ACTIVE, 1 + 1536 / (100 + i * 37 % 500));
      cycles(4);
    end
    drain(12000);
    worst_late = -1000;
    worst_early = -1000;
    for (int i = 0; i < 512; i++) begin
      int step_cycles;
      step_cycles = 4 * (100 + i * 37 % 500);
      worst_late = max_int(worst_late, flow_max_gap[600 + i] - step_cycles);
      worst_early = max_int(worst_early, step_cycles - flow_min_gap[600 + i]);
    end
    note($sformatf("credit gaps from %0d cycles under to %0d cycles over the step", worst_early, worst_late));
    if (worst_late > 4 * 256)
      fail($sformatf("a flow with spread steps waited %0d cycles over its step, beyond a quarter turn", worst_late));

    full_window_end();
  endtask

  // Flows at a step of 1,022 slots, served four a slot, go back as a band of full slots
  // that reaches the end of the window, three whole groups of it once the band is served.
  // Shaped flows put back inside the band spill through it across group boundaries, and
  // once the window end is full the search wraps to sp + 1. Such a flow is served there
  // early, held and put back again. A flow that the search loses or places behind sp
  // waits a whole turn.
  task automatic full_window_end();
    int worst_band;
    int worst_shaped;
    int short_shaped;
    logic [31:0] spills_start;
    logic [31:0] spills;
    note("512 flows at step 1,022 slots fill the window end to four a slot, 32 flows shaped to 986 to 1,010 slots spill through them, TICK 6");
    set_tick(6);
    for (int i = 0; i < 512; i++)
      configure(1200 + i, 8 * 1022, 0, i % PORTS);
    for (int i = 0; i < 32; i++)
      configure(1800 + i, 8, 1010 - 8 * (i % 4), i % PORTS);
    flush();
    clear_stats();
    apb_read(SPILL_COUNT, spills_start);
    for (int i = 0; i < 512; i++)
      send(1200 + i, ACTIVE, 2);

    // Start the shaped flows once 200 flows of the band are back in the wheel
    for (int waited = 0; waited < 4000; waited += 4) begin
      int served;
      served = 0;
      for (int i = 0; i < 512; i++)
        served += flow_credits[1200 + i];
      if (served >= 200)
        break;
      cycles(4);
    end
    for (int i = 0; i < 32; i++)
      send(1800 + i, ACTIVE, 3);
    drain(6 * 2 * 1300);
    apb_read(SPILL_COUNT, spills);

    // The band's first credits came late while sp lagged, so only its longest gap is bound
    worst_band = 0;
    worst_shaped = 0;
    short_shaped = 0;
    for (int i = 0; i < 512; i++)
      worst_band = max_int(worst_band, flow_max_gap[1200 + i] - 6 * 1022);
    for (int i = 0; i < 32; i++) begin
      worst_shaped = max_int(worst_shaped, flow_max_gap[1800 + i] - 6 * (1010 - 8 * (i % 4)));
      short_shaped = max_int(short_shaped, 6 * (1010 - 8 * (i % 4)) - flow_min_gap[1800 + i]);
    end
    note($sformatf("band gaps up to %0d cycles over its step, shaped flows from %0d under to %0d over their shaper, %0d spills",
                   worst_band, short_shaped, worst_shaped, spills - spills_start));
    if (worst_band > 6 * 256)
      fail($sformatf("a flow of the band waited %0d cycles over its step, beyond a quarter turn", worst_band));
    if (worst_shaped > 6 * 256)
      fail($sformatf("a shaped flow waited %0d cycles over its shaper, beyond a quarter turn", worst_shaped));
    if (short_shaped > 16)
      fail($sformatf("a shaped flow got credits %0d cycles inside its shaper", short_shaped));
    if (spills - spills_start < 32)
      fail($sformatf("SPILL_COUNT rose by %0d, fewer than the 32 shaped flows put back inside the band", spills - spills_start));
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");
  endtask

  // Status changes, illegal messages and re-activation
  task automatic test_status();
    int flows[9] = '{350, 351, 352, 353, 354, 355, 356, 330, 340};
    int paused_at[4];
    load_figures("status", 7);
    wait_ready();
    for (int i = 0; i < 4; i++)
      configure(350 + i, 8, 0, 0);
    configure(354, 8, 0, 1);
    configure(355, 8, 0, 2);
    configure(356, 8, 0, 50);
    configure(330, 0, 0, 7);
    configure(340, 8, 40, 6);
    for (int i = 0; i < 4; i++)
      configure(300 + i, 8, 20, 1 + i);
    for (int i = 0; i < 8; i++)
      configure(320 + i, 0, 0, 10 + i);
    configure(360, 8, 0, 18);
    configure(361, 8, 0, 19);
    flush();

    // Illegal messages, a dropped update and messages that activate nothing
    note("illegal messages, backlog 0 and a flow on port 50");
    message_queue.push_back(message(350, 3, 5));
    message_queue.push_back(message(351, ACTIVE, 5) | 32'h2000_0000);
    message_queue.push_back(message(352, ACTIVE, 5) | 32'h4000_0000);
    message_queue.push_back(message(353, ACTIVE, 5) | 32'h8000_0000);
    message_queue.push_back(message(353, 3, 5) | 32'h2000_0000);
    send(354, ACTIVE, 5);
    message_queue.push_back(message(354, ACTIVE, 100) | 32'h4000_0000);
    send(355, ACTIVE, 0);
    send(356, ACTIVE, 5);
    cycles(2000);
    check_state(355, ACTIVE, 0, 0, "backlog 0");
    check_state(356, ACTIVE, 5, -1, "port 50");
    apb_check(ILLEGAL_COUNT, figure[1], "ILLEGAL_COUNT");

    // A second request while credits of the first wait in a held port queue
    note("second request while fc_xoff holds four credits of flow 370 in its port queue");
    configure(370, 8, 0, 24);
    configure(371, 8, 0, 25);
    configure(372, 8, 0, 26);
    configure(373, 8, 0, 27);
    flush();
    xoff_request = 48'h0000_0500_0000;
    send(370, ACTIVE, 6);
    cycles(400);
    check_state(370, ACTIVE, 2, -1, "four of six credits granted into the held queue");
    send(370, ACTIVE, 5);
    wait_sent(100);
    cycles(40);
    check_state(370, ACTIVE, 7, -1, "second request added to the balance");
    note("two requests back to back for flow 373");
    send(373, ACTIVE, 3);
    send(373, ACTIVE, 4);

    // An idle message clears the balance and ignores its backlog field
    note("idle message with a backlog field of 3 while four credits of flow 372 are held");
    send(372, ACTIVE, 9);
    cycles(400);
    check_state(372, ACTIVE, 5, -1, "four of nine credits granted into the held queue");
    send(372, IDLE, 3);
    wait_sent(100);
    cycles(40);
    check_state(372, IDLE, 0, -1, "idle message");

    // Requests saturate the balance
    note("paused requests of 40,000 and 30,000 for flow 371");
    send(371, PAUSED, 40000);
    send(371, PAUSED, 30000);
    wait_sent(100);
    cycles(40);
    check_state(371, PAUSED, 65535, 0, "saturated balance");
    send(371, IDLE, 77);
    wait_sent(100);
    cycles(40);
    check_state(371, IDLE, 0, 0, "idle message after saturation");

    // Every request counts once the ports open
    note("release ports 24 and 26");
    xoff_request = 0;
    cycles(1500);
    check_count(370, 11, "requests of 6 and 5");
    check_count(373, 7, "requests of 3 and 4 back to back");
    check_count(372, 4, "credits held before the idle message");
    send(372, ACTIVE, 2);
    drain(4000);
    check_count(372, 6, "request of 2 after the idle message");
    check_state(370, ACTIVE, 0, 0, "flow 370 after its credits");

    // Pause, idle and add to flows in the middle of their backlog
    note("pause, idle and add to shaped flows 300 to 303");
    for (int i = 0; i < 4; i++)
      send(300 + i, ACTIVE, 20);
    while (flow_credits[300] < 6 || flow_credits[303] < 6)
      cycles(1);
    send(300, PAUSED, 7);
    send(301, IDLE, 5);
    send(302, ACTIVE, 3);
    send(303, PAUSED, 0);
    wait_sent(100);
    for (int i = 0; i < 4; i++)
      paused_at[i] = flow_credits[300 + i];
    cycles(600);
    for (int i = 0; i < 4; i++)
      if (i != 2 && flow_credits[300 + i] - paused_at[i] > 1)
        fail($sformatf("flow %0d got %0d credits after its message", 300 + i, flow_credits[300 + i] - paused_at[i]));
    check_state(300, PAUSED, 27 - flow_credits[300], 0, "paused with 7 more");
    check_state(301, IDLE, 0, 0, "idle");
    check_state(303, PAUSED, 20 - flow_credits[303], 0, "paused with 0 more");
    note("re-activate flows 300, 301 and 303");
    send(300, ACTIVE, 4);
    send(301, ACTIVE, 2);
    send(303, ACTIVE, 0);
    drain(8000);
    check_count(300, 31, "paused, then re-activated");
    check_count(302, 23, "request added while active");
    check_count(303, 20, "paused, then resumed by a request of 0");
    if (flow_credits[301] < paused_at[1] + 2 || flow_credits[301] > paused_at[1] + 3)
      fail($sformatf("flow 301 got %0d credits after its idle message and a request of 2", flow_credits[301] - paused_at[1]));

    // Trickle flow re-activated 20 cycles after each credit
    note("trickle flow 340 shaped to 40 slots");
    for (int i = 0; i < 6; i++) begin
      int seen;
      seen = flow_credits[340];
      send(340, ACTIVE, 1);
      while (flow_credits[340] == seen)
        cycles(1);
      cycles(20);
    end
    note($sformatf("flow 340 credit gap at least %0d cycles (model %0d)", flow_min_gap[340], figure[2]));
    if (flow_min_gap[340] < int'(figure[2]) - 4)
      fail($sformatf("trickle flow 340 got credits %0d cycles apart, under its shaper", flow_min_gap[340]));

    // Shaped flows paused right after a credit stay in the wheel until their eligible time
    note("shaped flows 343 and 344 paused well before their next service");
    configure(343, 8, 200, 8);
    configure(344, 8, 200, 9);
    flush();
    send(343, ACTIVE, 5);
    send(344, ACTIVE, 1);
    while (flow_credits[343] == 0 || flow_credits[344] == 0)
      cycles(1);
    send(344, ACTIVE, 1);
    send(343, PAUSED, 5);
    cycles(20);
    send(344, PAUSED, 1);
    cycles(40);
    check_state(343, PAUSED, 9, 1, "flow 343 paused 200 slots ahead of its service");
    check_state(344, PAUSED, 2, 1, "flow 344 re-activated 200 slots ahead of its service, then paused");
    cycles(1200);
    check_state(343, PAUSED, 9, 0, "flow 343 after its service");
    check_state(344, PAUSED, 2, 0, "flow 344 after its service");

    // Backlog-1 flows re-activated as soon as their credit shows
    note("flow 330 with backlog 1, re-activated back to back");
    for (int i = 0; i < 40; i++) begin
      int seen;
      seen = flow_credits[330];
      send(330, ACTIVE, 1);
      while (flow_credits[330] == seen)
        cycles(1);
    end
    note("flows 320 to 327 with backlog 1, 200 messages in a row");
    for (int i = 0; i < 200; i++)
      send(320 + i % 8, ACTIVE, 1);
    send(360, ACTIVE, 5);
    send(360, ACTIVE, 2);
    send(361, ACTIVE, 3);
    send(361, IDLE, 0);
    drain(8000);
    for (int i = 0; i < 8; i++)
      check_count(320 + i, 25, "25 requests of 1");
    check_count(360, 7, "requests of 5 and 2 back to back");

    // Leave the flow on port 50
    send(356, IDLE, 0);
    cycles(1000);
    check_state(356, IDLE, 0, -1, "port 50 flow made idle");
    for (int i = 0; i < 9; i++)
      check_count(flows[i], int'(figure[3 + i]), "status");
    apb_check(ILLEGAL_COUNT, figure[1], "ILLEGAL_COUNT");
    port_moves();
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");
  endtask

  // Move an active flow to another port through the table and read the word back. The
  // scoreboard follows a move to a real port before the write, because the first credit there
  // can come before the read, and a move to ports 48 to 63 after the read, because credits of
  // the old port can come until the write lands.
  task automatic move_flow(input int flow, input int step, input int port);
    logic [31:0] word;
    if (port < PORTS)
      follow_move(flow, port);
    apb_write(TABLE_ADDR, flow);
    apb_write(TABLE_DATA, config_word(8 * step, 0, port));
    table_read(flow, 0, word);
    if (word !== (32'h4000_0000 | config_word(8 * step, 0, port)))
      fail($sformatf("flow %0d configuration reads %h after its move to port %0d", flow, word, port));
    if (port >= PORTS)
      follow_move(flow, port);
  endtask

  function automatic void follow_move(input int flow, input int port);
    outstanding -= remaining(flow);
    flow_port[flow] = port;
    if (port < PORTS)
      flow_open[flow] = 1;
    else if (flow_open[flow]) begin
      flow_open[flow] = 0;
      flow_stop[flow] = flow_seen[flow] + INFLIGHT;
    end
    outstanding += remaining(flow);
  endfunction

  // Wait up to limit cycles for the next credit of a flow, and return the cycles waited
  task automatic wait_credit(input int flow, input int limit, output int waited);
    int seen;
    seen = flow_credits[flow];
    waited = 0;
    while (flow_credits[flow] == seen && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // Flows on ports 48 to 63 get no credit but stay in the wheel, and a move to a real port
  // takes effect from their next service. Each waits at most a 256-slot backoff there.
  task automatic port_moves();
    logic [31:0] word;
    logic [31:0] refusals[2];
    int waited;
    int held;
    set_interval(4, 1);
    set_interval(9, 1);
    configure(1220, 20 * 8, 0, 4);
    configure(1230, 4 * 8, 0, 49);
    flush();

    // Flow 1220 moved to port 55 after two credits
    note("flow 1220 at step 20 slots on port 4, moved to port 55 after two credits");
    send(1220, ACTIVE, 40);
    waited = 0;
    while (flow_credits[1220] < 2 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (flow_credits[1220] != 2)
      fail($sformatf("flow 1220 got %0d credits on port 4, expected 2", flow_credits[1220]));
    move_flow(1220, 20, 55);
    held = flow_credits[1220];
    apb_read(REFUSAL_COUNT, refusals[0]);
    cycles(4 * 60);
    apb_read(REFUSAL_COUNT, refusals[1]);
    table_read(1220, 2, word);
    note($sformatf("flow 1220 on port 55: in_wheel %0d, balance %0d, backoff code %0d; REFUSAL_COUNT rose by %0d",
                   word[28], word[27:12], word[31:29], refusals[1] - refusals[0]));
    if (word[28] !== 1'b1 || int'(word[27:12]) != 40 - held)
      fail($sformatf("flow 1220 after 60 slots on port 55: in_wheel %0d, balance %0d, expected 1 and %0d",
                     word[28], word[27:12], 40 - held));
    if (flow_credits[1220] != held)
      fail($sformatf("flow 1220 got %0d credits on port 55", flow_credits[1220] - held));

    // Back to port 4, where it must be granted from its next service
    note("flow 1220 moved back to port 4");
    move_flow(1220, 20, 4);
    wait_credit(1220, 4 * 300, waited);
    note($sformatf("first credit of flow 1220 %0d cycles after its move back to port 4", waited));
    if (flow_credits[1220] == held)
      fail($sformatf("flow 1220 got no credit in %0d slots after its move back to port 4", 300));

    // Flow 1230 activated on port 49, then moved to port 9
    note("flow 1230 at step 4 slots activated on port 49");
    send(1230, ACTIVE, 50);
    wait_sent(100);
    apb_read(REFUSAL_COUNT, refusals[0]);
    cycles(4 * 60);
    apb_read(REFUSAL_COUNT, refusals[1]);
    table_read(1230, 2, word);
    note($sformatf("flow 1230 on port 49: in_wheel %0d, balance %0d, backoff code %0d; REFUSAL_COUNT rose by %0d",
                   word[28], word[27:12], word[31:29], refusals[1] - refusals[0]));
    if (word[28] !== 1'b1 || int'(word[27:12]) != 50)
      fail($sformatf("flow 1230 after 60 slots on port 49: in_wheel %0d, balance %0d, expected 1 and 50",
                     word[28], word[27:12]));
    note("flow 1230 moved to port 9");
    move_flow(1230, 4, 9);
    wait_credit(1230, 4 * 300, waited);
    note($sformatf("first credit of flow 1230 %0d cycles after its move to port 9", waited));
    if (flow_credits[1230] == 0)
      fail($sformatf("flow 1230 got no credit in %0d slots after its move to port 9", 300));
    drain(8000);
    check_count(1220, 40, "moved to port 55 and back");
    check_count(1230, 50, "activated on port 49, then moved to port 9");
  endtask

  // Registers, errors and the flow table
  task automatic test_apb();
    logic [11:0] unlisted[14] = '{12'h00C, 12'h010, 12'h080, 12'h0FC, 12'h130, 12'h134, 12'h1FC,
                                  12'h2C0, 12'h2FC, 12'h300, 12'h404, 12'h804, 12'h904, 12'hFFC};
    logic [11:0] read_only[9] = '{CORE_STATUS, NOW, SP, CREDIT_COUNT, ILLEGAL_COUNT, REFUSAL_COUNT,
                                  SPILL_COUNT, XOFF_LOW, XOFF_HIGH};
    int ticks[3] = '{2, 6, 1};
    logic [31:0] data;
    logic [31:0] now_first;
    logic [31:0] now_second;
    logic [31:0] sp_value;
    longint cycle_first;
    longint cycle_second;
    int slots;
    int expected;

    // APB registers while the core stays in reset
    note("APB out of reset, core still in reset");
    while (prst_high < 2)
      @(apb_sample);
    apb_check(ID, ID_VALUE, "ID");
    apb_check(SCRATCH, 0, "SCRATCH");
    apb_read(BRIDGE_STATUS, data);
    if (data[0] !== 1'b0 || data[31:2] != 0)
      fail($sformatf("BRIDGE_STATUS reads %h during core reset", data));
    apb_expect_error(0, TICK, 0);
    apb_expect_error(1, TICK, 2);
    apb_expect_error(0, TABLE_DATA, 0);
    apb_expect_error(1, PORT_INTERVAL, 5);

    // Release the core and access it in its first cycle out of reset
    @(negedge clk);
    rst_n = 1;
    while (rst_high < 3)
      @(core_sample);
    apb_expect_error(0, CORE_STATUS, 0);
    wait_ready();

    // Reset values
    note("reset values");
    apb_check(ID, ID_VALUE, "ID");
    apb_check(SCRATCH, 0, "SCRATCH");
    apb_check(BRIDGE_STATUS, 3, "BRIDGE_STATUS");
    apb_check(TICK, 4, "TICK");
    apb_check(CORE_STATUS, 1, "CORE_STATUS");
    apb_check(TABLE_ADDR, 0, "TABLE_ADDR");
    apb_check(CREDIT_COUNT, 0, "CREDIT_COUNT");
    apb_check(ILLEGAL_COUNT, 0, "ILLEGAL_COUNT");
    apb_check(REFUSAL_COUNT, 0, "REFUSAL_COUNT");
    apb_check(SPILL_COUNT, 0, "SPILL_COUNT");
    apb_check(XOFF_LOW, 0, "XOFF_LOW");
    apb_check(XOFF_HIGH, 0, "XOFF_HIGH");
    for (int p = 0; p < PORTS; p++)
      apb_check(PORT_INTERVAL + 12'(4 * p), 1, "PORT_INTERVAL");
    apb_read(NOW, now_first);
    apb_read(SP, sp_value);
    if (now_first[31:20] != 0 || sp_value[31:20] != 0 || !slots_close(now_first, sp_value, 40))
      fail($sformatf("idle wheel: NOW %h, SP %h", now_first, sp_value));

    // Scratch, byte address bits and read-only writes
    note("SCRATCH, address bits [1:0] and read-only registers");
    apb_write(SCRATCH, 32'hDEAD_BEEF);
    apb_check(SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    apb_write(12'h007, 32'h1234_5678);
    apb_check(12'h006, 32'h1234_5678, "SCRATCH at 0x006");
    apb_check(12'h003, ID_VALUE, "ID at 0x003");
    apb_write(ID, 0);
    apb_write(BRIDGE_STATUS, 0);
    apb_check(ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 9; i++)
      apb_write(read_only[i], 32'hFFFF_FFFF);
    apb_check(CORE_STATUS, 1, "CORE_STATUS after a write");
    apb_check(CREDIT_COUNT, 0, "CREDIT_COUNT after a write");
    apb_check(ILLEGAL_COUNT, 0, "ILLEGAL_COUNT after a write");
    apb_check(REFUSAL_COUNT, 0, "REFUSAL_COUNT after a write");
    apb_check(SPILL_COUNT, 0, "SPILL_COUNT after a write");
    apb_check(XOFF_LOW, 0, "XOFF_LOW after a write");
    apb_check(XOFF_HIGH, 0, "XOFF_HIGH after a write");

    // Unlisted addresses
    note("unlisted addresses");
    for (int i = 0; i < 14; i++) begin
      apb_expect_error(1, unlisted[i], 32'h0000_0003);
      apb_expect_error(0, unlisted[i], 0);
    end
    apb_check(SCRATCH, 32'h1234_5678, "SCRATCH after unlisted writes");
    apb_check(TICK, 4, "TICK after unlisted writes");

    // TICK range and the rate of now
    note("TICK range and NOW rate");
    apb_write(TICK, 0);
    apb_check(TICK, 4, "TICK after writing 0");
    apb_write(TICK, 7);
    apb_check(TICK, 4, "TICK after writing 7");
    for (int t = 1; t <= 6; t++)
      set_tick(t);
    for (int i = 0; i < 3; i++) begin
      set_tick(ticks[i]);
      apb_read(NOW, now_first);
      cycle_first = cycle;
      cycles(1500);
      apb_read(NOW, now_second);
      cycle_second = cycle;
      slots = int'((now_second - now_first) & 32'hFFFFF);
      expected = int'((cycle_second - cycle_first) / ticks[i]);
      note($sformatf("TICK %0d: NOW advanced %0d slots, expected %0d", ticks[i], slots, expected));
      if (slots * 100 < expected * 95 || slots * 100 > expected * 105)
        fail($sformatf("NOW advanced %0d slots at TICK %0d, expected %0d", slots, ticks[i], expected));
      apb_read(SP, sp_value);
      if (!slots_close(now_second, sp_value, 200))
        fail($sformatf("SP %h does not follow NOW %h on an idle wheel", sp_value, now_second));
    end
    set_tick(4);

    // Port intervals
    note("PORT_INTERVAL write and read back");
    for (int p = 0; p < PORTS; p++)
      apb_write(PORT_INTERVAL + 12'(4 * p), 32'hFFFF_F000 | 32'((p * 85 + 3) & 12'hFFF));
    for (int p = 0; p < PORTS; p++)
      apb_check(PORT_INTERVAL + 12'(4 * p), 32'((p * 85 + 3) & 12'hFFF), "PORT_INTERVAL");

    // Write every unlisted address one bit away from a register
    note("writes to unlisted addresses next to every register");
    apb_write(TABLE_ADDR, 32'h0001_0123);
    for (int a = 0; a < 12'h2C0; a += 4) begin
      if (!listed(12'(a)))
        continue;
      for (int b = 2; b < 12; b++)
        if (!listed(12'(a) ^ 12'(1 << b)))
          apb_expect_error(1, 12'(a) ^ 12'(1 << b), 32'h0000_0A3B);
    end
    for (int p = 0; p < PORTS; p++)
      apb_check(PORT_INTERVAL + 12'(4 * p), 32'((p * 85 + 3) & 12'hFFF), "PORT_INTERVAL after unlisted writes");
    apb_check(TABLE_ADDR, 32'h0001_0123, "TABLE_ADDR after unlisted writes");
    apb_check(TICK, 4, "TICK after unlisted writes");
    apb_check(SCRATCH, 32'h1234_5678, "SCRATCH after unlisted writes");
    for (int p = 0; p < PORTS; p++)
      apb_write(PORT_INTERVAL + 12'(4 * p), 1);
    apb_check(PORT_INTERVAL + 12'(4 * 47), 1, "PORT_INTERVAL 47");

    // Table address, auto-increment and the wrap at 2,048
    note("flow table access");
    apb_write(TABLE_ADDR, 32'hFFFE_FFFF);
    apb_check(TABLE_ADDR, 32'h0002_07FF, "TABLE_ADDR");
    apb_write(TABLE_ADDR, 2046);
    apb_write(TABLE_DATA, 32'hC000_0000 | config_word(8191, 2047, 47));
    apb_write(TABLE_DATA, 32'h4000_0000 | config_word(1, 1, 1));
    apb_write(TABLE_DATA, 32'h8000_0000 | config_word(4660, 1234, 63));
    apb_check(TABLE_ADDR, 1, "TABLE_ADDR after three writes");
    apb_write(TABLE_ADDR, 2046);
    apb_check(TABLE_DATA, config_word(8191, 2047, 47), "flow 2046 configuration");
    apb_check(TABLE_DATA, config_word(1, 1, 1), "flow 2047 configuration");
    apb_check(TABLE_DATA, config_word(4660, 1234, 63), "flow 0 configuration");
    apb_check(TABLE_ADDR, 1, "TABLE_ADDR after three reads");
    apb_write(TABLE_ADDR, 32'h0001_0005);
    apb_write(TABLE_DATA, 32'hFFFF_FFFF);
    apb_write(TABLE_DATA, 32'hFFFF_FFFF);
    apb_check(TABLE_ADDR, 32'h0001_0007, "TABLE_ADDR after state writes");
    for (int w = 1; w <= 2; w++) begin
      apb_write(TABLE_ADDR, 32'(5 | (w << 16)));
      apb_check(TABLE_DATA, 0, "state word after an ignored write");
      apb_check(TABLE_DATA, 0, "state word after an ignored write");
    end
    for (int f = 13; f < FLOWS; f += 389)
      for (int w = 0; w < 3; w++) begin
        apb_write(TABLE_ADDR, 32'(f | (w << 16)));
        apb_check(TABLE_DATA, 0, "table after reset");
      end
    table_next = -1;

    // Every bank with its configuration and balance bits set both ways
    note("flow table banks");
    for (int pattern = 0; pattern < 2; pattern++) begin
      logic [31:0] word;
      logic [15:0] balance;
      word = pattern == 0 ? 32'h2AAA_AAAA : 32'h1555_5555;
      balance = pattern == 0 ? 16'hAAAA : 16'h5555;
      apb_write(TABLE_ADDR, 16);
      for (int f = 16; f < 24; f++)
        apb_write(TABLE_DATA, word);
      apb_write(TABLE_ADDR, 16);
      for (int f = 16; f < 24; f++)
        apb_check(TABLE_DATA, word | (pattern == 0 ? 0 : 32'(PAUSED) << 30), "configuration word");

      // Clear the first pattern's balance, since requests add up
      for (int f = 16; f < 24; f++)
        if (pattern == 1)
          send(f, IDLE, 0);
      for (int f = 16; f < 24; f++)
        send(f, PAUSED, balance);
      wait_sent(100);
      cycles(20);
      for (int f = 16; f < 24; f++)
        check_state(f, PAUSED, balance, 0, "balance pattern");
    end
    for (int f = 16; f < 24; f++)
      send(f, IDLE, 0);
    wait_sent(100);

    // State as set by messages
    note("state and balance through the table");
    configure(9, 64, 0, 3);
    apb_check(TABLE_ADDR, 10, "TABLE_ADDR");
    table_next = -1;
    apb_write(TABLE_ADDR, 9);
    apb_check(TABLE_DATA, config_word(64, 0, 3), "flow 9 configuration, read after write");
    send(9, ACTIVE, 2);
    drain(2000);
    check_state(9, ACTIVE, 0, 0, "flow 9 drained");
    send(9, PAUSED, 7);
    wait_sent(100);
    cycles(20);
    check_state(9, PAUSED, 7, 0, "flow 9 paused");
    apb_check(CREDIT_COUNT, 2, "CREDIT_COUNT");

    // fc_xoff registers
    xoff_request = 48'h8000_0000_0001;
    cycles(10);
    apb_check(XOFF_LOW, 1, "XOFF_LOW");
    apb_check(XOFF_HIGH, 32'h8000, "XOFF_HIGH");
    xoff_request = 48'h0000_8000_0000;
    cycles(10);
    apb_check(XOFF_LOW, 32'h8000_0000, "XOFF_LOW");
    apb_check(XOFF_HIGH, 0, "XOFF_HIGH");
    xoff_request = 0;
    cycles(10);
    apb_check(XOFF_LOW, 0, "XOFF_LOW");
    pclks(20);
    apb_check(BRIDGE_STATUS, 3, "BRIDGE_STATUS when idle");

    // A posted write to an empty bridge completes at once
    begin
      logic [31:0] rdata;
      bit error;
      int waits;
      apb_access(1, TICK, 5, rdata, error, waits);
      if (error || waits != 0)
        fail($sformatf("posted write to an idle bridge: pslverr %0d, %0d wait states", error, waits));
      apb_check(TICK, 5, "TICK after a posted write");
    end
  endtask

  task automatic pclks(input int count);
    repeat (count) @(apb_sample);
  endtask

  // Core reset alone in the middle of traffic
  task automatic test_core_reset();
    logic [31:0] rdata;
    bit error;
    int waits;
    wait_ready();
    apb_write(SCRATCH, 32'hCAFE_0001);
    set_tick(5);
    set_interval(3, 7);
    set_interval(8, 2);
    note("64 flows at steps of 8 to 1,016 slots, so that every group of slots holds some");
    for (int k = 0; k < 67; k++)
      configure(600 + k, 8 * (16 * (k % 64) + 8), 0, k % PORTS);
    flush();
    for (int k = 0; k < 67; k++)
      send(600 + k, ACTIVE, 100);
    ready_mode = 2;
    ready_percent = 70;
    cycles(1500);
    wait_sent(100);

    // Drop rst_n while a core read waits for its answer
    note("rst_n low as a read of NOW starts");
    fork
      begin
        apb_access(0, NOW, 0, rdata, error, waits);
      end
      begin
        do @(core_sample); while (!apb_psel);
        @(negedge clk);
        rst_n = 0;
      end
    join
    if (!error)
      fail($sformatf("read of NOW across a core reset completed without pslverr (%h)", rdata));
    ready_mode = 1;

    // The message is presented all through the reset and initialisation
    send(5, ACTIVE, 3);
    apb_check(SCRATCH, 32'hCAFE_0001, "SCRATCH during core reset");
    apb_read(BRIDGE_STATUS, rdata);
    if (rdata[0] !== 1'b0)
      fail($sformatf("BRIDGE_STATUS reads %h during core reset", rdata));
    apb_expect_error(0, TICK, 0);
    apb_expect_error(1, PORT_INTERVAL + 12'h010, 9);
    if (credit_total != 0)
      fail("credits after the core reset took effect");
    @(negedge clk);
    rst_n = 1;
    note("rst_n released");
    while (rst_high < 3)
      @(core_sample);
    apb_expect_error(0, TICK, 0);
    wait_ready();
    apb_check(TICK, 4, "TICK after core reset");
    apb_check(SPILL_COUNT, 0, "SPILL_COUNT after core reset");

    // Walk four flows together over the wheel right after the reset. The wheel
    // holds no other flow, so a fill count left over from before the reset
    // shows up as a spill where they land.
    note("four flows at step 4 slots right after the reset");
    for (int k = 0; k < 4; k++)
      configure(800 + k, 8 * 4, 0, 20 + k);
    flush();
    while (flow_credits[5] < 3 && rst_high < 4000)
      cycles(1);
    for (int k = 0; k < 4; k++)
      send(800 + k, ACTIVE, 260);
    drain(8000);
    for (int k = 0; k < 4; k++)
      check_count(800 + k, 260, "step 4 slots after core reset");
    apb_check(SPILL_COUNT, 0, "SPILL_COUNT after four flows a slot");

    // The same flows again, configured at once and kept active for most of a
    // turn at TICK 6. A slot count that survived the reset would serve a flow
    // ahead of its step once sp reaches the slot. The load stays light, so
    // that the wheel never lags and catches up in a burst.
    note("the same flows again for most of a turn of the wheel");
    set_tick(6);
    for (int k = 0; k < 64; k++)
      configure(600 + k, 8 * (16 * k + 8), 0, k % PORTS);
    flush();
    for (int k = 0; k < 64; k++) begin
      send(600 + k, ACTIVE, 900 / (16 * k + 8) + 2);
      cycles(6);
    end
    drain(12000);
    check_count(5, 3, "first message after core reset");
    for (int k = 0; k < 64; k++) begin
      check_count(600 + k, 900 / (16 * k + 8) + 2, "after core reset");
      if (flow_min_gap[600 + k] < 6 * (16 * k + 8) - 8)
        fail($sformatf("flow %0d at step %0d slots got credits %0d cycles apart after the core reset",
                       600 + k, 16 * k + 8, flow_min_gap[600 + k]));
    end

    // Registers after the reset
    apb_check(SCRATCH, 32'hCAFE_0001, "SCRATCH kept across core reset");
    apb_check(CORE_STATUS, 1, "CORE_STATUS");
    apb_check(PORT_INTERVAL + 12'h00C, 1, "PORT_INTERVAL 3 after core reset");
    apb_check(PORT_INTERVAL + 12'h010, 1, "PORT_INTERVAL 4 after core reset");
    apb_check(PORT_INTERVAL + 12'h020, 1, "PORT_INTERVAL 8 after core reset");
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT after core reset");
    apb_check(ILLEGAL_COUNT, 0, "ILLEGAL_COUNT after core reset");
    apb_check(REFUSAL_COUNT, 0, "REFUSAL_COUNT after core reset");
    apb_check(XOFF_LOW, 0, "XOFF_LOW after core reset");
    for (int f = 664; f < 667; f++)
      for (int w = 0; w < 3; w++) begin
        logic [31:0] word;
        table_read(f, w, word);
        if (word != 0)
          fail($sformatf("flow %0d word %0d reads %h after core reset", f, w, word));
      end
    check_state(5, ACTIVE, 0, 0, "flow 5 after its three credits");
    late_write_resets();
    short_core_resets();
    both_resets();
  endtask

  // Both resets at once, with the write pointer moved off zero since the last APB reset.
  // The bridge must drop every queued write and come back empty.
  task automatic both_resets();
    logic [31:0] reset_state[2] = '{32'd1, 32'd1};
    for (int i = 0; i < 3; i++) begin
      note($sformatf("presetn alone, %0d posted writes, then rst_n and presetn low together", 3 + 2 * i));
      apb_reset(2);
      while (prst_high < 2)
        @(apb_sample);
      for (int k = 0; k < 3 + 2 * i; k++)
        apb_write(FIRST_42, 32'(500 + k));
      flush();
      apb_check(FIRST_42, 32'(502 + 2 * i), "PORT_INTERVAL 42 before both resets");

      // Drop both reset pins at one pclk edge
      @(negedge pclk);
      presetn = 0;
      rst_n = 0;
      repeat (4 + i) @(negedge pclk);
      presetn = 1;
      rst_n = 1;
      while (prst_high < 2 || rst_high < 3)
        @(core_sample);
      wait_ready();

      // Check that the queue comes back empty and that later writes land once
      pclks(20);
      apb_check(BRIDGE_STATUS, 3, "BRIDGE_STATUS after both resets");
      apb_check(FIRST_42, 1, "PORT_INTERVAL 42 after both resets");
      apb_write(TABLE_ADDR, 1900);
      table_next = -1;
      mark_send(1, 8, 200 + i);
      flush();
      mark_check(1900, 200 + i, 8, 8, reset_state, "markers after both resets");
    end
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT after both resets");
  endtask

  // APB reset alone in the middle of traffic
  task automatic test_apb_reset();
    logic [31:0] data;
    longint credits_at_reset;
    wait_ready();
    apb_write(SCRATCH, 32'h5A5A_0002);
    set_tick(3);
    set_interval(2, 5);
    for (int p = 0; p < PORTS; p++)
      configure(700 + p, 96, 0, p);
    flush();
    for (int p = 0; p < PORTS; p++)
      send(700 + p, ACTIVE, 60);
    cycles(800);

    // Posted writes just ahead of the reset may land or be dropped, never half done
    for (int i = 0; i < 4; i++)
      apb_write(PORT_INTERVAL + 12'(4 * (40 + i)), 40 + i);
    credits_at_reset = credit_total;
    note("presetn low");
    apb_reset(8);
    if (credit_total == credits_at_reset)
      fail("no credits while presetn was low");
    while (prst_high < 2)
      @(apb_sample);
    apb_check(SCRATCH, 0, "SCRATCH in the first cycle after APB reset");
    apb_write(SCRATCH, 32'h77);
    apb_check(SCRATCH, 32'h77, "SCRATCH");
    apb_check(TICK, 3, "TICK kept across APB reset");
    apb_check(PORT_INTERVAL + 12'h008, 5, "PORT_INTERVAL 2 kept across APB reset");
    for (int i = 0; i < 4; i++) begin
      apb_read(PORT_INTERVAL + 12'(4 * (40 + i)), data);
      if (data != 1 && data != 32'(40 + i))
        fail($sformatf("PORT_INTERVAL %0d reads %0d after a dropped write", 40 + i, data));
    end
    apb_check(TABLE_ADDR, 748, "TABLE_ADDR kept across APB reset");
    apb_check(TABLE_DATA, 0, "flow 748 configuration, never written");
    apb_write(TABLE_ADDR, 700);
    apb_check(TABLE_DATA, 32'h4000_0000 | config_word(96, 0, 0), "flow 700 configuration");
    table_next = -1;
    pclks(20);
    apb_check(BRIDGE_STATUS, 3, "BRIDGE_STATUS after APB reset");
    drain(20000);
    for (int p = 0; p < PORTS; p++)
      check_count(700 + p, 60, "apb reset");
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");
    short_apb_resets();
  endtask

  // Posted-write markers. Steps 1 to 8 write port intervals 40 and 41 twice each and four
  // configuration words through the table auto-increment, so a write that is repeated, or
  // lost while later ones land, leaves a state that no in-order run of the steps explains.
  localparam logic [11:0] MARK_40 = PORT_INTERVAL + 12'(4 * 40);
  localparam logic [11:0] MARK_41 = PORT_INTERVAL + 12'(4 * 41);
  localparam logic [11:0] FIRST_42 = PORT_INTERVAL + 12'(4 * 42);

  function automatic logic [11:0] mark_address(input int step);
    if (step % 2 == 0)
      return TABLE_DATA;
    return step < 5 ? MARK_40 : MARK_41;
  endfunction

  function automatic logic [31:0] mark_data(input int step, input int tag);
    if (step % 2 == 0)
      return config_word(8 * tag + step / 2, 0, step / 2);
    return 32'(4 * tag + (step + 1) / 2);
  endfunction

  task automatic mark_send(input int first, input int last, input int tag);
    for (int step = first; step <= last; step++)
      apb_write(mark_address(step), mark_data(step, tag));
  endtask

  // Read intervals 40 and 41, TABLE_ADDR and the words of flows flow to flow + 4, then put
  // TABLE_ADDR back
  task automatic mark_read(input int flow, output logic [31:0] state[8]);
    apb_read(MARK_40, state[0]);
    apb_read(MARK_41, state[1]);
    apb_read(TABLE_ADDR, state[2]);
    apb_write(TABLE_ADDR, flow);
    for (int i = 0; i < 5; i++)
      apb_read(TABLE_DATA, state[3 + i]);
    apb_write(TABLE_ADDR, state[2]);
    table_next = -1;
  endtask

  // State after steps 1 to landed and resumed to 8, from TABLE_ADDR at flow and the given intervals
  function automatic bit mark_match(input logic [31:0] state[8], input int flow, input int tag, input int landed,
                                    input int resumed, input logic [31:0] prior[2]);
    logic [31:0] expected[8];
    int words;
    expected[0] = prior[0];
    expected[1] = prior[1];
    for (int i = 3; i < 8; i++)
      expected[i] = 0;
    words = 0;
    for (int step = 1; step <= 8; step++)
      if (step <= landed || step >= resumed) begin
        if (step % 2 == 0) begin
          expected[3 + words] = mark_data(step, tag);
          words++;
        end
        else
          expected[step < 5 ? 0 : 1] = mark_data(step, tag);
      end
    expected[2] = 32'(flow + words);
    for (int i = 0; i < 8; i++)
      if (state[i] !== expected[i])
        return 0;
    return 1;
  endfunction

  // Steps 1 to sent went before a reset, at least 1 to landed of them reached the core before
  // it, and the rest followed the reset
  task automatic mark_check(input int flow, input int tag, input int landed, input int sent,
                            input logic [31:0] prior[2], input string name);
    logic [31:0] state[8];
    bit found;
    mark_read(flow, state);
    found = 0;
    for (int count = landed; count <= sent; count++)
      found |= mark_match(state, flow, tag, count, sent + 1, prior);
    if (!found)
      fail($sformatf("%s: intervals 40 and 41 read %0d and %0d, TABLE_ADDR %0d, flows %0d to %0d hold %h %h %h %h %h, not steps 1 to %0d to %0d once and in order",
                     name, state[0], state[1], state[2], flow, flow + 4, state[3], state[4], state[5], state[6], state[7],
                     landed, sent));
  endtask

  // Pulse rst_n low for length core cycles, from the falling clk edge phase cycles after a pclk edge
  task automatic core_pulse(input int phase, input int length);
    @(apb_sample);
    repeat (phase + 1) @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
  endtask

  // Posted writes around the fall of a 100 ns core reset. The APB side hears of the reset two or
  // three pclk edges late, and a core-register write that it completes without pslverr in that
  // time must be performed exactly once after initialisation. A write with pslverr is never
  // performed. The setup of write late 0 is sampled before the fall and its access phase after
  // it, so it may be kept or dropped. Table writes go to TABLE_ADDR 0 after the reset, so one
  // performed twice moves TABLE_ADDR to 2.
  task automatic late_write_resets();
    localparam logic [11:0] INTERVAL_5 = PORT_INTERVAL + 12'h014;
    localparam logic [11:0] INTERVAL_6 = PORT_INTERVAL + 12'h018;
    logic [31:0] data;
    logic [31:0] interval;
    logic [31:0] address_after;
    logic [31:0] flow_words[2];
    bit error;
    int waits;
    int kept_late;
    int refused;
    int polls;
    kept_late = 0;
    refused = 0;
    for (int late = 0; late < 5; late++)
      for (int phase = 0; phase < 9; phase++) begin
        bit table_write;
        bit dropped;
        bit once;
        logic [11:0] address;
        logic [31:0] value;
        realtime fall_time;
        realtime done_time;
        table_write = (late + phase) % 2 == 1;
        address = table_write ? TABLE_DATA : INTERVAL_5;
        value = table_write ? config_word(8 * (100 + 9 * late + phase), 0, 5) : 32'(1000 + 9 * late + phase);

        // Queue a write well ahead of the reset, then wait for an idle bridge
        apb_write(INTERVAL_6, 32'(500 + 9 * late + phase));
        polls = 0;
        do begin
          apb_read(BRIDGE_STATUS, data);
          polls++;
        end while (data != 3 && polls < 40);
        if (data != 3)
          fail($sformatf("BRIDGE_STATUS reads %h, not idle, ahead of the core reset", data));

        // Drop rst_n phase + 1 clk falling edges after pclk edge 0, and sample the write's setup
        // at edge late
        fork
          begin
            @(apb_sample);
            @(apb_sample);
            repeat (phase + 1) @(negedge clk);
            rst_n = 0;
            fall_time = $realtime;
            repeat (85) @(negedge clk);
            rst_n = 1;
          end
          begin
            @(apb_sample);
            repeat (late) @(apb_sample);
            apb_access(1, address, value, data, error, waits);
            done_time = $realtime;
          end
        join
        while (rst_high < 3)
          @(core_sample);
        wait_ready();

        // Read the register, TABLE_ADDR and flows 0 and 1
        apb_read(INTERVAL_5, interval);
        apb_read(TABLE_ADDR, address_after);
        apb_write(TABLE_ADDR, 0);
        apb_read(TABLE_DATA, flow_words[0]);
        apb_read(TABLE_DATA, flow_words[1]);
        table_next = -1;
        dropped = interval == 1 && address_after == 0 && flow_words[0] == 0;
        if (table_write)
          once = interval == 1 && address_after == 1 && flow_words[0] == value;
        else
          once = interval == value && address_after == 0 && flow_words[0] == 0;
        once &= flow_words[1] == 0;
        dropped &= flow_words[1] == 0;
        note($sformatf("write of %h to %h set up at pclk edge %0d after rst_n fell, completed %.1f ns after the fall with pslverr %0d: %s",
                       value, address, late, done_time - fall_time, error, dropped ? "dropped" : once ? "performed once" : "neither"));
        if (error && !dropped)
          fail($sformatf("write completed with pslverr %.1f ns after the fall of rst_n, but PORT_INTERVAL 5 reads %0d, TABLE_ADDR %0d, flows 0 and 1 hold %h %h",
                         done_time - fall_time, interval, address_after, flow_words[0], flow_words[1]));
        else if (!error && late > 0 && !once)
          fail($sformatf("write of %h to %h completed without pslverr %.1f ns after the fall of rst_n, but PORT_INTERVAL 5 reads %0d, TABLE_ADDR %0d, flows 0 and 1 hold %h %h",
                         value, address, done_time - fall_time, interval, address_after, flow_words[0], flow_words[1]));
        else if (!error && !once && !dropped)
          fail($sformatf("write of %h to %h at the fall of rst_n neither dropped nor performed once: PORT_INTERVAL 5 reads %0d, TABLE_ADDR %0d, flows 0 and 1 hold %h %h",
                         value, address, interval, address_after, flow_words[0], flow_words[1]));
        apb_check(INTERVAL_6, 1, "PORT_INTERVAL 6, written well before the core reset");
        if (!error && late > 0)
          kept_late++;
        refused += error;
      end

    // The sweep must reach both sides of the window
    note($sformatf("%0d writes set up after the fall completed without pslverr, %0d with it", kept_late, refused));
    if (kept_late == 0)
      fail("no write set up after the fall of rst_n completed without pslverr, so the sweep missed the window");
    if (refused == 0)
      fail("every write of the sweep completed without pslverr, so the sweep never passed the window");
    apb_check(BRIDGE_STATUS, 3, "BRIDGE_STATUS after the writes around core resets");
  endtask

  // Short core resets with the posted writes drained and with one in flight
  task automatic short_core_resets();
    int phases[15] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 2, 5, 8, 0, 4, 7};
    int lengths[15] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 4, 4, 4};
    logic [31:0] reset_state[2] = '{32'd1, 32'd1};
    logic [31:0] state[8];
    logic [31:0] data;
    bit error;
    bit dropped;
    bit kept;
    int waits;
    for (int i = 0; i < 30; i++) begin
      int phase;
      int length;
      int flow;
      int tag;
      int step;
      phase = phases[i % 15];
      length = lengths[i % 15];
      flow = 1500 + 12 * i;
      tag = 10 + 2 * i;
      step = 1 + i % 8;

      // Traffic on two flows across the reset
      configure(1200, 8 * 3, 0, 30);
      configure(1201, 8 * 5, 0, 31);
      flush();
      send(1200, ACTIVE, 40);
      send(1201, ACTIVE, 40);
      wait_sent(100);
      apb_write(TABLE_ADDR, flow);
      table_next = -1;
      if (i < 15) begin
        note($sformatf("rst_n low for %0d cycles from falling clk edge %0d after a pclk edge, writes drained", length, phase + 1));
        mark_send(1, 8, tag);
        flush();
        mark_check(flow, tag, 8, 8, reset_state, "markers before the core reset");
        core_pulse(phase, length);

        // Access a core register in the first cycle out of reset
        while (rst_high < 3)
          @(core_sample);
        apb_expect_error(0, TICK, 0);
      end
      else begin
        note($sformatf("rst_n low for %0d cycles from falling clk edge %0d after the setup of write %0d", length, phase + 1, step));
        mark_send(1, step - 1, tag);
        fork
          apb_access(1, mark_address(step), mark_data(step, tag), data, error, waits);
          begin
            @(apb_setup);
            repeat (phase + 1) @(negedge clk);
            rst_n = 0;
            repeat (length) @(negedge clk);
            rst_n = 1;
          end
        join
        while (rst_high < 3)
          @(core_sample);
      end
      wait_ready();

      // Nothing written before the reset survives it or is written again. The write whose setup
      // came just before the fall completes after it, so it may be kept and performed once after
      // initialisation, at TABLE_ADDR 0 if it is a table write.
      mark_read(flow, state);
      table_read(0, 0, data);
      dropped = state[0] == 1 && state[1] == 1 && state[2] == 0 && state[3] == 0 && state[4] == 0 && data == 0;
      kept = 0;
      if (i >= 15 && !error && state[3] == 0 && state[4] == 0) begin
        if (step % 2 == 0)
          kept = state[0] == 1 && state[1] == 1 && state[2] == 1 && data == mark_data(step, tag);
        else
          kept = state[2] == 0 && data == 0 && state[step < 5 ? 1 : 0] == 1 && state[step < 5 ? 0 : 1] == mark_data(step, tag);
      end
      if (!dropped && !kept)
        fail($sformatf("after the core reset intervals 40 and 41 read %0d and %0d, TABLE_ADDR %0d, flows 0, %0d and %0d hold %h %h %h",
                       state[0], state[1], state[2], flow, flow + 1, data, state[3], state[4]));
      if (kept)
        note($sformatf("write %0d, in flight at the fall, kept and performed once", step));
      apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT after a short core reset");

      // Writes after the reset take effect once
      apb_write(TABLE_ADDR, flow + 6);
      mark_send(1, 8, tag + 1);
      flush();
      mark_check(flow + 6, tag + 1, 8, 8, reset_state, "markers after the core reset");
    end

    // A write accepted in the first cycle after the reset ends must take effect
    for (int phase = 0; phase < 9; phase++) begin
      note($sformatf("write to PORT_INTERVAL 42 in the first cycle after rst_n low for one cycle from falling clk edge %0d after a pclk edge", phase + 1));
      core_pulse(phase, 1);
      while (rst_high < 3)
        @(core_sample);
      apb_access(1, FIRST_42, 32'(300 + phase), data, error, waits);
      wait_ready();
      apb_read(FIRST_42, data);
      if (!error && data != 32'(300 + phase))
        fail($sformatf("write of %0d to PORT_INTERVAL 42 in the first cycle after the core reset completed without pslverr, but the register reads %0d",
                       300 + phase, data));
      if (error && data != 1)
        fail($sformatf("write to PORT_INTERVAL 42 refused with pslverr, but the register reads %0d", data));
    end
  endtask

  // Short APB resets at eight phases of clk, with the posted writes drained and with the last in flight
  task automatic short_apb_resets();
    logic [31:0] prior[2];
    logic [31:0] later[2];
    for (int p = 0; p < 8; p++)
      send(700 + p, ACTIVE, 200);
    for (int i = 0; i < 48; i++) begin
      int length;
      int step;
      int flow;
      int tag;
      length = 1 + i % 3;
      step = 1 + (i / 2) % 8;
      flow = 1500 + 11 * i;
      tag = 100 + 2 * i;
      apb_read(MARK_40, prior[0]);
      apb_read(MARK_41, prior[1]);
      apb_write(TABLE_ADDR, flow);
      table_next = -1;
      flush();

      // Move pclk by three eighths of a core cycle, so that eight pulses meet every phase
      pclk_shift_ns = 0.375 * period_ns;
      @(apb_sample);
      pclk_shift_ns = 0.0;
      if (i % 2 == 0) begin
        note($sformatf("presetn low for %0d cycles, writes drained", length));
        mark_send(1, 8, tag);
        flush();
        mark_check(flow, tag, 8, 8, prior, "markers before the APB reset");
        apb_reset(length);

        // A posted write in the first cycle out of reset
        while (prst_high < 2)
          @(apb_sample);
        apb_write(FIRST_42, 32'(4 * tag));
        apb_check(SCRATCH, 0, "SCRATCH after a short APB reset");
        flush();
        apb_check(FIRST_42, 32'(4 * tag), "PORT_INTERVAL 42 written in the first cycle after the APB reset");
        mark_check(flow, tag, 8, 8, prior, "markers after the APB reset");

        // Writes after the reset take effect once
        later[0] = mark_data(3, tag);
        later[1] = mark_data(7, tag);
        apb_write(TABLE_ADDR, flow + 6);
        mark_send(1, 8, tag + 1);
        flush();
        mark_check(flow + 6, tag + 1, 8, 8, later, "markers written after the APB reset");
      end
      else begin
        note($sformatf("presetn low for %0d cycles from the access phase of write %0d", length, step));
        mark_send(1, step - 1, tag);
        fork
          apb_write(mark_address(step), mark_data(step, tag));
          begin
            @(apb_setup);
            repeat (1 + i / 16 % 2) @(negedge pclk);
            presetn = 0;
            repeat (length) @(negedge pclk);
            presetn = 1;
          end
        join
        while (prst_high < 2)
          @(apb_sample);
        mark_send(step + 1, 8, tag);
        flush();
        mark_check(flow, tag, max_int(0, step - 4), step, prior, "markers across the APB reset");
      end
    end
    drain(40000);
    for (int p = 0; p < 8; p++)
      check_count(700 + p, 260, "scheduler running through short APB resets");
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");
  endtask

  // All 2,048 flows at two weights with status traffic at its budget
  task automatic test_workload();
    int settle_cycles;
    int start[2];
    int window[2];
    longint window_start;
    int rate;
    int share;
    int fewest;
    int mean_gap[2];
    logic [31:0] data;
    string order;
    order = "flow";
    void'($value$plusargs("order=%s", order));
    if (order == "bank") begin
      stream_bank_order = 1;
      load_figures("workload_bank", 8);
    end
    else if (order == "flow")
      load_figures("workload", 0);
    else
      fail($sformatf("unknown activation order %s", order));
    settle_cycles = int'(figure[4]);
    wait_ready();
    note("port intervals of 24 cycles");
    for (int p = 0; p < PORTS; p++)
      apb_write(PORT_INTERVAL + 12'(4 * p), 24);
    note("load 2,048 flows: 0 to 1023 at step 480 slots, 1024 to 2047 at step 960");
    apb_write(TABLE_ADDR, 0);
    for (int f = 0; f < FLOWS; f++) begin
      apb_write(TABLE_DATA, config_word(f < 1024 ? 3840 : 7680, 0, f % PORTS));
      flow_port[f] = f % PORTS;
    end
    table_next = 0;
    flush();
    for (int p = 0; p < PORTS; p++)
      apb_check(PORT_INTERVAL + 12'(4 * p), 24, "PORT_INTERVAL");
    for (int p = 0; p < PORTS; p++) begin
      port_interval[p] = 24;
      port_bucket[p] = PACE_BURST;
    end
    apb_write(TABLE_ADDR, 1023);
    apb_check(TABLE_DATA, config_word(3840, 0, 1023 % PORTS), "flow 1023 configuration");
    apb_check(TABLE_DATA, config_word(7680, 0, 1024 % PORTS), "flow 1024 configuration");
    table_next = -1;

    note($sformatf("activate every flow in %s order, then keep the intake busy", order == "bank" ? "bank (flow[2:0])" : "flow"));
    stream_activated = -1;
    stream_index = 0;
    stream_on = 1;
    while (stream_activated < 0)
      cycles(1);
    clear_stats();
    note($sformatf("all flows active; measuring after %0d cycles", settle_cycles));
    cycles(settle_cycles);
    for (int c = 0; c < 2; c++) begin
      start[c] = 0;
      for (int f = 1024 * c; f < 1024 * (c + 1); f++)
        start[c] += flow_credits[f];
    end
    window_start = cycle;
    cycles(4096);
    for (int c = 0; c < 2; c++) begin
      window[c] = -start[c];
      for (int f = 1024 * c; f < 1024 * (c + 1); f++)
        window[c] += flow_credits[f];
    end
    rate = (window[0] + window[1]) * 1000 / 4096;
    share = window[0] * 1000 / (window[0] + window[1]);
    fewest = 1 << 30;
    for (int f = 0; f < FLOWS; f++)
      fewest = min_int(fewest, flow_credits[f]);

    // A flow that misses its slot waits a whole turn of the wheel
    for (int c = 0; c < 2; c++) begin
      longint span;
      int gaps;
      int longest;
      span = 0;
      gaps = 0;
      longest = 0;
      for (int f = 1024 * c; f < 1024 * (c + 1); f++)
        if (flow_credits[f] >= 2) begin
          span += flow_last[f] - flow_first[f];
          gaps += flow_credits[f] - 1;
          longest = max_int(longest, flow_max_gap[f]);
        end
      mean_gap[c] = gaps > 0 ? int'(span / gaps) : 0;
      note($sformatf("class %0d: mean credit gap %0d cycles, longest %0d", c, mean_gap[c], longest));
      if (gaps == 0 || longest > 2 * mean_gap[c] + 1000)
        fail($sformatf("class %0d: a flow waited %0d cycles between credits, the mean is %0d", c, longest, mean_gap[c]));
      for (int f = 1024 * c; f < 1024 * (c + 1); f++)
        if (cycle - flow_last[f] > 2 * mean_gap[c] + 1000) begin
          fail($sformatf("class %0d: flow %0d has had no credit for %0d cycles, the mean gap is %0d",
                         c, f, cycle - flow_last[f], mean_gap[c]));
          break;
        end
    end
    $display("FIGURE credits_per_kcycle%s %0d", order == "bank" ? "_bank_order" : "", rate);
    note($sformatf("%0d credits in 4,096 cycles; class at step 480 has %0d per mille (model %0d); fewest credits of a flow %0d (model %0d)",
                   window[0] + window[1], share, figure[1], fewest, figure[3]));
    note($sformatf("model rate %0d credits per 1,000 cycles", figure[2]));
    if (rate < 600)
      fail($sformatf("sustained rate %0d credits per 1,000 cycles, below the specification's 600", rate));
    if (share < int'(figure[1]) - 30 || share > int'(figure[1]) + 30)
      fail($sformatf("weight classes share %0d per mille, model %0d", share, figure[1]));
    if (fewest < int'(figure[3]))
      fail($sformatf("a flow got only %0d credits after activation", fewest));
    apb_read(ILLEGAL_COUNT, data);
    if (longint'(data) > illegal_total || longint'(data) + 8 < illegal_total)
      fail($sformatf("ILLEGAL_COUNT %0d, bench accepted %0d illegal messages", data, illegal_total));
  endtask

  // Every flow active while fc_xoff holds half of the ports for the whole window
  task automatic test_blocked();
    int settle_cycles;
    int window_cycles;
    int step;
    int open_flows;
    int received;
    int expected;
    int share;
    logic [31:0] refusals[2];
    logic [31:0] spills[2];
    load_figures("blocked", 9);
    step = int'(figure[3]);
    settle_cycles = int'(figure[4]);
    window_cycles = int'(figure[5]);
    wait_ready();
    note($sformatf("load 2,048 flows at step %0d slots, flow f on port f mod 48", step));
    apb_write(TABLE_ADDR, 0);
    for (int f = 0; f < FLOWS; f++) begin
      apb_write(TABLE_DATA, config_word(8 * step, 0, f % PORTS));
      flow_port[f] = f % PORTS;
    end
    table_next = 0;
    flush();

    note("hold the 24 odd ports in fc_xoff, activate every flow, then keep the intake busy");
    xoff_request = 48'hAAAA_AAAA_AAAA;
    stream_activated = -1;
    stream_index = 0;
    stream_on = 1;
    while (stream_activated < 0)
      cycles(1);
    note($sformatf("all flows active; measuring after %0d cycles", settle_cycles));
    cycles(settle_cycles);

    // Count the credits of the flows on open ports over the window
    open_flows = 0;
    received = 0;
    for (int f = 0; f < FLOWS; f++)
      if (flow_port[f] % 2 == 0) begin
        open_flows++;
        received -= flow_credits[f];
      end
    apb_read(REFUSAL_COUNT, refusals[0]);
    apb_read(SPILL_COUNT, spills[0]);
    cycles(window_cycles);
    for (int f = 0; f < FLOWS; f++)
      if (flow_port[f] % 2 == 0)
        received += flow_credits[f];
    apb_read(REFUSAL_COUNT, refusals[1]);
    apb_read(SPILL_COUNT, spills[1]);

    // Demand is one credit per step for each open flow, in slots of TICK 4 cycles
    expected = open_flows * window_cycles / (4 * step);
    share = received * 1000 / expected;
    $display("FIGURE blocked_open_demand_per_kcycle %0d", open_flows * 1000 / (4 * step));
    $display("FIGURE blocked_open_credits_per_kcycle %0d", received * 1000 / window_cycles);
    $display("FIGURE blocked_open_share_per_mille %0d", share);
    $display("FIGURE blocked_refusals_per_kslot %0d", int'(longint'(refusals[1] - refusals[0]) * 4000 / window_cycles));
    note($sformatf("%0d open flows got %0d credits in %0d cycles against a demand of %0d (model %0d per 1,000 cycles)",
                   open_flows, received, window_cycles, expected, figure[1]));
    note($sformatf("%0d refusals and %0d spills in the window", refusals[1] - refusals[0], spills[1] - spills[0]));
    if (share < 970)
      fail($sformatf("flows of the open ports got %0d per mille of their demand, below 970", share));
  endtask

  // Every flow active while fc_xoff holds three ports in four, with status traffic at its budget.
  // The 1,536 held flows settle on the longest backoff, and their retries must leave the wheel
  // room to serve the 512 flows of the 12 open ports.
  task automatic test_retries();
    int step;
    int settle_cycles;
    int window_cycles;
    int order[FLOWS];
    longint start_cycle;
    int open_flows;
    int received;
    int expected;
    int share;
    int lag;
    int most_lag;
    int refusal_rate;
    logic [31:0] refusals[2];
    logic [31:0] now_value;
    logic [31:0] sp_value;
    load_figures("retries", 10);
    step = int'(figure[6]);
    settle_cycles = int'(figure[7]);
    window_cycles = int'(figure[8]);
    wait_ready();
    note($sformatf("load 2,048 flows at step %0d slots, flow f on port f mod 48", step));
    apb_write(TABLE_ADDR, 0);
    for (int f = 0; f < FLOWS; f++) begin
      apb_write(TABLE_DATA, config_word(8 * step, 0, f % PORTS));
      flow_port[f] = f % PORTS;
    end
    table_next = 0;
    flush();

    // Shuffle the activation order
    for (int f = 0; f < FLOWS; f++)
      order[f] = f;
    for (int f = FLOWS - 1; f > 0; f--) begin
      int other;
      int swap;
      other = int'(random32() % (f + 1));
      swap = order[f];
      order[f] = order[other];
      order[other] = swap;
    end

    note("hold the 36 ports with p mod 4 below 3 in fc_xoff, activate every flow in random order, then requests of 1 to random flows");
    xoff_request = 48'h7777_7777_7777;
    start_cycle = cycle;
    for (int f = 0; f < FLOWS; f++)
      send(order[f], ACTIVE, 16'hFFFF);
    chatter_on = 1;
    cycles(settle_cycles);
    note($sformatf("measuring from %0d cycles after the first activation", settle_cycles));

    // Count the open flows' credits and the refusals over the window, and sample now - sp
    open_flows = 0;
    received = 0;
    for (int f = 0; f < FLOWS; f++)
      if (flow_port[f] % 4 == 3) begin
        open_flows++;
        received -= flow_credits[f];
      end
    apb_read(REFUSAL_COUNT, refusals[0]);
    most_lag = 0;
    while (cycle < start_cycle + settle_cycles + window_cycles) begin
      cycles(1000);
      apb_read(SP, sp_value);
      apb_read(NOW, now_value);
      lag = int'(20'(now_value[19:0] - sp_value[19:0]));
      most_lag = max_int(most_lag, lag);
    end
    for (int f = 0; f < FLOWS; f++)
      if (flow_port[f] % 4 == 3)
        received += flow_credits[f];
    apb_read(REFUSAL_COUNT, refusals[1]);

    // Demand is one credit per step for each open flow, in slots of TICK 4 cycles
    expected = open_flows * window_cycles / (4 * step);
    share = received * 1000 / expected;
    refusal_rate = int'(longint'(refusals[1] - refusals[0]) * 4000 / window_cycles);
    $display("FIGURE retries_open_demand_per_kcycle %0d", open_flows * 1000 / (4 * step));
    $display("FIGURE retries_open_credits_per_kcycle %0d", received * 1000 / window_cycles);
    $display("FIGURE retries_open_share_per_mille %0d", share);
    $display("FIGURE retries_refusals_per_kslot %0d", refusal_rate);
    $display("FIGURE retries_most_lag_slots %0d", most_lag);
    note($sformatf("%0d open flows got %0d credits in %0d cycles against a demand of %0d (model %0d per 1,000 cycles, %0d per mille)",
                   open_flows, received, window_cycles, expected, figure[1], figure[3]));
    note($sformatf("%0d refusals per 1,000 slots (model %0d), now - sp at most %0d slots (model %0d)",
                   refusal_rate, figure[4], most_lag, figure[5]));
    if (share < 970)
      fail($sformatf("flows of the open ports got %0d per mille of their demand, below 970", share));

    // SP and NOW are read about 13 slots apart, so a wheel that keeps up reads a few tens of
    // slots at most. A wheel swamped by retries stays near the slip limit of 512 slots.
    if (most_lag > 64)
      fail($sformatf("now - sp reached %0d slots in the window, so retries swamp the wheel", most_lag));
    chatter_on = 0;
  endtask

  // Unshaped flows at step 1,023 slots served among shaped flows that fill the wheel end. An
  // insert at the end of the window that finds its slot full goes to the second spill pass and
  // lands near sp, and a flow whose finish time is still ahead must get no credit there.
  task automatic test_early();
    int waited;
    int gap;
    int finish;
    int reached;
    int short_by;
    logic [31:0] spills;
    logic [31:0] now_value;
    logic [31:0] word;
    longint now_cycle;
    wait_ready();
    set_tick(6);
    note("128 flows shaped to 2,047 slots, with an unshaped flow at step 1,023 slots after every 16th");
    for (int i = 0; i < 128; i++)
      configure(1100 + i, 8, 2047, i % 40);
    for (int u = 0; u < 8; u++)
      configure(1300 + u, 8 * 1023, 0, 40 + u);
    flush();
    for (int i = 0; i < 128; i++) begin
      send(1100 + i, ACTIVE, 2);
      if (i % 16 == 15)
        send(1300 + i / 16, ACTIVE, 2);
    end

    // Wait for the second credit of every unshaped flow
    waited = 0;
    for (int u = 0; u < 8; u++)
      while (flow_credits[1300 + u] < 2 && waited < 6 * 1400 + 2000) begin
        cycles(16);
        waited += 16;
      end
    apb_read(SPILL_COUNT, spills);
    note($sformatf("SPILL_COUNT %0d", spills));

    // Find now at each second credit. now moves one slot every 6 cycles, and the core reads
    // NOW about four cycles after the setup edge of the access.
    apb_read(NOW, now_value);
    now_cycle = apb_setup_cycle + 4;
    for (int u = 0; u < 8; u++) begin
      if (flow_credits[1300 + u] < 2) begin
        fail($sformatf("flow %0d got %0d of its 2 credits", 1300 + u, flow_credits[1300 + u]));
        continue;
      end

      // The second credit left F one step past the finish time that it waited for
      table_read(1300 + u, 1, word);
      finish = (int'(word[23:4]) - 1023) & 20'hFFFFF;
      reached = (int'(now_value[19:0]) + int'((flow_last[1300 + u] - now_cycle) / 6)) & 20'hFFFFF;
      short_by = (finish - reached) & 20'hFFFFF;
      if (short_by >= 1 << 19)
        short_by -= 1 << 20;
      gap = int'(flow_last[1300 + u] - flow_first[1300 + u]);
      note($sformatf("flow %0d: credits %0d slots apart, the second with now at %0d against its finish time %0d",
                     1300 + u, gap / 6, reached, finish));
      if (short_by > 2)
        fail($sformatf("flow %0d got its second credit %0d slots before now, and so sp, reached its finish time",
                       1300 + u, short_by));
      else if (short_by < -200)
        fail($sformatf("flow %0d got its second credit %0d slots after its finish time", 1300 + u, -short_by));
    end
    for (int i = 0; i < 128; i++)
      send(1100 + i, IDLE, 0);
    drain(4000);
    apb_check(CREDIT_COUNT, 32'(credit_total), "CREDIT_COUNT");
  endtask

  // Run the test named by +test
  initial begin
    longint limit_ns;
    cycle = 0;
    random_state = 32'h1234_5678;
    rst_n = 0;
    presetn = 0;
    rst_low = 0;
    rst_high = 0;
    prst_low = 0;
    prst_high = 0;
    core_started = 0;
    core_ready = 0;
    apb_started = 0;
    apb_busy = 0;
    stream_on = 0;
    stream_index = 0;
    stream_activated = -1;
    ready_mode = 0;
    ready_percent = 100;
    xoff_request = 0;
    fs_valid = 0;
    fs_data = 0;
    fs_valid_next = 0;
    fs_data_next = 0;
    cr_ready = 0;
    cr_ready_next = 0;
    fc_xoff = 0;
    fc_xoff_next = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    fs_quiet = 0;
    last_credit_cycle = 0;
    cr_hold = 0;
    cr_hold_data = 0;
    outstanding = 0;
    for (int p = 0; p < PORTS; p++) begin
      xoff_age[p] = 0;
      xoff_count[p] = 0;
      xoff_ready[p] = 0;
    end
    clear_core();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("max_errors=%d", max_errors));
    case (test_name)
      "workload": limit_ns = 200000;
      "blocked": limit_ns = 300000;
      "retries": limit_ns = 300000;
      "core_reset", "apb_reset": limit_ns = 400000;
      "overload": limit_ns = 120000;
      default: limit_ns = 60000;
    endcase

    // Watchdog
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets, the core's released first except in the APB test
    repeat (8) @(negedge pclk);
    presetn = 1;
    if (test_name != "apb") begin
      @(negedge clk);
      rst_n = 1;
    end
    ready_mode = 1;
    note("out of reset");

    case (test_name)
      "workload": test_workload();
      "activation": test_activation();
      "pacing": test_pacing();
      "xoff": test_xoff();
      "backpressure": test_backpressure();
      "spill": test_spill();
      "overload": test_overload();
      "status": test_status();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "blocked": test_blocked();
      "retries": test_retries();
      "early": test_early();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d credits since the last core reset, %0d errors", credit_total, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
