// Timing wheel

module ecs_wheel #(
  parameter int SLOTS = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        test_enable,
  input  logic [2:0]  tick,
  output logic [19:0] now,
  output logic [19:0] sp,
  output logic        deq_valid,
  output logic [10:0] deq_flow,
  input  logic        deq_ready,
  input  logic        ins_valid,
  input  logic [10:0] ins_flow,
  input  logic [19:0] ins_time,
  output logic        ins_room,
  output logic        spill_pulse
);

  localparam int GROUPS       = SLOTS / 32;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int SLOT_BITS    = GROUP_BITS + 5;
  localparam int BANKS        = SLOTS / 256;
  localparam int BANK_BITS    = $clog2(BANKS);
  localparam int INPUT_DEPTH  = 6;
  localparam int OUTPUT_WORDS = 3;

  function automatic logic [SLOT_BITS-1:0] slot_add(input logic [SLOT_BITS-1:0] slot,
                                                    input logic [SLOT_BITS-1:0] offset);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, slot} + {1'b0, offset};
    if (sum >= (SLOT_BITS+1)'(SLOTS)) begin
      sum = sum - (SLOT_BITS+1)'(SLOTS);
    end
    return sum[SLOT_BITS-1:0];
  endfunction

  function automatic logic [BANK_BITS-1:0] slot_bank(input logic [SLOT_BITS-1:0] slot);
    return BANK_BITS'(slot % SLOT_BITS'(BANKS));
  endfunction

  function automatic logic [7:0] slot_row(input logic [SLOT_BITS-1:0] slot);
    return 8'(slot / SLOT_BITS'(BANKS));
  endfunction

  // Slot map
  logic [SLOT_BITS-1:0]  now_slot;
  logic [SLOT_BITS-1:0]  sp_slot;
  logic [SLOT_BITS-1:0]  lag;
  logic                  enter_valid;
  logic [10:0]           enter_flow;
  logic [SLOT_BITS-1:0]  enter_slot;
  logic                  enter_hold;
  logic                  enter_far;
  logic [1:0]            search_count;
  logic                  move_within;
  logic                  move_group;
  logic                  move_now;
  logic [4:0]            move_bit;
  logic [GROUP_BITS-1:0] move_groups;
  logic                  dequeue_room;
  logic                  dequeue_valid;
  logic [SLOT_BITS-1:0]  dequeue_slot;
  logic                  reserve_valid;
  logic [10:0]           reserve_flow;
  logic [SLOT_BITS-1:0]  reserve_slot;
  logic                  reserve_spill;

  ecs_slot_map #(
    .SLOTS (SLOTS)
  ) u_map (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .now_slot       (now_slot),
    .sp_slot        (sp_slot),
    .lag            (lag),
    .enter_valid    (enter_valid),
    .enter_flow     (enter_flow),
    .enter_slot     (enter_slot),
    .enter_hold     (enter_hold),
    .enter_far      (enter_far),
    .search_count   (search_count),
    .move_within    (move_within),
    .move_group     (move_group),
    .move_now       (move_now),
    .move_bit       (move_bit),
    .move_groups    (move_groups),
    .dequeue_room   (dequeue_room),
    .dequeue_valid  (dequeue_valid),
    .dequeue_slot   (dequeue_slot),
    .reserve_valid  (reserve_valid),
    .reserve_flow   (reserve_flow),
    .reserve_slot   (reserve_slot),
    .reserve_spill  (reserve_spill)
  );

  // Advance now every tick cycles
  logic [2:0]           tick_count;
  logic                 tick_due;
  logic                 advance;
  logic [19:0]          now_next;
  logic [SLOT_BITS-1:0] now_slot_next;

  assign tick_due = tick_count >= tick - 3'd1;
  assign advance  = run & tick_due & (lag != SLOT_BITS'(SLOTS / 2));

  always_ff @(posedge clk) begin
    if (rst | ~run | tick_due) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 3'd1;
    end
  end

  // Increment ahead of the stop test, which arrives late
  assign now_next      = now + 20'd1;
  assign now_slot_next = slot_add(now_slot, SLOT_BITS'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      now      <= '0;
      now_slot <= '0;
    end else if (advance) begin
      now      <= now_next;
      now_slot <= now_slot_next;
    end
  end

  // Move sp with the slot map
  always_ff @(posedge clk) begin
    if (rst) begin
      sp <= '0;
    end else if (move_group) begin
      sp <= {sp[19:5] + 15'(move_groups), 5'd0};
    end else if (move_now) begin
      sp <= now;
    end else if (move_within) begin
      sp <= {sp[19:5], move_bit};
    end
  end

  // Clear the wheel memory after reset, since every entry carries a valid bit (bit 15).
  // Inserts merge into the first free entry and dequeues write the row back empty.
  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping  <= sweep_row != 8'hff;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // Queue inserts while a bank queue could overflow. An insert enters the search only if every
  // bank queue can take it and the three ahead of it, crediting one started insert within four
  // cycles to a busy bank that no dequeue holds. ins_room promises room here for five more.
  logic [19:0]            input_time [INPUT_DEPTH];
  logic [10:0]            input_flow [INPUT_DEPTH];
  logic [2:0]             input_head;
  logic [2:0]             input_count;
  logic [2:0]             input_tail;
  logic [2:0]             input_next;
  logic                   input_waiting;
  logic                   input_push;
  logic                   input_pop;
  logic                   entry_open;
  logic [19:0]            enter_time;
  logic [BANKS-1:0]       bank_open;

  function automatic logic [2:0] input_wrap(input logic [3:0] index);
    return (index >= 4'(INPUT_DEPTH)) ? 3'(index - 4'(INPUT_DEPTH)) : index[2:0];
  endfunction

  assign entry_open    = &bank_open;
  assign input_waiting = input_count != '0;
  assign input_pop     = input_waiting & entry_open;
  assign input_push    = ins_valid & (input_waiting | ~entry_open);
  assign input_tail    = input_wrap({1'b0, input_head} + {1'b0, input_count});
  assign input_next    = input_count + {2'b00, input_push} - {2'b00, input_pop};

  assign enter_valid = (input_waiting | ins_valid) & entry_open;
  assign enter_time  = input_waiting ? input_time[input_head] : ins_time;
  assign enter_flow  = input_waiting ? input_flow[input_head] : ins_flow;

  always_ff @(posedge clk) begin
    if (input_push) begin
      input_time[input_tail] <= ins_time;
      input_flow[input_tail] <= ins_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_head  <= '0;
      input_count <= '0;
      ins_room    <= 1'b0;
    end else begin
      input_head  <= input_pop ? input_wrap({1'b0, input_head} + 4'd1) : input_head;
      input_count <= input_next;
      ins_room    <= (input_next <= 3'(INPUT_DEPTH - 5)) & ~(sweeping & (sweep_row != 8'hff));
    end
  end

  // Clamp the requested time to the wheel
  logic [19:0] ahead;
  logic        enter_behind;

  assign ahead        = enter_time - sp;
  assign enter_behind = (ahead == '0) | ahead[19];
  assign enter_far    = ~enter_behind & (ahead >= 20'(SLOTS));
  assign enter_hold   = enter_far | ((now - enter_time) < 20'h80000);
  assign enter_slot   = enter_behind ? slot_add(sp_slot, SLOT_BITS'(1))
                      : enter_far    ? slot_add(sp_slot, SLOT_BITS'(SLOTS - 1))
                      :                slot_add(sp_slot, ahead[SLOT_BITS-1:0]);

  // Enter a dequeue in its bank's order when decided, so an insert that later wraps into the same
  // slot lands behind the read. The oldest dequeue whose bank is free reads first.
  localparam int DEQUEUES = 3;

  logic                 entry_valid [DEQUEUES];
  logic [SLOT_BITS-1:0] entry_slot  [DEQUEUES];
  logic [2:0]           entry_wait  [DEQUEUES];
  logic [DEQUEUES-1:0]  entry_ready;
  logic [DEQUEUES-1:0]  entry_launch;
  logic                 launch;
  logic [SLOT_BITS-1:0] launch_slot;
  logic [BANK_BITS-1:0] launch_bank;
  logic [BANKS-1:0]     bank_writing;
  logic [BANKS-1:0]     bank_start;
  logic [BANKS-1:0]     bank_blocked;
  logic [BANKS-1:0]     bank_dequeue;
  logic [2:0]           bank_after [BANKS];
  logic [63:0]          bank_data [BANKS];

  always_comb begin
    launch_slot  = '0;
    bank_blocked = '0;
    bank_dequeue = '0;
    for (int e = 0; e < DEQUEUES; e++) begin
      entry_ready[e] = entry_valid[e] & (entry_wait[e] == '0) & ~bank_writing[slot_bank(entry_slot[e])];
      if (entry_valid[e]) begin
        bank_dequeue[slot_bank(entry_slot[e])] = 1'b1;
        if (entry_wait[e] == '0) begin
          bank_blocked[slot_bank(entry_slot[e])] = 1'b1;
        end
      end
    end
    entry_launch = entry_ready & ~(entry_ready - DEQUEUES'(1));
    for (int e = 0; e < DEQUEUES; e++) begin
      launch_slot = launch_slot | ({SLOT_BITS{entry_launch[e]}} & entry_slot[e]);
    end
  end

  assign launch      = |entry_ready;
  assign launch_bank = slot_bank(launch_slot);

  // Drop the launched dequeue and append the new one
  logic                 kept_valid [DEQUEUES];
  logic [SLOT_BITS-1:0] kept_slot  [DEQUEUES];
  logic [2:0]           kept_wait  [DEQUEUES];
  logic [1:0]           kept_count;

  always_comb begin
    kept_count = '0;
    for (int e = 0; e < DEQUEUES; e++) begin
      kept_valid[e] = 1'b0;
      kept_slot[e]  = entry_slot[e];
      kept_wait[e]  = entry_wait[e];
    end
    for (int e = 0; e < DEQUEUES; e++) begin
      if (entry_valid[e] & ~entry_launch[e]) begin
        kept_valid[kept_count] = 1'b1;
        kept_slot[kept_count]  = entry_slot[e];
        kept_wait[kept_count]  = entry_wait[e]
                               - {2'b00, bank_start[slot_bank(entry_slot[e])] & (entry_wait[e] != '0)};
        kept_count             = kept_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEQUEUES; e++) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= kept_valid[e] | (dequeue_valid & (kept_count == 2'(e)));
      end
      if (dequeue_valid & (kept_count == 2'(e))) begin
        entry_slot[e] <= dequeue_slot;
        entry_wait[e] <= bank_after[slot_bank(dequeue_slot)];
      end else begin
        entry_slot[e] <= kept_slot[e];
        entry_wait[e] <= kept_wait[e];
      end
    end
  end

  // Run the bank engines, each operation a read and a write of one row
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [7:0]  queue_row  [4];
    logic [10:0] queue_flow [4];
    logic [1:0]  queue_head;
    logic [2:0]  queue_count;
    logic        push;
    logic        start;
    logic        fetch;
    logic        writing;
    logic        emptying;
    logic [7:0]  held_row;
    logic [10:0] held_flow;
    logic [63:0] read_data;
    logic [63:0] merged;
    logic [15:0] entry;
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign push    = reserve_valid & (slot_bank(reserve_slot) == BANK_BITS'(b));
    assign fetch   = launch & (launch_bank == BANK_BITS'(b));
    assign start   = ~sweeping & ~writing & ~bank_blocked[b] & (queue_count != '0);

    // Count no reads ahead while a dequeue may hold the bank
    assign bank_open[b]    = bank_dequeue[b] ? ({1'b0, queue_count} + {2'b00, search_count} <= 4'd3)
                           : (queue_count == '0) | ({1'b0, queue_count} + {2'b00, search_count} <= 4'd4);
    assign bank_writing[b] = writing;
    assign bank_start[b]   = start;
    assign bank_after[b]   = queue_count + {2'b00, push} - {2'b00, start};
    assign bank_data[b]    = read_data;

    // Queue reserved inserts
    always_ff @(posedge clk) begin
      if (push) begin
        queue_row[queue_head + queue_count[1:0]]  <= slot_row(reserve_slot);
        queue_flow[queue_head + queue_count[1:0]] <= reserve_flow;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_head  <= '0;
        queue_count <= '0;
      end else begin
        queue_head  <= queue_head + {1'b0, start};
        queue_count <= bank_after[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        writing <= 1'b0;
      end else begin
        writing <= start | fetch;
      end
    end

    always_ff @(posedge clk) begin
      if (start | fetch) begin
        held_row  <= address;
        held_flow <= queue_flow[queue_head];
        emptying  <= fetch;
      end
    end

    // Place the flow in the first free entry
    assign entry = {1'b1, 4'd0, held_flow};

    always_comb begin
      merged = read_data;
      if (~read_data[15]) begin
        merged[15:0] = entry;
      end else if (~read_data[31]) begin
        merged[31:16] = entry;
      end else if (~read_data[47]) begin
        merged[47:32] = entry;
      end else begin
        merged[63:48] = entry;
      end
    end

    assign ce         = sweeping | writing | start | fetch;
    assign we         = sweeping | writing;
    assign address    = sweeping ? sweep_row
                      : writing  ? held_row
                      : fetch    ? slot_row(launch_slot)
                      :            queue_row[queue_head];
    assign write_data = (sweeping | emptying) ? '0 : merged;

    ecs_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data)
    );
  end

  // Return dequeue reads
  logic                 read_valid;
  logic [BANK_BITS-1:0] read_bank;
  logic [43:0]          returned_flows;
  logic [3:1]           returned_used;
  logic [1:0]           returned_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= launch_bank;
  end

  // Entries fill from entry 0, so the used ones form a prefix.
  assign returned_flows = {bank_data[read_bank][58:48], bank_data[read_bank][42:32],
                           bank_data[read_bank][26:16], bank_data[read_bank][10:0]};
  assign returned_used  = {bank_data[read_bank][63], bank_data[read_bank][47], bank_data[read_bank][31]};
  assign returned_last  = returned_used[3] ? 2'd3 : returned_used[2] ? 2'd2 : returned_used[1] ? 2'd1 : 2'd0;

  // Hand out each dequeued word an entry at a time
  logic [43:0] output_word [OUTPUT_WORDS];
  logic [1:0]  output_last [OUTPUT_WORDS];
  logic [1:0]  output_head;
  logic [1:0]  output_tail;
  logic [1:0]  output_count;
  logic [1:0]  output_entry;
  logic [1:0]  output_pending;
  logic        output_pop;
  logic        word_done;

  function automatic logic [1:0] word_next(input logic [1:0] index);
    return (index == 2'(OUTPUT_WORDS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign output_pop   = deq_valid & deq_ready;
  assign word_done    = output_pop & (output_entry == output_last[output_head]);
  assign deq_valid    = output_count != '0;
  assign deq_flow     = output_word[output_head][11*output_entry +: 11];
  assign dequeue_room = {1'b0, output_count} + {1'b0, output_pending} + {2'b00, dequeue_valid}
                     < 3'(OUTPUT_WORDS);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      output_word[output_tail] <= returned_flows;
      output_last[output_tail] <= returned_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_head    <= '0;
      output_tail    <= '0;
      output_count   <= '0;
      output_entry   <= '0;
      output_pending <= '0;
    end else begin
      if (word_done) begin
        output_head  <= word_next(output_head);
        output_entry <= '0;
      end else if (output_pop) begin
        output_entry <= output_entry + 2'd1;
      end
      if (read_valid) begin
        output_tail <= word_next(output_tail);
      end
      output_count   <= output_count + {1'b0, read_valid} - {1'b0, word_done};
      output_pending <= output_pending + {1'b0, dequeue_valid} - {1'b0, read_valid};
    end
  end

  assign spill_pulse = reserve_valid & reserve_spill;

endmodule
