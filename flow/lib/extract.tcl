# The database is read from its DEF, since the router's databases are of a
# newer schema than OpenROAD reads.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The kit's LEF gives the cuts no resistance, so they take the values of the
# platform's wire settings, which are in kilohms.
set platform $::env(FLOW_HOME)/platforms/asap7
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
}
close $channel

# EXTRACTION
# The kit has one set of rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
