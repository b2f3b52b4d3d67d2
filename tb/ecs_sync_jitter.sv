// Two-flop synchroniser with random settling

module ecs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] late;
  int unsigned      seed;

  // Seed the generator from +jitter_seed
  // Refuse a seed of 0, because the simulator then draws its own seed and the run cannot be repeated.
  initial begin
    seed = 1;
    void'($value$plusargs("jitter_seed=%d", seed));
    if (seed == 0)
      $fatal(1, "ecs_sync: +jitter_seed must be nonzero");
    void'($urandom(seed));
  end

  // Let each bit that changed since the last edge settle to its old value, at random
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++)
      late[i] = d[i] != last[i] && $urandom_range(1, 0) == 1;
    last <= d;
    if (rst) begin
      meta <= '0;
      q    <= '0;
    end else begin
      meta <= (d & ~late) | (last & late);
      q    <= meta;
    end
  end

endmodule
