# Liberty view of the block for one mode and corner, for the chip's timing.
#
# Each corner has a session of its own: with several corners loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the chip.
#
# The ports are left without drivers. Sign-off drives every input from sg13g2_buf_4, and
# write_timing_model counts a port's driving cell into each arc from it, the clock ports' too, so
# that every clock-to-output and setup arc would carry the delay of a buffer that the chip does not
# have (0.04 to 0.06 ns at the fast corner on run 013's database). The chip times its own drivers
# into the pins' capacitance. set_driving_cell is made a no-op while the mode's constraints are read;
# the hand-off SDC (flow/views.tcl) keeps the drivers as sign-off read them.
source $::env(FLOW_DIR)/load.tcl
read_db [stage_path final.odb]
read_spef [stage_path final_$::env(CORNERS).spef]
set ::clock_tree_built 1
set mode $::env(MODE)

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::drivers_left_out
}
set ::drivers_left_out 0
read_mode_sdc $mode
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$::drivers_left_out == 0} {
  puts "ERROR: the $mode constraints set no port driver, so the view would not differ from sign-off's"
  exit 1
}
puts "timing model: $::drivers_left_out set_driving_cell commands left out"
set_propagated_clock [all_clocks]

set view [stage_path handoff/$::env(DESIGN_TOP)_${mode}_$::env(CORNERS)]
write_timing_model -library_name $::env(DESIGN_TOP)_${mode}_$::env(CORNERS) -cell_name $::env(DESIGN_TOP) $view.lib
