// Flow status intake

module ecs_status_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,

  input  logic        fs_valid,
  input  logic [31:0] fs_data,
  output logic        fs_ready,

  output logic        st_valid,
  output logic [10:0] st_flow,
  output logic [1:0]  st_state,
  output logic [15:0] st_backlog,
  input  logic        st_ready,

  output logic        illegal_pulse
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 29;

  // Pin registers
  logic             pin_valid;
  logic [31:0]      pin_data;
  logic             pin_ready;
  logic             ready_reg;

  always_ff @(posedge clk) begin
    pin_valid <= fs_valid;
    pin_data  <= fs_data;
    pin_ready <= fs_ready;
  end

  // Decode the captured message
  logic             message_taken;
  logic             message_illegal;
  logic             message_push;
  logic [WIDTH-1:0] message_entry;

  assign message_taken   = pin_valid & pin_ready;
  assign message_illegal = (pin_data[12:11] == 2'd3) | (pin_data[31:29] != 3'd0);
  assign message_push    = message_taken & ~message_illegal;
  assign message_entry   = pin_data[WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      illegal_pulse <= 1'b0;
    end else begin
      illegal_pulse <= message_taken & message_illegal;
    end
  end

  // Skid entry and queue
  logic             skid_valid;
  logic [WIDTH-1:0] skid_entry;
  logic [DEPTH-1:0] queue_valid;
  logic [WIDTH-1:0] queue_entry [DEPTH];

  // Take the skid entry ahead of a new message
  logic             arriving;
  logic [WIDTH-1:0] arriving_entry;

  assign arriving       = skid_valid | message_push;
  assign arriving_entry = skid_valid ? skid_entry : message_entry;

  // Work out the next state both with and without a pop
  // st_ready comes late from P0, so it only selects between the two at the end.
  logic             pop;
  logic [DEPTH-1:0] write_stay;
  logic [DEPTH-1:0] write_pop;
  logic             enter_stay;
  logic [DEPTH-1:0] valid_stay;
  logic [DEPTH-1:0] valid_pop;

  assign pop = st_ready & queue_valid[0];

  // Find the first free entry, before and after the shift
  assign write_stay[0] = ~queue_valid[0];
  assign write_pop[0]  = ~queue_valid[1];
  for (genvar i = 1; i < DEPTH; i++) begin : g_slot
    assign write_stay[i] = ~queue_valid[i] & queue_valid[i-1];
    if (i < DEPTH - 1) begin : g_inner
      assign write_pop[i] = queue_valid[i] & ~queue_valid[i+1];
    end else begin : g_top
      assign write_pop[i] = queue_valid[i];
    end
  end

  // A pop always leaves room, so only the stay case can refuse the arriving entry
  assign enter_stay = arriving & ~queue_valid[DEPTH-1];
  assign valid_stay = queue_valid | ({DEPTH{enter_stay}} & write_stay);
  assign valid_pop  = {1'b0, queue_valid[DEPTH-1:1]} | ({DEPTH{arriving}} & write_pop);

  // Park a refused entry in the skid entry
  // fs_ready is low while the queue is full, so a message never arrives while the skid
  // entry holds one.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      skid_valid  <= 1'b0;
    end else if (pop) begin
      queue_valid <= valid_pop;
      skid_valid  <= 1'b0;
    end else begin
      queue_valid <= valid_stay;
      skid_valid  <= arriving & queue_valid[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (message_push) begin
      skid_entry <= message_entry;
    end
  end

  // Shift the queue on a pop and write the arriving entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] behind;
    logic [WIDTH-1:0] entry_stay;
    logic [WIDTH-1:0] entry_pop;

    if (i < DEPTH - 1) begin : g_behind
      assign behind = queue_entry[i+1];
    end else begin : g_last
      assign behind = queue_entry[i];
    end

    assign entry_stay = (enter_stay & write_stay[i]) ? arriving_entry : queue_entry[i];
    assign entry_pop  = (arriving & write_pop[i]) ? arriving_entry : behind;

    always_ff @(posedge clk) begin
      queue_entry[i] <= pop ? entry_pop : entry_stay;
    end
  end

  // Ready while the queue will not be full
  // A message taken in the last cycle of fs_ready still finds the skid entry free.
  // Clear it with the reset too, because run still reads high at the edge that ends a one-cycle reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= run & ~(pop ? valid_pop[DEPTH-1] : valid_stay[DEPTH-1]);
    end
  end

  // Drop fs_ready in the first cycle of a reset, before its flops clear
  assign fs_ready = ready_reg & ~rst;

  // Head of the queue
  assign st_valid   = queue_valid[0];
  assign st_flow    = queue_entry[0][10:0];
  assign st_state   = queue_entry[0][12:11];
  assign st_backlog = queue_entry[0][28:13];

endmodule
