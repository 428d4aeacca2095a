read_db $::env(HANDOFF_DB)

# every layer in use is closed over the whole outline, the supply pins on M8 and M9 included
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
