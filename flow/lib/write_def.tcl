# Placed DEF for a picture

read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb
write_def $::env(PICTURE_DEF)
puts "picture: $::env(PICTURE_DEF) from $::env(PICTURE_STAGE)"
