// Release 1.1 layout patch

// The logic that release 1.1 adds to the routed 1.0 design. Its inputs are nets of the 1.0
// netlist (register outputs, macro outputs and the D pins of 1.0 registers), and its outputs
// replace the D nets of the insert time and of the finish and backoff fields of the write-back
// word. Flops of 1.0 have only an inverted output, so register taps arrive inverted (_qn).
module ecs_eco1_patch (
  input  logic              clk,
  input  logic              p3_clk,
  input  logic              rst,
  input  logic              cr_ready,

  input  logic [47:0][2:1]  tokens_d,
  input  logic [47:0]       tokens2_qn,
  input  logic [47:0]       occupancy2_qn,
  input  logic [47:0]       read_pointer0_d,
  input  logic [47:0]       read_pointer0_qn,
  input  logic [47:0][11:1] timer_qn,
  input  logic [47:0]       xoff_qn,
  input  logic [5:0]        credit_port_qn,

  input  logic [7:0][12:0]  config_step,
  input  logic [7:0][5:0]   config_port,
  input  logic [2:0]        p2_bank_qn,

  input  logic [7:0][10:0]  shaper_qn,
  input  logic [7:0][5:0]   port_qn,
  input  logic [7:0][23:0]  finish_qn,
  input  logic [7:0][2:0]   backoff_qn,
  input  logic [19:0]       sp_qn,
  input  logic              refusal_d,
  input  logic              credit_valid_d,
  input  logic [19:0]       ins_time_d,
  input  logic [23:0]       finish_d,
  input  logic [2:0]        backoff_d,

  output logic [19:0]       ins_time_next,
  output logic [23:0]       finish_next,
  output logic [2:0]        backoff_next
);

  localparam int PORTS = 48;

  logic [PORTS-1:0]      port_paced;
  logic [PORTS-1:0][2:0] scale_m;
  logic [PORTS-1:0][2:0] scale_e;
  logic [PORTS-1:0]      scale_raised;
  logic                  scale_raise;
  logic [PORTS-1:0]      raise_port;

  // Decode the port of the refused flow once for all ports
  assign raise_port = scale_raise ? PORTS'(1) << ~credit_port_qn : '0;

  // Port pacing state and scale
  // The scale steps as one six-bit count {e, m}, which is the 1.1 rule's carry from m into e.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic       pick;
    logic       tick;
    logic       raise_hit;
    logic       lower_hit;
    logic [5:0] level;

    // Recover the pick from the read pointer's next state, and the tick from the timer
    assign pick      = read_pointer0_d[p] ^ ~read_pointer0_qn[p];
    assign tick      = &timer_qn[p];
    assign raise_hit = raise_port[p] & ~scale_raised[p];
    assign lower_hit = tick & ~tokens2_qn[p] & occupancy2_qn[p] & xoff_qn[p];
    assign level     = {scale_e[p], scale_m[p]};

    // The tokens' D pins already hold zero in reset, which reads as paced
    always_ff @(posedge clk) begin
      port_paced[p] <= ~tokens_d[p][2] & ~tokens_d[p][1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        {scale_e[p], scale_m[p]} <= '0;
        scale_raised[p]          <= 1'b0;
      end else begin
        if (raise_hit && level != 6'd63) begin
          {scale_e[p], scale_m[p]} <= level + 6'd1;
        end else if (!raise_hit && lower_hit && level != 6'd0) begin
          {scale_e[p], scale_m[p]} <= level - 6'd1;
        end
        scale_raised[p] <= (scale_raised[p] | raise_hit) & ~pick;
      end
    end
  end

  // P2 scaled step
  logic [2:0]  p2_bank;
  logic [12:0] early_step;
  logic [5:0]  early_port;
  logic [63:0][2:0] port_mantissa;
  logic [63:0][2:0] port_exponent;
  logic [2:0]  mantissa;
  logic [2:0]  exponent;
  logic [16:0] scale_product;
  logic [23:0] scale_shifted;
  logic [13:0] scaled_step;
  logic [13:0] p3_step;

  assign p2_bank       = ~p2_bank_qn;
  assign early_step    = config_step[p2_bank];
  assign early_port    = config_port[p2_bank];
  assign port_mantissa = {48'd0, scale_m};
  assign port_exponent = {48'd0, scale_e};
  assign mantissa      = port_mantissa[early_port];
  assign exponent      = port_exponent[early_port];
  assign scale_product = (17'(early_step) << 3)
                       + (mantissa[2] ? 17'(early_step) << 2 : 17'd0)
                       + (mantissa[1] ? 17'(early_step) << 1 : 17'd0)
                       + (mantissa[0] ? 17'(early_step) : 17'd0);
  assign scale_shifted = 24'(scale_product) << exponent;
  assign scaled_step   = (scale_shifted[23:16] != 8'd0) ? 14'h3FFF : scale_shifted[15:2];

  always_ff @(posedge p3_clk) begin
    if (rst) begin
      p3_step <= '0;
    end else begin
      p3_step <= scaled_step;
    end
  end

  // P3 fields, merged over the banks as in 1.0
  logic [10:0] shaper_interval;
  logic [5:0]  port;
  logic [23:0] finish;
  logic [2:0]  backoff;
  logic [19:0] sp;

  for (genvar i = 0; i < 24; i++) begin : g_finish
    logic [7:0] bits;
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bits[b] = finish_qn[b][i];
    end
    assign finish[i] = ~&bits;
  end

  for (genvar i = 0; i < 11; i++) begin : g_shaper
    logic [7:0] bits;
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bits[b] = shaper_qn[b][i];
    end
    assign shaper_interval[i] = ~&bits;
  end

  for (genvar i = 0; i < 6; i++) begin : g_port_field
    logic [7:0] bits;
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bits[b] = port_qn[b][i];
    end
    assign port[i] = ~&bits;
  end

  for (genvar i = 0; i < 3; i++) begin : g_backoff
    logic [7:0] bits;
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bits[b] = backoff_qn[b][i];
    end
    assign backoff[i] = ~&bits;
  end

  assign sp = ~sp_qn;

  // Grant with the scaled step
  logic [19:0]        finish_ahead;
  logic               keep_finish;
  logic [23:0]        finish_stepped;
  logic [23:0]        reset_stepped;
  logic [23:0]        finish_granted;
  logic [10:0]        step_whole;
  logic signed [12:0] granted_margin;
  logic               granted_later;
  logic               step_later;
  logic [19:0]        time_shaped;
  logic [19:0]        time_granted;

  assign finish_ahead   = finish[23:4] - sp;
  assign keep_finish    = finish_ahead <= 20'd1024;
  assign finish_stepped = finish + 24'(p3_step);
  assign reset_stepped  = {sp, 4'd0} + 24'(p3_step);
  assign finish_granted = keep_finish ? finish_stepped : reset_stepped;
  assign step_whole     = 11'((15'(finish[3:0]) + 15'(p3_step)) >> 4);
  assign granted_margin = 13'(finish_ahead[10:0]) + 13'(step_whole) - 13'(shaper_interval) - 13'd1;
  assign granted_later  = granted_margin >= 13'sd0;
  assign step_later     = 11'(p3_step[13:4]) > shaper_interval;
  assign time_shaped    = sp + 20'(shaper_interval);
  assign time_granted   = (keep_finish ? granted_later : step_later) ? finish_granted[23:4] : time_shaped;

  // Refusal put-back
  logic [63:0] stopped_ports;
  logic [63:0] paced_ports;
  logic        port_stopped;
  logic        port_limited;
  logic [19:0] time_step;
  logic [19:0] time_refused;
  logic        refuse_waits;

  assign stopped_ports = {16'd0, ~xoff_qn};
  assign paced_ports   = {16'd0, port_paced};
  assign port_stopped  = stopped_ports[port];
  assign port_limited  = paced_ports[port];
  assign time_step     = sp + ((p3_step[13:12] != 2'b00) ? 20'd256 : 20'(p3_step[11:4]));
  assign time_refused  = port_limited ? time_step : sp + 20'd1;
  assign refuse_waits  = refusal_d & ~port_stopped;

  // Final selects ahead of the 1.0 registers
  assign ins_time_next = refuse_waits ? time_refused : credit_valid_d ? time_granted : ins_time_d;
  assign finish_next   = credit_valid_d ? finish_granted : finish_d;
  assign backoff_next  = refuse_waits ? backoff : backoff_d;

  // Raise request to the emitter, a P4 register as in 1.1
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_raise <= 1'b0;
    end else begin
      scale_raise <= refuse_waits & port_limited & cr_ready;
    end
  end

endmodule
