# Functional mode constraints

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan and the clock gates' test enable off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Loads
set_load 10 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs take twice the cell derate and their setup
# and hold checks grow by 10%. OpenSTA derates setup checks by -late and hold checks by -early.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# Fabric interface
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [get_ports {fs_valid fs_data[*] cr_ready}]
set_input_delay {*}$core -min 0 [get_ports {fs_valid fs_data[*] cr_ready}]
set_output_delay {*}$core -max 530 [get_ports {fs_ready cr_valid cr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fs_ready cr_valid cr_data[*]}]

# Port flow control
set_input_delay {*}$core -max 590 [get_ports {fc_xoff[*]}]
set_input_delay {*}$core -min 0 [get_ports {fc_xoff[*]}]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports
# Every scan output shows its chain's last flop in this mode too, so the chain ends keep the budgets
# of their domains.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 470 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 530 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# Resets
# Each reset pin is asynchronous and enters only its own two-flop synchroniser. Give it an arrival at
# the edge of its clock, bound the wire to the first stage by one period, and drop hold because the
# synchroniser resolves any phase.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock-domain crossings
# The APB bridge crosses through ecs_sync synchronisers and a FIFO whose words are read only after
# their Gray pointer has crossed. Bound every crossing by one core period, so that pointer bits and
# FIFO words arrive within a cycle of each other, and drop hold because the clocks have no phase relation.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
