// Slot map

module ecs_slot_map #(
  parameter  int SLOTS      = 1024,
  localparam int GROUPS     = SLOTS / 32,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int SLOT_BITS  = GROUP_BITS + 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // Wheel time
  input  logic [SLOT_BITS-1:0]  now_slot,
  output logic [SLOT_BITS-1:0]  sp_slot,
  output logic [SLOT_BITS-1:0]  lag,

  // Insert entering the spill search
  input  logic                  enter_valid,
  input  logic [10:0]           enter_flow,
  input  logic [SLOT_BITS-1:0]  enter_slot,
  input  logic                  enter_hold,
  input  logic                  enter_far,
  output logic [1:0]            search_count,

  // Service pointer moves
  output logic                  move_within,
  output logic                  move_group,
  output logic                  move_now,
  output logic [4:0]            move_bit,
  output logic [GROUP_BITS-1:0] move_groups,

  // Dequeue requests
  input  logic                  dequeue_room,
  output logic                  dequeue_valid,
  output logic [SLOT_BITS-1:0]  dequeue_slot,

  // Reserved inserts
  output logic                  reserve_valid,
  output logic [10:0]           reserve_flow,
  output logic [SLOT_BITS-1:0]  reserve_slot,
  output logic                  reserve_spill
);

  // Fill counts are Johnson coded: 0 = 000, 1 = 001, 2 = 011, 3 = 111, 4 = 110.
  // An increment is then a shift, so no slot carries an adder.

  typedef enum logic [1:0] {
    NEXT_STALE,
    NEXT_NONE,
    NEXT_FOUND
  } next_t;

  // Bit and group functions
  function automatic logic [31:0] lowest_bit(input logic [31:0] value);
    logic [31:0] seen;
    seen = value;

    // Spread each set bit upwards in doubling steps
    for (int span = 1; span < 32; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return value & ~(seen << 1);
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] seen;
    seen = value;

    // Spread each set bit upwards in doubling steps
    for (int span = 1; span < GROUPS; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return value & ~(seen << 1);
  endfunction

  function automatic logic [4:0] bit_index(input logic [31:0] onehot);
    logic [4:0] result;
    result = '0;
    for (int i = 0; i < 32; i++) begin
      result = result | ({5{onehot[i]}} & 5'(i));
    end
    return result;
  endfunction

  function automatic logic [GROUP_BITS-1:0] group_index(input logic [GROUPS-1:0] onehot);
    logic [GROUP_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < GROUPS; i++) begin
      result = result | ({GROUP_BITS{onehot[i]}} & GROUP_BITS'(i));
    end
    return result;
  endfunction

  function automatic logic [31:0] bit_onehot(input logic [4:0] position);
    return 32'd1 << position;
  endfunction

  function automatic logic [GROUPS-1:0] group_onehot(input logic [GROUP_BITS-1:0] position);
    return GROUPS'(1) << position;
  endfunction

  function automatic logic [31:0] bits_below(input logic [4:0] position);
    return bit_onehot(position) - 32'd1;
  endfunction

  function automatic logic [GROUPS-1:0] groups_below(input logic [GROUP_BITS-1:0] position);
    return group_onehot(position) - GROUPS'(1);
  endfunction

  function automatic logic [GROUPS-1:0] groups_above(input logic [GROUP_BITS-1:0] position);
    return ~groups_below(position) & ~group_onehot(position);
  endfunction

  // Return the groups strictly between two groups in wheel order
  function automatic logic [GROUPS-1:0] groups_between(input logic [GROUP_BITS-1:0] from,
                                                       input logic [GROUP_BITS-1:0] to);
    logic [GROUPS-1:0] result;
    if (from < to) begin
      result = groups_above(from) & groups_below(to);
    end else begin
      result = groups_above(from) | groups_below(to);
    end
    return result;
  endfunction

  // Find the first group after a position in wheel order
  function automatic logic [GROUPS-1:0] next_group(input logic [GROUPS-1:0]     value,
                                                   input logic [GROUP_BITS-1:0] position);
    logic [GROUPS-1:0] above;
    above = value & groups_above(position);
    return (|above) ? lowest_group(above) : lowest_group(value & groups_below(position));
  endfunction

  // Find the lowest two set groups in one scan
  function automatic logic [2*GROUPS-1:0] lowest_two(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] one;
    logic [GROUPS-1:0] two;
    logic [GROUPS-1:0] first;
    logic [GROUPS-1:0] second;
    one = value;
    two = '0;

    // Count the set groups up to each position, saturating at two, in doubling steps
    for (int span = 1; span < GROUPS; span = span * 2) begin
      two = two | (two << span) | (one & (one << span));
      one = one | (one << span);
    end

    first  = value & ~(one << 1);
    second = value & (one << 1) & ~(two << 1);
    return {second, first};
  endfunction

  // Find the first two groups after a position in wheel order, the second in the upper half
  function automatic logic [2*GROUPS-1:0] first_two(input logic [GROUPS-1:0]     value,
                                                    input logic [GROUP_BITS-1:0] position);
    logic [GROUPS-1:0] above;
    logic [GROUPS-1:0] above_one;
    logic [GROUPS-1:0] above_two;
    logic [GROUPS-1:0] below_one;
    logic [GROUPS-1:0] below_two;
    logic [GROUPS-1:0] first;
    logic [GROUPS-1:0] second;
    above                  = value & groups_above(position);
    {above_two, above_one} = lowest_two(above);
    {below_two, below_one} = lowest_two(value & groups_below(position));
    if (|above_two) begin
      first  = above_one;
      second = above_two;
    end else if (|above_one) begin
      first  = above_one;
      second = below_one;
    end else begin
      first  = below_one;
      second = below_two;
    end
    return {second, first};
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_distance(input logic [SLOT_BITS-1:0] to,
                                                         input logic [SLOT_BITS-1:0] from);
    logic [SLOT_BITS:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (difference[SLOT_BITS]) begin
      difference = difference + (SLOT_BITS+1)'(SLOTS);
    end
    return difference[SLOT_BITS-1:0];
  endfunction

  function automatic logic [GROUP_BITS-1:0] group_step(input logic [GROUP_BITS-1:0] to,
                                                       input logic [GROUP_BITS-1:0] from);
    logic [GROUP_BITS:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (difference[GROUP_BITS]) begin
      difference = difference + (GROUP_BITS+1)'(GROUPS);
    end
    return difference[GROUP_BITS-1:0];
  endfunction

  function automatic logic [GROUP_BITS-1:0] group_add(input logic [GROUP_BITS-1:0] base,
                                                      input logic [1:0]            offset);
    logic [GROUP_BITS:0] sum;
    sum = {1'b0, base} + (GROUP_BITS+1)'(offset);
    if (sum >= (GROUP_BITS+1)'(GROUPS)) begin
      sum = sum - (GROUP_BITS+1)'(GROUPS);
    end
    return sum[GROUP_BITS-1:0];
  endfunction

  function automatic logic [GROUP_BITS:0] group_count(input logic [GROUPS-1:0] value);
    logic [GROUP_BITS:0] result;
    result = '0;
    for (int g = 0; g < GROUPS; g++) begin
      result = result + (GROUP_BITS+1)'(value[g]);
    end
    return result;
  endfunction

  // Select the slot vector of one group
  function automatic logic [31:0] group_bits(input logic [GROUPS-1:0][31:0] vectors,
                                             input logic [GROUPS-1:0] onehot);
    logic [GROUPS-1:0][31:0] masked;
    for (int g = 0; g < GROUPS; g++) begin
      masked[g] = vectors[g] & {32{onehot[g]}};
    end

    // Merge neighbouring vectors in doubling steps
    for (int span = 1; span < GROUPS; span = span * 2) begin
      for (int g = 0; g + span < GROUPS; g = g + 2 * span) begin
        masked[g] = masked[g] | masked[g + span];
      end
    end
    return masked[0];
  endfunction

  // Hold sp and the working copy of its group
  logic [GROUP_BITS-1:0] group;
  logic [4:0]            sp_bit;
  logic [31:0]           working;
  logic [GROUP_BITS-1:0] now_group;
  logic [4:0]            now_bit;

  assign sp_slot              = {group, sp_bit};
  assign {now_group, now_bit} = now_slot;
  assign lag                  = slot_distance(now_slot, sp_slot);

  // Search stage registers
  logic                  find_valid;
  logic [10:0]           find_flow;
  logic [SLOT_BITS-1:0]  find_slot;
  logic                  find_sure;
  logic                  find_far;

  // Pick stage registers
  logic                  pick_valid;
  logic [10:0]           pick_flow;
  logic [SLOT_BITS-1:0]  pick_target;
  logic [GROUPS-1:0]     pick_first_group;
  logic                  pick_first_own;
  logic [GROUPS-1:0]     pick_second_group;
  logic                  pick_far;

  // Placed stage registers
  logic                  placed_valid;
  logic [10:0]           placed_flow;
  logic [SLOT_BITS-1:0]  placed_slot;
  logic [SLOT_BITS-1:0]  placed_target;

  // Dequeue decided last cycle
  logic                  taken_valid;
  logic [SLOT_BITS-1:0]  taken_slot;

  // Decode count updates
  logic [GROUPS-1:0]     reserve_groups;
  logic [31:0]           reserve_bits;
  logic [GROUPS-1:0]     clear_groups;
  logic [GROUPS-1:0]     open_groups;
  logic [31:0]           clear_bits;

  assign clear_groups = {GROUPS{taken_valid}} & group_onehot(taken_slot[SLOT_BITS-1:5]);
  assign clear_bits   = bit_onehot(taken_slot[4:0]);

  // Count fills, one clock gate per group
  logic [GROUPS-1:0][31:0] slot_free;
  logic [GROUPS-1:0][31:0] slot_low;
  logic [GROUPS-1:0][31:0] slot_high;
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] group_used;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic group_clock;

    ecs_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | open_groups[g] | clear_groups[g]),
      .test_enable (test_enable),
      .gclk        (group_clock)
    );

    for (genvar i = 0; i < 32; i++) begin : gen_slot
      logic [2:0] fill;
      logic       step;
      logic       keep;

      // Fold reset and clear into the hold term, so each bit is one AND-OR
      assign step = reserve_groups[g] & reserve_bits[i];
      assign keep = ~(rst | step | (clear_groups[g] & clear_bits[i]));

      always_ff @(posedge group_clock) begin
        fill <= ({3{keep}} & fill) | ({3{step}} & {fill[1:0], ~fill[2]});
      end

      assign slot_free[g][i] = ~fill[2] | fill[0];
      assign slot_low[g][i]  = fill[0];
      assign slot_high[g][i] = fill[2];
    end

    // Full is 110 and empty is 000, so the group flags need no gate per slot.
    assign group_free[g] = ~&slot_high[g] | (|slot_low[g]);
    assign group_used[g] = |slot_high[g] | (|slot_low[g]);
  end

  // Check on entry that the search cannot wrap past the window end. It cannot when the groups
  // between the target and the pointer's group keep two with room after the three reservations
  // not yet counted, either because the three groups after the target have room or because
  // few groups are full.
  logic [GROUP_BITS:0]   full_count;
  logic [GROUP_BITS-1:0] enter_group;
  logic [4:0]            enter_bit;
  logic                  enter_far_turn;
  logic [GROUP_BITS-1:0] enter_gap;
  logic [GROUP_BITS:0]   enter_range;
  logic                  enter_sure;

  // Count full groups
  always_ff @(posedge clk) begin
    full_count <= group_count(~group_free);
  end

  assign {enter_group, enter_bit} = enter_slot;
  assign enter_far_turn = (enter_group == group) & (enter_bit < sp_bit);
  assign enter_gap      = group_step(group, enter_group);
  assign enter_range    = (enter_gap == '0) ? (GROUP_BITS+1)'(GROUPS - 1) : {1'b0, enter_gap} - 1'b1;
  assign enter_sure     = ~enter_far_turn
                        & ((enter_range >= full_count + (GROUP_BITS+1)'(4))
                           | ((enter_range >= (GROUP_BITS+1)'(3))
                              & group_free[group_add(enter_group, 2'd1)]
                              & group_free[group_add(enter_group, 2'd2)]
                              & group_free[group_add(enter_group, 2'd3)]));

  // Search for the first two groups with room after the target. The wheel never holds more than
  // 2,048 entries, so at most 16 groups are full and two groups besides the target's have room.
  logic [GROUP_BITS-1:0] find_group;
  logic [4:0]            find_bit;
  logic [GROUPS-1:0]     find_group_onehot;
  logic [31:0]           target_free;
  logic                  target_room;
  logic                  pointer_room;
  logic                  pointer_in;
  logic [GROUPS-1:0]     middle;
  logic [2*GROUPS-1:0]   with_pointer;
  logic [2*GROUPS-1:0]   without_pointer;
  logic [GROUPS-1:0]     middle_one;
  logic [GROUPS-1:0]     middle_two;

  assign {find_group, find_bit} = find_slot;
  assign find_group_onehot = group_onehot(find_group);

  // Exclude the slot at sp
  assign target_free  = group_bits(slot_free, find_group_onehot)
                      & ~(bit_onehot(sp_bit) & {32{find_group == group}});
  assign target_room  = |(target_free & ~bits_below(find_bit));
  assign pointer_room = |(group_bits(slot_free, group_onehot(group)) & ~bit_onehot(sp_bit));
  assign pointer_in   = pointer_room & (group != find_group);

  // Search with and without the pointer's group, whose room is known late
  assign middle          = group_free & ~find_group_onehot & ~group_onehot(group);
  assign with_pointer    = first_two(middle | group_onehot(group), find_group);
  assign without_pointer = first_two(middle, find_group);
  assign {middle_two, middle_one} = pointer_in ? with_pointer : without_pointer;

  // Pick the slot from current counts, which hold the reservation one cycle ahead
  logic [31:0]          first_free;
  logic [31:0]          second_free;
  logic                 use_first;
  logic [31:0]          first_pick;
  logic [31:0]          second_pick;
  logic [31:0]          pick_bit;
  logic [GROUPS-1:0]    pick_group;
  logic [SLOT_BITS-1:0] pick_slot;

  assign first_free  = group_bits(slot_free, pick_first_group)
                     & ~(bits_below(pick_target[4:0]) & {32{pick_first_own}})
                     & ~(bit_onehot(sp_bit) & {32{pick_first_group[group]}});
  assign second_free = group_bits(slot_free, pick_second_group)
                     & ~(bit_onehot(sp_bit) & {32{pick_second_group[group]}});
  assign use_first   = |first_free;
  assign first_pick  = lowest_bit(first_free);
  assign second_pick = lowest_bit(second_free);
  assign pick_bit    = use_first ? first_pick : second_pick;
  assign pick_group  = use_first ? pick_first_group : pick_second_group;
  assign pick_slot   = {group_index(pick_group), bit_index(pick_bit)};

  assign reserve_groups = pick_group & {GROUPS{pick_valid & ~rst}};

  // Open the clocks of both candidate groups straight from their registers, because the choice
  // between them settles too late for the clock-gate enable
  assign open_groups = (pick_first_group | pick_second_group) & {GROUPS{pick_valid}};
  assign reserve_bits   = pick_bit;

  // A pick lands behind the target when its group lies past the window end. sp has moved since
  // the search only when that could not happen, so the current pointer decides. The second group
  // is used only when the insert one cycle ahead has taken the last room of the first.
  logic              pick_far_turn;
  logic [GROUPS-1:0] pick_in_turn;
  logic              pick_crowded;
  logic              pick_hold;

  assign pick_far_turn = (pick_target[SLOT_BITS-1:5] == group) & (pick_target[4:0] < sp_bit);
  assign pick_in_turn  = pick_far_turn ? '0 : groups_between(pick_target[SLOT_BITS-1:5], group);
  assign pick_crowded  = placed_valid & pick_first_group[placed_slot[SLOT_BITS-1:5]];
  assign pick_hold     = pick_far
                       | (pick_first_own ? pick_far_turn : ~|(pick_first_group & pick_in_turn))
                       | (pick_crowded & ~|(pick_second_group & pick_in_turn));

  // Advance the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      find_valid   <= 1'b0;
      pick_valid   <= 1'b0;
      placed_valid <= 1'b0;
    end else begin
      find_valid   <= enter_valid;
      pick_valid   <= find_valid;
      placed_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    find_flow         <= enter_flow;
    find_slot         <= enter_slot;
    find_sure         <= enter_sure;
    find_far          <= enter_far;
    pick_flow         <= find_flow;
    pick_target       <= find_slot;
    pick_first_group  <= target_room ? find_group_onehot : middle_one;
    pick_first_own    <= target_room;
    pick_second_group <= target_room ? middle_one : middle_two;
    pick_far          <= find_far;
    placed_flow       <= pick_flow;
    placed_slot       <= pick_slot;
    placed_target     <= pick_target;
  end

  assign search_count  = {1'b0, find_valid} + {1'b0, pick_valid} + {1'b0, placed_valid};
  assign reserve_valid = placed_valid;
  assign reserve_flow  = placed_flow;
  assign reserve_slot  = placed_slot;
  assign reserve_spill = placed_slot != placed_target;

  // Find the next used group a cycle ahead
  next_t                 next_state;
  logic [GROUPS-1:0]     next_onehot;
  logic [GROUP_BITS-1:0] next_index;
  logic [GROUPS-1:0]     used_other;
  logic [GROUPS-1:0]     used_pick;

  assign used_other = group_used & ~group_onehot(group);
  assign used_pick  = next_group(used_other, group);

  // Keep sp below every insert in the search, pick and placed stages
  logic                 hold_enter;
  logic                 hold_find;
  logic                 hold_pick;
  logic                 hold;
  logic                 fence_find;
  logic                 fence_pick;
  logic [31:0]          find_bits;
  logic [31:0]          pick_bits;
  logic [31:0]          placed_bits;
  logic [31:0]          now_bits;
  logic [31:0]          allowed;
  logic [SLOT_BITS-1:0] find_distance;
  logic [SLOT_BITS-1:0] pick_distance;
  logic [SLOT_BITS-1:0] placed_distance;
  logic [SLOT_BITS-1:0] next_distance;
  logic                 leave_blocked;

  function automatic logic [31:0] fence_bits(input logic [SLOT_BITS-1:0] fence_slot,
                                             input logic [GROUP_BITS-1:0] current_group,
                                             input logic [4:0]            current_bit);
    logic [31:0] result;
    if ((fence_slot[SLOT_BITS-1:5] == current_group) && (fence_slot[4:0] > current_bit)) begin
      result = bits_below(fence_slot[4:0]);
    end else begin
      result = '1;
    end
    return result;
  endfunction

  // An insert arriving this cycle holds sp when it is already due or beyond the wheel. The hold
  // arrives late, so it gates the decision at its last gate.
  assign hold_enter = enter_valid & enter_hold;
  assign hold_find  = find_valid & ~find_sure;
  assign hold_pick  = pick_valid & pick_hold;
  assign hold       = hold_find | hold_pick;
  assign fence_find = find_valid & find_sure;
  assign fence_pick = pick_valid & ~pick_hold;

  assign find_bits   = fence_find ? fence_bits(find_slot, group, sp_bit) : '1;
  assign pick_bits   = fence_pick ? fence_bits(pick_target, group, sp_bit) : '1;
  assign placed_bits = placed_valid ? fence_bits(placed_slot, group, sp_bit) : '1;
  assign now_bits    = (now_group == group) ? bits_below(now_bit) | bit_onehot(now_bit) : '1;
  assign allowed     = hold ? bit_onehot(sp_bit) : find_bits & pick_bits & placed_bits & now_bits;

  assign find_distance   = slot_distance(find_slot, sp_slot);
  assign pick_distance   = slot_distance(pick_target, sp_slot);
  assign placed_distance = slot_distance(placed_slot, sp_slot);
  assign next_distance   = {group_step(next_index, group), 5'd0} - {{GROUP_BITS{1'b0}}, sp_bit};
  assign leave_blocked   = hold | hold_enter;

  // Take the first used slot of the working copy
  logic [31:0] first;
  logic [4:0]  first_index;
  logic        take_within;
  logic        take_group;
  logic        take_now;
  logic        fire;
  logic [31:0] reserve_seen;
  logic [31:0] group_load;
  logic [31:0] now_load;

  assign first       = lowest_bit(working);
  assign first_index = bit_index(first);
  assign take_within = (|(first & allowed)) & (~hold_enter | first[sp_bit]);
  assign fire        = take_within & dequeue_room;

  assign take_group = (working == '0)
                    & (next_state == NEXT_FOUND)
                    & (next_distance <= lag)
                    & ~leave_blocked
                    & (~fence_find | (next_distance < find_distance))
                    & (~fence_pick | (next_distance < pick_distance))
                    & (~placed_valid | (next_distance < placed_distance));

  assign take_now = ~take_within
                  & (lag != '0)
                  & ~leave_blocked
                  & ((next_state == NEXT_NONE) | ((next_state == NEXT_FOUND) & (next_distance > lag)))
                  & (~fence_find | (lag < find_distance))
                  & (~fence_pick | (lag < pick_distance))
                  & (~placed_valid | (lag < placed_distance));

  // Add the slot reserved last cycle to the working copy
  assign reserve_seen = bit_onehot(placed_slot[4:0])
                      & {32{placed_valid & (placed_slot[SLOT_BITS-1:5] == group) & (placed_slot[4:0] > sp_bit)}};
  assign group_load   = group_bits(slot_low, next_onehot) | group_bits(slot_high, next_onehot);
  assign now_load     = (now_group == group) ? working | reserve_seen
                      : bit_onehot(placed_slot[4:0])
                        & {32{placed_valid & (placed_slot[SLOT_BITS-1:5] == now_group)
                              & (placed_slot[4:0] > now_bit)}};

  always_ff @(posedge clk) begin
    if (rst) begin
      group   <= '0;
      sp_bit  <= '0;
      working <= '0;
    end else if (take_group) begin
      group   <= next_index;
      sp_bit  <= '0;
      working <= group_load;
    end else if (take_now) begin
      group   <= now_group;
      sp_bit  <= now_bit;
      working <= now_load;
    end else begin
      if (take_within) begin
        sp_bit <= first_index;
      end
      working <= (working & ~(first & {32{fire}})) | reserve_seen;
    end
  end

  // Mark the next group stale when sp changes group
  always_ff @(posedge clk) begin
    if (rst) begin
      next_state <= NEXT_STALE;
    end else if (take_group | (take_now & (now_group != group))) begin
      next_state <= NEXT_STALE;
    end else if (|used_other) begin
      next_state <= NEXT_FOUND;
    end else begin
      next_state <= NEXT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    next_onehot <= used_pick;
    next_index  <= group_index(used_pick);
  end

  // Register the dequeue, which clears its count a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    taken_slot <= {group, first_index};
  end

  assign move_within   = take_within;
  assign move_group    = take_group;
  assign move_now      = take_now;
  assign move_bit      = first_index;
  assign move_groups   = group_step(next_index, group);
  assign dequeue_valid = taken_valid;
  assign dequeue_slot  = taken_slot;

endmodule
