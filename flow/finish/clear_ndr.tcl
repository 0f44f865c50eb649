# ----------------------------------------------------------------------------
# clear_ndr.tcl  Clock nets routed on default rules
# ----------------------------------------------------------------------------

# Where global route overflows, it drops the clock nets' double-spacing
# rules a few nets at a time, each followed by ten more iterations, which
# at the top's 2,041 clock nets did not end in 30 minutes. The rules are
# taken off before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 980 "non-default rule taken off $cleared nets"
