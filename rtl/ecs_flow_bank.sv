// Flow table bank

module ecs_flow_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        read_en,
  input  logic [7:0]  read_row,

  input  logic        write_config,
  input  logic        write_state,
  input  logic [7:0]  write_row,
  input  logic [95:0] write_data,

  output logic [95:0] read_data
);

  logic        ce_config;
  logic        ce_state;
  logic        we;
  logic [7:0]  row;
  logic        read_pending;
  logic        data_held;
  logic [31:0] config_word;
  logic [63:0] state_word;
  logic        data_clk;

  // Register the macro access
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_config    <= 1'b0;
      ce_state     <= 1'b0;
      read_pending <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      ce_config    <= write_config | read_en;
      ce_state     <= write_state | read_en;
      read_pending <= ce_state & ~we;
      data_held    <= read_pending;
    end
  end

  // Take the write row over the read row, because P0 never reads a bank that P3 writes
  always_ff @(posedge clk) begin
    we  <= write_config | write_state;
    row <= (write_config | write_state) ? write_row : read_row;
  end

  // Macros
  ecs_sram_256x32 u_config (
    .clk   (clk),
    .ce    (ce_config),
    .we    (we),
    .addr  (row),
    .wdata (write_data[31:0]),
    .rdata (config_word)
  );

  ecs_sram_256x64 u_state (
    .clk   (clk),
    .ce    (ce_state),
    .we    (we),
    .addr  (row),
    .wdata (write_data[95:32]),
    .rdata (state_word)
  );

  // Capture read data the cycle after the read, and clear it a cycle later.
  // Only the bank read for the operation in P3 then holds a nonzero word, so the
  // pipeline merges the eight banks with a plain OR and needs no bank select.
  ecs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending | data_held | rst),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst || !read_pending) begin
      read_data <= '0;
    end else begin
      read_data <= {state_word, config_word};
    end
  end

endmodule
