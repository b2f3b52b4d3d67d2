// Core register file

module ecs_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              req_valid,
  input  logic              req_write,
  input  logic [6:0]        req_index,
  input  logic [31:0]       req_wdata,
  output logic              req_done,
  output logic [31:0]       rsp_rdata,

  output logic              tbl_valid,
  output logic              tbl_write,
  output logic [1:0]        tbl_word,
  output logic [10:0]       tbl_flow,
  output logic [31:0]       tbl_wdata,
  input  logic              tbl_taken,
  input  logic              tbl_done,
  input  logic [31:0]       tbl_rdata,

  input  logic              run,
  input  logic [19:0]       now,
  input  logic [19:0]       sp,
  input  logic [47:0]       xoff,
  input  logic              credit_sent_pulse,
  input  logic              illegal_pulse,
  input  logic              refusal_pulse,
  input  logic              spill_pulse,

  output logic [2:0]        tick,
  output logic [47:0][11:0] port_interval
);

  localparam int PORTS = 48;

  // Register index
  // The bridge sends {address bit 9, address bits 7:2} of a mapped core register, so bit 6
  // tells the port block at 0x200 from the block at 0x100.
  logic       port_block;
  logic [3:0] low_index;
  logic [5:0] port_index;
  logic       write_strobe;

  assign port_block   = req_index[6];
  assign low_index    = req_index[3:0];
  assign port_index   = req_index[5:0];
  assign write_strobe = req_valid & req_write & ~port_block;

  // Slot period, clock-gated
  logic       tick_clk;
  logic       tick_enable;
  logic [2:0] tick_value;

  assign tick_value  = req_wdata[2:0];
  assign tick_enable = rst | (write_strobe & (low_index == 4'd0) & (tick_value != 3'd0) & (tick_value != 3'd7));

  ecs_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick_enable),
    .test_enable (test_enable),
    .gclk        (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (rst) begin
      tick <= 3'd4;
    end else begin
      tick <= tick_value;
    end
  end

  // Port intervals, one clock gate each
  for (genvar p = 0; p < PORTS; p++) begin : g_interval
    logic        interval_clk;
    logic        interval_enable;
    logic [11:0] interval;

    assign interval_enable = rst | (req_valid & req_write & port_block & (port_index == 6'(p)));

    ecs_clock_gate u_gate (
      .clk         (clk),
      .enable      (interval_enable),
      .test_enable (test_enable),
      .gclk        (interval_clk)
    );

    always_ff @(posedge interval_clk) begin
      if (rst) begin
        interval <= 12'd1;
      end else begin
        interval <= req_wdata[11:0];
      end
    end

    assign port_interval[p] = interval;
  end

  // Table access
  logic [10:0] table_flow;
  logic [1:0]  table_word;
  logic        table_access;
  logic        table_send;
  logic        table_advance;

  // Send reads of words 0 to 2 and writes of word 0 to the pipeline
  // Other accesses complete here at once: a read returns zero and a write is dropped.
  assign table_access  = req_valid & ~port_block & (low_index == 4'd5);
  assign table_send   = table_access & (req_write ? (table_word == 2'd0) : (table_word != 2'd3));
  assign table_advance = (table_access & ~table_send) | tbl_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_flow <= '0;
      table_word <= '0;
    end else if (write_strobe & (low_index == 4'd4)) begin
      table_flow <= req_wdata[10:0];
      table_word <= req_wdata[17:16];
    end else if (table_advance) begin
      table_flow <= table_flow + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_valid <= 1'b0;
    end else if (table_send) begin
      tbl_valid <= 1'b1;
    end else if (tbl_taken) begin
      tbl_valid <= 1'b0;
    end
  end

  // The bridge holds the request until req_done, so the operation is taken from it
  assign tbl_write = req_write;
  assign tbl_word  = table_word;
  assign tbl_flow  = table_flow;
  assign tbl_wdata = req_wdata;

  // Event counters
  logic [31:0] credit_count;
  logic [31:0] illegal_count;
  logic [31:0] refusal_count;
  logic [31:0] spill_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count  <= '0;
      illegal_count <= '0;
      refusal_count <= '0;
      spill_count   <= '0;
    end else begin
      credit_count  <= credit_count + {31'd0, credit_sent_pulse};
      illegal_count <= illegal_count + {31'd0, illegal_pulse};
      refusal_count <= refusal_count + {31'd0, refusal_pulse};
      spill_count   <= spill_count + {31'd0, spill_pulse};
    end
  end

  // Read data
  logic [31:0] low_word  [16];
  logic [11:0] port_word [64];
  logic [31:0] read_value;

  assign low_word[0]  = {29'd0, tick};
  assign low_word[1]  = {31'd0, run};
  assign low_word[2]  = {12'd0, now};
  assign low_word[3]  = {12'd0, sp};
  assign low_word[4]  = {14'd0, table_word, 5'd0, table_flow};
  assign low_word[5]  = '0;
  assign low_word[6]  = credit_count;
  assign low_word[7]  = illegal_count;
  assign low_word[8]  = refusal_count;
  assign low_word[9]  = spill_count;
  assign low_word[10] = xoff[31:0];
  assign low_word[11] = {16'd0, xoff[47:32]};

  for (genvar i = 12; i < 16; i++) begin : g_low_unused
    assign low_word[i] = '0;
  end

  for (genvar p = 0; p < 64; p++) begin : g_port_word
    if (p < PORTS) begin : g_used
      assign port_word[p] = port_interval[p];
    end else begin : g_unused
      assign port_word[p] = '0;
    end
  end

  assign read_value = port_block ? {20'd0, port_word[port_index]} : low_word[low_index];

  // Answer the bridge
  always_ff @(posedge clk) begin
    if (rst) begin
      req_done <= 1'b0;
    end else begin
      req_done <= (req_valid & ~table_send) | tbl_done;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_done) begin
      rsp_rdata <= tbl_rdata;
    end else if (req_valid) begin
      rsp_rdata <= read_value;
    end
  end

endmodule
