# Parasitics of the routed database for the ECO stage, in a session of its own: extract_parasitics
# drops the router's patch wires from the database it reads (9,868 Min_Area markers when a database
# was written after it), and the ECO keeps every wire that it does not touch. The stage then reads
# the SPEF written here.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
read_stage $::env(ECO_INPUT) both
set ::clock_tree_built 1
read_constraints [eco_sdc]
set_layers
extract_routed both
