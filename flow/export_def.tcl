# Placed design as DEF

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(PLACED_DEF)
puts "export: wrote $::env(PLACED_DEF)"
