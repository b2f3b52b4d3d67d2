// Activation latency bench

`timescale 1ns/1ps

module ecs_activation_tb;

  localparam int SLOTS = 1024;
  localparam int LIMIT = 10;
  localparam int GIVE_UP = 200;
  localparam int QUIET = 16;

  localparam logic [11:0] BRIDGE_STATUS = 12'h008;
  localparam logic [11:0] TICK = 12'h100;
  localparam logic [11:0] TABLE_ADDR = 12'h110;
  localparam logic [11:0] TABLE_DATA = 12'h114;
  localparam logic [11:0] CREDIT_COUNT = 12'h118;
  localparam logic [11:0] SPILL_COUNT = 12'h124;

  localparam int ACTIVE = 1;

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

  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;

  ecs_top #(
    .SLOTS (SLOTS)
  ) dut (.*);

  // Non-empty bitmap and the reservation that sets it
  logic [SLOTS-1:0] used;
  logic             placed_valid;
  logic [10:0]      placed_flow;
  logic [9:0]       placed_slot;
  logic             pipe_busy;

  assign used         = dut.u_wheel.u_map.slot_low | dut.u_wheel.u_map.slot_high;
  assign placed_valid = dut.u_wheel.u_map.placed_valid;
  assign placed_flow  = dut.u_wheel.u_map.placed_flow;
  assign placed_slot  = dut.u_wheel.u_map.placed_slot;
  assign pipe_busy    = dut.u_pipe.p1_valid | dut.u_pipe.p2_valid | dut.u_pipe.p3_valid
                      | dut.u_pipe.ins_valid | dut.u_intake.st_valid | dut.u_intake.pin_valid;

  // Count rising edges of clk
  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  int bound = LIMIT;
  int errors = 0;
  int worst = 0;
  int measured = 0;
  int credits = 0;
  bit [7:0] flow_banks = '0;
  bit [3:0] wheel_banks = '0;
  bit [1:0] placements = '0;

  always @(posedge clk) begin
    if (cr_valid && cr_ready) begin
      credits <= credits + 1;
    end
  end

  function automatic logic [31:0] message(input int flow, input int state, input int backlog);
    return 32'(flow) | (32'(state) << 11) | (32'(backlog) << 13);
  endfunction

  function automatic logic [31:0] config_word(input int step_slots, input int shaper, input int port);
    return 32'(8 * step_slots) | (32'(shaper) << 13) | (32'(port) << 24);
  endfunction

  function automatic int first_slot(input logic [SLOTS-1:0] bits);
    for (int s = 0; s < SLOTS; s++) begin
      if (bits[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic fail(input string text);
    $display("activation: ERROR %s", text);
    errors++;
  endtask

  // APB master, sampling the completion between the falling and rising edges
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
      if (done) begin
        break;
      end
      if (waits == 1000) begin
        $display("activation: FAIL APB access to %h never completed", address);
        $finish;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) begin
      fail($sformatf("write of %h to %h completed with pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("read of %h completed with pslverr", address));
    end
  endtask

  task automatic set_tick(input int value);
    logic [31:0] data;
    apb_write(TICK, value);
    apb_read(TICK, data);
    if (data != 32'(value)) begin
      fail($sformatf("TICK reads %0d after a write of %0d", data, value));
    end
    $display("activation: TICK %0d", value);
  endtask

  task automatic configure(input int flow, input int step_slots, input int shaper, input int port);
    logic [31:0] data;
    apb_write(TABLE_ADDR, flow);
    apb_write(TABLE_DATA, config_word(step_slots, shaper, port));

    // Read back, which waits until the posted writes have reached the core
    apb_read(TABLE_ADDR, data);
  endtask

  // Wait until the wheel is empty, no credit is waiting and the pipeline is idle
  task automatic wait_quiet(input int limit);
    int calm;
    calm = 0;
    for (int waited = 0; calm < QUIET; waited++) begin
      @(negedge clk);
      calm = (used == '0 && !cr_valid && !pipe_busy && !placed_valid) ? calm + 1 : 0;
      if (waited == limit) begin
        fail($sformatf("block not idle after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Wait until now reaches a slot position within the wheel
  task automatic wait_position(input int position);
    for (int waited = 0; int'(dut.now) % SLOTS != position; waited++) begin
      @(negedge clk);
      if (waited == 8 * 6 * SLOTS) begin
        fail($sformatf("now never reached slot %0d", position));
        return;
      end
    end
  endtask

  // Activate one flow and measure the edges from the handshake to its bitmap bit
  task automatic activate(input int flow, input bit ahead, input string label);
    longint handshake;
    longint marked;
    int latency;
    int slot;
    int distance;
    int sp_marked;
    string note;
    logic [SLOTS-1:0] known;

    known = used;

    // Present the message and find the edge that takes it
    @(negedge clk);
    fs_valid = 1'b1;
    fs_data  = message(flow, ACTIVE, 1);
    for (int waited = 0; !fs_ready; waited++) begin
      @(negedge clk);
      if (waited == 1000) begin
        fail($sformatf("%s: fs_ready stayed low", label));
        fs_valid = 1'b0;
        return;
      end
    end
    handshake = edges + 1;
    @(negedge clk);
    fs_valid = 1'b0;
    fs_data  = '0;

    // Watch for the first new bit after each edge
    marked = -1;
    while (edges - handshake < GIVE_UP) begin
      if ((used & ~known) != '0) begin
        marked = edges;
        break;
      end
      @(negedge clk);
    end
    if (marked < 0) begin
      fail($sformatf("%s: flow %0d has no slot bit %0d cycles after the handshake", label, flow, GIVE_UP));
      return;
    end

    latency   = int'(marked - handshake);
    slot      = first_slot(used & ~known);
    sp_marked = int'(dut.sp);
    distance  = (slot - sp_marked % SLOTS + SLOTS) % SLOTS;
    measured++;
    worst = latency > worst ? latency : worst;
    flow_banks[flow % 8] = 1'b1;
    wheel_banks[slot % 4] = 1'b1;
    placements[ahead] = 1'b1;
    note = latency > bound ? ", over the bound" : "";
    $display("activation: %s: flow %0d (bank %0d), sp %0d, slot %0d (wheel bank %0d, %0d ahead of sp), %0d cycles%s",
             label, flow, flow % 8, sp_marked % SLOTS, slot, slot % 4, distance, latency, note);

    // Check that the bit is this flow's and that the case is the one intended
    if (!placed_valid || placed_flow != 11'(flow) || int'(placed_slot) != slot) begin
      fail($sformatf("%s: slot %0d was set by a reservation of flow %0d, not flow %0d",
                     label, slot, placed_flow, flow));
    end
    if ($countones(used & ~known) != 1) begin
      fail($sformatf("%s: %0d slot bits set at once", label, $countones(used & ~known)));
    end
    if (ahead && distance < 32) begin
      fail($sformatf("%s: slot only %0d ahead of sp, the case needs a tag ahead of sp", label, distance));
    end
    if (!ahead && distance > 4) begin
      fail($sformatf("%s: slot %0d ahead of sp, the case needs an insert at sp", label, distance));
    end
    if (latency > bound) begin
      fail($sformatf("%s: flow %0d slot bit set %0d cycles after the handshake", label, flow, latency));
    end
  endtask

  // Serve a flow once so that its finish or eligible time moves ahead of sp
  task automatic serve_once(input int flow, input string label, input int position = -1);
    int known;
    known = credits;
    wait_quiet(20000);
    if (position >= 0) begin
      wait_position(position);
    end
    activate(flow, 1'b0, label);
    for (int waited = 0; credits == known; waited++) begin
      @(negedge clk);
      if (waited == 20000) begin
        fail($sformatf("flow %0d never received its credit", flow));
        return;
      end
    end
  endtask

  // Stop a run that hangs
  initial begin
    #500us;
    $display("activation: FAIL timed out");
    $finish;
  end

  int flows [8] = '{1, 10, 19, 28, 37, 46, 55, 64};
  int steps [8] = '{90, 135, 181, 226, 270, 317, 361, 405};

  initial begin
    logic [31:0] data;

    if ($value$plusargs("bound=%d", bound)) begin
      $display("activation: bound set to %0d cycles on the command line", bound);
    end
    if (bound > LIMIT) begin
      $display("activation: FAIL a bound of %0d is above the specification's %0d cycles", bound, LIMIT);
      $finish;
    end

    // Reset both domains and wait for the flow tables to clear
    $display("activation: resetting");
    repeat (8) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    for (int polls = 0; ; polls++) begin
      apb_read(BRIDGE_STATUS, data);
      if (data[0]) begin
        break;
      end
      if (polls == 100) begin
        $display("activation: FAIL core never reported ready");
        $finish;
      end
    end
    $display("activation: core ready after %0d cycles", edges);

    // Configure one flow per flow bank and four for the special cases
    set_tick(6);
    for (int b = 0; b < 8; b++) begin
      configure(flows[b], steps[b], 0, b);
    end
    configure(73, 1, 300, 9);
    configure(82, 200, 0, 10);
    configure(91, 1, 0, 11);
    configure(100, 150, 0, 12);
    $display("activation: %0d flows configured", 12);

    // Fresh flows, whose old tags lie behind sp
    for (int b = 0; b < 8; b++) begin
      serve_once(flows[b], "old tags behind sp");
    end

    // The same flows again, now with finish times a weight step ahead of sp
    for (int b = 0; b < 8; b++) begin
      wait_quiet(20000);
      activate(flows[b], 1'b1, "finish time ahead");
    end

    // Eligible time ahead of sp from a 300-slot shaper interval
    serve_once(73, "old tags behind sp");
    wait_quiet(20000);
    activate(73, 1'b1, "eligible time ahead");

    // Finish time across the end of the wheel
    serve_once(82, "old tags behind sp", SLOTS - 120);
    wait_quiet(20000);
    activate(82, 1'b1, "finish time past slot 0");

    // Inserts at sp next to a group boundary and at the end of the wheel
    for (int position = 64 + 28; position < 64 + 32; position++) begin
      serve_once(91, "sp at the end of a group", position);
    end
    for (int position = SLOTS - 4; position < SLOTS; position++) begin
      serve_once(91, "sp at the end of the wheel", position);
    end

    // A wheel that moves every cycle
    set_tick(1);
    for (int b = 0; b < 8; b += 3) begin
      serve_once(flows[b], "old tags behind sp, TICK 1");
      wait_quiet(20000);
      activate(flows[b], 1'b1, "finish time ahead, TICK 1");
    end
    serve_once(100, "old tags behind sp, TICK 1");
    wait_quiet(20000);
    activate(100, 1'b1, "finish time ahead, TICK 1");
    // The insert enters the wheel about seven slots after now passes the position
    for (int position = SLOTS - 9; position < SLOTS - 5; position++) begin
      serve_once(91, "sp at the end of the wheel, TICK 1", position);
    end
    wait_quiet(20000);

    // Nothing may have spilled, since the wheel held one flow at a time
    apb_read(SPILL_COUNT, data);
    if (data != 0) begin
      fail($sformatf("SPILL_COUNT reads %0d", data));
    end
    apb_read(CREDIT_COUNT, data);
    $display("activation: %0d credits sent", data);

    // Report
    if (flow_banks != 8'hff || wheel_banks != 4'hf || placements != 2'b11) begin
      fail($sformatf("coverage: flow banks %b, wheel banks %b, cases at and ahead of sp %b",
                     flow_banks, wheel_banks, placements));
    end
    $display("activation: %0d activations, worst %0d cycles, bound %0d cycles", measured, worst, bound);
    if (errors == 0 && measured > 0) begin
      $display("activation: PASS");
    end else begin
      $display("activation: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
