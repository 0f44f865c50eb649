# ----------------------------------------------------------------------------
# eco_extract.tcl  Extraction of a routed database in a session of its own
# ----------------------------------------------------------------------------

# Started by eco_repair.tcl ahead of an incremental round. Extraction
# rewrites the wires of the database that it reads: in trial t25e, ten
# port nets whose wires the round kept came out with diagonal segments,
# and the round's detailed route stopped on them (DRT-1010). This session
# extracts ECO_EXTRACT_DB (a file of RESULTS_DIR) at the kit's nominal
# rules into ECO_EXTRACT_SPEF, and the round scales it for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
