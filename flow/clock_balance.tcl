# Balancing of the gated branches of a built clock tree against its free-running registers

proc clock_pin_arrival {name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
  return [expr {$path eq "NULL" ? -1 : [$path arrival] * 1e9}]
}

# Arrivals are read from the timing graph, which a report brings up to date
proc update_arrivals {} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# OpenSTA passes no clock edge through a gate with a tied enable, which leaves the spare flip-flops
# untimed in every mode. The spare gates' enables are let go while a stage balances and repairs, and
# tied again inside the stage's incremental routing, so that the router sees the tie nets whole.
proc release_spare_enables {} {
  set ::spare_enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_clock_gate" [$inst getName]]} continue
    set iterm [$inst findITerm GATE]
    lappend ::spare_enables [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "Spare gate enables let go: [llength $::spare_enables]"
}

proc restore_spare_enables {} {
  foreach entry $::spare_enables {
    lassign $entry iterm net
    $iterm connect $net
  }
  puts "Spare gate enables tied again: [llength $::spare_enables]"
  set ::spare_enables {}
}

# The clock port behind a net, through buffers
proc clock_port {net} {
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_clock_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  error "no clock port behind net [$net getName]"
}

# Free-running tree from a root net: its buffers, the gates that hang on it, and its registers
proc free_tree {root} {
  set nodes {}
  set gates {}
  set registers {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend nodes $inst
        lappend nets $output
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $nodes $gates $registers]
}

# Register clock pins behind a gate, through buffers and nested gates
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[is_clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$iterm isClocked]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $registers
}

# A branch that OpenSTA cannot time is left where it hangs
proc timed {pins} {
  foreach pin $pins {
    if {[clock_pin_arrival $pin] < 0} {
      return 0
    }
  }
  return 1
}

# Middle of the arrivals' range, so that a branch's earliest and latest registers both fall inside
# the free-running ones
proc middle_arrival {pins} {
  set arrivals [lmap pin $pins { clock_pin_arrival $pin }]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# A chain of buffers from a node to a gate's clock input. The first buffer stands at the node, so
# that a long wire to the gate loads the chain and not the tree, and the others at the gate.
proc hang_gate {block gate net count master prefix {node_location {}} {driver_master {}}} {
  set clock_input [$gate findITerm CLK]
  $clock_input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "${prefix}_$::clock_balance_count"
    incr ::clock_balance_count
    if {$index == 0 && [llength $node_location]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] $name]
      $buffer setLocation {*}$node_location
    } else {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $buffer setLocation {*}[$gate getLocation]
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $clock_input connect $net
}

# The chain buffer next to a gate, taken out
proc unhang_one {gate prefix} {
  set clock_input [$gate findITerm CLK]
  set net [$clock_input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match "${prefix}_*" [$driver getName]]} { return 0 }
  set input [[$driver findITerm A] getNet]
  $clock_input disconnect
  $clock_input connect $input
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# Length of the chain in front of a gate
proc chain_length {gate prefix} {
  set count 0
  set iterm [$gate findITerm CLK]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match "${prefix}_*" [$driver getName]]} { return $count }
    incr count
    set iterm [$driver findITerm A]
  }
}

# Each gate on the free tree is hung again, through a chain of buffers, from the tree node that
# brings the middle of its registers' arrivals to that of the free-running registers. Chains are
# rounded down, then corrected after placement from the arrivals then timed. The root is the clock
# port's net, or a slot gate's output for the gates nested in its branch.
proc balance_gated_branches {root master driver_master prefix step_ns tolerance_ns passes {gate_pattern *}} {
  set block [ord::get_db_block]
  if {![info exists ::clock_balance_count]} { set ::clock_balance_count 0 }
  update_arrivals
  lassign [free_tree $root] nodes gates registers
  if {![llength $gates] || ![llength $registers]} { return $::clock_balance_count }
  set target [middle_arrival $registers]
  puts [format "Clock balance: %d gates under %s, %d free registers at %.3f ns" [llength $gates] [$root getName] \
    [llength $registers] $target]

  # Node arrivals and free fanout; the kit's fanout limit of 8 holds on clock nets too
  array set node_arrival {}
  array set node_load {}
  foreach node $nodes {
    set node_arrival($node) [clock_pin_arrival "[$node getName]/X"]
    set node_load($node) 0
    foreach iterm [[[$node findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr node_load($node) }
    }
  }

  set plan {}
  foreach gate $gates {
    if {![string match $gate_pattern [$gate getName]]} continue
    set pins [gated_registers $gate]
    if {![llength $pins] || ![timed $pins]} continue
    set gate_arrival [clock_pin_arrival "[$gate getName]/CLK"]
    set branch_delay [expr {[middle_arrival $pins] - $gate_arrival}]
    set wanted [expr {$target - $branch_delay}]
    if {abs($gate_arrival - $wanted) <= $tolerance_ns} continue

    # Nearest node with a free load that leaves a whole number of stages
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    foreach node $nodes {
      set arrival $node_arrival($node)
      if {$arrival > $wanted + $tolerance_ns || $node_load($node) >= 8} continue
      lassign [$node getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
      set stages [expr {max(0, int(($wanted - $arrival) / $step_ns))}]
      if {$distance > $::env(CLOCK_BALANCE_REACH) && $stages == 0} continue
      set cost [expr {$distance + 50.0 * $stages}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $node $stages $arrival $distance]
      }
    }
    if {![llength $best]} {
      puts [format "Clock balance: %s wants %.3f ns, earlier than every free node" [$gate getName] $wanted]
      continue
    }
    lassign $best cost node stages arrival distance
    set old_net [[$gate findITerm CLK] getNet]
    foreach other $nodes {
      if {[[$other findITerm X] getNet] eq $old_net} { incr node_load($other) -1 }
    }
    incr node_load($node)
    # A spare gate drives no register in the functional mode, so its chain starts from a small buffer:
    # the large one loaded the trunk nodes that it hung on and slowed every register behind them
    set head $driver_master
    if {[string match "spare_*_clock_gate" [$gate getName]]} { set head $::env(CLOCK_BALANCE_SPARE_DRIVER) }
    hang_gate $block $gate [[$node findITerm X] getNet] $stages $master $prefix [$node getLocation] $head
    lappend plan [list $gate $wanted [expr {$distance > $::env(CLOCK_BALANCE_REACH)}]]
    puts [format "Clock balance: %s at %.3f ns wants %.3f, hung on %s (%.3f ns, %.0f um) through %d buffers" \
      [$gate getName] $gate_arrival $wanted [$node getName] $arrival $distance $stages]
  }
  detailed_placement
  update_arrivals

  # Corrections from the timed arrivals: buffers added at the gate, or taken out there down to
  # the one that drives a long wire from the node
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed 0
    foreach entry $plan {
      lassign $entry gate wanted far
      set arrival [clock_pin_arrival "[$gate getName]/CLK"]
      set error [expr {$wanted - $arrival}]
      set stages [expr {abs($error) <= $tolerance_ns ? 0 : ($error > 0 ? 1 : -1) * max(1, round(abs($error) / $step_ns))}]
      if {$stages > 0} {
        hang_gate $block $gate [[$gate findITerm CLK] getNet] $stages $master $prefix
      } elseif {$stages < 0} {
        set stages [expr {-min(-$stages, max(0, [chain_length $gate $prefix] - $far))}]
        for {set index 0} {$index > $stages} {incr index -1} { unhang_one $gate $prefix }
      }
      if {$stages == 0} continue
      incr changed
      puts [format "Clock balance pass %d: %s at %.3f ns wants %.3f, %+d buffers" $pass [$gate getName] \
        $arrival $wanted $stages]
    }
    if {!$changed} break
    detailed_placement
    update_arrivals
  }
  return $::clock_balance_count
}

# A chain of count buffers in front of one register clock pin, placed at the register
proc delay_clock_pin {block pin count master prefix} {
  lassign [split $pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set clock_input [$inst findITerm $pin_name]
  set net [$clock_input getNet]
  $clock_input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "${prefix}_$::clock_balance_count"
    incr ::clock_balance_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $clock_input connect $net
}

# Registers that arrive far ahead of the other registers of their tree get buffers of their own in
# front of their clock pins. The tree builder hangs a few registers on the upper nodes of its H-tree
# (u_req_buffer.req_ready_reg on a fourth-level node, 0.13 ns ahead of every leaf in run 020), and the
# middle of the range that the gated branches are balanced to then sits too early as well. Registers
# more than one and a half steps ahead of the median get one buffer for each whole step.
proc delay_early_registers {root master prefix step_ns} {
  set block [ord::get_db_block]
  update_arrivals
  lassign [free_tree $root] nodes gates registers
  if {[llength $registers] < 2} { return 0 }
  set arrivals [lsort -real [lmap pin $registers { clock_pin_arrival $pin }]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set added 0
  foreach pin $registers {
    set arrival [clock_pin_arrival $pin]
    if {$arrival < 0 || $median - $arrival <= 1.5 * $step_ns} continue
    set count [expr {int(($median - $arrival) / $step_ns)}]
    delay_clock_pin $block $pin $count $master $prefix
    incr added $count
    puts [format "Clock balance: %s at %.3f ns, %.3f ahead of the median of %s, through %d buffers" $pin $arrival \
      [expr {$median - $arrival}] [$root getName] $count]
  }
  return $added
}

# Gates hung again on the arrivals of the routed tree, with its extracted parasitics read. Buffers
# are added at the gate or taken out there, never below the chain's first buffer at the node.
proc correct_gated_branches {root master prefix step_ns tolerance_ns {gate_pattern *}} {
  set block [ord::get_db_block]
  report_worst_slack -max -digits 3
  lassign [free_tree $root] nodes gates registers
  if {![llength $gates] || ![llength $registers]} { return {} }
  set target [middle_arrival $registers]
  set changed {}
  foreach gate $gates {
    if {![string match $gate_pattern [$gate getName]]} continue
    set pins [gated_registers $gate]
    if {![llength $pins] || ![timed $pins]} continue
    set error [expr {$target - [middle_arrival $pins]}]
    if {abs($error) <= $tolerance_ns} continue
    set stages [expr {($error > 0 ? 1 : -1) * max(1, round(abs($error) / $step_ns))}]
    if {$stages > 0} {
      hang_gate $block $gate [[$gate findITerm CLK] getNet] $stages $master $prefix
    } else {
      set stages [expr {-min(-$stages, max(0, [chain_length $gate clkbal] - 1))}]
      for {set index 0} {$index > $stages} {incr index -1} { unhang_one $gate clkbal }
    }
    if {$stages == 0} continue
    lappend changed $gate
    puts [format "Clock correction: %s off by %+.3f ns, %+d buffers" [$gate getName] $error $stages]
  }
  return $changed
}

# Registers of a gated branch that arrive far ahead of the branch's median get buffers of their own in
# front of their clock pins, as delay_early_registers does for a tree. A rebuilt branch can leave a
# leaf beside its driver for a few registers while its other leaves lie hundreds of um away: in the
# trial build of run 024, two spare flip-flops beside the slot 0 region's spare gate came 0.14 ns
# ahead of every other register in the shift mode. The routed ECO runs it on extracted arrivals, which
# its caller brings up to date first. At the tree stage, on placement estimates, the same pair read
# 0.87 ns ahead and took eight buffers, which left them 0.36 ns after the branch once routed.
proc delay_early_gated_registers {gate_pattern skip_pattern master prefix step_ns} {
  set block [ord::get_db_block]
  set added 0
  foreach gate [$block getInsts] {
    if {![is_clock_gate $gate] || ![string match $gate_pattern [$gate getName]]} continue
    if {[string match $skip_pattern [$gate getName]]} continue
    set registers [gated_registers $gate]
    if {[llength $registers] < 2 || ![timed $registers]} continue
    set arrivals [lsort -real [lmap pin $registers { clock_pin_arrival $pin }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    foreach pin $registers {
      set arrival [clock_pin_arrival $pin]
      if {$median - $arrival <= 1.5 * $step_ns} continue
      set count [expr {int(($median - $arrival) / $step_ns)}]
      delay_clock_pin $block $pin $count $master $prefix
      incr added $count
      puts [format "Clock balance: %s at %.3f ns, %.3f ahead of the median of %s, through %d buffers" $pin $arrival \
        [expr {$median - $arrival}] [$gate getName] $count]
    }
  }
  return $added
}
