# Partition abstract

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# Block every layer that the partition uses, so that the top routes only over it
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "abstract: wrote $::env(ABSTRACT_LEF) from $::env(ABSTRACT_STAGE)"
