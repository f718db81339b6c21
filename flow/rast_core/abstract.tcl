set results $::env(LAYOUT_RESULTS)

read_db $results/$::env(ABSTRACT_STAGE).odb

write_abstract_lef -bloat_occupied_layers $results/rast_core.lef
