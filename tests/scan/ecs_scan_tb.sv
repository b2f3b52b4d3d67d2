// Scan shift bench

`timescale 1ns/1ps

module ecs_scan_tb;

  localparam integer CHAINS = 9;
  localparam integer EXTRA = 300;
  localparam integer SNAPSHOTS = 16;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg  [8:0]   scan_in = 9'd0;
  wire [8:0]   scan_out;
  wire         fs_ready;
  wire         cr_valid;
  wire [31:0]  cr_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Both clocks at 10 ns in shift mode
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  ecs_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .fs_valid    (1'b0),
    .fs_data     (32'd0),
    .fs_ready    (fs_ready),
    .cr_valid    (cr_valid),
    .cr_data     (cr_data),
    .cr_ready    (1'b0),
    .fc_xoff     (48'd0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "scan_chains.vh"

  localparam integer SHIFTS = LONGEST + EXTRA;

  // Pattern bit of each chain on scan_in at each rising edge, counted from 1
  reg [SHIFTS:1] pattern [0:CHAINS-1];
  reg            flop_wrong [0:CHAINS-1][0:LONGEST-1];
  integer        compared [0:CHAINS-1];
  integer        out_wrong [0:CHAINS-1];
  integer        flops_wrong [0:CHAINS-1];
  integer        first_wrong [0:CHAINS-1];
  integer        seed = 32'h5ca1_ab1e;
  integer        failed = 0;
  integer        chain;
  integer        edge_count;
  integer        position;
  integer        length;
  reg            expected;

  initial begin
    $display("scan: shifting %0d bits through 9 chains, longest %0d flops", SHIFTS, LONGEST);
    $fflush;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      out_wrong[chain] = 0;
      flops_wrong[chain] = 0;
      first_wrong[chain] = -1;
      for (edge_count = 1; edge_count <= SHIFTS; edge_count = edge_count + 1) begin
        pattern[chain][edge_count] = $random(seed);
      end
      for (position = 0; position < LONGEST; position = position + 1) begin
        flop_wrong[chain][position] = 1'b0;
      end
    end

    // Apply each bit ahead of its rising edge and look at the chains after it
    for (edge_count = 1; edge_count <= SHIFTS; edge_count = edge_count + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
      @(posedge clk);
      #2;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);

        // Every SDFH stage inverts, so scan_out shows the bit of LENGTH edges ago, inverted for an odd length
        if (edge_count >= length) begin
          expected = pattern[chain][edge_count - length + 1] ^ length[0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            out_wrong[chain] = out_wrong[chain] + 1;
          end
        end

        // Flop k holds the bit of k edges ago, inverted for odd k, and shows it inverted on QN
        if (edge_count > SHIFTS - SNAPSHOTS) begin
          for (position = 0; position < length; position = position + 1) begin
            expected = ~(pattern[chain][edge_count - position] ^ position[0]);
            if (probe(chain, position) !== expected && !flop_wrong[chain][position]) begin
              flop_wrong[chain][position] = 1'b1;
              flops_wrong[chain] = flops_wrong[chain] + 1;
              if (first_wrong[chain] < 0) begin
                first_wrong[chain] = position;
              end
            end
          end
        end
      end
      if (edge_count % 200 == 0) begin
        $display("scan: %0d bits shifted", edge_count);
        $fflush;
      end
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_length(chain);
      if (out_wrong[chain] == 0 && flops_wrong[chain] == 0 && compared[chain] > 0) begin
        $display("scan: chain %0d: %0d flops, %0d bits shifted, %0d compared at scan_out, 0 mismatches, %0d flops checked, PASS",
                 chain, length, SHIFTS, compared[chain], length);
      end else begin
        failed = failed + 1;
        $display("scan: chain %0d: %0d flops, %0d bits shifted, %0d compared at scan_out, %0d mismatches, %0d flops wrong, FAIL",
                 chain, length, SHIFTS, compared[chain], out_wrong[chain], flops_wrong[chain]);
        if (first_wrong[chain] >= 0) begin
          $display("scan:   first wrong flop at position %0d, line %0d of the chain file",
                   first_wrong[chain], chain_line(chain) + first_wrong[chain]);
        end
      end
    end
    if (failed == 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL in %0d chains", failed);
    end
    $finish;
  end

endmodule
