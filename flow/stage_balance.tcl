# Stage balance. The requirements ask for the sample-path stages' worst setup slacks to lie within
# 1.5 ns of each other. The combiner's sum stage ends with 2.8 to 3.3 ns of slack at the slow corner,
# by where the placer puts the combiner, while the multiply and phase stages ended at 1.2 to 1.4 ns:
# no path of theirs failed, so repair had left their wide select nets (take_high into the
# multiplier) on chains of the smallest buffers. This pass gives the capture clock of every stage
# register STAGE_SETUP_MARGIN ns more setup uncertainty than the 0.225 ns that
# constraints/func_clocks.sdc gives clk (a pin's uncertainty replaces its clock's), repairs setup, and
# takes the pin uncertainty off again. Recovery checks are off while the margin stands, since pin
# uncertainty applies to the registers' clear pins as well. Nothing is excepted: the margin only
# tightens, and only for this pass.
source $::env(FLOW_DIR)/sample_stages.tcl

proc repair_stage_slack {} {
  set pins {}
  foreach cell [get_cells *] {
    set name [string map {\\ ""} [get_full_name $cell]]
    foreach {stage pattern} $::sample_stages {
      if {[regexp $pattern $name]} {
        lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
        break
      }
    }
  }
  if {![llength $pins]} { error "stage balance: no sample-path stage register found" }
  set uncertainty [expr {0.225 + $::env(STAGE_SETUP_MARGIN)}]
  set ::sta_recovery_removal_checks_enabled 0
  set_clock_uncertainty -setup $uncertainty $pins
  puts "Stage balance: setup uncertainty $uncertainty ns on [llength $pins] stage registers"
  report_worst_slack -max -digits 3
  repair_timing -setup -skip_last_gasp
  report_worst_slack -max -digits 3
  unset_clock_uncertainty -setup $pins
  set ::sta_recovery_removal_checks_enabled 1
}
