# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a level at one stage
# ----------------------------------------------------------------------------

set stage 3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The display controls of the GUI are ignored in a batch session, so the
# supply nets and instance names are hidden through save_image itself.
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(REPORTS_DIR)/$stage.png
