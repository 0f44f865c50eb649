# ----------------------------------------------------------------------------
# finish.mk  Route and ECO settings of the partition
# ----------------------------------------------------------------------------

# The ECO's global routes of run r25 stopped on GRT-0116 with one track
# over in gcells of Metal3 and Metal5 at x 770 to 792 um, east of the SRAM
# pair, where the rounds' SRAM pin buffers stand: eight gcells in round 0
# with Metal3 at 0.50, and one in round 3 at 0.40. Metal3 carries the
# horizontal wires past the pair.
export ECO_ROUTING_ADJUSTMENTS = 0.65 0.30 0.15 0.0
