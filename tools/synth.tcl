# SETTINGS
# The settings follow the script name as pairs of name and value.
set top [dict get $argv top]
set out [dict get $argv out]
set sdc [dict get $argv sdc]
set files [dict get $argv files]
file mkdir $out

# LIBRARIES
# The first file sets the time unit, so the kit's cells (ps) go ahead of the macros (ns).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour [dict get $argv flavours] {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty {*}$libs {*}[dict get $argv macro_libs]

# Every flop needs a scan twin for the layout's swap, so DFFHQx4, the set-reset flop and the latches are barred.
# Scan flops come from the layout flow and clock gates only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}

# DESIGN
set blackbox_options {}
foreach module [dict get $argv blackboxes] {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$files
if {[llength [dict get $argv resets]]} {
  set_reset_inputs [dict get $argv resets]
}

# REGISTERS
# Registers keep their RTL names and values, so that the sign-off's register-by-register proof finds each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ESTIMATE
# The leakier flavour is priced up so that SLVT stays on the late paths, at most a quarter of the cells.
# Port budgets count from the registers' mean clock arrival, so the tree's depth is not charged to the ports.
# A further 5% on the paths leaves room for what placement and the tree lose.
set_layout_estimate -figures [list leak_price [dict get $argv leak_price] latency 0 derate 0.05]
set_thread_count [dict get $argv threads]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

# NETLIST
write_netlist $out/$top.v
file copy -force $sdc $out/$top.sdc
