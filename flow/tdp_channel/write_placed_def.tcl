# Placed DEF for checks and pictures
write_def $::env(RESULTS_DIR)/3_place.def
puts "write_placed_def: $::env(RESULTS_DIR)/3_place.def"
