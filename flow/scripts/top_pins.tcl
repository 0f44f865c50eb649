# ----------------------------------------------------------------------------
# top_pins.tcl  Pin placement of the scanner top
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pins.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pitch  2.88

# ============================================================================
# South edge: each sample bus straight under its partition pins
# ============================================================================

# x of a partition pin, from the placed abstract
proc partition_pin_x {group pin} {
  set iterm [[[ord::get_db_block] findInst u_group$group] findITerm $pin]
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

for {set group 0} {$group < 4} {incr group} {
  for {set bit 0} {$bit < 24} {incr bit} {
    place_pin_at "samp${group}_data\[$bit\]" south [partition_pin_x $group "samp_data\[$bit\]"]
  }
  place_pin_at samp${group}_valid south [partition_pin_x $group samp_valid]
  place_pin_at grp_clk$group      south [partition_pin_x $group grp_clk]
}

# ============================================================================
# North edge: records, clocks, reset and test at the centre
# ============================================================================

set west_of_centre [ports_matching {scan_in* scan_mode scan_en rst_n rec_ready rec_valid}]
for {set bit 0} {$bit < 32} {incr bit} { lappend west_of_centre "rec_data\[$bit\]" }
set centre {core_clk scan_clk}
set east_of_centre {}
for {set bit 32} {$bit < 64} {incr bit} { lappend east_of_centre "rec_data\[$bit\]" }
lappend east_of_centre {*}[ports_matching {scan_out*}]

set middle [expr {$width / 2}]
place_pin_row $centre north [expr {$middle - $pitch / 2}] $pitch
place_pin_row [lreverse $west_of_centre] north [expr {$middle - 1.5 * $pitch}] [expr {-$pitch}]
place_pin_row $east_of_centre north [expr {$middle + 1.5 * $pitch}] $pitch

# ============================================================================
# Ring: in on the west edge, out on the east edge, level with the top band
# ============================================================================

set partition_top [expr {[[[$block findInst u_group0] getBBox] yMax] / double($dbu)}]
set band_middle [expr {($height + $partition_top) / 2}]
set ring_in  [ports_matching {ring_clk ring_in_frame ring_in*}]
set ring_out [ports_matching {ring_out_frame ring_out*}]
place_pin_row $ring_in  west [expr {$band_middle - [llength $ring_in]  * $pitch / 2}] $pitch
place_pin_row $ring_out east [expr {$band_middle - [llength $ring_out] * $pitch / 2}] $pitch

check_every_pin_placed
