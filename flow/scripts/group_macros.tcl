# ----------------------------------------------------------------------------
# group_macros.tcl  Summarizer SRAM pair of the partition
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set srams [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
if {[llength $srams] != 2} {
  utl::error FLW 910 "expected the summarizer SRAM pair, found: $srams"
}
lassign $srams upper lower

# Back-to-back pair against the north-west corner
set master  [[$block findInst $upper] getMaster]
set height  [expr {[$master getHeight] / double($dbu)}]
set west    [expr {[$core xMin] / double($dbu)}]
set north   [expr {[$core yMax] / double($dbu)}]
set channel $::env(SRAM_CHANNEL)

# The upper SRAM keeps its pins on its south edge and the lower one is
# mirrored, so both pin rows face the channel that holds their registers.
set upper_y [expr {$north - $height}]
set lower_y [expr {$upper_y - $channel - $height}]
place_macro -macro_name $upper -location [list $west $upper_y] -orientation R0
place_macro -macro_name $lower -location [list $west $lower_y] -orientation MX
