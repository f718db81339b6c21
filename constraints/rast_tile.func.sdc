# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# FUNCTIONAL MODE
# Functional mode is the mode with scan_en low. Holding it there also closes the scan inputs of every flop.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {chain_in_ready chain_out_data[*] chain_out_valid}]
set_load 10 [get_ports {mem_ren[*] mem_raddr[*] mem_wen[*] mem_waddr[*] mem_wmask[*] mem_wdata[*]}]
set_load 10 [get_ports {gray_data[*] gray_valid}]

set_load 10 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# CHAIN
set chain_inputs [get_ports {chain_in_data[*] chain_in_valid chain_out_ready}]
set chain_outputs [get_ports {chain_in_ready chain_out_data[*] chain_out_valid}]
set_input_delay {*}$core_clock -max 350 $chain_inputs
set_input_delay {*}$core_clock -min 0 $chain_inputs
set_output_delay {*}$core_clock -max 350 $chain_outputs
set_output_delay {*}$core_clock -min 0 $chain_outputs

# NORTH MEMORY PORTS
set memory_outputs [get_ports {mem_ren[*] mem_raddr[*] mem_wen[*] mem_waddr[*] mem_wmask[*] mem_wdata[*]}]
set_output_delay {*}$core_clock -max 650 $memory_outputs
# The register files need 50 ps of hold on every input. The tile holds its outputs that long after its mean clock
# arrival, which the top gives the macro clock pins, so that the hold buffers sit in the tile and not in the top's
# macro channels.
set_output_delay {*}$core_clock -min -50 $memory_outputs
set_input_delay {*}$core_clock -max 650 [get_ports {mem_rdata[*]}]
set_input_delay {*}$core_clock -min 150 [get_ports {mem_rdata[*]}]

# GRAY PORT
set_output_delay {*}$core_clock -max 450 [get_ports {gray_data[*] gray_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {gray_data[*] gray_valid}]
set_input_delay {*}$core_clock -max 450 [get_ports gray_ready]
set_input_delay {*}$core_clock -min 0 [get_ports gray_ready]

# RESET AND SCAN ENABLE
set_input_delay {*}$core_clock -max 500 [get_ports {rst_n scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_en}]

# SCAN PORTS
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
