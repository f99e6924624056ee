# Worst setup slack of each sample-path stage at the slow corner, func mode

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL stage spread: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  puts "FAIL stage spread: $text"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  return $path
}

proc check {} {
  set out_dir [need TARGETS_DIR]
  set limit [need STAGE_SPREAD_LIMIT]

  # Slow corner views
  set macro_views [expr {[info exists ::env(SRAM_SLOW_VIEWS)] ? $::env(SRAM_SLOW_VIEWS) : ""}]
  foreach lib [concat [need SLOW_LIBERTY] $macro_views] {
    read_liberty [readable $lib]
  }

  # Design and parasitics
  if {[info exists ::env(TARGETS_DB)] && $::env(TARGETS_DB) ne ""} {
    set source [readable $::env(TARGETS_DB)]
    read_db $source
  } else {
    set source [readable [need TARGETS_NETLIST]]
    set macro_lefs [expr {[info exists ::env(SRAM_LEF)] ? $::env(SRAM_LEF) : ""}]
    foreach lef [concat [need TECH_LEF] [need CELL_LEF] $macro_lefs] {
      read_lef [readable $lef]
    }
    read_verilog $source
    link_design dds_line
  }
  puts "design: $source"

  foreach sdc [need TARGETS_SDC] {
    read_sdc [readable $sdc]
  }
  puts "constraints: [need TARGETS_SDC]"

  set spef [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : ""}]
  set parasitics [expr {[info exists ::env(TARGETS_PARASITICS)] ? $::env(TARGETS_PARASITICS) : ""}]
  if {$spef ne ""} {
    read_spef [readable $spef]
    set parasitics_note "read from $spef"
  } elseif {$parasitics eq "none"} {
    set parasitics_note "none, cells only"
  } elseif {[info exists ::env(TARGETS_DB)] && $::env(TARGETS_DB) ne ""} {
    source [readable [need PLATFORM_DIR]/setRC.tcl]
    set_routing_layers -signal [need MIN_SIGNAL_LAYER]-[need MAX_SIGNAL_LAYER]
    estimate_parasitics -placement
    set parasitics_note "estimated from placement, not extracted"
  } else {
    fail "a netlist needs TARGETS_SPEF"
  }
  puts "parasitics: $parasitics_note"

  # Stages by the registers that they load, shared with the flow's stage margin
  set stage_file [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? "$::env(FLOW_DIR)/sample_stages.tcl" : "flow/sample_stages.tcl"}]
  source [readable $stage_file]
  set stages $::sample_stages
  array set endpoints {}
  foreach cell [get_cells *] {
    set name [string map {\\ ""} [get_full_name $cell]]
    dict for {stage pattern} $stages {
      if {[regexp $pattern $name]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] eq "D"} { lappend endpoints($stage) $pin }
        }
        break
      }
    }
  }

  # Worst path into each stage
  set worst_list {}
  set rows {}
  dict for {stage pattern} $stages {
    if {![info exists endpoints($stage)]} { fail "no register of stage $stage matches $pattern" }
    set paths [find_timing_paths -to $endpoints($stage) -path_delay max \
      -group_path_count [llength $endpoints($stage)] -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "stage $stage has no constrained path" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [string map {\\ ""} [get_full_name [get_property $path startpoint]]]
    set end [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
    lappend worst_list $slack
    lappend rows [list $stage [llength $endpoints($stage)] [llength $paths] $slack $start $end]
  }

  puts [format "%-9s %9s %9s %9s  %s" stage registers paths "slack ns" "worst path"]
  foreach row $rows {
    lassign $row stage registers paths slack start end
    puts [format "%-9s %9d %9d %9.3f  %s -> %s" $stage $registers $paths $slack $start $end]
  }

  set best [tcl::mathfunc::max {*}$worst_list]
  set worst [tcl::mathfunc::min {*}$worst_list]
  set spread [expr {$best - $worst}]

  set figures {}
  foreach row $rows {
    lappend figures [list stage_slack_[lindex $row 0]_ns [format %.3f [lindex $row 3]]]
  }
  lappend figures [list stage_spread_ns [format %.3f $spread]]
  foreach figure $figures { puts "FIGURE [join $figure]" }

  # Figures file, shared with the other target checks under a lock file
  set figures_file [file join $out_dir figures.txt]
  set lock_file $figures_file.lock
  for {set attempt 0} {[catch {open $lock_file {WRONLY CREAT EXCL}} lock]} {incr attempt} {
    if {$attempt > 600} { fail "cannot lock $figures_file" }
    after 100
  }
  close $lock
  set kept {}
  if {[file exists $figures_file]} {
    set channel [open $figures_file]
    foreach line [split [read -nonewline $channel] \n] {
      if {[lsearch -exact -index 0 $figures [lindex $line 1]] < 0} { lappend kept $line }
    }
    close $channel
  }
  set channel [open $figures_file w]
  foreach line $kept { puts $channel $line }
  foreach figure $figures { puts $channel "FIGURE [join $figure]" }
  close $channel
  file delete $lock_file

  if {$spread > $limit} {
    fail [format "spread %.3f ns is over %.3f ns (best %.3f, worst %.3f) in %s, parasitics %s" \
      $spread $limit $best $worst $source $parasitics_note]
  }
  puts [format "PASS stage spread: %.3f ns, limit %.3f ns, in %s, parasitics %s" \
    $spread $limit $source $parasitics_note]
}

# A tool error ends the check with a FAIL line as well
if {[catch check message]} {
  puts "FAIL stage spread: $message"
  exit 1
}
