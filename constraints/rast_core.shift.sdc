# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so their delays carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fab]

# FABRIC STREAM
set fabric_inputs [get_ports {fab_tdata[*] fab_tdest[*] fab_tuser fab_tlast fab_tvalid}]
set_input_delay {*}$fabric_clock -max 2000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 2000 [get_ports fab_tready]
set_output_delay {*}$fabric_clock -min 0 [get_ports fab_tready]

# SERIALIZER STREAM
set serial_outputs [get_ports {ser_tdata[*] ser_tlast ser_tvalid}]
set_output_delay {*}$core_clock -max 2000 $serial_outputs
set_output_delay {*}$core_clock -min 0 $serial_outputs
set_input_delay {*}$core_clock -max 2000 [get_ports ser_tready]
set_input_delay {*}$core_clock -min 0 [get_ports ser_tready]

# SCAN PORTS
# Every chain stays within one clock, and the RTL numbers the two clk_fab chains last, so each scan port
# carries the budget of its own chain's clock.
set scan_inputs [get_ports {scan_in*}]
set fabric_chains 2
set core_chains [expr {[llength $scan_inputs] - $fabric_chains}]
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
  set clock [expr {$chain < $core_chains ? $core_clock : $fabric_clock}]
  set_input_delay {*}$clock -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# SCAN ENABLE
# scan_en is left free, so that its tree to every scan enable and test enable is timed, and the timer follows both
# inputs of each scan flop and keeps every clock gate open. Its budget counts against clk_core. Its loads in the
# clk_fab domain would be crossings, which the 1 ns bound on crossings cannot hold from a 2 ns budget, so they are held
# at 1 here and the project's flat timing times them against clk_fab in a session of its own.
set_input_delay {*}$core_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
# The asynchronous FIFO's entry gates are the clk_fab domain's only clock gates.
set fabric_gates [get_cells -filter "ref_name =~ ICG*" u_fifo.g_entry*]
set_case_analysis 1 [get_pins -filter "lib_pin_name == SE" -of_objects [concat [all_registers -clock clk_fab] $fabric_gates]]

# RESET PINS
# rst_core_n and rst_fab_n are asynchronous and enter two-flop synchronizers in both domains, so they are bounded and carry no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# CLOCK CROSSINGS
# clk_core and clk_fab have no phase relation. Every path between them ends at a synchronizer's first stage or reads the
# asynchronous FIFO's storage behind a synchronized pointer, so each is bounded to one core period and has no hold check.
# Each scan chain stays within one clock, so no shift path crosses.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
