// Finish-time pipeline

module ecs_finish_pipe #(
  parameter int SLOTS = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  output logic        run,

  input  logic [19:0] now,
  input  logic [19:0] sp,
  input  logic        deq_valid,
  input  logic [10:0] deq_flow,
  output logic        deq_ready,
  output logic        ins_valid,
  output logic [10:0] ins_flow,
  output logic [19:0] ins_time,
  input  logic        ins_room,

  input  logic        st_valid,
  input  logic [10:0] st_flow,
  input  logic [1:0]  st_state,
  input  logic [15:0] st_backlog,
  output logic        st_ready,

  output logic        grant_valid,
  output logic [5:0]  grant_port,
  output logic        credit_valid,
  output logic [5:0]  credit_port,
  output logic [10:0] credit_flow,
  output logic        credit_last,
  input  logic [47:0] port_full,
  output logic        refusal_pulse,

  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic [1:0]  tbl_word,
  input  logic [10:0] tbl_flow,
  // Bits [31:30] of a configuration write are the read-only state
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tbl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tbl_taken,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata
);

  localparam logic [1:0] OP_SCHEDULE = 2'd0;
  localparam logic [1:0] OP_STATUS   = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_WRITE    = 2'd3;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Initialisation sweep
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      run      <= 1'b0;
      init_row <= '0;
    end else if (!run) begin
      run      <= &init_row;
      init_row <= init_row + 8'd1;
    end
  end

  // Fold the flow number into its bank, so that flows sharing flow[2:0] still spread over
  // the banks. The row stays flow[10:3], which keeps the map one to one.
  function automatic logic [2:0] flow_bank(input logic [10:0] flow);
    flow_bank = flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ {1'b0, flow[10:9]};
  endfunction

  // P0 dispatch
  logic        p1_valid;
  logic [1:0]  p1_kind;
  logic [10:0] p1_flow;
  logic [2:0]  p1_bank;
  logic [17:0] p1_status;
  logic        p2_valid;
  logic [1:0]  p2_kind;
  logic [10:0] p2_flow;
  logic [2:0]  p2_bank;
  logic [17:0] p2_status;
  logic        p3_valid;
  logic [1:0]  p3_kind;
  logic [10:0] p3_flow;
  logic [2:0]  p3_bank;
  logic [17:0] p3_status;
  logic        p1_writes;
  logic        p2_writes;
  logic        p3_writes;

  logic [1:0]  schedule_run;
  logic        status_turn;
  logic        tbl_go;
  logic        st_go;
  logic        deq_go;
  logic        dispatch;
  logic [1:0]  dispatch_kind;
  logic [10:0] dispatch_flow;
  logic [2:0]  dispatch_bank;
  logic [2:0]  tbl_bank;
  logic [2:0]  st_bank;
  logic [2:0]  deq_bank;
  logic [7:0]  read_banks;

  assign p1_writes = p1_valid & (p1_kind != OP_READ);
  assign p2_writes = p2_valid & (p2_kind != OP_READ);
  assign p3_writes = p3_valid & (p3_kind != OP_READ);

  // Map the candidates to banks ahead of the dispatch choice
  assign tbl_bank = flow_bank(tbl_flow);
  assign st_bank  = flow_bank(st_flow);
  assign deq_bank = flow_bank(deq_flow);

  // Hold an operation until every earlier write of its flow has reached the memory, so that
  // no state needs forwarding. P1 and P2 are matched by flow. The bank that P3 writes is held
  // whole, because its address register then takes the write.
  function automatic logic flow_free(input logic [10:0] flow, input logic [2:0] bank);
    flow_free = ~(p1_writes & (flow == p1_flow))
              & ~(p2_writes & (flow == p2_flow))
              & ~(p3_writes & (bank == p3_bank));
  endfunction

  // Let status take one slot in four while schedule operations wait
  assign status_turn = schedule_run == 2'd3;

  always_comb begin
    tbl_go = tbl_valid & flow_free(tbl_flow, tbl_bank);
    deq_go = deq_valid & ins_room & flow_free(deq_flow, deq_bank);
    st_go  = st_valid & ins_room & flow_free(st_flow, st_bank);
    st_go  = st_go & ~tbl_go & (~deq_valid | status_turn);
    deq_go = deq_go & ~tbl_go & ~st_go;
  end

  assign dispatch  = tbl_go | st_go | deq_go;
  assign tbl_taken = tbl_go;
  assign st_ready  = st_go;
  assign deq_ready = deq_go;

  always_comb begin
    if (tbl_go) begin
      dispatch_kind = tbl_write ? OP_WRITE : OP_READ;
      dispatch_flow = tbl_flow;
      dispatch_bank = tbl_bank;
    end else if (st_go) begin
      dispatch_kind = OP_STATUS;
      dispatch_flow = st_flow;
      dispatch_bank = st_bank;
    end else begin
      dispatch_kind = OP_SCHEDULE;
      dispatch_flow = deq_flow;
      dispatch_bank = deq_bank;
    end
  end

  // Decode each candidate's bank ahead of the choice
  for (genvar b = 0; b < 8; b++) begin : g_read_bank
    assign read_banks[b] = (tbl_go & (tbl_bank == 3'(b)))
                         | (st_go & (st_bank == 3'(b)))
                         | (deq_go & (deq_bank == 3'(b)));
  end

  // Count the slots in which a schedule operation waited since the last status dispatch
  always_ff @(posedge clk) begin
    if (rst || st_go) begin
      schedule_run <= '0;
    end else if (deq_valid && !status_turn) begin
      schedule_run <= schedule_run + 2'd1;
    end
  end

  // P1 to P3 stage registers
  logic p1_clk;
  logic p2_clk;
  logic p3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= dispatch;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  ecs_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (dispatch | rst),
    .test_enable (test_enable),
    .gclk        (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    if (rst) begin
      p1_kind   <= '0;
      p1_flow   <= '0;
      p1_bank   <= '0;
      p1_status <= '0;
    end else begin
      p1_kind   <= dispatch_kind;
      p1_flow   <= dispatch_flow;
      p1_bank   <= dispatch_bank;
      p1_status <= {st_state, st_backlog};
    end
  end

  ecs_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid | rst),
    .test_enable (test_enable),
    .gclk        (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    if (rst) begin
      p2_kind   <= '0;
      p2_flow   <= '0;
      p2_bank   <= '0;
      p2_status <= '0;
    end else begin
      p2_kind   <= p1_kind;
      p2_flow   <= p1_flow;
      p2_bank   <= p1_bank;
      p2_status <= p1_status;
    end
  end

  ecs_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_valid | rst),
    .test_enable (test_enable),
    .gclk        (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    if (rst) begin
      p3_kind   <= '0;
      p3_flow   <= '0;
      p3_bank   <= '0;
      p3_status <= '0;
    end else begin
      p3_kind   <= p2_kind;
      p3_flow   <= p2_flow;
      p3_bank   <= p2_bank;
      p3_status <= p2_status;
    end
  end

  // Flow banks
  logic [95:0]      write_data;
  logic [7:0][95:0] bank_data;
  logic             write_config;
  logic             write_state;
  logic [7:0]       write_row;

  assign write_config = ~run | (p3_valid & (p3_kind == OP_STATUS || p3_kind == OP_WRITE));
  assign write_state  = ~run | (p3_valid & (p3_kind == OP_STATUS || p3_kind == OP_SCHEDULE));
  assign write_row    = run ? p3_flow[10:3] : init_row;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    ecs_flow_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .read_en      (read_banks[b]),
      .read_row     (dispatch_flow[10:3]),
      .write_config (write_config & (~run | (p3_bank == 3'(b)))),
      .write_state  (write_state & (~run | (p3_bank == 3'(b)))),
      .write_row    (write_row),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // P3 flow words
  logic [95:0] flow_data;

  always_comb begin
    flow_data = '0;
    for (int b = 0; b < 8; b++) begin
      flow_data = flow_data | bank_data[b];
    end
  end

  logic [12:0] weight_step;
  logic [10:0] shaper_interval;
  logic [5:0]  port;
  logic [1:0]  flow_state;
  logic [23:0] finish;
  logic [19:0] eligible;
  logic [15:0] balance;
  logic        in_wheel;
  logic [2:0]  backoff;

  assign weight_step     = flow_data[12:0];
  assign shaper_interval = flow_data[23:13];
  assign port            = flow_data[29:24];
  assign flow_state      = flow_data[31:30];
  assign finish          = flow_data[55:32];
  assign eligible        = flow_data[75:56];
  assign balance         = flow_data[91:76];
  assign in_wheel        = flow_data[92];
  assign backoff         = flow_data[95:93];

  // Compare the tags with the pointers
  logic [19:0] finish_ahead;
  logic [10:0] eligible_ahead;
  logic        keep_finish;
  logic        keep_eligible;
  logic        waiting;
  logic [23:0] finish_base;
  logic [19:0] eligible_base;

  assign finish_ahead   = finish[23:4] - sp;
  assign eligible_ahead = eligible[10:0] - now[10:0];
  assign keep_finish    = finish_ahead <= 20'(SLOTS);

  // Test now < E <= now + shaper_interval modulo 2^20 without a full-width subtract, because
  // the grant goes to the emitter in this cycle. The low eleven bits give E - now - 1 against
  // the interval, and the high bits must equal those of now, plus one when the low part wraps.
  logic               low_wraps;
  logic signed [12:0] low_margin;
  logic               low_inside;
  logic [8:0]         now_high_next;
  logic               high_match;

  assign low_wraps     = eligible[10:0] <= now[10:0];
  assign low_margin    = 13'(eligible[10:0]) - 13'(now[10:0]) - 13'(shaper_interval) - 13'd1;
  assign low_inside    = low_wraps ? (low_margin < -13'sd2048) : (low_margin < 13'sd0);
  assign now_high_next = now[19:11] + 9'd1;
  assign high_match    = low_wraps ? (eligible[19:11] == now_high_next) : (eligible[19:11] == now[19:11]);
  assign waiting       = low_inside & high_match;
  assign keep_eligible = waiting | (eligible == now);

  // Test sp < F <= sp + SLOTS the same way, with SLOTS a power of two. F - sp - 1 must be
  // below SLOTS, so the bits of F above the slot index equal those of sp, plus one when the
  // low part borrows.
  logic                  finish_wraps;
  logic [19-SLOT_BITS:0] sp_high_next;
  logic                  finish_waiting;

  assign finish_wraps   = finish[SLOT_BITS+3:4] <= sp[SLOT_BITS-1:0];
  assign sp_high_next   = sp[19:SLOT_BITS] + 1'b1;
  assign finish_waiting = finish_wraps ? (finish[23:SLOT_BITS+4] == sp_high_next)
                                       : (finish[23:SLOT_BITS+4] == sp[19:SLOT_BITS]);

  // Replace a tag that is behind the pointer or stale after a wrap
  assign finish_base   = keep_finish ? finish : {sp, 4'd0};
  assign eligible_base = keep_eligible ? eligible : now;

  // Decide the service
  logic [63:0] full_ports;
  logic        port_busy;
  logic        closed;
  logic        balance_empty;
  logic        held;
  logic        refuse;
  logic        grant;
  logic        last_credit;
  logic        activate;

  // Ports 48 to 63 do not exist: a flow there is refused like one whose port queue is full, so it
  // stays in the wheel on the backoff and is granted from its next service after a move
  assign full_ports    = {16'hFFFF, port_full};
  assign port_busy     = full_ports[port];
  assign balance_empty = balance == 16'd0;
  assign closed        = (flow_state != STATE_ACTIVE) | balance_empty;
  assign held          = waiting | finish_waiting;
  assign refuse        = ~closed & ~held & port_busy;
  assign grant         = ~closed & ~held & ~port_busy;
  assign last_credit   = balance == 16'd1;
  assign activate      = (p3_status[17:16] == STATE_ACTIVE) & (~balance_empty | (p3_status[15:0] != 16'd0)) & ~in_wheel;

  // Add the request to the balance, saturating
  logic [16:0] balance_sum;
  logic [15:0] balance_added;

  assign balance_sum   = {1'b0, balance} + {1'b0, p3_status[15:0]};
  assign balance_added = balance_sum[16] ? 16'hFFFF : balance_sum[15:0];

  // Advance the tags on a credit
  logic [13:0] step;
  logic [23:0] finish_stepped;
  logic [23:0] reset_stepped;
  logic [23:0] finish_granted;
  logic [19:0] eligible_granted;

  assign step             = {weight_step, 1'b0};
  assign finish_stepped   = finish + 24'(step);
  assign reset_stepped    = {sp, 4'd0} + 24'(step);
  assign finish_granted   = keep_finish ? finish_stepped : reset_stepped;
  assign eligible_granted = now + 20'(shaper_interval);

  // Add the candidate insertion times in parallel and choose late, so that no adder follows a compare
  logic [19:0]        sp_ahead;
  logic [19:0]        time_eligible;
  logic [19:0]        time_shaped;
  logic [19:0]        time_backoff;
  logic [19:0]        backoff_times [8];
  logic [10:0]        step_whole;
  logic signed [12:0] granted_margin;
  logic               granted_later;
  logic               step_later;
  logic               finish_later;
  logic [19:0]        insert_time;

  // Add every backoff to sp ahead of the code. Codes 0 to 6 wait 4 << code slots. Code 7 waits
  // SLOTS - 256 slots plus the low byte of the flow number, which spreads the retries of many
  // refused flows over the last 256 slots of the window instead of its last slot.
  for (genvar code = 0; code < 8; code++) begin : g_backoff
    if (code < 7) begin : g_double
      assign backoff_times[code] = sp + (20'd4 << code);
    end else begin : g_longest
      assign backoff_times[code] = sp + 20'(SLOTS - 256) + 20'(p3_flow[7:0]);
    end
  end

  assign sp_ahead        = sp - now;
  assign time_eligible  = eligible + sp_ahead;
  assign time_shaped    = sp + 20'(shaper_interval);
  assign time_backoff   = backoff_times[backoff];
  assign step_whole     = 11'((15'(finish[3:0]) + 15'(step)) >> 4);
  assign granted_margin = 13'(finish_ahead[10:0]) + 13'(step_whole) - 13'(shaper_interval) - 13'd1;
  assign granted_later  = granted_margin >= 13'sd0;
  assign step_later     = 11'(weight_step[12:3]) > shaper_interval;
  assign finish_later   = finish_ahead[10:0] > eligible_ahead;

  always_comb begin
    if (p3_kind == OP_SCHEDULE && refuse) begin
      insert_time = time_backoff;
    end else if (p3_kind == OP_SCHEDULE && grant) begin
      if (keep_finish ? granted_later : step_later) begin
        insert_time = finish_granted[23:4];
      end else begin
        insert_time = time_shaped;
      end
    end else if (keep_finish && (finish_later || !keep_eligible)) begin
      insert_time = finish[23:4];
    end else if (keep_eligible) begin
      insert_time = time_eligible;
    end else begin
      insert_time = sp;
    end
  end

  // Form the words to write back
  logic [31:0] config_next;
  logic [63:0] state_next;
  logic        insert;

  always_comb begin
    config_next = flow_data[31:0];
    state_next  = flow_data[95:32];
    insert      = 1'b0;
    case (p3_kind)
      OP_SCHEDULE: begin
        state_next[23:0]  = finish_base;
        state_next[43:24] = eligible_base;
        if (closed) begin
          state_next[60] = 1'b0;
        end else if (held) begin
          insert = 1'b1;
        end else if (refuse) begin
          state_next[63:61] = (backoff == 3'd7) ? backoff : backoff + 3'd1;
          insert = 1'b1;
        end else begin
          state_next[23:0]  = finish_granted;
          state_next[43:24] = eligible_granted;
          state_next[59:44] = balance - 16'd1;
          state_next[60]    = ~last_credit;
          state_next[63:61] = 3'd0;
          insert = ~last_credit;
        end
      end
      OP_STATUS: begin
        config_next[31:30] = p3_status[17:16];
        state_next[59:44]  = (p3_status[17:16] == STATE_IDLE) ? 16'd0 : balance_added;
        if (activate) begin
          state_next[23:0]  = finish_base;
          state_next[43:24] = eligible_base;
          state_next[60]    = 1'b1;
          insert = 1'b1;
        end
      end
      // Take the table word and data from the ports, because ecs_regs holds its one
      // request until tbl_done and only writes configuration words
      OP_READ: begin
        if (tbl_word[1]) begin
          config_next = flow_data[95:64];
        end else if (tbl_word[0]) begin
          config_next = flow_data[63:32];
        end
      end
      default: begin
        config_next[29:0] = tbl_wdata[29:0];
      end
    endcase
  end

  // Reserve the credit in the port queue
  assign grant_valid = p3_valid & (p3_kind == OP_SCHEDULE) & grant;
  assign grant_port  = port;

  // P4 write-back, credit and insert
  logic        p4_clk;
  logic [10:0] p4_flow;

  ecs_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_valid | rst),
    .test_enable (test_enable),
    .gclk        (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    if (rst) begin
      write_data <= '0;
      p4_flow    <= '0;
      ins_time   <= '0;
    end else begin
      write_data <= {state_next, config_next};
      p4_flow    <= p3_flow;
      ins_time   <= insert_time;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid     <= 1'b0;
      credit_valid  <= 1'b0;
      refusal_pulse <= 1'b0;
      tbl_done      <= 1'b0;
    end else begin
      ins_valid     <= p3_valid & insert;
      credit_valid  <= grant_valid;
      refusal_pulse <= p3_valid & (p3_kind == OP_SCHEDULE) & refuse;
      tbl_done      <= p3_valid & p3_kind[1];
    end
  end

  assign ins_flow    = p4_flow;
  assign credit_flow = p4_flow;
  assign credit_port = write_data[29:24];
  assign credit_last = ~write_data[92];
  assign tbl_rdata   = write_data[31:0];

endmodule
