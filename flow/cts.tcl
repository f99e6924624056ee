# Clock tree, then setup and hold repair at both corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/clock_pins.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/clock_rebuild.tcl
read_db [stage_path 3_4_place.odb]
read_mode_sdc flow
set_parasitics_model
set block [ord::get_db_block]

# A buffer at every switching port, so that the port's load and drive meet one known cell
buffer_ports -inputs -outputs
detailed_placement

# Slot clock gates at the middle of the core, where the tree's root branches, so that an idle slot
# stops its whole branch. They are fixed once legal, because the tree builder otherwise moves each
# gate to the middle of its own sinks.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x [expr {([$core xMin] + [$core xMax]) / 2}]
set gate_y [expr {([$core yMin] + [$core yMax]) / 2 - 2 * $row_height}]
set slot_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "g_slot*" $name] || [string first ".u_clock_gate." $name] < 0} continue
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  lappend slot_gates $inst
  set gate_y [expr {$gate_y + $row_height}]
}
detailed_placement
foreach inst $slot_gates {
  $inst setPlacementStatus FIRM
  puts "Slot gate [$inst getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}

# SRAM clock pins stay off the net while the tree is built, and join it early afterwards
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm A_CLK] disconnect
  lappend srams $inst
}

# Spare clock gates stay off the clock while the tree is built, since the builder cannot time through
# their tied enables and would balance their branches blind
set spare_gates {}
foreach inst [$block getInsts] {
  if {![string match "spare_*_clock_gate" [$inst getName]]} continue
  lappend spare_gates [list $inst [[$inst findITerm CLK] getNet]]
  [$inst findITerm CLK] disconnect
}

# Tree. The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks and
# the trunk from the pin is buffered at a fixed distance.
set_dont_use $::env(REPAIR_DONT_USE)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) -dont_use_dummy_load \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets
detailed_placement
rebuild_gated_branches "g_slot*.u_clock_gate.*" $::env(CLOCK_REBUILD_LIMIT) $::env(CLOCK_BALANCE_DRIVER) \
  $::env(CTS_SINK_BUFFER) clkbuf_gated
split_wide_clock_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]] clkbuf_split
detailed_placement

# The spare gates join the free-running tree of their clock at the nearest buffer with a free load,
# and the balance below hangs them again from timed arrivals, with their enables let go. Joined at
# the root, their wires across the core slowed the whole tree by 0.37 ns while the balance measured
# it, and every gate was then hung for that slower tree.
foreach entry $spare_gates {
  lassign $entry gate net
  lassign [free_tree [[$block findBTerm [clock_port $net]] getNet]] nodes
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  foreach node $nodes {
    set output [[$node findITerm X] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads >= 8} continue
    lassign [$node getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $output]
    }
  }
  [$gate findITerm CLK] connect [lindex $best 1]
}
release_spare_enables

# Port budgets now count from the tree's mean arrival, which the SDC finds once the tree is built
set ::clock_tree_built 1
read_mode_sdc flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Slow clock pins get their buffers before the balance, which then times them. A buffer changes the
# load of its net, so the pass is repeated until no pin is left over the limit.
for {set round 0} {$round < 3} {incr round} {
  set buffered [buffer_slow_clock_pins $::env(CLOCK_SLEW_LIMIT) [lindex $::env(CTS_BUFFERS) 0] clkbuf_slew_tree_$round]
  detailed_placement
  estimate_parasitics -placement
  if {!$buffered} break
}

# Registers far ahead of their tree's median are delayed before the branches are balanced to it
if {![info exists ::clock_balance_count]} { set ::clock_balance_count 0 }
delay_early_registers [[$block findBTerm clk] getNet] $::env(CLOCK_BALANCE_BUFFER) clkbal $::env(CLOCK_BALANCE_STEP)
foreach gate $slot_gates {
  delay_early_registers [[$gate findITerm GCLK] getNet] $::env(CLOCK_BALANCE_BUFFER) clkbal $::env(CLOCK_BALANCE_STEP)
}
detailed_placement
estimate_parasitics -placement

# The tree builder balances the gated branches from its own delay estimates, which left the slot
# branches 0.4 ns early and some small gated branches 0.4 ns late. The gates are hung again from
# timed arrivals.
balance_gated_branches [[$block findBTerm clk] getNet] $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_DRIVER) \
  clkbal $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_PASSES)
balance_gated_branches [[$block findBTerm hclk] getNet] $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_DRIVER) \
  clkbal $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_PASSES) "spare_*"

# Gates nested in a slot branch are balanced against the slot's own registers the same way. One
# such gate had left 0.45 ns of spread inside slot 3's branch.
foreach gate $slot_gates {
  balance_gated_branches [[$gate findITerm GCLK] getNet] $::env(CLOCK_BALANCE_BUFFER) \
    $::env(CLOCK_BALANCE_DRIVER) clkbal $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_TOLERANCE) \
    $::env(CLOCK_BALANCE_PASSES)
}
report_worst_slack -max -digits 3

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? -1 : [$path arrival]}]
}

# SRAMs clocked early. Their inputs need about 0.75 ns more hold at the slow corner than a flop's
# clock-to-output gives, and their reads gain what the clock is advanced, so each SRAM gets a buffer
# of its own on a tree node near it that arrives SRAM_CLOCK_ADVANCE ahead of the registers within
# 200 um. Only buffers of the free-running tree are candidates, found from the clock pin
# through buffers alone, so that no SRAM lands behind a clock gate.
set tree_nodes {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    lappend tree_nodes [list $inst [rise_arrival [sta::find_pin [$inst getName]/X]] $output]
    lappend nets $output
  }
}
set reach [expr {200 * [$block getDbUnitsPerMicron]}]
set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
foreach sram $srams {
  lassign [[$sram findITerm A_CLK] getAvgXY] found clock_x clock_y
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $clock_x) + abs($y - $clock_y) <= $reach} {
      lappend arrivals [rise_arrival $pin]
    }
  }
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  set target [expr {$median - $::env(SRAM_CLOCK_ADVANCE) * 1e-9}]
  # Nodes within one more advance of the target come first, and the nearest of them wins
  set best {}
  foreach node $tree_nodes {
    lassign $node inst arrival net
    if {$arrival < 0 || $arrival > $target} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads >= 8} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
    set rank [list [expr {$arrival < $target - $::env(SRAM_CLOCK_ADVANCE) * 1e-9}] $distance]
    if {![llength $best] || [lindex $rank 0] < [lindex $best 0 0]
        || ([lindex $rank 0] == [lindex $best 0 0] && $distance < [lindex $best 0 1])} {
      set best [list $rank $inst $arrival $net]
    }
  }
  lassign $best rank node arrival net
  set distance [lindex $rank 1]
  set name "clkbuf_sram_[lsearch $srams $sram]"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation {*}[$node getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set sram_net [odb::dbNet_create $block "${name}_clk"]
  $sram_net setSigType CLOCK
  [$buffer findITerm X] connect $sram_net
  [$sram findITerm A_CLK] connect $sram_net
  puts [format "SRAM %s: registers around it at %.3f ns, joined at %s (%.3f ns, %.0f um away)" [$sram getName] \
    [expr {$median * 1e9}] [$node getName] [expr {$arrival * 1e9}] [expr {$distance / 1000.0}]]
}

# A register that the tree left far from its buffer gets a buffer of its own beside it, which holds
# the slew at its clock pin. The H-tree joins a few scattered registers to its upper levels.
estimate_parasitics -placement
buffer_slow_clock_pins $::env(CLOCK_SLEW_LIMIT) [lindex $::env(CTS_BUFFERS) 0] clkbuf_slew
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 3 > [stage_path reports/4_0_tree_latency.txt]
report_corners 4_0_tree

# Repair at both corners, setup first. The hold margin covers the step from placement
# parasitics to extraction.
repair_timing -setup -skip_last_gasp
source $::env(FLOW_DIR)/stage_balance.tcl
repair_stage_slack
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Cells added here join the supplies by the grid's rules
global_connect

estimate_parasitics -placement
report_corners 4_1_cts
restore_spare_enables
write_db [stage_path 4_1_cts.odb]
