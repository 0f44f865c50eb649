# ----------------------------------------------------------------------------
# top_pockets.tcl  No cells in the pockets beside the top SRAMs
# ----------------------------------------------------------------------------

# The band's cells also fill the rows beside each top SRAM, above the band,
# up to the core's north edge. Their nets into the band turn round the
# SRAM's lower corner, where the rows under the SRAM's pin edge are full,
# and the global router, which keeps its overflow, then cut the corner
# over the SRAM. There Metal2 to Metal4 belong to the macro and Metal5 to
# the grid's straps, so those gcells have no track at all, and the
# detailed route shorted the nets to the supply and ran for hours on one
# thread (t25b, t26 and t27, records 2.57 and 2.58). With these pockets
# held free (trial x5 on t27's synthesis), the global route's overflow
# fell from 142 to 13 tracks before repair, and no net used a gcell
# without capacity.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {round($::env(TOP_SRAM_POCKET) * $dbu)}]
set pockets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mds_group"} continue
  set box [$inst getBBox]
  foreach {x0 x1} [list [expr {[$box xMin] - $width}] [$box xMin] \
                        [$box xMax] [expr {[$box xMax] + $width}]] {
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
    incr pockets
  }
}
utl::info FLW 958 "$pockets placement blockages of $::env(TOP_SRAM_POCKET) um beside the top SRAMs"
