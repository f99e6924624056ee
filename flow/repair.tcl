# Electrical and setup repair on the placed, stitched netlist
source $::env(FLOW_DIR)/load.tcl
read_db [stage_path 3_2_scan.odb]
read_mode_sdc flow
set_parasitics_model
set_dont_use $::env(SYNTH_DONT_USE)

estimate_parasitics -placement

# The buffers of one pass leave some long or crowded nets that only the next pass sees
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_design
  puts "Electrical violations after pass $pass: slew [sta::max_slew_violation_count],\
    capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
  if {[electrical_violations] == 0} break
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Setup repair at placement. Removing ABC's buffers leaves the fanout limit of 8 to repair_design,
# whose trees of small buffers put several nanoseconds on the deep paths until they are sized here.
report_worst_slack -max -digits 3
repair_timing -setup -skip_last_gasp
report_worst_slack -max -digits 3
report_tns -digits 3

# Every sample-path stage is brought to STAGE_SETUP_MARGIN of slack (flow/stage_balance.tcl)
source $::env(FLOW_DIR)/stage_balance.tcl
repair_stage_slack

# Cells added here join the supplies by the grid's rules
global_connect

write_db [stage_path 3_3_repair.odb]
