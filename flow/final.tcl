# Final database, DEF, netlists, abstract and parasitics
source $::env(FLOW_DIR)/load.tcl
read_db [stage_path 5_5_fill.odb]
set_parasitics_model

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose
report_design_area

# The database and DEF go out before extraction, which drops the router's patches
write_db [stage_path final.odb]
write_def [stage_path final.def]

# Hand-off netlists and abstract
file mkdir [stage_path handoff]
write_verilog [stage_path handoff/$::env(DESIGN_TOP).v]
write_verilog -include_pwr_gnd [stage_path handoff/$::env(DESIGN_TOP)_pg.v]
write_abstract_lef -bloat_occupied_layers [stage_path handoff/$::env(DESIGN_TOP).lef]

# Parasitics: nominal for the hand-off, and the slow and fast corners' own for the final timing
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_path handoff/$::env(DESIGN_TOP).spef]
# The typical corner takes the nominal extraction
write_spef [stage_path final_typ.spef]
# Each adjust_rc scales the extracted values, not the last adjusted ones
foreach {corner factor} $::env(CORNER_CAPACITANCE) {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef [stage_path final_$corner.spef]
}
