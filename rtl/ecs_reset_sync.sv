// Reset synchroniser

module ecs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;
  logic settled;

  // Sample the pin in both directions, because scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    meta    <= rst_n_async;
    settled <= meta;
  end

  assign rst = ~settled;

endmodule
