# Detailed route, with antenna repair on the real wires
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_rounds.tcl
read_db [stage_path 5_2_antenna.odb]
set_parasitics_model

set route_options [list -output_drc [stage_path reports/5_3_route_drc.rpt] -output_maze [stage_path logs/5_3_maze.log] \
  -drc_report_iter_step 5 -verbose 1]
route_with_antenna_repair $route_options 5_3_antenna

global_connect
write_db [stage_path 5_3_route.odb]

# Parasitics for the ECO stage, one file for each corner. The database is written first, because
# extraction drops the router's patches.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Each adjust_rc scales the extracted values, not the last adjusted ones
foreach {corner factor} $::env(CORNER_CAPACITANCE) {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef [stage_path 5_3_route_$corner.spef]
}
