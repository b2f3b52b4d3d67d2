// Egress credit scheduler

module ecs_top #(
  parameter int SLOTS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fs_valid,
  input  logic [31:0] fs_data,
  output logic        fs_ready,

  output logic        cr_valid,
  output logic [31:0] cr_data,
  input  logic        cr_ready,

  input  logic [47:0] fc_xoff,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Bits [1:0] of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  logic test_enable;
  logic rst;
  logic prst;
  logic run;

  // Test controls
  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // Resets
  ecs_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  ecs_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (prst)
  );

  // Status intake
  logic        st_valid;
  logic [10:0] st_flow;
  logic [1:0]  st_state;
  logic [15:0] st_backlog;
  logic        st_ready;
  logic        illegal_pulse;

  ecs_status_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .fs_valid      (fs_valid),
    .fs_data       (fs_data),
    .fs_ready      (fs_ready),
    .st_valid      (st_valid),
    .st_flow       (st_flow),
    .st_state      (st_state),
    .st_backlog    (st_backlog),
    .st_ready      (st_ready),
    .illegal_pulse (illegal_pulse)
  );

  // Finish-time pipeline
  logic [19:0] now;
  logic [19:0] sp;
  logic        deq_valid;
  logic [10:0] deq_flow;
  logic        deq_ready;
  logic        ins_valid;
  logic [10:0] ins_flow;
  logic [19:0] ins_time;
  logic        ins_room;
  logic        grant_valid;
  logic [5:0]  grant_port;
  logic        credit_valid;
  logic [5:0]  credit_port;
  logic [10:0] credit_flow;
  logic        credit_last;
  logic [47:0] port_full;
  logic        refusal_pulse;
  logic        tbl_valid;
  logic        tbl_write;
  logic [1:0]  tbl_word;
  logic [10:0] tbl_flow;
  logic [31:0] tbl_wdata;
  logic        tbl_taken;
  logic        tbl_done;
  logic [31:0] tbl_rdata;

  ecs_finish_pipe #(
    .SLOTS (SLOTS)
  ) u_pipe (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .run           (run),
    .now           (now),
    .sp            (sp),
    .deq_valid     (deq_valid),
    .deq_flow      (deq_flow),
    .deq_ready     (deq_ready),
    .ins_valid     (ins_valid),
    .ins_flow      (ins_flow),
    .ins_time      (ins_time),
    .ins_room      (ins_room),
    .st_valid      (st_valid),
    .st_flow       (st_flow),
    .st_state      (st_state),
    .st_backlog    (st_backlog),
    .st_ready      (st_ready),
    .grant_valid   (grant_valid),
    .grant_port    (grant_port),
    .credit_valid  (credit_valid),
    .credit_port   (credit_port),
    .credit_flow   (credit_flow),
    .credit_last   (credit_last),
    .port_full     (port_full),
    .refusal_pulse (refusal_pulse),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_word      (tbl_word),
    .tbl_flow      (tbl_flow),
    .tbl_wdata     (tbl_wdata),
    .tbl_taken     (tbl_taken),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata)
  );

  // Timing wheel
  logic [2:0] tick;
  logic       spill_pulse;

  ecs_wheel #(
    .SLOTS (SLOTS)
  ) u_wheel (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .test_enable (test_enable),
    .tick        (tick),
    .now         (now),
    .sp          (sp),
    .deq_valid   (deq_valid),
    .deq_flow    (deq_flow),
    .deq_ready   (deq_ready),
    .ins_valid   (ins_valid),
    .ins_flow    (ins_flow),
    .ins_time    (ins_time),
    .ins_room    (ins_room),
    .spill_pulse (spill_pulse)
  );

  // Credit emitter
  logic [47:0]       xoff;
  logic [47:0][11:0] port_interval;
  logic              credit_sent_pulse;

  ecs_credit_emitter u_emitter (
    .clk               (clk),
    .rst               (rst),
    .fc_xoff           (fc_xoff),
    .xoff              (xoff),
    .grant_valid       (grant_valid),
    .grant_port        (grant_port),
    .credit_valid      (credit_valid),
    .credit_port       (credit_port),
    .credit_flow       (credit_flow),
    .credit_last       (credit_last),
    .port_full         (port_full),
    .port_interval     (port_interval),
    .cr_valid          (cr_valid),
    .cr_data           (cr_data),
    .cr_ready          (cr_ready),
    .credit_sent_pulse (credit_sent_pulse)
  );

  // Core registers
  logic        req_valid;
  logic        req_write;
  logic [6:0]  req_index;
  logic [31:0] req_wdata;
  logic        req_done;
  logic [31:0] rsp_rdata;

  ecs_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_index         (req_index),
    .req_wdata         (req_wdata),
    .req_done          (req_done),
    .rsp_rdata         (rsp_rdata),
    .tbl_valid         (tbl_valid),
    .tbl_write         (tbl_write),
    .tbl_word          (tbl_word),
    .tbl_flow          (tbl_flow),
    .tbl_wdata         (tbl_wdata),
    .tbl_taken         (tbl_taken),
    .tbl_done          (tbl_done),
    .tbl_rdata         (tbl_rdata),
    .run               (run),
    .now               (now),
    .sp                (sp),
    .xoff              (xoff),
    .credit_sent_pulse (credit_sent_pulse),
    .illegal_pulse     (illegal_pulse),
    .refusal_pulse     (refusal_pulse),
    .spill_pulse       (spill_pulse),
    .tick              (tick),
    .port_interval     (port_interval)
  );

  // APB bridge
  ecs_apb_bridge u_bridge (
    .pclk        (pclk),
    .prst        (prst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .req_done    (req_done),
    .rsp_rdata   (rsp_rdata)
  );

endmodule
