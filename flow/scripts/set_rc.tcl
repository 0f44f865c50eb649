# ----------------------------------------------------------------------------
# set_rc.tcl  Wire and via resistance for estimates and extraction
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's table gives each cut a tenth of the resistance in the
# kit's technology LEF, which sign-off extracts with. Routed timing read
# 1.5 ns better in the flow than at sign-off on one partition (run r10), so
# every cut gets its LEF value back here (kOhm, as set_layer_rc takes it).
set_layer_rc -via Via1    -resistance 20.0E-3
set_layer_rc -via Via2    -resistance 20.0E-3
set_layer_rc -via Via3    -resistance 20.0E-3
set_layer_rc -via Via4    -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# ============================================================================
# Wire capacitance from sign-off's extraction
# ============================================================================

# The platform's capacitance table reads low against the kit's extraction
# in the top's crowded band. On t7's routed top, a fit of 13,555 nets
# (median error 7 %) gave Metal5 0.256 fF/um against the table's 0.086 and
# Metal3 0.238 against 0.183, so repair at global route saw long nets at
# half their load and left weak drivers on them. Placement estimates read
# 1.45 times low on both signal and clock nets. A level that sets
# WIRE_CAPACITANCE (layer and pF/um pairs) takes these values instead.
#
# set_layer_rc with -capacitance alone sets the layer's resistance to zero,
# so each layer takes its resistance from the platform's table again (runs
# t10 and r19 were estimated without wire resistance, and t10's final IR
# report stopped on PSM-0021).
if {[info exists ::env(WIRE_CAPACITANCE)] && $::env(WIRE_CAPACITANCE) ne ""} {
  set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
  set layer_resistance [dict create]
  foreach line [split [read $platform] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer resistance]} {
      dict set layer_resistance $layer $resistance
    }
  }
  close $platform
  foreach {layer capacitance} $::env(WIRE_CAPACITANCE) {
    set_layer_rc -layer $layer -resistance [dict get $layer_resistance $layer] -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance $::env(WIRE_CAPACITANCE_SIGNAL)
  if {[info exists ::env(WIRE_CAPACITANCE_CLOCK)] && $::env(WIRE_CAPACITANCE_CLOCK) ne ""} {
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance $::env(WIRE_CAPACITANCE_CLOCK)
  }
}
