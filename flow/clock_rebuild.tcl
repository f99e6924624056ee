# Groups of at most size pins. Each cut keeps the fewest groups, ceil(n / size). Where the pins fall
# apart along x or y with a gap of more than gap (database units) at a cut that keeps that count, the
# widest such gap is cut, so that a cluster of pins at the core's edge does not share a leaf with pins
# far away (run 023: four allocator registers at x = 30 um shared one 140 um away with four at x = 320).
# Otherwise the points are halved along the wider side.
proc split_pins {points size {gap 0}} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set best_gap $gap
  set best {}
  if {$gap > 0} {
    foreach axis {1 2} {
      set sorted [lsort -integer -index $axis $points]
      for {set left 1} {$left < $groups} {incr left} {
        set first [expr {max(1, $count - $size * ($groups - $left))}]
        set last [expr {min($count - 1, $size * $left)}]
        for {set cut $first} {$cut <= $last} {incr cut} {
          set step [expr {[lindex $sorted $cut $axis] - [lindex $sorted $cut-1 $axis]}]
          if {$step > $best_gap} {
            set best_gap $step
            set best [list $sorted $cut]
          }
        }
      }
    }
  }
  if {[llength $best]} {
    lassign $best sorted cut
  } else {
    set sorted [lsort -integer -index [wider_side $points] $points]
    set cut [expr {$size * (($groups + 1) / 2)}]
  }
  return [concat [split_pins [lrange $sorted 0 $cut-1] $size $gap] [split_pins [lrange $sorted $cut end] $size $gap]]
}

# Index of the wider side of the points' box: 1 for x, 2 for y
proc wider_side {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? 1 : 2}]
}

proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The widest group over span is halved again, while the groups stay within the driver's fanout limit
proc split_wide_groups {groups span limit} {
  while {[llength $groups] < $limit} {
    set widest -1
    set widest_span $span
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[llength $group] < 2} continue
      set group_span [half_perimeter $group]
      if {$group_span > $widest_span} {
        set widest $index
        set widest_span $group_span
      }
    }
    if {$widest < 0} break
    set sorted [lsort -integer -index [wider_side [lindex $groups $widest]] [lindex $groups $widest]]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $widest $widest [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
  }
  return $groups
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc add_clock_buffer {block master name location input_net} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

# The tree builder gives a gated net of a few dozen registers an H-tree of its own, whose last
# buffers drive five or six pins each: 894 buffers for 2,244 registers behind the inferred gates.
# A driver beside the gate and one buffer for every eight pins serve them with a third of that.
# The driver stands at the gate, since the gate is too weak for a long wire. Gates with more pins
# than limit keep the builder's tree.
proc rebuild_gated_branches {gate_pattern limit driver_master leaf_master prefix} {
  set block [ord::get_db_block]
  set count 0
  set removed 0
  foreach gate [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]]} continue
    if {[string match $gate_pattern [$gate getName]]} continue
    set root [[$gate findITerm GCLK] getNet]

    # Sinks and buffers behind the gate
    set buffers {}
    set pins {}
    set nets [list $root]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend buffers $inst
          lappend nets [[$inst findITerm X] getNet]
        } else {
          lassign [$iterm getAvgXY] found x y
          if {!$found} { lassign [$inst getLocation] x y }
          lappend pins [list $iterm $x $y]
        }
      }
    }
    if {[llength $pins] > $limit || ![llength $pins]} continue

    foreach point $pins {
      [lindex $point 0] disconnect
    }
    set outputs [lmap buffer $buffers { [$buffer findITerm X] getNet }]
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach net $outputs {
      if {$net ne $root} { odb::dbNet_destroy $net }
    }

    set driver_net [add_clock_buffer $block $driver_master "${prefix}_${count}" [$gate getLocation] $root]
    incr count
    # Each leaf serves at most eight pins. Groups wider than CLOCK_REBUILD_SPAN (half perimeter) are
    # halved again while the driver keeps at most eight leaves, so that fewer far pins need a slew
    # buffer of their own afterwards, a stage that the other pins of the branch lack.
    # A spare gate's branch spans its whole region, with pairs of spare flip-flops hundreds of um
    # apart. Cut at its gaps, it put the pair beside the slot 0 region's gate on a leaf of its own
    # and the far pairs on leaves at the end of long wires: 0.23 ns of shift-mode skew at the fast
    # corner in run 024's third build, against 0.21. Spare branches are split by count alone.
    set gap [expr {[string match "spare_*" [$gate getName]] ? 0 : round($::env(CLOCK_REBUILD_GAP) * [$block getDbUnitsPerMicron])}]
    set groups [split_pins $pins 8 $gap]
    if {[llength $groups] > 1} {
      set groups [split_wide_groups $groups [expr {round($::env(CLOCK_REBUILD_SPAN) * [$block getDbUnitsPerMicron])}] 8]
    }
    if {[llength $groups] == 1} {
      foreach point $pins { [lindex $point 0] connect $driver_net }
      continue
    }
    foreach group $groups {
      set net [add_clock_buffer $block $leaf_master "${prefix}_${count}" [centre $group] $driver_net]
      incr count
      foreach point $group { [lindex $point 0] connect $net }
    }
  }
  puts "Gated branches rebuilt: $removed buffers removed, $count added"
  return $count
}

# The tree builder can leave out the upper levels of a small H-tree and drive all its 16 branches
# from the root buffer, past the kit's fanout limit of 8 (run 023, behind the req_valid gate). Such a
# net gets one more level: a buffer like its driver for every eight loads, at their centre.
proc split_wide_clock_nets {roots prefix} {
  set block [ord::get_db_block]
  set count 0
  set nets $roots
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      lappend loads [list $iterm $x $y]
    }
    set driver [$net getFirstOutput]
    if {[llength $loads] <= 8 || $driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_buf_} $master]} {
      set master [lindex $::env(CTS_BUFFERS) end]
    }
    foreach group [split_pins $loads 8] {
      foreach point $group { [lindex $point 0] disconnect }
      set group_net [add_clock_buffer $block $master "${prefix}_${count}" [centre $group] $net]
      incr count
      foreach point $group { [lindex $point 0] connect $group_net }
    }
    puts "Clock net [$net getName]: [llength $loads] loads split under [llength [split_pins $loads 8]] buffers"
  }
  return $count
}
