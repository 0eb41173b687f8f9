# Filler and detailed routing
source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $stage_dir/global_route.odb
set_layers

# Plain fillers only: decap cells beside the rails break Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies

detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
  -or_seed 1 -verbose 1
write_stage
