# ----------------------------------------------------------------------------
# picture.tcl  Placement picture of a level
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_place.odb

# Cells and macros, without the supply nets over them
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) $::env(REPORTS_DIR)/3_place.png
