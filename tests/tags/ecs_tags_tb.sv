// Tag rules of the finish-time pipeline

`timescale 1ns/1ps

module ecs_tags_tb;

  localparam int SLOTS = 1024;
  localparam int WRAP = 1 << 20;
  localparam int HALF = 1 << 19;
  localparam int TIME_MASK = WRAP - 1;
  localparam int FINISH_MASK = (1 << 24) - 1;
  localparam int MAX_BACKOFF = 7;
  localparam int MAX_BALANCE = 65535;

  localparam int IDLE = 0;
  localparam int ACTIVE = 1;
  localparam int PAUSED = 2;

  // Rules of a service, and the activation
  localparam int CLOSED = 1;
  localparam int NOT_ELIGIBLE = 2;
  localparam int REFUSED = 3;
  localparam int GRANTED = 4;
  localparam int ACTIVATED = 5;
  localparam int UPDATED = 6;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        run;
  logic [19:0] now = '0;
  logic [19:0] sp = '0;
  logic        deq_valid = 1'b0;
  logic [10:0] deq_flow = '0;
  logic        deq_ready;
  logic        ins_valid;
  logic [10:0] ins_flow;
  logic [19:0] ins_time;
  logic        st_valid = 1'b0;
  logic [10:0] st_flow = '0;
  logic [1:0]  st_state = '0;
  logic [15:0] st_backlog = '0;
  logic        st_ready;
  logic        grant_valid;
  logic [5:0]  grant_port;
  logic        credit_valid;
  logic [5:0]  credit_port;
  logic [10:0] credit_flow;
  logic        credit_last;
  logic [47:0] port_full = '0;
  logic        refusal_pulse;
  logic        tbl_taken;
  logic        tbl_done;
  logic [31:0] tbl_rdata;

  always #1 clk = ~clk;

  ecs_finish_pipe #(
    .SLOTS (SLOTS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .run           (run),
    .now           (now),
    .sp            (sp),
    .deq_valid     (deq_valid),
    .deq_flow      (deq_flow),
    .deq_ready     (deq_ready),
    .ins_valid     (ins_valid),
    .ins_flow      (ins_flow),
    .ins_time      (ins_time),
    .ins_room      (1'b1),
    .st_valid      (st_valid),
    .st_flow       (st_flow),
    .st_state      (st_state),
    .st_backlog    (st_backlog),
    .st_ready      (st_ready),
    .grant_valid   (grant_valid),
    .grant_port    (grant_port),
    .credit_valid  (credit_valid),
    .credit_port   (credit_port),
    .credit_flow   (credit_flow),
    .credit_last   (credit_last),
    .port_full     (port_full),
    .refusal_pulse (refusal_pulse),
    .tbl_valid     (1'b0),
    .tbl_write     (1'b0),
    .tbl_word      (2'd0),
    .tbl_flow      (11'd0),
    .tbl_wdata     (32'd0),
    .tbl_taken     (tbl_taken),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata)
  );

  int errors = 0;
  int checked = 0;
  int rule_count [CLOSED:UPDATED];
  int skew = 0;
  bit verbose = 1'b1;

  // Flow record, as the bench believes it to be
  int step;
  int shaper;
  int port;
  int state;
  int finish;
  int eligible;
  int balance;
  int in_wheel;
  int backoff;

  function automatic int wrap(input int value);
    return value & TIME_MASK;
  endfunction

  function automatic int ahead(input int later, input int earlier);
    return wrap(later - earlier);
  endfunction

  function automatic string relative(input int offset);
    if (offset < 0) begin
      return $sformatf("sp - %0d", -offset);
    end
    return $sformatf("sp + %0d", offset);
  endfunction

  // Scheduling rule, applied to the flow record
  int expect_rule;
  int expect_insert;
  int expect_time;
  bit expect_credit;
  bit expect_last;
  int held_by_finish = 0;
  int held_by_eligible = 0;
  int refused_longest = 0;

  // Take F = max(F, sp) and E = max(E, now) on every service and activation. A tag more than
  // SLOTS (F) or shaper_interval (E) ahead of the current time is replaced by that time.
  task automatic refresh_tags();
    if (ahead(finish >> 4, sp) > SLOTS) begin
      finish = sp << 4;
    end
    if (ahead(eligible, now) > shaper) begin
      eligible = now;
    end
  endtask

  // Wait 4 << code slots, or SLOTS - 256 + (flow mod 256) at the last code
  function automatic int backoff_slots(input int code, input int flow);
    return code < MAX_BACKOFF ? 4 << code : SLOTS - 256 + flow % 256;
  endfunction

  task automatic model_service(input bit full, input int flow);
    int finish_distance;
    int eligible_distance;
    expect_insert = 0;
    expect_credit = 0;
    expect_last   = 0;
    expect_time   = 0;
    refresh_tags();
    finish_distance   = ahead(finish >> 4, sp);
    eligible_distance = ahead(eligible, now);
    if (state != ACTIVE || balance == 0) begin
      expect_rule = CLOSED;
      in_wheel    = 0;
    end else if (eligible_distance != 0 || finish_distance != 0) begin
      expect_rule   = NOT_ELIGIBLE;
      expect_insert = 1;
      expect_time   = finish_distance >= eligible_distance ? finish >> 4 : wrap(sp + eligible_distance);
      if (eligible_distance == 0) begin
        held_by_finish++;
      end else begin
        held_by_eligible++;
      end
    end else if (full) begin
      expect_rule   = REFUSED;
      expect_insert = 1;
      if (backoff == MAX_BACKOFF) begin
        refused_longest++;
      end
      expect_time   = wrap(sp + backoff_slots(backoff, flow));
      backoff       = backoff < MAX_BACKOFF ? backoff + 1 : MAX_BACKOFF;
    end else begin
      expect_rule     = GRANTED;
      expect_credit   = 1;
      balance         = balance - 1;
      expect_last     = balance == 0;
      finish          = (finish + 2 * step) & FINISH_MASK;
      eligible        = wrap(now + shaper);
      backoff         = 0;
      in_wheel        = balance != 0;
      expect_insert   = balance != 0;
      finish_distance = ahead(finish >> 4, sp);
      expect_time     = finish_distance >= shaper ? finish >> 4 : wrap(sp + shaper);
    end
  endtask

  task automatic model_status(input int new_state, input int backlog);
    int finish_distance;
    int eligible_distance;
    int latest;
    expect_insert = 0;
    expect_credit = 0;
    expect_last   = 0;
    expect_time   = 0;
    expect_rule   = UPDATED;
    state         = new_state;

    // Add the request, or clear the balance on an idle message
    if (new_state == IDLE) begin
      balance = 0;
    end else begin
      balance = balance + backlog > MAX_BALANCE ? MAX_BALANCE : balance + backlog;
    end

    if (new_state == ACTIVE && balance != 0 && in_wheel == 0) begin
      expect_rule = ACTIVATED;
      refresh_tags();
      in_wheel          = 1;
      expect_insert     = 1;
      finish_distance   = ahead(finish >> 4, sp);
      eligible_distance = ahead(eligible, now);
      latest            = finish_distance > eligible_distance ? finish_distance : eligible_distance;
      latest            = latest > 1 ? latest : 1;
      expect_time       = wrap(sp + latest);
    end
  endtask

  // The wheel places every insert within [sp + 1, sp + SLOTS - 1]
  function automatic int clamp(input int insert_time);
    int distance;
    distance = ahead(insert_time, sp);
    if (distance == 0 || distance >= HALF) begin
      return wrap(sp + 1);
    end
    if (distance > SLOTS - 1) begin
      return wrap(sp + SLOTS - 1);
    end
    return insert_time;
  endfunction

  // Map a flow to its bank and row
  function automatic int bank_of(input int flow);
    logic [10:0] bits;
    bits = 11'(flow);
    return int'(bits[2:0] ^ bits[5:3] ^ bits[8:6] ^ {1'b0, bits[10:9]});
  endfunction

  function automatic int row_of(input int flow);
    return (flow >> 3) & 255;
  endfunction

  // Flow table access through the macros
  task automatic store(input int flow);
    logic [31:0] config_word;
    logic [63:0] state_word;
    int row;
    config_word = {2'(state), 6'(port), 11'(shaper), 13'(step)};
    state_word  = {3'(backoff), 1'(in_wheel), 16'(balance), 20'(eligible), 24'(finish)};
    row         = row_of(flow);
    case (bank_of(flow))
      0: begin
        dut.g_bank[0].u_bank.u_config.u_ram.mem[row] = config_word;
        dut.g_bank[0].u_bank.u_state.u_ram.mem[row]  = state_word;
      end
      1: begin
        dut.g_bank[1].u_bank.u_config.u_ram.mem[row] = config_word;
        dut.g_bank[1].u_bank.u_state.u_ram.mem[row]  = state_word;
      end
      2: begin
        dut.g_bank[2].u_bank.u_config.u_ram.mem[row] = config_word;
        dut.g_bank[2].u_bank.u_state.u_ram.mem[row]  = state_word;
      end
      3: begin
        dut.g_bank[3].u_bank.u_config.u_ram.mem[row] = config_word;
        dut.g_bank[3].u_bank.u_state.u_ram.mem[row]  = state_word;
      end
      4: begin
        dut.g_bank[4].u_bank.u_config.u_ram.mem[row] = config_word;
        dut.g_bank[4].u_bank.u_state.u_ram.mem[row]  = state_word;
      end
      5: begin
        dut.g_bank[5].u_bank.u_config.u_ram.mem[row] = config_word;
        dut.g_bank[5].u_bank.u_state.u_ram.mem[row]  = state_word;
      end
      6: begin
        dut.g_bank[6].u_bank.u_config.u_ram.mem[row] = config_word;
        dut.g_bank[6].u_bank.u_state.u_ram.mem[row]  = state_word;
      end
      default: begin
        dut.g_bank[7].u_bank.u_config.u_ram.mem[row] = config_word;
        dut.g_bank[7].u_bank.u_state.u_ram.mem[row]  = state_word;
      end
    endcase
  endtask

  task automatic fetch(input int flow, output logic [31:0] config_word, output logic [63:0] state_word);
    int row;
    row = row_of(flow);
    case (bank_of(flow))
      0: begin
        config_word = dut.g_bank[0].u_bank.u_config.u_ram.mem[row];
        state_word  = dut.g_bank[0].u_bank.u_state.u_ram.mem[row];
      end
      1: begin
        config_word = dut.g_bank[1].u_bank.u_config.u_ram.mem[row];
        state_word  = dut.g_bank[1].u_bank.u_state.u_ram.mem[row];
      end
      2: begin
        config_word = dut.g_bank[2].u_bank.u_config.u_ram.mem[row];
        state_word  = dut.g_bank[2].u_bank.u_state.u_ram.mem[row];
      end
      3: begin
        config_word = dut.g_bank[3].u_bank.u_config.u_ram.mem[row];
        state_word  = dut.g_bank[3].u_bank.u_state.u_ram.mem[row];
      end
      4: begin
        config_word = dut.g_bank[4].u_bank.u_config.u_ram.mem[row];
        state_word  = dut.g_bank[4].u_bank.u_state.u_ram.mem[row];
      end
      5: begin
        config_word = dut.g_bank[5].u_bank.u_config.u_ram.mem[row];
        state_word  = dut.g_bank[5].u_bank.u_state.u_ram.mem[row];
      end
      6: begin
        config_word = dut.g_bank[6].u_bank.u_config.u_ram.mem[row];
        state_word  = dut.g_bank[6].u_bank.u_state.u_ram.mem[row];
      end
      default: begin
        config_word = dut.g_bank[7].u_bank.u_config.u_ram.mem[row];
        state_word  = dut.g_bank[7].u_bank.u_state.u_ram.mem[row];
      end
    endcase
  endtask

  // Operation outcome seen at the ports
  bit seen_grant;
  bit seen_credit;
  bit seen_last;
  bit seen_refusal;
  bit seen_insert;
  int seen_time;
  int seen_port;
  int seen_flow;

  task automatic collect(input int flow);
    seen_grant   = 0;
    seen_credit  = 0;
    seen_last    = 0;
    seen_refusal = 0;
    seen_insert  = 0;
    seen_time    = -1;
    repeat (8) begin
      @(negedge clk);
      if (grant_valid) begin
        seen_grant = 1;
        seen_port  = grant_port;
      end
      if (credit_valid) begin
        seen_credit = 1;
        seen_last   = credit_last;
        seen_flow   = credit_flow;
      end
      if (refusal_pulse) begin
        seen_refusal = 1;
      end
      if (ins_valid) begin
        seen_insert = 1;
        seen_time   = ins_time;
        seen_flow   = ins_flow;
      end
    end
    if (seen_insert && seen_flow != flow) begin
      fail($sformatf("insert names flow %0d instead of %0d", seen_flow, flow));
    end
  endtask

  task automatic fail(input string text);
    $display("tags: ERROR %s", text);
    errors++;
  endtask

  function automatic string rule_name(input int rule);
    case (rule)
      CLOSED: return "rule 1, closed";
      NOT_ELIGIBLE: return "rule 2, not eligible";
      REFUSED: return "rule 3, refused";
      GRANTED: return "rule 4, granted";
      ACTIVATED: return "activated";
      default: return "state and balance only";
    endcase
  endfunction

  // Compare the written-back word and the outputs with the model
  task automatic compare(input string name, input int flow);
    logic [31:0] config_word;
    logic [63:0] state_word;
    int want_finish;
    string problem;
    string placed;
    fetch(flow, config_word, state_word);
    want_finish = (finish + (skew << 4)) & FINISH_MASK;
    problem = "";
    if (state_word[23:0] !== 24'(want_finish)) begin
      problem = {problem, $sformatf(" F %0d.%0d (expected %0d.%0d)", state_word[23:4], state_word[3:0],
                                    want_finish >> 4, want_finish & 15)};
    end
    if (state_word[43:24] !== 20'(eligible)) begin
      problem = {problem, $sformatf(" E %0d (expected %0d)", state_word[43:24], eligible)};
    end
    if (state_word[59:44] !== 16'(balance)) begin
      problem = {problem, $sformatf(" balance %0d (expected %0d)", state_word[59:44], balance)};
    end
    if (state_word[60] !== 1'(in_wheel)) begin
      problem = {problem, $sformatf(" in_wheel %0d (expected %0d)", state_word[60], in_wheel)};
    end
    if (state_word[63:61] !== 3'(backoff)) begin
      problem = {problem, $sformatf(" backoff %0d (expected %0d)", state_word[63:61], backoff)};
    end
    if (config_word[31:30] !== 2'(state)) begin
      problem = {problem, $sformatf(" state %0d (expected %0d)", config_word[31:30], state)};
    end
    if (seen_grant != expect_credit || seen_credit != expect_credit) begin
      problem = {problem, $sformatf(" grant %0d credit %0d (expected %0d)", seen_grant, seen_credit, expect_credit)};
    end
    if (expect_credit && (seen_port != port || seen_last != expect_last)) begin
      problem = {problem, $sformatf(" credit port %0d last %0d (expected %0d and %0d)", seen_port, seen_last,
                                    port, expect_last)};
    end
    if (seen_refusal != (expect_rule == REFUSED)) begin
      problem = {problem, $sformatf(" refusal %0d", seen_refusal)};
    end
    if (seen_insert != expect_insert) begin
      problem = {problem, $sformatf(" insert %0d (expected %0d)", seen_insert, expect_insert)};
    end else if (expect_insert && clamp(seen_time) != clamp(expect_time)) begin
      problem = {problem, $sformatf(" insert at %0d, placed at %0d (expected %0d, placed at %0d)",
                                    seen_time, clamp(seen_time), expect_time, clamp(expect_time))};
    end
    checked++;
    rule_count[expect_rule]++;
    placed = "";
    if (expect_insert) begin
      placed = $sformatf(", put in slot %0d", clamp(expect_time));
    end
    if (problem != "") begin
      fail($sformatf("%s: sp %0d now %0d, %s:%s", name, sp, now, rule_name(expect_rule), problem));
    end else if (verbose) begin
      $display("tags: ok %s: sp %0d now %0d, %s, F %0d.%0d E %0d%s", name, sp, now, rule_name(expect_rule),
               finish >> 4, finish & 15, eligible, placed);
    end
  endtask

  // Run one schedule operation from the wheel
  task automatic service(input string name, input int flow);
    bit full;
    full = port < 48 ? port_full[port] : 1'b1;
    @(negedge clk);
    deq_valid = 1'b1;
    deq_flow  = 11'(flow);
    #0.1;
    while (!deq_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    deq_valid = 1'b0;
    collect(flow);
    model_service(full, flow);
    compare(name, flow);
  endtask

  // Run one status operation from the intake
  task automatic status(input string name, input int flow, input int new_state, input int backlog);
    @(negedge clk);
    st_valid   = 1'b1;
    st_flow    = 11'(flow);
    st_state   = 2'(new_state);
    st_backlog = 16'(backlog);
    #0.1;
    while (!st_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    st_valid = 1'b0;
    collect(flow);
    model_status(new_state, backlog);
    compare(name, flow);
  endtask

  // Count inserts for operations that overlap in the pipeline
  int insert_total = 0;
  int last_insert_time;

  always @(negedge clk) begin
    if (ins_valid) begin
      insert_total++;
      last_insert_time = ins_time;
    end
  end

  // Send two status messages for one flow on consecutive handshakes
  task automatic status_pair(input string name, input int flow, input int first_state, input int first_backlog,
                             input int second_state, input int second_backlog);
    int inserts_before;
    int first_insert;
    int first_time;
    inserts_before = insert_total;
    @(negedge clk);
    st_valid   = 1'b1;
    st_flow    = 11'(flow);
    st_state   = 2'(first_state);
    st_backlog = 16'(first_backlog);
    #0.1;
    while (!st_ready) begin
      @(negedge clk);
      #0.1;
    end

    @(negedge clk);
    st_state   = 2'(second_state);
    st_backlog = 16'(second_backlog);
    #0.1;
    while (!st_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    st_valid = 1'b0;
    collect(flow);

    // Apply both to the model, and check the inserts of both together
    model_status(first_state, first_backlog);
    first_insert = expect_insert;
    first_time   = expect_time;
    model_status(second_state, second_backlog);
    if (insert_total - inserts_before != first_insert + expect_insert) begin
      fail($sformatf("%s: %0d inserts (expected %0d)", name, insert_total - inserts_before,
                     first_insert + expect_insert));
    end
    if (first_insert != 0) begin
      expect_rule   = ACTIVATED;
      expect_insert = 1;
      expect_time   = first_time;
    end
    seen_insert = insert_total != inserts_before;
    seen_time   = last_insert_time;
    compare(name, flow);
  endtask

  task automatic set_flow(input int flow, input int new_step, input int new_shaper, input int new_port,
                          input int new_state, input int new_finish, input int new_eligible,
                          input int new_balance, input int new_in_wheel, input int new_backoff);
    step     = new_step;
    shaper   = new_shaper;
    port     = new_port;
    state    = new_state;
    finish   = new_finish & FINISH_MASK;
    eligible = wrap(new_eligible);
    balance  = new_balance;
    in_wheel = new_in_wheel;
    backoff  = new_backoff;
    store(flow);
  endtask

  task automatic set_time(input int new_sp, input int lag);
    @(negedge clk);
    sp  = 20'(wrap(new_sp));
    now = 20'(wrap(new_sp + lag));
  endtask

  // Move sp to a put-back slot while now keeps running
  task automatic advance(input int new_sp, input int slots);
    @(negedge clk);
    sp  = 20'(wrap(new_sp));
    now = 20'(wrap(now + slots));
  endtask

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("tags: FAIL timed out");
    $finish;
  end

  integer seed = 32'h5eed_0007;

  function automatic int pick(input int low, input int high);
    int unsigned draw;
    draw = $random(seed);
    return low + int'(draw % (high - low + 1));
  endfunction

  int served_flow = 300;
  int bases [3] = '{WRAP - 5, WRAP - SLOTS / 2, 3};
  int offsets [12] = '{1, 2, 5, 6, SLOTS / 2, SLOTS - 1, SLOTS, 0, -1, -SLOTS, SLOTS + 1, HALF};
  int refusals;
  int holds;
  int start;
  int travelled;
  int crossed;
  int start_errors;

  initial begin
    if ($test$plusargs("skew_finish")) begin
      skew = 1;
      $display("tags: expected finish times moved one slot late on the command line");
    end

    // Reset and wait for the initialisation sweep
    $display("tags: resetting");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int waited = 0; !run; waited++) begin
      @(negedge clk);
      if (waited == 1000) begin
        $display("tags: FAIL initialisation never finished");
        $finish;
      end
    end

    // Write-back on every rule with tags on both sides of the wrap of now and sp
    $display("tags: write-back of F and E on every rule, across the wrap");
    set_time(WRAP - 3, 40);
    set_flow(11, 8 * 20, 50, 3, ACTIVE, 5 << 4 | 9, WRAP - 10, 7, 1, 2);
    service("F ahead past the wrap, E behind past the wrap", 11);
    set_flow(12, 8 * 20, 50, 3, IDLE, WRAP - 8 << 4, 12, 7, 1, 2);
    service("idle flow, F behind past the wrap", 12);
    set_time(2, 0);
    set_flow(13, 8 * 20, 50, 4, ACTIVE, WRAP - 5 << 4 | 3, WRAP - 20, 0, 1, 3);
    service("empty balance, tags behind past the wrap", 13);
    set_flow(14, 8 * 20, 10, 4, ACTIVE, WRAP - 5 << 4, 9, 7, 1, 3);
    service("E ahead past the wrap, F behind", 14);
    set_time(WRAP - 6, 0);
    set_flow(15, 8 * 20, 10, 4, ACTIVE, 30 << 4 | 7, 2, 7, 1, 3);
    service("E and F ahead past the wrap", 15);
    port_full[5] = 1'b1;
    set_time(WRAP - 2, 3);
    set_flow(16, 8 * 20, 10, 5, ACTIVE, WRAP - 900 << 4, WRAP - 700, 7, 1, 1);
    service("refused, tags behind past the wrap", 16);
    set_flow(17, 8 * 20, 10, 5, ACTIVE, 200 << 4 | 1, 1, 7, 1, 6);
    service("port full, F ahead past the wrap, E at now", 17);
    set_flow(19, 8 * 20, 10, 5, ACTIVE, (WRAP - 2) << 4 | 11, 1, 7, 1, 6);
    service("refused at code 6, F at sp, E at now past the wrap", 19);
    service("refused at code 7, put back past the wrap", 19);
    port_full[5] = 1'b0;
    set_time(WRAP - 300, 500);
    set_flow(18, 8 * 900 + 5, 600, 6, ACTIVE, (WRAP - 300) << 4 | 12, 150, 2, 1, 4);
    service("granted with the wheel 500 slots behind now", 18);
    advance(clamp(seen_time), 600);
    service("last credit", 18);

    // Stale tags are replaced by the current time, and tags at the limit are kept
    $display("tags: stale tags, at the limit and one slot past it");
    set_time(WRAP - 512, 30);
    set_flow(21, 8 * 40, 100, 7, ACTIVE, (WRAP - 512 + SLOTS) << 4, WRAP - 512 + 30 + 100, 9, 1, 0);
    service("F exactly SLOTS ahead, E exactly its interval ahead", 21);
    set_flow(22, 8 * 40, 100, 7, ACTIVE, (WRAP - 512 + SLOTS + 1) << 4, WRAP - 512 + 30 + 101, 9, 1, 0);
    service("F SLOTS + 1 ahead, E interval + 1 ahead", 22);
    set_flow(23, 8 * 40, 0, 7, ACTIVE, (WRAP - 512 + 2000) << 4, WRAP - 512 + 31, 9, 1, 0);
    service("unshaped flow with E one slot ahead", 23);
    set_flow(24, 8 * 40, 2047, 7, ACTIVE, (WRAP - 512 + HALF) << 4, WRAP - 512 + 30 + HALF, 9, 1, 0);
    service("tags half a wrap away", 24);
    set_flow(25, 8 * 40, 2047, 7, ACTIVE, (WRAP - 512 + HALF + 1) << 4, WRAP - 512 + 30 + HALF - 1, 9, 1, 0);
    service("tags just under half a wrap away", 25);

    // Hold an eligible flow whose valid F is ahead of sp
    $display("tags: F ahead of sp by 1 to SLOTS slots holds the flow, on both sides of the wrap");
    foreach (bases[b]) begin
      foreach (offsets[o]) begin
        int flow;
        int target;
        flow   = 100 + b * $size(offsets) + o;
        target = wrap(bases[b] + offsets[o]);
        set_time(bases[b], o % 3 == 0 ? 0 : 200);
        set_flow(flow, 8 * 30, 50, 12, ACTIVE, target << 4 | (b == 0 ? 0 : o % 16), now, 5, 1, 3);
        service($sformatf("F at %s", relative(offsets[o])), flow);
        if (offsets[o] >= 1 && offsets[o] <= SLOTS) begin
          if (seen_credit || !seen_insert || seen_time != target) begin
            fail($sformatf("F at %s, sp %0d: credit %0d, put back at %0d (expected no credit, at %0d)",
                           relative(offsets[o]), sp, seen_credit, seen_time, target));
          end
        end else if (!seen_credit) begin
          fail($sformatf("F at %s, sp %0d: no credit", relative(offsets[o]), sp));
        end
      end
    end

    // Put back at the later of F and sp + (E - now), and hold before refusing
    set_time(WRAP - 40, 10);
    set_flow(70, 8 * 30, 100, 12, ACTIVE, (WRAP - 40 + 30) << 4 | 4, WRAP - 40 + 10 + 60, 5, 1, 3);
    service("E put-back past the wrap later than F", 70);
    set_flow(71, 8 * 30, 100, 12, ACTIVE, (WRAP - 40 + 90) << 4 | 4, WRAP - 40 + 10 + 60, 5, 1, 3);
    service("F past the wrap later than the E put-back", 71);
    port_full[12] = 1'b1;
    set_flow(72, 8 * 30, 100, 12, ACTIVE, (WRAP - 40 + 90) << 4, WRAP - 40 + 10, 5, 1, 7);
    service("port full, F ahead past the wrap at code 7", 72);
    if (seen_refusal) begin
      fail("a flow held by its finish time was refused");
    end
    set_flow(73, 8 * 30, 100, 12, PAUSED, (WRAP - 40 + 90) << 4, WRAP - 40 + 10, 5, 1, 2);
    service("paused flow with F ahead past the wrap", 73);
    port_full[12] = 1'b0;

    // Follow a held flow until sp reaches F
    foreach (offsets[o]) begin
      int flow;
      int target;
      int turns;
      if (offsets[o] < 1 || offsets[o] > SLOTS) begin
        continue;
      end
      flow   = 80 + o;
      target = wrap(WRAP - 300 + offsets[o]);
      set_time(WRAP - 300, 0);
      set_flow(flow, 8 * 30, 0, 13, ACTIVE, target << 4 | 9, now, 3, 1, 0);
      service($sformatf("held with F at %s", relative(offsets[o])), flow);
      turns = 0;
      while (!seen_credit && turns < 4) begin
        advance(clamp(seen_time), ahead(clamp(seen_time), sp));
        service($sformatf("following F at %s", relative(offsets[o])), flow);
        turns++;
      end
      if (!seen_credit) begin
        fail($sformatf("F at %s: no credit after %0d put-backs", relative(offsets[o]), turns));
      end else if (sp != target) begin
        fail($sformatf("F at %s: credit at sp %0d, %0d slots before F %0d", relative(offsets[o]), sp,
                       ahead(target, sp), target));
      end else begin
        $display("tags: F at %s served at sp %0d after %0d put-backs", relative(offsets[o]), sp, turns);
      end
    end

    // Activation takes F = max(F, sp), E = max(E, now) and inserts at sp + 1 at the earliest
    $display("tags: activation");
    set_time(WRAP - 1, 0);
    set_flow(31, 8 * 10, 0, 8, IDLE, (WRAP - 1) << 4, WRAP - 1, 0, 0, 0);
    status("tags at sp and now", 31, ACTIVE, 3);
    set_flow(32, 8 * 10, 300, 8, IDLE, 40 << 4, 200, 0, 0, 0);
    status("F and E ahead past the wrap", 32, ACTIVE, 3);
    set_flow(33, 8 * 10, 300, 8, IDLE, 3000 << 4, 400, 0, 0, 0);
    status("stale F and E", 33, ACTIVE, 3);
    set_flow(34, 8 * 10, 300, 8, PAUSED, 40 << 4, 200, 2, 1, 0);
    status("flow already in the wheel", 34, ACTIVE, 5);
    set_flow(35, 8 * 10, 300, 8, ACTIVE, 40 << 4, 200, 2, 0, 0);
    status("idle message", 35, IDLE, 5);
    set_flow(36, 8 * 10, 300, 8, IDLE, 40 << 4, 200, 0, 0, 0);
    status("active message with zero backlog", 36, ACTIVE, 0);
    set_flow(37, 8 * 10, 300, 8, PAUSED, 40 << 4, 200, 4, 0, 0);
    status("active message with zero request on a kept balance", 37, ACTIVE, 0);
    set_flow(38, 8 * 10, 300, 8, ACTIVE, 40 << 4, 200, 3, 0, 0);
    status("paused message adds its request", 38, PAUSED, 6);
    set_flow(39, 8 * 10, 300, 8, ACTIVE, 40 << 4, 200, MAX_BALANCE - 7, 1, 0);
    status("request filling the balance exactly", 39, ACTIVE, 7);
    status("request on a full balance", 39, PAUSED, 1);
    set_flow(39, 8 * 10, 300, 8, ACTIVE, 40 << 4, 200, 65000, 1, 0);
    status("request saturating the balance", 39, ACTIVE, 1000);
    set_flow(36, 8 * 10, 300, 8, IDLE, 40 << 4, 200, 0, 0, 0);
    status("first of two requests", 36, ACTIVE, 3);
    status("second of two requests", 36, ACTIVE, 4);
    set_flow(35, 8 * 10, 300, 8, IDLE, 40 << 4, 200, 0, 0, 0);
    status_pair("activation and a second request back to back", 35, ACTIVE, 5, PAUSED, 9);
    status_pair("request and idle message back to back", 35, ACTIVE, 5, IDLE, 2);

    // Run the backoff code up to 7 and keep it there
    $display("tags: backoff codes 0 to 7 while port 11 stays full, across the wrap");
    start = WRAP - 700;
    set_time(start, 0);
    set_flow(60, 8 * 30, 0, 11, ACTIVE, start << 4, start, 100, 1, 0);
    port_full[11] = 1'b1;
    for (int refusal = 0; refusal < 12; refusal++) begin
      int code;
      code = refusal < MAX_BACKOFF ? refusal : MAX_BACKOFF;
      service($sformatf("refusal %0d at code %0d", refusal, code), 60);
      if (!seen_insert || ahead(seen_time, sp) != backoff_slots(code, 60)) begin
        fail($sformatf("code %0d put back %0d slots after sp %0d (expected %0d)", code, ahead(seen_time, sp), sp,
                       backoff_slots(code, 60)));
      end
      set_time(seen_time, 0);
    end
    port_full[11] = 1'b0;
    service("grant after the refusals", 60);
    port_full[11] = 1'b1;
    set_time(clamp(seen_time), 0);
    service("refusal after the grant", 60);
    if (!seen_insert || ahead(seen_time, sp) != 4) begin
      fail($sformatf("first refusal after a grant put back %0d slots later (expected 4)", ahead(seen_time, sp)));
    end
    port_full[11] = 1'b0;

    // Refusal for longer than half a wrap, following the backoff, then release
    $display("tags: port 9 full for more than 2^19 slots, following each put-back");
    verbose = 1'b0;
    start = WRAP - 300000;
    set_time(start, 0);
    set_flow(served_flow, 8 * 50, 100, 9, ACTIVE, start << 4, start, 60000, 1, 0);
    service("grant before the refusals", served_flow);
    port_full[9] = 1'b1;
    refusals = 0;
    holds = 0;
    crossed = -1;
    travelled = 0;
    start_errors = errors;
    while (travelled <= HALF + 1000 && errors == start_errors) begin
      set_time(clamp(seen_time), refusals % 7 == 0 ? 1 : 0);
      travelled = ahead(sp, start);
      if (crossed < 0 && sp < start) begin
        crossed = refusals + holds;
      end
      service("service while the port is full", served_flow);
      if (expect_rule == REFUSED) begin
        refusals++;
      end else begin
        holds++;
      end
    end
    $display("tags: %0d refusals and %0d holds over %0d slots, sp crossed the wrap at service %0d",
             refusals, holds, travelled, crossed);
    port_full[9] = 1'b0;
    verbose = 1'b1;
    set_time(clamp(seen_time), 0);
    service("first service after release", served_flow);
    if (!seen_grant) begin
      fail("the flow was not granted at its first service after the port opened");
    end
    service("second service after release", served_flow);

    // The same with the bench moving now and sp in jumps
    $display("tags: port 10 full while now and sp jump by 2^17 + 12,345 slots");
    start = WRAP - 70000;
    set_time(start, 0);
    set_flow(served_flow + 1, 8 * 700, 1500, 10, ACTIVE, start << 4, start, 60000, 1, 0);
    service("grant before the refusals", served_flow + 1);
    port_full[10] = 1'b1;
    for (int jump = 1; jump <= 5; jump++) begin
      set_time(start + jump * ((1 << 17) + 12345), jump % 2 == 0 ? 0 : 511);
      service($sformatf("refused after jump %0d", jump), served_flow + 1);
    end
    port_full[10] = 1'b0;
    advance(clamp(seen_time), 200);
    service("first service after release", served_flow + 1);
    if (!seen_grant) begin
      fail("the flow was not granted at its first service after the port opened");
    end

    // Random tags, pointers and rules against the model
    $display("tags: random services and status operations");
    verbose = 1'b0;
    for (int trial = 0; trial < 3000; trial++) begin
      int flow;
      int base;
      int placement;
      int new_shaper;
      int new_finish;
      int new_eligible;
      flow = 400 + trial % 1500;
      base = pick(0, 2) == 0 ? WRAP - pick(0, 2048) : pick(0, WRAP - 1);
      set_time(base, pick(0, 3) == 0 ? 0 : pick(0, SLOTS / 2));
      new_shaper = pick(0, 3) == 0 ? 0 : pick(0, 2047);
      placement = pick(0, 4);
      if (placement == 0) begin
        new_finish   = pick(0, FINISH_MASK);
        new_eligible = pick(0, TIME_MASK);
      end else if (placement == 1) begin
        new_finish   = ((sp + SLOTS + pick(-2, 2)) << 4) + pick(0, 15);
        new_eligible = now + new_shaper + pick(-2, 2);
      end else if (placement == 2) begin
        new_finish   = ((sp + pick(-2, SLOTS + 2)) << 4) + pick(0, 15);
        new_eligible = now + (pick(0, 1) == 0 ? 0 : pick(-2, 2));
      end else begin
        new_finish   = ((sp + pick(-3000, 3000)) << 4) + pick(0, 15);
        new_eligible = now + pick(-3000, 3000);
      end
      set_flow(flow, pick(0, 8191), new_shaper, pick(0, 47), pick(0, 5) == 0 ? pick(0, 2) : ACTIVE,
               new_finish, new_eligible, pick(0, 4) == 0 ? pick(0, 1) : pick(0, 65535), 1, pick(0, MAX_BACKOFF));
      port_full = {$random(seed), $random(seed)};
      if (pick(0, 4) == 0) begin
        in_wheel = pick(0, 1);
        store(flow);
        status("random status operation", flow, pick(0, 2), pick(0, 3) == 0 ? 0 : pick(1, 65535));
      end else begin
        service("random service", flow);
      end
    end
    port_full = '0;
    $display("tags: random operations done");

    // Every rule must have been reached
    for (int rule = CLOSED; rule <= UPDATED; rule++) begin
      $display("tags: %s, %0d operations", rule_name(rule), rule_count[rule]);
      if (rule_count[rule] == 0) begin
        fail($sformatf("no operation reached %s", rule_name(rule)));
      end
    end
    $display("tags: rule 2 by F alone %0d, by E %0d, refusals at code 7 %0d", held_by_finish, held_by_eligible,
             refused_longest);
    if (held_by_finish == 0 || held_by_eligible == 0 || refused_longest == 0) begin
      fail("rule 2 by F, rule 2 by E or a refusal at code 7 was never reached");
    end

    $display("tags: %0d operations checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("tags: PASS");
    end else begin
      $display("tags: FAIL");
    end
    $finish;
  end

endmodule
