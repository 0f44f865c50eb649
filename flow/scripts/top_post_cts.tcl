# ----------------------------------------------------------------------------
# top_post_cts.tcl  Top's steps after the clock tree
# ----------------------------------------------------------------------------

# Tree roots over the fanout limit
# Where a gated or leaf tree is compact, the tree builder leaves out the
# levels of its H-tree that would have no wire, and its root then drives
# all 16 or 32 branch buffers (run t14: eight roots, up to 32 against the
# kit's 8). Each such root gets one buffer for every 8 of its loads, beside
# them, which delays all of its sinks alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {![string match clknet_0_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getName] $x $y]
    }
  }
  set count [llength $loads]
  if {$count <= 8} continue
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -real -index 1 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
    set buffer "[string map {clknet_0_ clksplit_} [$net getName]]_$group"
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap member $members {get_pins [lindex $member 0]}] \
      -location $location -buffer_name $buffer -net_name ${buffer}_net
  }
  utl::info FLW 980 "[$net getName]: $count loads split over $groups buffers"
}

# top_clock_trunk.tcl clones each clock gate once for every leaf that holds
# its registers, and connects every clone's enable to the gate's enable
# net. Those nets then run along the band to gates up to 3.4 mm apart with
# no buffer, since repair_design ran before the cloning and the timing
# repair after the tree does not rebuffer. On run t11 after the tree, the
# merger's region_load net loaded a nand2_2 with 0.82 pF (3.9 ns slew,
# setup -2.75 ns), and on t10's routed top the head gates' enables were
# its five slew misses (up to 4.73 ns). The design is repaired here against
# the placement estimates, with the margins of the later stages, before
# the timing repair in post_cts.tcl.
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_POST_CTS_SLEW_MARGIN) -cap_margin $::env(TOP_POST_CTS_CAP_MARGIN)

source $::env(FLOW_SCRIPTS)/post_cts.tcl
