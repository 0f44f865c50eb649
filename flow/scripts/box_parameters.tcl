# ----------------------------------------------------------------------------
# box_parameters.tcl  Parameters off the black-box partition instances
# ----------------------------------------------------------------------------

# The black-box partition instances keep the module's parameters, and the
# static timer cannot read a parameterized instance, so they are removed.
# The partition is never built from this netlist.
set dump_file $::env(OBJECTS_DIR)/box_parameters.txt
tee -q -o $dump_file dump t:mds_group

set dump [open $dump_file]
set names {}
foreach line [split [read $dump] "\n"] {
  if {[regexp {^\s+parameter \\(\S+)} $line -> name]} {
    lappend names $name
  }
}
close $dump

foreach name [lsort -unique $names] {
  setparam -unset $name t:mds_group
}
