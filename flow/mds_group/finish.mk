# ----------------------------------------------------------------------------
# finish.mk  Route and ECO settings of the partition
# ----------------------------------------------------------------------------

# The ECO's global route of run r25 stopped on GRT-0116 with one track over
# in eight gcells of Metal3 and Metal5 at x 770 to 792 um, east of the SRAM
# pair, where the first round's SRAM pin buffers stand. Metal3 carries the
# horizontal wires past the pair, and at 0.40 the same round left none.
export ECO_ROUTING_ADJUSTMENTS = 0.65 0.40 0.15 0.0
