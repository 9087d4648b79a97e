# LAYOUT PICTURE
# Cells, macros and, for a routed database, signal wiring; supply grid hidden.
# PICTURE_DB names the database in the results folder (3_place.odb unless
# given).
set database 3_place.odb
if { [info exists ::env(PICTURE_DB)] } {
  set database $::env(PICTURE_DB)
}
read_db $::env(RESULTS_DIR)/$database

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $::env(PICTURE)
