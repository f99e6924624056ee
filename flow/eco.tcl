# Last setup and hold repair on the routed database, timed with its extracted parasitics
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_pins.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/route_rounds.tcl
read_db [stage_path 5_3_route.odb]
set ::clock_tree_built 1
read_mode_sdc flow
set_parasitics_model
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [stage_path 5_3_route_$corner.spef]
}
report_corners 5_4_routed

# Cells as they stand before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_dont_use $::env(REPAIR_DONT_USE)
global_route -start_incremental

# The tree stage judges clock slew on estimated wires. The routed ones can leave a far register
# over sign-off's limit, which then gets its buffer here. SRAM clock pins are left alone: in run 009
# a buffer added here on an SRAM clock cost 33 ps of hold on its address pins at the fast corner.
buffer_slow_clock_pins $::env(ECO_CLOCK_SLEW_LIMIT) [lindex $::env(CTS_BUFFERS) 0] clkbuf_eco 1

# The tree was balanced on placement estimates. Routed, the free-running branch came 0.15 ns later
# than the slot branches, so the gates are hung again on the extracted arrivals, the slot gates'
# nested gates too, ahead of the timing repair.
set ::clock_balance_count 0
release_spare_enables
set slot_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "g_slot*.u_clock_gate.*"]
set corrected_gates [correct_gated_branches [[$block findBTerm clk] getNet] $::env(CLOCK_BALANCE_BUFFER) \
  clkbal_eco $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_TOLERANCE)]
lappend corrected_gates {*}[correct_gated_branches [[$block findBTerm hclk] getNet] $::env(CLOCK_BALANCE_BUFFER) \
  clkbal_eco $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_TOLERANCE) "spare_*"]
foreach name $slot_gates {
  lappend corrected_gates {*}[correct_gated_branches [[[$block findInst $name] findITerm GCLK] getNet] \
    $::env(CLOCK_BALANCE_BUFFER) clkbal_eco $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_TOLERANCE)]
}
report_worst_slack -max -digits 3
delay_early_gated_registers * "g_slot*.u_clock_gate.*" $::env(CLOCK_BALANCE_BUFFER) clkbal_eco $::env(CLOCK_BALANCE_STEP)

# Nets that the repair changes lose their extracted parasitics. With no estimate behind them the
# resizer times them with wire-load models (EST-0027), that is with almost no wire: in run 013 it
# upsized a NAND2 that drives 77 fF and counted 0.33 ns of gain where sign-off found 0.18. Placement
# estimates are set up for every net first, and the extracted values are then read over them again,
# so that only the new clock buffers' nets and the nets that the repair changes are estimated.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [stage_path 5_3_route_$corner.spef]
}
report_corners 5_4_estimated

# The electrical repair mends the nets where antenna diodes took a load past the fanout limit of 8.
# It runs first, because after the timing repair has resized cells it stops on their nets' stale
# global routes (RSZ-0074). The margins cover the small change that routing the repaired nets
# again brings; without them an SRAM data output's net (72.5 fF against 64) and an SRAM data
# input's slew (0.599 ns against 0.595) came out just over sign-off's limits at the slow corner.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# repair_design leaves a net that a macro output drives over its margin: it cannot size the SRAM and
# did not buffer g_bank[1]'s A_DOUT[37] net (64.3 fF against 64, loads 190 um from the pin) in a
# trial build of run 024. Such a net gets a buffer at the pin, which then drives the long wire.
set macro_buffers 0
set cap_threshold [expr {$::env(ECO_MACRO_CAP_LIMIT) * 1e-12 * (1 - $::env(ECO_CAP_MARGIN) / 100.0)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [get_nets -of_objects [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    set capacitance [$net capacitance [sta::cmd_scene] max]
    if {$capacitance <= $cap_threshold} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::env(ECO_MACRO_BUFFER) -net $net \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_macro_buffer_$macro_buffers
    puts [format "ECO: %s/%s drives %.1f fF, buffered at the pin" [$inst getName] [[$iterm getMTerm] getName] \
      [expr {$capacitance * 1e15}]]
    incr macro_buffers
  }
}

# The core reset's tree stays out of the setup repair. With test_mode free, the flow times its
# recovery paths from the rst_n port through the test-mode mux at the functional period, which no
# mode has: sign-off times them from the second reset flip-flop in func and at 40 ns in shift. The
# 0.25 ns margin still took them in (+0.133 ns), and resizing the tree's routed buffers stopped the
# incremental global route with GRT-0703 (the first build with the memory reset).
set reset_root [$block findNet core_rst_n]
set reset_tree [list [[$reset_root getFirstOutput] getInst]]
set reset_nets [list $reset_root]
while {[llength $reset_nets]} {
  set net [lindex $reset_nets 0]
  set reset_nets [lrange $reset_nets 1 end]
  lappend reset_tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    lappend reset_tree $inst
    lappend reset_nets [[$inst findITerm X] getNet]
  }
}
set reset_tree [lmap object $reset_tree {expr {[$object isDoNotTouch] ? [continue] : $object}}]
foreach object $reset_tree {
  $object setDoNotTouch 1
}
puts "ECO: [llength $reset_tree] nets and buffers of the core reset tree left out of the setup repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
foreach object $reset_tree {
  $object setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# repair_design leaves a pin whose slew is over its limit only through the wire's own degradation,
# as an SRAM data input 236 um from its sg13g2_buf_1 driver was (0.599 ns against 0.595, run 021).
# The driver of each slew violator left is taken up one drive strength, up to three times.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}
for {set round 0} {$round < 3} {incr round} {
  set upsized 0
  foreach name [slew_violators] {
    # The report prints instance names without the escapes that the timer's lookup needs
    set slash [string last / $name]
    set pin [sta::find_pin "[string map {[ \[ ] \]} [string range $name 0 $slash-1]][string range $name $slash end]"]
    if {$pin eq "NULL"} {
      puts "ECO: slew violator $name not found"
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> base strength]} continue
    set bigger ""
    foreach size {2 4 8 16} {
      if {$size > $strength && [[ord::get_db] findMaster ${base}_$size] ne "NULL"} { set bigger ${base}_$size; break }
    }
    if {$bigger eq ""} continue
    replace_cell [$inst getName] $bigger
    puts "ECO: [$inst getName] $master -> $bigger for the slew at $name"
    incr upsized
  }
  if {!$upsized} break
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [stage_path 5_3_route_$corner.spef]
  }
}

# Only new and resized cells may move. The others are locked while the legalizer runs.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] new or resized cells"

# A gate whose chain changed keeps its cell, but its clock net is routed again too
lappend changed {*}$corrected_gates

# Nets on the changed cells lose their wires, so that the router takes them afresh
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $rerouted $net] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $net
  }
}
puts "ECO: [llength $rerouted] nets to route again"
restore_spare_enables
global_route -end_incremental

route_with_antenna_repair [list -output_drc [stage_path reports/5_4_eco_drc.rpt] -verbose 1] 5_4_eco_antenna
check_placement -verbose
global_connect
write_db [stage_path 5_4_eco.odb]
