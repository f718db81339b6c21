source flow/rast_tile/setup.tcl

read_db $results/5_route.odb

# CHECKS
check_placement
check_supplies {VDD VSS}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
