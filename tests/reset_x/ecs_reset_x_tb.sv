// Four-state reset check
`timescale 1ns/1ps

module ecs_reset_x_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        fs_valid = 1'b0;
  logic [31:0] fs_data = '0;
  logic        fs_ready;
  logic        cr_valid;
  logic [31:0] cr_data;
  logic        cr_ready = 1'b0;
  logic [47:0] fc_xoff = '0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  integer      errors = 0;

  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;

  ecs_top dut (.*);

  // check one output for unknown bits
  task automatic expect_known(input string name, input logic [47:0] value);
    if ($isunknown(value)) begin
      $display("reset_x: FAIL %s is unknown (%b) at %0t ns", name, value, $time);
      errors = errors + 1;
    end else begin
      $display("reset_x: ok   %s", name);
    end
  endtask

  initial begin
    $display("reset_x: holding both resets for 16 pclk cycles");
    repeat (16) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // let the synchronisers and the first clock edges act
    repeat (8) @(posedge clk);
    #0.1;
    expect_known("fs_ready", fs_ready);
    expect_known("cr_valid", cr_valid);
    expect_known("scan_out", scan_out);
    repeat (4) @(posedge pclk);
    #0.1;
    expect_known("apb_pready", apb_pready);
    expect_known("apb_pslverr", apb_pslverr);

    // stay known through the initialisation sweep
    repeat (400) @(posedge clk);
    #0.1;
    expect_known("fs_ready after initialisation", fs_ready);
    expect_known("cr_valid after initialisation", cr_valid);

    if (errors == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL with %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
