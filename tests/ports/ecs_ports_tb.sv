// Port timing and ordering bench

`timescale 1ns/1ps

module ecs_ports_tb;

  localparam logic [11:0] SCRATCH = 12'h004;
  localparam logic [11:0] BRIDGE_STATUS = 12'h008;
  localparam logic [11:0] TICK = 12'h100;
  localparam logic [11:0] TABLE_ADDR = 12'h110;
  localparam logic [11:0] TABLE_DATA = 12'h114;
  localparam logic [11:0] CREDIT_COUNT = 12'h118;
  localparam logic [11:0] PORT_INTERVAL = 12'h200;

  localparam int ACTIVE = 1;
  localparam int BACKLOG = 61;

  // Slack on mean spacings in slots. A credit can slip one cycle against the slot
  // edges, and a long step at TICK 1 now and then loses a seventh slot.
  localparam real JITTER = 0.02;
  localparam real MEAN_SLACK = 0.15;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fs_valid = 1'b0;
  logic [31:0] fs_data = '0;
  logic        fs_ready;
  logic        cr_valid;
  logic [31:0] cr_data;
  logic        cr_ready = 1'b1;
  logic [47:0] fc_xoff = '0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // Clocks that the stop case can hold
  real clk_half = 0.588;
  real pclk_half = 5.0;
  bit  clk_run = 1;
  bit  pclk_run = 1;

  initial forever begin
    #(clk_half);
    if (clk_run) clk = ~clk;
  end

  initial begin
    #3.3;
    forever begin
      #(pclk_half);
      if (pclk_run) pclk = ~pclk;
    end
  end

  ecs_top dut (.*);

  longint edges = 0;
  always @(posedge clk) edges <= edges + 1;

  // Log every credit at the pins
  longint credit_edge [$];
  logic [31:0] credit_word [$];
  always @(posedge clk) begin
    if (cr_valid && cr_ready) begin
      credit_edge.push_back(edges);
      credit_word.push_back(cr_data);
    end
  end

  int errors = 0;
  string name;

  task automatic fail(input string text);
    $display("ports: %s: ERROR %s", name, text);
    errors++;
  endtask

  function automatic logic [31:0] message(input int flow, input int state, input int backlog);
    return 32'(flow) | (32'(state) << 11) | (32'(backlog) << 13);
  endfunction

  function automatic logic [31:0] config_word(input int step8, input int shaper, input int port);
    return 32'(step8) | (32'(shaper) << 13) | (32'(port) << 24);
  endfunction

  // APB master, sampling the completion between the falling and rising edges
  realtime complete_time;
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    bit done;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waits = 0; ; waits++) begin
      #1;
      done  = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      if (done) break;
      if (waits == 2000) begin
        $display("ports: %s: FAIL APB access to %h never completed", name, address);
        $finish;
      end
      @(negedge pclk);
    end
    complete_time = $realtime;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write of %h to %h completed with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %h completed with pslverr", address));
  endtask

  task automatic configure(input int flow, input int step8, input int shaper, input int port);
    logic [31:0] data;
    apb_write(TABLE_ADDR, flow);
    apb_write(TABLE_DATA, config_word(step8, shaper, port));
    apb_read(TABLE_ADDR, data);
  endtask

  task automatic set_tick(input int value);
    logic [31:0] data;
    apb_write(TICK, value);
    apb_read(TICK, data);
    if (data != 32'(value)) fail($sformatf("TICK reads %0d after a write of %0d", data, value));
  endtask

  // Send one message and return the edge that took it
  task automatic send(input int flow, input int state, input int backlog, output longint handshake);
    @(negedge clk);
    fs_valid = 1'b1;
    fs_data  = message(flow, state, backlog);
    while (!fs_ready) @(negedge clk);
    handshake = edges + 1;
    @(negedge clk);
    fs_valid = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // First credit after activation
  task automatic first_credit();
    int low_bound = 19;
    int high_bound = 20;
    void'($value$plusargs("first_low=%d", low_bound));
    void'($value$plusargs("first_high=%d", high_bound));
    $display("ports: first: expecting cr_valid at edge %0d to %0d after the handshake", low_bound, high_bound);
    for (int tick = 1; tick <= 6; tick++) begin
      int low = 1 << 30;
      int high = 0;
      set_tick(tick);
      configure(300 + tick, 8, 0, 4 + tick);
      for (int k = 0; k < 24; k++) begin
        longint handshake;
        int latency;
        cycles(40 + k);
        send(300 + tick, ACTIVE, 1, handshake);
        for (int waited = 0; !cr_valid; waited++) begin
          @(negedge clk);
          if (waited == 2000) begin
            fail($sformatf("TICK %0d: no credit 2,000 cycles after activation %0d", tick, k));
            break;
          end
        end
        latency = int'(edges - handshake);
        low = latency < low ? latency : low;
        high = latency > high ? latency : high;
      end
      $display("ports: first: TICK %0d, cr_valid at edge %0d to %0d after the handshake over 24 phases", tick, low, high);
      if (low < low_bound || high > high_bound)
        fail($sformatf("TICK %0d: edge %0d to %0d is outside %0d to %0d", tick, low, high, low_bound, high_bound));
    end
  endtask

  // Slots per credit of flows alone and together on open ports
  function automatic real spacing(input int flow, input int tick, output int count, output int common);
    longint first = -1;
    longint last = -1;
    int seen [int];
    count = 0;
    common = 0;
    foreach (credit_word[c])
      if (int'(credit_word[c][10:0]) == flow) begin
        if (last >= 0) begin
          int slots = int'((credit_edge[c] - last + tick / 2) / tick);
          seen[slots] = seen.exists(slots) ? seen[slots] + 1 : 1;
        end
        if (first < 0) first = credit_edge[c];
        last = credit_edge[c];
        count++;
      end
    foreach (seen[slots])
      if (common == 0 || seen[slots] > seen[common]) common = slots;
    if (count < 2) return 0.0;
    return real'(last - first) / real'(count - 1) / real'(tick);
  endfunction

  task automatic slot_loss(input bit fractional);
    int extra [6] = '{6, 3, 2, 1, 1, 1};
    int steps [3] = '{8, 16, 33};
    int eighths [3] = '{0, 0, 0};
    string given;
    if (fractional) begin
      steps = '{8, 12, 16};
      eighths = '{4, 3, 6};
    end
    if ($value$plusargs("loss=%s", given))
      void'($sscanf(given, "%d,%d,%d,%d,%d,%d", extra[0], extra[1], extra[2], extra[3], extra[4], extra[5]));
    $display("ports: %s: expecting %0d, %0d, %0d, %0d, %0d and %0d slots lost at TICK 1 to 6", name,
             extra[0], extra[1], extra[2], extra[3], extra[4], extra[5]);
    for (int i = 0; i < 6; i++) begin
      int tick = i + 1;
      real alone [3];
      set_tick(tick);

      // One flow at a time
      foreach (steps[j]) begin
        int flow = 400 + 8 * i + j;
        int count;
        int common;
        real expected = real'(steps[j] + extra[i]);
        longint handshake;
        configure(flow, 8 * steps[j] + eighths[j], 0, 10 + j);
        credit_edge.delete();
        credit_word.delete();
        send(flow, ACTIVE, BACKLOG, handshake);
        cycles(BACKLOG * (steps[j] + 8) * tick + 200);
        alone[j] = spacing(flow, tick, count, common);
        $display("ports: %s: TICK %0d, step %0d+%0d/8 slots alone, %0d credits, a credit every %.2f slots, mostly %0d",
                 name, tick, steps[j], eighths[j], count, alone[j], common);
        if (count != BACKLOG) fail($sformatf("TICK %0d, step %0d+%0d/8: %0d credits for a backlog of %0d",
                                             tick, steps[j], eighths[j], count, BACKLOG));
        if (common != steps[j] + extra[i] || alone[j] < expected - MEAN_SLACK || alone[j] > expected + MEAN_SLACK)
          fail($sformatf("TICK %0d, step %0d+%0d/8: a credit every %.2f slots, mostly %0d, expected %.0f",
                         tick, steps[j], eighths[j], alone[j], common, expected));
      end

      // The three at once lose at least as much
      begin
        longint handshake;
        credit_edge.delete();
        credit_word.delete();
        foreach (steps[j]) send(400 + 8 * i + j, ACTIVE, BACKLOG, handshake);
        cycles(BACKLOG * (33 + 8) * tick + 200);
        foreach (steps[j]) begin
          int count;
          int common;
          real together = spacing(400 + 8 * i + j, tick, count, common);
          $display("ports: %s: TICK %0d, step %0d+%0d/8 slots together, %0d credits, a credit every %.2f slots",
                   name, tick, steps[j], eighths[j], count, together);
          if (count != BACKLOG || together < alone[j] - JITTER)
            fail($sformatf("TICK %0d, step %0d+%0d/8 together: %0d credits, a credit every %.2f slots",
                           tick, steps[j], eighths[j], count, together));
          if (tick == 1 && j == 0 && (together < 14.165 || together > 14.225))
            fail($sformatf("TICK 1, step %0d+%0d/8 together: a credit every %.2f slots, expected 14.17 to 14.22",
                           steps[j], eighths[j], together));
        end
      end
    end
  endtask

  // Credit order after a port change
  task automatic port_change();
    longint handshake;
    int old_port = 20;
    int new_port = 21;
    int release_first = 0;
    int old_count = 0;
    int new_count = 0;
    int overtaken = 0;
    int last_seen = 0;
    int last_port = -1;
    int last_index = -1;
    int previous_seq [2] = '{-1, -1};
    void'($value$plusargs("order_release_first=%d", release_first));
    set_tick(4);
    configure(500, 8, 0, old_port);

    // Hold the old port while the flow is served
    fc_xoff[old_port] = 1'b1;
    credit_edge.delete();
    credit_word.delete();
    send(500, ACTIVE, 9, handshake);
    cycles(400);
    if (release_first != 0) begin
      @(negedge clk);
      fc_xoff[old_port] = 1'b0;
      $display("ports: order: port %0d released before the change", old_port);
    end

    // Move the flow, then release the old port
    apb_write(TABLE_ADDR, 500);
    apb_write(TABLE_DATA, config_word(8, 0, new_port));
    cycles(800);
    @(negedge clk);
    fc_xoff[old_port] = 1'b0;
    cycles(400);

    foreach (credit_word[c]) begin
      int port = int'(credit_word[c][16:11]);
      int seq = int'(credit_word[c][31:18]);
      int side = port == new_port ? 1 : 0;
      $display("ports: order: edge %0d flow %0d port %0d last %0d seq %0d", credit_edge[c], credit_word[c][10:0],
               port, credit_word[c][17], seq);
      if (int'(credit_word[c][10:0]) != 500 || (port != old_port && port != new_port))
        fail($sformatf("credit %0d for flow %0d on port %0d", c, credit_word[c][10:0], port));
      if (seq <= previous_seq[side]) fail($sformatf("port %0d: seq %0d after %0d", port, seq, previous_seq[side]));
      previous_seq[side] = seq;
      if (port == old_port) begin
        old_count++;
        if (new_count > 0) overtaken++;
      end else begin
        new_count++;
      end
      if (credit_word[c][17]) begin
        last_seen++;
        last_port = port;
        last_index = c;
      end
    end
    $display("ports: order: %0d credits on port %0d, %0d on port %0d, %0d of the old port after a new one, last on port %0d",
             old_count, old_port, new_count, new_port, overtaken, last_port);
    if (old_count + new_count != 9) fail($sformatf("%0d credits for a backlog of 9", old_count + new_count));
    if (last_seen != 1) fail($sformatf("%0d credits with last set", last_seen));
    if (old_count == 0 || new_count == 0) fail("credits did not use both ports");
    if (overtaken == 0) fail("no credit of the old port followed a credit of the new port");
    if (last_port == new_port && last_index == credit_word.size() - 1)
      fail("the credit with last set left after every credit of the old port");
  endtask

  // Writes that take effect before their access phase completes
  realtime effect_time;
  always @(posedge clk) begin
    if (dut.u_regs.req_valid && dut.u_regs.req_write && dut.u_regs.req_index[6])
      effect_time = $realtime;
    if (dut.u_pipe.tbl_done === 1'b0 && dut.u_pipe.p3_valid && dut.u_pipe.p3_kind == 2'd3)
      effect_time = $realtime;
  end

  task automatic setup_phase();
    real halves [3] = '{5.0, 10.0, 20.0};
    real least = 0.0;
    void'($value$plusargs("setup_lead=%f", least));
    foreach (halves[h]) begin
      real low = 1.0e9;
      real high = -1.0e9;
      int missing = 0;
      pclk_half = halves[h];
      for (int k = 0; k < 16; k++) begin
        real lead;
        effect_time = 0;
        cycles(k % 5);
        if (k % 2 == 0) begin
          apb_write(PORT_INTERVAL + 12'(4 * 44), 50 + k);
        end else begin
          apb_write(TABLE_ADDR, 700 + k);
          effect_time = 0;
          apb_write(TABLE_DATA, config_word(8, 0, 3));
        end
        cycles(20);
        if (effect_time == 0) begin
          missing++;
          continue;
        end
        lead = complete_time - effect_time;
        low = lead < low ? lead : low;
        high = lead > high ? lead : high;
      end
      $display("ports: setup: pclk period %.0f ns, writes took effect %.2f to %.2f ns before their completing edge",
               2 * halves[h], low, high);
      if (missing > 0) fail($sformatf("pclk period %.0f ns: %0d writes never took effect", 2 * halves[h], missing));
      if (high <= least)
        fail($sformatf("pclk period %.0f ns: no write took effect more than %.2f ns before its completion",
                       2 * halves[h], least));
    end
    pclk_half = 5.0;
  endtask

  // Stopped clocks with four flows running
  task automatic stopped_clocks();
    longint handshake;
    logic [31:0] data;
    int room = 4;
    int running;
    int stopped;
    int start_count;
    bit waiting = 0;
    void'($value$plusargs("stop_room=%d", room));
    set_tick(4);
    for (int k = 0; k < 4; k++) configure(600 + k, 8, 0, 30 + k);
    for (int k = 0; k < 4; k++) send(600 + k, ACTIVE, 4000, handshake);
    cycles(200);

    // Compare the credit rate with pclk running and stopped
    start_count = credit_edge.size();
    cycles(5000);
    running = credit_edge.size() - start_count;
    start_count = credit_edge.size();
    @(negedge pclk);
    pclk_run = 0;
    cycles(5000);
    stopped = credit_edge.size() - start_count;
    $display("ports: stop: %0d credits in 5,000 cycles with pclk running, %0d with pclk stopped", running, stopped);
    if (running == 0 || stopped * 100 < running * 95)
      fail($sformatf("%0d credits with pclk stopped against %0d with it running", stopped, running));
    start_count = credit_edge.size();
    pclk_run = 1;
    apb_read(CREDIT_COUNT, data);
    $display("ports: stop: CREDIT_COUNT %0d after pclk restarts, %0d at the pins when it restarted", data, start_count);
    if (int'(data) < start_count) fail($sformatf("CREDIT_COUNT %0d below the %0d credits at the pins", data, start_count));

    // Post writes with clk stopped until one waits
    @(negedge clk);
    clk_run = 0;
    for (int k = 0; k <= room; k++) begin
      bit done = 0;
      fork
        begin
          apb_write(PORT_INTERVAL + 12'(4 * (40 + k)), 100 + k);
          done = 1;
        end
        #2000;
      join_any
      $display("ports: stop: write %0d with clk stopped %s after 2 us, interval register %0d", k,
               done ? "completed" : "waiting", dut.port_interval[40 + k]);
      if (dut.port_interval[40 + k] == 12'(100 + k)) fail($sformatf("write %0d took effect with clk stopped", k));
      if (k < room && !done) fail($sformatf("write %0d waits with %0d writes posted", k, k));
      if (k == room && done) fail($sformatf("write %0d completed with %0d writes posted", k, k));
      if (!done) begin
        waiting = 1;
        clk_run = 1;
        wait fork;
        $display("ports: stop: write %0d completed after clk restarted", k);
        break;
      end
    end
    clk_run = 1;
    cycles(100);

    // Every posted write landed once clk ran
    for (int k = 0; k <= room; k++) begin
      apb_read(PORT_INTERVAL + 12'(4 * (40 + k)), data);
      $display("ports: stop: PORT_INTERVAL %0d reads %0d", 40 + k, data);
      if (data != 32'(100 + k)) fail($sformatf("PORT_INTERVAL %0d reads %0d, written %0d", 40 + k, data, 100 + k));
    end
  endtask

  // A read with clk stopped and no write posted
  task automatic stopped_read();
    logic [31:0] data;
    bit done = 0;
    @(negedge clk);
    clk_run = 0;
    apb_write(SCRATCH, 32'h5a5a_0001);
    apb_read(SCRATCH, data);
    $display("ports: stopread: SCRATCH reads %h with clk stopped", data);
    if (data != 32'h5a5a_0001) fail($sformatf("SCRATCH reads %h with clk stopped", data));
    fork
      begin
        apb_read(TICK, data);
        done = 1;
      end
      #3000;
    join_any
    $display("ports: stopread: TICK read %s after 3 us with clk stopped", done ? "completed" : "waiting");
    if (done) fail("a core-register read completed with clk stopped");
    clk_run = 1;
    wait fork;
    $display("ports: stopread: TICK read returned %0d after clk restarted", data);
    if (data != 4) fail($sformatf("TICK reads %0d after clk restarted, not its reset value 4", data));
  endtask

  // Stop a run that hangs
  initial begin
    #3ms;
    $display("ports: %s: FAIL timed out", name);
    $finish;
  end

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("case=%s", name)) name = "first";

    // Reset both domains and wait for the flow tables to clear
    $display("ports: %s: resetting", name);
    repeat (8) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    for (int polls = 0; ; polls++) begin
      apb_read(BRIDGE_STATUS, data);
      if (data[0]) break;
      if (polls == 100) begin
        $display("ports: %s: FAIL core never reported ready", name);
        $finish;
      end
    end
    $display("ports: %s: core ready after %0d cycles", name, edges);

    case (name)
      "first": first_credit();
      "loss": slot_loss(0);
      "lossfrac": slot_loss(1);
      "order": port_change();
      "setup": setup_phase();
      "stop": stopped_clocks();
      "stopread": stopped_read();
      default: fail($sformatf("unknown case %s", name));
    endcase

    $display("ports: %s: %0d cycles simulated", name, edges);
    if (errors == 0) $display("ports: %s: PASS", name);
    else $display("ports: %s: FAIL with %0d errors", name, errors);
    $finish;
  end

endmodule
