# Egress credit scheduler, functional ECO 1 on release 1.0: the specification's limits, the same as the block's
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # seven-layer stack: nothing on M8, M9
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5        # per macro, for IR analysis
macro_mw.fakeram7_256x32 = 1.5

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176                    # 850 MHz core
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                     # 100 MHz APB, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface
[[timing.port]]
name = ["fs_*", "cr_*"]              # fabric interface: inputs as flow status, outputs as credits
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["fc_*"]                      # port flow control from the egress traffic manager
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["apb_*"]                     # APB3 on pclk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained credit rate with all flows active, from the workload run
[[goal]]
figure = "bench_credits_per_kcycle"
min = 600

# Outline fixed at RTL freeze: die 183.978 x 220.590 um (1.2:1, 56% planned utilisation)
[[goal]]
figure = "die_area_um2"
max = 40584
