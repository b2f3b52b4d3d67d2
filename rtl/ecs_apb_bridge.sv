// APB bridge to the core registers

module ecs_apb_bridge (
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  output logic        req_valid,
  output logic        req_write,
  output logic [6:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        req_done,
  input  logic [31:0] rsp_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h0EC5_0100;

  // Signals that cross between the domains
  logic [2:0]  write_gray;
  logic [6:0]  fifo_index [4];
  logic [31:0] fifo_data [4];
  logic [6:0]  read_index;
  logic        read_request;
  logic [2:0]  read_gray;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        core_ready;
  logic        clear_request;
  logic        apb_reset_clear;
  logic        clear_acknowledge;
  logic        core_reset_request;

  // APB domain

  logic [2:0] read_gray_seen;
  logic       acknowledge_seen;
  logic       core_ready_seen;
  logic       core_reset_seen;
  logic       clear_acknowledge_seen;
  logic       apb_hold;
  logic       apb_drop_pending;
  logic       apb_raise;
  logic       apb_answered;
  logic       apb_drop;
  logic       apb_release;
  logic       bridge_open;

  ecs_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk (pclk),
    .rst (prst),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  ecs_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .rst (prst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  ecs_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_reset_request),
    .q   (core_reset_seen)
  );

  // Keep the acknowledge through an APB reset, so that a new request waits for the old one to end
  ecs_sync #(.WIDTH(1)) u_clear_acknowledge_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (clear_acknowledge),
    .q   (clear_acknowledge_seen)
  );

  // Clear the bridge after either reset with a four-phase handshake
  // Raise the request only while the acknowledge is low, so that the acknowledge answering it
  // shows that the core side has stopped. Only an APB reset drops this side's queue, because a
  // write accepted before a short core reset is heard of here may follow the end of that reset.
  assign apb_raise    = apb_hold & ~clear_request & ~clear_acknowledge_seen & (apb_drop_pending | core_reset_seen);
  assign apb_answered = clear_acknowledge_seen & ~core_reset_seen;
  assign apb_drop     = clear_request & apb_answered & apb_drop_pending;
  assign apb_release  = ~clear_request & ~clear_acknowledge_seen & ~core_reset_seen & ~apb_drop_pending;

  always_ff @(posedge pclk) begin
    if (prst) begin
      clear_request    <= 1'b0;
      apb_hold         <= 1'b1;
      apb_drop_pending <= 1'b1;
      apb_reset_clear  <= 1'b1;
    end else begin
      clear_request    <= apb_raise | (clear_request & ~apb_answered);
      apb_hold         <= apb_hold ? ~apb_release : core_reset_seen;
      apb_drop_pending <= apb_drop_pending & ~apb_drop;
      apb_reset_clear  <= apb_reset_clear & ~apb_release;
    end
  end

  assign bridge_open = ~prst & ~apb_hold;

  // Keep readiness through an APB reset, so that the first access after it is served
  ecs_sync #(.WIDTH(1)) u_ready_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // Address decode
  logic is_id;
  logic is_scratch;
  logic is_status;
  logic is_local;
  logic is_core;
  logic core_open;
  logic [6:0] core_index;

  assign is_id      = apb_paddr[11:2] == 10'h000;
  assign is_scratch = apb_paddr[11:2] == 10'h001;
  assign is_status  = apb_paddr[11:2] == 10'h002;
  assign is_local   = is_id | is_scratch | is_status;
  assign is_core    = ((apb_paddr[11:8] == 4'h1) & (apb_paddr[7:2] < 6'd12))
                    | ((apb_paddr[11:8] == 4'h2) & (apb_paddr[7:2] < 6'd48));
  assign core_open  = is_core & core_ready_seen;

  // Pass a mapped core register on as {bit 9, bits 7:2} of its address
  assign core_index = {apb_paddr[9], apb_paddr[7:2]};

  // Posted-write queue fill, as seen from this side
  logic [2:0] write_binary;
  logic [2:0] write_binary_next;
  logic [2:0] read_binary_seen;
  logic [2:0] fifo_count;
  logic       fifo_full;
  logic       fifo_empty;

  assign read_binary_seen = {read_gray_seen[2],
                             read_gray_seen[2] ^ read_gray_seen[1],
                             read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0]};
  assign fifo_count       = write_binary - read_binary_seen;
  assign fifo_full        = fifo_count[2];
  assign fifo_empty       = fifo_count == 3'd0;

  // Transfer control
  // A core access waits while the bridge is cleared and fails if the core is not ready.
  // A read that was sent before a clear has lost its answer, so it fails too.
  logic        setup;
  logic        respond;
  logic        holding;
  logic        wait_start;
  logic        wait_answer;
  logic        launch;
  logic        push;
  logic        send_read;
  logic        answer;
  logic        abandon;
  logic        local_done;
  logic [31:0] local_value;
  logic [31:0] scratch;

  assign setup      = apb_psel & ~apb_penable;
  assign holding    = (setup & core_open) | wait_start;
  assign launch     = holding & core_ready_seen & bridge_open & ~(apb_pwrite & fifo_full);
  assign push       = launch & apb_pwrite;
  assign send_read  = launch & ~apb_pwrite;
  assign answer     = wait_answer & core_ready_seen & bridge_open & (acknowledge_seen == read_request);
  assign abandon    = (wait_start & ~core_ready_seen) | (wait_answer & (~core_ready_seen | apb_hold));
  assign local_done = setup & ~core_open;

  assign local_value = is_id ? BLOCK_ID
                     : is_scratch ? scratch
                     : is_status ? {30'd0, fifo_empty & ~apb_hold, core_ready_seen}
                     : 32'd0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      respond     <= 1'b0;
      wait_start  <= 1'b0;
      wait_answer <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      respond     <= push | answer | abandon | local_done;
      wait_start  <= holding & core_ready_seen & ~launch;
      wait_answer <= send_read | (wait_answer & core_ready_seen & ~apb_hold & ~answer);
      apb_pslverr <= abandon | (local_done & ~is_local);
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      scratch <= '0;
    end else if (setup & is_scratch & apb_pwrite) begin
      scratch <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (answer) begin
      apb_prdata <= read_data;
    end else if (local_done & ~apb_pwrite) begin
      apb_prdata <= local_value;
    end
  end

  always_ff @(posedge pclk) begin
    if (setup) begin
      read_index <= core_index;
    end
  end

  // Posted-write queue, write side
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge pclk) begin
    if (apb_drop) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ {1'b0, write_binary_next[2:1]};
    end
  end

  always_ff @(posedge pclk) begin
    if (push) begin
      fifo_index[write_binary[1:0]] <= core_index;
      fifo_data[write_binary[1:0]] <= apb_pwdata;
    end
  end

  // Toggle the read request
  // The core side takes every queued write first, and a write pointer crosses at least two
  // pclk cycles ahead of the request behind it, so a read always follows earlier writes.
  always_ff @(posedge pclk) begin
    if (apb_drop) begin
      read_request <= 1'b0;
    end else if (send_read) begin
      read_request <= ~read_request;
    end
  end

  // Drop pready in the first cycle of an APB reset, before its flops clear
  assign apb_pready = respond & ~prst;

  // Core domain

  logic       clear_request_seen;
  logic       apb_reset_seen;
  logic [2:0] write_gray_seen;
  logic [2:0] write_binary_seen;
  logic       request_seen;
  logic       outstanding;
  logic       core_hold;
  logic       core_reset_clear;
  logic [2:0] reset_point;
  logic [1:0] release_age;
  logic [2:0] read_target;
  logic       core_align;

  ecs_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  ecs_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (read_request),
    .q   (request_seen)
  );

  ecs_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (clear_request),
    .q   (clear_request_seen)
  );

  ecs_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk (clk),
    .rst (rst),
    .d   (apb_reset_clear),
    .q   (apb_reset_seen)
  );

  assign write_binary_seen = {write_gray_seen[2],
                              write_gray_seen[2] ^ write_gray_seen[1],
                              write_gray_seen[2] ^ write_gray_seen[1] ^ write_gray_seen[0]};

  // Note the queue end as seen in the last cycle before a core reset takes effect, and hold it
  // until the read side is lined up. Writes up to it had reached this side and are dropped. Later
  // ones were accepted before the APB side learnt of the reset, and are kept.
  always_ff @(posedge clk) begin
    if (~rst & ~core_reset_clear) begin
      reset_point <= write_binary_seen;
    end
  end

  // Count cycles since the request fell, so that the pointers behind it have crossed
  always_ff @(posedge clk) begin
    if (rst | clear_request_seen) begin
      release_age <= '0;
    end else if (release_age != 2'd3) begin
      release_age <= release_age + 2'd1;
    end
  end

  // Stop after a core reset or on a request, and acknowledge once no core access is outstanding
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_request <= 1'b1;
      clear_acknowledge  <= 1'b0;
      core_hold          <= 1'b1;
      core_reset_clear   <= 1'b1;
    end else begin
      core_reset_request <= core_reset_request & ~clear_request_seen;
      clear_acknowledge  <= (core_hold & clear_request_seen & ~outstanding) | (clear_acknowledge & ~core_align);
      core_hold          <= (core_hold & ~core_align) | clear_request_seen;
      core_reset_clear   <= core_reset_clear & ~core_align;
    end
  end

  // Line the read side up with the queue once the request has fallen
  // Drop every queued write after an APB reset, and those up to the noted end after a core reset.
  assign core_align  = clear_acknowledge & ~clear_request_seen & (release_age == 2'd3);
  assign read_target = (apb_reset_seen | ~core_reset_clear) ? write_binary_seen : reset_point;

  always_ff @(posedge clk) begin
    core_ready <= run;
  end

  // Start one request at a time, writes first
  logic [2:0] read_binary;
  logic [2:0] read_binary_next;
  logic       start_write;
  logic       start_read;

  assign start_write = run & ~core_hold & ~outstanding & (write_gray_seen != read_gray);
  assign start_read  = run & ~core_hold & ~outstanding & ~start_write & (request_seen != acknowledge);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid   <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      req_valid   <= start_write | start_read;
      outstanding <= start_write | start_read | (outstanding & ~req_done);
    end
  end

  always_ff @(posedge clk) begin
    if (start_write) begin
      req_write <= 1'b1;
      req_index <= fifo_index[read_binary[1:0]];
      req_wdata <= fifo_data[read_binary[1:0]];
    end else if (start_read) begin
      req_write <= 1'b0;
      req_index <= read_index;
    end
  end

  // Retire a write when the core has done it, so that an empty queue means no write pending
  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge clk) begin
    if (core_align) begin
      read_binary <= read_target;
      read_gray   <= read_target ^ {1'b0, read_target[2:1]};
    end else if (req_done & req_write) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ {1'b0, read_binary_next[2:1]};
    end
  end

  // Return read data
  always_ff @(posedge clk) begin
    if (core_align) begin
      acknowledge <= request_seen;
    end else if (req_done & ~req_write) begin
      acknowledge <= ~acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (req_done & ~req_write) begin
      read_data <= rsp_rdata;
    end
  end

endmodule
