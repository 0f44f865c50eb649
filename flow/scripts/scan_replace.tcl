# ----------------------------------------------------------------------------
# scan_replace.tcl  Swap every flop to its scan twin
# ----------------------------------------------------------------------------

# This runs ahead of the power grid, because scan_replace crashes on a
# database that already holds the grid.
set block [ord::get_db_block]
set flops_before [llength [lmap inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set inst
}]]

scan_replace

# Every flop on sg13g2_sdfrbpq_1
set others {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} continue
  incr flops
  if {$master ne "sg13g2_sdfrbpq_1"} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others] || $flops != $flops_before} {
  utl::error FLW 920 "scan swap left [llength $others] flops unswapped of $flops, first: [lrange $others 0 4]"
}
utl::info FLW 921 "$flops flops on sg13g2_sdfrbpq_1"
