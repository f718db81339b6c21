# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# PORTS
set inputs [get_ports {rst_n chain_in_data[*] chain_in_valid chain_out_ready mem_rdata[*] gray_ready}]
set outputs [get_ports {chain_in_ready chain_out_data[*] chain_out_valid mem_ren[*] mem_raddr[*] mem_wen[*] mem_waddr[*] mem_wmask[*] mem_wdata[*] gray_data[*] gray_valid}]
set_input_delay {*}$core_clock -max 2000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 2000 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# SCAN ENABLE
# scan_en is left free, so that its tree to every scan enable and test enable is timed, and the timer follows both
# inputs of each scan flop and keeps every clock gate open.
set_input_delay {*}$core_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# SCAN PORTS
set_input_delay {*}$core_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
