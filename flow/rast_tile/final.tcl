source flow/rast_tile/setup.tcl

read_db $results/5_3_vt.odb

# CHECKS
check_placement
check_supplies {VDD VSS}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $results/6_final.spef
