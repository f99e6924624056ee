# Final timing reports and the hand-off SDC for one mode and corner, with sign-off's constraints. Each
# corner has a session of its own. The Liberty view is written by flow/timing_model.tcl.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
read_db [stage_path final.odb]
read_spef [stage_path final_$::env(CORNERS).spef]
set ::clock_tree_built 1
set mode $::env(MODE)
read_mode_sdc $mode
set_propagated_clock [all_clocks]

report_corners 6_final_${mode}_$::env(CORNERS)
report_clock_latency -digits 3 > [stage_path reports/6_final_${mode}_$::env(CORNERS)_latency.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [stage_path reports/6_final_${mode}_$::env(CORNERS)_electrical.txt]

set view [stage_path handoff/$::env(DESIGN_TOP)_${mode}_$::env(CORNERS)]
write_sdc -no_timestamp $view.sdc
