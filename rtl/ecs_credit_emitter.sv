// Credit emitter

module ecs_credit_emitter (
  input  logic              clk,
  input  logic              rst,

  input  logic [47:0]       fc_xoff,
  output logic [47:0]       xoff,

  input  logic              grant_valid,
  input  logic [5:0]        grant_port,
  input  logic              credit_valid,
  input  logic [5:0]        credit_port,
  input  logic [10:0]       credit_flow,
  input  logic              credit_last,
  output logic [47:0]       port_full,

  input  logic [47:0][11:0] port_interval,

  output logic              cr_valid,
  output logic [31:0]       cr_data,
  input  logic              cr_ready,

  output logic              credit_sent_pulse
);

  localparam int PORTS = 48;
  localparam int DEPTH = 4;

  // Flow-control pin register
  always_ff @(posedge clk) begin
    xoff <= fc_xoff;
  end

  logic [PORTS-1:0] ready;
  logic [PORTS-1:0] pick;
  logic             pick_valid;
  logic [11:0]      head [PORTS];

  // Port pacers and credit queues
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [11:0] timer;
    logic        tick;
    logic [2:0]  tokens;
    logic [2:0]  tokens_next;
    logic [2:0]  occupancy;
    logic [2:0]  occupancy_kept;
    logic [2:0]  occupancy_next;
    logic        full_next;
    logic [2:0]  write_pointer;
    logic [2:0]  write_pointer_next;
    logic [2:0]  read_pointer;
    logic [2:0]  read_pointer_next;
    logic        grant_hit;
    logic        credit_hit;
    logic [11:0] entry [DEPTH];

    // Count down to the next token, then reload the interval
    // A count of 1 or 0 gives the token, so intervals 0 and 1 both give one every cycle.
    // A new interval takes effect when the running count ends. Reset loads the interval,
    // which the register file resets to 1 at the same time.
    assign tick = timer[11:1] == 11'd0;

    always_ff @(posedge clk) begin
      if (rst | tick) begin
        timer <= port_interval[p];
      end else begin
        timer <= timer - 12'd1;
      end
    end

    // Hold at most four tokens, dropping a tick that finds four
    assign tokens_next = tokens + {2'b00, tick & ~tokens[2]} - {2'b00, pick[p]};

    // Count queued credits and grants still in flight
    // The grant arrives late from P3, so it only selects between precomputed results.
    assign grant_hit      = grant_valid & (grant_port == 6'(p));
    assign credit_hit     = credit_valid & (credit_port == 6'(p));
    assign occupancy_kept = occupancy - {2'b00, pick[p]};
    assign occupancy_next = grant_hit ? occupancy_kept + 3'd1 : occupancy_kept;
    assign full_next      = grant_hit ? occupancy_kept == 3'd3 : occupancy_kept == 3'd4;

    assign write_pointer_next = write_pointer + {2'b00, credit_hit};
    assign read_pointer_next  = read_pointer + {2'b00, pick[p]};

    always_ff @(posedge clk) begin
      if (rst) begin
        tokens        <= '0;
        occupancy     <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
        ready[p]      <= 1'b0;
        port_full[p]  <= 1'b0;
      end else begin
        tokens        <= tokens_next;
        occupancy     <= occupancy_next;
        write_pointer <= write_pointer_next;
        read_pointer  <= read_pointer_next;
        ready[p]      <= (write_pointer_next != read_pointer_next) & (tokens_next != 3'd0) & ~xoff[p];
        port_full[p]  <= full_next;
      end
    end

    // Store the credit of a grant
    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
      always_ff @(posedge clk) begin
        if (credit_hit & (write_pointer[1:0] == 2'(j))) begin
          entry[j] <= {credit_last, credit_flow};
        end
      end
    end

    assign head[p] = entry[read_pointer[1:0]];
  end

  // Round robin over ready ports
  // The search starts above the last winner (mask) and wraps to port 0 when nothing above is
  // ready. Both prefix ORs are log-depth, and the masked one also gives the next mask.
  logic [1:0]       out_valid;
  logic [PORTS-1:0] request;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] mask;
  logic [PORTS-1:0] masked_upto;
  logic [PORTS-1:0] request_upto;
  logic [PORTS-1:0] masked_below;
  logic [PORTS-1:0] request_below;
  logic             use_masked;

  assign request = ready & {PORTS{~out_valid[1]}};
  assign masked  = request & mask;

  // Six doubling steps cover 48 ports
  always_comb begin
    masked_upto  = masked;
    request_upto = request;
    for (int level = 0; level < 6; level++) begin
      masked_upto  = masked_upto | (masked_upto << (1 << level));
      request_upto = request_upto | (request_upto << (1 << level));
    end
  end

  assign masked_below  = masked_upto << 1;
  assign request_below = request_upto << 1;
  assign use_masked    = masked_upto[PORTS-1];
  assign pick_valid    = request_upto[PORTS-1];
  assign pick          = use_masked ? (masked & ~masked_below) : (request & ~request_below);

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= '0;
    end else if (pick_valid) begin
      mask <= use_masked ? masked_below : request_below;
    end
  end

  // Select the winner's credit
  logic [11:0] picked_entry;
  logic [5:0]  picked_port;

  always_comb begin
    picked_entry = '0;
    picked_port  = '0;
    for (int p = 0; p < PORTS; p++) begin
      picked_entry = picked_entry | ({12{pick[p]}} & head[p]);
      picked_port  = picked_port | ({6{pick[p]}} & 6'(p));
    end
  end

  // Number credits in the order they leave
  logic [13:0] sequence_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + {13'd0, pick_valid};
    end
  end

  // Output register, two entries
  logic [31:0] out_word [2];
  logic [31:0] new_word;
  logic        pop;
  logic        hold_head;

  assign new_word  = {sequence_number, picked_entry[11], picked_port, picked_entry[10:0]};
  assign pop       = cr_valid & cr_ready;
  assign hold_head = out_valid[0] & ~pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid[0] <= out_valid[1] | pick_valid | hold_head;
      out_valid[1] <= (out_valid[1] & ~pop) | (pick_valid & hold_head);
    end
  end

  always_ff @(posedge clk) begin
    if (~hold_head & (out_valid[1] | pick_valid)) begin
      out_word[0] <= out_valid[1] ? out_word[1] : new_word;
    end
    if (pick_valid & hold_head) begin
      out_word[1] <= new_word;
    end
  end

  always_ff @(posedge clk) begin
    credit_sent_pulse <= pop;
  end

  // Drop cr_valid in the first cycle of a reset, before its flops clear
  assign cr_valid = out_valid[0] & ~rst;
  assign cr_data  = out_word[0];

endmodule
