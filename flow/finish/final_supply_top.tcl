# ----------------------------------------------------------------------------
# final_supply_top.tcl  Supply pins of kept cells joined before the final
#                       database is written (PRE_FINAL_REPORT_TCL)
# ----------------------------------------------------------------------------

# global_connect skips a cell marked do-not-touch (ODB-0383). The tree
# builder clones the ring clock mux and the delay cell ahead of it, and
# post_cts.tcl keeps every delay cell again, so on run t12 the clone of
# the ring scan delay line stood in its row with its VDD and VSS pins on no
# net, and sign-off's grid check failed on them. Each kept cell is freed,
# connected and kept again.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::info FLW 979 "[llength $kept] kept cells connected to their supplies"
