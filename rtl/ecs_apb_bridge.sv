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

  // APB domain

  logic [2:0] read_gray_seen;
  logic       acknowledge_seen;
  logic       core_ready_seen;
  logic       apb_clear;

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

  // Keep readiness through an APB reset, so that the first access after it is served
  ecs_sync #(.WIDTH(1)) u_ready_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // Clear this side while either domain is in reset
  // Readiness stays low through the 256-cycle initialisation after a core reset, so even
  // a one-cycle core reset is seen here.
  assign apb_clear = prst | ~core_ready_seen;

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
  logic        setup;
  logic        respond;
  logic        wait_room;
  logic        wait_answer;
  logic        waiting;
  logic        push;
  logic        send_read;
  logic        answer;
  logic        abandon;
  logic        local_done;
  logic [31:0] local_value;
  logic [31:0] scratch;

  assign setup      = apb_psel & ~apb_penable;
  assign waiting    = wait_room | wait_answer;
  assign push       = ((setup & core_open & apb_pwrite) | wait_room) & core_ready_seen & ~fifo_full;
  assign send_read  = setup & core_open & ~apb_pwrite;
  assign answer     = wait_answer & core_ready_seen & (acknowledge_seen == read_request);
  assign abandon    = waiting & ~core_ready_seen;
  assign local_done = setup & ~core_open;

  assign local_value = is_id ? BLOCK_ID
                     : is_scratch ? scratch
                     : is_status ? {30'd0, fifo_empty, core_ready_seen}
                     : 32'd0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      respond     <= 1'b0;
      wait_room   <= 1'b0;
      wait_answer <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      respond     <= push | answer | abandon | local_done;
      wait_room   <= ((setup & core_open & apb_pwrite) | wait_room) & core_ready_seen & fifo_full;
      wait_answer <= send_read | (wait_answer & core_ready_seen & ~answer);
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
    if (apb_clear) begin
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
    if (apb_clear) begin
      read_request <= 1'b0;
    end else if (send_read) begin
      read_request <= ~read_request;
    end
  end

  // Drop pready in the first cycle of an APB reset, before its flops clear
  assign apb_pready = respond & ~prst;

  // Tell the core side that this side is cleared
  logic apb_closed;

  always_ff @(posedge pclk) begin
    apb_closed <= apb_clear;
  end

  // Core domain

  logic       preset_seen;
  logic       closed_seen;
  logic [2:0] write_gray_seen;
  logic       request_seen;
  logic       core_clear;

  ecs_sync #(.WIDTH(1)) u_preset_sync (
    .clk (clk),
    .rst (rst),
    .d   (prst),
    .q   (preset_seen)
  );

  ecs_sync #(.WIDTH(1)) u_closed_sync (
    .clk (clk),
    .rst (rst),
    .d   (apb_closed),
    .q   (closed_seen)
  );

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

  // Clear the read pointer and acknowledge only once the APB side has closed
  // After a core reset the APB side must see readiness fall before either of them changes.
  // prst clears this side directly too, since the APB side drops its pointer one pclk later.
  assign core_clear = preset_seen | closed_seen;

  always_ff @(posedge clk) begin
    core_ready <= run;
  end

  // Start one request at a time, writes first
  logic       outstanding;
  logic [2:0] read_binary;
  logic [2:0] read_binary_next;
  logic       start_write;
  logic       start_read;

  assign start_write = run & ~core_clear & ~outstanding & (write_gray_seen != read_gray);
  assign start_read  = run & ~core_clear & ~outstanding & ~start_write & (request_seen != acknowledge);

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
    if (core_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (req_done & req_write) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ {1'b0, read_binary_next[2:1]};
    end
  end

  // Return read data
  always_ff @(posedge clk) begin
    if (core_clear) begin
      acknowledge <= 1'b0;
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
