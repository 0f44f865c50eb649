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
