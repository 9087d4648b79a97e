# LAYOUT PICTURE
# Placed cells and macros, supply grid hidden.
read_db $::env(RESULTS_DIR)/3_place.odb

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $::env(PICTURE)
