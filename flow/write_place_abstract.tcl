# LEF abstract of the placed design, for the drop-in check of pins and outline

read_db $::env(TNR_PLACED_ODB)
write_abstract_lef -bloat_occupied_layers $::env(TNR_PLACED_LEF)
