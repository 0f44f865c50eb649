# ----------------------------------------------------------------------------
# top_release.tcl  Placed registers released after global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/check_constraints.tcl

# The registers that top_regions.tcl placed may now be resized and
# legalized like any other cell
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "FIRM"} continue
  $inst setPlacementStatus PLACED
  incr released
}
utl::info FLW 957 "$released placed registers released"
